# Petworth-RAST

Petworth-RAST is the Gaussian-splat tile rasterizer of a mixed-reality
headset SoC. It takes per-tile splat lists from the binning unit, blends one
splat into all 256 pixels of a 16x16 screen tile every four cycles, and sends
RGBA8 pixels, four per beat. It is hardened on ASAP7 at 1.45 GHz (SS, 0.63 V,
100 C) as eight instances of the tile partition `rast_tile` inside the top
level `rast_top`, which holds the list buffer, feeders, resolve, the APB
register block and ten SRAMs.

The design is described in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the implementation plan (`doc/plan.rst`),
the design review (`doc/design_review.rst`) and the test plan
(`doc/verification.rst`).

## Status

The design is not signed off. Figures below name the run that gave them and
the commit it ran on; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period | 690 ps | not measured yet | |
| Throughput | 4.0 cycles per splat | not measured yet | |
| Cells, all levels | about 340,000 | not measured yet | |

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst`, which also says which tool runs each step. `build/` may be
a link to a folder outside the checkout.

The test command, which CI runs:

    make -j2 ci

Open items stand in `signoff/pending`.
