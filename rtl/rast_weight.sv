// Depth weight lookup with the active weight table.
// The active table is copied from the shadow registers when a tagged screen
// tile starts, one cycle before its first splat looks it up. The lookup takes
// three stages: segment select, slope times position, then add and clamp.
module rast_weight (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              commit,
  input  logic [15:0][26:0] shadow_weight,

  input  logic              lookup_load,
  input  logic              product_load,
  input  logic              weight_load,
  input  logic [3:0]        segment,
  input  logic [9:0]        position,
  output logic [9:0]        weight
);

  localparam logic [26:0] WEIGHT_RESET = 27'h00003FF;

  logic [15:0][26:0]   active_weight;
  logic [9:0]          lookup_base;
  logic signed [10:0]  lookup_slope;
  logic [9:0]          lookup_position;
  logic [9:0]          product_base;
  logic signed [10:0]  product_floor;
  logic signed [20:0]  product_next;
  logic signed [11:0]  sum;

  // Active table
  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_weight <= {16{WEIGHT_RESET}};
    end else if (commit) begin
      active_weight <= shadow_weight;
    end
  end

  // Segment select
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_base <= active_weight[segment][9:0];
      lookup_slope <= active_weight[segment][26:16];
      lookup_position <= position;
    end
  end

  // Slope times position
  // Dropping the low ten bits of the two's complement product is the floor.
  assign product_next = lookup_slope * $signed({1'b0, lookup_position});

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_base <= lookup_base;
      product_floor <= 11'(product_next >>> 10);
    end
  end

  // Add and clamp
  assign sum = $signed({2'b00, product_base}) + 12'(product_floor);

  always_ff @(posedge clk) begin
    if (weight_load) begin
      if (sum < 0) begin
        weight <= 10'd0;
      end else if (sum > 12'sd1023) begin
        weight <= 10'd1023;
      end else begin
        weight <= sum[9:0];
      end
    end
  end

endmodule
