// Petworth-RAST top level: front, back, register block, resets, the two
// columns of tile partitions, their term entry registers and clock enables.
module rast_top
  import rast_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 apb_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_rst_n,
  input  logic                 splat_valid,
  output logic                 splat_ready,
  input  logic [127:0]         splat_data,
  input  logic                 splat_first,
  input  logic                 splat_last,
  input  logic [15:0]          splat_tile,
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [127:0]         pix_data,
  output logic                 pix_first,
  output logic                 pix_last,
  output logic [15:0]          pix_tile,
  input  logic                 apb_psel,
  // The slave starts on PSEL alone, and PPROT is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 apb_penable,
  input  logic [2:0]           apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  input  logic                 scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int POSITIONS = 4;

  assign scan_out = '0;

  // Resets
  logic                  core_reset;
  logic [TILE_COUNT-1:0] core_reset_tile;
  logic                  apb_reset;
  logic                  core_in_reset_apb;

  rast_reset u_reset (
    .core_clk        (core_clk),
    .apb_clk           (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_reset        (core_reset),
    .core_reset_tile   (core_reset_tile),
    .apb_reset         (apb_reset),
    .core_in_reset_apb (core_in_reset_apb)
  );

  // Register block
  logic                      run;
  logic                      gate_off;
  logic [31:0]               shadow_background;
  logic [15:0][26:0]         shadow_weight;
  logic                      commit_request;
  logic                      commit_taken;
  logic                      tile_opened;
  logic                      tile_sent;

  rast_regs u_regs (
    .apb_clk           (apb_clk),
    .clk               (core_clk),
    .apb_reset         (apb_reset),
    .core_reset        (core_reset),
    .core_in_reset_apb (core_in_reset_apb),
    .scan_en         (scan_en),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .run               (run),
    .gate_off          (gate_off),
    .shadow_background (shadow_background),
    .shadow_weight     (shadow_weight),
    .commit_request    (commit_request),
    .commit_taken      (commit_taken),
    .tile_opened       (tile_opened),
    .tile_sent         (tile_sent)
  );

  // Front
  logic                        front_west_valid;
  logic [1:0]                  front_west_beat;
  logic                        front_west_last;
  logic [TERM_DATA_WIDTH-1:0]  front_west_data;
  logic                        front_east_valid;
  logic [1:0]                  front_east_beat;
  logic                        front_east_last;
  logic [TERM_DATA_WIDTH-1:0]  front_east_data;
  logic                        flag_allowed;
  logic                        tile_flagged;
  logic [15:0]                 flagged_tile;
  logic [31:0]                 flagged_background;
  logic                        tiles_clock_enable;

  rast_front u_front (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .scan_en         (scan_en),
    .gate_off           (gate_off),
    .run                (run),
    .splat_valid        (splat_valid),
    .splat_ready        (splat_ready),
    .splat_data         (splat_data),
    .splat_first        (splat_first),
    .splat_last         (splat_last),
    .splat_tile         (splat_tile),
    .shadow_background  (shadow_background),
    .shadow_weight      (shadow_weight),
    .commit_request     (commit_request),
    .commit_taken       (commit_taken),
    .tile_opened        (tile_opened),
    .term_west_valid    (front_west_valid),
    .term_west_beat     (front_west_beat),
    .term_west_last     (front_west_last),
    .term_west_data     (front_west_data),
    .term_east_valid    (front_east_valid),
    .term_east_beat     (front_east_beat),
    .term_east_last     (front_east_last),
    .term_east_data     (front_east_data),
    .flag_allowed       (flag_allowed),
    .tile_flagged       (tile_flagged),
    .flagged_tile       (flagged_tile),
    .flagged_background (flagged_background),
    .tiles_clock_enable (tiles_clock_enable)
  );

  // Column entry registers, clocked while the tiles are
  logic entry_clk;

  rast_clock_gate u_entry_clock_gate (
    .clk       (core_clk),
    .enable    (tiles_clock_enable | gate_off | core_reset),
    .scan_en         (scan_en),
    .gated_clk (entry_clk)
  );

  // The top tile's term outputs are unloaded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POSITIONS:0]                       west_term_valid;
  logic [POSITIONS:0][1:0]                  west_term_beat;
  logic [POSITIONS:0]                       west_term_last;
  logic [POSITIONS:0][TERM_DATA_WIDTH-1:0]  west_term_data;
  logic [POSITIONS:0]                       east_term_valid;
  logic [POSITIONS:0][1:0]                  east_term_beat;
  logic [POSITIONS:0]                       east_term_last;
  logic [POSITIONS:0][TERM_DATA_WIDTH-1:0]  east_term_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge entry_clk) begin
    if (core_reset) begin
      west_term_valid[0] <= 1'b0;
      east_term_valid[0] <= 1'b0;
    end else begin
      west_term_valid[0] <= front_west_valid;
      east_term_valid[0] <= front_east_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    west_term_beat[0] <= front_west_beat;
    west_term_last[0] <= front_west_last;
    west_term_data[0] <= front_west_data;
    east_term_beat[0] <= front_east_beat;
    east_term_last[0] <= front_east_last;
    east_term_data[0] <= front_east_data;
  end

  // Tile clock enables, one register for each tile
  logic [TILE_COUNT-1:0] tile_clock_enable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tile_clock_enable <= '0;
    end else begin
      tile_clock_enable <= {TILE_COUNT{tiles_clock_enable}};
    end
  end

  // Tile chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_COUNT-1:0][TILE_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Drain chains, tied off above the top tile
  logic [POSITIONS:0]                         west_drain_valid;
  logic [POSITIONS:0][DRAIN_INDEX_WIDTH-1:0]  west_drain_index;
  logic [POSITIONS:0][DRAIN_DATA_WIDTH-1:0]   west_drain_data;
  logic [POSITIONS:0]                         east_drain_valid;
  logic [POSITIONS:0][DRAIN_INDEX_WIDTH-1:0]  east_drain_index;
  logic [POSITIONS:0][DRAIN_DATA_WIDTH-1:0]   east_drain_data;

  assign west_drain_valid[POSITIONS] = 1'b0;
  assign west_drain_index[POSITIONS] = '0;
  assign west_drain_data[POSITIONS] = '0;
  assign east_drain_valid[POSITIONS] = 1'b0;
  assign east_drain_index[POSITIONS] = '0;
  assign east_drain_data[POSITIONS] = '0;

  // West column
  rast_tile u_tile_w0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[0]),
    .clk_en          (tile_clock_enable[0]),
    .tile_id         (3'd0),
    .term_in_valid   (west_term_valid[0]),
    .term_in_beat    (west_term_beat[0]),
    .term_in_last    (west_term_last[0]),
    .term_in_data    (west_term_data[0]),
    .term_out_valid  (west_term_valid[1]),
    .term_out_beat   (west_term_beat[1]),
    .term_out_last   (west_term_last[1]),
    .term_out_data   (west_term_data[1]),
    .drain_in_valid  (west_drain_valid[1]),
    .drain_in_index  (west_drain_index[1]),
    .drain_in_data   (west_drain_data[1]),
    .drain_out_valid (west_drain_valid[0]),
    .drain_out_index (west_drain_index[0]),
    .drain_out_data  (west_drain_data[0]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[0])
  );

  rast_tile u_tile_w1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[2]),
    .clk_en          (tile_clock_enable[2]),
    .tile_id         (3'd2),
    .term_in_valid   (west_term_valid[1]),
    .term_in_beat    (west_term_beat[1]),
    .term_in_last    (west_term_last[1]),
    .term_in_data    (west_term_data[1]),
    .term_out_valid  (west_term_valid[2]),
    .term_out_beat   (west_term_beat[2]),
    .term_out_last   (west_term_last[2]),
    .term_out_data   (west_term_data[2]),
    .drain_in_valid  (west_drain_valid[2]),
    .drain_in_index  (west_drain_index[2]),
    .drain_in_data   (west_drain_data[2]),
    .drain_out_valid (west_drain_valid[1]),
    .drain_out_index (west_drain_index[1]),
    .drain_out_data  (west_drain_data[1]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[2])
  );

  rast_tile u_tile_w2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[4]),
    .clk_en          (tile_clock_enable[4]),
    .tile_id         (3'd4),
    .term_in_valid   (west_term_valid[2]),
    .term_in_beat    (west_term_beat[2]),
    .term_in_last    (west_term_last[2]),
    .term_in_data    (west_term_data[2]),
    .term_out_valid  (west_term_valid[3]),
    .term_out_beat   (west_term_beat[3]),
    .term_out_last   (west_term_last[3]),
    .term_out_data   (west_term_data[3]),
    .drain_in_valid  (west_drain_valid[3]),
    .drain_in_index  (west_drain_index[3]),
    .drain_in_data   (west_drain_data[3]),
    .drain_out_valid (west_drain_valid[2]),
    .drain_out_index (west_drain_index[2]),
    .drain_out_data  (west_drain_data[2]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[4])
  );

  rast_tile u_tile_w3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[6]),
    .clk_en          (tile_clock_enable[6]),
    .tile_id         (3'd6),
    .term_in_valid   (west_term_valid[3]),
    .term_in_beat    (west_term_beat[3]),
    .term_in_last    (west_term_last[3]),
    .term_in_data    (west_term_data[3]),
    .term_out_valid  (west_term_valid[4]),
    .term_out_beat   (west_term_beat[4]),
    .term_out_last   (west_term_last[4]),
    .term_out_data   (west_term_data[4]),
    .drain_in_valid  (west_drain_valid[4]),
    .drain_in_index  (west_drain_index[4]),
    .drain_in_data   (west_drain_data[4]),
    .drain_out_valid (west_drain_valid[3]),
    .drain_out_index (west_drain_index[3]),
    .drain_out_data  (west_drain_data[3]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[6])
  );

  // East column
  rast_tile u_tile_e0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[1]),
    .clk_en          (tile_clock_enable[1]),
    .tile_id         (3'd1),
    .term_in_valid   (east_term_valid[0]),
    .term_in_beat    (east_term_beat[0]),
    .term_in_last    (east_term_last[0]),
    .term_in_data    (east_term_data[0]),
    .term_out_valid  (east_term_valid[1]),
    .term_out_beat   (east_term_beat[1]),
    .term_out_last   (east_term_last[1]),
    .term_out_data   (east_term_data[1]),
    .drain_in_valid  (east_drain_valid[1]),
    .drain_in_index  (east_drain_index[1]),
    .drain_in_data   (east_drain_data[1]),
    .drain_out_valid (east_drain_valid[0]),
    .drain_out_index (east_drain_index[0]),
    .drain_out_data  (east_drain_data[0]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[1])
  );

  rast_tile u_tile_e1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[3]),
    .clk_en          (tile_clock_enable[3]),
    .tile_id         (3'd3),
    .term_in_valid   (east_term_valid[1]),
    .term_in_beat    (east_term_beat[1]),
    .term_in_last    (east_term_last[1]),
    .term_in_data    (east_term_data[1]),
    .term_out_valid  (east_term_valid[2]),
    .term_out_beat   (east_term_beat[2]),
    .term_out_last   (east_term_last[2]),
    .term_out_data   (east_term_data[2]),
    .drain_in_valid  (east_drain_valid[2]),
    .drain_in_index  (east_drain_index[2]),
    .drain_in_data   (east_drain_data[2]),
    .drain_out_valid (east_drain_valid[1]),
    .drain_out_index (east_drain_index[1]),
    .drain_out_data  (east_drain_data[1]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[3])
  );

  rast_tile u_tile_e2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[5]),
    .clk_en          (tile_clock_enable[5]),
    .tile_id         (3'd5),
    .term_in_valid   (east_term_valid[2]),
    .term_in_beat    (east_term_beat[2]),
    .term_in_last    (east_term_last[2]),
    .term_in_data    (east_term_data[2]),
    .term_out_valid  (east_term_valid[3]),
    .term_out_beat   (east_term_beat[3]),
    .term_out_last   (east_term_last[3]),
    .term_out_data   (east_term_data[3]),
    .drain_in_valid  (east_drain_valid[3]),
    .drain_in_index  (east_drain_index[3]),
    .drain_in_data   (east_drain_data[3]),
    .drain_out_valid (east_drain_valid[2]),
    .drain_out_index (east_drain_index[2]),
    .drain_out_data  (east_drain_data[2]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[5])
  );

  rast_tile u_tile_e3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_tile[7]),
    .clk_en          (tile_clock_enable[7]),
    .tile_id         (3'd7),
    .term_in_valid   (east_term_valid[3]),
    .term_in_beat    (east_term_beat[3]),
    .term_in_last    (east_term_last[3]),
    .term_in_data    (east_term_data[3]),
    .term_out_valid  (east_term_valid[4]),
    .term_out_beat   (east_term_beat[4]),
    .term_out_last   (east_term_last[4]),
    .term_out_data   (east_term_data[4]),
    .drain_in_valid  (east_drain_valid[4]),
    .drain_in_index  (east_drain_index[4]),
    .drain_in_data   (east_drain_data[4]),
    .drain_out_valid (east_drain_valid[3]),
    .drain_out_index (east_drain_index[3]),
    .drain_out_data  (east_drain_data[3]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (tile_scan_out[7])
  );

  // Back
  rast_back u_back (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .scan_en         (scan_en),
    .gate_off           (gate_off),
    .tile_flagged       (tile_flagged),
    .flagged_tile       (flagged_tile),
    .flagged_background (flagged_background),
    .flag_allowed       (flag_allowed),
    .tile_sent          (tile_sent),
    .drain_west_valid   (west_drain_valid[0]),
    .drain_west_index   (west_drain_index[0]),
    .drain_west_data    (west_drain_data[0]),
    .drain_east_valid   (east_drain_valid[0]),
    .drain_east_index   (east_drain_index[0]),
    .drain_east_data    (east_drain_data[0]),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_first          (pix_first),
    .pix_last           (pix_last),
    .pix_tile           (pix_tile)
  );

endmodule
