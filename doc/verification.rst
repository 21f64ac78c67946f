Petworth-RAST verification
==========================

We verify Petworth-RAST at the ports of ``rast_top`` against an untimed
reference model. The model turns the record list of a screen tile and the
configuration that the tile uses into the 64 pixel beats that the block must
send, and the testbench compares every beat the block sends with it, bit for
bit and in order. The testbench never reaches inside the block, so the same
runs apply to the RTL and to a netlist.

Reference model
---------------

``model/rast_model.sv`` holds the package ``rast_model_pkg``. It follows the
specification in integer arithmetic. It decodes the FP16 fields and finds void
splats, looks up the depth weight, forms the column and row terms exactly at a
scale of 2^22 in 128-bit signed logic before it floors and saturates them, and
runs the nine steps of the pixel arithmetic with its own copy of the exp2 table
(``TAB[64] = 32768`` included). The sums follow the weight-full rule, the drain
word takes the common shift, and resolve rounds to nearest with halves to
even. Splats are blended in arrival order.

========================  ======================================================
Name                      Use
========================  ======================================================
``rast_expected_tile``    the 64 expected beats of a screen tile, from its index,
                          its records and a configuration
``rast_tile_model``       the sums of one tile, with T and the number of splats
                          that changed each pixel
``rast_config_t``         background and the 16 weight registers
``rast_reset_config``     the configuration after a core reset
========================  ======================================================

The model has a self-test of its own, ``tb/rast_model_tb.sv``, which checks it
against figures worked out by hand. The exp2 table is compared with its
definition and with ``rast_pkg``. The alpha codes 51, 170, 251 and 160 must
leave T at 129 in that order and at 128 in reverse, with alpha bytes 254 and
255 over a transparent background. An empty tile must give the background.
Single splats are checked pixel by pixel, including a cross term of either
sign, interpolation between table entries, an odd B with a negative row
offset (which uses ``TAB[64]``), saturated terms and the skip limit. Further
checks cover the depth weight below, inside and beyond the table with clamping
at both ends, void codes for every field, 96 opaque splats of one colour,
4,200 full-weight splats that reach the weight-full condition, and resolve
rounding of exact halves.

Testbench
---------

``tb/rast_tb.sv`` holds the module ``rast_tb``, which instantiates the block as
``dut`` with its default parameters. The core clock period comes from
``+period_ns`` (0.69 by default). ``apb_clk`` runs at 5 ns with a phase offset
taken from the seed, so each seed meets the core clock at other phases. Both
resets are driven synchronously and the scan inputs are held at 0.

The splat source sends queued lists with ``splat_first``, ``splat_last`` and
``splat_tile`` framing, and can insert idle cycles, withdraw an offered record
or replace it before it is taken. An input monitor records what the block
actually takes and mirrors its framing. A record outside an open tile without
``splat_first`` is dropped, and ``splat_first`` inside an open tile is not
read. Each closed tile goes into a queue of expected tiles together with the
time its first record was taken. The pixel sink drives ``pix_ready`` high, at
random, in long bursts or held low. The APB4 master drives random
``apb_pprot`` and keeps a model of every register.

Every check ends the run with ``BENCH FAIL`` and ``$error``. The last line of a
passing run is ``BENCH PASS``.

=======================================  =============================================
Check                                    Condition
=======================================  =============================================
Pixel beats                              every beat equals the model, in arrival order
                                         of the screen tiles, each tile exactly once
Framing                                  ``pix_first`` on beat 0, ``pix_last`` on beat
                                         63, ``pix_tile`` on every beat
Output hold                              ``pix_*`` steady until the beat is taken
Same-cycle independence                  ``splat_ready`` ignores ``splat_valid`` and
                                         ``pix_valid`` ignores ``pix_ready`` within a
                                         cycle (random run)
Core reset                               ``splat_ready`` and ``pix_valid`` low from the
                                         eleventh core cycle of the reset to its end
Progress                                 a beat within 40,000 cycles while tiles are due
                                         and ``pix_ready`` is high, and a watchdog on
                                         the whole run
APB timing                               at least two ``apb_clk`` cycles in the access
                                         phase
APB answers                              PSLVERR exactly in the cases of the register
                                         table, read data as in the register model
