// Feeders: list reads, term pipeline and the two term bus drivers.
// One splat is issued every SPLAT_CYCLES cycles from the bank in turn, and
// only once its record has been written. The splat that ends a screen tile
// waits for flag_allowed and the flag spacing. An issue is followed by a fixed
// pipeline, so beat 0 of a splat is on the term bus exactly twelve cycles later
// and the spacing of issues is the spacing of flags on the bus.
module rast_feeder (
  input  logic              clk,
  input  logic              core_reset,

  input  logic [1:0]        bank_busy,
  input  logic [1:0]        bank_closed,
  input  logic [1:0][10:0]  bank_count,
  input  logic [1:0][15:0]  bank_tile,
  input  logic [1:0]        bank_ends,
  input  logic [1:0]        bank_first,
  input  logic [1:0]        bank_tagged,
  output logic [1:0]        bank_release,

  input  logic              write_valid,
  input  logic              write_bank,
  input  logic [1:0]        write_macro,

  output logic              read_valid,
  output logic              read_bank,
  output logic [9:0]        read_index,
  output logic              capture_valid,
  output logic              capture_bank,
  output logic [1:0]        capture_macro,
  output logic [1:0]        select_macro,
  input  logic [127:0]      record,

  input  logic              flag_allowed,
  input  logic              flag_clear,
  output logic              flag_issue,
  output logic              pipeline_busy,

  input  logic [31:0]       shadow_background,
  input  logic [15:0][26:0] shadow_weight,
  output logic              commit_taken,

  output logic              tile_flagged,
  output logic [15:0]       flagged_tile,
  output logic [31:0]       flagged_background,

  output logic              term_valid,
  output logic [1:0]        term_beat,
  output logic              term_last,
  output logic [287:0]      term_west_data,
  output logic [287:0]      term_east_data
);

  localparam int SPLAT_CYCLES = rast_pkg::SPLAT_CYCLES;
  localparam int WAIT_BITS = (SPLAT_CYCLES > 1) ? $clog2(SPLAT_CYCLES) : 1;
  localparam int STAGES = 14;

  logic                  current_bank;
  logic [10:0]           current_index;
  logic [WAIT_BITS-1:0]  issue_wait;

  logic [10:0]           current_count;
  logic                  record_ready;
  logic                  macro_busy;
  logic                  ends_tile;
  logic                  bank_done;
  logic                  fetched;
  logic                  fetch;
  logic                  issue;

  logic [STAGES:1]       stage_valid;

  logic [15:0]           read_tile;
  logic                  read_last;
  logic                  read_commit;
  logic [1:0]            read_macro;
  logic [15:0]           capture_tile;
  logic                  capture_last;
  logic                  capture_commit;
  logic                  decode_last;
  logic                  square_last;
  logic                  product_last;
  logic                  combine_last;

  logic [31:0]           active_background;
  logic                  commit;

  logic [3:0]            segment;
  logic [9:0]            position;
  logic [9:0]            weight;
  logic signed [43:0]    a_dx2;
  logic signed [43:0]    b_dx_dyc;
  logic signed [43:0]    c_dy2;
  logic signed [27:0]    a_dx;
  logic signed [27:0]    b_dyc;
  logic signed [27:0]    b_dx;
  logic signed [27:0]    c_dy;
  logic signed [11:0]    mantissa_a;
  logic signed [11:0]    mantissa_b;
  logic signed [11:0]    mantissa_c;
  logic [4:0]            exponent_a;
  logic [4:0]            exponent_b;
  logic [4:0]            exponent_c;
  logic [31:0]           colour;
  logic [15:0][17:0]     term;

  logic [31:0]           beat3_colour;
  logic [9:0]            beat3_weight;
  logic                  beat_last;
  logic [143:0]          west_rows;
  logic [143:0]          east_rows;
  logic [143:0]          term_west_low;
  logic [143:0]          term_east_low;
  logic [143:0]          term_high;

  // Read scheduling
  // A record is fetched from its SRAM one cycle ahead of its slot, or in the
  // slot itself when the input register writes that macro in the cycle before.
  // Writes step through the four macros, so one of the two cycles is always
  // free, and the wait for a write never costs a slot. The same check keeps
  // the feeders off the one record that is accepted but not yet written.
  assign current_count = bank_count[current_bank];
  assign record_ready = bank_busy[current_bank] & (current_index < current_count);
  assign macro_busy = write_valid & (write_bank == current_bank) & (write_macro == current_index[1:0]);
  assign ends_tile = bank_closed[current_bank] & bank_ends[current_bank] & (current_index + 11'd1 == current_count);
  assign bank_done = bank_closed[current_bank] & (current_index == current_count);
  assign fetch = ~core_reset & record_ready & ~fetched & ~macro_busy & (issue_wait <= WAIT_BITS'(1));
  assign issue = ~core_reset & (fetched | fetch) & (issue_wait == '0)
               & (~ends_tile | (flag_allowed & flag_clear));

  assign read_valid = fetch;
  assign read_bank = current_bank;
  assign read_index = current_index[9:0];
  assign flag_issue = issue & ends_tile;
  assign bank_release[0] = ~core_reset & bank_done & ~current_bank;
  assign bank_release[1] = ~core_reset & bank_done & current_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_bank <= 1'b0;
      current_index <= 11'd0;
      issue_wait <= '0;
      fetched <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (bank_done) begin
        current_bank <= ~current_bank;
        current_index <= 11'd0;
      end else if (issue) begin
        current_index <= current_index + 11'd1;
      end
      if (issue) begin
        issue_wait <= WAIT_BITS'(SPLAT_CYCLES - 1);
      end else if (issue_wait != '0) begin
        issue_wait <= issue_wait - 1'b1;
      end
      fetched <= (fetched | fetch) & ~issue;
      capture_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      capture_bank <= current_bank;
      capture_macro <= current_index[1:0];
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
    end
  end

  assign pipeline_busy = (|stage_valid) | term_valid;

  // Splat sideband
  always_ff @(posedge clk) begin
    if (issue) begin
      read_tile <= bank_tile[current_bank];
      read_last <= ends_tile;
      read_commit <= bank_first[current_bank] & bank_tagged[current_bank] & (current_index == 11'd0);
      read_macro <= current_index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      capture_tile <= read_tile;
      capture_last <= read_last;
      capture_commit <= read_commit;
      select_macro <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      decode_last <= capture_last;
    end
    if (stage_valid[4]) begin
      square_last <= decode_last;
    end
    if (stage_valid[5]) begin
      product_last <= square_last;
    end
    if (stage_valid[6]) begin
      combine_last <= product_last;
    end
  end

  // Configuration commit
  // The copy is made as the tagged tile's first splat enters decode, so the
  // splats still in the pipeline ahead of it keep the old configuration.
  assign commit = stage_valid[2] & capture_commit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_background <= 32'd0;
      commit_taken <= 1'b0;
    end else begin
      if (commit) begin
        active_background <= shadow_background;
      end
      commit_taken <= commit;
    end
  end

  // Flagged tile record
  always_ff @(posedge clk) begin
    if (stage_valid[2] & capture_last) begin
      flagged_tile <= capture_tile;
      flagged_background <= capture_commit ? shadow_background : active_background;
    end
  end

  // Term datapath
  rast_term_decode u_decode (
    .clk          (clk),
    .decode_load  (stage_valid[2]),
    .record       (record),
    .tile         (capture_tile),
    .segment      (segment),
    .position     (position),
    .a_dx2        (a_dx2),
    .b_dx_dyc     (b_dx_dyc),
    .c_dy2        (c_dy2),
    .a_dx         (a_dx),
    .b_dyc        (b_dyc),
    .b_dx         (b_dx),
    .c_dy         (c_dy),
    .mantissa_a   (mantissa_a),
    .mantissa_b   (mantissa_b),
    .mantissa_c   (mantissa_c),
    .exponent_a   (exponent_a),
    .exponent_b   (exponent_b),
    .exponent_c   (exponent_c),
    .colour       (colour)
  );

  rast_weight u_weight (
    .clk           (clk),
    .core_reset    (core_reset),
    .commit        (commit),
    .shadow_weight (shadow_weight),
    .lookup_load   (stage_valid[4]),
    .product_load  (stage_valid[5]),
    .weight_load   (stage_valid[6]),
    .segment       (segment),
    .position      (position),
    .weight        (weight)
  );

  rast_term_lanes u_lanes (
    .clk               (clk),
    .kind_q            (stage_valid[7]),
    .kind_b            (stage_valid[8]),
    .saturate_unsigned (stage_valid[13]),
    .a_dx2             (a_dx2),
    .b_dx_dyc          (b_dx_dyc),
    .c_dy2             (c_dy2),
    .a_dx              (a_dx),
    .b_dyc             (b_dyc),
    .b_dx              (b_dx),
    .c_dy              (c_dy),
    .mantissa_a        (mantissa_a),
    .mantissa_b        (mantissa_b),
    .mantissa_c        (mantissa_c),
    .exponent_a        (exponent_a),
    .exponent_b        (exponent_b),
    .exponent_c        (exponent_c),
    .term              (term)
  );

  // Beat 3 payload and last flag
  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      beat3_colour <= colour;
      beat3_weight <= weight;
      beat_last <= combine_last;
    end
  end

  // Row slots
  // Slot 2k + r of column c carries row 4k + 2c + r.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 2; r++) begin
        west_rows[18*(2*k+r) +: 18] = term[4*k + r];
        east_rows[18*(2*k+r) +: 18] = term[4*k + 2 + r];
      end
    end
  end

  // Term bus registers
  // Beats 0, 1 and 3 are the same on both columns, so the upper half of the
  // payload is one register for both buses.
  always_ff @(posedge clk) begin
    if (stage_valid[11] | stage_valid[12]) begin
      term_west_low <= term[7:0];
      term_east_low <= term[7:0];
      term_high <= term[15:8];
    end else if (stage_valid[13]) begin
      term_west_low <= west_rows;
      term_east_low <= east_rows;
      term_high <= '0;
    end else if (stage_valid[14]) begin
      term_west_low <= 144'({beat3_weight, beat3_colour});
      term_east_low <= 144'({beat3_weight, beat3_colour});
      term_high <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      term_valid <= 1'b0;
      term_beat <= 2'd0;
      term_last <= 1'b0;
      tile_flagged <= 1'b0;
    end else begin
      term_valid <= |stage_valid[14:11];
      term_beat <= {stage_valid[13] | stage_valid[14], stage_valid[12] | stage_valid[14]};
      if (stage_valid[11]) begin
        term_last <= beat_last;
      end
      tile_flagged <= stage_valid[11] & beat_last;
    end
  end

  assign term_west_data = {term_high, term_west_low};
  assign term_east_data = {term_high, term_east_low};

endmodule
