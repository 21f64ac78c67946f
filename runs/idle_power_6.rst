Idle power, run 6
=================

``make idle-power`` on the release 1.1 layouts with the power stage: the
tile of tile route run 11 and the top of top route run 17, finished and
extracted (commit 00d63f8). The windows are those of the earlier runs: the
workload with seed 1 at 0.69 ns, load from 3,095.685 to 12,708.765 ns and
idle from 13,297.335 to 14,677.335 ns. The check passed::

  PASS rast_top:idle_power: idle 5.570 mW is 1.03% of load 540.673 mW (limit 15.0%)

==================================  ==============  ==============  ==============
Standard cells at TT                Release 1.0.1   Run 5           Run 6
==================================  ==============  ==============  ==============
Load window, mW                     605.081         551.116         540.673
Idle window, mW                     6.536           6.422           5.570
Idle share                          1.08%           1.17%           1.03%
==================================  ==============  ==============  ==============

The 1.0.1 figures are those of idle power run 4, and run 5 read the 1.1
layouts before the power stage (tile route run 10, top route run 16). Load
power is 10.6% under release 1.0.1 and idle power 14.8%. The SRAMs (33.86
mW at load) are left out, as before. Leakage, averaged over each cell's
states, is 1.300 mW in both windows.

Sign-off's power check reads the block 1.0% under release 1.0.1 on the
same layouts (sign-off record 5). It counts each tile with the power of
the tile's own run, while this check times the eight tile netlists in
place with the top's own workload activity. The check ran once, 58 min
beside the top's record run of sign-off.
