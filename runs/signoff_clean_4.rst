Clean sign-off, run 4
=====================

The ``make signoff`` of commit 37cb1da, the first with the mended timing
checks (run record timing checks 1), from a fresh clone with an empty
``build/`` (a link to a new folder outside the checkout), on this 15-core
machine::

  git clone <repository> rel && cd rel && mkdir <empty folder>
  ln -s <empty folder> build
  make signoff

It ran from 20:15:37 to 21:51:16 UTC by this machine's clock, 5,739 s
in all, and exited 0. Both levels passed under the release bars
(``signoff run --release``), every own check passed (the four-state gate
check with its one listed difference), and the hand-off set passed all
eight of its checks. Nothing that builds a layout changed since release
1.1, and both levels' final DEF files are byte for byte those of the
build of commit 1d78595, whose layouts are those of clean sign-off run 3.

==============================  ==================  ==================
Step                            Start (UTC)         End (UTC)
==============================  ==================  ==================
Tile flow, RTL to GDS and       20:15:44            20:23:05
views (8 threads)
Tile sign-off (``-j 12``)       20:23:06            20:42:56
Top flow, RTL to GDS            20:23:29            20:33:31
(4 threads)
Top sign-off (``-j 12``)        20:43:02            21:14:12
Own checks (3 threads)          20:33:31            21:40:41
Hand-off set                    21:40:41            21:51:16
==============================  ==================  ==================

These times are read from the modification times of each step's outputs.
The machine ran faster than in clean sign-off run 3 (11,147 s), with the
same thread counts.

::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rast_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
working folder, and says so. The record check held every main figure
within 2% of ``runs/signoff.csv`` as renewed in commit 37cb1da.

Worst slack
-----------

From each report's figures, in ps. Setup includes the port budgets. TNS is
0 wherever the worst slack is positive. Only the shift setup changed from
clean sign-off run 3.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ps)    Tile SS     Tile TT     Tile FF     Top SS      Top TT      Top FF
==================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func         +16.2       +133.5      +183.3      +13.9       +93.3       +134.8
Hold, func          +20.1       +11.5       +5.5        +21.3       +9.8        +6.1
Setup, shift        +4,331.1    +4,513.7    +4,609.4    +3,246.5    +3,769.4    +4,056.0
Hold, shift         +20.1       +11.5       +5.5        +21.3       +9.8        +6.1
==================  ==========  ==========  ==========  ==========  ==========  ==========

The worst shift setup path at every corner now starts at ``scan_en``: into
a lane's SE pin in the tile, and into ``u_tile_w3/scan_en`` at the top.

Own checks
----------

Every own check gave the figures of clean sign-off run 3, except flat
timing in shift, which now times ``scan_en``::

  PASS flat_timing_ss_shift: setup +3214.6/+0.0, hold +20.3/+0.0 ps (WNS/TNS), insertion 473.6, skew 61.3, neighbours 23.0, boundary 16.8 ps
  PASS flat_timing_ff_shift: setup +4054.5/+0.0, hold +5.9/+0.0 ps (WNS/TNS), insertion 322.5, skew 61.9, neighbours 20.0, boundary 8.5 ps
  scan_en_setup_wns +3214.6 over 127578 SE pins      (SS)
  scan_en_hold_wns +17.7 over 127578 SE pins         (FF)
  PASS rast_top:idle_power: idle 5.570 mW is 1.03% of load 540.673 mW (limit 15.0%)

The flow's final reports now cover every path group. The top's setup at
SS reads +4.8 ps, on the 690 ps bound of the APB request's crossing into
``u_regs.u_core.response_data[9]``, where the ``core_clk`` group alone had
read +18.4 ps. Its hold at FF reads +5.7 ps in the ``apb_clk`` group
(``apb_pwdata[21]``), where ``core_clk`` alone had read +9.4 ps. The
tile has the one clock and reads as before. The flow gate, run on this
build, passes at both levels.

Hand-off
--------

::

  PASS handoff_constraints_shift_ss: 973 port slacks, largest difference 0.001 ps (in scan_in[0] max), 0 over 1.0 ps
  PASS handoff_constraints_shift_ff: 970 port slacks, largest difference 0.001 ps (out apb_pready max), 0 over 1.0 ps
  PASS handoff_macro_ss: 22 port groups, 0 outside 5.0 ps optimistic and 15.0 ps pessimistic
  PASS handoff_macro_ff: 22 port groups, 0 outside 5.0 ps optimistic and 15.0 ps pessimistic
  PASS handoff_manifest: 24 files, 8 checks, 0 failed, commit 37cb1da (clean)

The shift checks compare two more port slacks than before, the setup and
hold of ``scan_en``, which the hand-off shift SDC now times.
