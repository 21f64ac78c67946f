Petworth-RAST design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the
plan alone. Each row gives the failing case, the fix that went into the plan
and the specification, and the run that covers it. Runs named ``bench:NAME``
are runs of the top-level testbench (``+test=NAME``), which the test plan in
the verification document describes.

First review
------------

====  ========  ===============================================  ===============================================  ==============================
ID    Severity  Failing case                                     Fix                                              Test or run
====  ========  ===============================================  ===============================================  ==============================
DR1   high      A 64-splat list followed by a 1,024-splat list   Records rotate over a bank's four SRAMs, and     ``bench:chunks`` (alternating
                idles the feeders while the second bank fills,   the feeders start a bank that is still filling,  72- and 1,024-splat lists,
                about 4.7 cycles per splat.                      reading only written records in a cycle when     1,025 then 1,024) and
                                                                 that SRAM is not written.                        ``bench:workload``, measuring
                                                                                                                  4.0 cycles per splat
DR2   high      A minimum-length core reset while every clock    Every gate is held open while its reset is       ``bench:reset_core`` (reset
                gate is closed leaves gated flops in their old   asserted and for one cycle after, and the        while idle, then one tile and
                state, so ``pix_valid`` can be 1 after reset.    minimum reset length counts that cycle.          every register read back), and
                                                                                                                  ``make xcheck``, ``make bench4``
                                                                                                                  and ``make reset-start``
DR3   high      An APB write in flight when ``core_rst_n``       A core-in-reset flag, synchronized to            ``bench:reset_core`` (reset in
                asserts is performed, erased or repeated         ``apb_clk``, makes the APB side answer PSLVERR   each core cycle of a transfer,
                depending on phase, and never gets PSLVERR.      and withdraw its request. After reset the core   several phases, access in the
                                                                 acts on a request only once it has seen it low.  first cycle after reset)
DR4   high      Rewriting the weights while short tiles stream   Shadow registers and a commit that tags the      ``bench:config``, with and
                mixes old and new segments in two or three       next tile opened. The weights are copied when    without back-pressure
                tiles, and a tile can get two backgrounds.       the feeders start it and the background travels
                                                                 with it. Shadow writes while pending get
                                                                 PSLVERR.
DR5   medium    A side signal marks the end of a screen tile     The term packet carries the last flag, and each  ``bench:order`` (back-to-back
                in one cycle for all tiles, while the last       tile swaps after that splat and counts its       opaque boundary splats that
                splat reaches tile 3 three cycles later.         drain slot from it.                              differ in colour)
DR6   medium    Truncating T after each multiply makes the       No change. An order-free T needs a log table in  ``bench:order`` (lists sent
                result depend on list order (alpha codes 51,     each lane. The model blends in arrival order     twice, shuffled, within the
                170, 251, 160 give T = 129 or 128).              and the specification bounds the difference.     bound), model self-test
DR7   low       ``LANES = 2`` set in the tile alone leaves the   ``LANES`` is set once in ``rast_pkg`` and the    ``make lanes2`` outside CI,
                feeders at one splat every four cycles.          feeders' interval follows it.                    measuring 16.0 cycles per splat
DR8   medium    The locked cell ceiling is twice the estimate,   No change to the limit. The project counts       Cell counts at each synthesis
                so a tile of twice the planned size passes.      cells at each synthesis and sets ``LANES`` from  in the run table and README
                                                                 them.
DR9   medium    A 1% and 2% IR split leaves the top short,       0.5% inside a tile and 2.5% on the top's grid,   IR-drop check on the first
                because the top carries the whole block's        with the bump pitch and source shape stated in   routed tile and top
                current from the bumps.                          the implementation plan.
DR10  medium    Term and drain hops between the top and tile 0   The top's boundary registers are held within     Flat hold timing at the fast
                could see 70 ps of skew and need more hold       30 ps of tile 0, and hold buffers are counted    corner after the top's clock
                buffers than 7% of the area allows.              at each level and over the block.                tree, hold-buffer area per level
====  ========  ===============================================  ===============================================  ==============================

The runs of DR9 and DR10 need the routed top, which does not exist yet, so
those two findings are fixed in the plan but not yet covered by a run.

