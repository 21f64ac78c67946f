Petworth-RAST interface specification
=====================================

This page describes what can be seen at the ports of ``rast_top`` and of the
tile partition ``rast_tile``, and in the registers. Record, term, drain and
pixel formats and the arithmetic are in the Petworth-RAST specification.

Top-level ports
---------------

=====================  =====  ======  =========  ======================================
Port                   Width  Dir     Clock      Meaning
=====================  =====  ======  =========  ======================================
``core_clk``           1      in                 main clock, 690 ps
``apb_clk``            1      in                 register clock, 5 ns, asynchronous
``core_rst_n``         1      in      core_clk   reset, active low
``apb_rst_n``          1      in      apb_clk    reset, active low
``splat_valid``        1      in      core_clk   a record is offered
``splat_ready``        1      out     core_clk   the block takes it
``splat_data``         128    in      core_clk   splat record
``splat_first``        1      in      core_clk   first record of a screen tile
``splat_last``         1      in      core_clk   last record of a screen tile
``splat_tile``         16     in      core_clk   screen tile index, read with splat_first
``pix_valid``          1      out     core_clk   a beat of four pixels is offered
``pix_ready``          1      in      core_clk   the receiver takes it
``pix_data``           128    out     core_clk   four RGBA8 pixels
``pix_first``          1      out     core_clk   beat 0 of a screen tile
``pix_last``           1      out     core_clk   beat 63 of a screen tile
``pix_tile``           16     out     core_clk   screen tile index, on every beat
``apb_psel``           1      in      apb_clk    APB4 select
``apb_penable``        1      in      apb_clk    APB4 access phase
``apb_pwrite``         1      in      apb_clk    write
``apb_paddr``          12     in      apb_clk    byte address
``apb_pwdata``         32     in      apb_clk    write data
``apb_pstrb``          4      in      apb_clk    byte strobes
``apb_pprot``          3      in      apb_clk    protection type, not decoded
``apb_prdata``         32     out     apb_clk    read data
``apb_pready``         1      out     apb_clk    access complete
``apb_pslverr``        1      out     apb_clk    access refused
``scan_en``            1      in      both       scan shift
``scan_in``            65     in      both       chain inputs, 64 is the apb_clk chain
``scan_out``           65     out     both       chain outputs
=====================  =====  ======  =========  ======================================

``core_clk`` must run at least 2.2 times as fast as ``apb_clk``. ``apb_clk``
may stop while the APB is quiet, and ``core_clk`` while no screen tile is
queued and the APB is quiet.

Streams
~~~~~~~

Both streams transfer a beat in a cycle where valid and ready are both high.
The block holds ``pix_valid`` and every ``pix_*`` output steady until the
beat is taken, and ``pix_valid`` never depends on ``pix_ready`` in the same
cycle. ``splat_ready`` never depends on ``splat_valid`` in the same cycle. The
sender may change or withdraw an offered record that was not taken.

A record with ``splat_first`` opens a screen tile and ``splat_tile`` is read
with it. The record with ``splat_last`` closes it, and one record may carry
both. While a screen tile is open, ``splat_first`` and ``splat_tile`` are not
read. A record that arrives while no screen tile is open and has no
``splat_first`` is taken and dropped.

``splat_ready`` is low while both list banks are full or closed, while
``CTRL.RUN`` is 0, and while the core domain is in reset. Otherwise it is
high. A bank closes in the cycle after the record that fills or ends it is
taken, so a record offered in that cycle is still taken and waits in the
input register.

In a core reset, ``splat_ready`` and ``pix_valid`` fall at the sixth
``core_clk`` edge that samples ``core_rst_n`` low, counting that first edge
as one. ``splat_ready`` rises at the sixth edge that samples ``core_rst_n``
high.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean arrival of the port's clock at the
block's own registers, not from the clock pin. The block's clock tree delays
``core_clk`` by its insertion delay (at most 650 ps), so a neighbour that
launches into ``splat_*`` or captures ``pix_*`` must be clocked with the same
latency, within the skew budget. The measured insertion delay at each corner
is handed to chip integration as a clock-balancing requirement with the
layout. Against a neighbour clocked at the pin's edge, the budgets below do
not hold.

===============  =================  ====================================
Ports            Clock              Delay outside the block, each way
===============  =================  ====================================
``splat_*``      ``core_clk``       310 ps
``pix_*``        ``core_clk``       275 ps
``apb_*``        ``apb_clk``        2.5 ns
others           their clock        half the period
===============  =================  ====================================

Registers
---------

The register block is APB4 with wait states. Every access takes at least
two ``apb_clk`` cycles in the access phase, because it is carried to the
``core_clk`` side and back. Addresses are byte addresses of 32-bit words.
Reserved bits read as 0 and ignore writes. Writes honour ``apb_pstrb`` byte
by byte. ``apb_pprot`` is not decoded.

=======  ==============  =======  ===========  ======================================
Offset   Name            Access   Reset        Contents
=======  ==============  =======  ===========  ======================================
0x000    CTRL            RW       0x00000001   [0] RUN, [1] GATE_OFF
0x004    STATUS          RO       0x00000000   [0] COMMIT_PENDING, [1] BUSY
0x008    COMMIT          WO       0            [0] write 1 to commit, reads 0
0x00C    BACKGROUND      RW       0x00000000   shadow: red [7:0], green [15:8],
                                               blue [23:16], alpha [31:24]
