// ============================================================================
// replay_engine_status_tb.sv : idle compaction, discard count and STATUS guest
// ============================================================================
`timescale 1ns/1ps

module replay_engine_status_tb;

  // ==========================================================================
  // constants
  // ==========================================================================
  localparam logic [31:0] FILLER      = 32'h8000_0000;
  localparam logic [7:0]  DATA_TAG    = 8'hA5;

  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_THRESHOLD = 16'h0008;
  localparam logic [15:0] A_COMMAND   = 16'h000C;
  localparam logic [15:0] A_STATUS    = 16'h0010;
  localparam logic [15:0] A_IRQ       = 16'h0014;
  localparam logic [15:0] A_INJECT    = 16'h001C;
  localparam logic [15:0] A_FILL      = 16'h0020;
  localparam logic [15:0] A_ECC_FATAL = 16'h0074;
  localparam logic [15:0] A_PASSES    = 16'h0078;
  localparam logic [15:0] A_DISCARDED = 16'h007C;

  localparam int ST_OK             = 0;
  localparam int ST_ERROR          = 2;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_PASS_DONE     = 3;

  localparam int LANES             = 4;
  localparam int RESET_THRESHOLD   = 96;
  localparam int FIRST_BEAT_EDGE   = 8;
  localparam int RESTORE_LIMIT     = 300;

  localparam int SETTLE_CYCLES     = 16;
  localparam int IDLE_CYCLES       = 3000;
  localparam int WATCH_CYCLES      = 2000;
  localparam int AFTER_PASS_CYCLES = 1000;
  localparam int CTX_TIMEOUT       = 6000;
  localparam int REG_TIMEOUT       = 600;
  localparam int POLL_LIMIT        = 300;
  localparam real WATCHDOG_NS      = 40000.0;

  localparam int REPORT_LIMIT      = 12;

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
  // clocks
  // ==========================================================================
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // odd phase against clk
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // bench state
  // ==========================================================================
  typedef struct {
    int          offset;
    int          cls;
    logic [31:0] data;
  } entry_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    int unsigned  edge_number;
  } beat_t;

  string       test_name;
  string       failed_tests;
  bit          failed;
  int          reports;
  int          failed_checks;
  int          sequence_number;
  int unsigned edge_count;

  // log model per guest
  entry_t      log_q [4][$];

  // capture staging
  logic [3:0]   staged_valid;
  logic [127:0] staged_data;
  logic [47:0]  staged_offset;
  logic [7:0]   staged_class;
  logic [7:0]   staged_guest;

  // replay stream
  bit          collecting;
  bit          req_seen;
  int unsigned r_edge;
  beat_t       beats [$];
  entry_t      stream_q [$];
  int          first_beat;
  int          last_beat;

  bit          reg_busy;

  // ==========================================================================
  // reporting
  // ==========================================================================
  // A failed check does not end the run, so that one run shows every check
  // that the design breaks.
  function automatic void fail(input string why);
    if (reports < REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, why, $realtime);
    end else if (reports == REPORT_LIMIT) begin
      $display("further failures of %s not shown", test_name);
    end
    reports++;
    failed_checks++;
    failed = 1'b1;
  endfunction

  function automatic void abort(input string why);
    $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, why, $realtime);
    $finish;
  endfunction

  function automatic string entry_text(input entry_t e);
    return $sformatf("offset 0x%03x class %0d data 0x%08x", e.offset, e.cls, e.data);
  endfunction

  function automatic bit same(input entry_t a, input entry_t b);
    return a.offset == b.offset && a.cls == b.cls && a.data === b.data;
  endfunction

  // ==========================================================================
  // edges and replay stream
  // ==========================================================================
  // The count advances by NBA, so a process woken at an edge numbers that
  // edge edge_count + 1, as the main testbench does.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin : stream_monitor
    beat_t b;
    if (collecting && rst_n) begin
      if (ctx_req === 1'b1 && !req_seen) begin
        r_edge = edge_count + 1;
        req_seen = 1'b1;
      end
      if (rpl_valid === 1'b1 && rpl_ready === 1'b1) begin
        b.data = rpl_data;
        b.last = rpl_last;
        b.edge_number = edge_count + 1;
        beats.push_back(b);
      end
    end
  end

  // ==========================================================================
  // capture driver
  // ==========================================================================
  function automatic void slot(input int guest, input int offset);
    int i;
    i = offset % 4;
    sequence_number++;
    staged_valid[i] = 1'b1;
    staged_offset[12*i +: 12] = offset[11:0];
    staged_class[2*i +: 2] = 2'd0;
    staged_guest[2*i +: 2] = guest[1:0];
    staged_data[32*i +: 32] = {DATA_TAG, 4'(guest), 4'(i), 16'(sequence_number)};
  endfunction

  // A cycle carries offsets of one aligned block of four, slot i at 4k+i,
  // so a guest's writes of one edge enter the model in log order.
  function automatic void log_staged();
    entry_t e;
    for (int i = 0; i < 4; i++) begin
      if (staged_valid[i]) begin
        e.offset = int'(staged_offset[12*i +: 12]);
        e.cls = int'(staged_class[2*i +: 2]);
        e.data = staged_data[32*i +: 32];
        log_q[int'(staged_guest[2*i +: 2])].push_back(e);
      end
    end
  endfunction

  // Inputs change at the falling edge. Verilator resumes a process woken at a
  // rising edge ahead of the clocked blocks, so a drive there would be seen
  // at that same edge.
  task automatic commit();
    @(negedge clk);
    cap_valid <= staged_valid;
    cap_offset <= staged_offset;
    cap_class <= staged_class;
    cap_guest <= staged_guest;
    cap_data <= staged_data;
    log_staged();
    staged_valid = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) commit();
  endtask

  // consecutive offsets, aligned blocks of four
  task automatic write_run(input int guest, input int first, input int count);
    for (int k = 0; k < count; k++) begin
      if (k > 0 && (first + k) % 4 == 0) commit();
      slot(guest, (first + k) % 4096);
    end
    commit();
  endtask

  // ==========================================================================
  // register port driver
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    forever begin
      @(negedge reg_clk);
      if (!reg_busy) break;
    end
    reg_busy = 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;

    n = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      n++;
      if (n > REG_TIMEOUT) abort($sformatf("no reg_ack for address 0x%04x", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;

    n = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b0) break;
      n++;
      if (n > 40) abort($sformatf("reg_ack stuck high, address 0x%04x", addr));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04x read 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, addr, value, expected, mask));
    end
  endtask

  task automatic read_fills(input int guest, output int fill [LANES]);
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      reg_rd(A_FILL + 16'(16*guest + 4*l), value);
      fill[l] = int'(value[8:0]);
    end
  endtask

  task automatic expect_fills(input int guest, input int expected [LANES], input string what);
    int fill [LANES];
    read_fills(guest, fill);
    if (fill != expected) begin
      fail($sformatf("%s: FILL of guest %0d lanes 0 to 3 is %0d, %0d, %0d, %0d, expected %0d, %0d, %0d, %0d",
                     what, guest, fill[0], fill[1], fill[2], fill[3],
                     expected[0], expected[1], expected[2], expected[3]));
    end
  endtask

  task automatic wait_passes(input logic [31:0] target, input string what);
    logic [31:0] passes;
    int          n;
    n = 0;
    forever begin
      reg_rd(A_PASSES, passes);
      if (passes >= target) break;
      n++;
      if (n > POLL_LIMIT) abort($sformatf("%s: CNT_PASSES stays %0d, waiting for %0d", what, passes, target));
    end
  endtask

  // A poll that times out ends the run, because the later steps assume
  // that the guest is idle.
  task automatic wait_not_compacting(input int guest, input string what);
    logic [31:0] status;
    int          n;
    n = 0;
    forever begin
      reg_rd(A_STATUS, status);
      if (!status[4*guest + 2]) break;
      n++;
      if (n > POLL_LIMIT) abort($sformatf("%s: guest %0d still compacting", what, guest));
    end
  endtask

  task automatic clear_guest(input int guest);
    logic [31:0] status;
    int          n;
    reg_wr(A_COMMAND, 32'h1 | (guest << 4));
    n = 0;
    forever begin
      reg_rd(A_STATUS, status);
      if (!status[4*guest + 3]) break;
      n++;
      if (n > POLL_LIMIT) abort($sformatf("clear of guest %0d never took effect", guest));
    end
    log_q[guest].delete();
  endtask

  // ==========================================================================
  // save and restore driver
  // ==========================================================================
  task automatic ctx_raise(input bit op, input int guest);
    @(negedge clk);
    beats.delete();
    req_seen = 1'b0;
    collecting = 1'b1;
    ctx_op <= op;
    ctx_guest <= guest[1:0];
    ctx_req <= 1'b1;
  endtask

  task automatic ctx_finish(output int status);
    int n;
    n = 0;
    forever begin
      @(negedge clk);
      if (ctx_ack === 1'b1) break;
      n++;
      if (n > CTX_TIMEOUT) abort($sformatf("no ctx_ack, op %0d guest %0d", ctx_op, ctx_guest));
    end
    status = int'(ctx_status);
    ctx_req <= 1'b0;

    n = 0;
    forever begin
      @(negedge clk);
      if (ctx_ack === 1'b0) break;
      n++;
      if (n > 20) abort("ctx_ack stuck high");
    end
    collecting = 1'b0;

    first_beat = -1;
    last_beat = -1;
    if (beats.size() > 0) begin
      first_beat = int'(beats[0].edge_number - r_edge);
      last_beat = int'(beats[beats.size()-1].edge_number - r_edge);
    end
  endtask

  task automatic ctx_run(input bit op, input int guest, output int status);
    ctx_raise(op, guest);
    ctx_finish(status);
  endtask

  function automatic string decode_stream();
    entry_t      e;
    logic [31:0] dword;
    int          remaining;
    int          run_offset;
    int          run_cls;
    int          index;
    int          count;

    stream_q.delete();
    remaining = 0;
    run_offset = 0;
    run_cls = 0;
    index = 0;
    if (beats.size() == 0) return "stream has no beat";

    foreach (beats[b]) begin
      if (beats[b].last != (b == beats.size() - 1)) begin
        return $sformatf("rpl_last %0d on beat %0d of %0d", beats[b].last, b, beats.size());
      end
      for (int d = 0; d < 4; d++) begin
        dword = beats[b].data[32*d +: 32];
        if (remaining > 0) begin
          e.offset = run_offset + index;
          e.cls = run_cls;
          e.data = dword;
          stream_q.push_back(e);
          index++;
          remaining--;
        end else if (dword != FILLER) begin
          if (dword[31:30] != 2'b10 || dword[27:21] != 0 || dword[15:12] != 0) begin
            return $sformatf("illegal header 0x%08x in beat %0d", dword, b);
          end
          count = int'(dword[20:16]);
          if (count < 1 || count > 16) return $sformatf("header count %0d in beat %0d", count, b);
          remaining = count;
          run_offset = int'(dword[11:0]);
          run_cls = int'(dword[29:28]);
          index = 0;
        end
      end
    end
    if (remaining != 0) return $sformatf("stream ends %0d entries inside a run", remaining);
    return "";
  endfunction

  // Every entry of these logs is live, so the stream must equal the log.
  function automatic void check_stream(input int guest, input int status, input string what);
    string problem;
    if (status != ST_OK) begin
      fail($sformatf("%s: restore of guest %0d ended with status %0d", what, guest, status));
      return;
    end
    problem = decode_stream();
    if (problem != "") begin
      fail($sformatf("%s: %s", what, problem));
      return;
    end
    if (stream_q.size() != log_q[guest].size()) begin
      fail($sformatf("%s: %0d entries replayed, %0d logged", what, stream_q.size(), log_q[guest].size()));
      return;
    end
    foreach (stream_q[k]) begin
      if (!same(stream_q[k], log_q[guest][k])) begin
        fail($sformatf("%s: entry %0d replayed as %s, logged as %s", what, k,
                       entry_text(stream_q[k]), entry_text(log_q[guest][k])));
        return;
      end
    end
  endfunction

  // ==========================================================================
  // resets
  // ==========================================================================
  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    idle(8);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int g = 0; g < 4; g++) log_q[g].delete();
    idle(8);
  endtask

  // ==========================================================================
  // test: idle_guest
  // ==========================================================================
  task automatic idle_guest();
    logic [31:0] passes;
    logic [31:0] passes_now;
    logic [31:0] status;
    int          full [LANES];
    int          status_reads;
    int unsigned watch_end;
    int          compacting_seen;
    int          status_code;
    string       what;

    // reset configuration
    reg_expect(A_CONTROL, 32'h3, '1, "reset CONTROL");
    reg_expect(A_THRESHOLD, RESET_THRESHOLD, '1, "reset THRESHOLD");

    // 1,024 live registers of guest 1
    write_run(1, 0, 1024);
    idle(IDLE_CYCLES);

    // Fills are read only after the idle stretch. While a pass reads, a lane
    // FIFO with fewer than four words waits for the port.
    full = '{256, 256, 256, 256};
    expect_fills(1, full, "idle guest written");
    reg_expect(A_STATUS, 32'h0, 32'h1 << 4, "idle guest written, no write lost");

    // no pass without a write
    reg_rd(A_PASSES, passes);
    status_reads = 0;
    compacting_seen = 0;
    watch_end = edge_count + WATCH_CYCLES;
    while (edge_count < watch_end) begin
      reg_rd(A_STATUS, status);
      status_reads++;
      if (status[4*1 + 2]) compacting_seen++;
    end
    reg_rd(A_PASSES, passes_now);
    if (passes_now != passes || compacting_seen != 0) begin
      fail($sformatf("idle guest: CNT_PASSES went from %0d to %0d with no write, STATUS.compacting in %0d of %0d reads",
                     passes, passes_now, compacting_seen, status_reads));
    end
    $display("idle_guest: CNT_PASSES %0d after the writes, %0d after %0d more idle cycles",
             passes, passes_now, WATCH_CYCLES);

    // restores every few hundred cycles
    for (int k = 0; k < 4; k++) begin
      idle(200 + 61*k);
      what = $sformatf("idle guest restore %0d", k + 1);
      ctx_run(1'b1, 1, status_code);
      check_stream(1, status_code, what);
      $display("%s: first beat at r+%0d, last at r+%0d, %0d beats", what, first_beat, last_beat, beats.size());
      if (first_beat != FIRST_BEAT_EDGE) begin
        fail($sformatf("%s: first beat accepted at r+%0d, expected r+%0d", what, first_beat, FIRST_BEAT_EDGE));
      end
      if (last_beat > RESTORE_LIMIT) begin
        fail($sformatf("%s: last beat accepted at r+%0d, limit r+%0d", what, last_beat, RESTORE_LIMIT));
      end
    end
    idle(SETTLE_CYCLES);
    reg_rd(A_PASSES, passes_now);
    if (passes_now != passes) begin
      fail($sformatf("idle guest: CNT_PASSES went from %0d to %0d over the restores", passes, passes_now));
    end
  endtask

  // One pass when auto_compact is set or THRESHOLD lowered under a ring's
  // fill. Each case starts from a log that no pass has seen, because the
  // rule gives no count for a log that is already compacted.
  task automatic pass_starts();
    logic [31:0] passes;
    logic [31:0] passes_now;
    logic [31:0] discarded;
    int          fill [LANES];

    // auto_compact set over removable entries
    reg_wr(A_CONTROL, 32'h1);
    write_run(2, 0, 256);
    write_run(2, 0, 256);
    idle(SETTLE_CYCLES);
    reg_rd(A_PASSES, passes);
    reg_rd(A_DISCARDED, discarded);
    reg_wr(A_CONTROL, 32'h3);
    wait_passes(passes + 1, "auto_compact set");
    idle(AFTER_PASS_CYCLES);
    reg_expect(A_PASSES, passes + 1, '1, "auto_compact set over 128 entries a lane, one pass");
    reg_expect(A_DISCARDED, discarded + 256, '1, "auto_compact set, CNT_DISCARDED");
    fill = '{64, 64, 64, 64};
    expect_fills(2, fill, "auto_compact set, after the pass");
    reg_wr(A_CONTROL, 32'h1);
    clear_guest(2);

    // THRESHOLD lowered under the fill
    reg_wr(A_CONTROL, 32'h3);
    write_run(3, 0, 128);
    write_run(3, 0, 128);
    idle(200);
    reg_rd(A_PASSES, passes);
    reg_rd(A_DISCARDED, discarded);
    reg_wr(A_THRESHOLD, 32'd48);
    wait_passes(passes + 1, "THRESHOLD lowered");
    idle(AFTER_PASS_CYCLES);
    reg_expect(A_PASSES, passes + 1, '1, "THRESHOLD lowered to 48 under 64 entries a lane, one pass");
    reg_expect(A_DISCARDED, discarded + 128, '1, "THRESHOLD lowered, CNT_DISCARDED");
    fill = '{32, 32, 32, 32};
    expect_fills(3, fill, "THRESHOLD lowered, after the pass");
    reg_wr(A_THRESHOLD, RESET_THRESHOLD);
    reg_wr(A_CONTROL, 32'h1);
    clear_guest(3);

    // auto_compact set over live entries only
    write_run(0, 0, 512);
    idle(SETTLE_CYCLES);
    reg_rd(A_PASSES, passes);
    reg_rd(A_DISCARDED, discarded);
    reg_wr(A_CONTROL, 32'h3);
    wait_passes(passes + 1, "auto_compact set over live entries");
    idle(AFTER_PASS_CYCLES);
    reg_rd(A_PASSES, passes_now);
    if (passes_now != passes + 1) begin
      fail($sformatf("auto_compact set over 128 live entries a lane: %0d passes, expected 1", passes_now - passes));
    end
    reg_expect(A_DISCARDED, discarded, '1, "auto_compact set over live entries, CNT_DISCARDED");
    fill = '{128, 128, 128, 128};
    expect_fills(0, fill, "auto_compact set over live entries, after the pass");
    reg_wr(A_CONTROL, 32'h1);
    wait_not_compacting(0, "auto_compact cleared");
  endtask

  // ==========================================================================
  // test: discarded
  // ==========================================================================
  // One write in lane 1 at 0x101, the oldest entry of its guest, then 60
  // bursts over offsets 0 to 39, which leave 10 live entries a lane.
  task automatic discard_traffic(input int guest);
    write_run(guest, 32'h101, 1);
    idle(4);
    for (int k = 0; k < 60; k++) write_run(guest, 4*(k % 10), 4);
    idle(SETTLE_CYCLES);
  endtask

  task automatic discarded();
    logic [31:0] passes;
    logic [31:0] count;
    logic [31:0] count_after;
    logic [31:0] fatal;
    logic [31:0] status;
    int          fill_before [LANES];
    int          fill_after [LANES];
    int          expected [LANES];
    int          removed;
    int          n;

    reg_wr(A_CONTROL, 32'h1);

    // completed pass, guest 3
    discard_traffic(3);
    expected = '{60, 61, 60, 60};
    expect_fills(3, expected, "completed pass, before");
    read_fills(3, fill_before);
    reg_rd(A_DISCARDED, count);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    wait_passes(passes + 1, "completed pass");
    wait_not_compacting(3, "completed pass");
    read_fills(3, fill_after);
    reg_rd(A_DISCARDED, count_after);
    removed = 0;
    for (int l = 0; l < LANES; l++) removed += fill_before[l] - fill_after[l];
    expected = '{10, 11, 10, 10};
    expect_fills(3, expected, "completed pass, after");
    if (int'(count_after - count) != removed || removed != 200) begin
      fail($sformatf("completed pass: CNT_DISCARDED rose by %0d, FILL fell by %0d, expected 200",
                     count_after - count, removed));
    end
    $display("discarded: completed pass removed %0d entries, CNT_DISCARDED rose by %0d", removed, count_after - count);
    reg_wr(A_IRQ, 32'h1F);

    // pass stopped by a double error, guest 2
    reg_wr(A_INJECT, 32'h102);
    reg_expect(A_INJECT, 32'h102, 32'h10F, "double error armed");
    discard_traffic(2);
    reg_expect(A_INJECT, 32'h0, 32'hF, "lane 1 mask cleared by its write");
    expected = '{60, 61, 60, 60};
    expect_fills(2, expected, "stopped pass, before");
    reg_rd(A_DISCARDED, count);
    reg_rd(A_PASSES, passes);
    reg_rd(A_ECC_FATAL, fatal);
    reg_wr(A_COMMAND, 32'h2 | (2 << 4));
    n = 0;
    forever begin
      reg_rd(A_STATUS, status);
      if (status[4*2 + 1] && !status[4*2 + 2]) break;
      n++;
      if (n > POLL_LIMIT) abort($sformatf("stopped pass: STATUS stays 0x%08x", status));
    end
    idle(100);
    reg_expect(A_STATUS, 32'h1 << (4*2 + 1), 32'hFFFF, "stopped pass, STATUS.invalid alone");
    reg_expect(A_PASSES, passes, '1, "stopped pass, CNT_PASSES");
    reg_expect(A_ECC_FATAL, fatal + 1, '1, "stopped pass, CNT_ECC_FATAL");
    reg_expect(A_IRQ, 32'h1 << IRQ_UNCORRECTABLE, (32'h1 << IRQ_UNCORRECTABLE) | (32'h1 << IRQ_PASS_DONE),
               "stopped pass, IRQ_STATUS.uncorrectable without pass_done");
    expect_fills(2, expected, "stopped pass, ring left as it is");
    reg_rd(A_DISCARDED, count_after);
    if (count_after != count) begin
      fail($sformatf("stopped pass: CNT_DISCARDED rose by %0d, expected 0", count_after - count));
    end
    $display("discarded: stopped pass, CNT_DISCARDED rose by %0d", count_after - count);

    clear_guest(2);
    reg_expect(A_STATUS, 32'h0, 32'hFFFF, "stopped pass, STATUS after the clear");
  endtask

  // ==========================================================================
  // test: active_guest
  // ==========================================================================
  task automatic expect_idle_status(input string what);
    for (int v = 0; v < 4; v++) begin
      @(negedge clk);
      ctx_guest <= v[1:0];
      ctx_op <= v[0];
      idle(8);
      reg_expect(A_STATUS, 32'h0, '1, $sformatf("%s, ctx_req low, ctx_guest %0d", what, v));
    end
  endtask

  task automatic active_guest();
    int          status;
    logic [31:0] value;
    string       what;

    expect_idle_status("after reset");

    // a few entries for each guest, below THRESHOLD
    for (int g = 1; g < 4; g++) write_run(g, 32'h040 + 16*g, 32);
    idle(SETTLE_CYCLES);

    // restores held at their first beat
    for (int g = 1; g < 4; g++) begin
      what = $sformatf("restore of guest %0d", g);
      @(negedge clk);
      rpl_ready <= 1'b0;
      ctx_raise(1'b1, g);
      wait (rpl_valid === 1'b1);
      reg_rd(A_STATUS, value);
      $display("active_guest: STATUS 0x%08x during the %s", value, what);
      if (value !== (32'h1 << 16 | 32'(g) << 18)) begin
        fail($sformatf("%s held by rpl_ready: STATUS read 0x%08x, expected 0x%08x",
                       what, value, 32'h1 << 16 | 32'(g) << 18));
      end
      @(negedge clk);
      rpl_ready <= 1'b1;
      ctx_finish(status);
      check_stream(g, status, what);
      expect_idle_status($sformatf("after the %s", what));
    end

    // a save
    ctx_run(1'b0, 2, status);
    if (status != ST_OK) fail($sformatf("save of guest 2 ended with status %0d", status));
    expect_idle_status("after a save of guest 2");
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    abort("watchdog");
  end

  // ==========================================================================
  // main
  // ==========================================================================
  task automatic run_test(input string name);
    bit failed_before;
    failed_before = failed;
    failed = 1'b0;
    reports = 0;
    test_name = name;
    case (name)
      "idle_guest": begin
        idle_guest();
        core_reset();
        pass_starts();
      end
      "discarded":    discarded();
      "active_guest": active_guest();
      default:        abort("unknown test");
    endcase
    if (failed) failed_tests = {failed_tests, " ", name};
    failed = failed | failed_before;
  endtask

  initial begin
    string name;

    failed = 1'b0;
    failed_tests = "";
    reports = 0;
    failed_checks = 0;
    sequence_number = 0;
    edge_count = 0;
    collecting = 1'b0;
    req_seen = 1'b0;
    r_edge = 0;
    first_beat = -1;
    last_beat = -1;
    reg_busy = 1'b0;
    staged_valid = '0;
    staged_data = '0;
    staged_offset = '0;
    staged_class = '0;
    staged_guest = '0;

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

    if (!$value$plusargs("test=%s", name)) name = "all";
    test_name = name;

    start_up();
    if (name == "all") begin
      run_test("active_guest");
      core_reset();
      run_test("discarded");
      core_reset();
      run_test("idle_guest");
    end else begin
      run_test(name);
    end
    idle(4);

    if (failed) begin
      $display("BENCH FAIL checks failed: %0d, in%s", failed_checks, failed_tests);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
