// Double-banked list buffer of eight 256 x 128 SRAMs.
// Record i of a bank lives in macro i mod 4 at address i / 4. Each macro takes
// either the write of the input register or a feeder read in a cycle; the
// feeders never issue a read to a macro that is being written. Read data is
// registered next to each pair of macros (bank 0 and bank 1 of one index),
// and the record is selected from the four pair registers a cycle later.
module rast_list_buffer (
  input  logic         clk,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [9:0]   read_index,

  input  logic         capture_valid,
  input  logic         capture_bank,
  input  logic [1:0]   capture_macro,

  input  logic [1:0]   select_macro,
  output logic [127:0] record
);

  logic [1:0][3:0]         macro_write;
  logic [1:0][3:0]         macro_enable;
  logic [1:0][3:0][7:0]    macro_address;
  logic [1:0][3:0][127:0]  macro_data;
  logic [3:0][127:0]       pair_data;

  // Macro controls
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 4; m++) begin
        macro_write[b][m] = write_valid & (write_bank == b[0]) & (write_index[1:0] == m[1:0]);
        macro_enable[b][m] = macro_write[b][m] | (read_valid & (read_bank == b[0]) & (read_index[1:0] == m[1:0]));
        macro_address[b][m] = macro_write[b][m] ? write_index[9:2] : read_index[9:2];
      end
    end
  end

  // Bank 0
  rast_sram_256x128 u_bank0_sram0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_data),
    .read_data  (macro_data[0][0])
  );

  rast_sram_256x128 u_bank0_sram1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_data),
    .read_data  (macro_data[0][1])
  );

  rast_sram_256x128 u_bank0_sram2 (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0][2]),
    .write_data (write_data),
    .read_data  (macro_data[0][2])
  );

  rast_sram_256x128 u_bank0_sram3 (
    .clk        (clk),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (macro_address[0][3]),
    .write_data (write_data),
    .read_data  (macro_data[0][3])
  );

  // Bank 1
  rast_sram_256x128 u_bank1_sram0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_data),
    .read_data  (macro_data[1][0])
  );

  rast_sram_256x128 u_bank1_sram1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_data),
    .read_data  (macro_data[1][1])
  );

  rast_sram_256x128 u_bank1_sram2 (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1][2]),
    .write_data (write_data),
    .read_data  (macro_data[1][2])
  );

  rast_sram_256x128 u_bank1_sram3 (
    .clk        (clk),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (macro_address[1][3]),
    .write_data (write_data),
    .read_data  (macro_data[1][3])
  );

  // Pair registers
  // Read data is unknown after a cycle without enable, so a pair register
  // loads only in the cycle right after its own read.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (capture_valid & (capture_macro == m[1:0])) begin
        pair_data[m] <= capture_bank ? macro_data[1][m] : macro_data[0][m];
      end
    end
  end

  assign record = pair_data[select_macro];

endmodule
