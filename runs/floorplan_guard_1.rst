Floorplan guard 1: tile heights that the top refuses
====================================================

The top stacks four tiles on a pitch of the tile height plus 10 um, rounded
down to 8.64 um, with tile 0 at 1.35 um into that step. Design review DR11
and DR12 found two ways for a smaller tile to break this: a channel too
narrow for rows and the ``scan_out`` pins, and an M4 or M6 track just
outside a tile edge. ``flow/tile_pitch.tcl`` holds the rule, and both
floorplans use it: the tile's steps its rows up past such heights, and the
top's stops with an error.

We ran the top floorplan stage on the release 1.1 top netlist with two
stand-in tile abstracts, the 1.1 tile's LEF with only its size changed, to
see the guard stop::

    rast_top floorplan: tile height 84.780 um, pitch 86.40 um, channel 1.62 um; south M4 42 nm south M6 54 nm north M4 42 nm north M6 30 nm
    Error: floorplan.tcl, 6 rast_top floorplan: the tile height of 84.78 um does not fit the tile rows: channel 1.62 um outside 4.77 to 10.00 um

    rast_top floorplan: tile height 85.320 um, pitch 95.04 um, channel 9.72 um; south M4 42 nm south M6 54 nm north M4 30 nm north M6 2 nm
    Error: floorplan.tcl, 6 rast_top floorplan: the tile height of 85.32 um does not fit the tile rows: M6 track 2 nm outside the north edge

Both stopped with exit 1. The real 1.1 tile (88.02 um) passes, with 10
rows and a 3.02 um pin gap in each channel (top route run 15).

``make tile-pitch`` checks the rule on five heights: 89.64 and 85.86 um
taken, 84.78, 85.32 and 86.40 um refused, each with its reason. With the
84.78 um case changed to expect acceptance, it fails::

    WRONG 306 rows: tile height 84.780 um, pitch 86.40 um, channel 1.62 um; ... -> rejected, channel 1.62 um outside 4.77 to 10.00 um
    FAIL tile-pitch: 1 of 5 cases

The lower channel bound of 4.77 um is two 2 um halos and eight M4 pins at
two tracks each. It is a little above the plan's "about 4.5 um", which
left no room for the pins between the halos.
