Petworth-RAST specification
===========================

Petworth-RAST blends Gaussian splats into one 16x16 screen tile at a time.
The binning unit sends the splat list of a screen tile, the block stores it in
a double-banked list buffer, and the feeders turn each splat into column and
row terms of its quadratic form. Eight tile partitions each own two pixel rows
and blend every splat into their 32 pixels. When a screen tile ends, the tiles
drain their sums into a resolve memory, and resolve sends finished RGBA8 pixels
out, four per beat. The block runs at 1.45 GHz (690 ps) on ``core_clk`` at the
slow corner (SS, 0.63 V, 100 C) and sustains one splat every four cycles.

This document fixes every number that the reference model, the testbench and
the RTL share. The ports and registers, with the outcome of every pair of
requests that can meet, are in the Petworth-RAST interface specification. The
floorplan, clocking and budgets are derived in the Petworth-RAST
implementation plan.

Levels and size
---------------

================  =====================================================
Level             Contents
================  =====================================================
``rast_top``      splat input, list buffer (8 SRAMs), feeders, two term
                  bus drivers, drain receiver, resolve (2 SRAMs), pixel
                  output, APB register block, resets, clock gates, and
                  eight instances of ``rast_tile``
``rast_tile``     term register and term buffer, ``LANES`` pixel lanes,
                  two accumulator sets, drain logic, root clock gate
================  =====================================================

The lane count ``LANES`` is set once in the package ``rast_pkg``. It may be
2, 4 or 8, and any other value stops elaboration. Each lane owns
``32/LANES`` pixels of its tile and visits one of them every cycle, so a
splat takes ``32/LANES`` cycles (4 at ``LANES = 8``, 16 at ``LANES = 2``).
The planned value is 8.

The RTL is frozen at ``LANES = 8`` with these die outlines. The tile's is
set by 68% utilization of its scan netlist, the top's by its floorplan (two
columns of four tiles on a 8.64 um row step over the SRAM strip). After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

================  ================  ================  ===============
Level             Width (um)        Height (um)       Area (um2)
================  ================  ================  ===============
``rast_tile``     179.280           89.640            16,070.7
``rast_top``      372.816           504.630           188,134.1
================  ================  ================  ===============

Release 1.1 keeps these outlines as the largest allowed and fits both
levels to their cells: the tile to 176.040 x 88.020 um (15,495.0 um2) and
the top to 366.336 x 503.010 um (184,270.7 um2). The tile's height must
also suit the top's tile rows, as the implementation plan's Floorplan
section explains.

Splat record
------------

A splat is one 128-bit record on ``splat_data``.

==========  =========  ==========================================
Bits        Field      Format
==========  =========  ==========================================
[15:0]      mean_x     unsigned 12.4 fixed point, in pixels
[31:16]     mean_y     unsigned 12.4 fixed point, in pixels
[47:32]     conic_a    FP16
[63:48]     conic_b    FP16
[79:64]     conic_c    FP16
[95:80]     depth      FP16
[103:96]    opacity    UNORM8 code
[111:104]   red        8 bits
[119:112]   green      8 bits
[127:120]   blue       8 bits
==========  =========  ==========================================

Screen coordinates are absolute. Pixel (x, y) of the screen tile with index
(tx, ty) has its centre at (16 tx + x + 0.5, 16 ty + y + 0.5). The tile index
arrives on ``splat_tile`` with the first record, X in bits [7:0] and Y in bits
[15:8].

The conic is given in base-2 units. A splat covers a pixel with
``alpha = opacity x 2^-E`` where ``E = a dx^2 + 2 b dx dy + c dy^2`` and
``(dx, dy)`` is the pixel centre minus the mean. The binning unit folds the
usual factor of ``log2(e)/2`` into the conic.

FP16 values
~~~~~~~~~~~

An FP16 value with sign s, exponent field e and fraction f is read as
``(-1)^s x (1024 + f) x 2^(e - 25)`` for e from 1 to 30. Zero and subnormal
values (e = 0) are read as zero. The following make a splat *void*: any of
conic_a, conic_b, conic_c or depth is a NaN, any of the three conic values is
infinite, or conic_a or conic_c is negative (sign set, e > 0). A void splat
takes part in the list and its framing like any other, but its opacity is
taken as 0, so it changes no pixel.

