// Pixel lane of a tile
//
// A lane owns PIXELS_PER_LANE pixels and takes one of them into its front
// every cycle. Six front stages turn the pixel's terms into alpha and the
// weighted addends. The sums of the pixels sit in a ring of registers that
// rotates by one position a cycle, so every pixel passes the update stage once
// per splat, and a second ring of the same length, in step with the first,
// takes the finished sums at a swap and holds them for the drain.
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
  input  logic        [ALPHA_WIDTH-1:0]    opacity,
  input  logic        [WEIGHT_WIDTH-1:0]   weight,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_red,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_green,
  input  logic        [WEIGHT_WIDTH+7:0]     weight_blue,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_red_triple,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_green_triple,
  input  logic        [WEIGHT_WIDTH+9:0]     weight_blue_triple,

  // Swap and drain
  input  logic                             clear,
  input  logic                             drain_load,
  input  logic        [PIXELS_PER_LANE-1:0] drain_position,
  output logic        [TRANS_WIDTH-1:0]    drain_t,
  output logic        [WSUM_WIDTH-1:0]     drain_w,
  output logic        [CSUM_WIDTH-1:0]     drain_r,
  output logic        [CSUM_WIDTH-1:0]     drain_g,
  output logic        [CSUM_WIDTH-1:0]     drain_b
);

  localparam int LAST = PIXELS_PER_LANE - 1;
  localparam int ADDEND_WIDTH = ALPHA_WIDTH + WEIGHT_WIDTH;
  localparam int COLOR_ADDEND_WIDTH = ALPHA_WIDTH + WEIGHT_WIDTH + 8;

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

  // Exp2 table lookup
  logic [9:0] step_table [64];

  for (genvar k = 0; k < 64; k++) begin : g_step
    if (k == 63) begin : g_end
      assign step_table[k] = 10'(EXP2_TABLE[k] - 17'd32768);
    end else begin : g_inner
      assign step_table[k] = 10'(EXP2_TABLE[k] - EXP2_TABLE[k+1]);
    end
  end

  logic [16:0] table_value;
  logic [9:0] table_step;
  logic [3:0] table_fraction;
  logic [2:0] table_shift;
  logic table_skip;

  always_ff @(posedge clk) begin
    table_value <= EXP2_TABLE[exponent[9:4]];
    table_step <= step_table[exponent[9:4]];
    table_fraction <= exponent[3:0];
    table_shift <= exponent[12:10];
    table_skip <= exponent_skip;
  end

  // Interpolation and scaling
  logic [16:0] interpolated;
  logic [16:0] coverage;

  assign interpolated = table_value - 17'((14'(table_step) * 14'(table_fraction)) >> 4);

  always_ff @(posedge clk) begin
    coverage <= table_skip ? 17'd0 : interpolated >> table_shift;
  end

  // Alpha, with a copy for each colour product to keep the fan-out of each
  // register low enough for the next stage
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

  // Weighted addends. Each colour product takes alpha two bits at a time and
  // selects one, two or three times the weighted colour, which is faster than
  // a full multiplier from a register with this fan-out.
  function automatic logic [COLOR_ADDEND_WIDTH-1:0] alpha_times(
    input logic [ALPHA_WIDTH-1:0]    factor,
    input logic [WEIGHT_WIDTH+7:0]   single,
    input logic [WEIGHT_WIDTH+9:0]   triple
  );
    logic [WEIGHT_WIDTH+9:0] part [ALPHA_WIDTH/2];
    for (int i = 0; i < ALPHA_WIDTH / 2; i++) begin
      case (factor[2*i +: 2])
        2'd1: part[i] = {2'b00, single};
        2'd2: part[i] = {1'b0, single, 1'b0};
        2'd3: part[i] = triple;
        default: part[i] = '0;
      endcase
    end
    return COLOR_ADDEND_WIDTH'(part[0]) + (COLOR_ADDEND_WIDTH'(part[1]) << 2)
         + (COLOR_ADDEND_WIDTH'(part[2]) << 4) + (COLOR_ADDEND_WIDTH'(part[3]) << 6);
  endfunction

  logic [ADDEND_WIDTH-1:0] addend_w;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_r;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_g;
  logic [COLOR_ADDEND_WIDTH-1:0] addend_b;
  logic [ALPHA_WIDTH:0] transmit;

  always_ff @(posedge clk) begin
    addend_w <= ADDEND_WIDTH'(alpha) * ADDEND_WIDTH'(weight);
    addend_r <= alpha_times(alpha_red, weight_red, weight_red_triple);
    addend_g <= alpha_times(alpha_green, weight_green, weight_green_triple);
    addend_b <= alpha_times(alpha_blue, weight_blue, weight_blue_triple);
    transmit <= 9'd256 - {1'b0, alpha};
  end

  // Sum ring
  logic [WSUM_WIDTH-1:0] ring_w [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] ring_r [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] ring_g [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] ring_b [PIXELS_PER_LANE];
  logic [TRANS_WIDTH-1:0] ring_t [1:LAST];

  // Update stage, reading the last position and writing the first. T leaves
  // it as two partial products, which the swap stage adds.
  logic [WSUM_WIDTH:0] weight_total;
  logic weight_full;
  logic [TRANS_WIDTH:0] trans_high;
  logic [ALPHA_WIDTH:0] trans_low;

  assign weight_total = {1'b0, ring_w[LAST]} + (WSUM_WIDTH+1)'(addend_w);
  assign weight_full = weight_total[WSUM_WIDTH];

  always_ff @(posedge clk) begin
    ring_w[0] <= weight_full ? ring_w[LAST] : weight_total[WSUM_WIDTH-1:0];
    ring_r[0] <= weight_full ? ring_r[LAST] : ring_r[LAST] + CSUM_WIDTH'(addend_r);
    ring_g[0] <= weight_full ? ring_g[LAST] : ring_g[LAST] + CSUM_WIDTH'(addend_g);
    ring_b[0] <= weight_full ? ring_b[LAST] : ring_b[LAST] + CSUM_WIDTH'(addend_b);
    trans_high <= 17'(ring_t[LAST][15:8]) * 17'(transmit);
    trans_low <= 9'((17'(ring_t[LAST][7:0]) * 17'(transmit)) >> 8);
  end

  // Swap stage: a cleared pixel restarts from the start values, and in reset
  // this clears the whole ring within one turn.
  logic [TRANS_WIDTH-1:0] trans_next;

  assign trans_next = TRANS_WIDTH'(trans_high + 17'(trans_low));

  always_ff @(posedge clk) begin
    ring_w[1] <= clear ? '0 : ring_w[0];
    ring_r[1] <= clear ? '0 : ring_r[0];
    ring_g[1] <= clear ? '0 : ring_g[0];
    ring_b[1] <= clear ? '0 : ring_b[0];
    ring_t[1] <= clear ? TRANS_ONE : trans_next;
  end

  always_ff @(posedge clk) begin
    for (int p = 2; p < PIXELS_PER_LANE; p++) begin
      ring_w[p] <= ring_w[p-1];
      ring_r[p] <= ring_r[p-1];
      ring_g[p] <= ring_g[p-1];
      ring_b[p] <= ring_b[p-1];
      ring_t[p] <= ring_t[p-1];
    end
  end

  // Drain ring, loaded beside the swap stage
  logic [WSUM_WIDTH-1:0] full_w [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] full_r [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] full_g [PIXELS_PER_LANE];
  logic [CSUM_WIDTH-1:0] full_b [PIXELS_PER_LANE];
  logic [TRANS_WIDTH-1:0] full_t [PIXELS_PER_LANE];

  always_ff @(posedge clk) begin
    full_w[0] <= full_w[LAST];
    full_r[0] <= full_r[LAST];
    full_g[0] <= full_g[LAST];
    full_b[0] <= full_b[LAST];
    full_t[0] <= full_t[LAST];
    full_w[1] <= drain_load ? ring_w[0] : full_w[0];
    full_r[1] <= drain_load ? ring_r[0] : full_r[0];
    full_g[1] <= drain_load ? ring_g[0] : full_g[0];
    full_b[1] <= drain_load ? ring_b[0] : full_b[0];
    full_t[1] <= drain_load ? trans_next : full_t[0];
    for (int p = 2; p < PIXELS_PER_LANE; p++) begin
      full_w[p] <= full_w[p-1];
      full_r[p] <= full_r[p-1];
      full_g[p] <= full_g[p-1];
      full_b[p] <= full_b[p-1];
      full_t[p] <= full_t[p-1];
    end
  end

  // Drain read
  logic [PIXELS_PER_LANE-1:0] drain_select;

  always_ff @(posedge clk) begin
    drain_select <= drain_position;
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
