Clean sign-off, run 2
=====================

The ``make signoff`` of release 1.0.1, from a fresh clone of commit
0c91213 with an empty ``build/`` (a link to a new folder outside the
checkout), as a new user would run it on this 15-core machine::

  git clone <repository> rel && cd rel && mkdir <empty folder>
  ln -s <empty folder> build
  make signoff

It ran from 13:12:31 to 16:09:30 UTC, 10,619 s (2 h 57 min) in all, and exited 0.
Release 1.0.1 changes no RTL, constraint or stage of the flow, and the
layouts came out equal to those of clean sign-off run 1, with every slack,
cell count, area, power and drop figure the same to the last digit.

==============================  ==================  ==================  ==========
Step                            Start (UTC)         End (UTC)           Time
==============================  ==================  ==================  ==========
Tile flow, RTL to GDS and       13:12:31            13:16:14            3 min 43 s
views (8 threads)
Tile sign-off (``-j 12``)       13:16:16            14:23:04            66 min 48 s
Top flow, RTL to GDS            13:16:14            13:26:56            10 min 42 s
(4 threads)
Own checks (3 threads)          13:26:56            15:42:46            135 min 50 s
Top sign-off (``-j 12``)        14:23:19            15:37:15            73 min 56 s
Hand-off set                    15:42:46            16:09:30            26 min 44 s
==============================  ==================  ==================  ==========

Both levels pass under the release bars (``signoff run --release``)::

  SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check held all 19 and 20 main figures within 2% of
``runs/signoff.csv``, which still held the figures of the sign-off runs 2.
Sign-off record run 3 then renewed the file from this build.

Worst slack
-----------

From each report's figures, in ps. Setup includes the port budgets. TNS is
0 wherever the worst slack is positive.

==================  ==========  ==========  ==========  ==========  ==========  ==========
Worst slack (ps)    Tile SS     Tile TT     Tile FF     Top SS      Top TT      Top FF
==================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func         +18.6       +139.8      +180.6      +22.8       +109.7      +143.5
Hold, func          +17.3       +10.4       +4.7        +17.7       +9.6        +4.9
Setup, shift        +4,714.0    +4,794.8    +4,835.6    +4,495.8    +4,608.6    +4,666.5
Hold, shift         +17.3       +10.4       +4.7        +17.7       +9.6        +4.9
==================  ==========  ==========  ==========  ==========  ==========  ==========

Function checks
---------------

==============================  ========================================  ========================================
Figure                          ``rast_tile``                             ``rast_top``
==============================  ========================================  ========================================
Bench, twelve runs              pass, 22.1 s of simulation                pass, 20.6 s of simulation
Coverage, lines and branches    239 of 239, 76 of 76                      987 of 987, 332 of 332
Mutants, all                    30 of 30 caught (was 28)                  30 of 30 caught (was 28)
Mutants, control                19 of 20 caught (99 survives)             17 of 20 caught, 107 proved equivalent
                                                                          (99, 101 and 110 survive)
Power at TT, workload           42.29 mW                                  418.46 mW (estimate)
IR drop                         VDD 0.305%, VSS 0.275%                    VDD 1.16%, VSS 1.78%
==============================  ========================================  ========================================

The test plan (Mutants) answers each survivor. Mutant 99 at both levels is
caught by ``make gate-check``, and 101 and 110 have the kept proofs of
``make mutant-proofs``.

Own checks
----------

The own checks run one after another in ``make signoff``, beside the tile's
and then the top's sign-off, so their times include that load. Each time
is taken from the modification times of the check's outputs.

==============================  ============  ==============================================================
Check                           Time          Result
==============================  ============  ==============================================================
Scan shift, tile                10 s          PASS, 8 chains, 14,492 flops, 2,324 cycles
Scan shift, top                 21 s          PASS, 65 chains, 127,578 flops, longest 1,993
Equivalence, tile               112 s         PASS, equivalent to the RTL in 106 s, stages read
Equivalence, top                145 s         PASS, equivalent to the RTL in 39 s, stages read (with the
                                              netlist and the stage files written first)
Equivalence, planted fault      183 s         PASS, the swapped gate is found in 179 s
Four-state reset                1 s           PASS, control outputs known for 4,000 core and 551 APB cycles
Four-state testbench            40 s          12 of 12 runs pass
Clock-gate check                9 min 29 s    12 of 12 runs pass, one opening checked (chunks)
Clock-gate check, fault         9 min 3 s     PASS, the workload fails on a tile root gate that never closes
Reset start                     68 s          5 of 5 pass, 64 beats each
Mutant proofs                   108 s         4 of 4 pass (mutant 110 and its fault, mutant 101 and its
                                              short reset)
Layout checks                   21 s          SLVT 10.01%, 13.56%, 10.53%; hold buffers 1.82%, 1.50%, 1.78%;
                                              tile utilization 69.12%; channels 5.40 and 9.96 um
Flat timing                     62 min 48 s   func setup +13.2 ps SS, hold +5.0 ps FF; shift setup +3,110.7
                                              ps SS; insertion 469.6 and 316.6 ps, skew 70.2 and 55.8 ps
Idle power                      42 min 41 s   1.08% (6.536 mW against 605.081 mW at TT)
Hand-off set                    26 min 44 s   PASS, 24 files, 8 of 8 checks, commit 0c91213 (clean)
==============================  ============  ==============================================================

The top's proof ran twice more on this build while the top's sign-off ran,
in 36 s and 35 s (equivalence run 1). From 15:15 the tile's record run
(sign-off record run 3) ran beside the top's sign-off, the last own checks and the
hand-off set, so their times include its load. The run took 28 min longer
than clean sign-off run 1, mostly in the own checks: the two clock-gate
builds (18 min) and the flat timing and idle power under the load of both
sign-offs.

The hand-off set equals release 1.0's except the GDS and SPEF files, which
differ only in the dates written into them (six-byte groups at the head of
each GDS structure, and the SPEF ``*DATE`` line). The netlists, LEF,
Liberty and constraint files are byte for byte the same.

Nothing failed, and nothing was skipped.
