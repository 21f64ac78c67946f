Cell counts at synthesis and the lane count
===========================================

The plan sized the block at about 38,000 cells a tile, 35,000 in the top's
own logic and 340,000 placed cells in all. We counted cells at each
synthesis of the full-size design (``build/LEVEL/synth_cells.txt``, from
``make synth``) and at placement, with ``LANES = 8``.

=====================  ============  ==========  ============================
Level                  Synthesis     Placed      Run, RTL commit
=====================  ============  ==========  ============================
``rast_tile``, first   67,270        77,077      tile place 1, e3f1d48
``rast_tile``, rework  63,129        71,952      tile route 2, 10e94ca
``rast_top`` own       57,671        78,723      top place 1, 96c600a
``rast_top`` own       64,961        80,661      top place 3, 10e94ca
All levels             570,000       656,000     eight tiles and the top,
                                                 runs of 10e94ca
=====================  ============  ==========  ============================

The tile is 1.6 times its estimate. Its two sum sets alone are 10,240 flops
(32 pixels, two sets, 160 bits), and each ASAP7 flop, scan flops included,
has only an inverted output, so synthesis adds an inverter behind most flops
to keep register polarity (11,764 inverters in the reworked tile). The lanes'
multipliers at 690 ps are built from 4-bit slices over two stages, which
costs flops that a slower clock would not need. The top's own logic is 1.9
times its estimate, mostly the exact term arithmetic of the feeders and the
pipelined dividers of resolve.

Lane count
----------

``LANES`` may be 2, 4 or 8. Fewer lanes shrink only the lane logic, about
half of a tile, so ``LANES = 2`` would still give roughly 400,000 cells, and
it takes 16 cycles per splat. The requirement of one splat every four cycles
(the goal ``bench_cycles_per_splat`` of at most 4.0) holds only at
``LANES = 8``, so we keep 8. The block is therefore well above the planned
340,000 cells with nothing padded and no function cut. Both levels stay
under the size limit of the sign-off configuration (1.5 times 76,000 for the
tile and 1.5 times 70,000 for the top).
