Petworth-RAST release 1.0.1
===========================

Release 1.0.1 is the same Petworth-RAST block as release 1.0, with a
repaired equivalence check of the top and a test or a kept proof for every
mutant that survived release 1.0's mutant check. No RTL, constraint or
stage of the flow changed, and the layouts equal those of release 1.0 to
the last figure. It comes from commit 0c91213, whose ``make signoff``,
started from a clean checkout with an empty ``build/``, rebuilt both
levels from RTL to GDS, ended with **SIGNOFF PASS** at both levels under
the release bars (``signoff run --release``), passed every own check and
built and checked the hand-off set in one run of 10,619 s (2 h 57 min) (clean sign-off
run 2). Commits after 0c91213 change only documents, records, notes in
``tools/README.rst`` and ``runs/signoff.csv``.

What changed since 1.0
----------------------

* Top equivalence. A clean ``make signoff`` of release 1.0 could stop at
  the top's equivalence check. The stage files that guide the proof
  instanced the tile without defining it, so the proof searched without
  them, and in one run it gave no answer within its 1,800 s budget. The
  stage files now get the tile's pins, the proof reads them and takes 35 to
  39 s, and the check fails when the stages are not read. ``make
  equiv-fault`` runs the same job on a netlist with one AND gate changed to
  an OR and passes only when the difference is found (equivalence run 1).
* Directed tiles. The edge run ends with three tiles at resolve's rounding
  edges and at a full weight sum, which catch the four data-path mutants
  that the random runs never reached (test plan, Mutants).
* Clock gates. The specification (Idle power) now bounds how long each gate
  that idle power rests on may stay open after the last pixel beat, a core
  reset or an APB access, and how soon it opens for the next screen tile.
  ``make gate-check`` checks the bounds in all twelve runs with a monitor in
  each ICG cell, and ``make gate-check-fault`` shows it failing on a tile
  whose root gate never closes. The chunks run ends with an idle gap and
  one more tile, so that the opening is checked too.
* Kept proofs. ``make mutant-proofs`` proves that the two top mutants that
  change nothing the interface defines stay invisible (the swap stage
  without its reset, and the pixel packing load in every cycle), and that a
  planted fault fails each proof.
* ``make signoff`` and CI run the new checks, and ``runs/signoff.csv`` holds
  the figures of this build (sign-off record run 3).

Contents
--------

The hand-off set is built by ``make handoff`` into ``build/handoff``, as for
release 1.0 (integration notes, Hand-off views). The manifest of clean
sign-off run 2 (``build/handoff/manifest.json``, commit 0c91213, clean)
lists these files.

