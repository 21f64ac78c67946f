Petworth-RAST release 1.0
=========================

Release 1.0 is the signed-off Petworth-RAST block: ``rast_top`` with eight
``rast_tile`` instances and ten SRAMs, on ASAP7 at 690 ps, at ``LANES = 8``.
It comes from commit 07ce66f, whose ``make signoff``, started from a clean
checkout with an empty ``build/``, rebuilt both levels from RTL to GDS and
ended with **SIGNOFF PASS** at both levels under the release bars
(``signoff run --release``), with every own check passing. The run is
recorded as clean sign-off run 1. Its last step, the hand-off set, stopped
on the project's check of the top's timing model, which read ``scan_en``
20.4 ps pessimistic against a 15 ps bound. With ``scan_en`` given a bound
of its own (commit b1b2f6c), ``make handoff`` on the same build passed
(hand-off run 2). Commits after 07ce66f change no RTL, constraint or stage
of the flow.

Contents
--------

The hand-off set is built by ``make handoff`` into ``build/handoff`` from
the final layouts of that build. The integration notes, Hand-off views,
describe each file and how it is checked.

==========================================  ==========================================================
Files                                       Contents
==========================================  ==========================================================
``rast_tile/rast_tile.lef``, ``.gds``,      tile abstract, layout and netlist
``.v``
``rast_tile/rast_tile_{ss,tt,ff}.lib``      tile timing models, one corner a session
``rast_tile/rast_tile_{ss,tt,ff}.spef``     tile parasitics
``rast_top/rast_top.gds``                   top layout with the eight tile layouts merged
``rast_top/rast_top.v``                     whole block, the tile's netlist and the top's
``rast_top/rast_top_only.v``                top netlist with the tiles as macros
``rast_top/rast_top_{ss,tt,ff}.spef``       top parasitics
``rast_top/rast_top.{func,shift}.{ss,ff}``  constraints of each mode and corner, with the budgets'
``.sdc``                                    reference registers written out
``rast_top/rast_top.lef``,                  the top as a macro for the SoC
``rast_top_{ss,tt,ff}.lib``
``rast_top/fakeram_256x128.lib``            SRAM timing model, typical only
``manifest.json``                           size and sha256 of every file, commit, checks
==========================================  ==========================================================

The manifest of hand-off run 2 (``build/handoff/manifest.json``, written
on commit b1b2f6c from a clean checkout) lists these files. The SPEF files
of the three corners are equal, because the kit has one set of extraction
rules.

==================================  =============  ================================================================
File                                        Bytes  sha256
==================================  =============  ================================================================
``rast_tile/rast_tile.gds``           104,106,186  799e26aa242080055562b287f5b2cc6c35d0f474f02f81f5051ab4b27feb3562
``rast_tile/rast_tile.lef``               145,633  beda6c017326299fbf27511ab1a08811485cc46328de02aebde3e3b41437fbea
``rast_tile/rast_tile.v``              14,188,009  b91ae22718f2381c83a4b93f59f016cc28f4472d8ee71ae67f9da47b293aa1e8
``rast_tile/rast_tile_ff.lib``          2,515,518  c749c1980a19566511681ad56c54eb5d52c6518f74d884df874ec04a1313ce67
``rast_tile/rast_tile_ff.spef``       129,174,579  c23a7f547cd2110abe182b615c87cbee6700047da7f9af7521591b8c5cd5c663
``rast_tile/rast_tile_ss.lib``          2,453,121  c06f14a7887ea064e783794a0f723d8de21a7c97484349b7f1789257857fb286
``rast_tile/rast_tile_ss.spef``       129,174,579  c23a7f547cd2110abe182b615c87cbee6700047da7f9af7521591b8c5cd5c663
``rast_tile/rast_tile_tt.lib``          2,420,185  ebfc0e4b6e3c2eb183de1901ac5db63a92914257d37c7ea127b4dacc36ccdfa8
``rast_tile/rast_tile_tt.spef``       129,174,579  c23a7f547cd2110abe182b615c87cbee6700047da7f9af7521591b8c5cd5c663
``rast_top/fakeram_256x128.lib``           12,297  8b8d90b7664e1dfc6de5cfc667502c2047f3deaad208cd603c337c7a12b1538f
``rast_top/rast_top.func.ff.sdc``         259,675  8461816c940f4c5a0109d4eadbd26fbfc6374b55fc81478fd29447b327945010
``rast_top/rast_top.func.ss.sdc``         257,971  931dda2e2ad32cc8bf7e5599efe7c48b10b7d22c97337fccdc26509d343aca4e
``rast_top/rast_top.gds``             222,461,530  bc14d6008dde4e6d52d178e03e0d52ac90e0ea690ec7d38248b2d5294dc16528
``rast_top/rast_top.lef``                  86,490  11254faa8dc32b35c1089a7f7e47fa073201fc96f770493ed1f34067bc2b4121
``rast_top/rast_top.shift.ff.sdc``      1,213,038  7c42bc1cd94f6ac147169112165b043a162d7a92a34cbff7bad2914218965b08
``rast_top/rast_top.shift.ss.sdc``      1,211,334  9ca076436d9396cee82cb9d04d830773ff2353163dfaa279e4be9a42f5245f28
``rast_top/rast_top.v``                25,760,760  9777ce762db1e8d02fe0d9ecc2fa0eb0502ea3cd8e1563e37f1dd9c20095667e
``rast_top/rast_top_ff.lib``            1,387,895  48b51fa57137d37bf7ef464563de03de1ae01677bce65b40c3ef83770ec3ee33
``rast_top/rast_top_ff.spef``         140,074,961  190936129e56e8f4b6e8c66486c114ed0b904ebe7e8a9bc9d373edb036f27390
``rast_top/rast_top_only.v``           11,572,751  e5f470cabcf3adfa59085133139adc3fd2ffec52a8fc3c1434067d686ca01e18
``rast_top/rast_top_ss.lib``            1,406,155  933038f0eae8636bd48c33d5edec72851450db4fc544af7f2d9762ff624475e2
``rast_top/rast_top_ss.spef``         140,074,961  190936129e56e8f4b6e8c66486c114ed0b904ebe7e8a9bc9d373edb036f27390
``rast_top/rast_top_tt.lib``            1,407,083  6b3dfb7e786996dc5a1633cc59584443efa3f21f24f988c01b9f928de31e6931
``rast_top/rast_top_tt.spef``         140,074,961  190936129e56e8f4b6e8c66486c114ed0b904ebe7e8a9bc9d373edb036f27390
==================================  =============  ================================================================