Depth weight
~~~~~~~~~~~~

The depth selects one of 16 segments of a piecewise-linear weight table, and
a position from 0 to 1023 inside it. Segment k covers depths from
``2^(k-4)`` up to ``2^(k-3)``, so the table spans 0.0625 to 4096.

==========================================  ========  ==========
Depth                                       Segment   Position
==========================================  ========  ==========
sign set, zero or subnormal, or e < 11      0         0
11 <= e <= 26                               e - 11    f
e > 26, or +infinity                        15        1023
==========================================  ========  ==========

Each segment register holds a base (unsigned, 10 bits) and a slope (signed,
11 bits). The weight is
``w = clamp(base + floor(slope x position / 1024), 0, 1023)``, a 10-bit
value. The model and the hardware use the configuration that was committed
for the screen tile (see Configuration commit).

Term bus
--------

Each column of tiles has its own term bus. One splat crosses it in four
consecutive beats. A tile with ``tile_id`` t sits in column ``t[0]``
(0 west, 1 east) at position ``t[2:1]`` (0 next to the feeders) and owns
screen rows ``2t`` and ``2t+1``.

====================  ======  ================================================
Signal                Width   Meaning
====================  ======  ================================================
``*_valid``           1       a beat is on the bus
``*_beat``            2       beat index, 0 to 3 in consecutive cycles
``*_last``            1       on every beat of the splat that ends a screen tile
``*_data``            288     the beat's payload
====================  ======  ================================================

======  ============================================================
Beat    Payload
======  ============================================================
0       column terms ``Q[i]``, i = 0..15, each 18 bits at ``[18i+17:18i]``
1       column terms ``B[i]``, i = 0..15, same layout
2       row terms ``C`` of the bus's eight rows, slot s at ``[18s+17:18s]``,
        bits [287:144] zero
3       opacity [7:0], red [15:8], green [23:16], blue [31:24],
        weight [41:32], bits [287:42] zero
======  ============================================================

Slot s = 2k + r of the bus of column c carries screen row ``4k + 2c + r``,
the row r of the tile at position k. A void splat is sent with opacity 0.

Term arithmetic
~~~~~~~~~~~~~~~

