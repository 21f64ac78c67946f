// Resolve arithmetic, one pixel a cycle. A drained word is blended with the
// background of its screen tile: each colour byte is the rounded quotient of
// Cd (65536 - T) + bg T Wd by Wd 65536, and alpha is the rounded quotient of
// 255 (65536 - T) + bg_a T by 65536. Four stages form the numerators from
// products of four-bit slices, then a radix-4 restoring divider per channel yields five
// quotient digits, two bits below the integer part, and the last stage rounds
// to nearest even.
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
  localparam int DIVIDE_STAGES = 5;
  localparam int QUOTIENT_WIDTH = 2 * DIVIDE_STAGES;
  localparam int REMAINDER_WIDTH = WORD_WSUM_WIDTH;

  // One radix-4 restoring step: {quotient digit, remainder}
  function automatic logic [REMAINDER_WIDTH+1:0] divide_step(
    input logic [REMAINDER_WIDTH-1:0] remainder,
    input logic [1:0]                 next_bits,
    input logic [REMAINDER_WIDTH-1:0] divisor,
    input logic [REMAINDER_WIDTH+1:0] divisor_triple
  );
    logic [REMAINDER_WIDTH+1:0] shifted;
    logic [REMAINDER_WIDTH+2:0] less_one;
    logic [REMAINDER_WIDTH+2:0] less_two;
    logic [REMAINDER_WIDTH+2:0] less_three;
    shifted = {remainder, next_bits};
    less_one = {1'b0, shifted} - {3'b000, divisor};
    less_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, shifted} - {1'b0, divisor_triple};
    if (!less_three[REMAINDER_WIDTH+2]) begin
      return {2'd3, less_three[REMAINDER_WIDTH-1:0]};
    end
    if (!less_two[REMAINDER_WIDTH+2]) begin
      return {2'd2, less_two[REMAINDER_WIDTH-1:0]};
    end
    if (!less_one[REMAINDER_WIDTH+2]) begin
      return {2'd1, less_one[REMAINDER_WIDTH-1:0]};
    end
    return {2'd0, shifted[REMAINDER_WIDTH-1:0]};
  endfunction

  // Word register behind the SRAM, with the tile's background
  logic         word_valid;
  logic         word_buffer;
  logic [127:0] word;
  logic [31:0]  word_background;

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
    word_background <= background[in_buffer];
  end

  // Word fields
  logic [TRANS_WIDTH-1:0]                    transmittance;
  logic [TRANS_WIDTH-1:0]                    inverse;
  logic [WORD_WSUM_WIDTH-1:0]                weight;
  logic [CHANNELS-1:0][WORD_CSUM_WIDTH-1:0]  colour;

  assign transmittance = word[WORD_T_LSB +: TRANS_WIDTH];
  assign inverse = ~transmittance;
  assign weight = word[WORD_W_LSB +: WORD_WSUM_WIDTH];
  assign colour[0] = word[WORD_R_LSB +: WORD_CSUM_WIDTH];
  assign colour[1] = word[WORD_G_LSB +: WORD_CSUM_WIDTH];
  assign colour[2] = word[WORD_B_LSB +: WORD_CSUM_WIDTH];

  // Stage 1: partial products of T Wd, Cd (65536 - T) and (255 - bg_a) T,
  // each against four bits of T or bg_a
  logic                              part_valid;
  logic                              part_buffer;
  logic [3:0][25:0]                  part_tw;
  logic [CHANNELS-1:0][3:0][33:0]    part_colour;
  logic [1:0][19:0]                  part_alpha;
  logic [WORD_WSUM_WIDTH-1:0]        part_divisor;
  logic [23:0]                       part_background;
  logic [7:0]                        alpha_complement;

  assign alpha_complement = ~word_background[31:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= word_valid;
    end
  end

  // 65536 - T is ~T + 1: the missing Cd goes into the lowest partial product,
  // which has room for it.
  always_ff @(posedge clk) begin
    part_buffer <= word_buffer;
    for (int n = 0; n < 4; n++) begin
      part_tw[n] <= weight * transmittance[4*n +: 4];
    end
    for (int k = 0; k < CHANNELS; k++) begin
      part_colour[k][0] <= colour[k] * inverse[3:0] + 34'(colour[k]);
      for (int n = 1; n < 4; n++) begin
        part_colour[k][n] <= colour[k] * inverse[4*n +: 4];
      end
    end
    for (int n = 0; n < 2; n++) begin
      part_alpha[n] <= transmittance * alpha_complement[4*n +: 4];
    end
    part_divisor <= weight;
    part_background <= word_background[23:0];
  end

  // Stage 2: T Wd, Cd (65536 - T) and the alpha byte
  logic                                          product_valid;
  logic                                          product_buffer;
  logic [TRANS_WIDTH+WORD_WSUM_WIDTH-1:0]        product_tw;
  logic [CHANNELS-1:0][45:0]                     product_colour;
  logic [7:0]                                    product_alpha;
  logic [WORD_WSUM_WIDTH-1:0]                    product_divisor;
  logic [23:0]                                   product_background;
  logic [23:0]                                   alpha_numerator;
  logic [7:0]                                    alpha_floor;
  logic                                          alpha_up;

  assign alpha_numerator = 24'hFF0000 - {part_alpha[1], 4'd0} - 24'(part_alpha[0]);
  assign alpha_floor = alpha_numerator[23:16];
  assign alpha_up = alpha_numerator[15] & ((|alpha_numerator[14:0]) | alpha_floor[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_buffer <= part_buffer;
    product_tw <= {part_tw[3], 12'd0} + {4'd0, part_tw[2], 8'd0} + {8'd0, part_tw[1], 4'd0} + 38'(part_tw[0]);
    for (int k = 0; k < CHANNELS; k++) begin
      product_colour[k] <= {part_colour[k][3], 12'd0} + {4'd0, part_colour[k][2], 8'd0} + {8'd0, part_colour[k][1], 4'd0} + 46'(part_colour[k][0]);
    end
    product_alpha <= alpha_floor + {7'd0, alpha_up};
    product_divisor <= part_divisor;
    product_background <= part_background;
  end

  // Stage 3: bg T Wd against four bits of bg at a time, and three times Wd
  // for the divider
  logic                                          blend_valid;
  logic                                          blend_buffer;
  logic [CHANNELS-1:0][45:0]                     blend_colour;
  logic [CHANNELS-1:0][1:0][41:0]                blend_background;
  logic [7:0]                                    blend_alpha;
  logic [WORD_WSUM_WIDTH-1:0]                    blend_divisor;
  logic [WORD_WSUM_WIDTH+1:0]                    blend_triple;

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_buffer <= product_buffer;
    blend_colour <= product_colour;
    for (int k = 0; k < CHANNELS; k++) begin
      for (int n = 0; n < 2; n++) begin
        blend_background[k][n] <= product_tw * product_background[8*k + 4*n +: 4];
      end
    end
    blend_alpha <= product_alpha;
    blend_divisor <= product_divisor;
    blend_triple <= {1'b0, product_divisor, 1'b0} + 24'(product_divisor);
  end

  // Stage 4: numerators
  logic                                          sum_valid;
  logic                                          sum_buffer;
  logic [CHANNELS-1:0][46:0]                     sum_colour;
  logic [7:0]                                    sum_alpha;
  logic [WORD_WSUM_WIDTH-1:0]                    sum_divisor;
  logic [WORD_WSUM_WIDTH+1:0]                    sum_triple;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_buffer <= blend_buffer;
    for (int k = 0; k < CHANNELS; k++) begin
      sum_colour[k] <= 47'(blend_colour[k]) + {1'b0, blend_background[k][1], 4'd0} + 47'(blend_background[k][0]);
    end
    sum_alpha <= blend_alpha;
    sum_divisor <= blend_divisor;
    sum_triple <= blend_triple;
  end

  // Divider pipeline, stage 0 being the numerator register
  logic [DIVIDE_STAGES:0]                                       divide_valid;
  logic [DIVIDE_STAGES:0]                                       divide_buffer;
  logic [DIVIDE_STAGES:0][WORD_WSUM_WIDTH-1:0]                  divide_divisor;
  logic [DIVIDE_STAGES-1:0][WORD_WSUM_WIDTH+1:0]                divide_triple;
  logic [DIVIDE_STAGES:0][7:0]                                  divide_alpha;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0][REMAINDER_WIDTH-1:0]    divide_remainder;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0][QUOTIENT_WIDTH-1:0]     divide_bits;
  logic [DIVIDE_STAGES:0][CHANNELS-1:0]                         divide_sticky;

  // Four times the quotient is floor((N >> 14) / Wd), so N[13:0] only feeds
  // the sticky bit. For every word a tile can drain the quotient is below
  // 1024, so N >> 24 is already below Wd and makes the starting remainder.
  assign divide_valid[0] = sum_valid;
  assign divide_buffer[0] = sum_buffer;
  assign divide_divisor[0] = sum_divisor;
  assign divide_triple[0] = sum_triple;
  assign divide_alpha[0] = sum_alpha;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_divide_input
    assign divide_remainder[0][k] = sum_colour[k][45:24];
    assign divide_bits[0][k] = sum_colour[k][23:14];
    assign divide_sticky[0][k] = |sum_colour[k][13:0];
  end

  for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_divide
    logic [CHANNELS-1:0][REMAINDER_WIDTH-1:0]  next_remainder;
    logic [CHANNELS-1:0][QUOTIENT_WIDTH-1:0]   next_bits;

    always_comb begin
      for (int k = 0; k < CHANNELS; k++) begin
        logic [REMAINDER_WIDTH+1:0] step;
        step = divide_step(divide_remainder[s-1][k], divide_bits[s-1][k][QUOTIENT_WIDTH-1 -: 2], divide_divisor[s-1], divide_triple[s-1]);
        next_remainder[k] = step[REMAINDER_WIDTH-1:0];
        next_bits[k] = {divide_bits[s-1][k][QUOTIENT_WIDTH-3:0], step[REMAINDER_WIDTH +: 2]};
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
      divide_remainder[s] <= next_remainder;
      divide_bits[s] <= next_bits;
      divide_sticky[s] <= divide_sticky[s-1];
    end

    if (s < DIVIDE_STAGES) begin : g_triple
      always_ff @(posedge clk) begin
        divide_triple[s] <= divide_triple[s-1];
      end
    end
  end

  // Rounding, and the background where Wd is 0
  logic [CHANNELS-1:0][7:0] rounded;
  logic                     empty;

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      logic [QUOTIENT_WIDTH-1:0] quotient;
      logic                      sticky;
      quotient = divide_bits[DIVIDE_STAGES][k];
      sticky = divide_sticky[DIVIDE_STAGES][k] | quotient[0] | (|divide_remainder[DIVIDE_STAGES][k]);
      rounded[k] = quotient[9:2] + {7'd0, quotient[1] & (sticky | quotient[2])};
    end
  end

  assign empty = divide_divisor[DIVIDE_STAGES] == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= divide_valid[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_buffer <= divide_buffer[DIVIDE_STAGES];
    if (empty) begin
      out_pixel <= background[divide_buffer[DIVIDE_STAGES]];
    end else begin
      out_pixel <= {divide_alpha[DIVIDE_STAGES], rounded[2], rounded[1], rounded[0]};
    end
  end

endmodule
