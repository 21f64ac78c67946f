// Record decode and per-splat products for the term arithmetic.
// The first stage reads the FP16 fields as signed mantissas and exponents,
// marks void splats and forms the offsets DX0, DY0 and DYC of column 0, row 0
// and the centre line. Four stages then form every product that the column
// and row polynomials need. Products wider than a stage allows are built from
// parts that are added in the following stage. Each stage loads once per splat and holds its value until
// the next splat, so later stages may read it for four cycles. The product
// stages need no load enable, because they only follow the held decode stage.
module rast_term_decode (
  input  logic                clk,

  input  logic                decode_load,
  input  logic [127:0]        record,
  input  logic [15:0]         tile,

  output logic [3:0]          segment,
  output logic [9:0]          position,

  output logic signed [43:0]  a_dx2,
  output logic signed [43:0]  b_dx_dyc,
  output logic signed [43:0]  c_dy2,
  output logic signed [27:0]  a_dx,
  output logic signed [27:0]  b_dyc,
  output logic signed [27:0]  b_dx,
  output logic signed [27:0]  c_dy,
  output logic signed [11:0]  mantissa_a,
  output logic signed [11:0]  mantissa_b,
  output logic signed [11:0]  mantissa_c,
  output logic [4:0]          exponent_a,
  output logic [4:0]          exponent_b,
  output logic [4:0]          exponent_c,
  output logic [31:0]         colour
);

  function automatic logic signed [11:0] fp16_mantissa(input logic [15:0] value);
    logic signed [11:0] magnitude;
    magnitude = {2'b01, value[9:0]};
    if (value[14:10] == 5'd0) begin
      return 12'sd0;
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic fp16_nan(input logic [14:0] value);
    return (&value[14:10]) & (|value[9:0]);
  endfunction

  function automatic logic fp16_infinite(input logic [14:0] value);
    return (&value[14:10]) & ~(|value[9:0]);
  endfunction

  function automatic logic fp16_negative(input logic [15:10] value);
    return value[15] & (|value[14:10]);
  endfunction

  logic [15:0]          mean_x;
  logic [15:0]          mean_y;
  logic [15:0]          conic_a;
  logic [15:0]          conic_b;
  logic [15:0]          conic_c;
  logic [15:0]          depth;
  logic                 void_splat;
  logic [3:0]           segment_next;
  logic [9:0]           position_next;

  logic signed [16:0]   dx0;
  logic signed [16:0]   dy0;
  logic signed [16:0]   dyc;
  logic [31:0]          decode_colour;

  logic [31:0]          part_dx2;
  logic [31:0]          part_dy2;
  logic [1:0][20:0]     part_a_dx;
  logic [1:0][20:0]     part_b_dyc;
  logic [1:0][20:0]     part_b_dx;
  logic [1:0][20:0]     part_c_dy;
  logic signed [16:0]   part_dx0;
  logic signed [11:0]   part_mantissa_a;
  logic signed [11:0]   part_mantissa_b;
  logic signed [11:0]   part_mantissa_c;
  logic [4:0]           part_exponent_a;
  logic [4:0]           part_exponent_b;
  logic [4:0]           part_exponent_c;
  logic [31:0]          part_colour;

  logic [31:0]          dx2;
  logic [31:0]          dy2;
  logic signed [27:0]   square_a_dx;
  logic signed [27:0]   square_b_dyc;
  logic signed [27:0]   square_b_dx;
  logic signed [27:0]   square_c_dy;
  logic signed [16:0]   square_dx0;
  logic signed [11:0]   square_mantissa_a;
  logic signed [11:0]   square_mantissa_b;
  logic signed [11:0]   square_mantissa_c;
  logic [4:0]           square_exponent_a;
  logic [4:0]           square_exponent_b;
  logic [4:0]           square_exponent_c;
  logic [31:0]          square_colour;

  logic [2:0][22:0]     a_dx2_part;
  logic [2:0][26:0]     b_dx_dyc_part;
  logic [2:0][22:0]     c_dy2_part;
  logic signed [27:0]   product_a_dx;
  logic signed [27:0]   product_b_dyc;
  logic signed [27:0]   product_b_dx;
  logic signed [27:0]   product_c_dy;
  logic signed [11:0]   product_mantissa_a;
  logic signed [11:0]   product_mantissa_b;
  logic signed [11:0]   product_mantissa_c;
  logic [4:0]           product_exponent_a;
  logic [4:0]           product_exponent_b;
  logic [4:0]           product_exponent_c;
  logic [31:0]          product_colour;

  logic signed [11:0]   decode_mantissa_a;
  logic signed [11:0]   decode_mantissa_b;
  logic signed [11:0]   decode_mantissa_c;
  logic [4:0]           decode_exponent_a;
  logic [4:0]           decode_exponent_b;
  logic [4:0]           decode_exponent_c;

  assign mean_x = record[15:0];
  assign mean_y = record[31:16];
  assign conic_a = record[47:32];
  assign conic_b = record[63:48];
  assign conic_c = record[79:64];
  assign depth = record[95:80];

  // Void splats
  assign void_splat = fp16_nan(conic_a[14:0]) | fp16_nan(conic_b[14:0]) | fp16_nan(conic_c[14:0]) | fp16_nan(depth[14:0])
                    | fp16_infinite(conic_a[14:0]) | fp16_infinite(conic_b[14:0]) | fp16_infinite(conic_c[14:0])
                    | fp16_negative(conic_a[15:10]) | fp16_negative(conic_c[15:10]);

  // Depth segment and position
  always_comb begin
    if (depth[15] | (depth[14:10] < 5'd11)) begin
      segment_next = 4'd0;
      position_next = 10'd0;
    end else if (depth[14:10] <= 5'd26) begin
      segment_next = 4'(depth[14:10] - 5'd11);
      position_next = depth[9:0];
    end else begin
      segment_next = 4'd15;
      position_next = 10'd1023;
    end
  end

  // Decode stage
  always_ff @(posedge clk) begin
    if (decode_load) begin
      dx0 <= $signed({1'b0, tile[7:0], 8'h08}) - $signed({1'b0, mean_x});
      dy0 <= $signed({1'b0, tile[15:8], 8'h08}) - $signed({1'b0, mean_y});
      dyc <= $signed({1'b0, tile[15:8], 8'h80}) - $signed({1'b0, mean_y});
      decode_mantissa_a <= fp16_mantissa(conic_a);
      decode_mantissa_b <= fp16_mantissa(conic_b);
      decode_mantissa_c <= fp16_mantissa(conic_c);
      decode_exponent_a <= conic_a[14:10];
      decode_exponent_b <= conic_b[14:10];
      decode_exponent_c <= conic_c[14:10];
      segment <= segment_next;
      position <= position_next;
      decode_colour <= {record[127:104], void_splat ? 8'd0 : record[103:96]};
    end
  end

  // First products, in parts
  // The squares are below 2^32, so their low 32 bits are exact.
  always_ff @(posedge clk) begin
    part_dx2 <= 32'(dx0 * dx0);
    part_dy2 <= 32'(dy0 * dy0);
    part_a_dx[0] <= decode_mantissa_a * $signed({1'b0, dx0[8:0]});
    part_a_dx[1] <= decode_mantissa_a * $signed(dx0[16:9]);
    part_b_dyc[0] <= decode_mantissa_b * $signed({1'b0, dyc[8:0]});
    part_b_dyc[1] <= decode_mantissa_b * $signed(dyc[16:9]);
    part_b_dx[0] <= decode_mantissa_b * $signed({1'b0, dx0[8:0]});
    part_b_dx[1] <= decode_mantissa_b * $signed(dx0[16:9]);
    part_c_dy[0] <= decode_mantissa_c * $signed({1'b0, dy0[8:0]});
    part_c_dy[1] <= decode_mantissa_c * $signed(dy0[16:9]);
    part_dx0 <= dx0;
    part_mantissa_a <= decode_mantissa_a;
    part_mantissa_b <= decode_mantissa_b;
    part_mantissa_c <= decode_mantissa_c;
    part_exponent_a <= decode_exponent_a;
    part_exponent_b <= decode_exponent_b;
    part_exponent_c <= decode_exponent_c;
    part_colour <= decode_colour;
  end

  // First products
  always_ff @(posedge clk) begin
    dx2 <= part_dx2;
    dy2 <= part_dy2;
    square_a_dx <= (28'($signed(part_a_dx[1])) <<< 9) + 28'($signed(part_a_dx[0]));
    square_b_dyc <= (28'($signed(part_b_dyc[1])) <<< 9) + 28'($signed(part_b_dyc[0]));
    square_b_dx <= (28'($signed(part_b_dx[1])) <<< 9) + 28'($signed(part_b_dx[0]));
    square_c_dy <= (28'($signed(part_c_dy[1])) <<< 9) + 28'($signed(part_c_dy[0]));
    square_dx0 <= part_dx0;
    square_mantissa_a <= part_mantissa_a;
    square_mantissa_b <= part_mantissa_b;
    square_mantissa_c <= part_mantissa_c;
    square_exponent_a <= part_exponent_a;
    square_exponent_b <= part_exponent_b;
    square_exponent_c <= part_exponent_c;
    square_colour <= part_colour;
  end

  // Second products, in parts
  always_ff @(posedge clk) begin
    a_dx2_part[0] <= square_mantissa_a * $signed({1'b0, dx2[10:0]});
    a_dx2_part[1] <= square_mantissa_a * $signed({1'b0, dx2[21:11]});
    a_dx2_part[2] <= square_mantissa_a * $signed({1'b0, dx2[31:22]});
    b_dx_dyc_part[0] <= $signed({1'b0, square_b_dyc[9:0]}) * square_dx0;
    b_dx_dyc_part[1] <= $signed({1'b0, square_b_dyc[19:10]}) * square_dx0;
    b_dx_dyc_part[2] <= $signed(square_b_dyc[27:20]) * square_dx0;
    c_dy2_part[0] <= square_mantissa_c * $signed({1'b0, dy2[10:0]});
    c_dy2_part[1] <= square_mantissa_c * $signed({1'b0, dy2[21:11]});
    c_dy2_part[2] <= square_mantissa_c * $signed({1'b0, dy2[31:22]});
    product_a_dx <= square_a_dx;
    product_b_dyc <= square_b_dyc;
    product_b_dx <= square_b_dx;
    product_c_dy <= square_c_dy;
    product_mantissa_a <= square_mantissa_a;
    product_mantissa_b <= square_mantissa_b;
    product_mantissa_c <= square_mantissa_c;
    product_exponent_a <= square_exponent_a;
    product_exponent_b <= square_exponent_b;
    product_exponent_c <= square_exponent_c;
    product_colour <= square_colour;
  end

  // Parts added
  always_ff @(posedge clk) begin
    a_dx2 <= (44'($signed(a_dx2_part[2])) <<< 22) + (44'($signed(a_dx2_part[1])) <<< 11) + 44'($signed(a_dx2_part[0]));
    b_dx_dyc <= (44'($signed(b_dx_dyc_part[2])) <<< 20) + (44'($signed(b_dx_dyc_part[1])) <<< 10) + 44'($signed(b_dx_dyc_part[0]));
    c_dy2 <= (44'($signed(c_dy2_part[2])) <<< 22) + (44'($signed(c_dy2_part[1])) <<< 11) + 44'($signed(c_dy2_part[0]));
    a_dx <= product_a_dx;
    b_dyc <= product_b_dyc;
    b_dx <= product_b_dx;
    c_dy <= product_c_dy;
    mantissa_a <= product_mantissa_a;
    mantissa_b <= product_mantissa_b;
    mantissa_c <= product_mantissa_c;
    exponent_a <= product_exponent_a;
    exponent_b <= product_exponent_b;
    exponent_c <= product_exponent_c;
    colour <= product_colour;
  end

endmodule