DR2 is covered in four states by ``make xcheck`` and ``make bench4``, which
runs every testbench run in the four-state simulator, and in two states by
``make reset-start``, which starts the registers without a reset at zeros,
ones and a pattern before a minimum-length core reset and checks the first
screen tile. On commit ``f431d91`` all twelve four-state runs and all five
reset start runs pass. The four-state failure at beat 0 of the first tile,
seen on the RTL of ``664609b``, came from the tiles' free-running
``hold_count`` and was pessimism of the simulator, because the same RTL
passes every reset start run in two states. The Four-state start section of
the test plan gives the trace.

Second review
-------------

====  ========  ===============================================  ===============================================  ==============================
ID    Severity  Failing case                                     Fix                                              Test or run
====  ========  ===============================================  ===============================================  ==============================
R1    high      With ``pix_ready`` low, tile N waits in one      The feeders hold the splat that ends a screen    ``bench:backpressure``
                resolve buffer and N+1 has drained into the      tile until fewer than two tiles are between
                other. N+2 then ends and drains over N, because  their last flag and their last pixel beat, so a
                only an unfinished drain stalls the feeders.     drain never meets an unread buffer.
R2    high      Sums that saturate one by one turn a dense       The sums hold 4,096 splats without overflow.     ``bench:edge`` (96 opaque
                pixel white (96 opaque splats of colour          When the weight sum would overflow, the pixel    full-weight splats of colour
                (200, 100, 50) resolve to 2^30 / 2^22), and the  keeps its sums, so the average stays right.      (200, 100, 50))
                model agrees, so bit-exact tests pass.           The drain shifts all four sums by one common
                                                                 amount to fit 128 bits.
R3    medium    Port budgets have no stated clock reference,     Port budgets count from the mean clock arrival   Sign-off timing of the port
                while the insertion delay exceeds the output     at the block's registers. The interface          budgets against the mean
                window, so a neighbour clocked at the pin        specification says so, and the measured          arrival, and the insertion
                fails in silicon.                                insertion delay goes to chip integration.        delay in the hand-off notes
====  ========  ===============================================  ===============================================  ==============================

Release 1.1 review
------------------

The plan for release 1.1, which recovers area and power and fits both
outlines to what remains, was reviewed from the requirements, the plan and
the 1.0 project before any 1.1 work.

====  ========  ===============================================  ===============================================  ==============================
ID    Severity  Failing case                                     Fix                                              Test or run
====  ========  ===============================================  ===============================================  ==============================
DR11  high      A tile 10% smaller at 68% is 84.78 um tall. The  Only tile heights that leave a channel of 4.77   ``make tile-pitch`` (84.78 um
                top's tile pitch (height plus 10 um, rounded     to 10 um are taken, and the tile's rows step up  refused), and the channel,
                down to 8.64 um) falls to 86.40 um, which        to the next one. The top floorplan stops with    rows and pin gap in the top
                leaves a 1.62 um channel with no row and the     an error when the channel has no room for rows   floorplan log
                scan_out pin gaps reversed.                      and the scan_out pins.
DR12  medium    Tile 0 starts 1.35 um into the 8.64 um step, so  Heights that put an M4 or M6 track within 10 nm  ``make tile-pitch`` (85.32 and
                the north edge's phase moves with the height.    outside a tile edge are refused by both          86.40 um refused), the phase
                At 85.32 um an M6 track runs 2 nm outside all    floorplans, and the top floorplan reports both   report in the top floorplan
                eight north edges, the case that left 40         edges' phase.                                    log, and zero router
                spacing violations in top route run 6.                                                            violations on the 1.1 top
DR13  medium    ``make signoff`` runs with the release bars,     The 1.1 layouts are signed off with record runs  Sign-off record run 5, then
                which hold the main figures within 2% of the     first and the new figures committed, and then    clean sign-off run 3, whose
                committed sign-off figures (1.0.1's). Cutting    the clean ``make signoff`` runs. The run table   record check holds every main
                cells, die or power by more than that fails the  compares 1.1 with 1.0.                           figure of both levels
                release run, and it cannot record new figures.
====  ========  ===============================================  ===============================================  ==============================
