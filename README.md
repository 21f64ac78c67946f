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
release notes (`doc/release_1.0.1.rst`, `doc/release_1.0.rst`). The routed tile is pictured in
`doc/images/rast_tile_routed.png`.

## Status

Release 1.0.1 is signed off. It is built from commit 0c91213, whose
`make signoff` from a clean checkout with an empty `build/` rebuilt both
levels from RTL to GDS, ended in SIGNOFF PASS at both under the release
bars (`signoff run --release`), passed every own check and built and
checked the hand-off set, in 2 h 57 min (`runs/signoff_clean_2.rst`). It
changes no RTL, constraint or stage of the flow, and its layouts equal
those of release 1.0. The release note (`doc/release_1.0.1.rst`) lists
what changed. Nothing is open: `signoff/pending` is empty.

A clean `make signoff` of release 1.0 could stop at the top's equivalence
check. The stage files that guide that proof named the tile without
defining it, so the proof searched without them, passed in 438 s in one
run and gave no answer within its 1,800 s budget in a later run of the same
commit. Release 1.0's sign-off verdicts do not depend on it. The stages are
now read, and the proof takes 35 to 39 s (`runs/equiv_top_1.rst`).

The RTL is frozen at `LANES = 8` (last RTL change 728bae7). Die outlines at
the freeze, now goals of the locked limits: `rast_tile` 179.280 x 89.640 um
(16,070.7 um2), `rast_top` 372.816 x 504.630 um (188,134.1 um2).

`make handoff` gathers the hand-off set of both levels in `build/handoff`
(integration notes, Hand-off views). On the build of clean sign-off run 2,
a plain timing session on that set alone reads every port slack of the top
within 0.001 ps of sign-off's, in both modes at SS and FF, and the set's
eight checks pass (`runs/signoff_clean_2.rst`).

Every figure in the table comes from clean sign-off run 2 on commit
0c91213: the tile's and the top's sign-off reports, the flow's final
reports, and the own checks of the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, tile | slack >= 0 at SS and FF | func +18.6 ps SS, +180.6 ps FF; shift +4,714.0 ps SS; TNS 0 | tile sign-off |
| Hold, tile | slack >= 0 at SS and FF | +17.3 ps SS, +4.7 ps FF in both modes; TNS 0 | tile sign-off |
| Setup, top | slack >= 0 at SS and FF | func +22.8 ps SS, +143.5 ps FF; shift +4,495.8 ps SS; TNS 0 | top sign-off |
| Hold, top | slack >= 0 at SS and FF | +17.7 ps SS, +4.9 ps FF in both modes; TNS 0 | top sign-off |
| Port budgets of the top | slack >= 0 | worst output `scan_out[4]` +74.6 ps SS; port skew 17.2 ps SS (limit 34.5) | top sign-off |
| Flat timing, top and tiles | slack >= 0 | func: setup +13.2 ps SS, hold +5.0 ps FF; shift: setup +3,110.7 ps SS, hold +5.0 ps FF | `make flat-timing` |
| Flow's final reports | slack >= 0 | tile setup +13.1 ps SS, hold +5.0 ps FF; top setup +15.1 ps SS, hold +6.6 ps FF | flow gate |
| Router violations, DRC | 0 | 0 at both levels; sign-off routing, DRC and LVS pass at both | both sign-offs |
| Throughput | 4.0 cycles per splat | 4.000 | both sign-offs, bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | both sign-offs |
| Mutants | 85% of 30, 70% of 20 | tile 100% and 95.0%, top 100% and 85.0%; each survivor caught by `make gate-check` or proved by `make mutant-proofs` | both sign-offs, test plan |
| core_clk insertion, top and tiles | 650 ps | 469.6 ps SS, 316.6 ps FF, both modes | `make flat-timing` |
| core_clk skew, top and tiles | 120 ps | 70.2 ps SS, 55.8 ps FF, both modes | `make flat-timing` |
| Neighbouring tiles, tile 0 against boundary | 30 ps | 13.0 and 16.4 ps at SS, 10.1 and 12.8 ps at FF, at most | `make flat-timing` |
| Tile insertion delay | 250 ps (plan) | 197.4 to 215.4 ps at SS, 123.3 to 143.2 ps at FF | tile flow clock report |
| Hold buffers | under 7% of cell area | 1.82% tile, 1.50% top, 1.78% block | `make layout-checks` |
| SLVT | at most 35% of cells | 10.01% tile, 13.56% top, 10.53% block | `make layout-checks` |
| Tile utilization | 68% | 69.12% at placement | `make layout-checks` |
| Channels | 10 um or less | 5.40 um rows, 9.96 um columns | `make layout-checks` |
| Scan shift | every chain | 8 tile chains, 65 top chains (longest 1,993) | `make scan-shift` |
| Equivalence with RTL | proved | both final netlists, scan_en held at 0; top in 39 s with its stages read; a swapped gate is found | `make equiv equiv-fault` |
| Idle clock gates | closed within the specification's bounds | every gate within its bound in 12 of 12 runs | `make gate-check` |
| Four-state reset | no unknown control output | known for 4,000 core and 551 APB cycles | `make xcheck` |
| Four-state testbench and reset start | every run passes | 12 of 12 runs in four states; first tile right from zeros, ones, a pattern and 2 random starts | `make bench4 reset-start` |
| Idle power | 15% of full load | 1.08% (6.536 mW against 605.081 mW of standard cells at TT, workload windows) | `make idle-power` (idle power run 4) |
| Static IR drop, tile | 0.5% (plan share of 3%) | 0.305% VDD, 0.275% VSS | tile sign-off |
| Static IR drop, top | 2.5% (plan share of 3%) | 1.16% VDD, 1.78% VSS, tiles at 42.29 mW each | top sign-off |
| Power at TT, workload | none | tile 42.29 mW; top 418.46 mW with the tiles and SRAMs (estimate) | both sign-offs |
| Cells, all levels | about 340,000 | 658,357 placed (70,340 a tile, 95,637 in the top) | `make layout-checks` |

The cell count is well above the requirements' estimate, with `LANES = 8`
kept for the throughput requirement. The implementation plan, Size, gives
the split by level and unit and the reasons.

The project's idle-power check and sign-off read full-load power
differently (`runs/idle_power_3.rst`). Against sign-off's standard-cell
power of the workload the idle share is 1.70%.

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
