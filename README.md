# Petworth-RAST

Petworth-RAST is the Gaussian-splat tile rasterizer of a mixed-reality
headset SoC. It takes per-tile splat lists from the binning unit, blends one
splat into all 256 pixels of a 16x16 screen tile every four cycles, and sends
RGBA8 pixels, four per beat. It is hardened on ASAP7 at 1.45 GHz (SS, 0.63 V,
100 C) as eight instances of the tile partition `rast_tile` inside the top
level `rast_top`, which holds the list buffer, feeders, resolve, the APB
register block and ten SRAMs.

![Routed top with its eight tiles](doc/images/rast_top_routed.png)

The design is described in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the implementation plan (`doc/plan.rst`),
the integration notes (`doc/integration.rst`), the design review
(`doc/design_review.rst`), the test plan (`doc/verification.rst`) and the
release notes (`doc/release_1.1.rst`, `doc/release_1.0.1.rst`,
`doc/release_1.0.rst`). The routed tile is pictured in
`doc/images/rast_tile_routed.png`.

## Status

Release 1.1 is the current release, with the layouts of clean sign-off
run 3 (`doc/release_1.1.rst`, commit 6b98e8f). Commit 37cb1da keeps those
layouts and times more: the flow's slack reports read every path group,
not `core_clk` alone, and the shift mode times `scan_en` from its port to
every scan flop (`runs/timing_checks_1.rst`). Its `make signoff`, from a
clean checkout with an empty `build/`, rebuilt both levels from RTL to GDS
with byte-identical layouts, ended in SIGNOFF PASS at both under the
release bars, passed every own check and built and checked the whole
hand-off set, in one piece (clean sign-off run 4,
`runs/signoff_clean_4.rst`). Later commits change only documents and
records.

Release 1.1 keeps the RTL of release 1.0.1 (last RTL change 728bae7,
`LANES = 8`), its ports, clocks, pipeline, scan and clock gating, and every
target. Its layouts have 584,628 placed cells against 658,357 (11.2%
fewer), a tile of 176.040 x 88.020 um (15,495.0 um2, was 16,070.7) and a
top of 366.336 x 503.010 um (184,270.7 um2, was 188,134.1), and the block
draws 414.30 mW at TT on the workload against 418.46 mW. The release note
gives what changed and the figures before and after.

Release 1.0.1 (commit 0c91213, `doc/release_1.0.1.rst`) is the previous
signed-off release. To rebuild it, check out 0c91213, link `build/` to an
empty folder and run `make signoff`.

Open in release 1.1:

* A tile alone draws 42.45 mW in sign-off's power check, 0.4% more than
  in 1.0.1 (42.29 mW), since the flat lanes have 5.6% more wire. The
  block as a whole draws 1.0% less.
* The clock-gate check in four states differs in one run, because the
  locked testbench checks 1.0.1's closing bounds, one cycle under the
  specification's (`signoff/pending`, test plan Clock gates in four
  states). The other eleven runs pass, and the one difference is checked
  exactly.
* The locked testbench checks some rules of the interface more loosely
  than they are stated, or not at all, for example the cycle in which
  `pix_valid` falls in a core reset. The test plan lists them (Where the
  specification leaves a choice).

`make handoff` gathers the hand-off set of both levels in `build/handoff`
(integration notes, Hand-off views).