Let ``MX`` and ``MY`` be the mean's 12.4 codes, and for column i, row j of the
screen tile (tx, ty)::

    DX[i] = 16 (16 tx + i) + 8 - MX          (dx in 1/16 pixel)
    DY[j] = 16 (16 ty + j) + 8 - MY
    DYC   = 16 (16 ty + 8) - MY              (dy at the tile's centre line)

The feeders compute, exactly and then rounded down to 10 fraction bits::

    Q[i] = sat_s18( floor( 1024 (a dx^2 + 2 b dx dyc) ) )
    B[i] = sat_s18( floor( 1024 (2 b dx) ) )
    C[j] = sat_u18( floor( 1024 c dy^2 ) )

``sat_s18`` clamps to -131072..131071 and ``sat_u18`` to 0..262143. The
centre line is used so that the cross term that is left for each pixel is
multiplied by a small offset. With ``dy = dyc + (j - 7.5)`` the exponent of
pixel (i, j) is exactly ``Q[i] + C[j] + B[i] (j - 7.5)`` before rounding.
In integers, with mantissas M = 1024 + f and exponent fields e::

    1024 a dx^2      = Ma DX^2 2^(ea-23)
    1024 2 b dx dyc  = +/- Mb DX DYC 2^(eb-22)
    1024 2 b dx      = +/- Mb DX 2^(eb-18)
    1024 c dy^2      = Mc DY^2 2^(ec-23)

The two parts of ``Q`` are added exactly before the floor. A term whose true
value lies outside its range saturates, so results for strongly elongated
splats, whose terms exceed about 128, follow the saturated terms.

Pixel arithmetic
----------------

A lane evaluates pixel (i, j) of a splat in integers. Row offset
``R = 2 (j mod 16) - 15`` runs from -15 to 15.

1. ``Es = Q[i] + C[j] + floor(B[i] R / 2)``.
2. If ``Es >= 8192`` the splat skips the pixel. Otherwise
   ``E = max(Es, 0)``, a 13-bit value with 10 fraction bits.
3. ``n = E >> 10``, ``k = (E >> 4) mod 64``, ``g = E mod 16``.
4. ``v = TAB[k] - (((TAB[k] - TAB[k+1]) g) >> 4)`` and ``x = v >> n``.
5. ``alpha = (opacity x) >> 16``, an 8-bit code in units of 1/256.
6. If ``alpha = 0`` the splat skips the pixel.
7. ``aw = alpha w``, an 18-bit product.
8. If ``W + aw >= 2^30`` the weight sum is full: W, SR, SG and SB keep their
   values. Otherwise ``W += aw``, ``SR += aw red``, ``SG += aw green`` and
   ``SB += aw blue``.
9. ``T = (T (256 - alpha)) >> 8``.

A skipped pixel keeps all its sums and T. ``TAB[k] = round(65536 x 2^(-k/64))``
for k = 0..63, and ``TAB[64] = 32768``. ``TAB[0]`` is 65536, so an opaque
splat at its mean gives ``alpha = opacity``, at most 255.

The exp2 table, from ``scripts/exp2_table.py``:

.. code-block:: text

   65536 64830 64132 63441 62757 62081 61413 60751
   60097 59449 58809 58176 57549 56929 56316 55709
   55109 54515 53928 53347 52773 52204 51642 51085
   50535 49991 49452 48920 48393 47871 47356 46846
   46341 45842 45348 44859 44376 43898 43425 42958
   42495 42037 41584 41136 40693 40255 39821 39392
   38968 38548 38133 37722 37316 36914 36516 36123
   35734 35349 34968 34591 34219 33850 33486 33125

Accumulators
~~~~~~~~~~~~

==========  ======  ==============================  =====================
Sum         Bits    Meaning                         Start of a screen tile
==========  ======  ==============================  =====================
``W``       30      sum of alpha w                  0
``SR``,     38      sum of alpha w times the        0
``SG``,             colour channel
``SB``
``T``       16      transmittance, 65535 = 1        65535
==========  ======  ==============================  =====================

Each addend is below ``2^18`` and a colour sum never exceeds 255 W, so the
sums hold any list of 4,096 splats without reaching the full condition. A
longer list that fills W keeps the average of the splats taken so far. Up to
that point W and the colour sums are exact and do not depend on the order of
the list.

T is truncated after each multiply, so its last bits depend on order. If a
list is reordered, T of a pixel changed by N splats moves by less than N, and
each byte of the resolved pixel by at most ``1 + floor(255 N / 65536)``. For
example, alpha codes 51, 170, 251 and 160 leave T at 129 in that order and at
128 in the reverse order, and the alpha byte over a transparent background at
254 and 255. The model blends in arrival order, as the hardware does.

Drain
-----

After the update of the splat that carries the last flag, a tile swaps its
two accumulator sets, clears the new active set to the start values, and
drains the full set, one pixel a cycle, in ascending pixel index. Each pixel
goes down the drain bus as one 128-bit word. The four sums are shifted right
by one common amount s, the smallest from 0 to 8 for which ``W >> s`` fits
in 22 bits.

===========  =================
Bits         Field
===========  =================
[15:0]       T
[37:16]      W >> s
[67:38]      SR >> s
[97:68]      SG >> s
[127:98]     SB >> s
===========  =================

Since ``SR <= 255 W``, each shifted colour sum fits in 30 bits. The drain
bus carries ``*_valid``, ``*_index`` (8 bits, pixel index ``16 y + x`` in the
screen tile) and ``*_data`` (the word), 137 bits in all.

The tile with ``tile_id`` t drains in a slot of 32 cycles fixed by t and
counted from the last flag, so that the pixels of the eight tiles reach the
resolve memory in the order of ``tile_id``, tile 0 first, one pixel a cycle.
The two columns take turns, 32 pixels at a time.

Resolve
-------

Resolve reads a drained word and forms the pixel against the background
(bg_r, bg_g, bg_b, bg_a) that was committed for the screen tile. With
``Wd``, ``Cd`` and ``T`` the fields of the word:

* If ``Wd = 0`` the pixel is the background.
* Otherwise each colour byte is ``rne((Cd (65536 - T) + bg T Wd) / (Wd 65536))``
  and the alpha byte is ``rne((255 (65536 - T) + bg_a T) / 65536)``.

``rne(n/d)`` rounds to the nearest integer and halves to even. Every result
lies from 0 to 255. A screen tile goes out as 64 beats of four pixels in
raster order. Beat m carries pixels 4m to 4m+3, pixel 4m+p in bits
``[32p+31:32p]`` as red [7:0], green [15:8], blue [23:16] and alpha [31:24].

Lists and throughput
--------------------

The list buffer holds two banks of 1,024 records. A bank holds records of one
screen tile and closes on ``splat_last`` or when it is full. A full bank
without ``splat_last`` is a chunk: it is blended without ending the screen
tile and the other bank continues the list, so any list length is accepted.
The feeders start a bank that is still filling once the other bank is done,
and read only records already written. Screen tiles leave in the order in
which they arrived.

The tiles blend one splat every ``32/LANES`` cycles. A screen tile's drain
takes 256 cycles, and a new last flag may go to the tiles only when the
previous drain has ended and the resolve buffer that the new drain will fill
has been read out completely. At ``LANES = 8`` a list of 72 splats or more
therefore runs at full rate when the pixel output is not held back, and the
workload measures 4.0 cycles per splat. Shorter lists, and pixel
back-pressure, stall the feeders before the last splat of a screen tile.
No screen tile is lost or overwritten under any back-pressure.

A screen tile with no splats arrives as one record with ``splat_first``,
``splat_last`` and opacity 0, and comes out as the background.

Configuration commit
--------------------

The background and the 16 weight segments are written into shadow registers
and take effect on a commit. A commit tags the next screen tile whose first
record is accepted. The feeders copy the weights when they start that tile,
and the background travels with it to its resolve buffer, so every screen
tile uses exactly one configuration. The commit stays pending until the
feeders start the tagged tile. While it is pending, every write to the
shadow registers or to ``COMMIT``, whatever its data and strobes, is refused
with PSLVERR and has no effect.
A tile whose first record is accepted before the commit write starts uses the
old configuration, one accepted after the write has completed uses the new
one, and one accepted during the write may use either.

Resets
------

Both resets are active low and synchronous to their own clocks. Each passes
a two-flop synchronizer in its domain and is then distributed by registered
stages.

===============  =====================================================
Reset            Minimum length
===============  =====================================================
``core_rst_n``   48 ``core_clk`` cycles, and 4 ``apb_clk`` cycles
``apb_rst_n``    8 ``apb_clk`` cycles
===============  =====================================================

The core reset length covers the synchronizer (2 cycles), three distribution
stages, the tile's input register, one cycle with every clock gate open, and
the core-in-reset flag's trip to the APB side and back (about 22 cycles).

A core reset clears every list, term, sum and resolve buffer, the active and
shadow configuration and the pending commit. A core reset also returns every
register to its reset value. While the core domain is in reset,
``splat_ready`` and ``pix_valid`` are low, and an APB access is refused as
the interface specification gives under APB access and core reset. After the
reset ends, the core side takes a new APB request only once it has seen the
request line low.

An APB reset alone abandons the transfer in flight. A write whose request
had already reached the core side before the reset is performed; one whose
request had not is lost. Either way the register keeps a whole old or a whole
new value, and the first access after the APB reset completes normally. An
APB reset alone resets no register.

Scan
----

Every flop is a scan flop. A tile has 8 chains (``scan_in[7:0]``,
``scan_out[7:0]``). The top has 65 chains: chain k (0 to 63) runs through the
top's own ``core_clk`` flops and then through chain ``k mod 8`` of tile
``k / 8``, and chain 64 holds the ``apb_clk`` flops. No chain is longer than
about 2,000 flops. Chains shift on the rising edge with ``scan_en`` high and
every clock gate open. No chain ends on a synchronizer's first stage.

Idle power
----------

With no screen tile queued and the APB quiet, every tile's clock gate and the
top's gates of the list buffer, feeders, resolve and register block are
closed. Only the input and APB front ends, the ungated tree above the gates,
and leakage remain, at most 15% of the power at full load on the workload.

The gates that this rests on are each tile's root gate (``u_clock_gate`` in
``rast_tile``, eight in all) and four gates of the top: the term entry
registers (``u_entry_clock_gate``), the list buffer and feeders
(``u_front.u_feeder_gate``), resolve (``u_back.u_clock_gate``) and the register
block (``u_regs.u_core.u_clock_gate``). The lanes' own gates are not counted
here.

