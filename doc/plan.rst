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
==========================  ========  ===============  ===============================================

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

Size
----

The requirements estimated about 38,000 cells for a tile and 35,000 for the
top's own logic, about 340,000 placed cells in all. The frozen RTL (728bae7,
``LANES = 8``) comes to 584,628 placed cells in release 1.1, 1.72 times
that. Nothing was padded or cut to move the count.

=====================  ==========  ==========  ==========  ==========  ==========
Level                  Estimate    Synthesis   Placement   Final       Final, 1.0
=====================  ==========  ==========  ==========  ==========  ==========
``rast_tile``, one     38,000      58,064      59,927      63,882      70,340
``rast_top``, own      35,000      64,643      69,716      73,572      95,637
Eight tiles and top    340,000     529,155     549,132     584,628     658,357
=====================  ==========  ==========  ==========  ==========  ==========

Counts are standard cells without tap cells and without the 18 macros.
Synthesis figures are the synthesis cell counts. Placement and final
figures are the stage reports' ``cells`` lines less the tap cells (1,596 in
a tile, 6,298 in the top), so the tile's reports read 61,523 and 65,478 and
the top's 76,014 and 79,870. The 1.1 figures come from tile route runs 10
and 11, which hold the same cells, and top route run 17, and the 1.0 figures from clean sign-off run 1 (the
layouts of releases 1.0 and 1.0.1).

Release 1.1 took out 73,729 cells (11.2%) with three changes, all outside
the RTL:

* Lanes flat in synthesis. Keeping each lane as one module cost 5,458
  cells a tile at synthesis and 5,379 at global route, with the same timing
  and a clean route (run record tile lanes 1). Placement now seeds the
  lane columns from the lane registers, which keep their RTL path.
* The router's crosstalk cures off. At the top they placed 16,885 slew and
  load buffers and 769 long-wire buffers that answered no limit of the kit
  or the specification (run record layout buffers 1). The route-stage
  repair of the top now inserts 24 buffers.
* The tile's timed placement keeps no buffers of its repair at a rough
  placement (3,135 in 1.0). The repair after legal placement buffers what
  still breaks a limit. The top keeps them, because its feeder paths
  needed them (top route run 13).

By unit
~~~~~~~

Register cells carry their RTL path in the netlist (``g_lane[3].u_lane.``,
``u_front.u_feeder.`` and so on). With flat lanes, other cells have no path.
We gave each of them to the unit whose registers it feeds, traced backwards
from every register's inputs through the netlist, and a cell that feeds
only ports or macros to the unit that drives it. Cells that the layout adds
(clock, hold, repair and port buffers, lockup latches) are given out the
same way. Totals are exact. The split between units is exact for registers
and close for the rest, so logic that feeds several lanes lands in one of
them or in the tile's own logic.

================================================  ==========  ==========  ==========  ==========
Tile unit                                         Synthesis   Flops       Final       Added by
                                                                                      layout
================================================  ==========  ==========  ==========  ==========
Pixel lane (``g_lane[N].u_lane``), each           5,895 to    1,525       6,178 to    250 to 536
                                                  6,061                   6,510
All eight lanes                                   47,695      12,200      50,773      3,283
Tile's own logic (term register, fill and blend   10,359      2,292       13,104      2,872
buffers, drain register and slot)
Not traced to a unit                              10          0           5           0
Tile                                              58,064      14,492      63,882      6,155
================================================  ==========  ==========  ==========  ==========

================================================  ==========  ==========  ==========  ==========
Top unit                                          Synthesis   Flops       Final       Added by
                                                                                      layout
================================================  ==========  ==========  ==========  ==========
``rast_front``, splat input                       1,268       375         3,106       1,982
``rast_front``, list buffer, without SRAMs        1,552       512         1,718       165
``rast_front``, feeders, weight lookup and term   35,034      5,994       38,505      3,350
decode
``rast_front``, other                             91          20          123         33
``rast_back``, resolve                            19,103      2,419       19,957      1,138
``rast_back``, pixel output                       2,899       782         3,365       489
``rast_back``, drain receiver and other           860         398         1,684       800
``rast_regs``                                     2,111       532         2,530       520
``rast_reset``                                    33          18          47          16
Top level (term entry registers and tile clock    1,625       592         2,082       600
enables)
Not traced to a unit                              67          0           455         157
``rast_top`` own logic                            64,643      11,642      73,572      9,250
================================================  ==========  ==========  ==========  ==========

