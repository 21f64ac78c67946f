Layout buffers 1: where the layout-added cells of release 1.0.1 come from
=========================================================================

The layouts of release 1.0.1 hold 7,198 layout-added cells in a tile
and 28,978 in the top (implementation plan, Size). We sorted every one of them
by class and by the net that it buffers, and matched each class to the router
call that placed it and to the limit that call was answering. Most of the
top's buffers answer no limit of the kit or of the requirements. The biggest
group is 16,808 buffers that the router's design repair added after global
routing. These are its cure for noise on nets that run into or over the
tiles and SRAMs, plus its own reserve and wire length rules. Together they
take 1,427 um2, 11% of the 12,909 um2 of cells placed at the
top when routing ended.

Method
------

``scripts/buffer_classes.py`` reads a final netlist and the cell LEF files.
It takes the class from the instance name, using the same expression as
``scripts/count_units.py``. For the net kind, it follows each cell back
through buffers and inverters to the original driver, and forward through
later layout-added cells to the final loads. The driver and the loads are
then named by register, port or macro pin. A plain gate is named by the
register it feeds. The first rule that fits picks the kind. At the tile the
order is clock tree, scan chain (lockup latches, or loads that are all scan
inputs), ``scan_en``, reset, clock enable, term bus, drain bus, lane logic,
other. At the top it is clock tree, scan chain, ``scan_en``, resets, clock
enables, scan chain again for all-scan loads, SRAM pins, term bus, drain bus,
ports, and strip logic by the unit whose registers the net feeds. The script
exits with 1 in three cases: a cell is named like a layout-added cell but
has no known class, the rows do not add up, or the total differs from
``--expect``::

    L=$FLOW_HOME/platforms/asap7/lef
    python3 scripts/buffer_classes.py build/rast_top/6_final.v rast_top \
        $L/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $L/fakeram_256x128.lef \
        build/rast_tile/views/rast_tile.lef --expect 28978
    python3 scripts/buffer_classes.py build/rast_tile/6_final.v rast_tile \
        $L/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef --expect 7198

Both runs on the release 1.0.1 build exit 0. We made a copy of the top's
netlist with ``load_slew12828`` renamed to ``patch12828``, and the script
stopped on it with exit 1::

    buffer_classes: 1 cell(s) named like layout-added cells of no known class: patch12828 (BUFx2_ASAP7_75t_SL)

It also exits 1 with ``--expect 7199`` at the tile, and when the macro LEF
files are missing at the top. Cells that the router's setup repair rebuilt
(1,366 at the top) and the top's 419 tie cells are not buffers. The script
lists them apart, as the plan's count does.

The router numbers its added cells with one serial that runs through the
whole flow. So the serial ranges in each stage's DEF tell which call placed
each cell, even where two calls share a prefix.

By class
--------

Release 1.0.1 build, final netlists. Areas are LEF width times height.

=====  ===========  ======  =======  ==========================================  ========================
Level  Class        Cells   um2      Placed by                                   Answers
=====  ===========  ======  =======  ==========================================  ========================
tile   rebuffer     2,884   240.5    design repair inside timed global           kit limits (1)
                                     placement
tile   rebuffer     251     20.5     setup repair, placement                     SDC period
tile   hold         1,750   140.3    hold repair, clock tree stage               SDC hold, 5 ps margin
tile   hold         864     64.0     hold repair, routing stage                  SDC hold, 5 ps margin
tile   clock        567     130.2    clock tree                                  tree skew bound
tile   port in/out  880     88.6     port buffers, clock tree stage              flow rule (2)
tile   load slew    2       0.1      design repair, placement                    router's reserve
top    load slew    16,808  1,427.4  design repair after global route            none (3)
top    load slew    77      7.6      design repair, placement                    router's reserve, some
                                                                                 slew violations (4)
top    rebuffer     6,946   579.0    design repair inside timed global           kit limits (1)
                                     placement
top    rebuffer     929     77.7     setup repair: placement 847, clock tree     SDC period
                                     13, routing 69
top    hold         2,296   193.4    hold repair: clock tree stage 1,019,        SDC hold, 5 ps margin
                                     routing 1,276, ECO 1
top    max length   739     124.8    design repair after global route            router's wire length
top    max length   30      2.6      design repair, placement                    router's wire length
top    clock        707     135.0    clock tree                                  tree skew bound
top    port in/out  382     33.4     port buffers, placement                     flow rule (2)
top    lockup       64      14.0     scan stitching                              scan shift hold
=====  ===========  ======  =======  ==========================================  ========================

