// Reset synchronizers and distribution. The core reset is synchronized on
// core_clk and passes three registered stages, the last one duplicated for
// every tile. A core-in-reset flag spans the whole core reset as the units
// see it and is synchronized on apb_clk for the register block.
module rast_reset
  import rast_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  apb_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_rst_n,
  output logic                  core_reset,
  output logic [TILE_COUNT-1:0] core_reset_tile,
  output logic                  apb_reset,
  output logic                  core_in_reset_apb
);

  // Core reset
  logic core_released;
  logic stage1;
  logic stage2;
  logic core_flag;

  rast_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_released)
  );

  always_ff @(posedge core_clk) begin
    stage1 <= !core_released;
    stage2 <= stage1;
    core_reset <= stage2;
    core_reset_tile <= {TILE_COUNT{!stage2}};
  end

  // The flag falls one cycle after the units leave reset
  always_ff @(posedge core_clk) begin
    core_flag <= !core_released | core_reset;
  end

  rast_sync u_flag_sync (
    .clk (apb_clk),
    .d   (core_flag),
    .q   (core_in_reset_apb)
  );

  // APB reset
  logic apb_released;

  rast_sync u_apb_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_released)
  );

  assign apb_reset = !apb_released;

endmodule
