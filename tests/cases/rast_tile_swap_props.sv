// Swap stage and drain-set write of the tile around a core reset
module rast_tile_swap_props #(
  parameter int RESET_CYCLES = 8
) (
  input logic       clk,
  input logic       reset,
  input logic [7:1] swap_stage,
  input logic [3:0] full_write
);

  logic [RESET_CYCLES-1:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[RESET_CYCLES-2:0], reset};
  end

  always_comb begin
    if (&reset_history) begin
      assert (swap_stage == '0);
    end
    if (reset_history[0]) begin
      assert (full_write == '0);
    end
  end

endmodule

// RESET_CYCLES is set by the proof: 8 must hold, 7 must fail
`ifndef RESET_CYCLES
`define RESET_CYCLES 8
`endif

bind rast_tile rast_tile_swap_props #(.RESET_CYCLES(`RESET_CYCLES)) u_swap_props (
  .clk        (clk),
  .reset      (reset),
  .swap_stage (swap_stage),
  .full_write (full_write)
);
