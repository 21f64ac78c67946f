rast_top clock tree and routing, runs 1 to 7
============================================

These runs took the top from its placement to a routed, finished layout
for the first time, on the tile of route run 4 and then on the final tile
(commit 728bae7, the lanes' packed arrays; run 7 and its ECO on 6daa685). Each run is the chain::

  make finish gds LEVEL=rast_top THREADS=10

and each stopped where the table says. Every change below came from the
failing paths or the congestion report of the run before it.

==========  ==========================  ====================================================
Run         Stopped at                  Finding and fix
==========  ==========================  ====================================================
1           clock tree, -196.3 ps       Reset bounds ignored the clock latency although the
                                        ports' outside delay counts from the mean arrival
                                        (-171.5 ps into the reset synchronizer): the bound
                                        now keeps it. The feeder's gated branch came out
                                        56 ps early against the free branches.
2           global route, -203.8 ps,    ``scan_en`` reached the tiles' root clock gates late
            8 edges over                at the functional budget: the flow SDC leaves out
                                        setup from ``scan_en``.
3           global route, -247.4 ps     With the chains stitched, ``scan_out`` pins on the
                                        south edge were up to 500 um from the chain ends in
                                        the tiles, and the lockup latches sat in the strip:
                                        the pins moved to the side edges under their tiles
                                        and the latches under the tiles' ``scan_in`` pins.
4           global route, 74 edges      The tree builder's imbalance and the feeder sums
            over                        were met (0.0 ps after the tree) with the top's
                                        synthesis at high effort and the tree evened out
                                        after it is built. The list buffer's 20 um pin
                                        channels overflowed at their foot: 30 um now.
5           global route, -52.1 ps      SI setup at the functional period, from the south
                                        edge's ``scan_in`` pins: left out of the flow SDC
                                        (SI is read only in shift, at 10 ns).
6           detailed route, 40          All at tile w2's south edge, where an M6 track ran
            violations                  2 nm clear of the tile and an M4 track 6 nm inside
                                        it. Tiles now sit on the 8.64 um step of rows and
                                        tracks, at tile w0's phase, with 5.4 um channels.
7           finished, -0.9 ps           Routed with 0 violations; ``scan_out[39]`` is
                                        0.9 ps short, see below.
==========  ==========================  ====================================================

Results of run 7
----------------

==============================  =============================================
Figure                          Value
==============================  =============================================
Die                             372.816 x 504.630 um (188,134.8 um2)
Synthesized cells               64,400 (high effort)
Placed cells, final             98,961, SLVT 19.37% of standard cells
Hold buffers                    3,716, 2.38% of standard-cell area
Worst setup slack at SS         -0.9 ps (``scan_out[39]``), TNS -0.9 ps
Worst hold slack at FF          +6.4 ps
Worst setup slack at FF         +143.8 ps
Worst hold slack at SS          +17.2 ps
Global route overflow           3 edges, one track each, all with free tracks
Router violations               0 after detailed routing and after the ECO
Register insertion at SS        382 to 437 ps (54.7 ps spread) on the top
Tile clock pins at SS           228 ps and later, each early by the tile's tree
==============================  =============================================

Figures are the flow's, at SS and FF on extracted wires, with the scan
paths timed for hold and the SI setup left out. The last miss is the path
from tile e0's chain 7 to its output on the east edge: the tile's clock to
output (382 ps from its clock pin, including the tile's tree) and 148 um of
wire in three BUFx12f stages, which repair could not shorten. It is listed
in ``signoff/pending`` as ``rast_top_flow_setup``.

Open
----

The top's figures of flat timing across the tiles, idle power and IR drop
come from the project's checks and the sign-off runs, recorded apart.

Run 8
-----

The first sign-off of run 7 found two splat inputs without their port
buffer, which repair had removed, and ``scan_in`` to SI paths 440.7 ps
short at SS, because the flow had left SI setup out while sign-off times
it in functional mode. Run 8 (56f4f1f) keeps the port buffers through
repair and times SI setup again. It finished with setup +6.8 ps at SS, hold
+6.8 ps at FF, 0 router violations (global route overflow 3, all at the
SRAM corner), 101,241 cells, SLVT 13.27% and hold buffers 2.30% of the
standard-cell area. Its register insertion at SS runs from 392.8 to 442.2
ps. CI on a clean clone of 3a6d2f8 repeated these figures exactly, and the
``rast_top_flow_setup`` row left ``signoff/pending``.
