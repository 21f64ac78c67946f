Timing checks, run 1: every path group, and scan_en in shift
============================================================

Two timing checks read less than they were meant to. Neither changed a
layout. Both were mended in scripts and constraints and checked on the
layouts of clean sign-off run 3, built again here from commit 1d78595,
and then taken through clean sign-off run 4.

Flow slack read from one group
------------------------------

``worst_slack_of`` in the stage report kept the first number after the
text ``core_clk`` in ``report_checks -format slack_only``. That report has
one line a path group. The ``apb_clk`` group and the group ``path delay``,
which holds the ``set_max_delay`` bounds of the crossings and resets, were
never read by the stage reports, the gate at global route or the flow
gate of CI.

We timed the top's final layout at SS with the flow constraints and
``apb_clk`` cut to 400 ps, so that only that group fails::

  Group                                  Slack
  --------------------------------------------
  path delay                              4.83
  apb_clk                              -2599.46
  core_clk                               18.43

  OLD worst_slack_of SS max: 18.43
  NEW worst_slack_of SS max: -2599.46
  NEW worst_slack_of SS min: 20.69

The old reading passed a failing group. The new one takes the worst line
of the table, and fails on a line that it cannot read and on an empty
table (commit 0433f61). With the real constraints, the ``path delay``
group holds the top's least setup slack at SS in the flow's own timing
(+4.8 ps, where ``core_clk`` reads +18.4 ps), and the ``apb_clk`` group its
least hold at FF (+5.7 ps, where ``core_clk`` reads +9.4 ps). Both are
positive, so the gates pass as before.

scan_en timed in no mode
------------------------

Both levels' shift constraints held ``scan_en`` at 1 on the port, and the
functional ones hold it at 0, so no path from it was timed in sign-off.
Flat timing in shift held every scan flop's SE pin at 1 instead, which
timed ``scan_en`` to the clock gates only. The hand-off shift SDC ended
with a false path from the port.

A constant 1 on the kit's clock gate's SE pin also stops the gate's
rising edge in OpenSTA. In a plain OpenSTA session on the routed tile at
SS, with the tile's old shift constraints, a register behind the root
gate saw only the falling edge, and 5 endpoints were timed. With the port
free, the same session timed 44,000 endpoints, and the register's clock
rose at 172.0 to 203.8 ps.

The shift constraints of both levels now leave ``scan_en`` free, with the
half-period budget of 5 ns that the port already had, so that it is timed
to the SE pins of every scan flop, clock gate and tile. The clock gates
then pass the clock as when they are open, and both the D and SI paths of
every scan flop are timed at 10 ns. Flat timing in shift times
``scan_en`` to every scan flop's SE pin and fails when one is not reached
or a slack is negative. The hand-off shift SDC is the committed one read
on the hand-off parasitics (commit 71196c5). The flow constraints changed
in comments only.

Checks seen to fail
-------------------

* The new ``worst_slack_of`` on the case above: -2599.46 ps, where the
  old one read +18.43 ps.
* Flat timing in shift at SS with the old top shift constraints
  (``FLAT_SDC``)::

    FAIL flat_timing_ss_shift: scan_en reaches no scan flop's SE pin in the max paths

Record
------

``timed_endpoints`` is one of sign-off's main figures, and timing the SE
pins moves it by more than the release bars' 2%. We renewed the record
with the timing checks alone, on the same layouts (commit 37cb1da)::

  signoff run signoff/rast_tile.toml --only timing --record -j 6 --out build/signoff/rec_tile
  signoff run signoff/rast_top.toml --only timing --record -j 6 --out build/signoff/rec_top

Both passed all eight timing checks. Every other figure was unchanged.

=================  ======================  ==========  ==========
Level              Figure                  Before      After
=================  ======================  ==========  ==========
rast_tile          timed_endpoints         58,902      73,451
rast_tile          exceptions              2           1
rast_top           timed_endpoints         56,192      67,846
rast_top           exceptions              18          17
=================  ======================  ==========  ==========

The case analysis on ``scan_en`` had counted as one exception at each
level.

Slack in shift
--------------

In ps. Sign-off figures come from the record runs above, flat figures
from ``make flat-timing`` in shift on the same layouts. Clean sign-off
run 4 gave the same figures.

==============================  ===============  ========================================
Check                           Before           After
==============================  ===============  ========================================
Tile shift setup, SS            +4,686.1         +4,331.1, ``scan_en`` to a lane's SE pin
Tile shift hold, FF             +5.5             +5.5, a scan path inside lane 4
Top shift setup, SS             +4,481.3         +3,246.5, ``scan_en`` to ``u_tile_w3/scan_en``
Top shift hold, FF              +6.1             +6.1, ``apb_pwdata[21]``
Flat shift, ``scan_en`` setup   not timed        +3,214.6 SS over 127,578 SE pins
Flat shift, ``scan_en`` hold    not timed        +84.3 SS, +17.7 FF over 127,578 SE pins
==============================  ===============  ========================================

No repair was needed.
