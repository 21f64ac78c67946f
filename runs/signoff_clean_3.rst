Clean sign-off, run 3
=====================

The ``make signoff`` of release 1.1, from a fresh clone of commit b8629a0
with an empty ``build/`` (a link to a new folder outside the checkout), on
this 15-core machine::

  git clone <repository> rel && cd rel && mkdir <empty folder>
  ln -s <empty folder> build
  make signoff

It ran from 06:29:09 to 09:34:57 UTC, 11,147 s (3 h 6 min) in all. Both
levels passed under the release bars (``signoff run --release``) and every
own check passed, the four-state gate check with its one listed
difference. The run then exited 2 in the hand-off set, at the check of the
top's timing model (see Hand-off below), so this run alone does not sign
the release off.

==============================  ==================  ==================  ==========
Step                            Start (UTC)         End (UTC)           Time
==============================  ==================  ==================  ==========
Tile flow, RTL to GDS and       06:29:09            06:45:54            16 min 45 s
views (8 threads)
Tile sign-off (``-j 12``)       06:46:00            07:38:47            52 min 47 s
Top flow, RTL to GDS            06:45:54            07:09:36            23 min 42 s
(4 threads)
Own checks (3 threads)          07:09:36            09:17:48            128 min 12 s
Top sign-off (``-j 12``)        07:39:01            08:45:38            66 min 37 s
Hand-off set, stopped           09:17:48            09:34:57            17 min 9 s
==============================  ==================  ==================  ==========

Up to the hand-off set the run took 2 h 49 min, 18 min longer than clean
sign-off run 2 of release 1.0.1 (2 h 30 min). The new power stage took
13 min of the tile flow and 17 min of the top's, and the own checks took
8 min less, mostly in the idle-power check and the clock-gate builds,
although they now include the four-state gate check.

::

  SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check held all 19 and 20 main figures within 2% of
``runs/signoff.csv``, which holds the figures of sign-off record run 5.
The layouts came out equal to those of record run 5 (tile route run 11
and top route run 17). Both levels' final DEF and netlist, and the tile's
LEF and Liberty views, are byte for byte the same, and every figure of
both sign-off reports is the same to the last digit except the RTL
simulation time. The top's GDS differs only in the dates written into it.

Worst slack
-----------

From each report's figures, in ps. Setup includes the port budgets. TNS is
0 wherever the worst slack is positive.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ps)    Tile SS     Tile TT     Tile FF     Top SS      Top TT      Top FF
==================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func         +16.2       +133.5      +183.3      +13.9       +93.3       +134.8
Hold, func          +20.1       +11.5       +5.5        +21.3       +9.8        +6.1
Setup, shift        +4,686.1    +4,788.5    +4,838.3    +4,481.3    +4,599.2    +4,658.8
Hold, shift         +20.1       +11.5       +5.5        +21.3       +9.8        +6.1
==================  ==========  ==========  ==========  ==========  ==========  ==========

Function checks
---------------

==============================  ========================================  ========================================
Figure                          ``rast_tile``                             ``rast_top``
==============================  ========================================  ========================================
Bench, twelve runs              pass, 17.7 s of simulation                pass, 18.9 s of simulation
Coverage, lines and branches    239 of 239, 76 of 76                      987 of 987, 332 of 332
Mutants, all                    30 of 30 caught                           30 of 30 caught
Mutants, control                19 of 20 caught (99 survives)             17 of 20 caught, 107 proved equivalent
                                                                          (99, 101 and 110 survive)
Power at TT, workload           42.45 mW                                  414.30 mW (estimate)
IR drop                         VDD 0.282%, VSS 0.333%                    VDD 1.721%, VSS 2.016%
==============================  ========================================  ========================================

The survivors are those of release 1.0.1. Mutant 99 at both levels is
caught by ``make gate-check``, and 101 and 110 have the kept proofs of
``make mutant-proofs`` (test plan, Mutants).

Own checks
----------

The own checks run one after another in ``make signoff``, beside the tile's
and then the top's sign-off, so their times include that load. Each time
is taken from the modification times of the check's outputs.

==============================  ============  ==============================================================
Check                           Time          Result
==============================  ============  ==============================================================
Scan shift, tile                5 s           PASS, 8 chains, 14,492 flops, 2,324 cycles
Scan shift, top                 12 s          PASS, 65 chains, 127,578 flops, longest 1,993
Equivalence, tile               48 s          PASS, equivalent to the RTL in 25 s, stages read
Equivalence, top                98 s          PASS, equivalent to the RTL in 29 s, stages read
Equivalence, planted fault      144 s         PASS, the swapped gate is found in 142 s
Four-state reset                1 s           PASS, control outputs known for 4,000 core and 551 APB cycles
Four-state testbench            31 s          12 of 12 runs pass
Clock-gate check                8 min 38 s    12 of 12 runs pass, one opening checked (chunks)
Clock-gate check, fault         7 min 23 s    PASS, the workload fails on a tile root gate that never closes
Clock-gate check, four states   1 min 50 s    12 of 12 as expected: 11 pass, and reset_core stops with the
                                              listed difference (entry gate open 5 cycles against 4, at
                                              4,010.970 ns)
Same, fault                     30 s          PASS, the workload fails on the open tile gate
Reset start                     48 s          5 of 5 pass, 64 beats each
Mutant proofs                   90 s          4 of 4 pass (mutant 110 and its fault, mutant 101 and its
                                              short reset)
Layout checks                   13 s          SLVT 7.80%, 8.36%, 7.87%; hold buffers 1.70%, 2.63%, 1.81%;
                                              tile utilization 68.98%; channels 7.02 and 9.96 um; tile
                                              pitch guard 5 of 5 cases
Flat timing                     63 min 6 s    func setup +8.0 ps SS, hold +5.9 ps FF; shift setup +3,245.8
                                              ps SS; insertion 473.6 and 322.5 ps, skew 61.3 and 61.9 ps
Idle power                      38 min 34 s   1.03% (5.570 mW against 540.673 mW at TT)
Hand-off set                    17 min 9 s    FAIL at ``handoff_macro_ss``, see below
==============================  ============  ==============================================================

The own checks repeat the figures of the checks on the record-run build
(sign-off record 5, flat timing run 5, idle power run 6) to the last digit.

The one listed item of ``signoff/pending`` (``gate-check4``) is the
four-state gate check's difference above, and it did not stop either
level's release run.

Hand-off
--------

``make handoff`` built every file of the set and passed the GDS, netlist
and four constraint checks, and then stopped at the top model's check at
SS::

  group          side   routed ps   model ps  model - routed
  out splat      max      -255.48    -250.35           +5.13  over
  FAIL handoff_macro_ss: 22 port groups, 1 outside 5.0 ps optimistic and 15.0 ps pessimistic, 60.0 ps for in scan_en

The port is ``splat_ready``, from one register through an inverter and the
port buffer, which drives 20.6 ps of wire to the pin. The routed side reads
the hand-off SPEF, which is extracted as sign-off extracts. The model had
been written by the views rule on the router's own SPEF, as the tile's
views are. Timed on the router's SPEF, the routed top gave 610.07 ps of
arrival against the model's 610.35 ps, and on the hand-off SPEF 615.48 ps.
The model was therefore right for the parasitics it was given, and the
0.13 ps over the bound is the router's extraction. The FF check passed,
with ``splat_ready`` at +4.93 ps. Hand-off run 3 records the fix and the
set that followed.
