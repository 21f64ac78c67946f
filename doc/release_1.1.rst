Petworth-RAST release 1.1
=========================

Release 1.1 is the Petworth-RAST block of release 1.0.1 with the same RTL,
ports, clocks, pipeline, scan, clock gating and targets, rebuilt with 11.2%
fewer placed cells, smaller outlines at both levels and less power at TT on
the workload. Its layouts come from commit b8629a0, whose ``make
signoff``, started from a clean checkout with an empty ``build/``, rebuilt
both levels from RTL to GDS, ended with **SIGNOFF PASS** at both levels
under the release bars (``signoff run --release``) and passed every own
check (clean sign-off run 3). It then stopped in the hand-off set, where
the top's timing model read ``splat_ready`` 5.13 ps better than the layout
at SS, against a bound of 5 ps. Commit 6b98e8f writes that model on the
hand-off parasitics, and its ``make handoff`` on the same build passed all
eight checks (hand-off run 3). Release 1.1 is commit 6b98e8f with the
layouts of clean sign-off run 3. Commits after it change only documents
and records.

To rebuild release 1.0.1, check out commit 0c91213, link ``build/`` to an
empty folder and run ``make signoff``. Its layouts come out as they were
(clean sign-off run 2).

What changed since 1.0
----------------------

No RTL changed (last RTL change 728bae7, ``LANES = 8``). Every change is in
the flow, its settings and the checks.

* Lanes flat in synthesis. Keeping each lane as one module cost 5,458
  cells a tile at synthesis, with the same timing and a clean route without
  it (run record tile lanes 1). The tile's placement seeds the lane columns
  from the lane registers, which keep their RTL path.
* The router's crosstalk cures are off at both levels. At the top they had
  placed 16,885 slew and load buffers and 769 long-wire buffers that
  answered no limit of the kit or the specification (run record layout
  buffers 1).
* The tile's timed placement keeps no buffers of its own repair. The repair
  after legal placement buffers what still breaks a limit. The top keeps
  them, because its feeder paths needed them (top route runs 13 and 14).
* The top's scan chains start at the flop nearest their ``scan_in`` pin and
  end on a buffer of their own at each ``scan_out`` pin. The first change
  mended a setup miss from ``scan_in[0]`` and the second sign-off's port
  buffer check on 29 ``scan_out`` ports (top route runs 15 and 16).
* Fitted outlines. The tile is 318 rows, 176.040 x 88.020 um, and the top
  366.336 x 503.010 um. ``flow/tile_pitch.tcl`` takes only tile heights
  that leave a channel of 4.77 to 10 um and no M4 or M6 track within 10 nm
  outside a tile edge, and the top's floorplan stops otherwise (design
  review DR11 and DR12, run record floorplan guard 1). The bump file,
  generated again from the new straps, came out unchanged, and the IR-drop
  checks of both levels ran again (below).
* Power stage. After the ECO, cells with slack move from LVT and SLVT to
  RVT, which shares their footprint and pins (implementation plan,
  Threshold voltages and power, and run record power stage 1).
* Four-state gate check. ``make gate-check4`` runs the clock-gate check in
  the four-state simulator. Its one difference, the entry gate after a core
  reset, comes from the bench's reset release being seen one edge later.
  It is listed in ``signoff/pending`` and checked exactly (run record gate
  check 4).
* ``runs/signoff.csv`` holds the figures of these layouts (sign-off record
  5), since the release bars hold each main figure within 2% of it (design
  review DR13).
* Hand-off model. The top's timing model is written on the hand-off
  parasitics, which are sign-off's, and no longer on the router's own. It
  now agrees with the layout within 2.3 ps in every port group except the
  splat inputs' hold (13.8 ps pessimistic), so ``scan_en`` lost its wider
  bound of 60 ps (hand-off run 3).

Before and after
----------------

Release 1.0.1 figures come from clean sign-off run 2 and the runs that its
release note names. Release 1.1 figures come from clean sign-off run 3 and
the own checks of that run.

Size
~~~~

Placed standard cells, without tap cells and the 18 macros, counted by
``scripts/count_units.py`` in the final netlists.

