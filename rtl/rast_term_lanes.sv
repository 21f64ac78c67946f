// Column and row term evaluation, one kind of term per cycle.
// A term of lane x is floor(K0 + K1 x + K2 x^2) on a fixed point with 22
// fraction bits, where K0, K1 and K2 are the splat's products shifted by the
// FP16 exponent. The Q, B and C coefficients pass in three consecutive
// cycles and share the shifters and the sixteen lane adders. Sums are kept
// modulo 2^76, which holds every true term exactly, and are saturated last.
// A lane takes K0 and the multiples of K1 and K2 for the base-4 digits of x
// and x^2 (the triples 3 K1 and 3 K2 are made once) and reduces them to two
// rows in carry-save form. The next stage adds the rows and checks the upper
// bits for saturation without waiting for their carries.
module rast_term_lanes (
  input  logic                    clk,

  input  logic                    kind_q,
  input  logic                    kind_b,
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
  localparam int PARTIAL = 71;
  localparam int UPPER = WIDTH - FRACTION - 18;

  // One base-4 digit of a constant times a coefficient, from the coefficient
  // and its triple
  function automatic logic signed [PARTIAL-1:0] multiple(
    input logic signed [PARTIAL-1:0] single,
    input logic signed [PARTIAL-1:0] triple,
    input int                        factor,
    input int                        digit
  );
    case ((factor >> (2 * digit)) & 3)
      1: return single <<< (2 * digit);
      2: return single <<< (2 * digit + 1);
      3: return triple <<< (2 * digit);
      default: return '0;
    endcase
  endfunction

  // Three rows to two, carries moved up a place
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[WIDTH-2:0], 1'b0, sum};
  endfunction

  // Whether a + b equals k modulo 2^UPPER. If it does, the carry into each
  // bit follows from the bit below alone, so no carry has to ripple.
  function automatic logic sum_equals(
    input logic [UPPER-1:0] a,
    input logic [UPPER-1:0] b,
    input logic [UPPER-1:0] k
  );
    logic [UPPER-1:0] carry;
    carry = {((a & b) | ((a | b) & ~k)), 1'b0};
    return (a ^ b ^ k) == carry;
  endfunction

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
  logic signed [66:0]       k1_triple;
  logic signed [50:0]       k2;
  logic signed [52:0]       k2_triple;

  logic [15:0][17:0]        lane_field;
  logic [15:0]              lane_carry;
  logic [15:0][1:0]         lane_negative;
  logic [15:0][1:0]         lane_upper_zero;
  logic [15:0][1:0]         lane_upper_ones;
  logic                     negative;
  logic                     upper_zero;
  logic                     upper_ones;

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
  // The stages from here on load every cycle and carry whatever kind entered
  // three cycles before, so they need no enable.
  always_ff @(posedge clk) begin
    slot0 <= source0 <<< shift;
    slot1 <= kind_q ? (WIDTH'(b_dx_dyc) <<< exponent_b) : '0;
    slot2 <= 64'(source2) <<< shift;
    slot3 <= kind_q ? (63'($signed({b_dyc, 4'd0})) <<< exponent_b) : '0;
    slot4 <= 51'(source4) <<< shift;
  end

  // Coefficients
  always_ff @(posedge clk) begin
    k0 <= slot0 + slot1;
    k1 <= 65'(slot2) + 65'(slot3);
    k1_triple <= 67'(slot2) + (67'(slot2) <<< 1) + 67'(slot3) + (67'(slot3) <<< 1);
    k2 <= slot4;
    k2_triple <= 53'(slot4) + (53'(slot4) <<< 1);
  end

  // Lane sums
  for (genvar x = 0; x < 16; x++) begin : g_lane
    logic [6:0][WIDTH-1:0]   operand;
    logic [2*WIDTH-1:0]      level1_a;
    logic [2*WIDTH-1:0]      level1_b;
    logic [2*WIDTH-1:0]      level2;
    logic [2*WIDTH-1:0]      level3;
    logic [2*WIDTH-1:0]      level4;
    logic [WIDTH-1:0]        row_sum;
    logic [WIDTH-1:0]        row_carry;
    logic [FRACTION+18:0]    low;
    logic [UPPER-1:0]        upper_sum;
    logic [UPPER-1:0]        upper_carry;
    logic [UPPER-1:0]        upper_plain;
    logic [UPPER:0]          upper_plus;

    assign operand[0] = WIDTH'(multiple(PARTIAL'(k1), PARTIAL'(k1_triple), x, 0));
    assign operand[1] = WIDTH'(multiple(PARTIAL'(k1), PARTIAL'(k1_triple), x, 1));
    assign operand[2] = WIDTH'(multiple(PARTIAL'(k2), PARTIAL'(k2_triple), x * x, 0));
    assign operand[3] = WIDTH'(multiple(PARTIAL'(k2), PARTIAL'(k2_triple), x * x, 1));
    assign operand[4] = WIDTH'(multiple(PARTIAL'(k2), PARTIAL'(k2_triple), x * x, 2));
    assign operand[5] = WIDTH'(multiple(PARTIAL'(k2), PARTIAL'(k2_triple), x * x, 3));
    assign operand[6] = k0;

    // Carry-save rows
    assign level1_a = compress(operand[0], operand[1], operand[2]);
    assign level1_b = compress(operand[3], operand[4], operand[5]);
    assign level2 = compress(level1_a[WIDTH-1:0], level1_a[2*WIDTH-1:WIDTH], level1_b[WIDTH-1:0]);
    assign level3 = compress(level2[WIDTH-1:0], level2[2*WIDTH-1:WIDTH], level1_b[2*WIDTH-1:WIDTH]);
    assign level4 = compress(level3[WIDTH-1:0], level3[2*WIDTH-1:WIDTH], operand[6]);

    always_ff @(posedge clk) begin
      row_sum <= level4[WIDTH-1:0];
      row_carry <= level4[2*WIDTH-1:WIDTH];
    end

    // Rows added, upper bits checked
    // The field and the carry into the upper bits come from the low 40 bits.
    // The sign and the all-zeros and all-ones tests of the upper bits are
    // kept for both values of that carry, and the saturation picks one, so
    // the upper bits never wait for the low sum.
    assign low = (FRACTION+19)'(row_sum[FRACTION+17:0]) + (FRACTION+19)'(row_carry[FRACTION+17:0]);
    assign upper_sum = row_sum[WIDTH-1:FRACTION+18];
    assign upper_carry = row_carry[WIDTH-1:FRACTION+18];
    assign upper_plain = upper_sum + upper_carry;
    // The carry-in rides in a spare low bit, so the sum stays a two-operand add
    assign upper_plus = {upper_sum, 1'b1} + {upper_carry, 1'b1};

    always_ff @(posedge clk) begin
      lane_field[x] <= low[FRACTION+17:FRACTION];
      lane_carry[x] <= low[FRACTION+18];
      lane_negative[x] <= {upper_plus[UPPER], upper_plain[UPPER-1]};
      lane_upper_zero[x] <= {sum_equals(upper_sum, upper_carry, '1), sum_equals(upper_sum, upper_carry, '0)};
      lane_upper_ones[x] <= {sum_equals(upper_sum, upper_carry, ~UPPER'(1)), sum_equals(upper_sum, upper_carry, '1)};
    end
  end

  // Saturation
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      negative = lane_negative[x][lane_carry[x]];
      upper_zero = lane_upper_zero[x][lane_carry[x]];
      upper_ones = lane_upper_ones[x][lane_carry[x]];
      if (saturate_unsigned) begin
        if (upper_zero) begin
          term[x] = lane_field[x];
        end else begin
          term[x] = negative ? 18'h00000 : 18'h3FFFF;
        end
      end else begin
        if ((upper_zero & ~lane_field[x][17]) | (upper_ones & lane_field[x][17])) begin
          term[x] = lane_field[x];
        end else begin
          term[x] = negative ? 18'h20000 : 18'h1FFFF;
        end
      end
    end
  end

endmodule
