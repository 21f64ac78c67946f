# Petworth-RAST

Petworth-RAST is the Gaussian-splat tile rasterizer of a mixed-reality
headset SoC. It takes per-tile splat lists from the binning unit, blends one
splat into all 256 pixels of a 16x16 screen tile every four cycles, and sends
RGBA8 pixels, four per beat. It is hardened on ASAP7 at 1.45 GHz (SS, 0.63 V,
100 C) as eight instances of the tile partition `rast_tile` inside the top
level `rast_top`, which holds the list buffer, feeders, resolve, the APB
register block and ten SRAMs.

![Routed tile](doc/images/rast_tile_routed.png)

The design is described in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the implementation plan (`doc/plan.rst`),
the integration notes (`doc/integration.rst`), the design review
(`doc/design_review.rst`) and the test plan (`doc/verification.rst`). The
routed top is pictured in `doc/images/rast_top_routed.png`.

## Status

The RTL is frozen at `LANES = 8` (last RTL change 728bae7). Die outlines at
the freeze: `rast_tile` 179.280 x 89.640 um (16,070.7 um2), `rast_top`
372.816 x 504.630 um (188,134.1 um2).

Both levels are signed off. The tile's whole sign-off run 2 on commit
09a44ad and the top's whole run 2 on commit 3be544a each ended in SIGNOFF
PASS (`runs/signoff_rast_tile_2.rst`, `runs/signoff_rast_top_2.rst`). One
item stays open in `signoff/pending`: the flow's own two-corner report of
the top reads -16.3 ps on eight scan_out ports, where sign-off reads
+25.0 ps (`rast_top_flow_setup`, `runs/rast_top_route_9.rst`).

`make handoff` gathers the hand-off set of both levels in `build/handoff`
(integration notes, Hand-off views). A plain timing session on that set
alone reads every port slack of the top within 0.001 ps of top sign-off
run 2, in both modes at SS and FF (hand-off run 1).

Figures come from the runs named in the table: tile route run 6 (29a7846),
top route run 11 (6aadcc8), on the RTL of 728bae7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | slack >= 0 | +22.6 ps func, +4,677.6 ps shift; TNS 0 | tile sign-off 2 |
| Hold at FF, tile | slack >= 0 | +4.7 ps in both modes; TNS 0 | tile sign-off 2 |
| Setup at SS, top | slack >= 0 | +19.3 ps func, +4,503.3 ps shift; TNS 0 | top sign-off 2 |
| Hold at FF, top | slack >= 0 | +6.1 ps in both modes; TNS 0 | top sign-off 2 |
| Flat timing, top and tiles | slack >= 0 | func: setup +15.0 ps SS, hold +5.6 ps FF; shift: setup +3,326.9 ps SS, hold +4.6 ps FF | flat timing 2 |
| Router violations, DRC | 0 | 0 at both levels; sign-off routing and DRC pass at both | tile sign-off 2, top sign-off 2 |
| Throughput | 4.0 cycles per splat | 4.000 | tile and top sign-off 2 bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | tile and top sign-off 2 |
| Mutants | 85% of 30, 70% of 20 | tile 93.3% and 95.0%, top 93.3% and 85.0% | tile and top sign-off 2 |
| Tile insertion delay | 250 ps (plan) | 196 to 215 ps at SS, 124 to 143 ps at FF | tile route 6 |
| core_clk insertion, top and tiles | 650 ps | 459.7 ps SS, 315.7 ps FF, both modes | flat timing 2 |
| core_clk skew, top and tiles | 120 ps | 69.6 ps SS, 53.8 ps FF, both modes | flat timing 2 |
| Neighbouring tiles, tile 0 against boundary | 30 ps | 10.2 and 11.3 ps at SS, 11.1 and 13.2 ps at FF | flat timing 2 |
| Hold buffers | under 7% of cell area | 1.79% tile, 2.33% top, 1.85% block | layout checks, route 6 and 11 |
| SLVT | at most 35% of cells | 10.31% tile, 19.82% top, 11.68% block | layout checks, route 6 and 11 |
| Tile utilization | 68% | 69.12% at placement | layout checks, tile route 6 |
| Channels | 10 um or less | 5.40 um rows, 9.96 um columns | layout checks, top route 11 |
| Scan shift | every chain | 8 tile chains, 65 top chains (longest 1,993) | `make scan-shift`, route 6 and 11 |
| Equivalence with RTL | proved | both final netlists, scan_en held at 0 | `make equiv`, route 6 and 11 |
| Four-state reset | no unknown control output | known for 4,000 core and 551 APB cycles | `make xcheck` |
| Four-state testbench and reset start | every run passes | 12 of 12 runs in four states; first tile right from zeros, ones, a pattern and 2 random starts | `make bench4 reset-start` on f431d91 |
| Idle power | 15% of full load | 1.07% (6.49 mW against 605.18 mW at TT) | idle power 3 |
| Static IR drop, tile | 0.5% (plan share of 3%) | 0.295% VDD, 0.254% VSS | tile sign-off 2 |
| Static IR drop, top | 2.5% (plan share of 3%) | 1.34% VDD, 1.78% VSS, tiles at 42.31 mW each | top sign-off 2 |
| Cells, all levels | about 340,000 | about 656,000 placed | layout checks; `runs/synthesis_size_1.rst` |

The cell count is well above the plan, with `LANES = 8` kept for the
throughput requirement; `runs/synthesis_size_1.rst` gives the reasons.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout and the tools listed in `tools/README.rst`, which also says which
tool runs each step. `build/` may be a link to a folder outside the checkout.

    make finish gds views LEVEL=rast_tile   # tile from RTL to GDS and views
    make finish gds LEVEL=rast_top          # top on the tile's views
    make equiv LEVEL=rast_top EQUIV_STAGE=6_final
    make scan-shift LEVEL=rast_top SCAN_STAGE=6_final
    make layout-checks flat-timing idle-power xcheck bench4 reset-start
    make handoff                            # hand-off set in build/handoff, from the finished layouts
    make signoff                            # everything above, sign-off of both levels, hand-off set

`make signoff` runs outside CI. The test command, which CI runs:

    make -j2 ci
