Sign-off record, run 4: the layouts of release 1.1
=================================================

The release bars of ``make signoff`` hold the main figures within 2% of
``runs/signoff.csv``, and release 1.1 moves several of them by more than
that (design review DR13). So the 1.1 layouts were first signed off with
whole record runs, one a level, on the build of tile route run 10 and top
route run 16::

  signoff run signoff/rast_tile.toml -j 8 --out build/signoff/rast_tile --record
  signoff run signoff/rast_top.toml -j 10 --out build/signoff/rast_top --record

The tile's run started at 19:12 UTC and took 4,172 s. The top's started at
21:05, once the tile's had passed, and took 4,066 s. Both ran beside the
project's own checks on the same layouts. Both ended in SIGNOFF PASS::

  SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  N/A   record       18 figures were written to runs/signoff.csv, not compared

They are not the release run: that is a clean ``make signoff`` with the
release bars, which has not run on these layouts yet. The layouts do not
depend on the thread count. The tile built with 8 threads and the top
built with 4, as ``make signoff`` builds them, gave final DEF files equal
byte for byte to those signed off here (tile with 6, top with 8).

A first record run of the top, on top route run 15, was stopped after its
electrical check failed on 29 ``scan_out`` ports with no buffer (top route
record). Its other checks up to that point passed.

Worst slack
-----------

In ps, from the sign-off reports. The release 1.0.1 figures are those of
clean sign-off run 2.

==========  =====  ======  ======================  ======================
Level       Check  Corner  Release 1.0.1           Release 1.1
==========  =====  ======  ======================  ======================
rast_tile   setup  SS      +18.6                   +19.4
rast_tile   setup  TT      +139.8                  +133.1
rast_tile   setup  FF      +180.6                  +184.9
rast_tile   hold   SS      +17.3                   +17.9
rast_tile   hold   TT      +10.4                   +10.2
rast_tile   hold   FF      +4.7                    +5.5
rast_top    setup  SS      +22.8                   +32.2
rast_top    setup  TT      +109.7                  +127.7
rast_top    setup  FF      +143.5                  +165.3
rast_top    hold   SS      +17.7                   +17.2
rast_top    hold   TT      +9.6                    +8.9
rast_top    hold   FF      +4.9                    +4.9
==========  =====  ======  ======================  ======================

These are the functional mode. Scan shift setup at SS is +4,685.7 ps in
the tile and +4,511.0 ps at the top, and its hold equals the functional
hold.

Figures
-------

================  ==================  =============  =============
Level             Figure              1.0.1          1.1
================  ==================  =============  =============
rast_tile         synth_cells         63,522         58,064
rast_tile         cell_area_um2       11,202.8       10,787.8
rast_tile         die_area_um2        16,070.7       15,495.0
rast_tile         wire_length_um      491,236        518,763
rast_tile         power_mw            42.29          43.13
rast_top          synth_cells         66,493         64,643
rast_top          cell_area_um2       12,909.0       11,046.6
rast_top          die_area_um2        188,134        184,271
rast_top          wire_length_um      736,966        715,336
rast_top          power_mw            418.46         421.36
================  ==================  =============  =============

The other figures of the file (bench windows, period, timed endpoints,
exceptions) did not change.

Power is higher. The top's figure counts each tile with its own run's
power, its own standard cells and the SRAMs. The top's own standard cells
fell from 46.15 to 42.07 mW, but each tile rose from 42.29 to 43.13 mW, and
eight tiles outweigh the top. In the tile, switching power rose from 16.38
to 17.24 mW, internal power stayed at 25.7 mW, and the wire is 5.6% longer:
with the lanes flat, logic that several lanes share is placed between
their columns (run record tile lanes 1). The 1.1 target of lower
standard-cell power is therefore missed in sign-off's power check, by
2.7 mW over the block (387.1 against 384.4 mW without the SRAMs). The
project's idle-power check, which times the whole block in one session on
the same workload window, reads 551.1 mW of standard cells at full load
against 605.1 mW in release 1.0.1 (idle power run 5). The two checks
count the tiles differently: sign-off takes each tile's power from the
tile's own run, while the idle-power check times the eight tile netlists
in place with the top's activity.

Other checks
------------

=======================  ==================================  ==================================
Check                    rast_tile                           rast_top
=======================  ==================================  ==================================
Mutants                  30 of 30, 19 of 20 (survivor 99)    30 of 30, 17 of 20 (99, 101, 110;
                                                             107 proved equivalent)
Coverage                 100% lines and branches             100% of 987 lines, 332 branches
IR drop, VDD / VSS       0.283% / 0.335% (limit 0.5%)        1.748% / 2.048% (limit 2.5%)
DRC, LVS, routing        pass                                pass
=======================  ==================================  ==================================

The survivors are those of release 1.0.1, and each is answered as the test
plan's Mutants section says. The IR drops add to 2.03% on VDD and 2.38% on
VSS against the 3% of the requirements. The top's drops rose from 1.16%
and 1.78%, with the tiles drawing 43.13 mW each.
