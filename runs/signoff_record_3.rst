Sign-off record, run 3
======================

``runs/signoff.csv`` held the main figures of tile sign-off run 2 and top
sign-off run 2, both on layouts before tile route run 7. Release 1.0 could
not renew it, because ``--record`` is refused beside ``--release``. The
file is now renewed from the build of clean sign-off run 2 (commit
0c91213), with one record run a level on that build::

  signoff run signoff/rast_tile.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 4 --out build/signoff_record/rast_tile
  signoff run signoff/rast_top.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 6 --out build/signoff_record/rast_top

These eight checks give every figure that the file holds, and with
``--only`` the record renews the figures of the checks run. The other
checks of both levels passed on the same build in clean sign-off run 2.
The tile's run started at 15:15 UTC beside the top's release run and the
hand-off set, and took 69 min. The top's started at 16:02 and took 43 min.

Both ended as expected for a partial run, with every check run passing::

  SIGNOFF PARTIAL rast_tile (not signed off): 8 passed; not applicable: record; ...
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL rast_top (not signed off): 8 passed; not applicable: record; ...
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Eleven of the file's 35 figures changed, the rest were written again with
the same value.

The changes come from tile route run 7 and top route run 12, which came
after the sign-off runs 2. None was near the record check's 2% (for a
slack, 2% of the period, 13.8 ps), which is why the release runs passed
that check against the old file.

=============  ================  ============  ============
Level          Figure            Before        After
=============  ================  ============  ============
rast_tile      cell_area_um2     11197.9       11202.8
rast_tile      hold_slack_ns     0.004711      0.004671
rast_tile      power_mw          42.3116       42.2851
rast_tile      setup_slack_ns    0.022646      0.018642
rast_tile      wire_length_um    491036        491236
rast_top       cell_area_um2     12907.6       12909
rast_top       hold_slack_ns     0.006124      0.004908
rast_top       power_mw          418.487       418.463
rast_top       setup_slack_ns    0.01925       0.022814
rast_top       synth_cells       66861         66493
rast_top       wire_length_um    727481        736966
=============  ================  ============  ============

