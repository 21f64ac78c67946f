// Pixel output stream. Resolved pixels are packed four to a beat and written
// into a short queue whose head is the output register, so pix_* come
// straight from flops and hold until taken. The resolve pipeline cannot stall,
// so a beat reserves its queue entry before its first pixel is read and frees
// it when it is taken.
module rast_pixel_out (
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

  localparam int DEPTH = 5;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         buffer;
  } beat_t;

  // Packing
  logic [7:0]       pixel_count;
  logic [2:0][31:0] packed_pixels;
  logic             push;
  beat_t            push_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_count <= '0;
    end else if (pixel_valid) begin
      pixel_count <= pixel_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && pixel_count[1:0] != 2'd3) begin
      packed_pixels[pixel_count[1:0]] <= pixel;
    end
  end

  assign push = pixel_valid && pixel_count[1:0] == 2'd3;
  assign push_beat.data = {pixel, packed_pixels[2], packed_pixels[1], packed_pixels[0]};
  assign push_beat.first = pixel_count[7:2] == 6'd0;
  assign push_beat.last = pixel_count[7:2] == 6'd63;
  assign push_beat.buffer = pixel_buffer;

  // Queue, entry 0 on the ports
  beat_t [DEPTH-1:0] entry;
  logic  [DEPTH:0]   entry_valid;
  logic  [DEPTH-1:0] next_valid;
  logic              pop;
  logic              head_buffer;

  assign entry_valid[DEPTH] = 1'b0;
  assign pop = entry_valid[0] & pix_ready;

  always_comb begin
    if (pop && !push) begin
      next_valid = entry_valid[DEPTH:1];
    end else if (push && !pop) begin
      next_valid = {entry_valid[DEPTH-2:0], 1'b1};
    end else begin
      next_valid = entry_valid[DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid[DEPTH-1:0] <= '0;
    end else begin
      entry_valid[DEPTH-1:0] <= next_valid;
    end
  end

  // Free entries take the pushed beat, and only the first of them turns valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (entry_valid[i+1]) begin
          entry[i] <= entry[i+1];
        end else begin
          entry[i] <= push_beat;
        end
      end else if (!entry_valid[i]) begin
        entry[i] <= push_beat;
      end
    end
  end

  // Tile index follows the head
  assign head_buffer = pop && entry_valid[1] ? entry[1].buffer : push_beat.buffer;

  always_ff @(posedge clk) begin
    if (pop || !entry_valid[0]) begin
      pix_tile <= tile_slot[head_buffer];
    end
  end

  assign pix_valid = entry_valid[0];
  assign pix_data = entry[0].data;
  assign pix_first = entry[0].first;
  assign pix_last = entry[0].last;

  // Reservations
  logic [2:0] reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(beat_reserve) - 3'(pop);
    end
  end

  assign beat_room = reserved < 3'(DEPTH);

endmodule
