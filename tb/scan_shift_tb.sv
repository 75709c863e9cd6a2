// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter bit TOP = 1'b0;

  localparam real PERIOD_NS = 10.0;
  localparam int MAX_BITS = 16384;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_REPORTS = 4;
  localparam int PROGRESS_CYCLES = 1000;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                invert [CHAINS];
  int                errors [CHAINS];
  bit                pattern [CHAINS][MAX_BITS];
  int                value;
  int                longest;
  int                pattern_bits;
  int                cycles;
  int                failures;
  logic [15:0]       lfsr;
  logic              expected;

  // both clocks shift at 10 ns, edge aligned
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Functional inputs are left open: with scan_en high every scan flop
  // takes SI and every clock gate is open.
  if (TOP) begin : g_top
    rpc_top dut (
      .clk       (clk),
      .axi_clk   (clk),
      .rst_n     (1'b1),
      .axi_rst_n (1'b1),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : g_partition
    rpc_port dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  initial begin
    // read the chains found in the netlist
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1)
        $fatal(1, "scan: no length for chain %0d", k);
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value))
        $fatal(1, "scan: no inversion for chain %0d", k);
      invert[k] = value[0];
      errors[k] = 0;
      if (length[k] > longest)
        longest = length[k];
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest - 1 + pattern_bits;
    if (pattern_bits > MAX_BITS)
      $fatal(1, "scan: chains of %0d flops are longer than the testbench holds", longest);

    // fill each chain's pattern from its own LFSR seed
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hace1 ^ 16'(k * 16'h1357);
      for (int n = 0; n < pattern_bits; n++) begin
        pattern[k][n] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      $display("scan: chain %0d, %0d flops, %0s at scan_out", k, length[k], invert[k] ? "inverted" : "upright");
    end
    $display("scan: shifting %0d bits a chain over %0d cycles", pattern_bits, cycles);

    // shift on every edge and compare once the chain is full
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern[k][0];
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (m >= length[k] - 1 && m - length[k] + 1 < pattern_bits) begin
          expected = pattern[k][m - length[k] + 1] ^ invert[k];
          if (scan_out[k] !== expected) begin
            if (errors[k] < MAX_REPORTS)
              $display("scan: chain %0d, bit %0d: scan_out %b, expected %b", k, m - length[k] + 1, scan_out[k], expected);
            errors[k]++;
          end
        end
        scan_in[k] = (m + 1 < pattern_bits) ? pattern[k][m + 1] : 1'b0;
      end
      if ((m + 1) % PROGRESS_CYCLES == 0)
        $display("scan: cycle %0d of %0d", m + 1, cycles);
    end

    // report each chain
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d bits checked, %0d wrong", k, pattern_bits, errors[k]);
      if (errors[k] != 0)
        failures++;
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