==================================  ===========  ================================================================
File                                      Bytes  sha256
==================================  ===========  ================================================================
``rast_tile/rast_tile.gds``         104,106,186  c2f26ca89f1b4fff44dc13a22b171c1e6ecd3a21a812d4319591b1a382ee0479
``rast_tile/rast_tile.lef``             145,633  beda6c017326299fbf27511ab1a08811485cc46328de02aebde3e3b41437fbea
``rast_tile/rast_tile.v``            14,188,009  b91ae22718f2381c83a4b93f59f016cc28f4472d8ee71ae67f9da47b293aa1e8
``rast_tile/rast_tile_ff.lib``        2,515,518  c749c1980a19566511681ad56c54eb5d52c6518f74d884df874ec04a1313ce67
``rast_tile/rast_tile_ff.spef``     129,174,579  497249e012f45b280a5a8224a47ec1e32f1ec898673653ff8cac61cc7f59aa50
``rast_tile/rast_tile_ss.lib``        2,453,121  c06f14a7887ea064e783794a0f723d8de21a7c97484349b7f1789257857fb286
``rast_tile/rast_tile_ss.spef``     129,174,579  497249e012f45b280a5a8224a47ec1e32f1ec898673653ff8cac61cc7f59aa50
``rast_tile/rast_tile_tt.lib``        2,420,185  ebfc0e4b6e3c2eb183de1901ac5db63a92914257d37c7ea127b4dacc36ccdfa8
``rast_tile/rast_tile_tt.spef``     129,174,579  497249e012f45b280a5a8224a47ec1e32f1ec898673653ff8cac61cc7f59aa50
``rast_top/fakeram_256x128.lib``         12,297  8b8d90b7664e1dfc6de5cfc667502c2047f3deaad208cd603c337c7a12b1538f
``rast_top/rast_top.func.ff.sdc``       259,675  8461816c940f4c5a0109d4eadbd26fbfc6374b55fc81478fd29447b327945010
``rast_top/rast_top.func.ss.sdc``       257,971  931dda2e2ad32cc8bf7e5599efe7c48b10b7d22c97337fccdc26509d343aca4e
``rast_top/rast_top.gds``           222,461,530  e493551fa1051734ed96f07d9cafd9f6707bbfe88cd66acb935d142643924ef1
``rast_top/rast_top.lef``                86,490  11254faa8dc32b35c1089a7f7e47fa073201fc96f770493ed1f34067bc2b4121
``rast_top/rast_top.shift.ff.sdc``    1,213,038  7c42bc1cd94f6ac147169112165b043a162d7a92a34cbff7bad2914218965b08
``rast_top/rast_top.shift.ss.sdc``    1,211,334  9ca076436d9396cee82cb9d04d830773ff2353163dfaa279e4be9a42f5245f28
``rast_top/rast_top.v``              25,760,760  9777ce762db1e8d02fe0d9ecc2fa0eb0502ea3cd8e1563e37f1dd9c20095667e
``rast_top/rast_top_ff.lib``          1,387,895  48b51fa57137d37bf7ef464563de03de1ae01677bce65b40c3ef83770ec3ee33
``rast_top/rast_top_ff.spef``       140,074,961  8756f1112ab4e5b3b53fb44059aa6f31725f77275ae1edb07f9d53f64fcb9a20
``rast_top/rast_top_only.v``         11,572,751  e5f470cabcf3adfa59085133139adc3fd2ffec52a8fc3c1434067d686ca01e18
``rast_top/rast_top_ss.lib``          1,406,155  933038f0eae8636bd48c33d5edec72851450db4fc544af7f2d9762ff624475e2
``rast_top/rast_top_ss.spef``       140,074,961  8756f1112ab4e5b3b53fb44059aa6f31725f77275ae1edb07f9d53f64fcb9a20
``rast_top/rast_top_tt.lib``          1,407,083  6b3dfb7e786996dc5a1633cc59584443efa3f21f24f988c01b9f928de31e6931
``rast_top/rast_top_tt.spef``       140,074,961  8756f1112ab4e5b3b53fb44059aa6f31725f77275ae1edb07f9d53f64fcb9a20
==================================  ===========  ================================================================

The files equal those of release 1.0 byte for byte, except the GDS and
SPEF files, which differ only in the dates written into them.

Figures
-------

All figures are from clean sign-off run 2 on commit 0c91213 and the runs
that its record names.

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
Idle power                            6.536 mW against 605.081 mW of standard cells at TT, 1.08%
Hold buffers, SLVT                    1.78% of cell area, 10.53% of cells, over the block
Placed cells                          658,357 (70,340 a tile, 95,637 in the top)
Coverage                              100% lines and branches at both levels
Mutants, all and control              tile 100% and 95%, top 100% and 85%; survivors answered in
                                      the test plan (Mutants)
Top equivalence                       39 s in ``make signoff``, 36 s and 35 s beside the top's
                                      sign-off; a swapped gate found in 179 s
Clock gates                           every gate within its bound in 12 of 12 runs
Hand-off constraints                  every port slack within 0.001 ps of sign-off's
Time of ``make signoff``              10,619 s, from an empty ``build/`` through the hand-off set
====================================  ==========================================================

Open items
----------

Nothing is open. ``signoff/pending`` is empty, both levels passed under the
release bars, every own check of ``make signoff`` passed, and the hand-off
set passed its eight checks.

Known weaknesses
----------------

The weaknesses of release 1.0 stand (release 1.0, Known weaknesses): the
size against the requirements' estimate, the typical-only SRAM model, the
missing LVS deck, the blend order, the reset start check on RTL only, the
idle-power estimate of the combinational activity, the flow's 44 ps
pessimism on reference-pin outputs and the unchecked TT views. The mutant
weakness changes as follows, and two more are new.

* Mutants. No data-path mutant survives. Three control mutants
  survive the sign-off mutant check, because its bench must stay at the
  ports: the always-open root gate (99, both levels), which ``make
  gate-check`` catches, and two changes that no port can show (101, 110),
  which ``make mutant-proofs`` proves invisible. The sign-off figures for
  control mutants therefore stay at 95% and 85%.
* The clock-gate check reaches inside the block, so it runs in an own build
  of the testbench and not in the sign-off bench, and only on the RTL. In
  the four-state simulator the entry gate read one edge more after a core
  reset than its bound, which was not traced further.
* The swap-stage proof is bounded (depth 24 from a free start state, which
  covers every window of the eight reset cycles it needs) and rests on the
  RTL's text for the claim that the stage drives only the drain-set write
  and the lanes' clear.
