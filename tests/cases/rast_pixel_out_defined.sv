// The pixel output stream as its interface defines it: beat fields read as 0 while pix_valid is low
module rast_pixel_out_defined (
  input  logic             clk,
  input  logic             reset,
  input  logic             pixel_valid,
  input  logic             pixel_buffer,
  input  logic [31:0]      pixel,
  input  logic             beat_reserve,
  output logic             beat_room,
  input  logic [1:0][15:0] tile_slot,
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [127:0]     pix_data,
  output logic             pix_first,
  output logic             pix_last,
  output logic [15:0]      pix_tile
);

  logic [127:0] data;
  logic         first;
  logic         last;
  logic [15:0]  tile;

  rast_pixel_out u_pixel_out (
    .clk          (clk),
    .reset        (reset),
    .pixel_valid  (pixel_valid),
    .pixel_buffer (pixel_buffer),
    .pixel        (pixel),
    .beat_reserve (beat_reserve),
    .beat_room    (beat_room),
    .tile_slot    (tile_slot),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (data),
    .pix_first    (first),
    .pix_last     (last),
    .pix_tile     (tile)
  );

  assign pix_data = data & {128{pix_valid}};
  assign pix_first = first & pix_valid;
  assign pix_last = last & pix_valid;
  assign pix_tile = tile & {16{pix_valid}};

endmodule