================================================  ==========  ==========  ==========
Unit                                              1.0.1       1.1         Change
================================================  ==========  ==========  ==========
Pixel lanes, all eight                            58,332      50,773      -13.0%
Tile's own logic                                  12,004      13,104      +9.2%
Tile, not traced to a unit                        4           5
``rast_tile``, one                                70,340      63,882      -9.2%
``rast_front``, splat input                       3,899       3,106       -20.3%
``rast_front``, list buffer, without SRAMs        4,338       1,718       -60.4%
``rast_front``, feeders                           48,387      38,505      -20.4%
``rast_front``, other                             194         123
``rast_back``, resolve                            24,970      19,957      -20.1%
``rast_back``, pixel output                       3,817       3,365       -11.8%
``rast_back``, drain receiver and other           2,941       1,684       -42.7%
``rast_regs``                                     2,363       2,530       +7.1%
``rast_reset``                                    118         47
Top level                                         4,156       2,082       -49.9%
Top, not traced to a unit                         454         455
``rast_top``, own logic                           95,637      73,572      -23.1%
Eight tiles and top                               658,357     584,628     -11.2%
================================================  ==========  ==========  ==========

At synthesis the tile has 58,064 cells (63,522) and the top's own logic
64,643 (66,493). The split between units is exact for registers and close
for the rest (implementation plan, Size). With flat lanes, logic that feeds
several lanes can land in the tile's own row, which is why that row grew.

Layout-added cells, counted by ``scripts/buffer_classes.py`` in the final
netlists (run record layout buffers 1 for 1.0.1). Areas are LEF width times
height.

=========================  ============  ============  ============  ============
Class                      Tile, 1.0.1   Tile, 1.1     Top, 1.0.1    Top, 1.1
=========================  ============  ============  ============  ============
Repair buffers             3,135         1,253         7,875         4,674
Hold buffers               2,614         2,409         2,296         3,428
Slew and load buffers      2             1,050         16,885        97
Long-wire buffers          0             0             769           0
Clock buffers              567           563           707           540
Port buffers               880           880           382           447
Lockup latches             0             0             64            64
All                        7,198         6,155         28,978        9,250
Area (um2)                 684.2         641.3         2,594.8       842.8
=========================  ============  ============  ============  ============

The tile's slew and load buffers went up because its repair after legal
placement now does the work of the timed placement's repair. The top's
hold buffers went up mostly on scan chains (1,359 against 682) and on
feeder logic (638 against 23). That growth was not traced to its cause.

Figures
~~~~~~~

===========================================  ==================  ==================
Figure                                       1.0.1               1.1
===========================================  ==================  ==================
Cell area, tile (um2)                        11,202.8            10,787.8
Cell area, top's own (um2)                   12,909.0            11,045.7
Cell area, block (um2)                       102,531.4           97,348.1
Die, tile (um)                               179.280 x 89.640    176.040 x 88.020
Die, tile (um2)                              16,070.7            15,495.0
Die, top (um)                                372.816 x 504.630   366.336 x 503.010
Die, top (um2)                               188,134.1           184,270.7
Sign-off power at TT, tile (mW)              42.29               42.45
Sign-off power at TT, block (mW, estimate)   418.46              414.30
Standard cells of the block at TT (mW)       384.4               380.07
Idle-power check, load (mW)                  605.081             540.673
Idle-power check, idle (mW)                  6.536               5.570
Idle share (limit 15%)                       1.08%               1.03%
Setup, func, tile SS / FF (ps)               +18.6 / +180.6      +16.2 / +183.3
Hold, tile SS / FF (ps)                      +17.3 / +4.7        +20.1 / +5.5
Setup, func, top SS / FF (ps)                +22.8 / +143.5      +13.9 / +134.8
Hold, top SS / FF (ps)                       +17.7 / +4.9        +21.3 / +6.1
Setup, shift, top SS (ps)                    +4,495.8            +4,481.3
Flat timing, func setup SS / hold FF (ps)    +13.2 / +5.0        +8.0 / +5.9
``core_clk`` insertion, flat, SS / FF (ps)   469.6 / 316.6       473.6 / 322.5
``core_clk`` skew, flat, SS / FF (ps)        70.2 / 55.8         61.3 / 61.9
IR drop, tile VDD / VSS (limit 0.5%)         0.305% / 0.275%     0.282% / 0.333%
IR drop, top VDD / VSS (limit 2.5%)          1.16% / 1.78%       1.721% / 2.016%
Hold buffers, tile / top / block (limit 7%)  1.82 / 1.50 / 1.78% 1.70 / 2.63 / 1.81%
SLVT cells, tile / top / block (limit 35%)   10.01 / 13.56 /     7.80 / 8.36 /
                                             10.53%              7.87%
