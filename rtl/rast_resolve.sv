// Resolve arithmetic, one pixel a cycle. A drained word is blended with the
// background of its screen tile: each colour byte is the rounded quotient of
// Cd (65536 - T) + bg T Wd by Wd 65536, and alpha is the rounded quotient of
// 255 (65536 - T) + bg_a T by 65536. Two stages form the numerators, then a
// restoring divider per channel takes two quotient bits a stage, nine in all,
// the last being the half bit for rounding to nearest even.
module rast_resolve
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic             in_buffer,
  input  logic [127:0]     in_word,
  input  logic [1:0][31:0] background,
  output logic             out_valid,
  output logic             out_buffer,
  output logic [31:0]      out_pixel
);

  localparam int CHANNELS = 3;
  localparam int DIVIDE_STAGES = 4;
  localparam int QUOTIENT_WIDTH = 9;

  // One restoring division step: {quotient bit, remainder}
  function automatic logic [WORD_WSUM_WIDTH:0] divide_step(
    input logic [WORD_WSUM_WIDTH-1:0] remainder,
    input logic                       next_bit,
    input logic [WORD_WSUM_WIDTH-1:0] divisor
  );
    logic [WORD_WSUM_WIDTH:0]   shifted;
    logic [WORD_WSUM_WIDTH+1:0] difference;
    shifted = {remainder, next_bit};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[WORD_WSUM_WIDTH+1]) begin
      return {1'b0, shifted[WORD_WSUM_WIDTH-1:0]};
    end
    return {1'b1, difference[WORD_WSUM_WIDTH-1:0]};
  endfunction

  // Word register behind the SRAM
  logic         word_valid;
  logic         word_buffer;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_buffer <= in_buffer;
    word <= in_word;
  end

  // Word fields
  logic [TRANS_WIDTH-1:0]                        transmittance;
  logic [TRANS_WIDTH-1:0]                        inverse;
  logic [WORD_WSUM_WIDTH-1:0]                    weight;
  logic [CHANNELS-1:0][WORD_CSUM_WIDTH-1:0]      colour;

  assign transmittance = word[WORD_T_LSB +: TRANS_WIDTH];
  assign inverse = ~transmittance;
  assign weight = word[WORD_W_LSB +: WORD_WSUM_WIDTH];
  assign colour[0] = word[WORD_R_LSB +: WORD_CSUM_WIDTH];
  assign colour[1] = word[WORD_G_LSB +: WORD_CSUM_WIDTH];
  assign colour[2] = word[WORD_B_LSB +: WORD_CSUM_WIDTH];

  // Stage 1: T Wd, Cd (65536 - T) and (255 - bg_a) T
  logic                                          product_valid;
  logic                                          product_buffer;
  logic [TRANS_WIDTH+WORD_WSUM_WIDTH-1:0]        product_tw;
  logic [CHANNELS-1:0][45:0]                     product_colour;
  logic [23:0]                                   product_alpha;
  logic [WORD_WSUM_WIDTH-1:0]                    product_divisor;
  logic [7:0]                                    alpha_complement;

  assign alpha_complement = ~background[word_buffer][31:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
    end
  end

  // 65536 - T is ~T + 1, so the extra Cd joins the partial products
  always_ff @(posedge clk) begin
    product_buffer <= word_buffer;
    product_tw <= transmittance * weight;
    for (int k = 0; k < CHANNELS; k++) begin
      product_colour[k] <= colour[k] * inverse + 46'(colour[k]);
    end
    product_alpha <= alpha_complement * transmittance;
    product_divisor <= weight;
  end

  // Stage 2: numerators and the alpha byte
  logic                                          sum_valid;
  logic                                          sum_buffer;
  logic [CHANNELS-1:0][46:0]                     sum_colour;
  logic [7:0]                                    sum_alpha;
  logic [WORD_WSUM_WIDTH-1:0]                    sum_divisor;
  logic                                          sum_empty;
  logic [23:0]                                   alpha_numerator;
  logic [7:0]                                    alpha_floor;
  logic                                          alpha_up;

  assign alpha_numerator = 24'hFF0000 - product_alpha;
  assign alpha_floor = alpha_numerator[23:16];
  assign alpha_up = alpha_numerator[15] & ((|alpha_numerator[14:0]) | alpha_floor[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_buffer <= product_buffer;
    for (int k = 0; k < CHANNELS; k++) begin
      sum_colour[k] <= 47'(product_colour[k]) + background[product_buffer][8*k +: 8] * product_tw;
    end
    sum_alpha <= alpha_floor + 8'(alpha_up);
    sum_divisor <= product_divisor;
    sum_empty <= product_divisor == '0;
  end

  // Divider pipeline, stage 0 being the numerator register
  logic [DIVIDE_STAGES:0]                                       divide_valid;
  logic [DIVIDE_STAGES:0]                                       divide_buffer;
  logic [DIVIDE_STAGES:0][WORD_WSUM_WIDTH-1:0]                  divide_divisor;
  logic [DIVIDE_STAGES:0][7:0]                                  divide_alpha;
  logic [DIVIDE_STAGES:0]                                       divide_empty;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0][WORD_WSUM_WIDTH-1:0]    divide_remainder;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0][QUOTIENT_WIDTH-1:0]     divide_bits;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0]                         divide_sticky;

  // Twice the quotient is floor((N >> 15) / Wd), so N[14:0] only feeds the
  // sticky bit. For every word a tile can drain the quotient is below 512, so
  // N >> 24 is already below Wd and makes the starting remainder.
  assign divide_valid[0] = sum_valid;
  assign divide_buffer[0] = sum_buffer;
  assign divide_divisor[0] = sum_divisor;
  assign divide_alpha[0] = sum_alpha;
  assign divide_empty[0] = sum_empty;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_divide_input
    assign divide_remainder[0][k] = sum_colour[k][45:24];
    assign divide_bits[0][k] = sum_colour[k][23:15];
    assign divide_sticky[0][k] = |sum_colour[k][14:0];
  end

  for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_divide
    logic [CHANNELS-1:0][WORD_WSUM_WIDTH-1:0]  next_remainder;
    logic [CHANNELS-1:0][QUOTIENT_WIDTH-1:0]   next_bits;

    always_comb begin
      for (int k = 0; k < CHANNELS; k++) begin
        logic [WORD_WSUM_WIDTH:0] first_step;
        logic [WORD_WSUM_WIDTH:0] second_step;
        first_step = divide_step(divide_remainder[s-1][k], divide_bits[s-1][k][QUOTIENT_WIDTH-1], divide_divisor[s-1]);
        second_step = divide_step(first_step[WORD_WSUM_WIDTH-1:0], divide_bits[s-1][k][QUOTIENT_WIDTH-2], divide_divisor[s-1]);
        next_remainder[k] = second_step[WORD_WSUM_WIDTH-1:0];
        next_bits[k] = {divide_bits[s-1][k][QUOTIENT_WIDTH-3:0], first_step[WORD_WSUM_WIDTH], second_step[WORD_WSUM_WIDTH]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        divide_valid[s] <= 1'b0;
      end else begin
        divide_valid[s] <= divide_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      divide_buffer[s] <= divide_buffer[s-1];
      divide_divisor[s] <= divide_divisor[s-1];
      divide_alpha[s] <= divide_alpha[s-1];
      divide_empty[s] <= divide_empty[s-1];
      divide_remainder[s] <= next_remainder;
      divide_bits[s] <= next_bits;
      divide_sticky[s] <= divide_sticky[s-1];
    end
  end

  // Last step, rounding and the empty-pixel background
  logic [CHANNELS-1:0][7:0] rounded;

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      logic [WORD_WSUM_WIDTH:0]   last_step;
      logic [QUOTIENT_WIDTH-1:0]  quotient;
      logic                       sticky;
      last_step = divide_step(divide_remainder[DIVIDE_STAGES][k], divide_bits[DIVIDE_STAGES][k][QUOTIENT_WIDTH-1], divide_divisor[DIVIDE_STAGES]);
      quotient = {divide_bits[DIVIDE_STAGES][k][QUOTIENT_WIDTH-2:0], last_step[WORD_WSUM_WIDTH]};
      sticky = divide_sticky[DIVIDE_STAGES][k] | (|last_step[WORD_WSUM_WIDTH-1:0]);
      rounded[k] = quotient[8:1] + {7'd0, quotient[0] & (sticky | quotient[1])};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= divide_valid[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_buffer <= divide_buffer[DIVIDE_STAGES];
    if (divide_empty[DIVIDE_STAGES]) begin
      out_pixel <= background[divide_buffer[DIVIDE_STAGES]];
    end else begin
      out_pixel <= {divide_alpha[DIVIDE_STAGES], rounded[2], rounded[1], rounded[0]};
    end
  end

endmodule
