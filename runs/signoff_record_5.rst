Sign-off record, run 5: the 1.1 layouts with the power stage
============================================================

The power stage (run record power stage 1) changed both layouts after
sign-off record 4, so both were signed off again with whole record runs,
one a level, on the build of tile route run 11 and top route run 17 (commit
00d63f8)::

  signoff run signoff/rast_tile.toml -j 7 --out build/signoff/rast_tile --record
  signoff run signoff/rast_top.toml -j 10 --out build/signoff/rast_top --record

The tile's run started at 01:29 UTC and took 61 min 25 s, beside the top's
flow. The top's started at 02:39, once the tile's had passed, and took
62 min 25 s, beside the project's own checks on the same layouts. Both
ended in SIGNOFF PASS::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

They renewed ``runs/signoff.csv``. They are not the release run, which is
a clean ``make signoff`` with the release bars.

The layouts repeat. The landing checks of commit 6dfcb5a, run from a fresh
clone with an empty ``build/`` (tile with 8 threads, top with 10), gave
final DEF files and tile timing views equal byte for byte to those signed
off here, in 61 min for all of ``make -j2 ci``. The top's power stage with
4 threads, as ``make signoff`` builds the top, wrote the same
``5_2_power.def`` as with 8.

Worst slack
-----------

In ps, from the sign-off reports, functional mode.

==========  =====  ======  =============  ========  ========
Level       Check  Corner  Release 1.0.1  Record 4  Record 5
==========  =====  ======  =============  ========  ========
rast_tile   setup  SS      +18.6          +19.4     +16.2
rast_tile   setup  TT      +139.8         +133.1    +133.5
rast_tile   setup  FF      +180.6         +184.9    +183.3
rast_tile   hold   SS      +17.3          +17.9     +20.1
rast_tile   hold   TT      +10.4          +10.2     +11.5
rast_tile   hold   FF      +4.7           +5.5      +5.5
rast_top    setup  SS      +22.8          +32.2     +13.9
rast_top    setup  TT      +109.7         +127.7    +93.3
rast_top    setup  FF      +143.5         +165.3    +134.8
rast_top    hold   SS      +17.7          +17.2     +21.3
rast_top    hold   TT      +9.6           +8.9      +9.8
rast_top    hold   FF      +4.9           +4.9      +6.1
==========  =====  ======  =============  ========  ========

The tile's worst setup path runs inside lane 3 (``alpha_blue[1]`` to
``addend_b[22]``), and its worst hold is a scan input in lane 4. The top's
worst setup path ends on the lockup latch ``scan_lockup_60`` from an east
term entry register, and its worst hold is ``apb_pwdata[21]`` into the
APB register block. Scan shift setup at SS is +4,481.3 ps at the top. The
worst output of the top is ``scan_out[7]`` at +74.6 ps (SS), and the port
skew of ``core_clk`` is 12.2 ps at SS and 19.8 ps at FF (limit 34.5 ps).

Figures
-------

================  ==================  =============  =============  =============
Level             Figure              1.0.1          Record 4       Record 5
================  ==================  =============  =============  =============
rast_tile         synth_cells         63,522         58,064         58,064
rast_tile         cell_area_um2       11,202.8       10,787.8       10,787.8
rast_tile         die_area_um2        16,070.7       15,495.0       15,495.0
rast_tile         wire_length_um      491,236        518,763        518,763
rast_tile         power_mw            42.29          43.13          42.45
rast_top          synth_cells         66,493         64,643         64,643
rast_top          cell_area_um2       12,909.0       11,046.6       11,045.7
rast_top          die_area_um2        188,134        184,271        184,271
rast_top          wire_length_um      736,966        715,336        720,486
rast_top          power_mw            418.46         421.36         414.30
================  ==================  =============  =============  =============

The top's power counts each tile with the 42.45 mW of its own run, its own
standard cells (40.50 mW, against 42.07 in record 4 and 46.15 in 1.0.1)
and the SRAMs (34.24 mW). Without the SRAMs the block's standard cells
draw 380.07 mW against 384.4 in release 1.0.1, 1.1% less. A tile alone
still draws 0.16 mW (0.4%) more than in 1.0.1: the stage took its
internal power from 25.71 to 25.16 mW and its leakage from 0.177 to
0.110 mW, but its switching power, 17.17 mW against 16.38, follows the
longer wire of the flat lanes.

Other checks
------------

=======================  ==================================  ==================================
Check                    rast_tile                           rast_top
=======================  ==================================  ==================================
Mutants                  30 of 30, 19 of 20 (survivor 99)    30 of 30, 17 of 20 (99, 101, 110)
Coverage                 100% lines and branches             100% lines and branches
IR drop, VDD / VSS       0.282% / 0.333% (limit 0.5%)        1.721% / 2.016% (limit 2.5%)
DRC, LVS, routing        pass                                pass
=======================  ==================================  ==================================

The survivors are those of release 1.0.1, and each is answered as the test
plan's Mutants section says. The IR drops add to 2.00% on VDD and 2.35% on
VSS against the 3% of the requirements.
