Top route runs 13 to 15: the top of release 1.1
===============================================

These runs build the top on the release 1.1 tile (176.04 x 88.02 um), with
the router's crosstalk cures off. The floorplan takes the tile's height and
reports::

    rast_top floorplan: tile height 88.020 um, pitch 95.04 um, channel 7.02 um; south M4 42 nm south M6 54 nm north M4 18 nm north M6 54 nm
    rast_top floorplan: channel 1, 7.02 um, 10 rows, scan_out pin gap 3.02 um
    rast_top floorplan: die 366.336 x 503.010 um, tiles 176.040 x 88.020 um, strip 120.15 um

Run 13 also left the netlist alone in timed placement, as the tile does.
Global routing then read -59.1 ps at SS. The worst path runs from the
feeder's ``select_macro[0]`` through a long select net into
``u_decode.decode_mantissa_c[5]``, 80 ps of skew against it. Without the
placement's own buffering, repair on global routes could not recover it.
A trial of the same settings on the 1.0.1 tile had ended at +0.7 ps, so
the top keeps that buffering from run 14 on. With it, a trial on the
1.0.1 tile reached +11.3 ps and routed clean.

Run 14 missed by 44.1 ps on ``scan_in[0]`` into the first flop of its
chain, ``u_decode.square_b_dyc[26]``. The ``scan_in`` pins sit together on
the south edge between the SRAM groups, and the western chains start up
to 250 um away. A port path has half the period in the functional mode.
The stitching now starts each chain at the core flop nearest its
``scan_in`` pin, so the long wire is a path between flops with the whole
period.

Run 15 read -38.5 ps at global route on ``scan_out[45]``, from tile e1's
``scan_out[5]`` through two hold buffers to the die edge, 150 um along the
channel. The flow would not start detailed routing from a miss of more
than 25 ps. The same checkpoint was routed outside the flow as a trial:
after detailed routing the extracted slack was +2.5 ps, and the ECO stage
raised it to +15.6 ps. The top's limit for starting detailed routing is
now 40 ps, and run 15 was rebuilt through the flow to the same figures.

==================================  =============  =========  =========  =========
Figure                              Release 1.0.1  Run 13     Run 14     Run 15
==================================  =============  =========  =========  =========
Cells at global route (report)      101,772        80,943     80,085     80,004
Setup SS at global route, ps        +12.5          -59.1      -44.1      -38.5
Hold FF at global route, ps         +5.9           0.0        +7.4       +6.9
Global route overflow               5              2          4          4
Detailed route violations           0              not run    not run    0
Final setup SS / hold FF, ps        +15.1 / +6.6                         +15.9 / +6.3
Top's own cells (plan's count)      95,637                               73,707
Layout-added cells                  28,978                               9,339
==================================  =============  =========  =========  =========

The route-stage design repair inserted 32 buffers in 32 nets in run 15,
against 18,830 in 17,265 nets in release 1.0.1 (run record layout buffers
1). Hold buffers rose from 2,296 to 3,469, 2.58% of the top's cell area.

Not checked here: sign-off, flat timing and the IR drop of run 15, which
the record runs of release 1.1 cover.
