Netlist and reset checks, run 1
===============================

We checked the tile's netlists against its RTL, shifted data through the
tile's scan chains and looked for unknown control outputs of the top after
reset. The RTL is that of commit 1033154. The tile was synthesized and placed
by the flow in a build folder of its own (``build/checks/flow/rast_tile``),
and the top synthesized the same way, so that every netlist comes from the
RTL it is compared with. The flow's placed tile in ``build/rast_tile`` was
made from an older copy of the RTL and was not used. Every run took at most
4 threads::

  make equiv LEVEL=rast_tile BUILD=build/checks/flow/rast_tile
  make equiv LEVEL=rast_tile BUILD=build/checks/flow/rast_tile EQUIV_STAGE=3_place
  make equiv LEVEL=rast_top BUILD=build/checks/flow/rast_top
  make scan-shift LEVEL=rast_tile BUILD=build/checks/flow/rast_tile
  make xcheck

The targets come from ``flow/checks.mk``, and the tool commands behind them
are in ``tools/``.

Results
-------

======================================  =========  ==========================================
Check                                   Result     Figures
======================================  =========  ==========================================
Tile, synthesized netlist vs RTL        pass       62,163 cells, 14,495 flops, 80 s
Tile, placed and stitched vs RTL        pass       14,495 scan flops, 92 s
Top, synthesized netlist vs RTL         pass       18 boxes (8 tiles, 10 SRAMs), 368 s
Tile scan shift, placed netlist         pass       8 chains, 2,324 cycles, 5 s
Top four-state reset check, RTL         **fail**   ``apb_pslverr`` unknown after reset
======================================  =========  ==========================================

The equivalence runs hold ``scan_en`` at 0 and leave the scan outputs out of
both designs, because synthesis ties them and the placement stitches them.
The registers are not paired one to one. The proof holds for every power-up
state of the netlist, which must act like some state of the RTL. With two
clocks at the top, glitches and clock crossings are not checked. A proof that
ends without an answer counts as a failure. The top took 100 s on the RTL
before commits 0ec620d and 1033154 and 368 s after them, with 2.2 GB at its
peak::

  PASS equiv rast_tile 3_place.v: equivalent to the RTL in 92 s
  PASS equiv rast_top synth.v: equivalent to the RTL in 368 s

The scan chains were traced back from each ``scan_out[k]`` in the placed
netlist by ``scripts/scan_shift.py``, which writes the generated table
``scan_chains.svh`` (length and inversion of each chain) beside a copy of the
netlist with every cell mapped to its RVT model. Chain 0 holds 1,811 flops
and inverts, the others hold 1,812 and do not. All 14,495 flops are on a
chain. The testbench shifts an independent pseudo-random stream into each
chain with ``scan_en`` high and every functional input unknown (``clk_en``
among them), and checks at least 513 bits at every output after the chain
has filled.

Faults the checks found
-----------------------

The four-state check fails on the committed RTL. ``apb_pslverr`` is a
register without a reset in ``rast_regs_apb``, and it holds the value
from power-up until the first APB access. With the inputs idle it stays
unknown::

  xcheck: APB cycle 1 after reset: apb_pready 0 apb_pslverr x
  FAIL xcheck: 0 core and 551 APB cycles with an unknown control output

The core-side outputs were known at every one of the 4,000 cycles. A copy of
the RTL in which the APB reset clears ``apb_pslverr`` passes::

  PASS xcheck: control outputs known for 4000 core and 551 APB cycles after reset

Checks of the checks
--------------------

Each check was run once on a broken copy in its build folder, and failed.

==============================================  ==========================================
Broken copy                                     Outcome
==============================================  ==========================================
Chain 3 cut 716 flops before ``scan_out[3]``    FAIL, 842 wrong bits and 1,096 flops off
(``SI`` tied low)                               the chains
Passing RTL copy above, without the reset of    FAIL, ``pix_valid``, ``pix_first`` and
``entry_valid`` in ``rast_pixel_out``           ``pix_last`` unknown for all 4,000 cycles
Placed tile with one AND2 cell made an OR2      FAIL, no answer (exit 2) after 856 s
(``_10231_``)
==============================================  ==========================================

A broken netlist can take far longer than a good one, because the search
goes on until it finds a difference or gives up. The wrapper reports exit 2
as a failure::

  FAIL equiv rast_tile 3_place_or.v: exit 2 after 856 s: INCONCLUSIVE (exit 2): no-proof

The scan and reset checks fail with lines such as::

  ERROR: scan shift: the chains hold 13399 of 14495 scan flops
  ERROR: scan shift: chain 3 edge 716: scan_out 0, expected 1
  FAIL scan shift: 842 errors

Open and unchecked
------------------

* ``apb_pslverr`` needs a reset in ``rast_regs_apb`` before the reset check
  can pass.
* The equivalence of routed netlists (``EQUIV_STAGE=6_final``) and the top's
  placed netlist were not run, because neither was built from this RTL.
* A job that pairs registers one to one stayed without an answer on the tile
  (27,532 registers unpaired, exit 2), so the passing jobs leave the registers
  free.
* The top's scan chains, which run through the tiles, have no shift testbench
  yet.
