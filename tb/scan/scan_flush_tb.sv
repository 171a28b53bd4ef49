// ============================================================================
// scan_flush_tb.sv : scan shift flush of the stitched netlist
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

  // Generated from the chain list: CHAINS, LENGTH, PARITY, ON_REG_CLK
  `include "scan_chains.svh"

  // ==========================================================================
  // pattern
  // ==========================================================================
  // 0011 repeated, then a walking one in a field of zeros. A chain one or
  // more stages off its listed length shifts the pattern and fails.
  localparam int PATTERN_BITS = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  // Slowest shift clock is reg_clk at 14 ns
  localparam int TIME_LIMIT = 14 * (longest_chain() + PATTERN_BITS + 16);

  function automatic logic pattern_bit(int position);
    if (position < 32) return logic'(position % 4 >= 2);
    return logic'(position == 40);
  endfunction

  // ==========================================================================
  // design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic [3:0]   cap_valid = '0;
  logic [127:0] cap_data = '0;
  logic [47:0]  cap_offset = '0;
  logic [7:0]   cap_class = '0;
  logic [7:0]   cap_guest = '0;
  logic [3:0]   cap_replay = '0;
  logic         rpl_valid;
  logic [127:0] rpl_data;
  logic         rpl_last;
  logic         rpl_ready = 1'b0;
  logic         ctx_req = 1'b0;
  logic         ctx_op = 1'b0;
  logic [1:0]   ctx_guest = '0;
  logic         ctx_ack;
  logic [1:0]   ctx_status;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  replay_engine dut (.*);

  // ==========================================================================
  // clocks
  // ==========================================================================
  always #5 clk = ~clk;
  always #7 reg_clk = ~reg_clk;

  // ==========================================================================
  // shift and compare, one process a chain
  // ==========================================================================
  // After shift edge k the chain's output holds input bit k - LENGTH + 1,
  // inverted when PARITY is set. Inputs change and outputs are sampled on
  // the falling edge.
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  bit finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic shift_clock;
    logic shift_bit;

    assign shift_clock   = ON_REG_CLK[chain] ? reg_clk : clk;
    assign scan_in[chain] = shift_bit;

    initial begin
      first_error[chain] = -1;
      shift_bit = pattern_bit(0);
      for (int edge_count = 0; edge_count < LENGTH[chain] + PATTERN_BITS - 1; edge_count++) begin
        @(negedge shift_clock);
        if (edge_count >= LENGTH[chain] - 1) begin
          int position;
          position = edge_count - LENGTH[chain] + 1;
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(position) ^ PARITY[chain])) begin
            if (errors[chain] == 0) first_error[chain] = position;
            errors[chain]++;
          end
        end
        shift_bit = pattern_bit(edge_count + 1);
      end
      finished[chain] = 1'b1;
    end
  end

  for (genvar chain = CHAINS; chain < 8; chain++) begin : g_unused
    assign scan_in[chain] = 1'b0;
  end

  // ==========================================================================
  // verdict
  // ==========================================================================
  initial begin
    int failed;

    fork
      wait (finished.and() == 1'b1);
      #(TIME_LIMIT);
    join_any

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!finished[chain] || checked[chain] != PATTERN_BITS) begin
        $display("FAIL chain %0d: %0d of %0d bits shifted out before the time limit",
                 chain, checked[chain], PATTERN_BITS);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("FAIL chain %0d: %0s, %0d stages, parity %0d, %0d of %0d bits wrong, first at bit %0d",
                 chain, ON_REG_CLK[chain] ? "reg_clk" : "clk", LENGTH[chain], PARITY[chain],
                 errors[chain], PATTERN_BITS, first_error[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0s, %0d stages, parity %0d, %0d bits",
                 chain, ON_REG_CLK[chain] ? "reg_clk" : "clk", LENGTH[chain], PARITY[chain],
                 PATTERN_BITS);
      end
    end

    if (failed != 0) $fatal(1, "scan flush: %0d of %0d chains failed", failed, CHAINS);
    $display("scan flush: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
