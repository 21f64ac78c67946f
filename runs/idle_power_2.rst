Idle power, run 2
=================

The same check as idle power run 1, on the tile of tile route run 6 and the
top of top route run 11, both finished and extracted (commit 6aadcc8)::

  make idle-power

Standard-cell power at TT, from ``build/checks/power/idle_power.rpt``:

======================  ============  ============  ============  ============  ============
Window                  Internal      Switching     Leakage       Total         SRAMs
======================  ============  ============  ============  ============  ============
Load                    343.418 mW    259.901 mW    1.413 mW      604.732 mW    33.858 mW
Idle                    3.366 mW      1.270 mW      1.838 mW      6.474 mW      1.289 mW
======================  ============  ============  ============  ============  ============

Idle power is 1.07% of full load, against the limit of 15% (0.94% in run
1). With the SRAMs counted on both sides it is 7.76 against 638.59 mW,
1.22%. Every one of the 127,578 register outputs, the 920 clock gate pins
and the 270 input ports had activity from the simulation in both windows;
the 64 lockup latches carry no RTL name and were left to propagation.

The load figure is that of a simulation without delays at TT; sign-off's
power check of the top (42.31 mW for each tile from the tile's own run,
and the top's own cells) is a different sum and is not compared here.