Register side effects                    COMMIT_PENDING, BUSY, TILES_IN and TILES_OUT
                                         against the traffic seen at the ports
Throughput                               cycles per splat at most ``32/LANES`` where the
                                         run measures it
=======================================  =============================================

Configuration versions
~~~~~~~~~~~~~~~~~~~~~~

Every accepted commit creates a configuration version, and a core reset starts
a new reset version. A tile whose first record was taken before the commit
write started may only use the old version, and one taken after the write
completed only the new one. A tile opened during the write may use either. The
scoreboard computes the expected beats for each allowed version and keeps the
versions that still match, so all 64 beats of a tile must come from one
configuration. Versions must not go back from one tile to the next and may
advance by one at most, which holds because a further commit is refused until
the tagged tile has started.

The testbench also tracks whether a commit must be, may be or cannot be
pending. It is certainly pending from an accepted commit until a tile opens. It
certainly is not once a tile that opened after the commit completed has sent
its first beat, or once a tile has used the new version. Shadow writes and
commits must get PSLVERR in the first state and must not in the last, and
``STATUS.COMMIT_PENDING`` must read accordingly.

Throughput at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The testbench sees only the pixel output, so it measures throughput between
beat 0 of the first screen tile and beat 0 of the last. At full rate the feeders
blend every splat after the first tile's last flag, so the span equals
``32/LANES`` cycles times the splats of every tile but the first. The printed
figure is that ratio rounded up to three decimals, for example
``FIGURE cycles_per_splat 4.000``. The workload and chunk runs start and end
with 1,024-splat tiles, so dividing by the splats of every tile but the last
gives the same figure.

Runs
----

Each run is selected with ``+test=NAME`` and ``+seed=N``. Everything random in
the stimulus comes from a generator of the testbench's own, so a seed gives
the same stimulus in every simulator.

=============  ===================================================  ===================  ==========
Run            Traffic and actions                                  Checks beyond the    Review
                                                                    scoreboard           case
=============  ===================================================  ===================  ==========
workload       8 lists of 72 to 1,024 ordinary splats, first and    cycles per splat,    DR1
               last of 1,024, input never waiting, ``pix_ready``    window figures
               high, then 2,000 quiet cycles
random         30 lists of 1 to 400 splats with 10% edge splats,    RUN at 0 holds the
               empty tiles, stray records, idle cycles, withdrawn   input, same-cycle
               and replaced offers, random back-pressure, GATE_OFF  independence
               by seed, three RUN pauses
chunks         lists of 1,024 and 2,500, then 72, 1,024 and 72,     cycles per splat     DR1
               then 1,025 and 1,024, then 40 idle cycles and a
               list of 72
edge           a weight table with slopes of both signs, empty      colour of 96 opaque  R2
               tiles, one-splat tiles, void, subnormal and          splats, weight-full
               saturating splats, depth at every exponent, stray    pixel, dropped
               records and ``splat_first`` inside a tile, 96        records
               opaque full-weight splats of (200, 100, 50), 4,200
               full-weight splats, huge, tiny and elongated
               splats, then three tiles at rounding and
               weight-sum edges (see Mutants)
backpressure   three 1,024-splat lists and two of 200 with          input held, no beat  R1
               ``pix_ready`` held low for 15,000 cycles, then 12    while held low
               lists behind long random stalls
config         a commit with no traffic and the refusals it         PSLVERR while        DR4
               brings, then rewrites and commits during 25 short    pending, register
               lists, with ``pix_ready`` high and then random       read-back
order          three lists of 150, 400 and 700 splats sent in       byte difference of   DR5, DR6
               order and shuffled, then 24 short tiles whose        the two orders
               splats are opaque, cover the tile and change colour  within the bound
               at every tile boundary
apb            every register at reset, written whole and by        PSLVERR cases,
               strobes, unmapped addresses, read-only writes,       COMMIT rules, BUSY,
               COMMIT without effect, refusals while pending, a     counters, RUN
               tile that takes the commit, RUN at 0
reset_core     core reset in mid-traffic at its minimum length,     PSLVERR and read     DR2, DR3
               12 resets from 0 to 400 cycles after the last        data in reset,
               record of a 32-splat tile, 3 cycles apart around     nothing written
               the swap, each followed by a short tile, a reset     after the reset,
               in each of 28 core cycles of a write and of a        tiles after each
               read, an access in the first cycle after each        reset
               reset, a reset while idle with the gates closed,
               then a tile and every register
