// Unknown values on the top's control outputs after both resets
`timescale 1ns / 1ps

module rast_top_xcheck_tb;
  import rast_pkg::*;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 4000;
  localparam int REPORTED = 20;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  logic                  splat_ready;
  logic                  pix_valid;
  logic [127:0]          pix_data;
  logic                  pix_first;
  logic                  pix_last;
  logic [15:0]           pix_tile;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  // Idle inputs
  rast_top u_top (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .splat_valid (1'b0),
    .splat_ready (splat_ready),
    .splat_data  ('0),
    .splat_first (1'b0),
    .splat_last  (1'b0),
    .splat_tile  ('0),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_tile    (pix_tile),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pprot   ('0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // 690 ps and 5 ns, with no common edge
  always #0.345 core_clk = !core_clk;
  initial begin
    #1.3;
    forever #2.5 apb_clk = !apb_clk;
  end

  // Resets at their minimum lengths, each released after its clock's edge
  logic core_released = 1'b0;
  logic apb_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b1;
    apb_released = 1'b1;
  end

  wire both_released = core_released && apb_released;

  int core_errors = 0;
  int apb_errors = 0;
  int core_checked = 0;
  int apb_checked = 0;

  always @(posedge core_clk) begin
    if (both_released) begin
      core_checked++;
      if ($isunknown({splat_ready, pix_valid, pix_first, pix_last})) begin
        if (core_errors < REPORTED) begin
          $error("xcheck: core cycle %0d after reset: splat_ready %b pix_valid %b pix_first %b pix_last %b",
                 core_checked, splat_ready, pix_valid, pix_first, pix_last);
        end
        core_errors++;
      end
    end
  end

  always @(posedge apb_clk) begin
    if (both_released) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (apb_errors < REPORTED) begin
          $error("xcheck: APB cycle %0d after reset: apb_pready %b apb_pslverr %b",
                 apb_checked, apb_pready, apb_pslverr);
        end
        apb_errors++;
      end
    end
  end

  initial begin
    wait (both_released);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    #0.1;
    if (core_errors == 0 && apb_errors == 0 && apb_checked > 0) begin
      $display("PASS xcheck: control outputs known for %0d core and %0d APB cycles after reset",
               core_checked, apb_checked);
    end else begin
      $display("FAIL xcheck: %0d core and %0d APB cycles with an unknown control output",
               core_errors, apb_errors);
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