Both tables come from the synthesized and final netlists of tile route run
11 and top route run 17, counted by ``scripts/count_units.py`` (``python3
scripts/count_units.py NETLIST LEVEL``). The script prints each RTL unit and
then the rows above. A row of the top may join two units, as the row
``rast_front``, other, joins the front's own cells and its feeder clock
gate. The top's synthesis reads the tile's timing view, and with the 1.1
tile it gives 64,643 cells against 66,493 in 1.0.

Why the design is larger
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes hold most of a tile. Their two sum sets alone are 10,240 flops
(32 pixels, two sets, 160 bits), and their multipliers are built from 4-bit
slices over two stages so that they meet 690 ps, which costs flops that a
slower clock would not need. In the top, the feeders' exact term arithmetic
is 54% of the synthesized cells and the pipelined dividers of resolve 30%
(clean sign-off run 1).

``LANES`` may be 2, 4 or 8. Fewer lanes shrink only the lanes, but
``LANES = 2`` would still give roughly 400,000 cells and take 16 cycles
per splat. The 400,000 is the estimate in the run record "Cell counts at
synthesis and the lane count", section "Lane count", and no ``LANES = 2``
build has been counted. One splat every four cycles holds only at
``LANES = 8``, so we keep 8. Both levels stay under the size check of
sign-off.

Part of the count still comes from flow settings rather than function:

* Polarity inverters. Every ASAP7 flop that synthesis may use, the scan
  flops included (``SDFHx1`` has only ``QN``), has an inverted output only,
  and synthesis keeps each register's polarity, which equivalence and the
  RTL check of sign-off need. The synthesized 1.1 tile holds 10,358
  inverters, 5,273 of them at a flop (on its ``QN`` or driving its ``D``),
  and the top's synthesized logic 12,643, 6,630 of them at a flop.
* Layout buffers. The layout adds 6,155 cells to a tile (2,409 hold
  buffers, 1,253 repair buffers, 1,050 slew and load buffers, 880 port
  buffers and 563 clock buffers) and 9,250 to the top (4,674 repair
  buffers, 3,428 hold buffers, 540 clock buffers, 447 port buffers, 97
  slew and load buffers and 64 lockup latches), counted by
  ``scripts/buffer_classes.py`` in the final netlists of tile route run 11
  and top route run 17. Each class is traced to the call that placed it in
  the run record layout buffers 1.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle at 68% utilization with its wide edges facing
north and south. Its floorplan counts every flop as its scan twin. Release
1.1 synthesizes the lanes flat, which gives 10,109.9 um2 of cells and a
core of 14,867 um2 at 68%. With a 1.08 um margin and a core of height h and
width 2h + 2.16 um, h = 85.68 um, which rounds to 318 rows of 0.27 um
(85.86 um). The die is then 88.020 um tall and 176.040 um wide, with a core
of 173.88 x 85.86 um (14,929 um2), and the synthesized cells fill 67.7% of
it. Placement put 10,344 um2 of cells in it, 69.3%, in tile route run 10.

The height must also suit the top, which stacks four tiles on a pitch of
the tile height plus 10 um, rounded down to 8.64 um (see Top). Two cases
rule a height out (design review DR11 and DR12):

* The channel between tile rows, the pitch less the height, must hold the
  2 um halos of both tiles and the eight ``scan_out`` pins of the tile
  above at two M4 tracks each, so it must lie between 4.77 and 10 um. A
  tile 84.78 um tall, for example, drops the pitch to 86.40 um and leaves
  1.62 um.
* Tile 0 starts 1.35 um into the 8.64 um step, so the north edge's phase
  moves with the height. No M4 or M6 track may run within 10 nm outside
  either edge. At 85.32 um an M6 track runs 2 nm outside the north edge.

