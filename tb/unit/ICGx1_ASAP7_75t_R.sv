// Behavioural clock gate for the unit testbenches
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
