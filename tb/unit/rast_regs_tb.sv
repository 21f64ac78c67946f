// Unit testbench of rast_regs with rast_reset: APB accesses, crossing, resets
module rast_regs_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 345;
  localparam int APB_HALF = 2500;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SHORT_CORE_RESET = 20;
  localparam int SHORT_APB_RESET = 2;
  localparam int TIMEOUT_CYCLES = 40;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(1234);
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  logic              core_rst_n;
  logic              apb_rst_n;
  logic              core_reset;
  logic [7:0]        core_reset_tile;
  logic              apb_reset;
  logic              core_in_reset_apb;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [11:0]       paddr;
  logic [31:0]       pwdata;
  logic [3:0]        pstrb;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              run;
  logic              gate_off;
  logic [31:0]       shadow_background;
  logic [15:0][26:0] shadow_weight;
  logic              commit_request;
  logic              commit_taken;
  logic              tile_opened;
  logic              tile_sent;

  rast_reset u_reset (
    .core_clk          (core_clk),
    .apb_clk           (apb_clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_reset        (core_reset),
    .core_reset_tile   (core_reset_tile),
    .apb_reset         (apb_reset),
    .core_in_reset_apb (core_in_reset_apb)
  );

  rast_regs dut (
    .apb_clk           (apb_clk),
    .clk               (core_clk),
    .apb_reset         (apb_reset),
    .core_reset        (core_reset),
    .core_in_reset_apb (core_in_reset_apb),
    .scan_en           (1'b0),
    .apb_psel          (psel),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_pstrb         (pstrb),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .run               (run),
    .gate_off          (gate_off),
    .shadow_background (shadow_background),
    .shadow_weight     (shadow_weight),
    .commit_request    (commit_request),
    .commit_taken      (commit_taken),
    .tile_opened       (tile_opened),
    .tile_sent         (tile_sent)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // APB master, driving and sampling at the falling edge to stay clear of
  // the rising edge that the design samples on
  int last_cycles;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int cycles;
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'b0000;
    @(negedge apb_clk);
    penable = 1'b1;
    cycles = 1;
    while (!pready && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    if (!pready) begin
      fail($sformatf("access to %h never completed", address));
    end
    read_data = prdata;
    error = pslverr;
    last_cycles = cycles;
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, strobe, ignored, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, '0, '0, data, error);
    if (error !== expect_error || data !== expected) begin
      fail($sformatf("read %h: %h pslverr %b, expected %h pslverr %b", address, data, error, expected, expect_error));
    end
  endtask

  // Core-side pulses
  typedef enum int {
    TAKEN,
    OPENED,
    SENT
  } pulse_t;

  task automatic pulse(pulse_t which, int count);
    repeat (count) begin
      @(negedge core_clk);
      commit_taken = which == TAKEN;
      tile_opened = which == OPENED;
      tile_sent = which == SENT;
      @(negedge core_clk);
      commit_taken = 1'b0;
      tile_opened = 1'b0;
      tile_sent = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
    end
  endtask

  int commit_pulses = 0;

  always @(negedge core_clk) begin
    if (commit_request === 1'b1) begin
      commit_pulses++;
    end
  end

  // Register model for the end of each test
  task automatic check_reset_values();
    read_check(12'h000, 32'h1, 1'b0);
    read_check(12'h004, 32'h0, 1'b0);
    read_check(12'h008, 32'h0, 1'b0);
    read_check(12'h00C, 32'h0, 1'b0);
    read_check(12'h010, 32'h0, 1'b0);
    read_check(12'h014, 32'h0, 1'b0);
    for (int k = 0; k < 16; k++) begin
      read_check(12'h040 + 12'(4 * k), 32'h3FF, 1'b0);
    end
    if (run !== 1'b1 || gate_off !== 1'b0 || shadow_background !== '0) begin
      fail("control outputs differ from reset values");
    end
    for (int k = 0; k < 16; k++) begin
      if (shadow_weight[k] !== 27'h3FF) begin
        fail($sformatf("shadow_weight[%0d] = %h after reset", k, shadow_weight[k]));
      end
    end
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Core reset at every core cycle offset of a write transfer; the write is
  // either refused or cleared by the reset, and never performed after it.
  task automatic core_reset_sweep(int length);
    logic [31:0] ignored;
    bit error;
    for (int offset = 0; offset < 80; offset++) begin
      @(posedge apb_clk);
      fork
        apb_access(1'b1, 12'h00C, 32'hA5A5_0000 | offset, 4'hF, ignored, error);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_pulse(length);
        end
      join
      if (!core_rst_n) begin
        wait (core_rst_n);
      end
      read_check(12'h00C, 32'h0, 1'b0);
      if (last_cycles > 12) begin
        fail($sformatf("first access after core reset took %0d cycles", last_cycles));
      end
    end
  endtask

  // Accesses that start while the core is held in reset
  task automatic access_in_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (40) @(posedge apb_clk);
    read_check(12'h000, 32'h0, 1'b1);
    write_check(12'h000, 32'h0, 4'hF, 1'b1);
    read_check(12'h044, 32'h0, 1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    read_check(12'h000, 32'h1, 1'b0);
    $display("first access after a long core reset took %0d cycles", last_cycles);
  endtask

  // APB reset at each cycle of a write; the register ends whole old or whole new
  task automatic apb_reset_sweep(int length);
    logic [31:0] ignored;
    logic [31:0] data;
    bit error;
    for (int offset = 0; offset < 10; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        write_check(12'h00C, 32'h1111_1111, 4'hF, 1'b0);
        @(posedge apb_clk);
        fork : transfer
          apb_access(1'b1, 12'h00C, 32'h2222_2222, 4'hF, ignored, error);
          begin
            repeat (offset) @(negedge apb_clk);
            if (phase == 1) begin
              #(1000);
            end
            apb_rst_n = 1'b0;
          end
        join_any
        if (apb_rst_n) begin
          wait (!apb_rst_n);
        end
        disable transfer;
        psel = 1'b0;
        penable = 1'b0;
        repeat (length) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_access(1'b0, 12'h00C, '0, '0, data, error);
        if (error || (data !== 32'h1111_1111 && data !== 32'h2222_2222)) begin
          fail($sformatf("after APB reset at offset %0d: BACKGROUND %h pslverr %b", offset, data, error));
        end
      end
    end
  endtask

  logic [11:0] unmapped [7] = '{12'h018, 12'h03C, 12'h080, 12'hFFC, 12'h001, 12'h042, 12'h800};

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    commit_taken = 1'b0;
    tile_opened = 1'b0;
    tile_sent = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (APB_RESET_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;

    // Access in the first cycle after both resets
    read_check(12'h000, 32'h1, 1'b0);
    $display("first access took %0d cycles in the access phase", last_cycles);
    check_reset_values();

    // Addresses outside the map
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'h0, 1'b1);
      write_check(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end

    // CTRL
    write_check(12'h000, 32'hFFFF_FFFE, 4'hF, 1'b0);
    read_check(12'h000, 32'h2, 1'b0);
    if (run !== 1'b0 || gate_off !== 1'b1) begin
      fail("run and gate_off do not follow CTRL");
    end
    write_check(12'h000, 32'h0000_0001, 4'hE, 1'b0);
    read_check(12'h000, 32'h2, 1'b0);
    write_check(12'h000, 32'h0000_0001, 4'h1, 1'b0);
    read_check(12'h000, 32'h1, 1'b0);

    // Read-only registers refuse writes
    write_check(12'h004, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check(12'h010, 32'hFFFF_FFFF, 4'hF, 1'b1);
    write_check(12'h014, 32'hFFFF_FFFF, 4'hF, 1'b1);
    read_check(12'h004, 32'h0, 1'b0);

    // BACKGROUND byte strobes
    write_check(12'h00C, 32'h4433_2211, 4'hF, 1'b0);
    write_check(12'h00C, 32'hDDCC_BBAA, 4'b0101, 1'b0);
    read_check(12'h00C, 32'h44CC_22AA, 1'b0);
    write_check(12'h00C, 32'hDDCC_BBAA, 4'b1010, 1'b0);
    read_check(12'h00C, 32'hDDCC_BBAA, 1'b0);
    if (shadow_background !== 32'hDDCC_BBAA) begin
      fail("shadow_background does not follow BACKGROUND");
    end

    // WEIGHT fields and strobes
    for (int k = 0; k < 16; k++) begin
      write_check(12'h040 + 12'(4 * k), 32'hFFFF_FFFF, 4'hF, 1'b0);
      read_check(12'h040 + 12'(4 * k), 32'h07FF_03FF, 1'b0);
      write_check(12'h040 + 12'(4 * k), {5'd0, 11'(k * 37 + 1024), 6'd0, 10'(k * 61)}, 4'hF, 1'b0);
    end
    for (int k = 0; k < 16; k++) begin
      read_check(12'h040 + 12'(4 * k), {5'd0, 11'(k * 37 + 1024), 6'd0, 10'(k * 61)}, 1'b0);
      if (shadow_weight[k] !== {11'(k * 37 + 1024), 6'd0, 10'(k * 61)}) begin
        fail($sformatf("shadow_weight[%0d] = %h", k, shadow_weight[k]));
      end
    end
    write_check(12'h048, 32'h0000_0000, 4'b0001, 1'b0);
    read_check(12'h048, {5'd0, 11'(2 * 37 + 1024), 6'd0, 2'(122 >> 8), 8'd0}, 1'b0);
    write_check(12'h048, 32'h0500_0000, 4'b1000, 1'b0);
    read_check(12'h048, {5'd0, 3'd5, 8'(2 * 37 + 1024), 6'd0, 2'(122 >> 8), 8'd0}, 1'b0);

    // COMMIT and the pending rules
    commit_pulses = 0;
    write_check(12'h008, 32'h0000_0000, 4'hF, 1'b0);
    write_check(12'h008, 32'h0000_0001, 4'b1110, 1'b0);
    read_check(12'h004, 32'h0, 1'b0);
    write_check(12'h008, 32'h0000_0001, 4'b0001, 1'b0);
    read_check(12'h004, 32'h1, 1'b0);
    read_check(12'h008, 32'h0, 1'b0);
    write_check(12'h00C, 32'h1234_5678, 4'hF, 1'b1);
    write_check(12'h050, 32'h0000_0001, 4'hF, 1'b1);
    write_check(12'h008, 32'h0000_0001, 4'hF, 1'b1);
    write_check(12'h008, 32'h0000_0000, 4'hF, 1'b1);
    write_check(12'h000, 32'h0000_0001, 4'hF, 1'b0);
    read_check(12'h00C, 32'hDDCC_BBAA, 1'b0);
    read_check(12'h050, {5'd0, 11'(4 * 37 + 1024), 6'd0, 10'(4 * 61)}, 1'b0);
    if (commit_pulses != 1) begin
      fail($sformatf("%0d commit_request cycles for one commit", commit_pulses));
    end
    pulse(TAKEN, 1);
    read_check(12'h004, 32'h0, 1'b0);
    write_check(12'h00C, 32'h1234_5678, 4'hF, 1'b0);
    read_check(12'h00C, 32'h1234_5678, 1'b0);

    // Counters and BUSY
    pulse(OPENED, 5);
    read_check(12'h010, 32'd5, 1'b0);
    read_check(12'h004, 32'h2, 1'b0);
    pulse(SENT, 3);
    read_check(12'h014, 32'd3, 1'b0);
    read_check(12'h004, 32'h2, 1'b0);
    pulse(SENT, 2);
    read_check(12'h004, 32'h0, 1'b0);
    read_check(12'h014, 32'd5, 1'b0);

    // Gate closes when the register block is quiet
    repeat (20) @(posedge core_clk);
    if (dut.u_core.clock_enable !== 1'b0) begin
      fail("core-side clock gate open while idle");
    end

    // Resets
    core_reset_pulse(CORE_RESET_CYCLES);
    check_reset_values();
    core_reset_sweep(CORE_RESET_CYCLES);
    access_in_core_reset();
    apb_reset_sweep(APB_RESET_CYCLES);

    // The shortest resets the block itself needs
    core_reset_sweep(SHORT_CORE_RESET);
    apb_reset_sweep(SHORT_APB_RESET);

    $display("rast_regs_tb: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "rast_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "rast_regs_tb timed out");
  end

endmodule