Idle is judged at the ports. The reference edge is the ``core_clk`` rising
edge at which the last of these events happens:

* the last pixel beat of the last accepted screen tile is taken (``pix_valid``,
  ``pix_ready`` and ``pix_last`` high, with no record of a further tile
  accepted),
* ``core_rst_n`` rises at the end of a core reset (the edge it rises after),
* the APB has been quiet for 3 ``apb_clk`` cycles (``apb_psel`` low and
  ``apb_rst_n`` high).

From then on, as long as no record is accepted, no commit is pending and
``CTRL.GATE_OFF`` is 0, each gate passes no clock edge later than the bound
below. When the next screen tile starts, each gate must pass an edge again
within the opening bound, counted from the edge at which its first record is
accepted (``splat_valid`` and ``splat_ready`` high).

==================  ==========  ==========  ======================================
Gate                Closed      Opens       Reason
                    after       within
==================  ==========  ==========  ======================================
Tile root gates     7 cycles    7 cycles    The enable follows ``tiles_clock_enable``
                                            through two registers.
Term entry          5 cycles    5 cycles    Shares ``tiles_clock_enable`` with the
                                            tiles, one register earlier.
Feeders             6 cycles    2 cycles    Opens on the write of the first record.
Resolve             6 cycles    first beat  Opens on the tile's last flag.
Register block      6 cycles    1 cycle     Opens on ``tile_opened``.
==================  ==========  ==========  ======================================

