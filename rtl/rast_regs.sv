// APB register block, APB side and core side
module rast_regs (
  input  logic              apb_clk,
  input  logic              clk,
  input  logic              apb_reset,
  input  logic              core_reset,
  input  logic              core_in_reset_apb,
  input  logic              scan_en,
  input  logic              apb_psel,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              run,
  output logic              gate_off,
  output logic [31:0]       shadow_background,
  output logic [15:0][26:0] shadow_weight,
  output logic              commit_request,
  input  logic              commit_taken,
  input  logic              tile_opened,
  input  logic              tile_sent
);

  logic        request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  rast_regs_apb u_apb (
    .clk            (apb_clk),
    .reset          (apb_reset),
    .core_in_reset  (core_in_reset_apb),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_strobe  (access_strobe),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  rast_regs_core u_core (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_strobe     (access_strobe),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .run               (run),
    .gate_off          (gate_off),
    .shadow_background (shadow_background),
    .shadow_weight     (shadow_weight),
    .commit_request    (commit_request),
    .commit_taken      (commit_taken),
    .tile_opened       (tile_opened),
    .tile_sent         (tile_sent)
  );

endmodule
