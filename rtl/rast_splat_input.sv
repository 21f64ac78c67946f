// Splat input and list bank bookkeeping on the ungated clock.
// An accepted record is placed in the input register together with its bank
// and index, and is written into the list buffer in the next cycle. The bank
// records (owner tile, count, closed, end of tile, first chunk, commit tag)
// are updated on acceptance, so that splat_ready can be computed from the
// state that the next cycle will see.
module rast_splat_input (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               run,

  input  logic               splat_valid,
  output logic               splat_ready,
  input  logic [127:0]       splat_data,
  input  logic               splat_first,
  input  logic               splat_last,
  input  logic [15:0]        splat_tile,

  input  logic               commit_request,
  output logic               tile_opened,

  output logic               write_valid,
  output logic               write_bank,
  output logic [9:0]         write_index,
  output logic [127:0]       write_data,

  input  logic [1:0]         bank_release,
  output logic [1:0]         bank_busy,
  output logic [1:0]         bank_closed,
  output logic [1:0][10:0]   bank_count,
  output logic [1:0][15:0]   bank_tile,
  output logic [1:0]         bank_ends,
  output logic [1:0]         bank_first,
  output logic [1:0]         bank_tagged
);

  localparam logic [10:0] BANK_RECORDS = 11'd1024;

  logic        fill_bank;
  logic        tile_open;
  logic [15:0] open_tile;
  logic        open_tagged;
  logic        commit_armed;

  logic        accept;
  logic        take;
  logic        opening;
  logic        tag_now;
  logic [10:0] slot;
  logic        closing;
  logic        fill_bank_next;
  logic [1:0]  busy_next;
  logic [1:0]  closed_next;

  // Acceptance and placement
  assign accept = splat_valid & splat_ready;
  assign opening = ~tile_open;
  assign take = accept & (tile_open | splat_first);
  assign tag_now = commit_armed | commit_request;
  assign slot = bank_busy[fill_bank] ? bank_count[fill_bank] : 11'd0;
  assign closing = splat_last | (slot == BANK_RECORDS - 11'd1);
  assign fill_bank_next = fill_bank ^ (take & closing);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_next[b] = (bank_busy[b] & ~bank_release[b]) | (take & (fill_bank == b[0]));
      closed_next[b] = (bank_closed[b] & ~bank_release[b]) | (take & closing & (fill_bank == b[0]));
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      splat_ready <= 1'b0;
      tile_opened <= 1'b0;
      write_valid <= 1'b0;
      fill_bank <= 1'b0;
      tile_open <= 1'b0;
      commit_armed <= 1'b0;
      bank_busy <= 2'b00;
      bank_closed <= 2'b00;
    end else begin
      splat_ready <= run & ~closed_next[fill_bank_next];
      tile_opened <= take & opening;
      write_valid <= take;
      fill_bank <= fill_bank_next;
      if (take) begin
        tile_open <= ~splat_last;
      end
      commit_armed <= tag_now & ~(take & opening);
      bank_busy <= busy_next;
      bank_closed <= closed_next;
    end
  end

  // Open tile
  always_ff @(posedge clk) begin
    if (take & opening) begin
      open_tile <= splat_tile;
      open_tagged <= tag_now;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (take) begin
      write_bank <= fill_bank;
      write_index <= slot[9:0];
      write_data <= splat_data;
    end
  end

  // Bank records
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take & (fill_bank == b[0])) begin
        bank_count[b] <= slot + 11'd1;
        bank_ends[b] <= splat_last;
        if (!bank_busy[b]) begin
          bank_tile[b] <= opening ? splat_tile : open_tile;
          bank_first[b] <= opening;
          bank_tagged[b] <= opening ? tag_now : open_tagged;
        end
      end
    end
  end

endmodule