reset_apb      APB reset alone while idle and in each of six        whole old or new
               cycles of a write to two registers, each followed    value, first access
               by an access in the first cycle after it, with       completes
               traffic running
reset_both     both resets at minimum length from a random start    register reset
               state and again from a busy state                    values, tiles after
                                                                    reset
reset_access   three lists of 20 to 120 splats, then a core reset   PSLVERR and read
               held until twelve accesses that start inside it      data 0 for each
               have ended, reads and writes in turn to five         access, no refused
               registers and an unmapped address, then two lists    write seen after
                                                                    the reset
=============  ===================================================  ===================  ==========

The reset_both run is meant to start from a random state. In Verilator it
takes ``+verilator+rand+reset+2 +verilator+seed+N`` with the other plusargs,
on a build made with ``--x-initial unique``.

Running
-------

The file list of a run is ``rtl/rast_pkg.sv``, the other files of ``rtl/``,
``tb/models/fakeram_256x128.sv``, the ASAP7 sequential cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``,
for the clock-gate cell), ``model/rast_model.sv``, ``tb/rast_gate_pkg.sv``
and ``tb/rast_tb.sv``. A
Verilator build and one run::

   verilator --binary --timing -j 2 --top-module rast_tb -f files.f \
     -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP -Wno-INITIALDLY -Wno-TIMESCALEMOD \
     -Wno-WIDTH --x-assign unique --x-initial unique -o rast_tb
   obj_dir/rast_tb +test=workload +seed=1 +period_ns=0.69

The cell models need no other file from that folder. Verilator ignores their
specify blocks, and the clock gate's latch primitive works as written.

The model self-test builds from three files::

   verilator --binary --timing -j 2 --top-module rast_model_tb \
     rtl/rast_pkg.sv model/rast_model.sv tb/rast_model_tb.sv -o model_tb

The testbench and the self-test also run unchanged in the four-state
simulator, with the same files and plusargs.

Four-state runs and the reset start check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A four-state start shows whether a core reset alone brings the block to a
state from which the first screen tile is right. Two make targets cover it,
and ``make signoff`` runs both.

================  ==========================================================
Target            Runs
================  ==========================================================
``bench4``        every run of the table above with seed 1 in the four-state
                  simulator, every register starting unknown. Each must end
                  with ``BENCH PASS``.
``reset-start``   ``tb/xcheck/rast_top_start_tb.sv`` in Verilator, five times
================  ==========================================================

