Petworth-RAST integration notes
===============================

These notes are for the team that places ``rast_top`` in the SoC. The SoC
carries two copies, one for each eye. Each is a hard macro of 366.336 x
503.010 um with its own clock trees below ``core_clk`` and ``apb_clk``, and
holds eight routed ``rast_tile`` instances and ten SRAMs. These notes
describe release 1.1, whose two levels are signed off (clean sign-off run
3). Release 1.0.1 was 372.816 x 504.630 um with the same ports, pin edges,
clocks and scan, and its notes stand in its commit 0c91213.

Every measured figure that these notes rely on stands once, in the table at
the end, with the run that gave it. The text refers to its rows by name.

Pins
----

Signal pins are on M4 on the side edges and on M5 on the south edge. The
supplies are the M9 straps, 2 um wide, a VDD and VSS pair every 6 um. Nothing
of the block's own routing is above M7 except power.

============================================  ======  =====  ==============================
Pins                                          Edge    Layer  Position (um)
============================================  ======  =====  ==============================
``splat_*`` (148)                             west    M4     y = 88.2 to 102.3
``pix_*`` (148)                               east    M4     y = 88.2 to 118.4
``apb_*``, both clocks, both resets,          south   M5     x = 257.2 to 298.9
``scan_en``, ``scan_in[64:0]``,
``scan_out[64]``
``scan_out[8t+7:8t]``, tiles w0 to w3 (t = 0  west    M4     under each tile: y = 117 to
to 3)                                                        120, 212 to 215, 307 to 309,
                                                             402 to 405
``scan_out[8t+7:8t]``, tiles e0 to e3 (t = 4  east    M4     as on the west edge
to 7)
``VDD``, ``VSS``                              face    M9     pairs every 6.0 um
============================================  ======  =====  ==============================

The positions are pin centres in the final layout of clean sign-off run 3. The
splat and pixel pins sit just above the SRAMs of the south strip, near the
block's south corners. The tile's own pins are described in the
implementation plan, Floorplan.

Clock balancing
---------------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the clock pin. A neighbour that drives
``splat_*`` or takes ``pix_*`` must therefore be clocked with the block's
own insertion delay, within the port skew. That delay, at each corner, is
the row "Mean arrival at the registers" of the table. The rows above it give
the spread of the top's and the tiles' registers, and the last two clock
rows show that the whole block stays within its 650 ps of insertion and 120
ps of skew. The APB ports work the same way with the much shorter delay of
``apb_clk``.

The top's tree feeds each tile's clock pin early by the tile's own tree, so
the registers of both levels arrive together.

Resets and idle
---------------

Both resets are synchronous and active low, and either can be asserted
alone. Each enters a two-flop synchronizer in its own domain and is bounded
like an asynchronous input, so the SoC's reset tree need not be balanced to
the block's clock tree. The clocks must run during reset. When a clock may
stop outside reset, and how fast ``core_clk`` must run against ``apb_clk``,
is given under the port table of the interface specification.

===============  =========  ===============================================
Reset            Clock      Minimum length
===============  =========  ===============================================
``core_rst_n``   core_clk   48 ``core_clk`` cycles and 4 ``apb_clk`` cycles
``apb_rst_n``    apb_clk    8 ``apb_clk`` cycles
===============  =========  ===============================================

The core reset covers its synchronizer, three distribution stages, the
tile's input register, one cycle with every clock gate open, and the trip
of the core-in-reset flag to the APB side and back. What each reset clears
is in the specification, Resets.

Between frames, with no screen tile queued and the APB bus quiet, every
functional clock gate closes. The SoC does not need to stop ``core_clk`` to
reach the idle figure in the table.

Scan
----

The block has 65 chains on ``scan_in[64:0]`` and ``scan_out[64:0]``, with
``scan_en`` as the shift enable for both clocks. Shift runs at 100 MHz.
Chain k (0 to 63) starts at ``scan_in[k]`` on the south edge, runs through
the top's own ``core_clk`` flops, then through a lockup latch (open while
``core_clk`` is low) into chain ``k mod 8`` of tile ``k / 8`` (in the order
w0 to w3, e0 to e3), and leaves at ``scan_out[k]`` on the side edge under
that tile. Chain 64 holds the ``apb_clk`` flops, with both of its ports on
the south edge. The latch holds the last top bit through the high phase of
the clock, so skew between the top's tree and a tile's cannot make a hold
race in shift. Some chains invert their data and others do not, and the
shift check traced each one in the final netlists.

Power
-----

The top's grid ends on its M9 straps. Below them, M8 repeats the 2 um pairs
every 6 um, M7 has 0.544 um pairs every 5.4 um that cross each tile's M6
supply straps, and inside a tile M5 pairs every 2.7 um and M6 pairs every
5.4 um feed the M1 and M2 rails. M8 and M9 carry no signals.

