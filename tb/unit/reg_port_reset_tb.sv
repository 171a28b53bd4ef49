// ============================================================================
// reg_port_reset_tb.sv : register port under core resets
// ============================================================================
`timescale 1ns/1ps

module reg_port_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CLK_NS        = 1.176;
  localparam real REG_CLK_NS    = 5.0;
  localparam real REG_PHASE_NS  = 0.37;
  localparam real SETUP_NS      = 0.050;
  localparam real RESET_LEAD_NS = 0.030;
  localparam int  RESET_CYCLES  = 5;
  localparam int  ACK_TIMEOUT   = 200;
  localparam int  QUIET_CYCLES  = 30;

  localparam int  SPLIT_NONE    = 0;
  localparam int  SPLIT_TAKEN   = 1;
  localparam int  SPLIT_PENDING = 2;

  // ==========================================================================
  // Clocks, resets and unit
  // ==========================================================================
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  logic        core_rst_n;
  logic        port_rst_n;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (port_rst_n)
  );

  reg_port dut (
    .reg_clk    (reg_clk),
    .port_rst_n (port_rst_n),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .irq_level  (1'b0)
  );

  // ==========================================================================
  // Register file model
  // ==========================================================================
  // Synchronously reset like reg_file, so an access at an edge where
  // core_rst_n is low is ignored. The read register reloads in reset, as the
  // open clock gate lets it, with a value that no read returns.
  int          accesses = 0;
  logic [31:0] read_q   = '0;

  function automatic logic [31:0] read_value(input logic [15:0] addr);
    return {16'hC0DE, addr};
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      read_q <= 32'h0BAD_0BAD;
    end else if (acc_valid) begin
      accesses++;
      read_q <= read_value(acc_addr);
    end
  end

  assign acc_rdata = read_q;

  // an acknowledge level that rises before any access was made
  int early_acks = 0;

  always @(posedge dut.ack_level) begin
    if (accesses == 0) begin
      early_acks++;
    end
  end

  // ==========================================================================
  // Setup race model
  // ==========================================================================
  // acc_valid is the D input of access_pending and of req_taken. When it
  // changes within SETUP_NS before a clk edge, each flop may take the old or
  // the new value. After such an edge SPLIT_TAKEN forces req_taken to its old
  // value and SPLIT_PENDING forces access_pending to its old value, the other
  // flop keeping the new one.
  int      split_mode = SPLIT_NONE;
  int      races      = 0;
  realtime valid_change = 0.0;

  always @(acc_valid) begin
    valid_change = $realtime;
  end

  always @(posedge clk) begin : race
    logic    valid_old;
    logic    taken_old;
    realtime age;

    age = $realtime - valid_change;
    if (valid_change < $realtime && age < SETUP_NS) begin
      races++;
      valid_old = ~acc_valid;
      taken_old = valid_old | dut.req_taken;
      #0.001;
      $display("race %0t: acc_valid changed %0.1f ps before the edge", $time, age * 1000.0);
      if (split_mode == SPLIT_TAKEN) begin
        force dut.req_taken = taken_old;
        #0.001;
        release dut.req_taken;
      end else if (split_mode == SPLIT_PENDING) begin
        force dut.access_pending = valid_old;
        #0.001;
        release dut.access_pending;
      end
    end
  end

  // ==========================================================================
  // Requester and cases
  // ==========================================================================
  int cases    = 0;
  int failures = 0;

  task automatic settle();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.3;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    #0.3;
    accesses    = 0;
    early_acks  = 0;
    races       = 0;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_CYCLES * CLK_NS);
    rst_n = 1'b1;
  endtask

  // One read, with rst_n falling offset_ns after the edge that ends the
  // acc_valid cycle (at_take) or after the rise of reg_req.
  task automatic run_case(input string name, input int split, input bit with_reset,
                          input bit at_take, input real offset_ns);
    logic [15:0] addr;
    string       fault;
    int          n;

    cases++;
    settle();
    split_mode = split;
    fault      = "";
    addr       = 16'h0100 + 16'(4 * cases);

    @(posedge reg_clk);
    #0.3;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = addr;
    reg_wdata = $urandom;

    if (with_reset) begin
      fork
        begin
          if (at_take) begin
            @(posedge acc_valid);
            #(CLK_NS + offset_ns);
          end else begin
            #(offset_ns);
          end
          core_reset_pulse();
        end
      join_none
    end

    n = 0;
    while (reg_ack !== 1'b1 && n <= ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #0.3;
      n++;
    end

    if (reg_ack !== 1'b1) begin
      fault = $sformatf("no reg_ack within %0d reg_clk cycles (req_taken %b, access_pending %b, ack_level %b)",
                        ACK_TIMEOUT, dut.req_taken, dut.access_pending, dut.ack_level);
    end else if (reg_rdata !== read_value(addr)) begin
      fault = $sformatf("reg_rdata %h, expected %h", reg_rdata, read_value(addr));
    end

    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0 && n <= ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #0.3;
      n++;
    end
    if (fault == "" && reg_ack !== 1'b0) begin
      fault = "reg_ack did not fall after reg_req fell";
    end

    wait fork;
    repeat (QUIET_CYCLES) @(posedge reg_clk);

    if (fault == "" && early_acks != 0) begin
      fault = "acknowledge level rose before any access was made";
    end
    if (fault == "" && accesses != 1) begin
      fault = $sformatf("%0d accesses made, expected 1", accesses);
    end

    if (fault == "") begin
      $display("case %s: pass (%0d races)", name, races);
    end else begin
      failures++;
      $display("BENCH FAIL case %s: %s (%0d races)", name, fault, races);
    end
    split_mode = SPLIT_NONE;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    run_case("normal", SPLIT_NONE, 1'b0, 1'b0, 0.0);

    // rst_n falls just before the edge that ends the acc_valid cycle
    run_case("reset_in_access", SPLIT_NONE, 1'b1, 1'b1, -RESET_LEAD_NS);
    run_case("reset_in_access_split_taken", SPLIT_TAKEN, 1'b1, 1'b1, -RESET_LEAD_NS);
    run_case("reset_in_access_split_pending", SPLIT_PENDING, 1'b1, 1'b1, -RESET_LEAD_NS);

    // rst_n falls in the cycles just after the take
    run_case("reset_after_take_0", SPLIT_TAKEN, 1'b1, 1'b1, RESET_LEAD_NS);
    run_case("reset_after_take_1", SPLIT_TAKEN, 1'b1, 1'b1, CLK_NS - RESET_LEAD_NS);
    run_case("reset_after_take_2", SPLIT_TAKEN, 1'b1, 1'b1, 2.0 * CLK_NS - RESET_LEAD_NS);

    // core in reset when the request arrives
    run_case("reset_before_request", SPLIT_TAKEN, 1'b1, 1'b0, 0.0);

    // falls of rst_n at many phases around the take
    for (int step = 0; step < 64; step++) begin
      run_case($sformatf("reset_sweep_%0d", step), SPLIT_TAKEN, 1'b1, 1'b0, 0.31 * step);
    end

    $display("%0d of %0d cases passed", cases - failures, cases);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  initial begin
    #200_000;
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
