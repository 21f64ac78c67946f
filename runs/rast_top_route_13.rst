Top route runs 13 to 16: the top of release 1.1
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

The record run of sign-off on run 15 then failed its electrical check::

    fail port_buffers: 29 ports meet logic with no buffer or pad between: scan_out[0], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 24 more

In release 1.0.1 a route-stage buffer sat on every one of these nets. Now
29 ``scan_out`` nets ran from a tile's ``scan_out`` pin straight to the
port, and the others only had hold buffers. Run 16 ends each chain on a
buffer of its own (``BUFx4``), fixed through global placement in the row
nearest its pin, as the lockup latches are, and kept from repair. It
reached +14.1 ps at global route and +22.7 ps at the end.

==================================  =============  =========  =========  =========  =========
Figure                              Release 1.0.1  Run 13     Run 14     Run 15     Run 16
==================================  =============  =========  =========  =========  =========
Cells at global route (report)      101,772        80,943     80,085     80,004     79,349
Setup SS at global route, ps        +12.5          -59.1      -44.1      -38.5      +14.1
Hold FF at global route, ps         +5.9           0.0        +7.4       +6.9       +3.8
Global route overflow               5              2          4          4          1
Detailed route violations           0              not run    not run    0          0
Final setup SS / hold FF, ps        +15.1 / +6.6                         +15.9      +22.7
                                                                         / +6.3     / +5.7
Top's own cells (plan's count)      95,637                               73,707     73,052
Layout-added cells                  28,978                               9,339      8,700
==================================  =============  =========  =========  =========  =========

The route-stage design repair inserted 24 buffers in 24 nets in run 16,
against 18,830 in 17,265 nets in release 1.0.1 (run record layout buffers
1). Hold buffers rose from 2,296 to 2,917, 2.18% of the top's cell area,
and the top's SLVT share from 13.56% to 31.04% of its standard cells
(``make layout-checks``), under the 35% limit but close to it, as setup
repair swapped more cells once the long nets were no longer cut into
buffered pieces. Over the block the share is 16.73%.

Sign-off, flat timing and the IR drop of run 16 are in the record run of
release 1.1.