The top's IR-drop figure assumes one VDD and one VSS bump every 50 um in
each direction, the VSS array offset by 25 um in both, each a 16 x 16 um pad
on M9 that feeds the three straps of its net under it. Over the die that is
70 VDD and 63 VSS pads. The SoC's bump map over the block must be at least
that dense, or the top's share of the drop must be checked again. The 3%
limit is shared out as 0.5% inside a tile and 2.5% on the top's grid, of
the 0.70 V nominal supply, and both levels' figures are in the table.

Full-load power is taken over the load window of the testbench's sustained
workload (one splat every four cycles) and idle power over the quiet window
that follows it. The idle-power check simulates that workload on the RTL,
gives the activity of every register output, clock gate pin and input port
to the final netlists of both levels, lets the timer propagate the rest, and
prices both windows at TT with the extracted parasitics of the top and the
eight tiles. Leakage is each cell's average over its states in the library,
the same in both windows. Because the timer spreads the activity through
the logic, the check's full-load figure is about 42% above sign-off's
netlist simulation (540.67 against 380.07 mW), so its idle share is the
lower of the two (1.03% here, 1.47% against sign-off's standard-cell
power). Sign-off's power is a different sum (each tile at its own
run's figure, the top's own cells and the SRAMs) and is listed apart.
Figures that include the SRAMs rest on their typical-only abstract and are
estimates.

Hand-off views
--------------

``make handoff`` gathers the set in ``build/handoff`` from the finished
layouts of one build, and ``make signoff`` ends with it. It never starts
the flow. The layouts are taken as they stand, and a missing one stops it.
``manifest.json`` lists every file with its size, sha256, level and the
stage that made it, the commit of the checkout and whether it was clean,
and the result of each check below.

==============================================  =============================================  ======================
File                                            Contents                                       Made by
==============================================  =============================================  ======================
``rast_tile/rast_tile.lef``                     tile abstract                                  views rule
``rast_tile/rast_tile_{ss,tt,ff}.lib``          tile timing model, one corner a session        views rule
``rast_tile/rast_tile.gds``                     tile layout with the cells' GDS                gds rule
``rast_tile/rast_tile.v``                       tile netlist                                   finish stage
``rast_tile/rast_tile_{ss,tt,ff}.spef``         tile parasitics                                hand-off extraction
``rast_top/rast_top.gds``                       top layout with the eight tile layouts         gds rule
``rast_top/rast_top.v``                         whole block, the tile's module then the top's  hand-off
``rast_top/rast_top_only.v``                    top netlist with the tiles as macros           finish stage
``rast_top/rast_top_{ss,tt,ff}.spef``           top parasitics, tiles as macros                hand-off extraction
``rast_top/rast_top.{func,shift}.{ss,ff}.sdc``  constraints of each mode and corner            hand-off
``rast_top/rast_top.lef``                       top abstract, for the SoC's floorplan          views rule
``rast_top/rast_top_{ss,tt,ff}.lib``            top timing model                               views rule
``rast_top/fakeram_256x128.lib``                SRAM timing, typical only                      copy of the platform's
==============================================  =============================================  ======================

The SRAM has a typical view only. Every figure on a path through it is an
estimate, at any corner.

Parasitics
~~~~~~~~~~

The SPEF files are extracted again from each level's final DEF by
OpenROAD, with the platform's extraction rules and via resistances, which
is how sign-off extracts them. The router's own extraction reads up to
14 ps off sign-off at the top's ports (hand-off run 1), so its files stay in
the build, and the top's timing model is written from the hand-off files.
The kit has one set of extraction rules, so the three corners' files are
the same.

Constraints
~~~~~~~~~~~

Our committed SDC takes every port budget from the mean clock arrival at
the block's registers, through a helper of our sign-off tool that the SoC
does not have. The hand-off files are written by ``write_sdc`` from the
routed top, one mode and corner a session, after that corner's parasitics
are read. Each budget then names the register whose clock arrives nearest
the mean (``-reference_pin``). At SS in the functional mode, for example,
the ``core_clk`` ports count from
``u_back.u_resolve.product_colour[71]$_DFF_P_/CLK`` and the APB ports from
``u_regs.u_apb.access_data[26]$_DFFE_PP_/CLK``.
The register can change between corners, so a file must be read with the
parasitics of its own corner.

The files are for timing the block from its netlist, with
``rast_top_only.v``, the tile's Liberty and the SPEF of the same corner.
In shift mode ``scan_en`` is not held at a constant. It is timed from the
port, with half the shift period outside like the other inputs, to the SE
pins of the scan flops, the clock gates and the tiles. The kit's clock gate
passes no rising edge in OpenSTA when its SE pin is held at 1, which would
leave most registers unclocked in shift.

A design that places ``rast_top`` as a macro times it by ``rast_top_*.lib``
instead. Its budgets then count from the ``core_clk`` and ``apb_clk`` pins,
and the insertion delay of the block's tree is inside the model's arcs.

Checks
~~~~~~

=============  =============================================================  =====================
Check          Pass when                                                      Report
=============  =============================================================  =====================
Top GDS        the ``rast_tile`` cell has shapes and is placed under the top  ``gds.rpt``
Whole netlist  ``rast_top.v`` links as ``rast_top`` in OpenSTA, with eight    ``netlist.rpt``
               tile instances that have the tile's netlist behind them