The closing bounds are set by the end of a core reset. ``core_rst_n`` is
first sampled high at the edge after the reference edge. The release then
passes the two synchronizer flops and the three distribution stages, so
``core_reset`` falls at the fifth edge, and the entry registers' gate, which
is open only for ``core_reset`` itself, passes that edge and closes after 5
cycles. The feeders, resolve and the register block hold their gates open
for one more cycle so that every gated register sees the reset end. A
tile's reset passes one more register and the tile also holds its gate open
one cycle after, which gives 7. Release 1.0.1 gave bounds one cycle lower
(6, 4, 5, 5 and 5), counted in a simulator that samples a release written
just after an edge at that same edge. After the last pixel beat the bounds are shorter. The
beat clears resolve's tile count and raises ``tile_sent`` for one cycle, so
resolve and the register block pass one edge more. The feeders have been
idle since the last splat left the pipeline. The tiles and entry registers
stop ``TILE_CLOCK_HOLD`` (304) cycles after that, while the last tile slot of
the drain and the 64 beats of resolve take longer, so these gates are
already closed at the last beat. An APB access ends on the register side a
full ``apb_clk`` cycle before ``apb_psel`` falls, because the request falls
with ``apb_pready``, and the acknowledge follows within 4 ``core_clk``
cycles.

The opening bounds follow the path of the first record. It is accepted at
edge 0, sets ``tile_opened`` and the input register, and is written into
its bank at edge 1, which opens the register block's gate at edge 1 and the
feeders' gate at edge 2. The fetch waits one cycle for that write to the same
SRAM and issues at edge 3, so ``pipeline_busy`` rises and
``tiles_clock_enable`` follows at edge 4, the entry gate opens at edge 5 and
the tiles, after ``tile_clock_enable`` and their own request register, at
edge 7. Resolve opens with the tile's last flag, which follows the feeding
of the whole list at 4 cycles a splat, so its gate is only required to open
before the tile's first pixel beat is taken.

Gates are held open in these cases:

* through a core reset and one cycle after it (every gate),
* while ``CTRL.GATE_OFF`` is 1 (every functional gate, the lanes' included),
* while ``scan_en`` is high (every gate),
* during an APB access, from the synchronized request until the acknowledge
  falls (register block),
* while a commit waits for the next screen tile (register block).

The top-level testbench checks these bounds in every run when it is built
with a monitor in each ICG cell (``make gate-check``), which counts the
edges that each gate passes.
