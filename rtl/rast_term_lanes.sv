// Column and row term evaluation, one kind of term per cycle.
// A term of lane x is floor(K0 + K1 x + K2 x^2) on a fixed point with 22
// fraction bits, where K0, K1 and K2 are the splat's products shifted by the
// FP16 exponent. The Q, B and C coefficients pass in three consecutive
// cycles and share the shifters and the sixteen lane adders. Sums are kept
// modulo 2^76, which holds every true term exactly, and are saturated last.
module rast_term_lanes (
  input  logic                    clk,

  input  logic                    kind_q,
  input  logic                    kind_b,
  input  logic                    kind_c,
  input  logic                    sum_load,
  input  logic                    lane_load,
  input  logic                    saturate_unsigned,

  input  logic signed [43:0]      a_dx2,
  input  logic signed [43:0]      b_dx_dyc,
  input  logic signed [43:0]      c_dy2,
  input  logic signed [27:0]      a_dx,
  input  logic signed [27:0]      b_dyc,
  input  logic signed [27:0]      b_dx,
  input  logic signed [27:0]      c_dy,
  input  logic signed [11:0]      mantissa_a,
  input  logic signed [11:0]      mantissa_b,
  input  logic signed [11:0]      mantissa_c,
  input  logic [4:0]              exponent_a,
  input  logic [4:0]              exponent_b,
  input  logic [4:0]              exponent_c,

  output logic [15:0][17:0]       term
);

  localparam int WIDTH = 76;
  localparam int FRACTION = 22;

  logic [4:0]               shift;
  logic signed [WIDTH-1:0]  source0;
  logic signed [32:0]       source2;
  logic signed [19:0]       source4;

  logic signed [WIDTH-1:0]  slot0;
  logic signed [WIDTH-1:0]  slot1;
  logic signed [63:0]       slot2;
  logic signed [62:0]       slot3;
  logic signed [50:0]       slot4;

  logic signed [WIDTH-1:0]  k0;
  logic signed [64:0]       k1;
  logic signed [50:0]       k2;

  logic [15:0][17:0]        lane_field;
  logic [15:0]              lane_negative;
  logic [15:0]              lane_upper_zero;
  logic [15:0]              lane_upper_ones;

  // Kind select
  // Every source is pre-shifted so that the variable shift is the exponent
  // field minus one. A zero exponent gives a zero mantissa, so the wrapped
  // shift of 31 only ever moves a zero.
  always_comb begin
    if (kind_q) begin
      shift = exponent_a - 5'd1;
      source0 = WIDTH'(a_dx2);
      source2 = {a_dx, 5'd0};
      source4 = {mantissa_a, 8'd0};
    end else if (kind_b) begin
      shift = exponent_b - 5'd1;
      source0 = WIDTH'($signed({b_dx, 5'd0}));
      source2 = 33'($signed({mantissa_b, 9'd0}));
      source4 = 20'sd0;
    end else begin
      shift = exponent_c - 5'd1;
      source0 = WIDTH'(c_dy2);
      source2 = {c_dy, 5'd0};
      source4 = {mantissa_c, 8'd0};
    end
  end

  // Shift
  always_ff @(posedge clk) begin
    if (kind_q | kind_b | kind_c) begin
      slot0 <= source0 <<< shift;
      slot1 <= kind_q ? (WIDTH'(b_dx_dyc) <<< exponent_b) : '0;
      slot2 <= 64'(source2) <<< shift;
      slot3 <= kind_q ? (63'($signed({b_dyc, 4'd0})) <<< exponent_b) : '0;
      slot4 <= 51'(source4) <<< shift;
    end
  end

  // Coefficients
  always_ff @(posedge clk) begin
    if (sum_load) begin
      k0 <= slot0 + slot1;
      k1 <= 65'(slot2) + 65'(slot3);
      k2 <= slot4;
    end
  end

  // Lane sums
  for (genvar x = 0; x < 16; x++) begin : g_lane
    localparam logic signed [4:0] COLUMN = 5'(x);
    localparam logic signed [8:0] COLUMN_SQUARE = 9'(x * x);

    logic signed [WIDTH-1:0] sum;

    assign sum = k0 + WIDTH'(k1 * COLUMN) + WIDTH'(k2 * COLUMN_SQUARE);

    always_ff @(posedge clk) begin
      if (lane_load) begin
        lane_field[x] <= sum[FRACTION+17:FRACTION];
        lane_negative[x] <= sum[WIDTH-1];
        lane_upper_zero[x] <= ~(|sum[WIDTH-1:FRACTION+18]);
        lane_upper_ones[x] <= &sum[WIDTH-1:FRACTION+18];
      end
    end
  end

  // Saturation
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      if (saturate_unsigned) begin
        if (lane_upper_zero[x]) begin
          term[x] = lane_field[x];
        end else begin
          term[x] = lane_negative[x] ? 18'h00000 : 18'h3FFFF;
        end
      end else begin
        if ((lane_upper_zero[x] & ~lane_field[x][17]) | (lane_upper_ones[x] & lane_field[x][17])) begin
          term[x] = lane_field[x];
        end else begin
          term[x] = lane_negative[x] ? 18'h20000 : 18'h1FFFF;
        end
      end
    end
  end

endmodule
