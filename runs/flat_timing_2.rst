Flat timing across the hierarchy, run 2
=======================================

The same check as flat timing run 1, on the tile of tile route run 6
(commit 29a7846) and the top of top route run 11 (commit 6aadcc8), with
``scripts/flat_timing.tcl`` of commit 83bfd27. Each mode ran in a make call
of its own, one session per corner at a time::

  make flat-timing FLAT_MODES=shift FLAT_CORNERS="ss ff" FLAT_OUT=build/checks/flat_shift11
  make flat-timing FLAT_MODES=func FLAT_CORNERS="ss ff" FLAT_OUT=build/checks/flat_func11

Shift mode
----------

Run 1's shift sessions stopped in the boundary tracing. The cause: with
``scan_en`` held at 1 at the port, the case analysis reaches every clock
gate's SE pin, and the timer passes no rising edge through a gate whose SE
is constant 1. The registers behind the top's gates then had no
``core_clk`` arrival at all, among them the term registers that launch into
tile 0. A probe session on the top of route run 8 showed
``west_term_beat[0]``'s clock pin with a falling arrival only, and a rising
arrival of 213.7 to 250.3 ps at SS once the hold moved from the port to
the SE pins of the 127,578 scan flops. The script now does that in shift
mode: the scan multiplexers select SI, as the mode means, and the clock
gates, which pass the clock whenever SE is high, stay free. The report
says so in its header.

Results
-------

Every loaded driver was annotated; 171 drivers of nothing have no wire.

====================================  ========  ========  ========  ========  =======
Figure (ps)                           SS func   FF func   SS shift  FF shift  Limit
====================================  ========  ========  ========  ========  =======
Setup WNS                             +15.0     +150.7    +3,326.9  +4,056.7  0
Setup TNS                             0.0       0.0       0.0       0.0       0
Hold WNS                              +18.0     +5.6      +18.0     +4.6      0
Hold TNS                              0.0       0.0       0.0       0.0       0
Insertion delay (latest sink)         459.7     315.7     459.7     315.7     650
Skew over 127,558 sinks               69.6      53.8      69.6      53.8      120
Neighbouring tiles, mean against      10.2      11.1      10.2      11.1      30
mean
Tile 0 against its boundary           11.3      13.2      11.3      13.2      30
registers
====================================  ========  ========  ========  ========  =======

The clock figures are the same in both modes, since the tree is the same
and shift mode now leaves the gates free. The earliest sink is again a
lockup latch (``scan_lockup_25``, 390.2 ps at SS). The latest is in tile
e2 at SS and tile w3 at FF. Hold at FF is 1.0 ps lower in shift mode than
in functional mode; the report lists path ends without their slack, so
the path behind the +4.6 ps is not named here. Each session took 15 to
17 minutes and 10.5 to 10.7 GB.