Tile utilization at placement                69.12%              68.98%
Channels, rows / columns (um)                5.40 / 9.96         7.02 / 9.96
===========================================  ==================  ==================

Sign-off's block power counts each tile at its own run's figure, the top's
own cells and the SRAMs, and rests on the SRAMs' typical-only view, so it
is an estimate. The block's standard cells draw 1.1% less, and the
idle-power check, which prices the whole block's netlists on one activity,
reads 10.6% less at load.

Run time
~~~~~~~~

Clean sign-off run 3 took 2 h 49 min from an empty ``build/`` to the end
of the own checks, against 2 h 30 min for 1.0.1, since the power stage
takes 13 min in the tile flow and 17 min in the top's. Its hand-off set
stopped after 17 min, and hand-off run 3 built the whole set again on the
same build in 20 min.

Contents
--------

The hand-off set is built by ``make handoff`` into ``build/handoff``, as for
release 1.0 (integration notes, Hand-off views). The manifest of hand-off
run 3 (``build/handoff/manifest.json``, on the build of clean sign-off run
3, commit 6b98e8f, clean) lists these files.

====================================  ===========  ================================================================
File                                        Bytes  sha256
====================================  ===========  ================================================================
``rast_tile/rast_tile.gds``            96,998,518  72e2dbf3f216ed452fdb7991b33b17ab72d9606379b6633a8827c3311f4a54d2
``rast_tile/rast_tile.lef``               145,549  42937c4c9dd1f4fc9b006d8b6c7eaf21f64c18d7fc1d232970944d04499bcf0f
``rast_tile/rast_tile.v``               8,421,676  5b1e6e1c76a83ea18de860ea12a7eaf198bd766892e8697a69aed7fb0a914f01
``rast_tile/rast_tile_ff.lib``          2,490,247  47769533df7091ff5ad089b618aac10e65e7968717e9377d9b8a8e3f34334094
``rast_tile/rast_tile_ff.spef``       131,472,980  edda6ab5e721524f70ef7399467a32f364b2af752af199bd495da054128794bc
``rast_tile/rast_tile_ss.lib``          2,469,015  6c1689fffd6e8c9609319f2133093a559b00e3a91ef3a771248f831723ea4cc3
``rast_tile/rast_tile_ss.spef``       131,472,980  edda6ab5e721524f70ef7399467a32f364b2af752af199bd495da054128794bc
``rast_tile/rast_tile_tt.lib``          2,435,298  f2e700692bc764cafc79abbf6191271633c0c20630bb445fa82d8d5508cf033d
``rast_tile/rast_tile_tt.spef``       131,472,980  edda6ab5e721524f70ef7399467a32f364b2af752af199bd495da054128794bc
``rast_top/fakeram_256x128.lib``           12,297  8b8d90b7664e1dfc6de5cfc667502c2047f3deaad208cd603c337c7a12b1538f
``rast_top/rast_top.func.ff.sdc``         248,293  d40de88a2ab09ccbc10b78846ddc8f18fbc3a219c6b1124114742e4c61c84aa0
``rast_top/rast_top.func.ss.sdc``         248,781  f02029f7993184d28c5ee255f41db23051069a36e0e84c3ee02deeff10806452
``rast_top/rast_top.gds``             203,101,366  64fbe7cdda8816f26d1939fe3f62ee75fc0e5407e545fe9ecc8afe260d64c901
``rast_top/rast_top.lef``                  86,390  22535e5c5cede0eaf9f0de9ee46cc5ed1b1f86bf258dca59c0026f2f477d57f9
``rast_top/rast_top.shift.ff.sdc``      1,201,656  1c4d11033e657606967d8ebc06354f4ce9b85f85550b38711218484475aaf1b5
``rast_top/rast_top.shift.ss.sdc``      1,202,144  536ec1ee8d2ba5e4cd38f99cc000586470397985cb624bf234b28697de3388c7
``rast_top/rast_top.v``                18,217,062  e1d1408f0dc851981fbf27f74a6dc78f7b1e200bb4f3624fe32e2fb816e74e53
``rast_top/rast_top_ff.lib``            1,432,718  b7ac3ec2eed2a9df40299ba8befd9659b5d99d68896d351b3b6350debe7a427d
``rast_top/rast_top_ff.spef``         122,544,957  8c8229157eb9008321543e1df540b396cb2334aa29a4a5937d52bc6c4942e244
``rast_top/rast_top_only.v``            9,795,386  532a4ebd390eedf5e12727b81a31b0b5ddd8e90e9e3f98d9f324313711856ab6
``rast_top/rast_top_ss.lib``            1,403,988  8ef4d4adcee50403acc7b26d55de40e1ac501befd949521e9627633fd069f604
``rast_top/rast_top_ss.spef``         122,544,957  8c8229157eb9008321543e1df540b396cb2334aa29a4a5937d52bc6c4942e244
``rast_top/rast_top_tt.lib``            1,442,124  bf128796fc508d36a5ec976d9c774efb38aa3a9e64559241e5f482771beb6811
``rast_top/rast_top_tt.spef``         122,544,957  8c8229157eb9008321543e1df540b396cb2334aa29a4a5937d52bc6c4942e244
====================================  ===========  ================================================================

