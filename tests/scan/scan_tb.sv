// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

`include "chains.svh"

  localparam time PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int PROGRESS_CYCLES = 1000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       prbs;
  int                trace;
  int                capture;
  int                reset_toggle;
  int unsigned       seed;
  string             trace_path;

`include "dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Drive each chain its own bit of a 32-bit maximal-length LFSR, and log both ends
  // Inputs change on the falling edge and scan_out is read just before the rising edge, so the
  // output of cycle t is the input of cycle t - L on a chain of L flip-flops.
  task automatic shift(input int cycles, input string phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = prbs[0];
        prbs = (prbs >> 1) ^ (prbs[0] ? 32'h8020_0003 : 32'h0);
      end
      if (reset_toggle != 0) begin
        rst_n = prbs[0];
        prbs = (prbs >> 1) ^ (prbs[0] ? 32'h8020_0003 : 32'h0);
      end
      #(PERIOD / 2 - 1ns);
      $fdisplay(trace, "S %b %b", scan_in, scan_out);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("scan bench: %s shift cycle %0d of %0d", phase, cycle, cycles);
      end
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "scan bench: no +trace=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("capture=%d", capture)) begin
      capture = 0;
    end
    if (!$value$plusargs("reset_toggle=%d", reset_toggle)) begin
      reset_toggle = 0;
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "scan bench: cannot write %s", trace_path);
    end
    prbs = seed == 0 ? 32'h1 : seed;
    $fdisplay(trace, "# chains %0d shift %0d capture %0d seed %0d reset_toggle %0d", CHAINS, SHIFT_CYCLES, capture,
              seed, reset_toggle);

    // Reset in functional mode, then release and let the synchronizers settle
    $display("scan bench: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // Shift, optionally capture once, and shift the capture out
    // With +reset_toggle=1 the reset input follows the PRBS while shifting, as a tile's reset does
    // when the quadrant's reset copies sit on a chain.
    scan_en = 1'b1;
    shift(SHIFT_CYCLES, "load");
    if (capture != 0) begin
      rst_n = 1'b1;
      scan_en = 1'b0;
      @(negedge clk);
      $fdisplay(trace, "C");
      $display("scan bench: one capture cycle with scan_en low");
      scan_en = 1'b1;
      shift(SHIFT_CYCLES, "unload");
    end

    $fclose(trace);
    $display("scan bench: done at %0t", $time);
    $finish;
  end

endmodule
