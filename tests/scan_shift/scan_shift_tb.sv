// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shifts a stimulus through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CORE_CHAINS = 16;
  localparam int MAX_CYCLES  = 65536;

  // Unrelated periods, so that a chain on the wrong clock misses its bits
  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 1.515;

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  logic [16:0] stimulus [MAX_CYCLES];
  logic [15:0] core_seen [MAX_CYCLES];
  logic        ring_seen [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;
  string       response_file;
  int          response;
  logic        core_done;
  logic        ring_done;

  // Functional inputs are left open: with SE high, the scan flops ignore D.
  l3_lco dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Set-up
  // ==========================================================================

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +stimulus, +response and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
  end

  // Shift mode, resets held released
  initial begin
    core_clk   = 1'b0;
    ring_clk   = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b1;
    scan_mode  = 1'b1;
    scan_in    = '0;
  end

  // ==========================================================================
  // Core chains
  // ==========================================================================

  // Sample and drive a quarter period ahead of the rising edge
  initial begin
    core_done = 1'b0;
    #(CORE_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_seen[cycle] = scan_out[CORE_CHAINS-1:0];
      scan_in[CORE_CHAINS-1:0] = stimulus[cycle][CORE_CHAINS-1:0];
      #(CORE_PERIOD / 4);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 4);
    end
    core_done = 1'b1;
  end

  // ==========================================================================
  // Ring chain
  // ==========================================================================

  initial begin
    ring_done = 1'b0;
    #(RING_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      ring_seen[cycle] = scan_out[CORE_CHAINS];
      scan_in[CORE_CHAINS] = stimulus[cycle][CORE_CHAINS];
      #(RING_PERIOD / 4);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 4);
    end
    ring_done = 1'b1;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // One line a cycle, bit 16 first, x for an unknown output
  initial begin
    wait (core_done && ring_done);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%b%b", ring_seen[cycle], core_seen[cycle]);
    end
    $fclose(response);
    $display("scan_shift_tb: %0d cycles on core_clk and ring_clk", cycles);
    $finish;
  end

endmodule
