Four-state gate check, run 1
============================

We ran the clock-gate check in four states for the first time as a make
target, with the RTL of release 1.0.1 (unchanged since 728bae7) and the
target of commit 36c618f. Each run of the top testbench is built with the
gate monitors and ``+gate_check``, every register starting unknown, seed 1,
``core_clk`` at 0.69 ns::

  make -j2 gate-check4 THREADS=1
  make -j2 gate-check4 THREADS=1 GATE4_EXPECTED=tests/cases/gate_check4_expected.txt
  make gate-check4-fault THREADS=2

Results
-------

Eleven runs pass, with the same summary lines as the two-state
``make gate-check``. The reset_core run fails at its first idle window after
a core reset, which is the failure seen before in four states::

  ERROR at 4010.970 ns (reset_core, seed 1): clock gate u_entry_clock_gate open 5 cycles into an idle window, bound 4
  11 passed, 1 failed

========================================  ==========  ============  ==========
Run                                       Result      Runs passed   Wall time
========================================  ==========  ============  ==========
``gate-check4``                           **fail**    11 of 12      1 min 55 s
``gate-check4`` with the listed           pass        12 of 12      1 min 55 s
difference
``gate-check4-fault`` (workload, tile     pass        0 of 1, as    22 s
gate always open)                                     it must
========================================  ==========  ============  ==========

A single run takes 3 to 32 s with one simulator thread, the compile
included (edge 32 s, chunks 25 s, reset_access 3 s).

Cause
-----

The gate's enable is ``tiles_clock_enable | gate_off | core_reset``. All
three come from registers with a reset or from the reset chain itself, and
we printed them, with the latch output and the gated clock, at every clock
edge of the failing window in both simulators. None is unknown in any
cycle, and the latch follows the enable as the kit's cell describes. The
two simulators differ only in when the synchronizer first sees
``core_rst_n`` high:

=========================  ==========================  ==========================
Edge after the release     Four states                 Verilator
=========================  ==========================  ==========================
E0 (4007.175 ns)           ``core_rst_n`` rises        ``core_rst_n`` rises, and
                                                       the first synchronizer
                                                       flop takes it
E1                         first synchronizer flop     ``core_released`` 1
E2                         ``core_released`` 1         ``stage1`` 0
E3                         ``stage1`` 0                ``stage2`` 0
E4                         ``stage2`` 0                ``core_reset`` 0, the
                                                       gate's last edge
E5 (4010.625 ns)           ``core_reset`` 0, the       closed
                           gate's last edge
=========================  ==========================  ==========================

The testbench releases the reset with a nonblocking write in a task that
waits for the rising edge. By the standard's scheduling the flop at that
edge samples the old value, which the four-state simulator does, and so
does Icarus on a two-flop example of the same drive. Verilator 5.046
samples the new value at the same edge. The example shows the same for the
assertion, and no difference for a value driven from an ``always`` block or
on the falling edge. The start bench's records met the same behaviour
before, which is why that bench drives its inputs on the falling edge.

From the first sampling edge the release passes two synchronizer flops and
three distribution stages, so ``core_reset`` falls at the fifth edge after
E0. The entry gate's latch takes the enable during the low phase before
that edge, so the edge passes. The closing bounds of the specification
match the Verilator count, one cycle short at every gate.

We counted each gate's last edge after every one of the 71 core reset
releases of reset_core (seed 1), with a probe bound beside the monitors,
which the repository does not keep. Every release gave the same figures:

==================  ===========  =========  ===================
Gates               Four states  Verilator  Specification bound
==================  ===========  =========  ===================
Tile root gates     7            6          6
Term entry          5            4          4
Feeders             6            5          5
Resolve             6            5          5
Register block      6            5          5
==================  ===========  =========  ===================

The RTL is not at fault, so it is unchanged and no equivalence run was
needed.

What is left open
-----------------

* The closing bounds of the specification (Idle power) are one cycle short
  of what its own reference edge implies. They hold in four states only if
  they become 7, 5, 6, 6 and 6 in the specification and in the testbench
  together. Until then ``make gate-check4`` fails on reset_core, and the
  listed difference in ``tests/cases/gate_check4_expected.txt`` is the way
  to keep it checked exactly.
* The four-state reset_core run stops at 4010.970 ns, so its later resets,
  its core resets inside APB accesses and its idle reset are checked for
  their gates in two states only. With the tile gate held open, reset_core
  still stops first on the entry gate, at the same line, and only the
  workload run sees that fault in four states.
* The sign-off bench runs in Verilator and sees each reset release and
  assertion one edge early. The same bench passes in four states
  (``make bench4`` in clean sign-off run 2), so no functional check depends
  on it, but any other count after a reset edge that was read from a
  Verilator run may be one cycle short.
* ``gate-check4`` is not part of ``make signoff`` or CI.