(1) Not measured one by one. That repair fixes slew, capacitance and fanout,
and its buffers form trees on the wide fanouts (``scan_en`` alone takes 731
in a tile and 899 at the top). No DEF is kept from before it, so we could not
check how many of these nets broke a limit.

(2) The flow buffers every port on purpose, so that each port meets one
strong cell (the level settings give the reasons). No limit asks for this.

(3) The router's log for that call counts one slew violation. It also counts
1,018 nets short of its own routing reserve, 1,190 wires longer than its own
length rule, and 18,325 nets into or over blocks for its noise cure. The same
call at the tile, which has no blocks, added nothing.

(4) At placement the same repair counted 15 slew violations on its
estimate, 59 nets short of its reserve, 125 long wires and 14 nets for the
noise cure. 119 load slew buffers were placed there, and 77 of them are
left.

By net kind
-----------

Tile:

============  ========  =====  =====  ==========  ===========  =========  =====  =====
Net kind      rebuffer  hold   clock  port input  port output  load slew  Cells  um2
============  ========  =====  =====  ==========  ===========  =========  =====  =====
scan chain          76  1,820                  8            8             1,912  138.3
term bus           567    555                292          292          2  1,708  152.4
lane logic       1,526                                                    1,526  118.7
scan_en            731      1                  1                            733   78.3
clock tree                       567                                        567  130.2
drain bus           34    224                137          137               532   48.9
other              175      9                  3                            187   14.8
clock enable        21      3                  1                             25    2.2
reset                5      2                  1                              8    0.6
Total            3,135  2,614    567         443          437          2  7,198  684.2
============  ========  =====  =====  ==========  ===========  =========  =====  =====

"Other" is the tile's own weight and slot logic (``splat_weight``,
``lane_weight_*``, ``column_slot``) and the drain read select
(``read_lane``, ``word_*``). 70% of the hold buffers sit on scan paths, whose
loads are scan inputs alone.

Top:

=============================  =========  ========  =====  ==========  =====  =====  ======  ======  =======
Net kind                       load slew  rebuffer  hold   max length  clock  ports  lockup  Cells   um2
=============================  =========  ========  =====  ==========  =====  =====  ======  ======  =======
strip logic, feeders           7,212      2,130     23     2                                  9,367   748.0
strip logic, resolve           3,206      1,215     3                                         4,424   339.0
SRAM pins                      1,591      1,564     452    760                                4,367   476.5
term bus                       1,768      873       12                                        2,653   218.5
scan_en                        1,056      899       7                                         1,962   186.5
scan chain                     539        231       682    7                          64      1,523   145.7
drain bus                      331        166       569                                       1,066   94.3
clock tree                                                             707                    707     135.0
ports                          43         24        177                       380             624     54.4
strip logic, list buffer       381        184       46                                        611     51.9
strip logic, pixel output      275        210       78                                        563     47.4
strip logic, splat input       66         66        229                                       361     32.3
strip logic, registers         197        115       3                                         315     26.6
strip logic, back, other       124        88                                                  212     16.8
resets                         53         74        15                        2               144     14.3
strip logic, top level and     28         27                                                  55      5.8
front, other
clock enables                  15         9                                                   24      1.9
Total                          16,885     7,875     2,296  769         707    382    64      28,978  2,594.8
=============================  =========  ========  =====  ==========  =====  =====  ======  ======  =======

The units are those of the plan's Size table by unit. "Back, other" joins
``u_back`` and the resolve SRAM wrappers (``u_back.g_buffer``), and the row
below it joins the top's own cells and ``u_front``. The feeders and resolve
hold 62% of the load slew buffers.

Load slew buffers against the limits
------------------------------------

To see whether the 16,808 route-stage buffers were needed, we timed the
clock tree layout (``4_cts.def``, which has none of them) in OpenROAD. We
used the slow corner libraries, the flow's SDC and wires estimated from the
placement::

    LEVEL=rast_top DEF=.../rast_top/4_cts.def OUT=build/limits/rast_top_4_cts_placement \
        TILE_VIEWS=.../rast_tile/views THREADS=1 \
        openroad -exit -no_splash -threads 1 scripts/limit_check.tcl

