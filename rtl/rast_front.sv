// Input side of the top: splat input, list buffer and feeders.
// The splat input and the timers that must run while the feeders sleep are on
// the ungated clock. The list buffer and feeders run behind one clock gate,
// which is open while a record waits in the input register, a bank holds
// records or a splat is in the feeder pipeline, and around a reset.
module rast_front (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              gate_off,
  input  logic              run,

  input  logic              splat_valid,
  output logic              splat_ready,
  input  logic [127:0]      splat_data,
  input  logic              splat_first,
  input  logic              splat_last,
  input  logic [15:0]       splat_tile,

  input  logic [31:0]       shadow_background,
  input  logic [15:0][26:0] shadow_weight,
  input  logic              commit_request,
  output logic              commit_taken,
  output logic              tile_opened,

  output logic              term_west_valid,
  output logic [1:0]        term_west_beat,
  output logic              term_west_last,
  output logic [287:0]      term_west_data,
  output logic              term_east_valid,
  output logic [1:0]        term_east_beat,
  output logic              term_east_last,
  output logic [287:0]      term_east_data,

  input  logic              flag_allowed,
  output logic              tile_flagged,
  output logic [15:0]       flagged_tile,
  output logic [31:0]       flagged_background,

  output logic              tiles_clock_enable
);

  localparam int FLAG_SPACING = rast_pkg::FLAG_SPACING;
  localparam int TILE_CLOCK_HOLD = rast_pkg::TILE_CLOCK_HOLD;
  localparam int FLAG_BITS = $clog2(FLAG_SPACING);
  localparam int HOLD_BITS = $clog2(TILE_CLOCK_HOLD + 1);

  logic              feeder_clk;
  logic              feeder_enable;
  logic              reset_tail;

  logic              write_valid;
  logic              write_bank;
  logic [9:0]        write_index;
  logic [127:0]      write_data;

  logic [1:0]        bank_release;
  logic [1:0]        bank_busy;
  logic [1:0]        bank_closed;
  logic [1:0][10:0]  bank_count;
  logic [1:0][15:0]  bank_tile;
  logic [1:0]        bank_ends;
  logic [1:0]        bank_first;
  logic [1:0]        bank_tagged;

  logic              read_valid;
  logic              read_bank;
  logic [9:0]        read_index;
  logic              capture_valid;
  logic              capture_bank;
  logic [1:0]        capture_macro;
  logic [1:0]        select_macro;
  logic [127:0]      record;

  logic              flag_issue;
  logic              pipeline_busy;
  logic [FLAG_BITS-1:0] flag_wait;
  logic [HOLD_BITS-1:0] hold_count;

  logic              term_valid;
  logic [1:0]        term_beat;
  logic              term_last;

  // Splat input
  rast_splat_input u_splat_input (
    .clk            (clk),
    .core_reset     (core_reset),
    .run            (run),
    .splat_valid    (splat_valid),
    .splat_ready    (splat_ready),
    .splat_data     (splat_data),
    .splat_first    (splat_first),
    .splat_last     (splat_last),
    .splat_tile     (splat_tile),
    .commit_request (commit_request),
    .tile_opened    (tile_opened),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_index    (write_index),
    .write_data     (write_data),
    .bank_release   (bank_release),
    .bank_busy      (bank_busy),
    .bank_closed    (bank_closed),
    .bank_count     (bank_count),
    .bank_tile      (bank_tile),
    .bank_ends      (bank_ends),
    .bank_first     (bank_first),
    .bank_tagged    (bank_tagged)
  );

  // Feeder clock gate
  // The gate stays open for a cycle after reset so that every gated register
  // sees the reset released before the clock stops.
  always_ff @(posedge clk) begin
    reset_tail <= core_reset;
  end

  assign feeder_enable = gate_off | core_reset | reset_tail | write_valid | (|bank_busy) | pipeline_busy;

  rast_clock_gate u_feeder_gate (
    .clk       (clk),
    .enable    (feeder_enable),
    .scan_en   (scan_en),
    .gated_clk (feeder_clk)
  );

  // List buffer
  rast_list_buffer u_list_buffer (
    .clk           (feeder_clk),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_index    (read_index),
    .capture_valid (capture_valid),
    .capture_bank  (capture_bank),
    .capture_macro (capture_macro),
    .select_macro  (select_macro),
    .record        (record)
  );

  // Feeders
  rast_feeder u_feeder (
    .clk                (feeder_clk),
    .core_reset         (core_reset),
    .bank_busy          (bank_busy),
    .bank_closed        (bank_closed),
    .bank_count         (bank_count),
    .bank_tile          (bank_tile),
    .bank_ends          (bank_ends),
    .bank_first         (bank_first),
    .bank_tagged        (bank_tagged),
    .bank_release       (bank_release),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_macro        (write_index[1:0]),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_index         (read_index),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .capture_macro      (capture_macro),
    .select_macro       (select_macro),
    .record             (record),
    .flag_allowed       (flag_allowed),
    .flag_clear         (flag_wait == '0),
    .flag_issue         (flag_issue),
    .pipeline_busy      (pipeline_busy),
    .shadow_background  (shadow_background),
    .shadow_weight      (shadow_weight),
    .commit_taken       (commit_taken),
    .tile_flagged       (tile_flagged),
    .flagged_tile       (flagged_tile),
    .flagged_background (flagged_background),
    .term_valid         (term_valid),
    .term_beat          (term_beat),
    .term_last          (term_last),
    .term_west_data     (term_west_data),
    .term_east_data     (term_east_data)
  );

  assign term_west_valid = term_valid;
  assign term_west_beat = term_beat;
  assign term_west_last = term_last;
  assign term_east_valid = term_valid;
  assign term_east_beat = term_beat;
  assign term_east_last = term_last;

  // Flag spacing and tile clock
  // Both timers run on the ungated clock, because the feeders may go idle
  // while the spacing or the tiles' drain is still counting.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flag_wait <= '0;
      hold_count <= '0;
      tiles_clock_enable <= 1'b0;
    end else begin
      if (flag_issue) begin
        flag_wait <= FLAG_BITS'(FLAG_SPACING - 1);
      end else if (flag_wait != '0) begin
        flag_wait <= flag_wait - 1'b1;
      end
      if (pipeline_busy) begin
        hold_count <= HOLD_BITS'(TILE_CLOCK_HOLD);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
      tiles_clock_enable <= pipeline_busy | (hold_count != '0);
    end
  end

endmodule
