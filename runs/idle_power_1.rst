Idle power, run 1
=================

The workload run of the testbench prints the load window (first to last
pixel beat of the sustained traffic) and the quiet window that follows it,
with no screen tile queued and the APB bus quiet. ``make idle-power``
simulates the workload on the RTL, writes one waveform for each window, and
gives every register output, clock gate pin and input port of the final
netlists the activity of its RTL bit. The timer propagates the rest and
prices both windows at TT, with the top's and the eight tiles' parasitics::

  make idle-power THREADS=2

The run used the tile of route run 4 (728bae7) and the top of route run 7
(6daa685), both finished and extracted.

======================  ============  ============  ============  ============
Window                  Internal      Switching     Leakage       Total
======================  ============  ============  ============  ============
Load                    338.08 mW     255.65 mW     1.39 mW       595.12 mW
Idle                    2.62 mW       1.18 mW       1.80 mW       5.60 mW
======================  ============  ============  ============  ============

Idle power is 0.94% of full load, against the limit of 15%. The SRAMs take
33.86 mW under load and 1.29 mW idle. Every one of the 127,578 register
outputs, the 920 clock gate pins and 270 input ports had activity from the
simulation in both windows; the 64 lockup latches were left to propagation.
In the quiet window only the ungated trees above the gates toggle.

The check fails on a limit below the figure, on swapped windows, on a
register share under 95% and on windows out of order; each was tried once.
It was not rerun on the top's route run 8, whose netlist differs from run 7
by repair and hold buffers only.