The top's Liberty models differ from those that clean sign-off run 3
built, since they are now written on the hand-off parasitics. The GDS and
SPEF files hold the dates of their runs.

Open items
----------

* The whole ``make signoff`` of commit 6b98e8f has not run in one piece.
  Clean sign-off run 3 ran it on b8629a0, which differs only in how the
  hand-off writes the top's model, and stopped in the hand-off set.
  Hand-off run 3 then ran on the same build at 6b98e8f and passed, and a
  CI run of 6b98e8f from a fresh clone rebuilt both layouts and the tile's
  views byte for byte equal (hand-off run 3).
* ``signoff/pending`` lists one item, ``gate-check4``. The locked
  testbench checks the gate-closing bounds of release 1.0.1, one cycle
  under the specification's after a core reset, and in four states
  ``reset_core`` exceeds it by that cycle (entry gate open 5 cycles against
  4). The check expects exactly that difference and fails on any other.

Known weaknesses
----------------

The weaknesses of releases 1.0 and 1.0.1 stand (release 1.0 and release
1.0.1, Known weaknesses): the size against the requirements' estimate, the
typical-only SRAM model, the missing LVS deck of the flow, the blend order,
the reset start check on RTL only, the idle-power estimate of the
combinational activity, the flow's pessimism on reference-pin outputs, the
unchecked TT views, the mutants that need own checks and the bounded
swap-stage proof. These are new or changed:

* A tile alone draws 0.16 mW (0.4%) more than in 1.0.1 in sign-off's power
  check. The power stage cut its internal power from 25.71 to 25.16 mW and
  its leakage from 0.177 to 0.110 mW, but the flat lanes have 5.6% more
  wire, and switching power follows it (17.17 against 16.38 mW). The block
  draws less, because the top's own cells lost more.
* The top's setup margin at SS is 13.9 ps, against 22.8 ps in 1.0.1, on a
  path from an east term entry register to the lockup latch
  ``scan_lockup_60``. Flat timing reads +8.0 ps on an APB to core register
  path.
* The top holds 3,428 hold buffers against 2,296, 2.63% of its cell area.
  The block stays at 1.81%, far under 7%.
* The IR drop on the top's grid rose to 1.721% on VDD and 2.016% on VSS of
  its 2.5% share, against 1.16% and 1.78%. Both worst points lie at tiles'
  supply pins (``u_tile_w1`` for VDD, ``u_tile_e3`` for VSS). The cause of
  the rise was not traced.
* The four-state gate check differs in one run, after a core reset, as
  listed above.
* The tile's Liberty models in the hand-off set are still written on the
  router's own parasitics, since the top's flow reads them, and no check
  compares them with the tile's layout. The top's model, which is checked,
  read 5.1 ps optimistic at one port on those parasitics.
