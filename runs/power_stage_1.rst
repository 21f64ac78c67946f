Power stage, run 1: threshold voltages by slack on the routed layouts
=====================================================================

Release 1.1 is to draw less standard-cell power at TT on the workload than
release 1.0.1. Sign-off record 4 read 43.13 mW a tile (42.29 in 1.0.1) and
421.36 mW for the block (418.46), so the layouts of tile route run 10 and
top route run 16 missed that target.

Where the tile's power goes
---------------------------

Sign-off's power table of each instance (record 4 and clean sign-off run 2
of release 1.0.1), in mW at TT over the workload window, by class of cell:

===========================  ==================  ==================
Class                        Release 1.0.1       Release 1.1, run 10
===========================  ==================  ==================
Flops                        18.93               19.09
Clock tree buffers           6.73                6.72
Logic                        9.25                9.06
Buffers and inverters        6.60                7.53
Hold buffers                 0.47                0.44
Clock gates                  0.31                0.30
All                          42.29               43.13
===========================  ==================  ==================

The rise is in the switching power of buffers and inverters (6.30 against
5.36 mW). Their output nets are longer with the lanes flat, since logic
that several lanes share is placed between their columns (run record tile
lanes 1), and the placement's design repair now inserts 1,050 slew and
load buffers (1.23 mW) where the timed placement's rebuffer trees served
before (run record layout buffers 1). Internal power is about the same.

Four-fifths of the tile's power is internal and switching power that the
function and its wiring fix, but each cell's internal and leakage power
also follow its threshold voltage. Synthesis maps the tile to LVT (41.6%
of its cells) and RVT, and the layout's repair may take SLVT; run 10 left
29,667 LVT and 14,075 SLVT logic cells and 2,716 LVT or SLVT flops in a
tile, many of them on paths with slack to
spare, because no step of the flow takes a cell back to a higher threshold
once timing is met.

The stage
---------

``flow/power.tcl`` runs after the ECO stage, on its routed database with
parasitics extracted again, and writes ``5_2_power.odb``, which the finish
stage now reads. An RVT cell of the kit has the footprint and pins of its
LVT and SLVT flavours and differs only in the threshold implant, so a swap
needs no placement or routing, only a new GDS.

* Candidates are the LVT and SLVT cells that drive no clock net, are not
  ``dont_touch``, and lie on no path from or to a data port of the level
  (forward from each input to the first registers, back from each output
  to the last ones). Those make the level's timing views, which the top is
  built against, and their port budgets read differently with both corners
  loaded than in the final timing of one corner a session.
* Flops come first, then logic, each SLVT before LVT, and within each group
  the cells with most setup slack first. Each goes to RVT, and an SLVT cell
  that cannot takes LVT.
* The slack is judged against guards that the clock uncertainty holds
  during the swaps: setup 15 ps and hold 7 ps above the constraints'. A
  batch of 256 cells stands if the worst slack and the TNS against each
  guard got no worse and no slew, capacitance or fanout limit broke that
  held before. A batch that fails is taken back and tried in halves, down
  to single cells.

Trials on the tile
------------------

All three started from the ECO checkpoint of tile route run 10.

1. A hold floor of 5 ps and no guard: the final FF hold fell from +5.7 to
   +5.25 ps, on ``term_out_data`` flops that went from LVT to RVT, while
   the stage, with both corners loaded, read +6.0 ps.
2. A hold guard of 7 ps: the same flops still ended at +5.49 ps.
3. Port paths kept (the stage as committed, tile route run 11): 2,764 cells
   lie on port paths, 620 of them LVT or SLVT.

Tile route run 11 and top route run 17
--------------------------------------

Tile route run 11 is the committed stage on route run 10. Top route run 17
is the top rebuilt on its views, which differ from run 10's by under 0.2 ps
an arc (the tree's leaf loads changed with the flops' flavours). Synthesis
gave the same netlist, but placement took another course from there: the
top had 14,212 SLVT cells and 3,428 hold buffers before the power stage,
against 22,677 and 2,917 in run 16.

=================  ====================  ====================
Stage figure       Tile                  Top
=================  ====================  ====================
Flops to RVT       161 SLVT, 1,065 LVT   913 SLVT, 1,281 LVT
Flops to LVT       628 SLVT              140 SLVT
Logic to RVT       2,205 SLVT, 6,082 LVT 5,659 SLVT, 7,366 LVT
Logic to LVT       1,404 SLVT            1,351 SLVT
Timing checks      41,743                47,520
SLVT cells         9,379 to 4,981        14,212 to 6,149
Setup SS, final    +12.3 to +13.4 ps     +18.4 ps (run 16: +22.7)
Hold FF, final     +5.7 to +5.4 ps       +9.4 ps (run 16: +5.7)
=================  ====================  ====================

The final figures are those of the flow's timing of one corner a session.
The tile's worst hold is a ``term_in_data`` to ``term_out_data`` path whose
cells were not swapped: the clock reference of the input budget moved by
about 1 ps with the tree's leaf loads.

At both levels the stage ran with 8 threads; the tile's took 13 min 33 s
with the finish and views.

Sign-off
--------

Both layouts passed whole record runs of sign-off (sign-off record 5):

==========================  =============  ========  ========
Power at TT, workload (mW)  Release 1.0.1  Record 4  Record 5
==========================  =============  ========  ========
Tile                        42.29          43.13     42.45
Top's own standard cells    46.15          42.07     40.50
Block with the SRAMs        418.46         421.36    414.30
==========================  =============  ========  ========

The block now draws 1.0% less than in release 1.0.1, and its standard cells
1.1% less (380.07 against 384.4 mW). A tile alone still draws 0.4% more:
its switching power (17.17 mW, 16.38 in 1.0.1) follows the wire of the flat
lanes, which the stage does not change.

SLVT fell from 14.68% to 7.80% of a tile's cells and from 31.04% to 8.36%
of the top's (``make layout-checks``). Sign-off's worst setup slack at SS
fell from +19.4 to +16.2 ps in the tile and from +32.2 to +13.9 ps at the
top, where the top's other placement counts too. Hold at FF rose from
+4.9 to +6.1 ps at the top and stayed at +5.5 ps in the tile.

Open
----

* Only the threshold voltage was changed. Downsizing cells with slack
  would move them and needs placement and an incremental route, and was
  not tried.
* The tile's switching power is still above release 1.0.1's. The run
  record tile lanes 1 traces its wire to the flat lanes; a placement that
  keeps shared logic nearer its lanes was not tried.
