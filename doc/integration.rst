Petworth-RAST integration notes
===============================

These notes are for the team that places ``rast_top`` in the SoC. The SoC
carries two copies, one for each eye. Each is a hard macro with its own
clock tree below ``core_clk`` and ``apb_clk``.

Hand-off views
--------------

==========================  =================================================
View                        Made by
==========================  =================================================
Tile LEF, GDS, netlist      ``make finish views LEVEL=rast_tile``
Tile Liberty, SS, TT, FF    the same, each corner in a session of its own
Top GDS, netlists, SPEF     ``make finish LEVEL=rast_top`` (not built yet)
Constraints                 ``constraints/rast_top.func.sdc`` and
                            ``constraints/rast_top.shift.sdc``
==========================  =================================================

The top is not routed yet, so its GDS, SPEF and final netlist are not part
of the current hand-off. The status table of the README says which figures
exist and from which run.

Clock balancing
---------------

Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the ``core_clk`` pin. A neighbour that drives
``splat_*`` or takes ``pix_*`` must therefore be clocked with the block's own
insertion delay, within the skew budget. The tile's tree measures 226 to
236 ps at SS and 144 to 154 ps at FF from its clock pin (tile route run 1).
The top's tree adds up to 300 ps above it by plan, for at most 650 ps in all.
The final figures for each corner come with the routed top.

Resets and idle
---------------

Both resets are synchronous and active low. ``core_rst_n`` must be held for
at least 48 ``core_clk`` cycles and 4 ``apb_clk`` cycles, and ``apb_rst_n``
for at least 8 ``apb_clk`` cycles, with the clocks running. Either can be
asserted alone. Between frames, with no screen tile queued and the APB bus
quiet, every functional clock gate closes. The SoC does not need to stop
``core_clk`` to reach the idle power figure.

Scan
----

The block has 65 chains on ``scan_in[64:0]`` and ``scan_out[64:0]``, with
``scan_en`` as the shift enable for both clocks. Shift runs at 100 MHz.
Chain k (0 to 63) starts at ``scan_in[k]`` on the south edge, runs through
180 or 181 of the top's flops, then through a lockup latch (open while
``core_clk`` is low) into chain ``k mod 8`` of tile ``k / 8`` (in the order
w0 to w3, e0 to e3), and leaves at ``scan_out[k]``. A chain is 1,991 to 1,993
flops long. Because a core chain ends inside its tile, ``scan_out[k]`` sits
on the west edge (tiles w0 to w3) or the east edge (e0 to e3) in the gap
under its tile. Chain 64 holds the 94 ``apb_clk`` flops, with both of its
ports on the south edge. The latch holds the last top bit through the high
phase of the clock, so skew between the top's tree and a tile's tree cannot
make a hold race in shift. Chain data inverts at every flop, and the shift
simulation checks every chain of both levels' final netlists.

Power
-----

The top's grid ends on M9 straps. Our IR-drop figure assumes a VDD and a VSS
bump every 50 um in each direction (implementation plan, Power grid and IR
drop), so the SoC's bump map over the block must be at least that dense.

As built, the top's grid runs 2 um VDD and VSS straps on M8 and M9, a pair
every 6 um (the widest strap the rules allow, at the spacing that wide
edges need), and 0.544 um pairs on M7 every 5.4 um, which cross each
tile's M6 supply straps. M8 and M9 carry no signals. Inside a tile, M5
pairs every 2.7 um and M6 pairs every 5.4 um feed the M1 and M2 rails.
The sign-off IR-drop figures, with each tile drawing its own run's power,
are in the README's table.
