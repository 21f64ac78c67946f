// Scan shift testbench for the top's stitched netlist with its tiles
`timescale 1ns / 1ps

module rast_top_scan_tb;
  import rast_pkg::*;

  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 512;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + CHECKED_BITS;
  localparam int APB_CHAIN = TOP_CHAINS - 1;
  localparam int REPORTED = 20;

  // Tile of each group of chains, in the order of the RTL's instances
  localparam string TILES [TILE_COUNT] = '{
    "u_tile_w0", "u_tile_w1", "u_tile_w2", "u_tile_w3",
    "u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"
  };

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  // Functional inputs are left unknown: shift must not depend on them
  rast_top u_top (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (1'bx),
    .apb_rst_n   (1'bx),
    .splat_valid (1'bx),
    .splat_ready (),
    .splat_data  ('x),
    .splat_first (1'bx),
    .splat_last  (1'bx),
    .splat_tile  ('x),
    .pix_valid   (),
    .pix_ready   (1'bx),
    .pix_data    (),
    .pix_first   (),
    .pix_last    (),
    .pix_tile    (),
    .apb_psel    (1'bx),
    .apb_penable (1'bx),
    .apb_pprot   ('x),
    .apb_pwrite  (1'bx),
    .apb_paddr   ('x),
    .apb_pwdata  ('x),
    .apb_pstrb   ('x),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The two clocks run at unrelated periods, so a flop shifted by the wrong
  // clock breaks its chain.
  always #5 core_clk = !core_clk;
  always #7 apb_clk = !apb_clk;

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

  // Chains of one clock, from first to last
  task automatic shift(int first, int last, bit on_apb);
    int cycles;
    cycles = CHECKED_BITS;
    for (int chain = first; chain <= last; chain++) begin
      cycles = (CHAIN_LENGTH[chain] + CHECKED_BITS > cycles) ? CHAIN_LENGTH[chain] + CHECKED_BITS : cycles;
      history[chain][1] = next_bit(chain);
      scan_in[chain] = history[chain][1];
      checked[chain] = 0;
    end

    // After edge n the last flop of a chain of length L holds the bit shifted
    // in at edge n - L + 1, inverted once per flop and inverter
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      if (on_apb) begin
        @(negedge apb_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = first; chain <= last; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          logic expected;
          expected = history[chain][edge_count - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < REPORTED) begin
              $error("scan shift: chain %0d edge %0d: scan_out %b, expected %b",
                     chain, edge_count, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
        if (edge_count < cycles) begin
          history[chain][edge_count + 1] = next_bit(chain);
          scan_in[chain] = history[chain][edge_count + 1];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
    end
    errors = 0;

    // Chain table against the spec
    if (SCAN_CHAINS != TOP_CHAINS || TOP_CHAINS != TILE_COUNT * TILE_CHAINS + 1) begin
      $error("scan shift: %0d chains in the table, %0d expected", SCAN_CHAINS, TILE_COUNT * TILE_CHAINS + 1);
      $display("FAIL scan shift: wrong chain count");
      $finish;
    end
    if (PLAIN_FLOPS != 0) begin
      $error("scan shift: %0d flops are not scan flops", PLAIN_FLOPS);
      errors++;
    end
    if (CHAIN_LENGTH.sum() != SCAN_FLOPS) begin
      $error("scan shift: the chains hold %0d of %0d scan flops", CHAIN_LENGTH.sum(), SCAN_FLOPS);
      errors++;
    end
    if (CHAIN_LATCHES.sum() != LATCHES) begin
      $error("scan shift: the chains pass %0d of %0d latches", CHAIN_LATCHES.sum(), LATCHES);
      errors++;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!CHAIN_FROM_OWN_INPUT[chain]) begin
        $error("scan shift: chain %0d does not start at scan_in[%0d]", chain, chain);
        errors++;
      end
      if (chain == APB_CHAIN) begin
        if (CHAIN_BLOCK[chain] != "" || CHAIN_LATCHES[chain] != 0) begin
          $error("scan shift: the apb_clk chain passes %0s and %0d latches", CHAIN_BLOCK[chain],
                 CHAIN_LATCHES[chain]);
          errors++;
        end
      end else if (CHAIN_BLOCK[chain] != TILES[chain / TILE_CHAINS] ||
                   CHAIN_BLOCK_CHAIN[chain] != chain % TILE_CHAINS || CHAIN_LATCHES[chain] != 1) begin
        $error("scan shift: chain %0d runs through chain %0d of '%0s' with %0d latches, not chain %0d of %0s with one",
               chain, CHAIN_BLOCK_CHAIN[chain], CHAIN_BLOCK[chain], CHAIN_LATCHES[chain],
               chain % TILE_CHAINS, TILES[chain / TILE_CHAINS]);
        errors++;
      end
    end

    scan_en = 1'b1;
    fork
      shift(0, APB_CHAIN - 1, 1'b0);
      shift(APB_CHAIN, APB_CHAIN, 1'b1);
    join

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
      $display("PASS scan shift: %0d chains, %0d flops, longest %0d", SCAN_CHAINS, SCAN_FLOPS,
               LONGEST_CHAIN);
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
