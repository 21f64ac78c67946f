Idle power, run 5
=================

``make idle-power`` on the release 1.1 layouts: the tile of tile route run
10 and the top of top route run 16, finished and extracted (commit
e78c5f6). The windows are those of the earlier runs: the workload with
seed 1 at 0.69 ns, load from 3,095.685 to 12,708.765 ns and idle from
13,297.335 to 14,677.335 ns. The check passed::

  PASS rast_top:idle_power: idle 6.422 mW is 1.17% of load 551.116 mW (limit 15.0%)

==================================  ==============  ==============
Standard cells at TT                Release 1.0.1   Release 1.1
==================================  ==============  ==============
Load window, mW                     605.081         551.116
Idle window, mW                     6.536           6.422
Idle share                          1.08%           1.17%
==================================  ==============  ==============

The 1.0.1 figures are those of idle power run 4 (clean sign-off run 1,
the same layouts). Load power fell by 8.9% and idle power by 1.7%, so the
idle share rose a little. The SRAMs (33.86 mW at load) are left out, as
before.

This check and sign-off's power check read the block differently.
Sign-off counts each tile with the power of the tile's own run, and on
these layouts it reads the block 0.7% higher than 1.0.1 (sign-off record
run 4). Here the eight tile netlists are timed in place with the top's
own workload activity. The check ran once, 54 min beside the top's record
run of sign-off. A run on top route run 15, before the ``scan_out``
buffers, read 6.436 mW against 548.846 mW.