0x010    TILES_IN        RO       0            [15:0] screen tiles opened, modulo 2^16
0x014    TILES_OUT       RO       0            [15:0] screen tiles sent, modulo 2^16
0x040 +  WEIGHT0 to      RW       0x000003FF   shadow: [9:0] base, [26:16] slope,
4k       WEIGHT15                              signed
=======  ==============  =======  ===========  ======================================

``RUN`` at 0 stops the input taking records. Screen tiles whose last record
was taken are finished and sent. A screen tile that is still open continues
when ``RUN`` returns to 1. ``GATE_OFF`` at 1 holds every functional clock
gate open. ``BUSY`` is 1 from the first record of a screen tile until its
last pixel beat is taken.
``TILES_IN`` counts records with ``splat_first`` that open a screen tile, and
``TILES_OUT`` counts beats with ``pix_last`` that were taken.

Reads of ``BACKGROUND`` and ``WEIGHTk`` return the shadow value. The
configuration in use is not readable. A commit is a write to ``COMMIT`` with
``apb_pstrb[0]`` and bit 0 set. A write to ``COMMIT`` with bit 0 clear does
nothing and completes without error, unless a commit is pending.

``apb_pslverr`` is raised, and the access has no effect, for:

* an address that is not in the table, or whose bits [1:0] are not 0,
* a write to ``STATUS``, ``TILES_IN`` or ``TILES_OUT``,
* a write to ``BACKGROUND``, a ``WEIGHTk`` or ``COMMIT``, whatever its data
  and strobes, while a commit is pending,
* an access that starts while the core domain is in reset, except near its
  end as given under APB access and core reset below (reads return 0).

Requests that meet
------------------

================================  ===================================================
Case                              Outcome
================================  ===================================================
Commit and a screen tile          The commit tags the next screen tile opened after
opening at about the same time    the core side performs it. A tile opened before the
                                  write starts uses the old configuration, one opened
                                  after it completes the new one, and one opened
                                  during the write either. Exactly one tile is tagged.
Shadow write or commit while a    Refused with PSLVERR, no effect.
commit is pending
Two APB accesses                  Never overlap: APB is one access at a time.
Read and write of one list-       The write goes first and the feeders' read waits a
buffer SRAM in one cycle          cycle. Not visible at the ports, and no record is
                                  read before it is written.
Drain and pixel back-pressure     The feeders hold the last splat of a screen tile
                                  until the previous drain has ended and the resolve
                                  buffer it will fill has been sent. No screen tile
                                  is lost or overwritten, whatever ``pix_ready``
                                  does. The input fills both banks and then holds
                                  ``splat_ready`` low.
``RUN`` cleared while a record    The record is not taken. A record taken in the cycle
is offered                        of the write completing on the core side stands.
APB access and core reset         An access that starts during a core reset gets
                                  PSLVERR and has no effect, except that one starting
                                  in the last 4 ``apb_clk`` cycles before
                                  ``core_rst_n`` rises may instead wait for the reset
                                  to end and complete normally. An access that had
                                  already been performed completes normally. After
                                  the reset the first access completes normally.
APB reset during an access        The access is abandoned and gets no response. A
                                  write whose request had reached the core side is
                                  performed, otherwise it is lost. The register holds
                                  the whole old or the whole new value.
Core reset during a screen tile   Every record, sum and pixel not yet sent is lost,
                                  and the tile is not finished. ``splat_ready`` and
                                  ``pix_valid`` fall at the sixth ``core_clk`` edge
                                  that samples ``core_rst_n`` low (Streams). Beats
                                  taken before then are correct beats, and may begin
                                  the next finished tile.
================================  ===================================================

Reset lengths are in the Resets section of the Petworth-RAST specification.
An access that starts in the first ``apb_clk`` cycle after either reset ends
completes normally (for the core reset, once the APB side has seen the reset
end, which the access waits for).

Tile partition ports
--------------------

=====================  =====  ======  ===============================================
Port                   Width  Dir     Meaning
=====================  =====  ======  ===============================================
``core_clk``           1      in      clock, gated at the tile's root
``core_rst_n``         1      in      pipelined synchronous reset, active low
``clk_en``             1      in      root clock gate enable, registered in the tile
``tile_id``            3      in      column in bit 0, position in bits [2:1], tied
``term_in_valid``      1      in      term bus from the south
``term_in_beat``       2      in
``term_in_last``       1      in
``term_in_data``       288    in
``term_out_*``                out     the same signals, one register later, north
``drain_in_valid``     1      in      drain bus from the north
``drain_in_index``     8      in
``drain_in_data``      128    in
``drain_out_*``               out     the same signals, or this tile's pixels, south
``scan_en``            1      in      scan shift
``scan_in``            8      in      chain inputs
``scan_out``           8      out     chain outputs
=====================  =====  ======  ===============================================

Every term and drain output comes straight from a register. The top tile of a
column has its ``drain_in_*`` tied low and its ``term_out_*`` unloaded.
``clk_en`` must be high from the cycle before a beat enters ``term_in`` until
the tile's drain slot has ended. A high ``core_rst_n`` input to a tile is the
distributed reset, already synchronized.
