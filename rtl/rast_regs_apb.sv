// APB4 side of the register block. An access is latched and carried to the
// core side by a four-phase request and acknowledge, and the slave waits
// until the acknowledge returns with the response. While the core domain is
// in reset the access gets PSLVERR and the request is withdrawn.
module rast_regs_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // An access that finds the core in reset waits this many cycles for it to
  // leave, so that one started just after the reset ends completes normally.
  localparam int RESET_WAIT = 4;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       acknowledge_seen;

  rast_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // The previous handshake must have returned to zero before a new request
  logic launch;

  always_comb begin
    launch = 1'b0;
    if (!acknowledge_seen && !core_in_reset) begin
      if (state == IDLE) begin
        launch = apb_psel;
      end else if (state == HOLD) begin
        launch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      wait_count <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (apb_psel && core_in_reset) begin
            wait_count <= '0;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (launch) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (wait_count == 2'(RESET_WAIT - 1)) begin
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen || core_in_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access held for the core side
  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_data <= apb_pwdata;
      access_strobe <= apb_pstrb;
    end
  end

  // Response, taken before the core reset flag
  always_ff @(posedge clk) begin
    if (state == REQUEST && acknowledge_seen) begin
      apb_prdata <= response_data;
    end else if ((state == REQUEST && core_in_reset) || state == HOLD) begin
      apb_prdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_pslverr <= 1'b0;
    end else if (state == REQUEST && acknowledge_seen) begin
      apb_pslverr <= response_error;
    end else if ((state == REQUEST && core_in_reset) || state == HOLD) begin
      apb_pslverr <= 1'b1;
    end
  end

endmodule
