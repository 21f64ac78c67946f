Idle power, run 3
=================

The check of idle power run 2, with leakage now taken from the libraries,
on the same layouts: the tile of tile route run 6 and the top of top route
run 11, both finished and extracted (commit 6aadcc8). Both windows come
from the workload run with seed 1 at 0.69 ns, which passes:

======  =====================  ============  ==========
Window  Span                   Length        Cycles
======  =====================  ============  ==========
Load    3,095.685 to           9,613.080 ns  13,932
        12,708.765 ns
Idle    13,297.335 to          1,380.000 ns  2,000
        14,677.335 ns
======  =====================  ============  ==========

The load window runs from the first to the last pixel beat of the
sustained traffic. In the idle window no screen tile is queued and the APB
bus is quiet. Each window ran in a make call of its own, one session at a
time with one thread, and the verdict step of ``make idle-power`` then ran
on both::

  make build/checks/power/load_power.json THREADS=1
  make build/checks/power/idle_power.json THREADS=1
  python3 scripts/idle_power.py verdict build/checks/power/load_power.json \
    build/checks/power/idle_power.json --limit 0.15 --min-share 0.95 \
    --output build/checks/power/idle_power.rpt

Results
-------

From ``build/checks/power/idle_power.rpt``::

  Window    Internal  Switching   Leakage     Total     SRAMs  Timer leakage
  load       343.418    259.901     1.857   605.176    33.858          1.413
  idle         3.366      1.270     1.857     6.493     1.289          1.838

  PASS rast_top:idle_power: idle 6.493 mW is 1.07% of load 605.176 mW (limit 15.0%)

======================  ============  ============
Standard cells (mW)     Run 2         Run 3
======================  ============  ============
Load, leakage           1.413         1.857
Load, total             604.732       605.176
Idle, leakage           1.838         1.857
Idle, total             6.474         6.493
Idle share of load      1.07%         1.07%
======================  ============  ============

Internal and switching power are those of run 2 to the last digit, and the
activity files of both windows are byte for byte those of run 2. Every one
of the 127,578 register outputs, 920 clock gate pins and 270 input ports
was annotated in both windows. The 64 lockup latches were left to
propagation, and the 20,448 tap cells have no library cell and no power.
Under load the timer's groups read 184.739 mW sequential, 352.880 mW
combinational and 67.116 mW clock. Idle they read 1.305, 1.410 and
3.764 mW, so the ungated trees above the gates are most of the idle
figure.

Against sign-off's figure
-------------------------

Top sign-off run 2 prices the same load window at 418.5 mW with the same
TT libraries and TT parasitics, and its register activity is the check's.
Every one of the 10,088 top and 14,492 tile register outputs compared has
the same toggle count in both. The 418.5 mW are the top's own cells
(45.97 mW), the ten SRAMs (34.03 mW) and 8 x 42.31 mW for the tiles, which
enter as a number from the tile's own run, because the tile's timing view
carries no power. Standard cells alone are therefore 384.46 mW against the
check's 604.73 mW.

The two sums count the same cells. The flat session holds 656,137 cells
with a library cell, which are exactly the top's 94,313 and 8 x 70,228 of
the tile's cells that sign-off prices beside its tap, filler and decap
cells (none of which draws power in either). Split by kind, only the
combinational logic differs. The check's side comes from a session of
the check's script with run 2's activity that also writes every instance's
power (604.79 mW in all, where the report's groups give 604.73 mW):

=====================  ==============  ==============  =======
Cells (mW, load)       Check           Sign-off run 2  Ratio
=====================  ==============  ==============  =======
Tile logic, each       39.37           16.29           2.42
Tile flops, each       20.52           18.97           1.08
Tile clock tree and    7.19            7.05            1.02
gates, each
Top logic              37.95           17.78           2.13
Top flops              20.60           18.76           1.10
Top clock tree and     9.60            9.43            1.02
gates
All standard cells     604.79          384.46          1.57
=====================  ==============  ==============  =======

The check annotates register outputs, clock gate pins and input ports from
the RTL simulation and lets the timer propagate the rest. The timer takes
the inputs of each gate as independent, which the reconvergent adders and
multipliers of the lanes and the resolve stage are not, so it gives their
nets about 2.4 times the toggles that the netlist makes. Sign-off simulates
the final netlists themselves without delays and annotates every pin. The
flops differ by 8% for the same reason, through the propagated activity of
their D and SI pins. Neither figure counts glitches.

To rule out the cells, the corner and the parasitics, we loaded sign-off's
own per-pin activity of the load window (2,598,203 pins, the top's and
eight copies of the tile's) into the check's flat session, in place of the
RTL annotation. The session then read 387.60 mW of standard cells and
33.88 mW of SRAMs, within 0.8% of sign-off's 384.46 and 34.03 mW:

==========================  ============  ==================
Group (mW, load)            Check         Check session with
                                          sign-off's activity
==========================  ============  ==================
Sequential                  184.74        171.48
Combinational               352.88        149.01
Clock                       67.12         67.12
==========================  ============  ==================

The remaining 3.1 mW are the tiles' clock trees and flops, which sign-off
prices in the tile's own session with the tile's port as the clock root.

Both figures are right for their method. The check's load figure is the
higher one, so its ratio is the lower one. Against sign-off's 384.46 mW the
idle figure of this run is 1.69%, still well under the limit.

Leakage
-------

Run 2 read 1.838 mW of leakage idle and 1.413 mW under load. The timer
weighs each leakage state of a cell by the product of its pins' duties, and
the ASAP7 states name the output as well as the inputs. A buffer whose
input is high half the time then gets 0.25 for ``A * Y`` and 0.25 for
``!A * !Y``, and the other half of its leakage falls on states that never
occur. A one-cell session on ``BUFx8_ASAP7_75t_SL`` shows it:

=============  ===============
Input duty     Leakage (nW)
=============  ===============
0 or 1         47.39 or 47.92
0.25 or 0.75   29.65 or 29.91
0.5            23.83
=============  ===============

Under load most nets toggle, so the leakage came out low, and idle, with
most nets steady, it came out close to whole. Sign-off's load leakage has
the same loss (1.439 mW). The check now takes each cell's leakage from the
group without a ``when`` condition in its library, which is the average
over its states, and counts the cells of the flat session. That gives
1.857 mW in both windows. The timer's own figure stays in the report.

Failure on bad input
--------------------

The verdict was run once on each of three bad inputs, and each ended in
FAIL with exit code 1:

* run 2's own figures, which name no libraries (``the power figures name
  no cell libraries``),
* the load figures with a cell added that no library holds (``cell
  NOSUCHCELL_ASAP7_75t_R has no leakage without a when condition``),
* the idle figures naming a library file that does not exist (``can't
  read .../asap7sc7p5t_SIMPLE_XVT_TT_nldm_211120.lib.gz``).

Not checked
-----------

A gate-level activity for the check's combinational nets, as sign-off
has, was not tried, so the check's load figure keeps its propagated
combinational power. The glitch power of the lanes is in neither figure.
The two comparison sessions (instance split and sign-off's activity) are
not part of the check and are not kept. ``make idle-power`` was not run
as one command here: its two windows ran as the two make calls above.