The reset start bench loads a start state at time 0 into the registers that
the first screen tile depends on and that a four-state start leaves
unknown. These are the held-entry turn ``hold_count`` and the opacity
registers of every tile (``splat_opacity`` and each lane's ``opacity``) and
every register of ``u_back`` without a reset, that is the drain boundary
data, the tile and background slots, the resolve pipeline and the packing
and queue entries of ``u_pixel_out``. It then holds ``core_rst_n`` low for
exactly 48 core cycles, sends one screen tile of 40 splats with the reset
configuration and compares its 64 beats and framing with the model.

===============  ========================================================
Start            Loaded values
===============  ========================================================
zeros            all bits 0, other registers at 0
ones             all bits 1, other registers at 0
pattern          ``hold_count`` 0, 1, 2, 3 in tiles w0 to w3 and again in
                 e0 to e3, everything else ``ff000000`` repeated (the
                 pixel seen in the four-state failure), other registers at 0
pattern 1, 2     as pattern, with every other register random
                 (``+verilator+rand+reset+2``, seeds 1 and 2)
===============  ========================================================

``+start=none`` loads nothing, which in the four-state simulator is the
unknown start. The bench drives its inputs on falling clock edges, because
Verilator took each record one cycle early when an ``initial`` process
drove them just after the rising edge.

Where the specification leaves a choice
---------------------------------------

The specification leaves these cases open, and the testbench accepts exactly
the outcomes listed:

* A tile opened during the commit write may use the old or the new
  configuration, as described above.
* Read data of a refused read is checked to be 0 only during a core reset,
  where the interface requires it.
* The two-cycle minimum of the access phase is not checked for an access that
  overlaps a core reset, because such an access is answered by the APB side.
* A read that overlaps a core reset and completes without PSLVERR must return
  the value from before the reset.
* ``STATUS.BUSY``, ``TILES_IN`` and ``TILES_OUT`` are checked only when the
  traffic at the ports has not changed for 40 core cycles before the access,
  to leave room for the crossing.

The testbench checks the following rules of the interface specification less
tightly than they are stated, or not at all:

* A write to ``COMMIT`` that does not commit, made while a commit is
  pending, must be refused. The testbench accepts either answer.
* An address whose bits [1:0] are not 0 must be refused. Such addresses are
  not driven.
* ``splat_ready`` and ``pix_valid`` must fall at the sixth ``core_clk`` edge
  of a core reset (interface specification, Streams). The testbench checks
  them low from the eleventh core cycle of the reset, and checks the beats
  taken before then against the model.
* An access that starts during a core reset must get PSLVERR unless it
  starts in the last 4 ``apb_clk`` cycles of the reset. The testbench
  accepts PSLVERR or a normal answer for every access that overlaps a core
  reset.
* The lowest clock ratio and the stopping of a clock outside reset are not
  exercised. Every run uses the rated clocks, which never stop.

Results
-------

With the RTL at commit ``0752dbb``, every run passes in Verilator with seed 1,
in about 32 seconds for all eleven with the build above, and in about 20
seconds with the build that the mutant check uses. The workload and chunk
runs measure 4.000 cycles per splat. The reset_core run also passed seeds 2
to 4 with a random start state (``+verilator+rand+reset+2``). Earlier, the
RTL at ``1033154`` passed seeds 2 to 4 of every run with a random start
state, and a build of the RTL at ``8bb9d9a`` passed seeds 1 to 10.

=============  =======  ========
Run            Result   Seconds
=============  =======  ========
workload       pass     3.0
random         pass     2.3
chunks         pass     4.1
edge           pass     3.8
backpressure   pass     4.8
config         pass     3.2
order          pass     3.2
apb            pass     2.0
reset_core     pass     3.6
reset_apb      pass     0.9
reset_both     pass     0.8
=============  =======  ========

We checked that the scoreboard notices small faults by running the testbench
against deliberate faults in a copy of the model. Rounding halves up, the weight and row offsets truncated instead of
floored, the weight-full rule left out and negative ``conic_c`` taken as valid
were each caught by at least two runs. An exp2 table entry off by one was
caught by the config run only, because a change of one in ``v`` rarely moves
the 8-bit alpha code.

Four-state start
~~~~~~~~~~~~~~~~

Every run passes in the four-state simulator on commit ``f431d91``, whose RTL
is that of the freeze (``make bench4 THREADS=1``, twelve runs one after
another in 85 seconds). The workload and chunk runs measure 4.000 cycles per splat
there too. ``make reset-start`` passes all five runs on the same commit.

On the RTL of ``664609b`` the four-state runs fail. ``workload`` and
``reset_both`` both stop at beat 0 of the first screen tile::

   ERROR at 1210.605 ns (reset_both, seed 1): tile 0000 (100 splats, configuration 1 of 1..1) beat 0 pixel 0 (x 0, y 0): got ffee7d51, expected ff96787f; beat ff000000ff000000ffee7d51ffee7d51, expected ff947571ff957977ff967b7aff96787f

The unknown value did not start in ``u_back``. In the waveform of
``reset_both`` the valid terms of ``u_back`` (``read_valid``, ``pixel_valid``,
``pix_valid``) are known from the reset on, but the drained words arrive with
unknown green and blue sums. Tracing back
leads to ``hold_count`` in every tile. That count ran free without a reset
(``hold_count >= 2 ? 0 : hold_count + 1``). From an unknown start the
comparison is unknown, so the count stays unknown forever, and so does the
turn ``hold_next`` that it decodes. The held sums are cleared during the
reset, but the first splat's update selects among them with an unknown turn
and makes them unknown. The resolve and packing registers were unknown
only because they carried those words.

In two states the same count cannot stay lost. Any start value, 3 included,
is in the cycle 0, 1, 2 after at most one clock, and a 48-cycle reset takes
every held entry through its clear many times. The reset start bench confirms
this on the RTL of ``664609b``, in two states, and in four states with only
``hold_count`` loaded. The four-state failure was therefore pessimism of
the simulator and never a fault of the reset. Commit ``2149f50`` reset the
count and the opacity anyway, which the four-state runs need.

==============================================  =================  =================
Run                                             RTL ``664609b``    RTL ``f431d91``
==============================================  =================  =================
``bench4``, ``workload`` and ``reset_both``     fail at beat 0     pass
``bench4``, all twelve runs                     not run            pass
``reset-start``, five two-state runs            pass               pass
Start bench, four states, ``+start=none``       64 wrong beats     pass
Start bench, four states, ``hold_count`` only   pass               not run
==============================================  =================  =================

Both checks were seen to fail on a bad input. ``bench4`` fails on the RTL of
``664609b`` as above. ``reset-start`` fails on a copy of ``rast_pixel_out``
whose ``pixel_count`` has no reset, in its two random-start runs (44 and 28
wrong beats), while the three runs with the other registers at 0 pass.

Coverage
--------

The sign-off coverage check builds the testbench with line coverage in the
simulator, runs every entry of the bench list and merges the counts. Lines
and branches (both arms of each ``if`` and ``?:``, each case item) must each
reach 90% in both configurations, and the instances of a module count as one.
The ``rast_top`` configuration counts every RTL module of the block. The
``rast_tile`` configuration runs the same testbench and counts only
``dut.u_tile_w0``, which holds ``rast_tile``, ``rast_lane``,
``rast_clock_gate`` and ``rast_sync``. Points in constant functions and in
code that parameters switch off are not counted (9 in the top, 1 in the tile).

With the first eleven runs the top reached 984 of 987 lines and 331 of 332
branches, and the tile reached all of both. The one miss in the top was
the timeout arm of the HOLD state in ``rast_regs_apb`` (lines 84 to 86). An
access enters HOLD when it finds the core domain in reset, and the arm answers
it with PSLVERR after four ``apb_clk`` cycles if the reset has not ended. In
the existing runs every core reset either starts under an access that has
already been launched or ends within those four cycles, so no access ever
timed out.

The reset_access run was added for it. It holds a core reset until twelve
accesses that start inside it have ended. The accesses alternate between
reads and writes and go to BACKGROUND, CTRL, WEIGHT3, COMMIT, STATUS and the
unmapped address 0x020. Every access must end with PSLVERR and read data 0 while the reset is still
asserted, and the registers read after the reset must show none of the
refused writes (a CTRL write of 0 that went through would also stop the
traffic that follows). A copy of ``rast_regs_apb`` whose timeout answers
without PSLVERR fails this run at its first write, while the apb, reset_core
and reset_both runs pass with it. The run takes 0.35 seconds.

==============  ===================  ===================  ==========================
Configuration   Lines                Branches             Sign-off run
==============  ===================  ===================  ==========================
``rast_top``    987 of 987 (100%)    332 of 332 (100%)    ``signoff run
                                                          signoff/rast_top.toml
                                                          --only coverage``
``rast_tile``   239 of 239 (100%)    76 of 76 (100%)      ``signoff run
                                                          signoff/rast_tile.toml
                                                          --only coverage``
==============  ===================  ===================  ==========================

The figures are for commit ``f41d5b7`` with its twelve runs. On the same
commit ``signoff run signoff/rast_top.toml --only lock,design,bench`` passes
all twelve runs, and the workload and chunk runs still measure 4.000 cycles
per splat.

Nothing is excluded, so neither configuration file has a
``[[coverage.exclude]]`` entry, and no uncovered item is left open.

Mutants
-------

The sign-off mutant check draws 30 mutants from all the RTL of a level and
20 more from its control logic, and runs the twelve runs against each. A
mutant is caught when a run fails or hangs. The sign-off bench must stay at
the ports, so a mutant whose only effect is inside the block, or on power,
survives there. Each survivor is answered by a test of the project's own or
by a proof that is kept in the repository and run from make.

The table lists the survivors of clean sign-off run 2 (commit 0c91213).
The tile's check caught 30 of 30 mutants of the first draw and 19 of 20 of
the control draw, the top's 30 of 30 and 17 of 20, with one more control
mutant (107) proved equivalent by the check itself.

=============  ======  ==================================================  ===================================
Level          Mutant  Change                                              Answered by
=============  ======  ==================================================  ===================================
``rast_tile``  99      root gate enable ``reset_trail`` inverted           ``make gate-check`` (Clock gates)
                        (``rast_tile.sv`` line 70), so the gate stays
                        open outside the reset's last cycle
``rast_top``   99      ``clock_request || reset`` stuck at 1 in the root   ``make gate-check`` (Clock gates)
                        gate of ``u_tile_w3`` (always open)
``rast_top``   101     ``swap_stage`` of ``u_tile_e2`` without its reset   proof in ``make mutant-proofs``
                        (``rast_tile.sv`` line 189)                         (Kept proofs)
``rast_top``   110     packing register of ``u_back.u_pixel_out`` loads    proof in ``make mutant-proofs``
                        in every cycle (``rast_pixel_out.sv`` line 48)      (Kept proofs)
=============  ======  ==================================================  ===================================

The record runs of the release 1.1 layouts (sign-off record run 4) left
the same survivors: 30 of 30 and 19 of 20 in the tile (99), 30 of 30 and
17 of 20 at the top (99, 101, 110), with 107 proved equivalent. The gate
check, its planted fault and the mutant proofs passed again beside them.

Before the directed tiles and the gate check, clean sign-off run 1 left
three survivors in the tile (23, 24, 99) and five in the top (21, 25, 99,
101, 110), the same eight that a later clean run of commit 073ae3f left.

Directed tiles
~~~~~~~~~~~~~~

Four data-path mutants needed values that the random runs never reach. The
edge run now ends with three directed tiles under one configuration
(segment 1 of the weight table at 19, segment 2 at 1, the others at their
reset values, background ``0x748D748B``). The scoreboard compares every
pixel with the model as for any other tile, and a guard in the testbench
fails the run if a later edit moves a tile off its edge, using the model's
drained words.

* Tile 0x0E0F is one flat splat (conic 0) of opacity 93 and colour
  (0, 255, 2). It leaves a transmittance of 41,727 on every pixel, at which
  each of the four resolved bytes sits on a rounding edge, so one LSB of
  transmittance moves all of them. Top mutant 21 (a transmittance LSB of
  tile e3's drain set inverted) fails there with ``got a75aa758, expected
  a65ba659``.
* Tile 0x1011 is one splat narrow in x (conic a ``0x0D92``, opacity 129,
  weight 19, green 107). Every weight sum stays below 2^22, so the drain
  word is not shifted, and the green sums of columns 6 and 4 differ in
  bit 0 in a way that moves column 4's rounded green. Tile mutant 24 (one
  drain select of lane 5 stuck at 1) fails there with ``got baa17063,
  expected baa16f63``.
* Tile 0x1213 holds 4,138 splats: 4,116 of opacity 255 and 21 of opacity 21,
  all at weight 1,023, which bring every weight sum to 2^30 - 1, then one of
  weight 1 that must be refused. Blue is 1 throughout, so bit 34 of the blue
  sum is clear while the drain word is shifted by 8. Top mutant 25 (bit 3 of
  a held weight sum inverted) accepts the last splat, wraps the sum and
  shows the background (``got 748d748b, expected ff0164c8``). Tile mutant 23
  (bit 34 of lane 1's blue sum stuck at 1 in the lane select) fails with
  ``got ff1164c8, expected ff0164c8``.

The four were repeated on the sign-off's mutant benches of clean sign-off
run 1 rebuilt with this testbench, one run each with the mutant switched
on. Without a mutant every run passed, and the new edge run changed the
verdict of none of the 92 mutants that it had caught before. The edge run
takes 4.6 s in Verilator, up from 2.7 s, and 3.8 to 7.4 s of CPU in the
mutant check's build, against its limit of 28 s a run.

Clock gates
~~~~~~~~~~~

The specification (Idle power) bounds how many cycles each gate that idle
power rests on may stay open in an idle window and how soon it must open for
the next screen tile. The sign-off bench can't see the gates, so an always
open root gate survives there (mutant 99 at both levels). ``make
gate-check`` builds the same testbench in Verilator with
``tb/rast_gate_monitor.sv``, which binds an edge counter into every ICG cell
of the kit and names the twelve gates by their instance paths, and runs the
twelve runs with ``+gate_check``. Each run fails when a gate passes an edge
after its bound in an idle window, when a gate does not open within its
bound for the first tile after a window, or when any of the twelve gates is
not found. The chunks run ends with 40 idle cycles and one more list, so
that the opening is checked.

In clean sign-off run 2 all twelve runs passed ``make gate-check`` (9 min
29 s with the build). The latest edge seen in an idle window and the
latest opening, in cycles against the bounds of the specification:

==================  ===================  ====================  ==========================
Gates               Closed after         Opened within         Runs that reach it
==================  ===================  ====================  ==========================
Tile root gates     6 (bound 6)          7 (bound 7)           reset_core, chunks
Term entry          4 (bound 4)          5 (bound 5)           reset_core, chunks
Feeders             5 (bound 5)          2 (bound 2)           reset_core, chunks
Resolve             5 (bound 5)          299, before the       reset_core, chunks
                                         first beat
Register block      5 (bound 5)          1 (bound 1)           reset_core, chunks
==================  ===================  ====================  ==========================

After the last pixel beat only resolve and the register block pass one
more edge. The other gates are closed by then, since the tiles stop 304
cycles after the last splat left the feeders. Every run but config has at
least one idle window, and config ends with a commit pending.

``make gate-check-fault`` builds the check on a copy of the tile whose root
gate is always enabled (``tests/cases/tile_gate_open.patch``) and passes only
when the workload fails on that gate::

  ERROR at 12887.820 ns (workload, seed 1): clock gate u_tile_w0.u_clock_gate open 7 cycles into an idle window, bound 6
  PASS gate-check-fault: the workload fails on the open tile gate

With the monitors in the bench, mutant 99 of the tile and of the top failed
11 of the 12 runs on the mutant benches of clean sign-off run 1 (``clock
gate u_tile_w3.u_clock_gate open 7 cycles into an idle window, bound 6``).
Only the config run passed, since it ends with a commit pending and so has
no idle window.

Clock gates in four states
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-check4`` runs the same twelve runs with the same monitors in the
four-state simulator, every register starting unknown, and passes only when
each ends in ``BENCH PASS`` with a zero exit. Eleven do, with the same
summary lines as in two states. The reset_core run stops at its first idle
window after a core reset::

  ERROR at 4010.970 ns (reset_core, seed 1): clock gate u_entry_clock_gate open 5 cycles into an idle window, bound 4

This is no unknown value. The gate's enable (``tiles_clock_enable | gate_off
| core_reset``) and its latch are known in every cycle of the window. The
difference is in when the release is seen. The bench raises ``core_rst_n``
with a nonblocking write in a task just after a rising edge, the reference
edge of the specification. The four-state simulator takes the new value at
the next edge, as the standard's scheduling requires, and Verilator takes it
at the same edge, as it did with the start bench's records (Four-state runs
and the reset start check). From the first sampling edge the release passes
the two synchronizer flops and the three distribution stages, so
``core_reset`` falls at the fifth edge after the reference edge. The entry
gate's latch holds the enable of the low phase before that edge, so the gate
passes it and closes after 5 cycles. In Verilator every event of the release
comes one edge earlier.

