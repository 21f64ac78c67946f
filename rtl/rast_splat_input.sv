// Splat input and list bank bookkeeping on the ungated clock.
// An accepted record first lands in the port register, so that the splat
// ports see only a gate or two inside the block. Framing (tile open, commit
// tag, tile_opened) is settled on acceptance, and placement into a bank
// (slot, count, closing) happens from the port register in the next cycle.
// A record waits in the port register while its bank is closed, and
// splat_ready falls a cycle after that, so the port register also serves as
// a one-record skid buffer.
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

  logic        tile_open;
  logic        commit_armed;
  logic        accept;
  logic        keep;
  logic        tag_now;

  logic        port_load;
  logic        port_valid;
  logic [127:0] port_data;
  logic        port_last;
  logic [15:0] port_tile;
  logic        port_opening;
  logic        port_tagged;

  logic        fill_bank;
  logic [15:0] open_tile;
  logic        open_tagged;
  logic        place;
  logic [10:0] slot;
  logic        closing;
  logic        fill_bank_next;
  logic [1:0]  busy_next;
  logic [1:0]  closed_next;

  // Acceptance and framing
  assign accept = splat_valid & splat_ready;
  assign keep = accept & (tile_open | splat_first);
  assign tag_now = commit_armed | commit_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_open <= 1'b0;
      commit_armed <= 1'b0;
      tile_opened <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      if (keep) begin
        tile_open <= ~splat_last;
      end
      commit_armed <= tag_now & ~(keep & ~tile_open);
      tile_opened <= keep & ~tile_open;
      port_valid <= keep | (port_valid & ~place);
    end
  end

  // Port register
  // A waiting record holds splat_ready low, so the register loads only while
  // splat_ready is high. It takes its enable from a copy of splat_ready, so
  // that the port's own register drives nothing but the port and the accept
  // gate.
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= splat_data;
      port_last <= splat_last;
      port_tile <= splat_tile;
      port_opening <= ~tile_open;
      port_tagged <= tag_now;
    end
  end

  // Placement
  assign place = port_valid & ~bank_closed[fill_bank];
  assign slot = bank_busy[fill_bank] ? bank_count[fill_bank] : 11'd0;
  assign closing = port_last | (slot == BANK_RECORDS - 11'd1);
  assign fill_bank_next = fill_bank ^ (place & closing);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_next[b] = (bank_busy[b] & ~bank_release[b]) | (place & (fill_bank == b[0]));
      closed_next[b] = (bank_closed[b] & ~bank_release[b]) | (place & closing & (fill_bank == b[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      splat_ready <= 1'b0;
      port_load <= 1'b0;
      write_valid <= 1'b0;
      fill_bank <= 1'b0;
      bank_busy <= 2'b00;
      bank_closed <= 2'b00;
    end else begin
      splat_ready <= run & ~closed_next[fill_bank_next];
      port_load <= run & ~closed_next[fill_bank_next];
      write_valid <= place;
      fill_bank <= fill_bank_next;
      bank_busy <= busy_next;
      bank_closed <= closed_next;
    end
  end

  // Open tile, for banks that continue a list
  always_ff @(posedge clk) begin
    if (place & port_opening) begin
      open_tile <= port_tile;
      open_tagged <= port_tagged;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (place) begin
      write_bank <= fill_bank;
      write_index <= slot[9:0];
      write_data <= port_data;
    end
  end

  // Bank records
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (place & (fill_bank == b[0])) begin
        bank_count[b] <= slot + 11'd1;
        bank_ends[b] <= port_last;
        if (!bank_busy[b]) begin
          bank_tile[b] <= port_opening ? port_tile : open_tile;
          bank_first[b] <= port_opening;
          bank_tagged[b] <= port_opening ? port_tagged : open_tagged;
        end
      end
    end
  end

endmodule