Figures
-------

All figures are from clean sign-off run 1 on commit 07ce66f, and the
runs that its records name.

====================================  ==========================================================
Figure                                Result
====================================  ==========================================================
Verdicts under the release bars       SIGNOFF PASS ``rast_tile`` (28 checks), SIGNOFF PASS
                                      ``rast_top`` (30 checks)
Setup, functional mode                tile +18.6 ps SS, +180.6 ps FF; top +22.8 ps SS, +143.5 ps
                                      FF
Hold, both modes                      tile +17.3 ps SS, +4.7 ps FF; top +17.7 ps SS, +4.9 ps FF
Setup, shift mode at 100 MHz          tile +4,714.0 ps SS; top +4,495.8 ps SS
Flat timing, top with eight tiles     func setup +13.2 ps SS, hold +5.0 ps FF; shift setup
                                      +3,110.7 ps SS
``core_clk`` insertion and skew       469.6 ps and 70.2 ps at SS, 316.6 ps and 55.8 ps at FF
(flat)
Static IR drop                        tile 0.305% VDD, 0.275% VSS; top 1.16% VDD, 1.78% VSS
Power at TT, workload                 tile 42.29 mW; top 418.46 mW with tiles and SRAMs
                                      (estimate)
Idle power                            6.536 mW against 605.081 mW of standard cells at TT,
                                      1.08% (idle power run 4)
Hold buffers, SLVT                    1.78% of cell area, 10.53% of cells, over the block
Placed cells                          658,357 (70,340 a tile, 95,637 in the top)
Coverage, mutants                     100% lines and branches; 93.3% of mutants at both levels
Hand-off constraints                  every port slack within 0.001 ps of sign-off's (hand-off
                                      run 2)
====================================  ==========================================================

Open items
----------

Nothing is open. ``signoff/pending`` is empty, both levels passed under the
release bars, every own check of ``make signoff`` passed, and the hand-off
set passed its eight checks.

Known weaknesses
----------------

These are known from the test plan, the design review and the runs, and
none of them fails a target.

* Sizes. The block has about 658,000 placed cells, 1.9 times the 340,000 of
  the requirements, because ``LANES = 8`` is needed for one splat every
  four cycles. The implementation plan, Size, gives the split and the
  share that comes from flow settings.
* SRAMs. The kit's ``fakeram_256x128`` has an abstract and a typical-only
  timing model and no layout. Paths through it and the power and IR-drop
  figures that include it are estimates, and its cells are empty in the
  top's GDS.
* LVS. The kit has no LVS deck. Sign-off traces the GDS's metal and vias
  to the cells' pins and extracts no devices.
* Blend order. Splats are blended in arrival order, so a reordered list can
  move a pixel within the bound that the specification states (design
  review, DR6).
* Mutants. Four control mutants survive the mutant check, each one a
  change that no port can observe (test plan, Mutants that no port test
  can catch).
* Four-state runs. The reset start check writes internal register names,
  so it runs on the RTL only.
* Idle power. The project's check spreads the simulated register activity
  through the logic in the timer, which reads the combinational logic
  about twice as active as sign-off's netlist simulation. Its full-load
  figure is therefore high and its idle share optimistic. Against
  sign-off's full-load power of the standard cells the idle share is
  1.70%. Glitch power is in neither figure.
* Flow timing. On output ports with a reference register, the router's
  timer reads about 44 ps less slack than sign-off, so the flow gate is
  the stricter of the two there.
* Hand-off views. The TT views and the tile's SPEF are built but compared
  with nothing. The top's Liberty model is checked against the routed top
  only within 5 ps optimistic and 15 ps pessimistic, without the reset
  ports' bound to their synchronizers. The constraint files name internal
  reference registers, so each must be read with the netlist and the SPEF
  of its own corner.
