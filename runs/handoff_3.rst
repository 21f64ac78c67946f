Hand-off set, run 3
===================

The hand-off set of release 1.1, on the build of clean sign-off run 3.
That run's ``make handoff`` (commit b8629a0) stopped at the top model's
check at SS, with ``splat_ready`` 5.13 ps optimistic against the bound of
5 ps (clean sign-off run 3, Hand-off).

Cause
-----

The routed side of the check reads the hand-off SPEF, which OpenROAD
extracts as sign-off does. The views rule wrote the top's model on the
router's own SPEF, as it writes the tile's. We timed the routed top on both
files in one session each, with the check's constraints:

==========================  ==================  ==================
``splat_ready``, SS, max    Arrival (ps)        Slack (ps)
==========================  ==================  ==================
Routed, hand-off SPEF       615.48              -255.48
Routed, router's SPEF       610.07
Model                       610.35              -250.35
==========================  ==================  ==================

The model matched the parasitics that it was given within 0.3 ps, so its
tables were not the fault. The router's extraction reads this path 5.4 ps
shorter, most of it on the 20.6 ps wire from the port buffer to the pin.
The slack is negative here only because the check counts the budget from
the clock pin, without the tree's insertion delay that sign-off's
reference gives back.

Fix
---

Commit 403eec2 let the views rule take the parasitics from ``VIEW_SPEF``
(``%`` for the corner), and ``make handoff`` extracts the top's SPEF first
and then writes the top's views on it. In that first try the views rule
read the variable from the environment, and the set's own sub-make, which
did not pass it, wrote the views again on the router's SPEF. The check
failed as before. Commit 6b98e8f passes the variable on the views rule's
command line and gives it to both sub-makes. The tile's views and the
flow keep the router's SPEF, so no layout changes.

With the model on the hand-off parasitics, ``scan_en`` read 0.24 ps apart
at SS, where the 1.0 model had read it 20.4 ps pessimistic. Its wider bound
of 60 ps (hand-off run 2) was taken out, and every group now has the
common bounds of 5 ps optimism and 15 ps pessimism.

Result
------

``make handoff`` on the same build from a clean checkout of 6b98e8f, with
``build/handoff`` moved away first, ran from 10:20:05 to 10:40:28 UTC
(1,223 s, 4 threads) beside a CI run::

  PASS handoff_gds_rast_top: 2 cells checked, 0 faults
  PASS handoff_netlist_rast_top: 8 tiles linked under rast_top, 603704 leaf instances
  PASS handoff_constraints_func_ss: 971 port slacks, largest difference 0.001 ps (out apb_prdata[13] max), 0 over 1.0 ps
  PASS handoff_constraints_func_ff: 968 port slacks, largest difference 0.001 ps (out apb_prdata[0] max), 0 over 1.0 ps
  PASS handoff_constraints_shift_ss: 971 port slacks, largest difference 0.001 ps (in scan_in[0] max), 0 over 1.0 ps
  PASS handoff_constraints_shift_ff: 968 port slacks, largest difference 0.001 ps (out apb_pready max), 0 over 1.0 ps
  PASS handoff_macro_ss: 22 port groups, 0 outside 5.0 ps optimistic and 15.0 ps pessimistic
  PASS handoff_macro_ff: 22 port groups, 0 outside 5.0 ps optimistic and 15.0 ps pessimistic
  PASS handoff_manifest: 24 files, 8 checks, 0 failed, commit 6b98e8f (clean)

==================  ===========  ===========  ===========  ===========
Group and side      SS before    SS after     FF before    FF after
==================  ===========  ===========  ===========  ===========
``out splat`` max   +5.13        -0.39        +4.93        -0.20
``in splat`` min    -11.31       -13.83       -2.62        -6.94
``in scan_en`` max  -31.64       +0.24        -6.71        +0.01
``in pix`` max      -5.46        -2.27        -5.19        -3.04
``in apb`` max      -5.79        -0.67        -2.51        -0.35
==================  ===========  ===========  ===========  ===========

Model less routed slack, in ps; a positive figure is optimism. "Before" is
the model of clean sign-off run 3 (the FF figures from a ``make -k
handoff`` on that build), "after" this run. At SS every group is now within
2.3 ps (the ``pix_ready`` input's setup) but the hold of the ``splat_*``
inputs, where the model merges an input's earliest data path with the
latest clock of its registers. The message of commit 6b98e8f gives 0.7 ps,
which holds for the outputs, ``scan_en`` and the APB inputs only.

A CI run (``make -j2 ci``) from a fresh clone of 6b98e8f with an empty
``build/`` rebuilt both levels' final DEF and netlist and the tile's LEF
and Liberty views byte for byte equal to those of clean sign-off run 3, so
6b98e8f builds the layouts of b8629a0.

The layouts are those of clean sign-off run 3, and only the top's three
Liberty models differ in kind from that run's set. The SPEF files of this
run differ from those of the try before it only in their date line. The
TT model is built but not checked, and the tile's models are still written
on the router's SPEF and are not compared with the layout here.