The floorplan steps the rows up, two at a time, until both hold, and the
top's floorplan stops with an error on a tile that breaks either. Both use
``flow/tile_pitch.tcl``, and ``make tile-pitch`` checks it on heights that
it must refuse and take. The 318-row tile passes as it is: its pitch is
95.04 um, the channel 7.02 um, and the nearest tracks outside its north
edge are 18 nm (M4) and 54 nm (M6) away.

Release 1.0 kept the lanes whole and had 10,487.2 um2 of cells, 324 rows
and a die of 179.280 x 89.640 um (clean sign-off run 1).

Signal pins sit on M5, four tracks (0.192 um) apart, all on the south and
north edges:

==============================  ======  ==================  ====================================
Pins                            Edge    X (um)              Note
==============================  ======  ==================  ====================================
``term_in_*`` (292)             south   60.012 to 115.884   centred on the die
``term_out_*`` (292)            north   60.012 to 115.884   same X as ``term_in``, bit for bit
``drain_out_*`` (137)           south   118.044 to 144.156  2 um east of the term bus
``drain_in_*`` (137)            north   118.044 to 144.156  same X as ``drain_out``
Clock, ``clk_en``, reset,       south   55.116 to 57.804    west of the term bus, ``core_clk``
``tile_id``, ``scan_en``,                                   nearest the middle
chains 0 to 3
Chains 4 to 7                   south   146.348 to 147.708  east of the drain bus
==============================  ======  ==================  ====================================

A tile therefore meets the next one in its column pin for pin across the
channel. The root clock gate is fixed next to the ``core_clk`` pin and is
an SLVT ``ICGx4``, because the RTL's ``ICGx1`` in RVT took 31 ps of the
tree. The tile routes on M1 to M6.

Top
~~~

The top follows from the tile. For the tile of release 1.1 it is 366.336 um
wide and 503.010 um tall (184,272 um2, 2.1% less than 1.0's 372.816 x
504.630 um), and holds two columns of four tiles above a south strip:

* Width. Two tiles and a channel of at most 10 um (362.08 um), rounded down
  to the 0.432 um step of sites and M5 tracks, give a core of 362.016 um,
  and a 2.16 um margin on each side makes the die. The east column is
  mirrored (``MY``) and flush with the east core edge, rounded to the site
  grid at x = 188.160 um, so the channel between the columns is 9.96 um.
* Tile rows. They repeat on 95.04 um, the tile's height plus 10 um rounded
  down to 8.64 um, the common step of the rows and of the M2, M4 and M6
  tracks. The channel between tile rows is 7.02 um, with 10 rows and a
  3.02 um gap for the ``scan_out`` pins between the halos. Tile 0 of each
  column sits at 1.35 um into that step (y = 122.31 um), the phase at which
  tile edges routed clean in top route run 6, and the floorplan refuses a
  tile whose height leaves no channel or puts a track beside an edge (see
  Tile).
* South strip. It is at least 120 um tall, and tall enough that the
  standard cells fill at most 45% of its rows beside the SRAMs. The 120 um
  floor governs, and the tile phase moves it to 120.15 um.
* Height. The strip, four tiles, three 7.02 um channels and a 5.40 um band
  above the last tile make a core of 498.69 um, and the margins the die.

The ten SRAMs (16.72 x 84.0 um) lie flush with the south core edge in
mirrored pairs that face each other across a 29.808 um pin channel (30 um on
the 0.432 um step), 63.248 um a pair. At 20 um, global routing left 74 edges
over capacity at the foot of these channels (top route run 4). The four list
buffer pairs run east from the west core edge to x = 255.152 um, and the
resolve pair sits at the east edge from x = 300.928 um. The gap between them
holds the register block and the south pins. Soft blockages keep strip logic
out of the tile channels.

The splat input is on the west edge and the pixel output on the east edge,
both on M4 just above the SRAMs (y = 88.2 to 117.0 um). APB, both clocks,
both resets, ``scan_en``, ``scan_in`` and ``scan_out[64]`` are on the
south edge on M5 between the SRAM groups (x = 257.2 to 298.9 um). Each core
chain's ``scan_out`` is on the side edge in the channel under its tile, so
that the chain's last stage reaches its pin in under 150 um. Signals route
on M1 to M7, and M8 and M9 carry only power.

