// The tile behind a reset stretcher, so that every reset it sees lasts at least RESET_CYCLES
module rast_tile_long_reset
  import rast_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         clk_en,
  input  logic [2:0]                   tile_id,

  input  logic                         term_in_valid,
  input  logic [1:0]                   term_in_beat,
  input  logic                         term_in_last,
  input  logic [TERM_DATA_WIDTH-1:0]   term_in_data,
  output logic                         term_out_valid,
  output logic [1:0]                   term_out_beat,
  output logic                         term_out_last,
  output logic [TERM_DATA_WIDTH-1:0]   term_out_data,

  input  logic                         drain_in_valid,
  input  logic [DRAIN_INDEX_WIDTH-1:0] drain_in_index,
  input  logic [DRAIN_DATA_WIDTH-1:0]  drain_in_data,
  output logic                         drain_out_valid,
  output logic [DRAIN_INDEX_WIDTH-1:0] drain_out_index,
  output logic [DRAIN_DATA_WIDTH-1:0]  drain_out_data,

  input  logic                         scan_en,
  input  logic [TILE_CHAINS-1:0]       scan_in,
  output logic [TILE_CHAINS-1:0]       scan_out
);

  // Minimum core reset at the tile's pin
  localparam int RESET_CYCLES = 48;

  // A low pulse of n cycles on core_rst_n reaches the tile as n + 47
  logic [5:0] stretch;
  logic       tile_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stretch <= 6'(RESET_CYCLES - 1);
    end else if (stretch != '0) begin
      stretch <= stretch - 6'd1;
    end
  end

  assign tile_rst_n = core_rst_n && stretch == '0;

  rast_tile u_tile (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n),
    .clk_en          (clk_en),
    .tile_id         (tile_id),
    .term_in_valid   (term_in_valid),
    .term_in_beat    (term_in_beat),
    .term_in_last    (term_in_last),
    .term_in_data    (term_in_data),
    .term_out_valid  (term_out_valid),
    .term_out_beat   (term_out_beat),
    .term_out_last   (term_out_last),
    .term_out_data   (term_out_data),
    .drain_in_valid  (drain_in_valid),
    .drain_in_index  (drain_in_index),
    .drain_in_data   (drain_in_data),
    .drain_out_valid (drain_out_valid),
    .drain_out_index (drain_out_index),
    .drain_out_data  (drain_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
