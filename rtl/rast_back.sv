// Drain receiver, resolve buffers and pixel output. Each last flag gives its
// screen tile the next of two resolve buffers, in turn, and stores its tile
// index and background there. The drained words are written by index into
// the buffer of the oldest tile still draining, and once all 256 are in,
// resolve reads that buffer in raster order while the other one fills.
module rast_back
  import rast_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic                          gate_off,
  input  logic                          tile_flagged,
  input  logic [15:0]                   flagged_tile,
  input  logic [31:0]                   flagged_background,
  output logic                          flag_allowed,
  output logic                          tile_sent,
  input  logic                          drain_west_valid,
  input  logic [DRAIN_INDEX_WIDTH-1:0]  drain_west_index,
  input  logic [DRAIN_DATA_WIDTH-1:0]   drain_west_data,
  input  logic                          drain_east_valid,
  input  logic [DRAIN_INDEX_WIDTH-1:0]  drain_east_index,
  input  logic [DRAIN_DATA_WIDTH-1:0]   drain_east_data,
  output logic                          pix_valid,
  input  logic                          pix_ready,
  output logic [127:0]                  pix_data,
  output logic                          pix_first,
  output logic                          pix_last,
  output logic [15:0]                   pix_tile
);

  logic       gated_clk;
  logic [1:0] tiles_in_back;
  logic       reset_delay;

  // Clock gate
  logic clock_enable;

  assign clock_enable = tile_flagged | (tiles_in_back != 2'd0) | tile_sent | gate_off | core_reset | reset_delay;

  rast_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_delay <= core_reset;
  end

  // Screen tiles in the back
  logic tile_done;
  logic [1:0] tiles_next;

  assign tile_done = pix_valid & pix_ready & pix_last;
  assign tiles_next = tiles_in_back + 2'(tile_flagged) - 2'(tile_done);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      tiles_in_back <= '0;
      flag_allowed <= 1'b1;
      tile_sent <= 1'b0;
    end else begin
      tiles_in_back <= tiles_next;
      flag_allowed <= tiles_next < 2'd2;
      tile_sent <= tile_done;
    end
  end

  // Tile descriptors, one slot for each buffer
  logic             flag_buffer;
  logic [1:0][15:0] tile_slot;
  logic [1:0][31:0] background_slot;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      flag_buffer <= 1'b0;
    end else if (tile_flagged) begin
      flag_buffer <= !flag_buffer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_flagged) begin
      tile_slot[flag_buffer] <= flagged_tile;
      background_slot[flag_buffer] <= flagged_background;
    end
  end

  // Drain boundary registers
  logic                          west_valid;
  logic [DRAIN_INDEX_WIDTH-1:0]  west_index;
  logic [DRAIN_DATA_WIDTH-1:0]   west_data;
  logic                          east_valid;
  logic [DRAIN_INDEX_WIDTH-1:0]  east_index;
  logic [DRAIN_DATA_WIDTH-1:0]   east_data;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= drain_west_valid;
      east_valid <= drain_east_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    west_index <= drain_west_index;
    west_data <= drain_west_data;
    east_index <= drain_east_index;
    east_data <= drain_east_data;
  end

  // Column merge
  logic                          write_valid;
  logic [DRAIN_INDEX_WIDTH-1:0]  write_index;
  logic [DRAIN_DATA_WIDTH-1:0]   write_word;

  assign write_valid = west_valid | east_valid;
  assign write_index = west_valid ? west_index : east_index;
  assign write_word = west_valid ? west_data : east_data;

  // Drain side of the buffers
  logic       drain_buffer;
  logic [7:0] drain_count;
  logic       drain_done;

  assign drain_done = write_valid && drain_count == 8'd255;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      drain_buffer <= 1'b0;
      drain_count <= '0;
    end else if (write_valid) begin
      drain_count <= drain_count + 8'd1;
      drain_buffer <= drain_buffer ^ drain_done;
    end
  end

  // Resolve side of the buffers
  logic       resolve_buffer;
  logic [7:0] read_count;
  logic [1:0] buffer_full;
  logic       beat_room;
  logic       read_issue;
  logic       read_done;
  logic       beat_reserve;

  assign read_issue = buffer_full[resolve_buffer] && (read_count[1:0] != 2'd0 || beat_room);
  assign read_done = read_issue && read_count == 8'd255;
  assign beat_reserve = read_issue && read_count[1:0] == 2'd0;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      resolve_buffer <= 1'b0;
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 8'd1;
      resolve_buffer <= resolve_buffer ^ read_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_reset) begin
        buffer_full[b] <= 1'b0;
      end else if (drain_done && drain_buffer == 1'(b)) begin
        buffer_full[b] <= 1'b1;
      end else if (read_done && resolve_buffer == 1'(b)) begin
        buffer_full[b] <= 1'b0;
      end
    end
  end

  // Resolve buffers
  logic [1:0][127:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write;
    logic read;

    assign write = write_valid && drain_buffer == 1'(b);
    assign read = read_issue && resolve_buffer == 1'(b);

    rast_sram_256x128 u_sram (
      .clk        (gated_clk),
      .enable     (write | read),
      .write      (write),
      .address    (write ? write_index : read_count),
      .write_data (write_word),
      .read_data  (read_data[b])
    );
  end

  logic read_valid;
  logic read_buffer;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_buffer <= resolve_buffer;
  end

  // Resolve arithmetic
  logic        pixel_valid;
  logic        pixel_buffer;
  logic [31:0] pixel;

  rast_resolve u_resolve (
    .clk        (gated_clk),
    .reset      (core_reset),
    .in_valid   (read_valid),
    .in_buffer  (read_buffer),
    .in_word    (read_data[read_buffer]),
    .background (background_slot),
    .out_valid  (pixel_valid),
    .out_buffer (pixel_buffer),
    .out_pixel  (pixel)
  );

  // Pixel output
  rast_pixel_out u_pixel_out (
    .clk          (gated_clk),
    .reset        (core_reset),
    .pixel_valid  (pixel_valid),
    .pixel_buffer (pixel_buffer),
    .pixel        (pixel),
    .beat_reserve (beat_reserve),
    .beat_room    (beat_room),
    .tile_slot    (tile_slot),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .pix_tile     (pix_tile)
  );

endmodule
