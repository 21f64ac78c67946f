Petworth-RAST implementation plan
=================================

Units of the top
----------------

The top's own logic is split into four units and the reset block. Each unit
has one clock input, ``clk``, which is ``core_clk`` or ``apb_clk`` at the top
level. Clock gates are instantiated inside the units, through the
``rast_clock_gate`` wrapper, so that each unit owns the enable of its own
gate. Internal resets are active high and synchronous, and come from
``rast_reset`` already synchronized and distributed.

============================  ==========================================================
Unit                          Contents
============================  ==========================================================
``rast_front``                splat input (ungated), list buffer with eight SRAMs,
                              feeders, weight lookup, term bus outputs, tile clock
                              request
``rast_back``                 drain boundary registers, resolve buffers with two SRAMs,
                              resolve arithmetic, pixel output
``rast_regs``                 APB side, request and acknowledge crossing, core-side
                              registers
``rast_reset``                reset synchronizers and distribution, core-in-reset flag
``rast_tile`` (eight)         tile partitions
============================  ==========================================================

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All are on ``core_clk`` and are registered at their source unless noted.

==========================  ========  ===============  ===============================================
Signal                      Width     From, to         Meaning
==========================  ========  ===============  ===============================================
``run``                     1         regs, front      CTRL.RUN
``gate_off``                1         regs, all        CTRL.GATE_OFF, every functional gate open
``shadow_background``       32        regs, front      BACKGROUND shadow
``shadow_weight``           16 x 27   regs, front      WEIGHT0..15 shadow, [9:0] base, [26:16] slope
``commit_request``          1         regs, front      pulse: a commit was performed
``commit_taken``            1         front, regs      pulse: the feeders started the tagged tile
``tile_opened``             1         front, regs      pulse: a record opened a screen tile
``tile_sent``               1         back, regs       pulse: a beat with pix_last was taken
``flag_allowed``            1         back, front      fewer than two screen tiles are between their
                                                       last flag and their last pixel beat
``tile_flagged``            1         front, back      pulse: beat 0 of a last-flagged splat left
``flagged_tile``            16        front, back      screen tile index, with tile_flagged
``flagged_background``      32        front, back      its background, with tile_flagged
``term_west_*``,            292 each  front, top       term buses, registered again in the top
``term_east_*``                                        next to each column's entry
``tiles_clock_enable``      1         front, top       tiles need their clock, registered in the
                                                       top once for each tile as ``clk_en``
``drain_west_*``,           137 each  tiles, back      drain_out of tile 0 of each column
``drain_east_*``
``core_reset``              1         reset, units     distributed core reset, active high
``core_reset_tile``         8         reset, tiles     one register for each tile, active low at the
                                                       tile's ``core_rst_n``
``apb_reset``               1         reset, regs      synchronized APB reset, active high
``core_in_reset_apb``       1         reset, regs      core-in-reset flag, on apb_clk
============================  ========  ===============  ===============================================

Timing between feeders, tiles and resolve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which beat 0 of a splat with the last flag is in the
front's term output register. The top's column register passes it to tile
position 0 in cycle 1, and each tile's term register one position further in
each later cycle. The tile at position k in column c therefore sees beat 0 on
``term_in`` in cycle ``1 + k``. It starts its drain ``DRAIN_DELAY + 62 k +
32 c`` cycles after that, 32 pixels in ascending index. Every drain hop adds one
register, and the back registers the drain buses once more, so that pixel
index p of the screen tile reaches the back's boundary register in cycle
``DRAIN_DELAY + 2 + p``, in raster order.

The front sends last flags at least ``FLAG_SPACING`` (288) cycles apart and
only while ``flag_allowed`` is high. A tile's drain set is then empty when it
swaps again, and the resolve buffer that the drain fills has been sent. The
front raises ``tiles_clock_enable`` at least ``TILE_WAKE`` (4) cycles before
the first beat that it sends and holds it until ``TILE_CLOCK_HOLD`` (304)
cycles after the last flag.

Clocks and budgets
------------------

``core_clk`` runs at 690 ps. At the slow corner a path loses 20 ps to setup
uncertainty and 5% of its cell and net delay to derating, and the clock paths
outside their common part add their own 5% spread. We plan on about 600 ps of
logic and wire per stage, which at SS is one 18x18 multiply, two 40-bit
additions or a 64-entry table lookup. Every unit is pipelined to that, so no
path inside one clock needs a multicycle exception.

The clock tree is split between the levels:

======================================  ==========  =====================================
Budget                                  Value       Why
======================================  ==========  =====================================
Insertion delay, port to any register   650 ps      requirement
Top's tree to a tile's clock pin        300 ps      leaves 350 ps inside the tile
Tile's own tree                         250 ps      one gate and four buffer levels
Skew over the top and all tiles         120 ps      requirement
Skew between neighbouring tiles         30 ps       term and drain hops cross them
Top boundary registers against tile 0   30 ps       feeder and resolve hops cross them
======================================  ==========  =====================================

The top's tree feeds each tile's clock pin early by the tile's own insertion
delay, which it reads from the tile's timing view, so that the registers of
both levels arrive together.

A term or drain hop runs from a flop in one tile, about 40 um to its edge,
across a 10 um channel, and 40 um to a flop in the next tile. Each tile owns
half of the period. Its term and drain inputs carry an input delay of 345 ps
(10 ps at least), and its outputs an output delay of 345 ps. For hold, each
output must change no sooner than 40 ps after the clock (an output delay of
-40 ps at the minimum), so that the receiver, 30 ps of neighbour skew and the
8 ps hold uncertainty included, keeps a margin. Hold repair stays inside the
tiles, where there is room for buffers.

Power grid and IR drop
----------------------

The static drop limit of 3% of 0.63 V (18.9 mV) is shared out because the
drops of the levels add: 0.5% (3.2 mV) inside a tile and 2.5% (15.8 mV) on
the top's grid. The tile is fed over its M6 straps, which are its supply
pins, so its own drop stays small. The top carries the whole block's current
from the SoC's bumps down through M9, M8 and M7 to the tiles and the strip.

The top's sign-off feeds each rail at points standing for the SoC's bumps, not
over every strap. We assume a bump array with one VDD and one VSS bump every
50 um in each direction, each a 16 x 16 um pad on M9, with the feed points on
the M9 straps under the pad. At the full-load estimate of about 2.5 W/mm2 for
this block this gives about 2% of drop on the top's grid, within its 2.5%.

Scan
----

A tile holds about 12,700 flops in eight chains of about 1,600. The top's
own ``core_clk`` flops are spread over 64 chains, each of which continues
through one tile chain, so a chain is about 1,750 flops long. The
``apb_clk`` flops form a chain of their own. A lockup latch sits where a chain
leaves the top for a tile.
