// Core side of the register block. A synchronized request is performed once,
// in the cycle it is first seen with the acknowledge low, and the response is
// held with the acknowledge until the request falls. After a core reset a
// request counts only once it has been seen low, so that a request withdrawn
// during the reset is never performed.
module rast_regs_core (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             request,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_data,
  input  logic [3:0]       access_strobe,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             run,
  output logic             gate_off,
  output logic [31:0]      shadow_background,
  output logic [15:0][26:0] shadow_weight,
  output logic             commit_request,
  input  logic             commit_taken,
  input  logic             tile_opened,
  input  logic             tile_sent
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_BACKGROUND = 12'h00C;
  localparam logic [11:0] ADDRESS_TILES_IN = 12'h010;
  localparam logic [11:0] ADDRESS_TILES_OUT = 12'h014;
  localparam logic [5:0]  ADDRESS_WEIGHT = 6'b000001;

  logic gated_clk;
  logic request_seen;
  logic armed;
  logic reset_delay;

  rast_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Clock gate
  logic clock_enable;

  assign clock_enable = request_seen | acknowledge | !armed | commit_request | commit_taken | tile_opened | tile_sent | gate_off | core_reset | reset_delay;

  rast_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_delay <= core_reset;
  end

  // Handshake
  logic perform;

  assign perform = request_seen & !acknowledge & armed;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Decode
  logic        select_ctrl;
  logic        select_status;
  logic        select_commit;
  logic        select_background;
  logic        select_tiles_in;
  logic        select_tiles_out;
  logic        select_weight;
  logic [3:0]  weight_index;
  logic        commit_pending;
  logic        refused;
  logic        do_write;

  assign select_ctrl = access_address == ADDRESS_CTRL;
  assign select_status = access_address == ADDRESS_STATUS;
  assign select_commit = access_address == ADDRESS_COMMIT;
  assign select_background = access_address == ADDRESS_BACKGROUND;
  assign select_tiles_in = access_address == ADDRESS_TILES_IN;
  assign select_tiles_out = access_address == ADDRESS_TILES_OUT;
  assign select_weight = access_address[11:6] == ADDRESS_WEIGHT && access_address[1:0] == 2'b00;
  assign weight_index = access_address[5:2];

  always_comb begin
    refused = 1'b0;
    if (!(select_ctrl || select_status || select_commit || select_background || select_tiles_in || select_tiles_out || select_weight)) begin
      refused = 1'b1;
    end else if (access_write && (select_status || select_tiles_in || select_tiles_out)) begin
      refused = 1'b1;
    end else if (access_write && commit_pending && (select_background || select_weight || select_commit)) begin
      refused = 1'b1;
    end
  end

  assign do_write = perform && access_write && !refused;

  // Control
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      run <= 1'b1;
      gate_off <= 1'b0;
    end else if (do_write && select_ctrl && access_strobe[0]) begin
      run <= access_data[0];
      gate_off <= access_data[1];
    end
  end

  // Background shadow
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (core_reset) begin
        shadow_background[8*b +: 8] <= '0;
      end else if (do_write && select_background && access_strobe[b]) begin
        shadow_background[8*b +: 8] <= access_data[8*b +: 8];
      end
    end
  end

  // Weight shadows: base [9:0] in bytes 0 and 1, slope [26:16] in bytes 2 and 3
  logic [15:0][9:0]  weight_base;
  logic [15:0][10:0] weight_slope;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (core_reset) begin
        weight_base[k] <= 10'h3FF;
        weight_slope[k] <= '0;
      end else if (do_write && select_weight && weight_index == 4'(k)) begin
        if (access_strobe[0]) begin
          weight_base[k][7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          weight_base[k][9:8] <= access_data[9:8];
        end
        if (access_strobe[2]) begin
          weight_slope[k][7:0] <= access_data[23:16];
        end
        if (access_strobe[3]) begin
          weight_slope[k][10:8] <= access_data[26:24];
        end
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_weight
    assign shadow_weight[k] = {weight_slope[k], 6'b0, weight_base[k]};
  end

  // Commit
  logic commit;

  assign commit = do_write && select_commit && access_strobe[0] && access_data[0];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_pending <= (commit_pending & !commit_taken) | commit;
      commit_request <= commit;
    end
  end

  // Tile counters
  logic [15:0] tiles_in;
  logic [15:0] tiles_out;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      tiles_in <= '0;
      tiles_out <= '0;
    end else begin
      tiles_in <= tiles_in + 16'(tile_opened);
      tiles_out <= tiles_out + 16'(tile_sent);
    end
  end

  // Read data and response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[1:0] = {gate_off, run};
    end
    if (select_status) begin
      read_value[1:0] = {tiles_in != tiles_out, commit_pending};
    end
    if (select_background) begin
      read_value = shadow_background;
    end
    if (select_tiles_in) begin
      read_value[15:0] = tiles_in;
    end
    if (select_tiles_out) begin
      read_value[15:0] = tiles_out;
    end
    if (select_weight) begin
      read_value = 32'(shadow_weight[weight_index]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (perform) begin
      response_data <= read_value;
      response_error <= refused;
    end
  end

endmodule
