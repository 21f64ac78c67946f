// Tile partition: two pixel rows of the screen tile
//
// The tile passes the term bus on through one register and copies the beats
// it needs from that register into a fill buffer, which moves to the blend
// buffer when the row terms arrive, so the next splat can fill while the lanes
// blend this one. LANES lanes blend each splat into the tile's 32 pixels.
// After the last splat of a screen tile the lanes swap their sum sets, and the
// finished sums go down the drain bus in the tile's slot, one pixel a cycle.
module rast_tile
  import rast_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         clk_en,
  input  logic [2:0]                   tile_id,

  input  logic                         term_in_valid,
  input  logic [1:0]                   term_in_beat,
  input  logic                         term_in_last,
  input  logic [TERM_DATA_WIDTH-1:0]   term_in_data,
  output logic                         term_out_valid,
  output logic [1:0]                   term_out_beat,
  output logic                         term_out_last,
  output logic [TERM_DATA_WIDTH-1:0]   term_out_data,

  input  logic                         drain_in_valid,
  input  logic [DRAIN_INDEX_WIDTH-1:0] drain_in_index,
  input  logic [DRAIN_DATA_WIDTH-1:0]  drain_in_data,
  output logic                         drain_out_valid,
  output logic [DRAIN_INDEX_WIDTH-1:0] drain_out_index,
  output logic [DRAIN_DATA_WIDTH-1:0]  drain_out_data,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]       scan_out
);

  localparam int SLOT_BITS = $clog2(PIXELS_PER_LANE);
  localparam int ROW_LANES = LANES / TILE_ROWS;
  localparam int FRONT_STAGES = 6;
  localparam int SWAP_DELAY = FRONT_STAGES + 1;
  localparam int COLOR_WEIGHT_WIDTH = WEIGHT_WIDTH + 8;
  localparam int COLOR_TRIPLE_WIDTH = WEIGHT_WIDTH + 10;

  if (!(LANES == 2 || LANES == 4 || LANES == 8)) begin : lanes_must_be_2_4_or_8
    rast_lane_count_not_supported u_stop ();
  end

  // Reset and root clock gate
  logic tile_rst_n;
  logic reset;
  logic reset_trail;
  logic clock_request;
  logic clk;

  always_ff @(posedge core_clk) begin
    tile_rst_n <= core_rst_n;
    reset_trail <= reset;
    clock_request <= clk_en;
  end

  assign reset = !tile_rst_n;

  // The gate stays open through reset and the cycle after it, so that the
  // synchronous reset reaches every gated flop.
  rast_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (clock_request || reset || reset_trail),
    .scan_en   (scan_en),
    .gated_clk (clk)
  );

  assign scan_out = '0;

  // Tile position, registered so that no path starts at the tied pins
  logic [2:0] tile_number;
  logic [8:0] slot_offset;

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
    slot_offset <= 9'(DRAIN_DELAY - 4) + 9'(62 * tile_id[2:1]) + 9'(32 * tile_id[0]);
  end

  // Term register, with a second copy of the beat controls for the capture
  // logic so that the port flops drive the ports alone
  logic term_valid;
  logic [1:0] term_beat;
  logic term_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_out_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      term_out_valid <= term_in_valid;
      term_valid <= term_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_out_beat <= term_in_beat;
    term_out_last <= term_in_last;
    term_out_data <= term_in_data;
    term_beat <= term_in_beat;
    term_last <= term_in_last;
  end

  // Beat decode
  logic beat_q;
  logic beat_b;
  logic beat_c;
  logic beat_attributes;
  logic flag_seen;

  assign beat_q = term_valid && term_beat == 2'd0;
  assign beat_b = term_valid && term_beat == 2'd1;
  assign beat_c = term_valid && term_beat == 2'd2;
  assign beat_attributes = term_valid && term_beat == 2'd3;
  assign flag_seen = beat_q && term_last;

  // Fill and blend buffers
  logic [TERM_DATA_WIDTH-1:0] fill_q;
  logic [TERM_DATA_WIDTH-1:0] fill_b;
  logic [TERM_DATA_WIDTH-1:0] blend_q;
  logic [TERM_DATA_WIDTH-1:0] blend_b;
  logic [TERM_WIDTH-1:0] bus_c [TILE_ROWS];
  logic [TERM_WIDTH-1:0] blend_c [TILE_ROWS];
  logic blend_last;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row_term
    logic [2:0] bus_slot;
    assign bus_slot = {tile_number[2:1], 1'(r)};
    assign bus_c[r] = term_out_data[TERM_WIDTH*bus_slot +: TERM_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (beat_q) begin
      fill_q <= term_out_data;
    end
    if (beat_b) begin
      fill_b <= term_out_data;
    end
    if (beat_c) begin
      blend_q <= fill_q;
      blend_b <= fill_b;
      blend_c <= bus_c;
      blend_last <= term_last;
    end
  end

  // Splat attributes
  logic [ALPHA_WIDTH-1:0] splat_opacity;
  logic [WEIGHT_WIDTH-1:0] splat_weight;
  logic [7:0] splat_red;
  logic [7:0] splat_green;
  logic [7:0] splat_blue;

  // Opacity is cleared in reset, so that idle lanes form a known zero alpha
  always_ff @(posedge clk) begin
    if (reset) begin
      splat_opacity <= '0;
    end else if (beat_attributes) begin
      splat_opacity <= term_out_data[ATTR_OPACITY +: ALPHA_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_attributes) begin
      splat_weight <= term_out_data[ATTR_WEIGHT +: WEIGHT_WIDTH];
      splat_red <= term_out_data[ATTR_RED +: 8];
      splat_green <= term_out_data[ATTR_GREEN +: 8];
      splat_blue <= term_out_data[ATTR_BLUE +: 8];
    end
  end

  // Splat sequencing: the lanes take a splat's pixels in the PIXELS_PER_LANE
  // cycles after its row terms, and the control bits follow it down the lanes.
  logic [SLOT_BITS:0] front_count;
  logic front_valid;
  logic exponent_valid;
  logic [5:1] splat_start;
  logic [SWAP_DELAY:1] swap_stage;

  assign front_valid = front_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_count <= '0;
      exponent_valid <= 1'b0;
      splat_start <= '0;
      swap_stage <= '0;
    end else begin
      front_count <= beat_c ? (SLOT_BITS+1)'(PIXELS_PER_LANE) : front_count - (SLOT_BITS+1)'(front_valid);
      exponent_valid <= front_valid;
      splat_start <= {splat_start[4:1], beat_c};
      swap_stage <= {swap_stage[SWAP_DELAY-1:1], front_valid && blend_last};
    end
  end

  // Weight times colour, first as products of the colour's two nibbles
  localparam int NIBBLE_PRODUCT_WIDTH = WEIGHT_WIDTH + 4;

  logic [NIBBLE_PRODUCT_WIDTH-1:0] red_low;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] red_high;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] green_low;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] green_high;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] blue_low;
  logic [NIBBLE_PRODUCT_WIDTH-1:0] blue_high;

  always_ff @(posedge clk) begin
    red_low <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_red[3:0]);
    red_high <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_red[7:4]);
    green_low <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_green[3:0]);
    green_high <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_green[7:4]);
    blue_low <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_blue[3:0]);
    blue_high <= NIBBLE_PRODUCT_WIDTH'(splat_weight) * NIBBLE_PRODUCT_WIDTH'(splat_blue[7:4]);
  end

  // Weighted colour once and three times, and the weight once and three
  // times, in step with the addend stage. The nibble products run free and
  // are taken here from the attributes of cycle 4.
  function automatic logic [COLOR_TRIPLE_WIDTH-1:0] nibble_sum(
    input logic [NIBBLE_PRODUCT_WIDTH-1:0] low,
    input logic [NIBBLE_PRODUCT_WIDTH-1:0] high,
    input logic                            triple
  );
    logic [COLOR_TRIPLE_WIDTH-1:0] single;
    single = COLOR_TRIPLE_WIDTH'(low) + (COLOR_TRIPLE_WIDTH'(high) << 4);
    if (triple) begin
      return single + COLOR_TRIPLE_WIDTH'(low) * 2 + (COLOR_TRIPLE_WIDTH'(high) << 5);
    end
    return single;
  endfunction

  logic [WEIGHT_WIDTH-1:0] lane_weight;
  logic [WEIGHT_WIDTH+1:0] lane_weight_triple;
  logic [COLOR_WEIGHT_WIDTH-1:0] lane_weight_red;
  logic [COLOR_WEIGHT_WIDTH-1:0] lane_weight_green;
  logic [COLOR_WEIGHT_WIDTH-1:0] lane_weight_blue;
  logic [COLOR_TRIPLE_WIDTH-1:0] lane_weight_red_triple;
  logic [COLOR_TRIPLE_WIDTH-1:0] lane_weight_green_triple;
  logic [COLOR_TRIPLE_WIDTH-1:0] lane_weight_blue_triple;

  always_ff @(posedge clk) begin
    if (splat_start[5]) begin
      lane_weight <= splat_weight;
      lane_weight_triple <= (WEIGHT_WIDTH+2)'(splat_weight) * 3;
      lane_weight_red <= COLOR_WEIGHT_WIDTH'(nibble_sum(red_low, red_high, 1'b0));
      lane_weight_green <= COLOR_WEIGHT_WIDTH'(nibble_sum(green_low, green_high, 1'b0));
      lane_weight_blue <= COLOR_WEIGHT_WIDTH'(nibble_sum(blue_low, blue_high, 1'b0));
      lane_weight_red_triple <= nibble_sum(red_low, red_high, 1'b1);
      lane_weight_green_triple <= nibble_sum(green_low, green_high, 1'b1);
      lane_weight_blue_triple <= nibble_sum(blue_low, blue_high, 1'b1);
    end
  end

  // Pixel slot entering the lanes. Slot j of lane l is pixel l * PIXELS_PER_LANE + j,
  // so each lane works on one row and PIXELS_PER_LANE neighbouring columns.
  logic [SLOT_BITS-1:0] column_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_slot <= '0;
    end else begin
      column_slot <= column_slot + 1'b1;
    end
  end

  // Column and row terms of the pixels entering the lanes
  logic [TERM_WIDTH-1:0] column_q [ROW_LANES];
  logic [TERM_WIDTH-1:0] column_b [ROW_LANES];
  logic [TERM_WIDTH-1:0] row_c [TILE_ROWS];
  logic [4:0] row_offset [TILE_ROWS];

  for (genvar m = 0; m < ROW_LANES; m++) begin : g_column
    logic [TERM_WIDTH-1:0] slot_q [PIXELS_PER_LANE];
    logic [TERM_WIDTH-1:0] slot_b [PIXELS_PER_LANE];

    for (genvar j = 0; j < PIXELS_PER_LANE; j++) begin : g_slot
      assign slot_q[j] = blend_q[TERM_WIDTH*(m*PIXELS_PER_LANE + j) +: TERM_WIDTH];
      assign slot_b[j] = blend_b[TERM_WIDTH*(m*PIXELS_PER_LANE + j) +: TERM_WIDTH];
    end

    always_ff @(posedge clk) begin
      column_q[m] <= slot_q[column_slot];
      column_b[m] <= slot_b[column_slot];
    end
  end

  // Row terms, and the row offset R = 2 (2 tile_id + r) - 15
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    always_ff @(posedge clk) begin
      row_c[r] <= blend_c[r];
    end

    assign row_offset[r] = {tile_number, 1'(r), 1'b0} - 5'd15;
  end

  // Held-entry turn, shared by the lanes. In reset every held entry is
  // opened at once, and the clear lasts one cycle longer than the reset
  // because the lanes register the turn before their entry gates.
  localparam int HOLD = PIXELS_PER_LANE - 1;
  localparam int HOLD_BITS = $clog2(HOLD);

  logic [HOLD_BITS-1:0] hold_count;
  logic [HOLD-1:0] hold_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count >= HOLD_BITS'(HOLD - 1) ? '0 : hold_count + 1'b1;
    end
  end

  assign hold_next = reset ? '1 : HOLD'(1) << hold_count;

  // Drain set write, by the slot that enters the swap stage next cycle
  logic [SLOT_BITS-1:0] swap_slot;
  logic [PIXELS_PER_LANE-1:0] full_write;

  assign swap_slot = column_slot + 1'b1 - SLOT_BITS'(SWAP_DELAY);

  always_ff @(posedge clk) begin
    if (reset || !swap_stage[SWAP_DELAY-1]) begin
      full_write <= '0;
    end else begin
      full_write <= PIXELS_PER_LANE'(1) << swap_slot;
    end
  end

  // Lanes
  logic [PIXELS_PER_LANE-1:0] read_slot;
  logic [TRANS_WIDTH-1:0] lane_t [LANES];
  logic [WSUM_WIDTH-1:0] lane_w [LANES];
  logic [CSUM_WIDTH-1:0] lane_r [LANES];
  logic [CSUM_WIDTH-1:0] lane_g [LANES];
  logic [CSUM_WIDTH-1:0] lane_b [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rast_lane u_lane (
      .clk            (clk),
      .column_q       (column_q[l % ROW_LANES]),
      .column_b       (column_b[l % ROW_LANES]),
      .row_c          (row_c[l / ROW_LANES]),
      .row_offset     (row_offset[l / ROW_LANES]),
      .exponent_valid (exponent_valid),
      .opacity_load   (splat_start[4] || reset),
      .splat_opacity  (splat_opacity),
      .weight         (lane_weight),
      .weight_triple  (lane_weight_triple),
      .weight_red     (lane_weight_red),
      .weight_green   (lane_weight_green),
      .weight_blue    (lane_weight_blue),
      .weight_red_triple   (lane_weight_red_triple),
      .weight_green_triple (lane_weight_green_triple),
      .weight_blue_triple  (lane_weight_blue_triple),
      .scan_en        (scan_en),
      .hold_next      (hold_next),
      .clear          (swap_stage[SWAP_DELAY] || reset || reset_trail),
      .full_write     (full_write),
      .drain_slot     (read_slot),
      .drain_t        (lane_t[l]),
      .drain_w        (lane_w[l]),
      .drain_r        (lane_r[l]),
      .drain_g        (lane_g[l]),
      .drain_b        (lane_b[l])
    );
  end

  // Drain slot, counted from beat 0 of the last-flagged splat in the term
  // register. The read selects are registered three cycles before a word
  // reaches drain_out.
  logic [8:0] drain_timer;
  logic [8:0] read_count;
  logic read_now;
  logic read_done;

  assign read_count = drain_timer - slot_offset;
  assign read_now = drain_timer >= slot_offset && read_count < 9'(TILE_PIXELS);
  assign read_done = read_now && read_count == 9'(TILE_PIXELS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_timer <= '0;
    end else if (flag_seen) begin
      drain_timer <= 9'd1;
    end else if (drain_timer != '0) begin
      drain_timer <= read_done ? '0 : drain_timer + 1'b1;
    end
  end

  // Read selects
  logic read_valid;
  logic [4:0] read_pixel;
  logic [LANES-1:0] read_lane;

  assign read_slot = PIXELS_PER_LANE'(1) << read_count[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= read_count[4:0];
    read_lane <= LANES'(1) << read_count[4:SLOT_BITS];
  end

  // Lane select
  logic [TRANS_WIDTH-1:0] select_t;
  logic [WSUM_WIDTH-1:0] select_w;
  logic [CSUM_WIDTH-1:0] select_r;
  logic [CSUM_WIDTH-1:0] select_g;
  logic [CSUM_WIDTH-1:0] select_b;

  always_comb begin
    select_t = '0;
    select_w = '0;
    select_r = '0;
    select_g = '0;
    select_b = '0;
    for (int l = 0; l < LANES; l++) begin
      select_t = select_t | (lane_t[l] & {TRANS_WIDTH{read_lane[l]}});
      select_w = select_w | (lane_w[l] & {WSUM_WIDTH{read_lane[l]}});
      select_r = select_r | (lane_r[l] & {CSUM_WIDTH{read_lane[l]}});
      select_g = select_g | (lane_g[l] & {CSUM_WIDTH{read_lane[l]}});
      select_b = select_b | (lane_b[l] & {CSUM_WIDTH{read_lane[l]}});
    end
  end

  logic word_valid;
  logic [4:0] word_pixel;
  logic [TRANS_WIDTH-1:0] word_t;
  logic [WSUM_WIDTH-1:0] word_w;
  logic [CSUM_WIDTH-1:0] word_r;
  logic [CSUM_WIDTH-1:0] word_g;
  logic [CSUM_WIDTH-1:0] word_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_pixel <= read_pixel;
    word_t <= select_t;
    word_w <= select_w;
    word_r <= select_r;
    word_g <= select_g;
    word_b <= select_b;
  end

  // Common shift: the smallest s for which W >> s fits the word
  logic [3:0] word_shift;
  logic [DRAIN_DATA_WIDTH-1:0] word_data;

  always_comb begin
    word_shift = 4'd0;
    for (int m = 0; m < WSUM_WIDTH - WORD_WSUM_WIDTH; m++) begin
      if (word_w[WORD_WSUM_WIDTH + m]) begin
        word_shift = 4'(m + 1);
      end
    end
  end

  assign word_data = {
    WORD_CSUM_WIDTH'(word_b >> word_shift),
    WORD_CSUM_WIDTH'(word_g >> word_shift),
    WORD_CSUM_WIDTH'(word_r >> word_shift),
    WORD_WSUM_WIDTH'(word_w >> word_shift),
    word_t
  };

  // Drain register: this tile's words in its slot, the bus from the north
  // otherwise
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= word_valid || drain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_out_index <= word_valid ? {tile_number, word_pixel} : drain_in_index;
    drain_out_data <= word_valid ? word_data : drain_in_data;
  end

endmodule