After each of the 71 core reset releases of reset_core (seed 1), every gate
closed exactly one cycle later in four states:

==================  ===========  =========  =====
Gates               Four states  Verilator  Bound
==================  ===========  =========  =====
Tile root gates     7            6          6
Term entry          5            4          4
Feeders             6            5          5
Resolve             6            5          5
Register block      6            5          5
==================  ===========  =========  =====

The four-state count is the one that the reference edge of the
specification implies. The closing bounds of release 1.0.1 fit the
Verilator count, and the specification now gives 7, 5, 6, 6 and 6. The
testbench is locked at its release 1.0.1 text and still checks the old
bounds, so the strict ``make gate-check4`` fails on reset_core. It is a
listed miss (``gate-check4`` in ``signoff/pending``). The opening bounds and
the other runs are not affected. A reset driven on the falling edge, as
the start bench drives its records, would give the same count in both
simulators. ``make signoff`` runs the check with
``GATE4_EXPECTED=tests/cases/gate_check4_expected.txt``, which keeps this
one difference checked: the reset_core run must end in exactly that line,
and any other end fails, as does a pass. The rest of the reset_core run,
after 4010.970 ns, is not checked in four states.

``make gate-check4-fault`` runs the four-state check on the tile copy of
``make gate-check-fault`` and passes only when the workload fails on the
open gate, with the same line as in two states.