``report_check_types -max_slew -max_capacitance -max_fanout -violators``
gave an empty report on those wires, so no pin breaks a limit. The worst
slew is 243.6 ps against 320 ps (``scan_lockup_17/D``), and the worst
capacitance is 9.0 fF against 23.0 fF. We then ran it again with
``GLOBAL_ROUTE=1``, which routes the layout globally in OpenROAD first
(``-allow_congestion``, without the flow's layer adjustments). Then 88 pins
break the slew limit, up to 1,125 ps. Most of them are clock tree inputs,
lockup latches and the long nets to the tiles, which the route-stage repair
does not buffer anyway. For each of the 16,808 buffers we went back to the
nearest driver that the clock tree layout already had, and looked that net
up in both reports:

====================================  ==================  ==================
Driver's net in the clock tree        Placement wires     Global route wires
layout
====================================  ==================  ==================
over a slew or capacitance limit      0                   29
less than 30% of the limit in hand    0                   20
among the 3,000 worst pins, 30% or    2,543               2,595
more in hand
all others                            14,265              14,164
====================================  ==================  ==================

At most 29 of the 16,808 buffers (0.2%) mend a kit limit. The router
itself counted a single slew violation on its own global routes before the
repair, and sign-off's slew and capacitance checks passed with the buffers
in place. OpenROAD's global route is not the router's, and its clock nets
come out far slower, so the right-hand column is an upper bound.

Classes that answer no limit
----------------------------

These classes answer no limit of the kit (Liberty max_transition 320 ps,
max_capacitance by cell) and no limit of the SDC or the requirements:

* the top's 16,808 route-stage load slew buffers, apart from at most 29 on
  nets that break a limit on OpenROAD's global routes, since the noise cure
  answers no check that sign-off makes;
* the 769 max length buffers, since the flow sets no wire length;
* the tile's 2 placement-stage load slew buffers, and those of the top's 77
  that keep the router's own reserve rather than mend one of its 15 slew
  violations;
* the port buffers (880 in a tile, 382 at the top), which follow a rule the
  flow chose for itself.

Hold buffers answer the SDC's hold checks. The lockup latches answer scan
shift hold between the top's chains and the tiles'. The clock buffers answer
the tree's skew bound, which serves the requirements' skew and insertion
targets.

What release 1.1 changed
------------------------

Each class that answered no limit was taken out at its cause:

* The router's crosstalk cures are turned off for every stage of both
  levels. At the top this also ends the long-wire buffers, which the
  repair placed under the same rules. The route-stage design repair of the
  top then inserted 24 buffers in 24 nets (top route run 16) instead of
  18,830 in 17,265.
* Timed placement of the tile keeps no buffers of its own repair. The
  design repair after legal placement now buffers the nets that break a
  limit of the kit on the placed netlist, and found 311 slew and 11
  capacitance violations there. At the top the same change made the feeder
  decode paths miss by 59 ps at global route (top route run 13), so the
  top keeps that repair.
* The top's scan chains start at the flop nearest their ``scan_in`` pin,
  and a long port net became a path between flops (top route run 14).
* Each top chain ends on a buffer of its own at its ``scan_out`` pin. The
  route-stage buffers had put a cell on every such net before, and without
  them 29 ``scan_out`` ports met a tile pin directly, which sign-off's
  electrical check refuses (top route run 15). These 65 buffers count as
  port buffers.

The port buffers stay, for the reasons that the level settings give: the
tile's outputs drive the hop wires and its timing views with one strong
cell. Hold buffers rose at the top (2,917 against 2,296), because nets
that were cut into short buffered pieces before are now single wires with
less delay. They stay at 2.18% of the top's cell area.

Final netlists of tile route run 10 and top route run 16:

=====  ===========  =================  =================
Level  Class        Release 1.0.1      Release 1.1
=====  ===========  =================  =================
tile   rebuffer     3,135 (261.0 um2)  1,253 (96.3 um2)
tile   hold         2,614 (204.3)      2,409 (183.9)
tile   load slew    2 (0.1)            1,050 (143.0)
tile   clock        567 (130.2)        563 (129.1)
tile   ports        880 (88.6)         880 (89.0)
tile   all          7,198 (684.2)      6,155 (641.3)
top    load slew    16,885 (1,435.0)   100 (9.9)
top    max length   769 (127.4)        0
top    rebuffer     7,875 (656.7)      4,546 (371.6)
top    hold         2,296 (193.4)      2,917 (245.1)
top    clock        707 (135.0)        626 (111.5)
top    ports        382 (33.4)         447 (40.1)
top    lockup       64 (14.0)          64 (14.0)
top    all          28,978 (2,594.8)   8,700 (792.1)
=====  ===========  =================  =================

Open
----

* The nets behind the router's single slew violation were not identified,
  and OpenROAD's global route disagrees with the router's (88 pins against
  one net). Reading the router's own global routes into OpenROAD would
  settle which of the 29 buffers are needed.
* We did not measure whether the placement repair's rebuffer trees answer a
  real limit.
* The placement repair of the top's rebuffer trees was kept as it is, and
  which of its 4,546 cells answer a limit of the kit was not measured.
