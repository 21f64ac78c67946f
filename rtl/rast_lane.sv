// Pixel lane of a tile
//
// A lane owns PIXELS_PER_LANE pixels and takes one of them into its front
// every cycle. Six front stages turn the pixel's terms into alpha and the
// weighted addends. Each pixel then passes the update and swap stages once
// per splat, and its sums wait in clock-gated held entries until its next
// turn. At a swap the finished sums are also written into the drain set,
// one clock-gated entry per pixel slot, which the drain reads by slot.
module rast_lane
  import rast_pkg::*;
(
  input  logic                             clk,

  // Terms of the pixel entering the front
  input  logic signed [TERM_WIDTH-1:0]     column_q,
  input  logic signed [TERM_WIDTH-1:0]     column_b,
  input  logic        [TERM_WIDTH-1:0]     row_c,
  input  logic signed [4:0]                row_offset,

  // Splat, each signal in step with the stage that reads it
  input  logic                             exponent_valid,
  input  logic                             opacity_load,
  input  logic        [ALPHA_WIDTH-1:0]    splat_opacity,
  input  logic        [WEIGHT_WIDTH-1:0]   weight,
  input  logic        [WEIGHT_WIDTH+1:0]   weight_triple,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_red,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_green,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_blue,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_red_triple,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_green_triple,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_blue_triple,

  // Held sums, swap and drain
  input  logic                             scan_en,
  input  logic        [PIXELS_PER_LANE-2:0] hold_next,
  input  logic                             clear,
  input  logic        [PIXELS_PER_LANE-1:0] full_write,
  input  logic        [PIXELS_PER_LANE-1:0] drain_slot,
  output logic        [TRANS_WIDTH-1:0]    drain_t,
  output logic        [WSUM_WIDTH-1:0]     drain_w,
  output logic        [CSUM_WIDTH-1:0]     drain_r,
  output logic        [CSUM_WIDTH-1:0]     drain_g,
  output logic        [CSUM_WIDTH-1:0]     drain_b
);

  localparam int LAST = PIXELS_PER_LANE - 1;
  localparam int ADDEND_WIDTH = ALPHA_WIDTH + WEIGHT_WIDTH;
  localparam int COLOR_ADDEND_WIDTH = ALPHA_WIDTH + WEIGHT_WIDTH + 8;

  // Products by radix-4 digits. Each pair of factor bits selects one, two or
  // three times the multiplicand, whose triple is formed ahead of time.
  function automatic logic [27:0] digit_product(
    input logic [7:0]  factor,
    input logic [19:0] single,
    input logic [21:0] triple
  );
    logic [21:0] part [4];
    for (int i = 0; i < 4; i++) begin
      case (factor[2*i +: 2])
        2'd1: part[i] = 22'(single);
        2'd2: part[i] = 22'(single) << 1;
        2'd3: part[i] = triple;
        default: part[i] = '0;
      endcase
    end
    return 28'(part[0]) + (28'(part[1]) << 2) + (28'(part[2]) << 4) + (28'(part[3]) << 6);
  endfunction

  // Exponent, skip and clamp. The sum is formed at twice its value so that
  // floor(B R / 2) needs no rounding step.
  logic signed [4:0] offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] exponent_twice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] exponent;
  logic exponent_skip;

  always_ff @(posedge clk) begin
    offset <= row_offset;
  end

  assign exponent_twice = (23'(column_q) <<< 1) + $signed({4'b0000, row_c, 1'b0}) + 23'(column_b) * 23'(offset);

  always_ff @(posedge clk) begin
    exponent <= exponent_twice[22] ? 13'd0 : exponent_twice[13:1];
    exponent_skip <= !exponent_valid || (!exponent_twice[22] && exponent_twice[21:14] != 8'd0);
  end

  // Exp2 table lookup, with the step between entries once and three times
  // Packed, so that a lookup is a multiplexer and never a memory
  logic [63:0][16:0] value_table;
  logic [63:0][9:0] step_table;
  logic [63:0][11:0] step_triple_table;

  for (genvar k = 0; k < 64; k++) begin : g_step
    assign value_table[k] = EXP2_TABLE[k];
    if (k == 63) begin : g_end
      assign step_table[k] = 10'(EXP2_TABLE[k] - 17'd32768);
    end else begin : g_inner
      assign step_table[k] = 10'(EXP2_TABLE[k] - EXP2_TABLE[k+1]);
    end
    assign step_triple_table[k] = 12'(step_table[k]) * 12'd3;
  end

  // Step times the fraction in the lookup stage, in two radix-4 digits
  logic [16:0] table_value;
  logic [13:0] table_product;
  logic [2:0] table_shift;
  logic table_skip;

  always_ff @(posedge clk) begin
    table_value <= value_table[exponent[9:4]];
    table_product <= 14'(digit_product(8'(exponent[3:0]), 20'(step_table[exponent[9:4]]),
                                       22'(step_triple_table[exponent[9:4]])));
    table_shift <= exponent[12:10];
    table_skip <= exponent_skip;
  end

  // Interpolation and scaling
  logic [16:0] interpolated;
  logic [16:0] coverage;

  assign interpolated = table_value - 17'(table_product >> 4);

  always_ff @(posedge clk) begin
    coverage <= table_skip ? 17'd0 : interpolated >> table_shift;
  end

  // Opacity of the splat, held in each lane so that the alpha product reads
  // a local register
  logic [ALPHA_WIDTH-1:0] opacity;

  always_ff @(posedge clk) begin
    if (opacity_load) begin
      opacity <= splat_opacity;
    end
  end

  // Alpha, with a copy for each colour product to keep the fan-out of each
  // register low
  logic [ALPHA_WIDTH-1:0] alpha;
  logic [ALPHA_WIDTH-1:0] alpha_red;
  logic [ALPHA_WIDTH-1:0] alpha_green;
  logic [ALPHA_WIDTH-1:0] alpha_blue;
  logic [ALPHA_WIDTH-1:0] alpha_next;

  assign alpha_next = ALPHA_WIDTH'((25'(coverage) * 25'(opacity)) >> 16);

  always_ff @(posedge clk) begin
    alpha <= alpha_next;
    alpha_red <= alpha_next;
    alpha_green <= alpha_next;
    alpha_blue <= alpha_next;
  end

  // Weighted addends and transmittance
  logic [ADDEND_WIDTH-1:0] addend_w;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_r;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_g;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_b;
  logic [ALPHA_WIDTH:0] transmit;
  logic [ALPHA_WIDTH+2:0] transmit_triple;

  always_ff @(posedge clk) begin
    addend_w <= ADDEND_WIDTH'(digit_product(alpha, 20'(weight), 22'(weight_triple)));
    addend_r <= COLOR_ADDEND_WIDTH'(digit_product(alpha_red, 20'(weight_red), 22'(weight_red_triple)));
    addend_g <= COLOR_ADDEND_WIDTH'(digit_product(alpha_green, 20'(weight_green), 22'(weight_green_triple)));
    addend_b <= COLOR_ADDEND_WIDTH'(digit_product(alpha_blue, 20'(weight_blue), 22'(weight_blue_triple)));
    transmit <= 9'd256 - {1'b0, alpha};
    transmit_triple <= 11'd768 - 11'(alpha) * 3;
  end

  // Held sums. Between its swap stage and its next update a pixel's sums
  // wait in one of HOLD entries. The swap stage writes the entry that the
  // update stage reads in the same cycle, and hold_slot moves to the next
  // entry every cycle, so the sums never move between registers. Each entry
  // has its own clock gate instead of a hold multiplexer.
  localparam int HOLD = PIXELS_PER_LANE - 1;

  // The turn is registered three times over for fan-out: the gates and the
  // colour sums, W and T.
  logic [HOLD-1:0] hold_slot;
  logic [HOLD-1:0] hold_slot_w;
  logic [HOLD-1:0] hold_slot_t;
  logic [HOLD-1:0] hold_clk;

  always_ff @(posedge clk) begin
    hold_slot <= hold_next;
    hold_slot_w <= hold_next;
    hold_slot_t <= hold_next;
  end

  for (genvar e = 0; e < HOLD; e++) begin : g_hold_gate
    rast_clock_gate u_gate (
      .clk       (clk),
      .enable    (hold_slot[e]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk[e])
    );
  end

  logic [HOLD-1:0][WSUM_WIDTH-1:0] hold_w;
  logic [HOLD-1:0][CSUM_WIDTH-1:0] hold_r;
  logic [HOLD-1:0][CSUM_WIDTH-1:0] hold_g;
  logic [HOLD-1:0][CSUM_WIDTH-1:0] hold_b;
  logic [HOLD-1:0][TRANS_WIDTH-1:0] hold_t;

  logic [WSUM_WIDTH-1:0] held_w;
  logic [CSUM_WIDTH-1:0] held_r;
  logic [CSUM_WIDTH-1:0] held_g;
  logic [CSUM_WIDTH-1:0] held_b;
  logic [TRANS_WIDTH-1:0] held_t;

  always_comb begin
    held_w = '0;
    held_r = '0;
    held_g = '0;
    held_b = '0;
    held_t = '0;
    for (int e = 0; e < HOLD; e++) begin
      held_w = held_w | (hold_w[e] & {WSUM_WIDTH{hold_slot_w[e]}});
      held_r = held_r | (hold_r[e] & {CSUM_WIDTH{hold_slot[e]}});
      held_g = held_g | (hold_g[e] & {CSUM_WIDTH{hold_slot[e]}});
      held_b = held_b | (hold_b[e] & {CSUM_WIDTH{hold_slot[e]}});
      held_t = held_t | (hold_t[e] & {TRANS_WIDTH{hold_slot_t[e]}});
    end
  end

  // Update stage. A pixel whose weight sum would pass its width keeps all
  // its sums. That test is made on every held entry and the turn picks one,
  // because it must come early enough to select 144 bits of colour sums.
  // T leaves as two partial products, which the swap stage adds.
  logic [HOLD-1:0] entry_full;
  logic [WSUM_WIDTH:0] weight_total;
  logic weight_full;

  for (genvar e = 0; e < HOLD; e++) begin : g_entry_full
    logic [WSUM_WIDTH:0] entry_total;

    assign entry_total = {1'b0, hold_w[e]} + (WSUM_WIDTH+1)'(addend_w);
    assign entry_full[e] = entry_total[WSUM_WIDTH];
  end
  logic [CSUM_WIDTH-1:0] color_total_r;
  logic [CSUM_WIDTH-1:0] color_total_g;
  logic [CSUM_WIDTH-1:0] color_total_b;

  assign weight_total = {1'b0, held_w} + (WSUM_WIDTH+1)'(addend_w);
  assign weight_full = |(entry_full & hold_slot_w);
  assign color_total_r = held_r + CSUM_WIDTH'(addend_r);
  assign color_total_g = held_g + CSUM_WIDTH'(addend_g);
  assign color_total_b = held_b + CSUM_WIDTH'(addend_b);

  logic [WSUM_WIDTH-1:0] sum_w;
  logic [CSUM_WIDTH-1:0] sum_r;
  logic [CSUM_WIDTH-1:0] sum_g;
  logic [CSUM_WIDTH-1:0] sum_b;
  logic [TRANS_WIDTH:0] trans_high;
  logic [ALPHA_WIDTH:0] trans_low;

  always_ff @(posedge clk) begin
    sum_w <= weight_full ? held_w : weight_total[WSUM_WIDTH-1:0];
    sum_r <= weight_full ? held_r : color_total_r;
    sum_g <= weight_full ? held_g : color_total_g;
    sum_b <= weight_full ? held_b : color_total_b;
    trans_high <= 17'(digit_product(held_t[15:8], 20'(transmit), 22'(transmit_triple)));
    trans_low <= 9'(digit_product(held_t[7:0], 20'(transmit), 22'(transmit_triple)) >> 8);
  end

  // Swap stage: a cleared pixel restarts from the start values, and in reset
  // this clears every held entry within one turn.
  logic [TRANS_WIDTH-1:0] trans_next;

  assign trans_next = TRANS_WIDTH'(trans_high + 17'(trans_low));

  for (genvar e = 0; e < HOLD; e++) begin : g_hold
    always_ff @(posedge hold_clk[e]) begin
      hold_w[e] <= clear ? '0 : sum_w;
      hold_r[e] <= clear ? '0 : sum_r;
      hold_g[e] <= clear ? '0 : sum_g;
      hold_b[e] <= clear ? '0 : sum_b;
      hold_t[e] <= clear ? TRANS_ONE : trans_next;
    end
  end

  // Drain set, one entry for each pixel slot, written beside the swap stage
  logic [PIXELS_PER_LANE-1:0] full_clk;

  for (genvar p = 0; p < PIXELS_PER_LANE; p++) begin : g_full_gate
    rast_clock_gate u_gate (
      .clk       (clk),
      .enable    (full_write[p]),
      .scan_en   (scan_en),
      .gated_clk (full_clk[p])
    );
  end

  logic [PIXELS_PER_LANE-1:0][WSUM_WIDTH-1:0] full_w;
  logic [PIXELS_PER_LANE-1:0][CSUM_WIDTH-1:0] full_r;
  logic [PIXELS_PER_LANE-1:0][CSUM_WIDTH-1:0] full_g;
  logic [PIXELS_PER_LANE-1:0][CSUM_WIDTH-1:0] full_b;
  logic [PIXELS_PER_LANE-1:0][TRANS_WIDTH-1:0] full_t;

  for (genvar p = 0; p < PIXELS_PER_LANE; p++) begin : g_full
    always_ff @(posedge full_clk[p]) begin
      full_w[p] <= sum_w;
      full_r[p] <= sum_r;
      full_g[p] <= sum_g;
      full_b[p] <= sum_b;
      full_t[p] <= trans_next;
    end
  end

  // Drain read
  logic [PIXELS_PER_LANE-1:0] drain_select;

  always_ff @(posedge clk) begin
    drain_select <= drain_slot;
  end

  always_comb begin
    drain_w = '0;
    drain_r = '0;
    drain_g = '0;
    drain_b = '0;
    drain_t = '0;
    for (int p = 0; p < PIXELS_PER_LANE; p++) begin
      drain_w = drain_w | (full_w[p] & {WSUM_WIDTH{drain_select[p]}});
      drain_r = drain_r | (full_r[p] & {CSUM_WIDTH{drain_select[p]}});
      drain_g = drain_g | (full_g[p] & {CSUM_WIDTH{drain_select[p]}});
      drain_b = drain_b | (full_b[p] & {CSUM_WIDTH{drain_select[p]}});
      drain_t = drain_t | (full_t[p] & {TRANS_WIDTH{drain_select[p]}});
    end
  end

endmodule