Every figure in the table comes from clean sign-off run 4 (commit 37cb1da):
the two sign-off runs under the release bars, the flows' final reports,
the own checks and the hand-off set of the same `make signoff`. The
figures of release 1.0.1 are in its release note.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, tile | slack >= 0 at SS and FF | func +16.2 ps SS, +183.3 ps FF; shift +4,331.1 ps SS (`scan_en` to a scan flop); TNS 0 | tile sign-off |
| Hold, tile | slack >= 0 at SS and FF | +20.1 ps SS, +5.5 ps FF in both modes; TNS 0 | tile sign-off |
| Setup, top | slack >= 0 at SS and FF | func +13.9 ps SS, +134.8 ps FF; shift +3,246.5 ps SS (`scan_en` to a tile); TNS 0 | top sign-off |
| Hold, top | slack >= 0 at SS and FF | +21.3 ps SS, +6.1 ps FF in both modes; TNS 0 | top sign-off |
| Port budgets of the top | slack >= 0 | worst output `scan_out[7]` +74.6 ps SS; port skew 12.2 ps SS, 19.8 ps FF (limit 34.5) | top sign-off |
| Flat timing, top and tiles | slack >= 0 | func: setup +8.0 ps SS, hold +5.9 ps FF; shift: setup +3,214.6 ps SS, hold +5.9 ps FF | `make flat-timing` |
| `scan_en` in shift, to every scan flop | slack >= 0 | setup +3,214.6 ps SS, hold +17.7 ps FF, over all 127,578 SE pins | `make flat-timing` |
| Flow's final reports, every path group | slack >= 0 | tile setup +13.4 ps SS, hold +5.4 ps FF; top setup +4.8 ps SS (an APB crossing's bound), hold +5.7 ps FF | flow gate |
| Router violations, DRC | 0 | 0 at both levels; sign-off routing, DRC and LVS pass at both | both sign-offs |
| Throughput | 4.0 cycles per splat | 4.000 | both sign-offs, bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | both sign-offs |
| Mutants | 85% of 30, 70% of 20 | tile 100% and 95.0%, top 100% and 85.0%; each survivor caught by `make gate-check` or proved by `make mutant-proofs` | both sign-offs, test plan |
| core_clk insertion, top and tiles | 650 ps | 473.6 ps SS, 322.5 ps FF, both modes | `make flat-timing` |
| core_clk skew, top and tiles | 120 ps | 61.3 ps SS, 61.9 ps FF, both modes | `make flat-timing` |
| Neighbouring tiles, tile 0 against boundary | 30 ps | 23.0 and 16.8 ps at SS, 20.0 and 8.5 ps at FF, at most | `make flat-timing` |
| Tile insertion delay | 250 ps (plan) | 199.2 to 211.7 ps at SS, 123.7 to 135.5 ps at FF | tile flow clock report |
| Hold buffers | under 7% of cell area | 1.70% tile, 2.63% top, 1.81% block | `make layout-checks` |
| SLVT | at most 35% of cells | 7.80% tile, 8.36% top, 7.87% block | `make layout-checks` |
| Tile utilization | 68% | 68.98% at placement | `make layout-checks` |
| Channels | 10 um or less | 7.02 um rows, 9.96 um columns | `make layout-checks` |
| Scan shift | every chain | 8 tile chains, 65 top chains (longest 1,993) | `make scan-shift` |
| Equivalence with RTL | proved | both final netlists, scan_en held at 0; top in 15 s with its stages read; a swapped gate is found in 56 s | `make equiv equiv-fault` |
| Idle clock gates | closed within the specification's bounds | two states: 12 of 12 runs; four states: 11 of 12, reset_core one cycle over the testbench's bound (listed) | `make gate-check gate-check4` |
| Four-state reset | no unknown control output | known for 4,000 core and 551 APB cycles | `make xcheck` |
| Four-state testbench and reset start | every run passes | 12 of 12 runs in four states; first tile right from zeros, ones, a pattern and 2 random starts | `make bench4 reset-start` |
| Idle power | 15% of full load | 1.03% (5.570 mW against 540.673 mW of standard cells at TT, workload windows; 1.0.1: 6.536 against 605.081 mW) | `make idle-power` |
| Static IR drop, tile | 0.5% (plan share of 3%) | 0.282% VDD, 0.333% VSS | tile sign-off |
| Static IR drop, top | 2.5% (plan share of 3%) | 1.721% VDD, 2.016% VSS, tiles at 42.45 mW each | top sign-off |
| Power at TT, workload | lower than 1.0.1 (release 1.1) | sign-off: block 414.30 mW with the tiles and SRAMs (418.46), estimate; tile alone 42.45 mW (42.29). Idle-power check: 540.673 mW of standard cells at load (605.081) | both sign-offs, `make idle-power` |
| Cells, all levels | about 340,000; 592,000 or fewer (release 1.1) | 584,628 placed (63,882 a tile, 73,572 in the top) | `scripts/count_units.py` |
| Die | under 1.0.1's (release 1.1) | tile 15,495.0 um2, top 184,270.7 um2 | both sign-offs |
| Hand-off set | every check passes | 24 files; 8 of 8 checks, port slacks within 0.001 ps of sign-off's, top model within 5 ps optimistic and 15 ps pessimistic | `make handoff` |

The cell count is well above the requirements' estimate, with `LANES = 8`
kept for the throughput requirement. The implementation plan, Size, gives
the split by level and unit and the reasons.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout and the tools listed in `tools/README.rst`, which also says which
tool runs each step. `build/` may be a link to a folder outside the checkout.

    make finish gds views LEVEL=rast_tile   # tile from RTL to GDS and views
    make finish gds LEVEL=rast_top          # top on the tile's views
    make equiv LEVEL=rast_top EQUIV_STAGE=6_final
    make equiv-fault LEVEL=rast_top EQUIV_STAGE=6_final   # the same proof must fail on a swapped gate
    make gate-check gate-check-fault        # clock-gate bounds in every testbench run
    make gate-check4 gate-check4-fault      # the same in four states (reset_core differs, see the test plan)
    make mutant-proofs                      # proofs for the mutants that no port can show
    make scan-shift LEVEL=rast_top SCAN_STAGE=6_final
    make layout-checks flat-timing idle-power xcheck bench4 reset-start
    make handoff                            # hand-off set in build/handoff, from the finished layouts
    make signoff                            # everything above, sign-off of both levels, hand-off set

`make signoff` runs outside CI. The test command, which CI runs:

    make -j2 ci
