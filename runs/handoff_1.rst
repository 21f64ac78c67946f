Hand-off set, run 1
===================

The first hand-off set built by ``make handoff``, from the final layouts of
both levels that top sign-off run 2 judged. Sign-off's report names the
same top GDS (sha256 ``cbb206ed...``), and the constraint check compares
against that run's timing figures::

  make handoff -j2 HANDOFF_THREADS=2 HANDOFF_SIGNOFF=<top sign-off run 2>

From an empty ``build/handoff`` on commit dad57b6 the set and its checks
took 15 min 44 s on 4 cores, most of it in the timing sessions. The top's
LEF and Liberty views take 51 s for the three corners. The manifest was
written again on commit b0f79e3, which only dropped a make attribute, and reads
``PASS handoff_manifest: 24 files, 8 checks, 0 failed, commit b0f79e3
(clean)``.

What had to change
------------------

The first sessions on the set read port slacks several ps away from
sign-off's, for three reasons.

*Parasitics.* The router's SPEF is not the one that sign-off times with.
Sign-off extracts its own with OpenROAD and the platform's via resistances.
On the router's file the top's net ``apb_psel`` carries 2.195 fF against
1.950 fF, and the path from ``scan_in[11]`` read +91.41 ps against
+82.38 ps at sign-off. The hand-off now extracts each level again from its
final DEF in OpenROAD, with the via resistances of the platform's RC
settings set on the cut layers. The file body equals sign-off's SPEF line
for line.

*Reference registers.* Writing the constraints in the router's session
picked other registers for the budgets' reference at SS in the functional
mode (``u_back.u_resolve.divide_remainder[66]$_DFF_P_/CLK`` and
``u_regs.u_apb.u_acknowledge_sync.stage1$_DFF_P_/CLK``). With sign-off's
registers put in by hand, ``scan_out[39]`` went from +26.57 ps to +25.01 ps,
sign-off's +25.00 ps. The constraints are now written in OpenROAD, which
picks the same registers as sign-off at every mode and corner.

*Shift mode.* With ``scan_en`` held at 1 at the port, the kit's clock gates
pass no rising edge in OpenSTA, and the plain session timed 7,454 endpoints
where sign-off times 56,625. The shift files now hold the SE pins of the
top's 11,642 scan flops and the tiles' ``scan_en`` pins at 1, and put a
false path on ``scan_en``, which is static in shift. The plain session then
times all 56,625 endpoints, as in the functional mode.

The trial sessions at SS, against sign-off's figures at every port:

==============================================  =========  ============  ==========
Parasitics and constraints                      Endpoints  Ports over    Largest
                                                           1 ps          off (ps)
==============================================  =========  ============  ==========
func, router's SPEF, router's session           56,625     671 of 957    14.76
func, router's SPEF, OpenROAD's session         56,625     663 of 957    14.39
func, router's SPEF, sign-off's registers       56,625     722 of 957    14.06
func, sign-off's SPEF and registers             56,625     0 of 957      0.001
shift, ``scan_en`` held at the port             7,454      845 of 968    6.28
func and shift, the hand-off set                56,625     0             0.001
==============================================  =========  ============  ==========

Results
-------

Worst port slacks in ps, from a plain OpenSTA session that reads only the
set and the kit's cell Liberty (``checks/constraints_*.rpt``), against top
sign-off run 2. Every one of the 957 to 968 port figures of each session is
within 0.001 ps of sign-off's.

===============  ==========  ==========  ==========  ==========
Mode, corner     Setup in    Setup out   Hold in     Hold out
===============  ==========  ==========  ==========  ==========
func, SS         +47.64      +25.00      +21.23      +106.46
func, FF         +159.51     +164.58     +6.12       +46.30
shift, SS        +4,503.27   +4,680.00   +21.23      +106.46
shift, FF        +4,671.26   +4,819.58   +6.12       +46.30
===============  ==========  ==========  ==========  ==========

The top's own Liberty against the routed top, worst slack of each port
group with the budgets counted from the clock pins (``checks/macro_*.rpt``).
Only the groups with the largest differences are listed. A positive
difference means the model reads better than the layout.

==================  ===========  ===========  ===========  ===========
Group, side         SS routed    SS model     FF routed    FF model
==================  ===========  ===========  ===========  ===========
splat in, hold      -323.60      -334.00      -244.76      -250.92
pix in, hold        -357.46      -366.67      -248.55      -248.70
apb in, setup       +2,160.05    +2,155.21    +2,324.36    +2,322.37
scan out, setup     -398.53      -395.43      -126.68      -122.56
core_rst_n, hold    -405.46      -403.15      -276.01      -273.70
==================  ===========  ===========  ===========  ===========

The model is at most 4.12 ps optimistic (scan outputs, setup at FF) and
10.40 ps pessimistic (splat inputs, hold at SS), within the check's 5 ps
and 15 ps. The negative figures come from the budgets counted from the
clock pin with the tree's latency inside the block, and are the same on
both sides. The views were written on the router's parasitics, which is
the likely cause of the few ps on the outputs. That was not tried.

The GDS check found the tile's cell with 764,147 shapes of its own, placed
8 times under ``rast_top``. The whole netlist linked with 676,595 leaf
instances and the eight tiles hierarchical.

Checks seen to fail
-------------------

Each check was run once on a bad copy of the set, through make. The first
raised one output delay of the functional SS file from 275 to 277 ps.

=======================================  =========================================================
Bad input                                Result
=======================================  =========================================================
``pix_data[0]`` max output delay 277 ps  ``FAIL handoff_constraints_func_ss``: +153.01 ps against
                                         +155.01 ps at sign-off, 1 port over 1 ps
the same, with another top GDS           ``FAIL``: sign-off timed another layout
the FF model as ``rast_top_ss.lib``      ``FAIL handoff_macro_ss``: 19 of 20 groups out of bounds
the top's GDS, tile cell emptied         ``FAIL handoff_gds_rast_top``: ``rast_tile`` has 0 shapes
``rast_top_only.v`` as ``rast_top.v``    ``FAIL handoff_netlist_rast_top``: ``u_tile_w0`` has
                                         no tile netlist behind it
=======================================  =========================================================

Not checked
-----------

* The TT views and the TT parasitics of both levels are in the set, but no
  check times them.
* The tile's re-extracted SPEF is compared with nothing. Only the top's
  equals sign-off's file, and only the top's port slacks were compared.
* The model check drops the driving cells, ``scan_en``'s case analysis and
  the exceptions of the committed SDC on both sides, because the views are
  written without them. The reset inputs' bound to their synchronizers is
  therefore not part of that comparison.
* Every path through the SRAMs rests on their typical-only model and is an
  estimate.
* This run read the layouts through links, in a build folder that keeps no
  stamps or logs of the finish and gds stages. The manifest therefore gives
  level and stage for those files but no run, and names the stamp and log
  only for the top's views and the hand-off's own steps.