Kept proofs
~~~~~~~~~~~

Two top mutants change nothing that the interface defines. ``make
mutant-proofs`` makes each changed copy from a patch in ``tests/cases/``,
proves it, and checks that a planted fault fails the same proof.

* Mutant 101 takes the reset away from the swap stage of a tile. The stage
  shifts in ``front_valid``, which the reset clears in its first cycle, so
  the stage is empty after eight reset cycles from any state. While the
  reset lasts, the lanes' clear is held and the drain-set write is reset, so
  the stage drives nothing else, and after a reset of the specified length
  the tile is as without the change. A bounded proof to depth 24 in
  SymbiYosys, with every register free at the start, shows both on the
  changed copy (``tests/cases/rast_tile_swap_props.sv``). With seven reset
  cycles the same proof fails, as it must. The equivalence tool gave no
  answer on the whole tile within 900 s (tools/README.rst).
* Mutant 110 makes the packing register of ``rast_pixel_out`` load in every
  cycle. The extra load writes only the slot that the next valid pixel
  overwrites before the beat is pushed, so only ``pix_data`` while
  ``pix_valid`` is low changes, which the interface leaves undefined. A
  wrapper reads ``pix_data``, ``pix_first``, ``pix_last`` and ``pix_tile``
  as 0 while ``pix_valid`` is low (``tests/cases/rast_pixel_out_defined.sv``),
  and the changed copy is proved equivalent to the RTL behind it after a
  reset. Without the wrapper the proof finds the difference at ``pix_data[0]``,
  and a copy that loads the previous slot fails it.

