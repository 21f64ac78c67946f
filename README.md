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
the freeze: `rast_tile` 179.280 x 89.640 um, `rast_top` 372.816 x 504.630 um.

The design is not signed off. Both levels are routed to GDS with 0 router
violations and meet setup and hold at every corner in both modes in
sign-off's own timing. The tile's whole sign-off run passed every check
but IR drop (`runs/signoff_rast_tile_1.rst`); the top's first run had not
ended, and its equivalence checks fail on the tiles' stitched scan inputs
(`runs/signoff_rast_top_1.rst`). Every open item stands in
`signoff/pending`. Figures come from the runs named in the table, on the
RTL of 728bae7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, tile | slack >= 0 | +19.1 ps func, +4,714.9 ps shift | tile sign-off 1 |
| Hold at FF, tile | slack >= 0 | +5.0 ps in both modes | tile sign-off 1 |
| Setup at SS, top | slack >= 0 | +93.8 ps func, +4,519.0 ps shift | top sign-off 1 |
| Hold at FF, top | slack >= 0 | +5.5 ps in both modes | top sign-off 1 |
| Flat timing, top and tiles, func | slack >= 0 | setup +14.6 ps SS, hold +5.4 ps FF | flat timing 1 |
| Router violations | 0 | 0 at both levels; sign-off routing and DRC pass at the tile | tile route 4, top route 8 |
| Throughput | 4.0 cycles per splat | 4.000 | tile sign-off 1 bench, 12 runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants | sign-off bars | passed | tile sign-off 1 |
| Tile insertion delay | 250 ps (plan) | 197 to 212 ps at SS, 124 to 138 ps at FF | tile route 4 |
| core_clk insertion, top and tiles | 650 ps | 444.5 ps SS, 299.1 ps FF (func) | flat timing 1 |
| core_clk skew, top and tiles | 120 ps | 68.9 ps SS, 58.5 ps FF (func) | flat timing 1 |
| Neighbouring tiles, tile 0 against boundary | 30 ps | 11.1 ps, 11.2 ps at SS | flat timing 1 |
| Hold buffers | under 7% of cell area | 1.60% tile, 2.30% top, 1.69% block | layout checks, top route 8 |
| SLVT | at most 35% of cells | 10.55% tile, 13.27% top, 10.95% block | layout checks, top route 8 |
| Tile utilization | 68% | 69.14% at placement | layout checks, tile route 4 |
| Channels | 10 um or less | 5.40 um rows, 9.96 um columns | layout checks |
| Scan shift | every chain | 8 tile chains, 65 top chains (longest 1,993) | `make scan-shift`, both levels |
| Equivalence with RTL | proved | both final netlists, scan_en held at 0 | `make equiv`, both levels |
| Idle power | 15% of full load | 0.94% (5.60 mW against 595.12 mW) | idle power 1, top route 7 |
| Static IR drop, tile | 0.5% (plan share of 3%) | 0.588% on VSS, open | tile sign-off 1 |
| Static IR drop, top | 2.5% (plan share of 3%) | not measured yet | |
| Cells, all levels | about 340,000 | about 673,000 placed | `runs/synthesis_size_1.rst` |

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
    make layout-checks flat-timing idle-power xcheck
    make signoff                            # everything above, sign-off of both levels, hand-off folder

`make signoff` runs outside CI. The test command, which CI runs:

    make -j2 ci
