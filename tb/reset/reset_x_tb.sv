// ============================================================================
// reset_x_tb.sv : four-state reset testbench of the replay engine
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // constants
  // ==========================================================================
  localparam real         CLK_NS            = 1.176;
  localparam real         REG_CLK_NS        = 5.0;
  localparam int          CORE_RESET_CYCLES = 4;
  localparam int          PORT_RESET_CYCLES = 4;
  localparam int          IRQ_SETTLE_CYCLES = 4;
  localparam int          RUN_CYCLES        = 600;
  localparam int          REG_TIMEOUT       = 200;
  localparam int          CTX_TIMEOUT       = 3000;

  localparam logic [31:0] ID_VALUE          = 32'h5245_0001;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0003;
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_CONTROL         = 16'h0004;
  localparam logic [15:0] A_IRQ_ENABLE      = 16'h0018;

  localparam int          OUTPUTS           = 9;
  localparam int          O_RPL_VALID       = 0;
  localparam int          O_RPL_LAST        = 1;
  localparam int          O_CTX_ACK         = 2;
  localparam int          O_CTX_STATUS      = 3;
  localparam int          O_REG_ACK         = 4;
  localparam int          O_REG_IRQ         = 5;
  localparam int          O_SCAN_OUT        = 6;
  localparam int          O_RPL_DATA        = 7;
  localparam int          O_REG_RDATA       = 8;

  // ==========================================================================
  // design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic [3:0]   cap_valid;
  logic [127:0] cap_data;
  logic [47:0]  cap_offset;
  logic [7:0]   cap_class;
  logic [7:0]   cap_guest;
  logic [3:0]   cap_replay;
  logic         rpl_valid;
  logic [127:0] rpl_data;
  logic         rpl_last;
  logic         rpl_ready;
  logic         ctx_req;
  logic         ctx_op;
  logic [1:0]   ctx_guest;
  logic         ctx_ack;
  logic [1:0]   ctx_status;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  replay_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_offset (cap_offset),
    .cap_class  (cap_class),
    .cap_guest  (cap_guest),
    .cap_replay (cap_replay),
    .rpl_valid  (rpl_valid),
    .rpl_data   (rpl_data),
    .rpl_last   (rpl_last),
    .rpl_ready  (rpl_ready),
    .ctx_req    (ctx_req),
    .ctx_op     (ctx_op),
    .ctx_guest  (ctx_guest),
    .ctx_ack    (ctx_ack),
    .ctx_status (ctx_status),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // run settings
  // ==========================================================================
  string       scenario;
  int          access;
  int          seed;
  int unsigned draw_state;
  real         reg_phase_ns;

  function automatic int draw(input int range);
    draw_state = draw_state * 32'd1103515245 + 32'd12345;
    return int'((draw_state >> 16) % range);
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "together";
    if (!$value$plusargs("access=%d", access)) access = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    draw_state = 32'(seed) * 32'd2654435761 + 32'd1;
    void'(draw(2));
    reg_phase_ns = 0.1 + draw(48) * 0.1;
  end

  // ==========================================================================
  // clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0;
    #(reg_phase_ns);
    forever #(REG_CLK_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // judging
  // ==========================================================================
  // An output is judged from the release of every reset it depends on. The
  // core reset reaches reg_irq through a synchronizer on reg_clk, which the
  // interface allows 4 reg_clk cycles.
  bit          core_acted;
  bit          port_acted;
  bit          irq_settled;
  bit          core_in_reset;
  bit          port_in_reset;
  int          reg_edges_since_core_reset;

  int          samples       [OUTPUTS];
  int          unknowns      [OUTPUTS];
  int          high_in_reset [OUTPUTS];
  realtime     first_bad     [OUTPUTS];
  int          bench_errors;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknowns[i] = 0;
      high_in_reset[i] = 0;
      first_bad[i] = 0.0;
    end
    bench_errors = 0;
    reg_edges_since_core_reset = 0;
  end

  function automatic string output_name(input int index);
    case (index)
      O_RPL_VALID:  return "rpl_valid";
      O_RPL_LAST:   return "rpl_last";
      O_CTX_ACK:    return "ctx_ack";
      O_CTX_STATUS: return "ctx_status";
      O_REG_ACK:    return "reg_ack";
      O_REG_IRQ:    return "reg_irq";
      O_SCAN_OUT:   return "scan_out";
      O_RPL_DATA:   return "rpl_data";
      O_REG_RDATA:  return "reg_rdata";
      default:      return "unknown";
    endcase
  endfunction

  task automatic judge(input int index, input bit active, input bit known, input bit must_be_low,
                       input bit is_low);
    if (active) begin
      samples[index]++;
      if (!known || (must_be_low && !is_low)) begin
        if (unknowns[index] + high_in_reset[index] == 0) first_bad[index] = $realtime;
        if (!known) unknowns[index]++;
        else high_in_reset[index]++;
      end
    end
  endtask

  task automatic bench_fail(input string what);
    bench_errors++;
    $display("BENCH FAIL %0.3f ns %s", $realtime, what);
  endtask

  always @(posedge reg_clk) begin
    if (reg_edges_since_core_reset < 1000) reg_edges_since_core_reset++;
    irq_settled = core_acted && port_acted && (reg_edges_since_core_reset >= IRQ_SETTLE_CYCLES);
  end

  // Outputs are sampled just after the falling edge of clk, so that a reset
  // that falls on that edge is seen settled.
  always @(negedge clk) begin
    #0.013;
    judge(O_RPL_VALID,  core_acted || core_in_reset, !$isunknown(rpl_valid),  core_in_reset, rpl_valid === 1'b0);
    judge(O_RPL_LAST,   core_acted,                  !$isunknown(rpl_last),   1'b0, 1'b1);
    judge(O_CTX_ACK,    core_acted || core_in_reset, !$isunknown(ctx_ack),    core_in_reset, ctx_ack === 1'b0);
    judge(O_CTX_STATUS, core_acted,                  !$isunknown(ctx_status), 1'b0, 1'b1);
    judge(O_REG_ACK,    port_acted || port_in_reset, !$isunknown(reg_ack),    port_in_reset, reg_ack === 1'b0);
    judge(O_REG_IRQ,    irq_settled,                 !$isunknown(reg_irq),    1'b0, 1'b1);
    judge(O_SCAN_OUT,   core_acted && port_acted,    !$isunknown(scan_out),   1'b0, 1'b1);
    judge(O_RPL_DATA,   core_acted && rpl_valid === 1'b1, !$isunknown(rpl_data),  1'b0, 1'b1);
    judge(O_REG_RDATA,  port_acted && reg_ack === 1'b1,   !$isunknown(reg_rdata), 1'b0, 1'b1);
  end

  // ==========================================================================
  // replay stream monitor
  // ==========================================================================
  int beats;
  int last_beats;

  initial begin
    beats = 0;
    last_beats = 0;
  end

  always @(posedge clk) begin
    if (rpl_valid === 1'b1 && rpl_ready === 1'b1) begin
      beats++;
      if (rpl_last === 1'b1) last_beats++;
    end
  end

  // ==========================================================================
  // resets
  // ==========================================================================
  // Each reset is held low for exactly its minimum length and both assert
  // asynchronously, away from the clock edges.
  task automatic core_reset_low();
    @(posedge clk);
    #(CLK_NS * (0.2 + 0.1 * draw(6)));
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reg_edges_since_core_reset = 0;
  endtask

  task automatic core_reset_high();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_NS * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_acted = 1'b1;
  endtask

  task automatic port_reset_low();
    @(posedge reg_clk);
    #(REG_CLK_NS * (0.2 + 0.1 * draw(6)));
    reg_rst_n = 1'b0;
    port_in_reset = 1'b1;
  endtask

  task automatic port_reset_high();
    repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_NS * 0.3);
    reg_rst_n = 1'b1;
    port_in_reset = 1'b0;
    port_acted = 1'b1;
  endtask

  task automatic both_resets();
    @(posedge clk);
    #(CLK_NS * 0.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    port_in_reset = 1'b1;
    reg_edges_since_core_reset = 0;
    fork
      core_reset_high();
      port_reset_high();
    join
  endtask

  // ==========================================================================
  // capture and restore driver
  // ==========================================================================
  // Inputs change at the falling edge of their clock.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic capture_cycles(input int guest, input int first_offset, input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        cap_offset[12*s +: 12] <= 12'(first_offset + 4 * c + s);
        cap_class[2*s +: 2]    <= 2'd1;
        cap_guest[2*s +: 2]    <= 2'(guest);
        cap_data[32*s +: 32]   <= 32'hA500_0000 + 32'(first_offset + 4 * c + s);
      end
      cap_valid <= 4'hF;
    end
    @(negedge clk);
    cap_valid <= 4'h0;
  endtask

  task automatic restore(input int guest, output int status);
    int n;
    int last_before;
    last_before = last_beats;
    @(negedge clk);
    ctx_op <= 1'b1;
    ctx_guest <= 2'(guest);
    ctx_req <= 1'b1;
    status = -1;
    n = 0;
    while (ctx_ack !== 1'b1 && n < CTX_TIMEOUT) begin
      @(negedge clk);
      n++;
    end
    if (ctx_ack === 1'b1) status = int'(ctx_status);
    else bench_fail($sformatf("no ctx_ack for the restore of guest %0d", guest));
    ctx_req <= 1'b0;
    n = 0;
    while (ctx_ack !== 1'b0 && n < 40) begin
      @(negedge clk);
      n++;
    end
    if (ctx_ack !== 1'b0) bench_fail("ctx_ack stuck high");
    if (last_beats != last_before + 1) bench_fail($sformatf("restore of guest %0d gave %0d rpl_last beats",
                                                            guest, last_beats - last_before));
  endtask

  // ==========================================================================
  // register port driver
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    @(negedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    rdata = 'x;
    n = 0;
    while (reg_ack !== 1'b1 && n < REG_TIMEOUT) begin
      @(negedge reg_clk);
      n++;
    end
    if (reg_ack === 1'b1) rdata = reg_rdata;
    else bench_fail($sformatf("no reg_ack for address 0x%04x", addr));
    reg_req <= 1'b0;
    n = 0;
    while (reg_ack !== 1'b0 && n < 40) begin
      @(negedge reg_clk);
      n++;
    end
    if (reg_ack !== 1'b0) bench_fail($sformatf("reg_ack stuck high, address 0x%04x", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if (value !== expected) bench_fail($sformatf("0x%04x read 0x%08x, expected 0x%08x", addr, value, expected));
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  // ==========================================================================
  // traffic after reset
  // ==========================================================================
  // Three edges of each clock after the last release are ignored, so the
  // first request waits four.
  task automatic traffic();
    int status;
    repeat (4) @(posedge reg_clk);
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_CONTROL, CONTROL_RESET);
    reg_write_word(A_IRQ_ENABLE, 32'h0000_001F);
    capture_cycles(1, 0, 10);
    idle(20);
    restore(1, status);
    if (status != 0) bench_fail($sformatf("restore of guest 1 ended with status %0d", status));
  endtask

  // ==========================================================================
  // scenarios
  // ==========================================================================
  // Both power-up orders leave a gap of some cycles between the resets.
  task automatic power_up();
    both_resets();
  endtask

  task automatic core_then_port();
    core_reset_low();
    core_reset_high();
    idle(10 + draw(20));
    port_reset_low();
    port_reset_high();
  endtask

  task automatic port_then_core();
    port_reset_low();
    port_reset_high();
    idle(10 + draw(20));
    core_reset_low();
    core_reset_high();
  endtask

  // A core reset in the middle of a restore stream, after a power-up
  task automatic core_alone();
    int status;
    int delay;
    power_up();
    idle(8);
    capture_cycles(0, 0, 16);
    idle(20);
    delay = 2 + draw(12);
    @(negedge clk);
    ctx_op <= 1'b1;
    ctx_guest <= 2'd0;
    ctx_req <= 1'b1;
    idle(delay);
    core_reset_low();
    ctx_req <= 1'b0;
    core_reset_high();
    $display("NOTE core reset %0d cycles into a restore, %0d beats seen", delay, beats);
  endtask

  // A port reset in the middle of a register read, after a power-up
  task automatic port_alone();
    int delay;
    power_up();
    repeat (4) @(posedge reg_clk);
    reg_write_word(A_IRQ_ENABLE, 32'h0000_0003);
    delay = draw(6);
    @(negedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= A_ID;
    reg_req <= 1'b1;
    repeat (delay) @(negedge reg_clk);
    port_reset_low();
    reg_req <= 1'b0;
    port_reset_high();
    $display("NOTE port reset %0d reg_clk cycles into a read", delay);
  endtask

  // ==========================================================================
  // main
  // ==========================================================================
  // Every input other than the resets is known from time zero. The resets
  // start unknown, as after power-up.
  initial begin
    int    failed;
    string verdict;

    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    core_in_reset = 1'b0;
    port_in_reset = 1'b0;
    core_acted = 1'b0;
    port_acted = 1'b0;
    irq_settled = 1'b0;
    cap_valid = '0;
    cap_data = '0;
    cap_offset = '0;
    cap_class = '0;
    cap_guest = '0;
    cap_replay = '0;
    rpl_ready = 1'b1;
    ctx_req = 1'b0;
    ctx_op = 1'b0;
    ctx_guest = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #0;
    $display("NOTE scenario %s, access %0d, seed %0d, reg_clk phase %0.1f ns", scenario, access, seed,
             reg_phase_ns);
    repeat (3 + draw(5)) @(posedge clk);
    $display("NOTE before reset: rpl_valid %b rpl_last %b ctx_ack %b ctx_status %b reg_ack %b reg_irq %b scan_out %b",
             rpl_valid, rpl_last, ctx_ack, ctx_status, reg_ack, reg_irq, scan_out);

    // Icarus takes the first item of a case on a string, so this is an if chain.
    if (scenario == "together") power_up();
    else if (scenario == "core_then_port") core_then_port();
    else if (scenario == "port_then_core") port_then_core();
    else if (scenario == "core_alone") core_alone();
    else if (scenario == "port_alone") port_alone();
    else bench_fail($sformatf("unknown scenario %s", scenario));

    if (access != 0) traffic();
    idle(RUN_CYCLES);

    // summary
    failed = bench_errors;
    for (int i = 0; i < OUTPUTS; i++) begin
      verdict = "PASS";
      if (samples[i] == 0 && i != O_RPL_DATA && i != O_REG_RDATA) verdict = "FAIL";
      if (unknowns[i] + high_in_reset[i] > 0) verdict = "FAIL";
      if (verdict == "FAIL") failed++;
      if (unknowns[i] + high_in_reset[i] > 0) begin
        $display("OUTPUT %-10s %s samples %0d unknown %0d high_in_reset %0d first %0.3f ns", output_name(i),
                 verdict, samples[i], unknowns[i], high_in_reset[i], first_bad[i]);
      end else begin
        $display("OUTPUT %-10s %s samples %0d unknown 0 high_in_reset 0", output_name(i), verdict, samples[i]);
      end
    end
    $display("BEATS %0d last %0d", beats, last_beats);
    if (failed == 0) begin
      $display("RESULT PASS %s access %0d seed %0d at %0.1f ns", scenario, access, seed, $realtime);
      $finish;
    end else begin
      $display("RESULT FAIL %s access %0d seed %0d: %0d items at %0.1f ns", scenario, access, seed, failed,
               $realtime);
      $fatal(1);
    end
  end

endmodule
