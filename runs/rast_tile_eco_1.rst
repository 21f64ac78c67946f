rast_tile ECO, run 1
====================

Routing run 2 left the tile 8.2 ps short of setup at SS (TNS -38.9 ps), on
lane paths and on the SE pin of one lane clock gate. This run adds an ECO
stage between routing and finishing, and took the tile of RTL 2149f50 from
its routed checkpoint to the finished layout and views on flow commit
6f0ceea::

  make finish views LEVEL=rast_tile THREADS=8

The stage (``flow/eco.tcl`` with ``flow/rast_tile/eco.tcl``) reads
``5_route.odb``, extracts the wires with the platform's rules and reads that
SPEF for SS and FF. Setup repair then runs with a 5 ps margin on the
extracted wires inside an incremental global route, followed by a hold
repair that mends only misses, and a legal placement. Every net whose pins
changed, or whose cells were resized, moved or added, loses its detailed
wires, and the incremental route and a detailed route wire them again. The
layout is extracted once more for the stage's report and written as
``5_1_eco.odb``. The finish stage now starts from that checkpoint; the top
keeps ``5_route`` until it routes.

Results
-------

=============================  ==================  ==================
Figure                         Route run 2 final   ECO run 1 final
=============================  ==================  ==================
Worst setup slack at SS        -8.2 ps             +1.3 ps
Setup TNS                      -38.9 ps            0
Worst hold slack at FF         +4.4 ps             +5.3 ps
Hold TNS                       0                   0
Worst hold slack at SS         +14.6 ps            +14.6 ps
Worst setup slack at FF        +118.1 ps           +120.5 ps
Cells                          71,952              71,954
Cell area                      11,247.2 um2        11,247.4 um2
Router violations              0                   0
=============================  ==================  ==================

Setup repair resized 71 cells (17 up, 15 down, 41 to another Vt), and hold
repair added 2 buffers and resized one cell. One pin was moved by hand, see
below. The wires of 251 nets were taken up. The detailed router started
from 72 violations and ended with none after its sixth iteration. The
ECO stage takes about a minute on 8 threads. The clock tree is untouched
(224 to 239 ps at SS, 15.3 ps of skew), and every row is filled again.

The worst setup ends are now scan enables::

  g_lane[6].u_lane.full_b[0][15]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  782.15  780.88    1.26 (MET)
  g_lane[5].u_lane.g_hold_gate[1].u_gate.u_icg/SE (ICGx8DC_ASAP7_75t_SL)  739.92  737.95    1.96 (MET)

Cause and fix
-------------

The lane paths were short by a few resizes, which the repair found at once.
It stopped early at first, because it weighs area against slack, so the
router's option for that price is raised in ``tools/hooks/eco.tcl``. The
same file limits hold repair to ends that miss, because with its default it
padded about 800 ends that already met hold with 606 buffers.

The clock gate ``g_lane[2].u_lane.g_full_gate[1].u_gate.u_icg`` stayed 2.6
ps late in every setting. Its SE pin sits at the end of the ``scan_en``
tree, seven stages behind a port with 345 ps of input delay, and it was
the last load of a BUFx16f that drives 32. The tile's settings move that pin
to the buffer's input net, which carries the same signal 28 ps earlier.
After the move it has +28.7 ps of setup at SS and +99.5 ps of hold at FF.

=========================================  =========  ==========  =====================
Setting                                    Resized    Added       Setup at SS after ECO
=========================================  =========  ==========  =====================
Router defaults, 3 ps margin               35         606 (hold)  -3.3 ps
Area price raised, hold misses only        11         0           -3.4 ps
Higher price, reachable ends closed, 5 ps  71         0           -2.6 ps
The same at high effort                    71         0           -2.6 ps
The same, few cells at a time              71         0           -2.6 ps
A second round on the -2.6 ps layout       12,438     1,299       +3.1 ps, hold +1.6 ps
Higher price and the gate's SE moved       72         2 (hold)    +1.3 ps
=========================================  =========  ==========  =====================

The second round rebuilt the tile rather than mending it, with 29,958 nets
rerouted and hold down to +1.6 ps, so it is not used.

Open and unchecked
------------------

* The moved pin is named in ``flow/rast_tile/eco.tcl``. After a new
  placement the ``scan_en`` tree is built anew, so the move may not be
  needed, and another gate may be the one left late. The stage prints the
  move and leaves the pin alone when its driver is no buffer.
* The setup margin left is small (+1.3 ps), and the worst ends are all
  ``scan_en`` loads, which the port's 345 ps budget binds.
* ``scripts/flow_gate.py`` still reads the router's violations from
  ``5_route_global.rpt``. The ECO stage writes its own count into
  ``5_1_eco.rpt`` and stops on any violation, so a violation cannot pass
  unseen, but the gate does not read that report.
* ``make equiv LEVEL=rast_tile EQUIV_STAGE=6_final THREADS=4`` proved the
  finished netlist equivalent to the RTL in 84 s. That proof holds
  ``scan_en`` at 0, so it does not cover the moved SE pin, which carries
  ``scan_en``. The move is only known to be right because the bypassed cell
  is a non-inverting buffer.
* Sign-off was not run on this layout, nor KLayout DRC, LVS or IR drop.
