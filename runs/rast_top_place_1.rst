rast_top placement, run 1
=========================

The top went from RTL to a placed database with scan flops at the slow
corner (SS, 0.63 V, 100 C), with ideal clocks, 5% derates and 20 ps of setup
uncertainty. The eight tiles are timed and placed by the views of the tile's
placement run 1 in ``build/rast_tile/views`` (ideal clocks). The flow and RTL
are those of commit 96c600a, exported with ``git archive`` because the working
tree held other engineers' edits, with ``build/`` pointing at the shared build
folder::

  make synth floorplan pdn place LEVEL=rast_top BUILD=build/rast_top/place_1
  DEF=build/rast_top/place_1/3_place.def openroad -exit -no_splash \
    scripts/check_top_floorplan.tcl

Results
-------

The floorplan check passes and every path that the floorplan sets meets, but
setup misses by 113.4 ps inside the feeders and by up to 8.7 ps on the splat
and pixel ports.

======================  ====================================================
Figure                  Value
======================  ====================================================
Synthesis               57,671 cells, 10,209 flops, no SLVT
Tile                    181.44 x 90.72 um
Die                     377.14 x 522.72 um, strip 120.15 um
Channels                9.96 um between the columns, 9.99 um between rows
Placed cells            78,723 with 2,061 taps and 4,214 end caps,
                        10,482 um2, 19,559 SLVT (24.8%)
Strip utilization       37.1% of the strip's rows
Global placement        final overflow 0.096, top 5% of routing 1.16 of
                        the target horizontally and 0.83 vertically
Worst setup slack       -113.4 ps (TNS -49.9 ns, 1,250 ends)
Worst hold slack        +29.2 ps, ideal clocks
Power grid              VDD and VSS each fully connected (check_power_grid)
======================  ====================================================

The floorplan check reports::

  ok: tile channels at most 10.0 um, columns straight, orientations R0 and MY
  ok: 2574 term and drain hops are straight
  ok: 5 SRAM pairs checked on the south edge
  ok: 519 pins checked for edge and layer
  ok: no signal above M7, supply straps on M7 to M9
  figures: strip rows 27491 um2 at 37.1%, core with macros 80.7%
  check_top_floorplan: PASS

On a copy of this DEF with ``u_tile_e1`` turned to R0, ``u_tile_e2`` moved
3 um up, one SRAM lifted 1 um and ``splat_valid`` moved to the south edge, the
check fails with 11 faults and exit code 1::

  FAULT: u_tile_e1 is R0, not MY
  FAULT: u_tile_w2 and u_tile_e2 are not side by side
  FAULT: channel under u_tile_e2 is 12.990 um
  FAULT: 858 of 2574 hops are not straight
  FAULT: u_front.u_list_buffer.u_bank0_sram2.u_macro is not flush with the south core edge (y 3.160)
  FAULT: pin splat_valid at (259.958 0.030) is not on the west edge of the strip
  check_top_floorplan: FAIL (11 faults)

Worst paths
-----------

The worst endpoints are the feeder lanes' partial products, such as
``u_front.u_feeder.u_lanes.g_lane[11].partial[69]`` at -113.4 ps. These paths
run through about 34 cells with loads under 10 fF, so the miss is logic
depth, which synthesis had already reported (clock missed by 298 ps by its
estimate). The port paths come next: ``splat_first`` to
``u_front.u_splat_input.tile_opened`` misses by 8.7 ps and ``pix_ready`` to
``u_back.tiles_in_back`` by 8.2 ps, because 310 ps and 275 ps outside the
block leave little for the logic behind those inputs.

The paths that the floorplan sets all meet:

=========================================  ==========
Path                                       Slack (ps)
=========================================  ==========
Feeder to column entry registers           +188.9
Entry registers to tile 0 ``term_in``      +349.8
Tile to tile (drain hop, worst)            +17.4
Tile 0 ``drain_out`` to the back           +93.8
SRAM inputs (``wd_in``, worst)             +48.3
SRAM outputs to the list buffer            +131.4
=========================================  ==========

Cause and fix
-------------

The first run with the tile's views (commit 2bcf03e) had no guides. The
column entry registers and the back's drain registers each sit between two
nets of two pins, so the placer was free to put them anywhere along the way.
The east entry registers landed 50 um west of the east column's term inputs,
and the west drain registers 90 um east of the west column's drain outputs,
so the drain hop into the back missed by 5.7 ps. Inclusive regions under tile
0's pins now hold these registers next to the pins they serve. The term
inputs span x 66 to 121 um in the west column and 256 to 312 um in the east,
and the drain outputs 125 to 149 um and 228 to 253 um.

That left the feeders 269 ps short. Repair may now use SLVT cells on late
paths, as in the tile, while synthesis still uses none. Last, the M5 and M6
straps were set to the tile's 5.4 um pitch, which halved the vias that
pdngen could not place at the SRAM edges. Its effect on timing is within the
spread that any change of the placement brings.

===============================  ==========  ==========  =================
Run                              WNS (ps)    TNS (ns)    Drain to back (ps)
===============================  ==========  ==========  =================
2bcf03e, no guides, no SLVT      -268.2      -255.7      -5.7
927d649, guides, no SLVT         -269.3      -250.6      +178.0
5510a3b, guides, SLVT            -94.5       -40.6       +213.0
96c600a, straps as in the tile   -113.4      -49.9       +93.8
===============================  ==========  ==========  =================

Open and unchecked
------------------

* Setup fails by 113.4 ps in the feeders, which needs an RTL change, and by
  under 9 ps on two port paths.
* 24.8% of the cells are SLVT. Their leakage against the idle power limit
  was not estimated.
* pdngen left 109 M4-to-M5 vias out where an M5 strap only grazes an SRAM's
  edge (PDN-0110). Every SRAM bar still connects through the other straps,
  and both nets pass check_power_grid.
  IR drop was not analysed.
* The top's scan chains are not stitched. The flow's stitcher cuts chains by
  location, while the top's 64 ``core_clk`` chains must each continue into a
  tile chain and chain 64 must hold the ``apb_clk`` flops.
* The tile's clock-to-output of about 470 ps includes its own tree, so the
  hop paths will change once the top's tree feeds the tiles early.
* An early sign-off run of both SDC files on the placed layout of commit
  927d649 (the SDC has not changed since), with a scratch configuration that
  names the tile's RTL as its model, passed lock, taps, constrained and
  exceptions. Its sdc check failed on the derate item: it
  takes the eight tiles for macros with a typical view only, although slow and
  fast views were given, and asks for 10% on them. The SDC derates only the
  SRAMs by 10%.
* Routing, the clock tree, hold repair and the shift mode were not run. Hold
  into the SRAMs (about 50 ps at every corner) is not repaired yet.
