Petworth-RAST implementation plan
=================================

Units of the top
----------------

The top's own logic is split into four units and the reset block. Each unit
has one clock input, ``clk``, which is ``core_clk`` or ``apb_clk`` at the top
level. Clock gates are instantiated inside the units, through the
``rast_clock_gate`` wrapper, so that each unit owns the enable of its own
gate. Internal resets are active high and synchronous, and come from
``rast_reset`` already synchronized and distributed.

============================  ==========================================================
Unit                          Contents
============================  ==========================================================
``rast_front``                splat input (ungated), list buffer with eight SRAMs,
                              feeders, weight lookup, term bus outputs, tile clock
                              request
``rast_back``                 drain boundary registers, resolve buffers with two SRAMs,
                              resolve arithmetic, pixel output
``rast_regs``                 APB side, request and acknowledge crossing, core-side
                              registers
``rast_reset``                reset synchronizers and distribution, core-in-reset flag
``rast_tile`` (eight)         tile partitions
============================  ==========================================================

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All are on ``core_clk`` and are registered at their source unless noted.

==========================  ========  ===============  ===============================================
Signal                      Width     From, to         Meaning
==========================  ========  ===============  ===============================================
``run``                     1         regs, front      CTRL.RUN
``gate_off``                1         regs, all        CTRL.GATE_OFF, every functional gate open
``shadow_background``       32        regs, front      BACKGROUND shadow
``shadow_weight``           16 x 27   regs, front      WEIGHT0..15 shadow, [9:0] base, [26:16] slope
``commit_request``          1         regs, front      pulse: a commit was performed
``commit_taken``            1         front, regs      pulse: the feeders started the tagged tile
``tile_opened``             1         front, regs      pulse: a record opened a screen tile
``tile_sent``               1         back, regs       pulse: a beat with pix_last was taken
``flag_allowed``            1         back, front      fewer than two screen tiles are between their
                                                       last flag and their last pixel beat
``tile_flagged``            1         front, back      pulse: beat 0 of a last-flagged splat left
``flagged_tile``            16        front, back      screen tile index, with tile_flagged
``flagged_background``      32        front, back      its background, with tile_flagged
``term_west_*``,            292 each  front, top       term buses, registered again in the top
``term_east_*``                                        next to each column's entry
``tiles_clock_enable``      1         front, top       tiles need their clock, registered in the
                                                       top once for each tile as ``clk_en``
``drain_west_*``,           137 each  tiles, back      drain_out of tile 0 of each column
``drain_east_*``
``core_reset``              1         reset, units     distributed core reset, active high
``core_reset_tile``         8         reset, tiles     one register for each tile, active low at the
                                                       tile's ``core_rst_n``
``apb_reset``               1         reset, regs      synchronized APB reset, active high
``core_in_reset_apb``       1         reset, regs      core-in-reset flag, on apb_clk
============================  ========  ===============  ===============================================

Timing between feeders, tiles and resolve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which beat 0 of a splat with the last flag is in the
front's term output register. The top's column register passes it to tile
position 0 in cycle 1, and each tile's term register one position further in
each later cycle. The tile at position k in column c therefore sees beat 0 on
``term_in`` in cycle ``1 + k``. It starts its drain ``DRAIN_DELAY + 62 k +
32 c`` cycles after that, 32 pixels in ascending index. Every drain hop adds one
register, and the back registers the drain buses once more, so that pixel
index p of the screen tile reaches the back's boundary register in cycle
``DRAIN_DELAY + 2 + p``, in raster order.

The front sends last flags at least ``FLAG_SPACING`` (288) cycles apart and
only while ``flag_allowed`` is high. A tile's drain set is then empty when it
swaps again, and the resolve buffer that the drain fills has been sent. The
front raises ``tiles_clock_enable`` at least ``TILE_WAKE`` (4) cycles before
the first beat that it sends and holds it until ``TILE_CLOCK_HOLD`` (304)
cycles after the last flag.
