// Scan shift testbench for the tile's stitched netlist
`timescale 1ns / 1ps

module rast_tile_scan_tb;

  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 512;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + CHECKED_BITS;

  logic core_clk = 1'b0;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are left unknown: shift must not depend on them
  rast_tile u_tile (
    .core_clk        (core_clk),
    .core_rst_n      (1'bx),
    .clk_en          (1'bx),
    .tile_id         ('x),
    .term_in_valid   (1'bx),
    .term_in_beat    ('x),
    .term_in_last    (1'bx),
    .term_in_data    ('x),
    .term_out_valid  (),
    .term_out_beat   (),
    .term_out_last   (),
    .term_out_data   (),
    .drain_in_valid  (1'bx),
    .drain_in_index  ('x),
    .drain_in_data   ('x),
    .drain_out_valid (),
    .drain_out_index (),
    .drain_out_data  (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 core_clk = !core_clk;

  // Shifted bits by chain and cycle
  logic history [SCAN_CHAINS][SHIFT_CYCLES + 1];
  int unsigned state [SCAN_CHAINS];
  int seed;
  int errors;
  int checked [SCAN_CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
    end
    errors = 0;

    if (PLAIN_FLOPS != 0) begin
      $error("scan shift: %0d flops are not scan flops", PLAIN_FLOPS);
      errors++;
    end
    if (CHAIN_LENGTH.sum() != SCAN_FLOPS) begin
      $error("scan shift: the chains hold %0d of %0d scan flops", CHAIN_LENGTH.sum(), SCAN_FLOPS);
      errors++;
    end

    scan_en = 1'b1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      history[chain][1] = next_bit(chain);
      scan_in[chain] = history[chain][1];
      checked[chain] = 0;
    end

    // After edge n the last flop of a chain of length L holds the bit shifted
    // in at edge n - L + 1, inverted once per flop and inverter
    for (int edge_count = 1; edge_count <= SHIFT_CYCLES; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          logic expected;
          expected = history[chain][edge_count - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $error("scan shift: chain %0d edge %0d: scan_out %b, expected %b",
                     chain, edge_count, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
        if (edge_count < SHIFT_CYCLES) begin
          history[chain][edge_count + 1] = next_bit(chain);
          scan_in[chain] = history[chain][edge_count + 1];
        end
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0s, %0d bits checked", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               checked[chain]);
      if (checked[chain] < CHECKED_BITS) begin
        $error("scan shift: chain %0d checked only %0d bits", chain, checked[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles", SCAN_CHAINS, SCAN_FLOPS,
               SHIFT_CYCLES);
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