Constraints    in each mode at SS and FF, every port's worst setup and hold   ``constraints_*.rpt``
               slack in a plain OpenSTA session on the set alone is within
               1 ps of sign-off's
Top model      at SS and FF, each port group's worst setup and hold slack     ``macro_*.rpt``
               on the model is at most 5 ps better and 15 ps worse than on
               the routed top
=============  =============================================================  =====================

Sign-off reports one slack for every endpoint, with the start of its worst
path. A port's slack is the worst of those that end at it (outputs) or
start at it (inputs), and the constraint check compares exactly that
figure. Sign-off's run must be of the same top GDS, or the check fails.

The model check times both sides under the same port budgets, counted
from the clock pins. A model that reads better than the layout could hide a
miss in the SoC, so its optimism has the tighter bound. In release 1.1 the
model agrees with the layout within 2.3 ps in every port group except the
hold of the ``splat_*`` inputs, which reads 13.8 ps worse on the model at
SS, because the model merges the earliest data path of an input with the
latest clock of its registers (hand-off run 3). The model is characterized
on the hand-off parasitics. Written on the router's own, it had read
``splat_ready`` 5.1 ps better than the layout at SS and failed the check
(clean sign-off run 3). The TT model is built but not checked.

Measured figures
----------------

Clock figures are ``core_clk`` unless named otherwise. "Flow" figures come
from the final clock report of the level, "flat" figures from flat timing
over the top with all eight tiles' netlists and parasitics.

========================================  ============================================  ====================
Figure                                    Value                                         Run
========================================  ============================================  ====================
Tile tree, clock pin to the tile's        199.2 to 211.7 ps at SS, 123.7 to 135.5 ps    clean sign-off run 4,
registers (flow)                          at FF, 14,492 registers                       tile flow
Tile mean arrival (sign-off)              188.0 ps SS, 143.4 ps TT, 120.6 ps FF         clean sign-off run 4
Top tree, port to the top's registers     430.2 to 472.6 ps at SS, 279.2 to 322.5 ps    clean sign-off run 4,
(flow)                                    at FF, 11,558 sinks                           top flow
Top tree, port to tile and SRAM clock     247.9 to 444.3 ps at SS, 167.3 to 307.0 ps    clean sign-off run 4,
pins (flow)                               at FF                                         top flow
``apb_clk`` tree, port to registers       61.5 to 63.0 ps at SS, 37.5 to 40.1 ps at     clean sign-off run 4,
(flow)                                    FF, 94 registers                              top flow
Mean arrival at the registers, the port   ``core_clk`` 432.0 ps SS, 339.8 ps TT, 291.6  clean sign-off run 4
budgets' reference                        ps FF; ``apb_clk`` 57.4 ps SS, 43.2 ps TT,
                                          36.0 ps FF
Port skew of ``core_clk`` in functional   12.2 ps SS, 16.2 ps TT, 19.8 ps FF            clean sign-off run 4
mode (limit 34.5 ps)
Insertion to the latest register of the   473.6 ps SS, 322.5 ps FF, both modes          clean sign-off run 4,
block (flat, limit 650 ps)                                                              flat timing
Skew over the block's clock sinks (flat,  61.3 ps SS, 61.9 ps FF, both modes            clean sign-off run 4,
limit 120 ps)                                                                           flat timing
Scan chains of a tile                     8, of 1,811 or 1,812 flops, 14,492 in all     clean sign-off run 4,
                                                                                        scan shift check
Scan chains of the top                    65 chains, the longest of 1,993 flops,        clean sign-off run 4,
                                          127,578 flops in all                          scan shift check
Shift-mode setup slack of the top at      +3,246.5 ps SS, ``scan_en`` to a tile's pin   clean sign-off run 4
100 MHz
``scan_en`` in shift, every scan flop's   setup +3,214.6 ps SS, hold +17.7 ps FF        clean sign-off run 4,
SE pin (flat)                                                                           flat timing
Output setup at ``scan_out[7]``, the      +74.6 ps SS                                   clean sign-off run 4
worst output
Full-load power, standard cells at TT     540.67 mW, and 33.86 mW of SRAMs              clean sign-off run 4,
(own check)                                                                             idle power check
Idle power, standard cells at TT (limit   5.57 mW, 1.03% of full load                   clean sign-off run 4,
15%)                                                                                    idle power check
Sign-off power at TT, load window         tile 42.45 mW; top 414.30 mW with the tiles   clean sign-off run 4
                                          and SRAMs (estimate)
Static IR drop in a tile (limit 0.5%)     VDD 0.282% (1.98 mV), VSS 0.333% (2.33 mV)    clean sign-off run 4
Static IR drop on the top's grid (limit   VDD 1.721% (12.0 mV), VSS 2.016% (14.1 mV),   clean sign-off run 4
2.5%)                                     estimate
========================================  ============================================  ====================
