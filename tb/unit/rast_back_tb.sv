// Unit testbench of rast_back: drained words in, resolved beats out
module rast_back_tb;
  import rast_pkg::*;

  localparam int TILES = 24;
  localparam int WORDS = 256;
  localparam int DRAIN_START = DRAIN_DELAY + 1;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic         core_reset;
  logic         gate_off;
  logic         tile_flagged;
  logic [15:0]  flagged_tile;
  logic [31:0]  flagged_background;
  logic         flag_allowed;
  logic         tile_sent;
  logic         drain_west_valid;
  logic [7:0]   drain_west_index;
  logic [127:0] drain_west_data;
  logic         drain_east_valid;
  logic [7:0]   drain_east_index;
  logic [127:0] drain_east_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic         pix_first;
  logic         pix_last;
  logic [15:0]  pix_tile;

  rast_back dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .gate_off           (gate_off),
    .tile_flagged       (tile_flagged),
    .flagged_tile       (flagged_tile),
    .flagged_background (flagged_background),
    .flag_allowed       (flag_allowed),
    .tile_sent          (tile_sent),
    .drain_west_valid   (drain_west_valid),
    .drain_west_index   (drain_west_index),
    .drain_west_data    (drain_west_data),
    .drain_east_valid   (drain_east_valid),
    .drain_east_index   (drain_east_index),
    .drain_east_data    (drain_east_data),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_first          (pix_first),
    .pix_last           (pix_last),
    .pix_tile           (pix_tile)
  );

  // Reference resolve, from the specification text
  function automatic logic [7:0] rne(longint unsigned numerator, longint unsigned denominator);
    longint unsigned quotient;
    longint unsigned remainder;
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient > 255) begin
      $error("resolve result %0d out of range", quotient);
    end
    return quotient[7:0];
  endfunction

  function automatic logic [31:0] resolve_pixel(logic [127:0] word, logic [31:0] background);
    longint unsigned t;
    longint unsigned w;
    longint unsigned c;
    longint unsigned bg;
    logic [31:0] pixel;
    t = longint'(word[15:0]);
    w = longint'(word[37:16]);
    if (w == 0) begin
      return background;
    end
    for (int k = 0; k < 3; k++) begin
      c = longint'(word[38 + 30 * k +: 30]);
      bg = longint'(background[8 * k +: 8]);
      pixel[8 * k +: 8] = rne(c * (65536 - t) + bg * t * w, w * 65536);
    end
    bg = longint'(background[31:24]);
    pixel[31:24] = rne(255 * (65536 - t) + bg * t, 65536);
    return pixel;
  endfunction

  // Drained word from full sums, shifted as a tile does
  function automatic logic [127:0] drain_word(longint unsigned t, longint unsigned w, longint unsigned r, longint unsigned g, longint unsigned b);
    int s;
    s = 0;
    while ((w >> s) >= (64'd1 << 22)) begin
      s++;
    end
    return {30'(b >> s), 30'(g >> s), 30'(r >> s), 22'(w >> s), 16'(t)};
  endfunction

  function automatic longint unsigned random_below(longint unsigned limit);
    longint unsigned value;
    value = {$urandom(), $urandom()};
    return value % limit;
  endfunction

  function automatic logic [127:0] random_word();
    longint unsigned t;
    longint unsigned w;
    int pick;
    pick = $urandom_range(0, 9);
    case ($urandom_range(0, 5))
      0: t = 65535;
      1: t = 0;
      default: t = longint'($urandom_range(0, 65535));
    endcase
    case (pick)
      0: w = 0;
      1, 2: w = longint'($urandom_range(1, 300));
      3, 4: w = longint'($urandom_range(1, 1 << 22));
      5: w = (64'd1 << 30) - 1 - random_below(1000);
      default: w = random_below(64'd1 << 30);
    endcase
    return drain_word(t, w, random_below(255 * w + 1), random_below(255 * w + 1), (pick == 9) ? 255 * w : random_below(255 * w + 1));
  endfunction

  // Ties of both kinds and the end points of every field
  function automatic logic [127:0] directed_word(int p);
    case (p)
      0: return drain_word(32768, 1, 1, 3, 5);
      1: return drain_word(32768, 1, 0, 2, 4);
      2: return drain_word(32768, 3, 3, 9, 15);
      3: return drain_word(49152, 2, 1, 3, 6);
      4: return drain_word(16384, 4, 2, 6, 10);
      5: return drain_word(0, 1, 255, 0, 128);
      6: return drain_word(65535, 1, 255, 0, 128);
      7: return drain_word(65535, 0, 0, 0, 0);
      8: return drain_word(1000, 0, 0, 0, 0);
      9: return drain_word(0, (64'd1 << 30) - 1, 255 * ((64'd1 << 30) - 1), 0, 127 * ((64'd1 << 30) - 1));
      10: return drain_word(12345, (64'd1 << 22) - 1, 255 * ((64'd1 << 22) - 1), 1, 0);
      11: return drain_word(65534, (64'd1 << 22), 255 * (64'd1 << 22), 255 * (64'd1 << 22) - 1, 3);
      12: return drain_word(1, 1, 255, 255, 255);
      13: return drain_word(65535, 255, 255, 65025, 0);
      default: return random_word();
    endcase
  endfunction

  // Test plan state
  logic [127:0] words [TILES][WORDS];
  logic [31:0]  backgrounds [TILES];
  logic [15:0]  indices [TILES];
  logic [127:0] expected [TILES][64];
  int           drain_order [TILES];
  int           errors = 0;

  function automatic logic [31:0] tile_background(int n);
    case (n % 4)
      0: return 32'hFE01_0201;
      1: return 32'hFD00_00FF;
      2: return 32'h0000_0000;
      default: return $urandom();
    endcase
  endfunction

  initial begin
    for (int n = 0; n < TILES; n++) begin
      backgrounds[n] = tile_background(n);
      indices[n] = 16'($urandom());
      drain_order[n] = n % 3;
      for (int p = 0; p < WORDS; p++) begin
        words[n][p] = (n % 4 == 0) ? directed_word(p) : random_word();
      end
      for (int m = 0; m < 64; m++) begin
        for (int q = 0; q < 4; q++) begin
          expected[n][m][32 * q +: 32] = resolve_pixel(words[n][4 * m + q], backgrounds[n]);
        end
      end
    end
  end

  // Cycle-based stimulus and checks
  int  cycle;
  int  ready_mode;
  int  flags_sent;
  int  first_active;
  int  last_flag_cycle;
  int  flag_cycle [TILES];
  int  tiles_done;
  int  beat_count;
  int  tiles_held;
  int  flag_waits;
  int  stall_left;
  bit  flags_enabled;
  bit  held;
  bit  reset_sampled;
  bit  reset_once;
  int  wait_limit;
  logic [127:0] held_data;
  logic         held_first;
  logic         held_last;
  logic [15:0]  held_tile;

  // Position of pixel index p in the drain sequence of order mode m
  function automatic int drained_index(int mode, int slot);
    case (mode)
      1: return (slot & 32'hE0) | (31 - (slot & 31));
      2: return 255 - slot;
      default: return slot;
    endcase
  endfunction

  task automatic restart(int mode, int first_tile);
    core_reset <= 1'b1;
    flags_enabled <= 1'b0;
    repeat (3) @(posedge clk);
    first_active <= first_tile;
    flags_sent <= first_tile;
    tiles_done <= first_tile;
    tiles_held <= first_tile;
    beat_count <= 0;
    flag_waits <= 0;
    last_flag_cycle <= cycle - FLAG_SPACING;
    ready_mode <= mode;
    @(posedge clk);
    core_reset <= 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Ready patterns
    case (ready_mode)
      0: pix_ready <= 1'b1;
      1: pix_ready <= $urandom_range(0, 1) == 1;
      2: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          pix_ready <= 1'b0;
        end else if ($urandom_range(0, 99) == 0) begin
          stall_left <= $urandom_range(50, 700);
          pix_ready <= 1'b0;
        end else begin
          pix_ready <= 1'b1;
        end
      end
      default: pix_ready <= $urandom_range(0, 3) == 0;
    endcase

    // Last flags, at most one every FLAG_SPACING cycles and only while allowed
    tile_flagged <= 1'b0;
    if (!core_reset && flags_enabled && flags_sent < TILES && cycle - last_flag_cycle >= FLAG_SPACING) begin
      if (flag_allowed) begin
        tile_flagged <= 1'b1;
        flagged_tile <= indices[flags_sent];
        flagged_background <= backgrounds[flags_sent];
        flag_cycle[flags_sent] <= cycle + 1;
        last_flag_cycle <= cycle + 1;
        flags_sent <= flags_sent + 1;
      end else if (ready_mode == 0 && flags_sent >= 2) begin
        flag_waits <= flag_waits + 1;
      end
    end

    // Drain words, columns in turn 32 at a time
    drain_west_valid <= 1'b0;
    drain_east_valid <= 1'b0;
    drain_west_index <= 'x;
    drain_east_index <= 'x;
    drain_west_data <= 'x;
    drain_east_data <= 'x;
    for (int n = first_active; n < flags_sent; n++) begin
      int slot;
      int index;
      slot = cycle + 1 - flag_cycle[n] - DRAIN_START;
      if (slot >= 0 && slot < WORDS) begin
        index = drained_index(drain_order[n], slot);
        if (index[5]) begin
          drain_east_valid <= 1'b1;
          drain_east_index <= 8'(index);
          drain_east_data <= words[n][index];
        end else begin
          drain_west_valid <= 1'b1;
          drain_west_index <= 8'(index);
          drain_west_data <= words[n][index];
        end
      end
    end

    // Output stays put until taken
    if (held && !core_reset) begin
      if (!pix_valid || pix_data !== held_data || pix_first !== held_first || pix_last !== held_last || pix_tile !== held_tile) begin
        $error("cycle %0d: output changed before it was taken", cycle);
        errors++;
      end
    end
    held <= pix_valid && !pix_ready && !core_reset;
    held_data <= pix_data;
    held_first <= pix_first;
    held_last <= pix_last;
    held_tile <= pix_tile;

    // Beats against the reference
    if (pix_valid && pix_ready) begin
      if (tiles_done >= flags_sent) begin
        $error("cycle %0d: beat with no tile flagged", cycle);
        errors++;
      end else if (pix_data !== expected[tiles_done][beat_count] || pix_first !== (beat_count == 0) || pix_last !== (beat_count == 63) || pix_tile !== indices[tiles_done]) begin
        $error("cycle %0d: tile %0d beat %0d got %h first %b last %b tile %h, expected %h tile %h", cycle, tiles_done, beat_count, pix_data, pix_first, pix_last, pix_tile, expected[tiles_done][beat_count], indices[tiles_done]);
        errors++;
      end
      if (beat_count == 63) begin
        beat_count <= 0;
        tiles_done <= tiles_done + 1;
      end else begin
        beat_count <= beat_count + 1;
      end
    end

    // tile_sent one cycle after a pix_last beat is taken
    if (!core_reset && tile_sent !== (tiles_done > 0 && beat_count == 0 && tiles_held != tiles_done)) begin
      $error("cycle %0d: tile_sent %b", cycle, tile_sent);
      errors++;
    end
    tiles_held <= tiles_done;

    // flag_allowed follows the number of tiles between flag and last beat
    if (!core_reset && flag_allowed !== (flags_sent - int'(tile_flagged) - tiles_done < 2)) begin
      $error("cycle %0d: flag_allowed %b with %0d tiles in the back", cycle, flag_allowed, flags_sent - tiles_done);
      errors++;
    end

    // The back registers pix_valid, so it falls at the first edge that
    // samples the reset. Every control output is known once a reset ends.
    if (reset_sampled && pix_valid) begin
      $error("cycle %0d: pix_valid in reset", cycle);
      errors++;
    end
    if (reset_once && !core_reset && $isunknown({pix_valid, pix_first, pix_last, flag_allowed, tile_sent})) begin
      $error("cycle %0d: unknown control output: pix_valid %b pix_first %b pix_last %b flag_allowed %b tile_sent %b",
             cycle, pix_valid, pix_first, pix_last, flag_allowed, tile_sent);
      errors++;
    end
    reset_sampled <= core_reset;
    reset_once <= reset_once || core_reset;
  end

  task automatic run_tiles(int mode, int first_tile, int count);
    int limit;
    limit = cycle + 4000 * count;
    restart(mode, first_tile);
    flags_enabled <= 1'b1;
    while (tiles_done < first_tile + count && cycle < limit) begin
      @(posedge clk);
      if (flags_sent == first_tile + count) begin
        flags_enabled <= 1'b0;
      end
    end
    flags_enabled <= 1'b0;
    if (tiles_done != first_tile + count) begin
      $error("ready mode %0d: %0d of %0d tiles came out", mode, tiles_done - first_tile, count);
      errors++;
    end
    $display("ready mode %0d: tiles %0d to %0d out, last at cycle %0d, flags held back %0d cycles", mode, first_tile, tiles_done - 1, cycle, flag_waits);
  endtask

  initial begin
    core_reset = 1'b1;
    gate_off = 1'b0;
    pix_ready = 1'b0;
    tile_flagged = 1'b0;
    drain_west_valid = 1'b0;
    drain_east_valid = 1'b0;
    flags_enabled = 1'b0;
    ready_mode = 0;
    cycle = 0;
    flags_sent = 0;
    first_active = 0;
    tiles_done = 0;
    tiles_held = 0;
    beat_count = 0;
    stall_left = 0;
    held = 1'b0;
    last_flag_cycle = -FLAG_SPACING;
    repeat (4) @(posedge clk);

    // Full rate: every flag must go out FLAG_SPACING after the one before
    run_tiles(0, 0, 8);
    if (flag_waits != 0) begin
      $error("full rate not sustained: flags held back %0d cycles", flag_waits);
      errors++;
    end

    // Idle back closes its clock gate
    repeat (5) @(posedge clk);
    if (dut.clock_enable !== 1'b0) begin
      $error("clock gate still open when idle");
      errors++;
    end

    // Back-pressure
    run_tiles(1, 8, 6);
    run_tiles(2, 14, 5);
    run_tiles(3, 19, 3);

    // Reset in the middle of a screen tile, then a clean one
    restart(1, 0);
    flags_enabled <= 1'b1;
    repeat (400) @(posedge clk);

    // Reset lands on a beat that is waiting to be taken
    wait_limit = cycle + 4000;
    do begin
      @(negedge clk);
    end while (!(pix_valid === 1'b1 && pix_ready === 1'b0) && cycle < wait_limit);
    if (cycle >= wait_limit) begin
      $error("no waiting beat to reset on");
      errors++;
    end
    flags_enabled <= 1'b0;
    core_reset <= 1'b1;
    @(negedge clk);
    if (pix_valid !== 1'b0) begin
      $error("pix_valid %b after the first edge of reset", pix_valid);
      errors++;
    end
    run_tiles(0, 22, 2);

    $display("rast_back_tb: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "rast_back_tb failed");
    end
    $finish;
  end

endmodule
