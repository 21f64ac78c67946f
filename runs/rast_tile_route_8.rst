Tile route runs 8 to 10: the flat-lane tile at its fitted outline
=================================================================

Runs 8 to 10 place and route the release 1.1 tile: lanes flat in synthesis
(58,064 cells), timed placement that keeps no buffers of its own repair, the
router's crosstalk cures off, and the outline fitted to the synthesized
area. The floorplan counts 10,109.9 um2 of cells with every flop as its scan
twin, which at 68% gives 318 rows. The top's guard takes that height
(88.02 um: channel 7.02 um, nearest outside tracks 18 nm on M4 and 54 nm on
M6 at the north edge), so the die is 176.04 x 88.02 um (15,495.5 um2),
3.6% less than 1.0's.

Run 8 stopped before detailed routing, because one M2 edge in lane 2 stayed
one track over its adjusted capacity after the repair on global routes::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (119.7000, 62.1300) - (120.2700, 62.7000)
    global route overflow 1, first route 0

The tile holds back a quarter of M2 for detailed routing, and M2 was 32% in
use. Run 9 gave global routing 100 rounds of rip-up, as the top has, and
the same edge stayed over. Run 10 holds back 0.2 of M2. Global routing then
ended without overflow, and the detailed router left no violation. Run 9's
layout was also routed in detail with its one edge allowed, as a check, and
it too left no violation, so the edge was within what the router can
finish.

Scan stitching was also mended between runs 8 and 10. The tie buffer that
synthesis put on each ``scan_out`` port stayed in the layout once the chain
took the port, because timed placement no longer removes unloaded buffers.
It kept a net named after the port, and sign-off's structure check read
the netlist as two drivers on ``scan_out[0]`` to ``scan_out[7]``. The
stitching now removes the tie and its buffers.

=======================================  ==============  ==============  ==============
Figure                                   Release 1.0.1   Run 8           Run 10
=======================================  ==============  ==============  ==============
Die, um                                  179.28 x 89.64  176.04 x 88.02  176.04 x 88.02
Cells at global route (report line)      72,129          65,474          65,478
Global route overflow                    0               1               0
Setup SS / hold FF at global route, ps   +5.5 / +5.0     +10.4 / +6.3    +12.3 / +5.7
Detailed route violations                0               not routed      0
Final cells (plan's count)               70,340                          63,882
=======================================  ==============  ==============  ==============

Run 10's final layout has 6,155 layout-added cells against 7,198 in release
1.0.1: 2,409 hold buffers, 1,253 repair buffers from timing repair, 1,050
slew and load buffers from design repair at placement, 563 clock buffers
and 880 port buffers (``scripts/buffer_classes.py``). The design repair at
placement now sees the real slews of the placed netlist, since timed
placement no longer buffers ahead of it, and it counted 311 slew and 11
capacitance violations of the kit's limits there.
