// Unit testbench of the tile partition
//
// Eight tiles, one for each tile_id, share one term bus and each gets its own
// drain input with random traffic outside its slot. Splat lists of several
// kinds go in, and every drained word is compared, at the exact cycle of the
// tile's slot, with a plain model of the pixel arithmetic. Term and drain
// pass-through are compared with a register model every cycle.
`timescale 1ns / 1ps

module rast_tile_tb;
  import rast_pkg::*;

  localparam int TILES = 8;
  localparam int FLAG_TO_IDLE = 320;

  // Clock and stimulus
  logic clk = 1'b0;
  logic rst_n;
  logic clk_en;
  logic term_valid;
  logic [1:0] term_beat;
  logic term_last;
  logic [TERM_DATA_WIDTH-1:0] term_data;

  always #1 clk = !clk;

  logic out_term_valid [TILES];
  logic [1:0] out_term_beat [TILES];
  logic out_term_last [TILES];
  logic [TERM_DATA_WIDTH-1:0] out_term_data [TILES];
  logic in_drain_valid [TILES];
  logic [DRAIN_INDEX_WIDTH-1:0] in_drain_index [TILES];
  logic [DRAIN_DATA_WIDTH-1:0] in_drain_data [TILES];
  logic out_drain_valid [TILES];
  logic [DRAIN_INDEX_WIDTH-1:0] out_drain_index [TILES];
  logic [DRAIN_DATA_WIDTH-1:0] out_drain_data [TILES];
  logic [TILE_CHAINS-1:0] out_scan [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    rast_tile u_tile (
      .core_clk        (clk),
      .core_rst_n      (rst_n),
      .clk_en          (clk_en),
      .tile_id         (3'(t)),
      .term_in_valid   (term_valid),
      .term_in_beat    (term_beat),
      .term_in_last    (term_last),
      .term_in_data    (term_data),
      .term_out_valid  (out_term_valid[t]),
      .term_out_beat   (out_term_beat[t]),
      .term_out_last   (out_term_last[t]),
      .term_out_data   (out_term_data[t]),
      .drain_in_valid  (in_drain_valid[t]),
      .drain_in_index  (in_drain_index[t]),
      .drain_in_data   (in_drain_data[t]),
      .drain_out_valid (out_drain_valid[t]),
      .drain_out_index (out_drain_index[t]),
      .drain_out_data  (out_drain_data[t]),
      .scan_en         (1'b0),
      .scan_in         ('0),
      .scan_out        (out_scan[t])
    );
  end

  // Reference model
  typedef struct {
    int q [16];
    int b [16];
    int c [8];
    int opacity;
    int red;
    int green;
    int blue;
    int weight;
  } splat_t;

  longint sum_w [TILES][TILE_PIXELS];
  longint sum_r [TILES][TILE_PIXELS];
  longint sum_g [TILES][TILE_PIXELS];
  longint sum_b [TILES][TILE_PIXELS];
  longint sum_t [TILES][TILE_PIXELS];

  int table_value [65];

  function automatic void clear_sums();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < TILE_PIXELS; p++) begin
        sum_w[t][p] = 0;
        sum_r[t][p] = 0;
        sum_g[t][p] = 0;
        sum_b[t][p] = 0;
        sum_t[t][p] = 65535;
      end
    end
  endfunction

  function automatic longint floor_half(longint value);
    if (value >= 0) return value / 2;
    return -((-value + 1) / 2);
  endfunction

  // Spec steps 1 to 9 for pixel p of tile t
  function automatic void blend_pixel(int t, int p, splat_t s);
    int r = p / 16;
    int x = p % 16;
    int row = 2 * t + r;
    longint offset = 2 * row - 15;
    int slot = 2 * (t / 2) + r;
    longint es = longint'(s.q[x]) + longint'(s.c[slot]) + floor_half(longint'(s.b[x]) * offset);
    longint e;
    longint n, k, g, v, coverage, alpha, aw;
    if (es >= 8192) return;
    e = es < 0 ? 0 : es;
    n = e >> 10;
    k = (e >> 4) % 64;
    g = e % 16;
    v = table_value[k] - (((table_value[k] - table_value[k+1]) * g) >> 4);
    coverage = v >> n;
    alpha = (s.opacity * coverage) >> 16;
    if (alpha == 0) return;
    aw = alpha * s.weight;
    if (sum_w[t][p] + aw < (longint'(1) << 30)) begin
      sum_w[t][p] += aw;
      sum_r[t][p] += aw * s.red;
      sum_g[t][p] += aw * s.green;
      sum_b[t][p] += aw * s.blue;
    end else begin
      full_updates++;
    end
    sum_t[t][p] = (sum_t[t][p] * (256 - alpha)) >> 8;
  endfunction

  function automatic logic [DRAIN_DATA_WIDTH-1:0] drain_word(int t, int p);
    int s = 0;
    while ((sum_w[t][p] >> s) >= (longint'(1) << 22)) s++;
    return {30'(sum_b[t][p] >> s), 30'(sum_g[t][p] >> s), 30'(sum_r[t][p] >> s),
            22'(sum_w[t][p] >> s), 16'(sum_t[t][p])};
  endfunction

  // Expected drain words by tile and cycle
  logic [DRAIN_INDEX_WIDTH+DRAIN_DATA_WIDTH-1:0] expected [TILES][longint];
  int max_shift_seen = 0;
  int full_updates = 0;

  // Checks
  longint cycle = 0;
  int errors = 0;
  int words_checked = 0;
  logic gate_open;
  logic clock_request;
  logic reset_now;
  logic reset_before;
  logic model_term_valid;
  logic [1:0] model_term_beat;
  logic model_term_last;
  logic [TERM_DATA_WIDTH-1:0] model_term_data;
  logic model_drain_valid [TILES];
  logic [DRAIN_INDEX_WIDTH-1:0] model_drain_index [TILES];
  logic [DRAIN_DATA_WIDTH-1:0] model_drain_data [TILES];

  task automatic check_outputs();
    for (int t = 0; t < TILES; t++) begin
      if (out_scan[t] !== '0) begin
        errors++;
        $display("cycle %0d tile %0d: scan_out not zero", cycle, t);
      end
      if (out_term_valid[t] !== model_term_valid ||
          (model_term_valid && {out_term_beat[t], out_term_last[t], out_term_data[t]} !==
                               {model_term_beat, model_term_last, model_term_data})) begin
        errors++;
        $display("cycle %0d tile %0d: term_out differs from term_in one register earlier", cycle, t);
      end
      if (expected[t].exists(cycle)) begin
        words_checked++;
        if (out_drain_valid[t] !== 1'b1 ||
            {out_drain_index[t], out_drain_data[t]} !== expected[t][cycle]) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d tile %0d: drain valid %b index %0d data %h, expected index %0d data %h",
                     cycle, t, out_drain_valid[t], out_drain_index[t], out_drain_data[t],
                     expected[t][cycle][DRAIN_DATA_WIDTH +: DRAIN_INDEX_WIDTH],
                     expected[t][cycle][DRAIN_DATA_WIDTH-1:0]);
          end
        end
        expected[t].delete(cycle);
      end else if (out_drain_valid[t] !== model_drain_valid[t] ||
                   (model_drain_valid[t] && {out_drain_index[t], out_drain_data[t]} !==
                                            {model_drain_index[t], model_drain_data[t]})) begin
        errors++;
        if (errors < 20) begin
          $display("cycle %0d tile %0d: drain_out valid %b outside the slot, pass-through expected %b",
                   cycle, t, out_drain_valid[t], model_drain_valid[t]);
        end
      end
    end
  endtask

  // Register model of the pass-through paths, updated at the clock edge that
  // ends the current cycle
  task automatic model_edge();
    gate_open = clock_request || reset_now || reset_before;
    if (gate_open) begin
      model_term_valid = !reset_now && term_valid;
      model_term_beat = term_beat;
      model_term_last = term_last;
      model_term_data = term_data;
      for (int t = 0; t < TILES; t++) begin
        model_drain_valid[t] = !reset_now && in_drain_valid[t];
        model_drain_index[t] = in_drain_index[t];
        model_drain_data[t] = in_drain_data[t];
      end
    end
    reset_before = reset_now;
    reset_now = !rst_n;
    clock_request = clk_en;
  endtask

  // Drain input traffic outside each tile's slot
  task automatic drive_drain_inputs();
    for (int t = 0; t < TILES; t++) begin
      if (!expected[t].exists(cycle + 1) && $urandom_range(99) < 30) begin
        in_drain_valid[t] = 1'b1;
        in_drain_index[t] = 8'($urandom);
        in_drain_data[t] = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        in_drain_valid[t] = 1'b0;
        in_drain_index[t] = 8'($urandom);
        in_drain_data[t] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  // One cycle: outputs of this cycle are checked, inputs driven, edge taken
  task automatic step();
    check_outputs();
    drive_drain_inputs();
    model_edge();
    @(negedge clk);
    cycle++;
  endtask

  // Stimulus
  longint last_flag_cycle = -100000;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic splat_t random_splat(int kind);
    splat_t s;
    int roll;
    for (int i = 0; i < 16; i++) begin
      case (kind)
        0: begin
          s.q[i] = pick(-3000, 9000);
          s.b[i] = pick(-400, 400);
        end
        1: begin
          s.q[i] = pick(-131072, 131071);
          s.b[i] = pick(-131072, 131071);
        end
        2: begin
          roll = pick(0, 5);
          s.q[i] = roll == 0 ? -131072 : roll == 1 ? 131071 : roll == 2 ? 8191 : roll == 3 ? 8192 : pick(-20, 20);
          roll = pick(0, 3);
          s.b[i] = roll == 0 ? -131072 : roll == 1 ? 131071 : pick(-2, 2);
        end
        3: begin
          s.q[i] = pick(-500, 2500);
          s.b[i] = pick(-60, 60);
        end
        default: begin
          s.q[i] = 0;
          s.b[i] = 0;
        end
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      case (kind)
        0: s.c[i] = pick(0, 3000);
        1: s.c[i] = pick(0, 262143);
        2: s.c[i] = pick(0, 2) == 0 ? 262143 : pick(0, 3);
        3: s.c[i] = pick(0, 600);
        default: s.c[i] = 0;
      endcase
    end
    roll = pick(0, 9);
    s.opacity = kind == 4 ? 255 : roll == 0 ? 0 : roll < 3 ? 255 : pick(1, 255);
    roll = pick(0, 19);
    s.weight = kind == 4 ? 1023 : roll == 0 ? 0 : roll < 3 ? 1023 : pick(1, 1023);
    s.red = pick(0, 3) == 0 ? 255 : pick(0, 255);
    s.green = pick(0, 3) == 0 ? 0 : pick(0, 255);
    s.blue = pick(0, 255);
    return s;
  endfunction

  function automatic splat_t void_splat(splat_t s);
    splat_t v = s;
    v.opacity = 0;
    return v;
  endfunction

  // Sends one splat in four consecutive beats and applies it to the model
  task automatic send_splat(splat_t s, logic last);
    longint flag_cycle = cycle;
    for (int beat = 0; beat < 4; beat++) begin
      term_valid = 1'b1;
      term_beat = 2'(beat);
      term_last = last;
      term_data = '0;
      for (int i = 0; i < 16; i++) begin
        case (beat)
          0: term_data[18*i +: 18] = 18'(s.q[i]);
          1: term_data[18*i +: 18] = 18'(s.b[i]);
          2: if (i < 8) term_data[18*i +: 18] = 18'(s.c[i]);
          default: ;
        endcase
      end
      if (beat == 3) begin
        term_data[ATTR_OPACITY +: 8] = 8'(s.opacity);
        term_data[ATTR_RED +: 8] = 8'(s.red);
        term_data[ATTR_GREEN +: 8] = 8'(s.green);
        term_data[ATTR_BLUE +: 8] = 8'(s.blue);
        term_data[ATTR_WEIGHT +: 10] = 10'(s.weight);
      end
      step();
    end
    term_valid = 1'b0;
    term_beat = 2'($urandom);
    term_last = 1'($urandom);
    term_data = {9{$urandom}};
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < TILE_PIXELS; p++) begin
        blend_pixel(t, p, s);
      end
    end
    if (last) begin
      if (flag_cycle - last_flag_cycle < FLAG_SPACING) begin
        $fatal(1, "testbench sent last flags %0d cycles apart", flag_cycle - last_flag_cycle);
      end
      last_flag_cycle = flag_cycle;
      for (int t = 0; t < TILES; t++) begin
        longint start = flag_cycle + DRAIN_DELAY + 62 * (t / 2) + 32 * (t % 2);
        for (int p = 0; p < TILE_PIXELS; p++) begin
          int s_bits = 0;
          while ((sum_w[t][p] >> s_bits) >= (longint'(1) << 22)) s_bits++;
          if (s_bits > max_shift_seen) max_shift_seen = s_bits;
          expected[t][start + p] = {8'(32 * t + p), drain_word(t, p)};
        end
      end
      clear_sums();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // Waits so that the next splat starts SPLAT_CYCLES or more after the last
  task automatic gap(int extra);
    idle(SPLAT_CYCLES - 4 + extra);
  endtask

  // Waits until the next last flag may go
  task automatic flag_gap();
    while (cycle - last_flag_cycle < FLAG_SPACING) step();
  endtask

  // A screen tile of n splats
  task automatic screen_tile(int n, int kind, int max_gap, logic void_last);
    splat_t s;
    for (int i = 0; i < n; i++) begin
      s = random_splat(kind < 0 ? pick(0, 3) : kind);
      if (i == n - 1) begin
        flag_gap();
        send_splat(void_last ? void_splat(s) : s, 1'b1);
      end else begin
        send_splat(s, 1'b0);
      end
      gap(pick(0, max_gap));
    end
  endtask

  // Clock gate closed for a while once every drain has ended
  task automatic sleep(int cycles);
    while (cycle - last_flag_cycle < FLAG_TO_IDLE) step();
    clk_en = 1'b0;
    idle(cycles);
    clk_en = 1'b1;
    idle(1);
  endtask

  // Words that would reach drain_out two cycles or more after the reset input
  // falls are lost
  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      for (longint c = cycle + 2; c < cycle + 400; c++) begin
        if (expected[t].exists(c)) expected[t].delete(c);
      end
    end
    idle(cycles);
    rst_n = 1'b1;
    clear_sums();
    last_flag_cycle = cycle - FLAG_SPACING;
  endtask

  // Long list that fills the weight sum of the pixels near the mean
  task automatic saturating_tile(int n);
    splat_t s;
    for (int i = 0; i < n; i++) begin
      s = random_splat(pick(0, 15) == 0 ? 3 : 4);
      if (i == n - 1) begin
        flag_gap();
      end
      send_splat(s, i == n - 1);
      gap(0);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k <= 64; k++) begin
      table_value[k] = int'($floor(65536.0 * (2.0 ** (-real'(k) / 64.0)) + 0.5));
    end
    clear_sums();
    rst_n = 1'b0;
    clk_en = 1'b0;
    term_valid = 1'b0;
    term_beat = '0;
    term_last = 1'b0;
    term_data = '0;
    clock_request = 1'b0;
    reset_now = 1'b1;
    reset_before = 1'b1;
    model_term_valid = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      model_drain_valid[t] = 1'b0;
      in_drain_valid[t] = 1'b0;
    end
    @(negedge clk);
    apply_reset(60);
    idle(3);
    clk_en = 1'b1;
    idle(5);

    // Single splat, then short lists with every kind of terms
    screen_tile(1, 3, 0, 1'b0);
    screen_tile(3, 0, 2, 1'b0);
    for (int kind = 0; kind < 4; kind++) begin
      screen_tile(pick(2, 12), kind, 3, 1'b0);
    end

    // Back-to-back screen tiles at full rate, void last splats
    for (int i = 0; i < 6; i++) begin
      screen_tile(pick(1, 90), -1, pick(0, 1) * 3, i % 3 == 0);
    end

    // Gate closed between screen tiles
    sleep(40);
    screen_tile(20, -1, 2, 1'b0);
    sleep(7);
    screen_tile(5, 3, 0, 1'b0);

    // Reset in the middle of a list
    screen_tile(4, 0, 0, 1'b0);
    for (int i = 0; i < 7; i++) begin
      send_splat(random_splat(3), 1'b0);
      gap(0);
    end
    idle(2);
    apply_reset(50);
    idle(2);
    screen_tile(9, -1, 1, 1'b0);

    // Weight sums that reach the full rule and the largest shift
    saturating_tile(4700);
    screen_tile(300, 3, 0, 1'b0);
    screen_tile(30, -1, 3, 1'b0);

    flag_gap();
    idle(FLAG_TO_IDLE);

    for (int t = 0; t < TILES; t++) begin
      if (expected[t].size() != 0) begin
        errors++;
        $display("tile %0d: %0d expected words never checked", t, expected[t].size());
      end
    end
    if (full_updates == 0) begin
      errors++;
      $display("no update met the full weight sum");
    end
    if (max_shift_seen < 8) begin
      errors++;
      $display("largest drain shift reached was %0d, not 8", max_shift_seen);
    end
    $display("LANES %0d seed %0d: %0d cycles, %0d drained words checked, %0d full updates, largest shift %0d, %0d errors",
             LANES, seed, cycle, words_checked, full_updates, max_shift_seen, errors);
    if (errors != 0) $fatal(1, "rast_tile_tb failed");
    $finish;
  end

endmodule