In clean sign-off run 2 ``make mutant-proofs`` printed::

  PASS mutant_110 in 48 s: equiv rast_pixel_out_defined synth.v: equivalent to the RTL in 46 s
  PASS mutant_110_fault in 7 s: equiv rast_pixel_out_defined synth.v: the planted fault is found in 5 s
  PASS mutant_101 in 27 s: formal mutant_101: every assertion holds to depth 24 in 27 s
  PASS mutant_101_short in 25 s: formal mutant_101_short: the assertion fails as it must in 25 s (...)

The earlier draw's survivors 98, 100, 106 and 109 are changes of the same
kind: 98 is the always-open root gate that the gate check now catches, 100
is the swap stage without its reset, 106 a load of the term buffer that the
feeder's beat order makes harmless, and 109 the packing load of mutant 110.

Idle power
----------

The idle-power requirement of the specification (Idle power) is checked on
the final netlists of both levels with ``make idle-power``. The workload run
with seed 1 at 0.69 ns gives two windows: the load window, from the first
to the last pixel beat of the sustained traffic (3,095.685 to
12,708.765 ns), and the idle window that follows it, with no screen tile
queued and the APB quiet (13,297.335 to 14,677.335 ns). Each window is
simulated on the RTL and dumped to a waveform of its own. Every register
output, clock gate pin and input port of the flat netlist (the top with
all eight tiles) takes the activity of its RTL bit, and the timer
propagates the rest. Both windows are priced at TT with the TT parasitics
of the top and of each tile. Leakage is each cell's library value averaged
over its states, the same in both windows, because the timer's
state-weighted leakage loses up to half of it on toggling nets. The SRAMs
are reported but not counted.

=============  ==============  =================
Window         Standard cells  Run
=============  ==============  =================
Load           605.18 mW       idle power run 3
Idle           6.49 mW         idle power run 3
=============  ==============  =================

Idle power is 1.07% of full load, against the limit of 15%. The load figure
is higher than the 384.46 mW of standard cells in top sign-off run 2 on
the same window, which simulates the final netlists and annotates every
pin. Its combinational logic reads 2.1 to 2.4 times as much, because the
timer treats the inputs of each gate as independent. Against sign-off's
figure the idle share is 1.69%.