Clocks and budgets
------------------

``core_clk`` runs at 690 ps. At the slow corner a path loses 20 ps to setup
uncertainty and 5% of its cell and net delay to derating, and the clock paths
outside their common part add their own 5% spread. We plan on about 600 ps of
logic and wire per stage, which at SS is one 18x18 multiply, two 40-bit
additions or a 64-entry table lookup. Every unit is pipelined to that, so no
path inside one clock needs a multicycle exception.

The clock tree is split between the levels. The last two columns give what
was built, at SS and FF:

======================================  ======  ==================================  ==================  =====================
Budget                                  Value   Why                                 As built            Run
======================================  ======  ==================================  ==================  =====================
Insertion delay, port to any register   650 ps  requirement                         473.6 and 322.5 ps  flat timing 5
Top's tree to a tile's clock pin        300 ps  leaves 350 ps inside the tile       see below
Tile's own tree                         250 ps  one gate and four buffer levels     199.2 to 211.7 and  tile route 11
                                                                                    123.7 to 135.5 ps
Skew over the top and all tiles         120 ps  requirement                         61.3 and 61.9 ps    flat timing 5
Skew between neighbouring tiles         30 ps   term and drain hops cross them      23.0 and 20.0 ps    flat timing 5
Top boundary registers against tile 0   30 ps   feeder and resolve hops cross them  16.8 and 8.5 ps     flat timing 5
======================================  ======  ==================================  ==================  =====================

The tile's tree is taken from the tile's final clock report. The other
rows come from the flat timing check of the release 1.1 layouts (flat
timing run 5: tile route run 11 and top route run 17), which times the top
with all eight tiles in one session.

The top's tree feeds each tile's clock pin early by the tile's own insertion
delay, which it reads from the tile's timing view, so that the registers of
both levels arrive together. In clean sign-off run 1 the tiles' clock pins
arrive between 233.7 and 251.4 ps at SS and the SRAMs' between 417.7 and
438.8 ps. Since the tile's own tree is at most 215.4 ps, the 650 ps limit
leaves the top up to 435 ps to a tile pin. The latest register of the whole
block arrives 180 ps before the limit at SS, and the skew over the block
uses 58.5% of its budget.

A term or drain hop runs from a flop in one tile, about 40 um to its edge,
across a channel of 5.40 um, and 40 um to a flop in the next tile. Each
tile owns half of the period. Its term and drain inputs carry an input
delay of 345 ps (10 ps at least), and its outputs an output delay of 345 ps.
For hold, each output must change no sooner than 40 ps after the clock (an
output delay of -40 ps at the minimum), so that the receiver, 30 ps of
neighbour skew and the 8 ps hold uncertainty included, keeps a margin. Hold
repair stays inside the tiles, where there is room for buffers.

Threshold voltages and power
----------------------------

Synthesis maps to LVT and RVT, with LVT first, and the layout's repair may
take SLVT where a path needs it. No repair step takes a cell back to a
higher threshold once its path has slack, so the layouts kept many LVT and
SLVT cells that their paths do not need. At TT, where power is judged,
such a cell draws more internal and leakage power than its RVT flavour.

The power stage (``flow/power.tcl``) runs on the routed, extracted layout
of each level after the ECO stage. It moves LVT and SLVT cells to RVT, and
SLVT cells that cannot take RVT to LVT, as long as every path keeps 15 ps
of setup slack and 7 ps of hold slack above the constraints' uncertainty
(or, below that already, loses none) and no slew, capacitance or fanout
limit breaks. The three flavours of a cell share footprint and pins, so
the wiring stays. Cells of the clock network, ``dont_touch`` cells and
cells on the paths of the level's data ports keep their flavour: the port
paths make the tile's timing views, against which the top is built.

In release 1.1 the stage moved 9,513 cells of a tile and 15,219 of the top
to RVT and 2,032 and 1,491 from SLVT to LVT (tile route run 11, top route
run 17). The tile's sign-off power fell from 43.13 to 42.45 mW, and the
top's own standard cells draw 40.50 mW (42.07 in top route run 16, which
had no power stage, and 46.15 in release 1.0.1), in the record runs of
sign-off (sign-off record 5). The run record power stage 1 gives
the trials and where the tile's power goes.

