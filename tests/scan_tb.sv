`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime PERIOD = 10ns;
  localparam int PEEKS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int unsigned       cycles;
  int unsigned       seed;

  // DESIGN UNDER TEST
  // Functional inputs stay unconnected, so they read X: a shift must not depend on them.
`ifdef SCAN_TOP_LEVEL
  spu_top dut (
    .clk(clk),
    .pclk(clk),                         // one shift clock for both domains
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  spu_slice dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // Inputs change and outputs are read on the falling edge, half a period from every capture.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("SHIFT chains %0d cycles %0d seed %0d", CHAINS, cycles, seed);
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      #1ps;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
`ifdef SCAN_PEEK
      // Every listed flop's output in the last cycles, chain by chain in list order
      if (cycle + PEEKS >= cycles) begin
        `include "scan_peek.svh"
      end
`endif
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
