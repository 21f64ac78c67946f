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
(`doc/design_review.rst`) and the test plan (`doc/verification.rst`).

## Status

The design is not signed off. No whole sign-off run has been made yet at
either level. The tile is routed with 0 router violations and meets setup
by 1.3 ps after its ECO stage. The top is placed, and its clock tree, scan chains and routing
are still to come. Figures come from the runs in `runs/` on commit 10e94ca
unless the table says otherwise. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, tile | 690 ps, slack >= 0 | +1.3 ps setup, +5.3 ps hold at FF (routed, ECO, extracted) | tile ECO 1 |
| core_clk at SS, top | 690 ps, slack >= 0 | -56.9 ps at placement, -12.9 ps on the top's own logic | top place 3 |
| Throughput | 4.0 cycles per splat | 4.000 | sign-off bench, ccc90c9 |
| Testbench, 11 runs | pass | pass in both simulators | sign-off bench, ccc90c9; four-state runs on 10e94ca |
| Mutants | 85% and 70% caught | passed, 4 control survivors | sign-off mutants, ccc90c9 |
| Tile insertion delay | 250 ps (plan) | 224 to 239 ps at SS, 141 to 156 ps at FF | tile route 2 |
| Tile clock skew | 120 ps over the block | 15.3 ps at SS inside the tile | tile route 2 |
| core_clk insertion and skew, top and tiles | 650 ps, 120 ps | not measured, no top tree yet | |
| Hold buffers | under 7% of cell area | 2.26% in the tile | tile route 2 |
| SLVT | at most 35% of cells | 9.9% tile, 5.7% top | tile route 2, top place 3 |
| Tile utilization | 68% | 67.7% at the floorplan | tile place 1 |
| Channels | 10 um or less | 9.96 um columns, 9.99 um rows | top place 3 check |
| Cells, all levels | about 340,000 | 656,000 placed (8 x 71,952 + 80,661) | `runs/synthesis_size_1.rst` |
| Idle power | 15% of full load | not measured | |
| Static IR drop | 3% per rail | not measured | |

The cell count is well above the plan, with `LANES = 8` kept for the
throughput requirement; `runs/synthesis_size_1.rst` gives the reasons.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator and
the tools listed in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a folder outside the checkout.

    make finish views LEVEL=rast_tile   # tile from RTL to GDS and views
    make place LEVEL=rast_top           # top through placement
    make equiv LEVEL=rast_tile          # equivalence with the RTL
    make scan-shift LEVEL=rast_tile     # shift through every chain
    make xcheck                         # no unknown control output after reset

The test command, which CI runs:

    make -j2 ci