Power grid and IR drop
----------------------

The static drop limit of 3% per rail is shared out because the drops of
the levels add: 0.5% inside a tile and 2.5% on the top's grid. Sign-off
states the drop as a share of the 0.70 V nominal supply at the TT corner,
where the power is taken (clean sign-off run 1 reads 2.14 mV in the tile as
0.305%), so
the shares are 3.5 mV and 17.5 mV of the 21 mV. The tile is fed over its M6
straps, which are its supply pins, so its own drop stays small. The top
carries the whole block's current from the SoC's bumps down through M9, M8
and M7 to the tiles and the strip.

==========  ===================================================  ===================================================
Layer       Tile                                                 Top
==========  ===================================================  ===================================================
M1, M2      0.018 um rails on every row                          0.018 um rails on every row of the strip
M5          0.12 um pairs every 2.7 um                           0.12 um pairs every 5.4 um
M6          0.288 um pairs every 5.4 um, the supply pins (16     0.288 um pairs every 5.4 um
            straps of each net in 1.1)
M7                                                               0.544 um pairs every 5.4 um, crossing the tiles'
                                                                 M6 pins
M8, M9                                                           2.0 um pairs every 6.0 um with 1.0 um spacing;
                                                                 M9 is the supply pin
==========  ===================================================  ===================================================

The tile's M5 pitch was halved from 5.4 um after tile sign-off run 1 read
0.588% on VSS, where a rail carried a cell cluster's current up to 2.7 um to
its via stack. The top's grid had 1.6 um M8 and M9 pairs and M7 pairs every
10.8 um until a trial on top route run 8 with each tile's own power read
3.41% on VDD and 3.98% on VSS. M8 and M9 carry no signals, so their pairs
are at the deck's widest strap and closest spacing. Signals use 2.79% of
M7's tracks in the final global routing of clean sign-off run 1, so its
pairs could double.

The top's sign-off feeds each rail at points standing for the SoC's bumps,
not over every strap. We assume one VDD and one VSS bump every 50 um in each
direction, the VSS array offset by 25 um both ways, each a 16 x 16 um pad on
M9. A pad covers three straps of its net, and each strap is fed at three
points under it. Over the die that is 70 VDD pads (630 points) and 63 VSS
pads (567 points). The points follow the top's final straps and are
regenerated from its layout.

============  ==============  ==============  ======  ==================
Level         VDD             VSS             Limit   Run
============  ==============  ==============  ======  ==================
Tile          0.282%          0.333%          0.5%    sign-off record 5
Top           1.721%          2.016%          2.5%    sign-off record 5
Sum           2.00%           2.35%           3%
Tile, 1.0     0.305%          0.275%          0.5%    clean sign-off 1
Top, 1.0      1.16%           1.78%           2.5%    clean sign-off 1
============  ==============  ==============  ======  ==================

The top's figures are estimates, because the SRAMs' power comes from their
typical-only abstract. In release 1.1 they were taken with each tile
drawing its own sign-off power (42.45 mW) and 414.3 mW for the block in
all, which over the 1.1 die is 2.2 W/mm2. The bump file is regenerated
from the top's final straps (``make bumps``), and for the 1.1 die it came
out unchanged, because the M8 and M9 straps keep their pitch from the die
origin. The sum adds each level's worst point, although the
two worst points do not coincide.

Scan
----

A tile's 14,492 flops form eight chains of 1,811 or 1,812 flops. The top's
11,548 own ``core_clk`` flops are spread over 64 chains of 180 or 181 flops,
each of which continues through a lockup latch into one tile chain, so a
chain is 1,991 to 1,993 flops long. The 94 ``apb_clk`` flops form chain 64
on their own. The latch sits where a chain leaves the top for a tile and is
open while ``core_clk`` is low, so that skew between the top's tree and a
tile's cannot make a hold race in shift. The scan shift check of clean
sign-off run 1 traced these chains in that run's final netlists.
