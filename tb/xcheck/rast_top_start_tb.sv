// First screen tile after a minimum core reset from a chosen start state
`timescale 1ns / 1ps

module rast_top_start_tb;
  import rast_pkg::*;
  import rast_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SPLATS = 40;
  localparam int BEAT_TIMEOUT = 20000;
  localparam logic [15:0] TILE = 16'h0305;

  // Start state: zeros, ones, pattern, or none to leave the registers as the
  // simulator starts them
  string start;
  logic [31:0] start_word;
  int reset_cycles;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "pattern";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = CORE_RESET_CYCLES;
    case (start)
      "zeros": start_word = 32'h0000_0000;
      "ones": start_word = 32'hFFFF_FFFF;
      "pattern": start_word = 32'hFF00_0000;
      "none": start_word = 'x;
      default: $fatal(1, "unknown start state %s", start);
    endcase
  end

  // Clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.345 core_clk = !core_clk;
  always #2.5 apb_clk = !apb_clk;

  // Block under test
  logic                  core_rst_n = 1'b0;
  logic                  apb_rst_n = 1'b0;
  logic                  splat_valid = 1'b0;
  logic                  splat_ready;
  logic [127:0]          splat_data = '0;
  logic                  splat_first = 1'b0;
  logic                  splat_last = 1'b0;
  logic [15:0]           splat_tile = '0;
  logic                  pix_valid;
  logic [127:0]          pix_data;
  logic                  pix_first;
  logic                  pix_last;
  logic [15:0]           pix_tile;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  rast_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .splat_valid (splat_valid),
    .splat_ready (splat_ready),
    .splat_data  (splat_data),
    .splat_first (splat_first),
    .splat_last  (splat_last),
    .splat_tile  (splat_tile),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_tile    (pix_tile),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Start state, loaded at time 0 ahead of the reset: the tiles' held-entry
  // turn and opacities, and every register of the back end without a reset.
  // Wider registers take start_word repeated.
  `define START(path) if (start != "none") path = {40{start_word}};

  for (genvar t = 0; t < 8; t++) begin : g_start_tile
    // The pattern starts each tile at another turn, out of step with the
    // rest, as unknown counts may be.
    initial begin
      #0;
      if (start == "pattern") begin
        case (t)
          0: dut.u_tile_w0.hold_count = 2'(t);
          1: dut.u_tile_w1.hold_count = 2'(t);
          2: dut.u_tile_w2.hold_count = 2'(t);
          3: dut.u_tile_w3.hold_count = 2'(t);
          4: dut.u_tile_e0.hold_count = 2'(t);
          5: dut.u_tile_e1.hold_count = 2'(t);
          6: dut.u_tile_e2.hold_count = 2'(t);
          default: dut.u_tile_e3.hold_count = 2'(t);
        endcase
      end
    end
  end

  `define START_TILE(tile) \
    if (start != "pattern") begin \
      `START(tile.hold_count) \
    end \
    `START(tile.splat_opacity) \
    `START(tile.g_lane[0].u_lane.opacity) \
    `START(tile.g_lane[1].u_lane.opacity) \
    `START(tile.g_lane[2].u_lane.opacity) \
    `START(tile.g_lane[3].u_lane.opacity) \
    `START(tile.g_lane[4].u_lane.opacity) \
    `START(tile.g_lane[5].u_lane.opacity) \
    `START(tile.g_lane[6].u_lane.opacity) \
    `START(tile.g_lane[7].u_lane.opacity)

  initial begin
    #0;
    `START_TILE(dut.u_tile_w0)
    `START_TILE(dut.u_tile_w1)
    `START_TILE(dut.u_tile_w2)
    `START_TILE(dut.u_tile_w3)
    `START_TILE(dut.u_tile_e0)
    `START_TILE(dut.u_tile_e1)
    `START_TILE(dut.u_tile_e2)
    `START_TILE(dut.u_tile_e3)

    // Back end
    `START(dut.u_back.reset_delay)
    `START(dut.u_back.tile_slot)
    `START(dut.u_back.background_slot)
    `START(dut.u_back.west_index)
    `START(dut.u_back.west_data)
    `START(dut.u_back.east_index)
    `START(dut.u_back.east_data)
    `START(dut.u_back.read_buffer)

    // Resolve pipeline
    `START(dut.u_back.u_resolve.word_buffer)
    `START(dut.u_back.u_resolve.word)
    `START(dut.u_back.u_resolve.word_background)
    `START(dut.u_back.u_resolve.part_buffer)
    `START(dut.u_back.u_resolve.part_tw)
    `START(dut.u_back.u_resolve.part_colour)
    `START(dut.u_back.u_resolve.part_alpha)
    `START(dut.u_back.u_resolve.part_divisor)
    `START(dut.u_back.u_resolve.part_background)
    `START(dut.u_back.u_resolve.product_buffer)
    `START(dut.u_back.u_resolve.product_tw)
    `START(dut.u_back.u_resolve.product_colour)
    `START(dut.u_back.u_resolve.product_alpha)
    `START(dut.u_back.u_resolve.product_divisor)
    `START(dut.u_back.u_resolve.product_background)
    `START(dut.u_back.u_resolve.blend_buffer)
    `START(dut.u_back.u_resolve.blend_colour)
    `START(dut.u_back.u_resolve.blend_background)
    `START(dut.u_back.u_resolve.blend_alpha)
    `START(dut.u_back.u_resolve.blend_divisor)
    `START(dut.u_back.u_resolve.blend_triple)
    `START(dut.u_back.u_resolve.sum_buffer)
    `START(dut.u_back.u_resolve.sum_colour)
    `START(dut.u_back.u_resolve.sum_alpha)
    `START(dut.u_back.u_resolve.sum_divisor)
    `START(dut.u_back.u_resolve.sum_triple)
    `START(dut.u_back.u_resolve.out_buffer)
    `START(dut.u_back.u_resolve.out_pixel)

    // Output packing
    `START(dut.u_back.u_pixel_out.packed_pixels)
    `START(dut.u_back.u_pixel_out.entry)
    `START(dut.u_back.u_pixel_out.pix_tile)
  end

  // Divider stages are registers of their own generate blocks
  for (genvar s = 1; s <= 5; s++) begin : g_start_divide
    initial begin
      #0;
      `START(dut.u_back.u_resolve.divide_buffer[s])
      `START(dut.u_back.u_resolve.divide_divisor[s])
      `START(dut.u_back.u_resolve.divide_alpha[s])
      `START(dut.u_back.u_resolve.divide_remainder[s])
      `START(dut.u_back.u_resolve.divide_bits[s])
      `START(dut.u_back.u_resolve.divide_sticky[s])
      if (s < 5) begin
        `START(dut.u_back.u_resolve.divide_triple[s])
      end
    end
  end

  // Splat list of the tile
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int random_range(int low, int high);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return low + int'((random_state >> 33) % longint'(high - low + 1));
  endfunction

  // Conic terms from 1/512 to 1/64, with a cross term small enough to keep
  // every splat an ellipse
  localparam logic [15:0] CONIC [4] = '{16'h1800, 16'h1C00, 16'h2000, 16'h2400};
  localparam logic [15:0] CROSS [3] = '{16'h0000, 16'h1400, 16'h9400};

  function automatic rast_record_queue_t splat_list();
    rast_record_queue_t records;
    for (int n = 0; n < SPLATS; n++) begin
      int mean_x = 256 * int'(TILE[7:0]) + random_range(-32, 288);
      int mean_y = 256 * int'(TILE[15:8]) + random_range(-32, 288);
      logic [15:0] conic_a = CONIC[random_range(0, 3)];
      logic [15:0] conic_b = CROSS[random_range(0, 2)];
      logic [15:0] conic_c = CONIC[random_range(0, 3)];
      logic [7:0] opacity = 8'(random_range(128, 255));
      logic [7:0] red = 8'(random_range(0, 255));
      logic [7:0] green = 8'(random_range(0, 255));
      logic [7:0] blue = 8'(random_range(0, 255));
      records.push_back({blue, green, red, opacity, 16'h3C00, conic_c, conic_b, conic_a,
                         16'(mean_y), 16'(mean_x)});
    end
    return records;
  endfunction

  // Reset, one screen tile, and its 64 beats against the model
  int errors = 0;

  initial begin
    rast_record_queue_t records;
    rast_beat_queue_t expected;
    int beats = 0;
    int wait_cycles = 0;

    records = splat_list();
    expected = rast_expected_tile(TILE, records, rast_reset_config());

    // Inputs change on falling edges, away from the edges that sample them.
    // The core reset is low for exactly reset_cycles rising edges.
    fork
      begin
        repeat (reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join

    fork
      begin
        foreach (records[n]) begin
          @(negedge core_clk);
          splat_valid = 1'b1;
          splat_data = records[n];
          splat_first = n == 0;
          splat_last = n == SPLATS - 1;
          splat_tile = TILE;
          while (splat_ready !== 1'b1) @(negedge core_clk);
          @(posedge core_clk);
        end
        @(negedge core_clk);
        splat_valid = 1'b0;
      end
      begin
        // pix_ready is held high, so a beat valid at the falling edge is
        // taken at the next rising one
        while (beats < 64 && wait_cycles < BEAT_TIMEOUT) begin
          @(negedge core_clk);
          wait_cycles++;
          if (pix_valid === 1'b1) begin
            if (pix_data !== expected[beats] || pix_first !== (beats == 0) ||
                pix_last !== (beats == 63) || pix_tile !== TILE) begin
              errors++;
              if (errors <= 4) begin
                $display("beat %0d: data %h first %b last %b tile %h, expected %h first %b last %b tile %h",
                         beats, pix_data, pix_first, pix_last, pix_tile, expected[beats],
                         beats == 0, beats == 63, TILE);
              end
            end
            beats++;
          end
        end
      end
    join

    if (beats != 64) begin
      errors++;
      $display("%0d of 64 beats within %0d cycles", beats, BEAT_TIMEOUT);
    end
    repeat (200) @(posedge core_clk);
    if (pix_valid !== 1'b0) begin
      errors++;
      $display("pix_valid %b after the tile", pix_valid);
    end

    if (errors != 0) begin
      $display("FAIL start %s, reset %0d cycles: %0d errors", start, reset_cycles, errors);
      $fatal(1, "rast_top_start_tb failed");
    end
    $display("PASS start %s, reset %0d cycles: 64 beats of tile %h", start, reset_cycles, TILE);
    $finish;
  end

endmodule
