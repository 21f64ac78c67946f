// Unit testbench of rast_front
module rast_front_tb;

  localparam int FLAG_SPACING = rast_pkg::FLAG_SPACING;
  localparam int TILE_CLOCK_HOLD = rast_pkg::TILE_CLOCK_HOLD;
  localparam int TILE_WAKE = rast_pkg::TILE_WAKE;

  typedef struct {
    logic [15:0][26:0] weight;
    logic [31:0]       background;
  } config_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  tile;
    bit           last;
    int           config_index;
    bit           commit;
  } splat_t;

  typedef struct {
    logic [127:0] data;
    bit           first;
    bit           last;
    logic [15:0]  tile;
  } offer_t;

  logic              clk = 1'b0;
  logic              core_reset = 1'b1;
  logic              scan_en = 1'b0;
  logic              gate_off = 1'b0;
  logic              run = 1'b1;
  logic              splat_valid = 1'b0;
  logic              splat_ready;
  logic [127:0]      splat_data = '0;
  logic              splat_first = 1'b0;
  logic              splat_last = 1'b0;
  logic [15:0]       splat_tile = '0;
  logic [31:0]       shadow_background = '0;
  logic [15:0][26:0] shadow_weight = {16{27'h00003FF}};
  logic              commit_request = 1'b0;
  logic              commit_taken;
  logic              tile_opened;
  logic              term_west_valid;
  logic [1:0]        term_west_beat;
  logic              term_west_last;
  logic [287:0]      term_west_data;
  logic              term_east_valid;
  logic [1:0]        term_east_beat;
  logic              term_east_last;
  logic [287:0]      term_east_data;
  logic              flag_allowed;
  logic              tile_flagged;
  logic [15:0]       flagged_tile;
  logic [31:0]       flagged_background;
  logic              tiles_clock_enable;

  rast_front u_front (.*);

  always #1 clk = ~clk;

  // Bench state
  longint     cycle = 0;
  int         errors = 0;
  int         checks = 0;
  config_t    configs[$];
  splat_t     expected[$];
  offer_t     offers[$];
  int         idle_percent = 0;
  int         stray_percent = 0;
  bit         tb_tile_open = 0;
  logic [15:0] tb_open_tile;
  int         tb_open_config;
  int         tb_current_config = 0;
  bit         commit_armed = 0;
  bit         commit_waiting = 0;
  int         commit_config;
  int         commits_sent = 0;
  int         commits_taken = 0;
  int         tagged_seen = 0;
  bit         commit_seen_for_tile = 0;
  int         accepted = 0;
  int         kept = 0;
  int         splats_seen = 0;
  int         tiles_opened = 0;
  int         tiles_flagged = 0;
  longint     last_flag_cycle = -1000000;
  longint     hold_until = -1;
  longint     beat0_cycles[$];
  int         pending_drains = 0;
  longint     drain_done[$];
  bit         flag_force_low = 0;
  int         low_run = 100;
  bit         written[2][1024];
  int         in_flight_limit = 2048 + 1 + 4;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference arithmetic, written from the specification text
  function automatic void fp16_read(input logic [15:0] value, output longint mantissa, output int exponent);
    exponent = int'(value[14:10]);
    mantissa = (exponent == 0) ? 0 : (1024 + longint'(value[9:0]));
    if (value[15]) begin
      mantissa = -mantissa;
    end
  endfunction

  function automatic logic [17:0] sat_s18(input logic signed [127:0] value);
    if (value > 131071) return 18'h1FFFF;
    if (value < -131072) return 18'h20000;
    return value[17:0];
  endfunction

  function automatic logic [17:0] sat_u18(input logic signed [127:0] value);
    if (value > 262143) return 18'h3FFFF;
    if (value < 0) return 18'h00000;
    return value[17:0];
  endfunction

  // Terms scaled by 2^40 and then floored by an arithmetic shift
  function automatic logic [17:0] term_q(input splat_t s, input int i);
    longint ma, mb, dx, dyc;
    int ea, eb;
    logic signed [127:0] scaled;
    fp16_read(s.data[47:32], ma, ea);
    fp16_read(s.data[63:48], mb, eb);
    dx = 16 * (16 * longint'(s.tile[7:0]) + i) + 8 - longint'(s.data[15:0]);
    dyc = 16 * (16 * longint'(s.tile[15:8]) + 8) - longint'(s.data[31:16]);
    scaled = (128'(ma * dx * dx) <<< (ea + 17)) + (128'(mb * dx * dyc) <<< (eb + 18));
    return sat_s18(scaled >>> 40);
  endfunction

  function automatic logic [17:0] term_b(input splat_t s, input int i);
    longint mb, dx;
    int eb;
    logic signed [127:0] scaled;
    fp16_read(s.data[63:48], mb, eb);
    dx = 16 * (16 * longint'(s.tile[7:0]) + i) + 8 - longint'(s.data[15:0]);
    scaled = 128'(mb * dx) <<< (eb + 22);
    return sat_s18(scaled >>> 40);
  endfunction

  function automatic logic [17:0] term_c(input splat_t s, input int j);
    longint mc, dy;
    int ec;
    logic signed [127:0] scaled;
    fp16_read(s.data[79:64], mc, ec);
    dy = 16 * (16 * longint'(s.tile[15:8]) + j) + 8 - longint'(s.data[31:16]);
    scaled = 128'(mc * dy * dy) <<< (ec + 17);
    return sat_u18(scaled >>> 40);
  endfunction

  function automatic bit is_nan(input logic [15:0] v);
    return v[14:10] == 5'h1F && v[9:0] != 0;
  endfunction

  function automatic bit is_infinite(input logic [15:0] v);
    return v[14:10] == 5'h1F && v[9:0] == 0;
  endfunction

  function automatic bit is_void(input logic [127:0] d);
    bit v;
    v = is_nan(d[47:32]) || is_nan(d[63:48]) || is_nan(d[79:64]) || is_nan(d[95:80]);
    v = v || is_infinite(d[47:32]) || is_infinite(d[63:48]) || is_infinite(d[79:64]);
    v = v || (d[47] && d[46:42] != 0) || (d[79] && d[78:74] != 0);
    return v;
  endfunction

  function automatic logic [9:0] depth_weight(input logic [15:0] depth, input config_t c);
    int segment, position, base, slope, w;
    int e;
    e = int'(depth[14:10]);
    if (depth[15] || e < 11) begin
      segment = 0;
      position = 0;
    end else if (e <= 26) begin
      segment = e - 11;
      position = int'(depth[9:0]);
    end else begin
      segment = 15;
      position = 1023;
    end
    base = int'(c.weight[segment][9:0]);
    slope = int'($signed(c.weight[segment][26:16]));
    w = base + ((slope * position) >>> 10);
    if (w < 0) w = 0;
    if (w > 1023) w = 1023;
    return w[9:0];
  endfunction

  function automatic logic [287:0] expected_beat(input splat_t s, input int beat, input int column);
    logic [287:0] data;
    data = '0;
    case (beat)
      0: for (int i = 0; i < 16; i++) data[18*i +: 18] = term_q(s, i);
      1: for (int i = 0; i < 16; i++) data[18*i +: 18] = term_b(s, i);
      2: for (int slot = 0; slot < 8; slot++) data[18*slot +: 18] = term_c(s, 4 * (slot / 2) + 2 * column + slot % 2);
      default: begin
        data[7:0] = is_void(s.data) ? 8'd0 : s.data[103:96];
        data[31:8] = s.data[127:104];
        data[41:32] = depth_weight(s.data[95:80], configs[s.config_index]);
      end
    endcase
    return data;
  endfunction

  // Record generation
  function automatic logic [15:0] random_fp16(input int style);
    logic [15:0] v;
    int pick;
    v = 16'($urandom);
    pick = $urandom_range(0, 99);
    case (style)
      0: begin
        // conic a or c: mostly positive, moderate exponents
        v[15] = (pick < 3);
        v[14:10] = 5'($urandom_range(4, 20));
        if (pick >= 90) v[14:10] = 5'($urandom_range(0, 31));
        if (pick == 97) v[14:0] = 15'h0000;
        if (pick == 98) v[14:10] = 5'h1F;
      end
      1: begin
        // conic b: either sign
        v[14:10] = 5'($urandom_range(2, 18));
        if (pick >= 90) v[14:10] = 5'($urandom_range(0, 31));
        if (pick == 97) v[14:10] = 5'd0;
      end
      default: begin
        // depth: every range of the weight table
        v[15] = (pick < 5);
        v[14:10] = 5'($urandom_range(0, 31));
        if (pick == 98) v[14:0] = 15'h7C00;
      end
    endcase
    return v;
  endfunction

  function automatic logic [127:0] random_record(input logic [15:0] tile);
    logic [127:0] d;
    int pick;
    d = {$urandom, $urandom, $urandom, $urandom};
    pick = $urandom_range(0, 99);
    if (pick < 80) begin
      d[15:0] = 16'(256 * int'(tile[7:0]) + $urandom_range(0, 767) - 256);
      d[31:16] = 16'(256 * int'(tile[15:8]) + $urandom_range(0, 767) - 256);
    end
    d[47:32] = random_fp16(0);
    d[63:48] = random_fp16(1);
    d[79:64] = random_fp16(0);
    d[95:80] = random_fp16(2);
    return d;
  endfunction

  function automatic void queue_tile(input logic [15:0] tile, input int length);
    offer_t o;
    for (int n = 0; n < length; n++) begin
      if (n == 0 && $urandom_range(0, 99) < stray_percent) begin
        o.data = random_record(tile);
        o.first = 1'b0;
        o.last = 1'b0;
        o.tile = 16'($urandom);
        offers.push_back(o);
      end
      o.data = random_record(tile);
      o.first = (n == 0);
      o.last = (n == length - 1);
      o.tile = (n == 0) ? tile : 16'($urandom);
      // splat_first inside an open tile is not read
      if (n != 0 && $urandom_range(0, 99) < 2) o.first = 1'b1;
      offers.push_back(o);
    end
  endfunction

  // Splat driver
  bit taken = 0;

  always @(negedge clk) begin
    if (!splat_valid || taken) begin
      if (offers.size() > 0 && $urandom_range(0, 99) >= idle_percent) begin
        offer_t o;
        o = offers.pop_front();
        splat_valid <= 1'b1;
        splat_data <= o.data;
        splat_first <= o.first;
        splat_last <= o.last;
        splat_tile <= o.tile;
      end else begin
        splat_valid <= 1'b0;
      end
    end
  end

  // Acceptance model
  always @(posedge clk) begin
    bit tag_now;
    bit consumed;
    cycle <= cycle + 1;
    taken = splat_valid && splat_ready;
    tag_now = commit_armed || commit_request;
    consumed = 0;
    if (taken) begin
      accepted++;
      if (core_reset) fail("record accepted in reset");
      if (!run_seen) fail("record accepted with run low");
      if (tb_tile_open || splat_first) begin
        splat_t s;
        s.commit = 0;
        if (!tb_tile_open) begin
          tb_tile_open = 1;
          tb_open_tile = splat_tile;
          tiles_opened++;
          if (tag_now) begin
            configs.push_back(configs[commit_config]);
            tb_current_config = configs.size() - 1;
            consumed = 1;
            s.commit = 1;
          end
          tb_open_config = tb_current_config;
        end
        s.data = splat_data;
        s.tile = tb_open_tile;
        s.last = splat_last;
        s.config_index = tb_open_config;
        expected.push_back(s);
        kept++;
        if (splat_last) tb_tile_open = 0;
      end
    end
    commit_armed = tag_now && !consumed;
  end

  // run as seen one cycle earlier, since splat_ready is registered
  bit run_seen = 1;
  always @(posedge clk) run_seen <= run;

  // Back model: fewer than two tiles between flag and last pixel
  always @(posedge clk) begin
    if (tile_flagged) begin
      pending_drains++;
      drain_done.push_back(cycle + $urandom_range(300, 700));
    end
    while (drain_done.size() > 0 && drain_done[0] <= cycle) begin
      void'(drain_done.pop_front());
      pending_drains--;
    end
    flag_allowed <= (pending_drains < 2) && !flag_force_low && !core_reset;
  end

  always @(posedge clk) begin
    if (flag_allowed) low_run <= 0;
    else low_run <= low_run + 1;
  end

  // Term bus monitor
  splat_t current;
  int     beat_expected = 0;
  bit     in_splat = 0;
  bit     clock_history[$];

  always @(posedge clk) begin
    clock_history.push_back(tiles_clock_enable);
    if (clock_history.size() > TILE_WAKE + 1) void'(clock_history.pop_front());

    if (!core_reset) begin
      if (term_west_valid !== term_east_valid || term_west_beat !== term_east_beat || term_west_last !== term_east_last) begin
        fail("west and east control differ");
      end
      if (in_splat && !term_west_valid) fail("gap inside a splat's beats");
      if (term_west_valid) begin
        if (term_west_beat != 2'(beat_expected)) fail($sformatf("beat %0d where %0d expected", term_west_beat, beat_expected));
        if (term_west_beat == 0) begin
          if (!in_splat) begin
            for (int h = 0; h < TILE_WAKE; h++) begin
              if (!clock_history[h]) fail("tile clock not raised early enough");
            end
          end
          if (expected.size() == 0) begin
            fail("beat with no splat expected");
          end else begin
            current = expected.pop_front();
          end
          splats_seen++;
          beat0_cycles.push_back(cycle);
          if (current.commit) begin
            tagged_seen++;
            if (commits_taken < tagged_seen) fail("tagged tile sent before its commit was taken");
          end
          if (tile_flagged !== current.last) fail("tile_flagged does not match the last splat");
          if (current.last) begin
            tiles_flagged++;
            if (cycle - last_flag_cycle < FLAG_SPACING) fail($sformatf("flags %0d cycles apart", cycle - last_flag_cycle));
            if (low_run > 12) fail("flag sent while flag_allowed was low");
            last_flag_cycle = cycle;
            hold_until = cycle + TILE_CLOCK_HOLD;
            if (flagged_tile !== current.tile) fail("flagged_tile wrong");
            if (flagged_background !== configs[current.config_index].background) fail("flagged_background wrong");
          end
          in_splat = 1;
        end else if (tile_flagged) begin
          fail("tile_flagged outside beat 0");
        end
        if (term_west_last !== current.last) fail("last flag wrong");
        for (int column = 0; column < 2; column++) begin
          logic [287:0] want;
          logic [287:0] got;
          want = expected_beat(current, int'(term_west_beat), column);
          got = (column == 0) ? term_west_data : term_east_data;
          checks++;
          if (got !== want) begin
            fail($sformatf("beat %0d column %0d of splat %0d differs", term_west_beat, column, splats_seen));
            for (int k = 0; k < 16; k++) begin
              if (got[18*k +: 18] !== want[18*k +: 18]) begin
                $display("   slot %0d got %h want %h record %h tile %h", k, got[18*k +: 18], want[18*k +: 18], current.data, current.tile);
              end
            end
          end
        end
        if (term_west_beat == 3) begin
          in_splat = 0;
          beat_expected = 0;
        end else begin
          beat_expected = beat_expected + 1;
        end
      end else if (tile_flagged) begin
        fail("tile_flagged without a beat");
      end
      if (cycle <= hold_until && !tiles_clock_enable) fail("tile clock dropped before the hold ended");
    end
  end

  // Commits
  always @(posedge clk) begin
    if (commit_taken) begin
      commits_taken++;
      if (!commit_waiting) fail("commit_taken without a pending commit");
      commit_waiting = 0;
    end
  end

  task automatic send_commit();
    config_t c;
    wait (!commit_waiting);
    @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      c.weight[k] = {11'($urandom), 6'd0, 10'($urandom)};
    end
    c.background = $urandom;
    shadow_weight = c.weight;
    shadow_background = c.background;
    configs.push_back(c);
    commit_config = configs.size() - 1;
    commit_request = 1'b1;
    commit_waiting = 1;
    commits_sent++;
    @(negedge clk);
    commit_request = 1'b0;
  endtask

  // List buffer order: a read never comes before its write
  always @(posedge clk) begin
    if (!core_reset) begin
      if (u_front.u_feeder.fetch) begin
        if (!written[u_front.read_bank][u_front.read_index]) fail("record read before it was written");
        if (u_front.write_valid && u_front.write_bank == u_front.read_bank && u_front.write_index[1:0] == u_front.read_index[1:0]) begin
          fail("read and write of one macro in one cycle");
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (u_front.bank_release[b]) begin
          for (int k = 0; k < 1024; k++) written[b][k] = 0;
        end
      end
      if (u_front.write_valid) written[u_front.write_bank][u_front.write_index] = 1;
      if (kept - splats_seen > in_flight_limit) fail("more records held than the buffer can store");
    end
    if (core_reset && splat_ready) fail("splat_ready high in reset");
  end

  // Phases
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || splat_valid || expected.size() > 0 || in_splat) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("not drained: %0d offers, %0d expected", offers.size(), expected.size()));
  endtask

  task automatic check_idle();
    repeat (TILE_CLOCK_HOLD + 40) @(posedge clk);
    if (tiles_clock_enable) fail("tile clock still enabled when idle");
    if (u_front.feeder_enable) fail("feeder clock gate open when idle");
    if (!splat_ready && run) fail("splat_ready low when idle");
  endtask

  task automatic measure(input string name, input int first_index, input int count);
    longint span;
    longint worst;
    worst = 0;
    for (int k = first_index + 1; k < first_index + count; k++) begin
      if (beat0_cycles[k] - beat0_cycles[k - 1] > worst) worst = beat0_cycles[k] - beat0_cycles[k - 1];
    end
    span = beat0_cycles[first_index + count - 1] - beat0_cycles[first_index];
    $display("%s: %0d splats, %.3f cycles per splat, longest gap %0d", name, count, real'(span) / real'(count - 1), worst);
    if (span != longint'(rast_pkg::SPLAT_CYCLES) * (count - 1)) fail($sformatf("%s not at full rate", name));
  endtask

  initial begin
    int start;
    configs.push_back('{weight: {16{27'h00003FF}}, background: 32'd0});
    repeat (8) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    repeat (4) @(posedge clk);

    // Single tiles of several lengths with idle cycles and stray records
    idle_percent = 30;
    stray_percent = 3;
    begin
      int lengths[5] = '{1, 72, 1024, 1025, 2500};
      for (int k = 0; k < 5; k++) begin
        if (k % 2 == 1) send_commit();
        queue_tile(16'($urandom), lengths[k]);
        wait_drained(200000);
        $display("length %0d: done, %0d errors so far", lengths[k], errors);
      end
    end
    check_idle();

    // Full rate, 64 then 1024
    idle_percent = 0;
    stray_percent = 0;
    start = beat0_cycles.size();
    queue_tile(16'h0102, 64);
    queue_tile(16'h0103, 1024);
    wait_drained(200000);
    measure("64 then 1024", start, 1088);
    check_idle();

    // Full rate, 1025 then 1024
    start = beat0_cycles.size();
    send_commit();
    queue_tile(16'h0a0b, 1025);
    queue_tile(16'h0a0c, 1024);
    wait_drained(200000);
    measure("1025 then 1024", start, 2049);
    check_idle();

    // Back-to-back short tiles with commits: flag spacing and flag_allowed
    idle_percent = 10;
    stray_percent = 5;
    for (int k = 0; k < 40; k++) begin
      queue_tile(16'($urandom), $urandom_range(1, 90));
      if (k % 7 == 3) send_commit();
    end
    wait_drained(400000);
    check_idle();

    // flag_allowed held low while lists end
    idle_percent = 0;
    flag_force_low = 1;
    for (int k = 0; k < 3; k++) queue_tile(16'($urandom), $urandom_range(5, 40));
    repeat (12) @(posedge clk);
    begin
      int flags_before;
      flags_before = tiles_flagged;
      repeat (5000) @(posedge clk);
      if (tiles_flagged != flags_before) fail("flag sent while flag_allowed held low");
      if (expected.size() == 0) fail("lists drained while flag_allowed held low");
    end
    flag_force_low = 0;
    wait_drained(100000);
    check_idle();

    // run low stops the input
    queue_tile(16'h2233, 300);
    repeat (100) @(posedge clk);
    @(negedge clk);
    run = 1'b0;
    repeat (200) @(posedge clk);
    @(negedge clk);
    run = 1'b1;
    wait_drained(100000);
    check_idle();

    if (commits_taken != commits_sent) fail($sformatf("%0d commits sent, %0d taken", commits_sent, commits_taken));
    $display("splats %0d, tiles opened %0d, flagged %0d, accepted %0d, kept %0d, beats checked %0d, commits %0d",
             splats_seen, tiles_opened, tiles_flagged, accepted, kept, checks, commits_taken);
    if (tile_opened_count != tiles_opened) fail("tile_opened pulses differ from tiles opened");
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  int tile_opened_count = 0;
  always @(posedge clk) if (tile_opened) tile_opened_count++;

  initial begin
    #20000000;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
