// ============================================================================
// replay_engine_gating_tb.sv : SRAM clock gating testbench of the replay engine
// ============================================================================
`timescale 1ns/1ps

// Counts of every SRAM model instance, one place each. Instances are told
// apart by the order in which they start and by the guest and lane tags
// that this bench writes into the data field, never by instance name,
// because flat and gate-level netlists rename every instance.
package sram_clock_counts;
  localparam int          PLACES   = 32;
  localparam logic [7:0]  DATA_TAG = 8'hC6;

  int  monitors;
  bit  pins_armed;
  real clock_period_ns;
  int  edges [PLACES];
  int  idle_edges [PLACES];
  int  accesses [PLACES];
  int  writes [PLACES];
  int  guest_of [PLACES];
  int  lane_of [PLACES];
  int  foreign_writes [PLACES];
  real last_idle_ns [PLACES];
  bit  load_pending [PLACES];
  real load_ns [PLACES];
  int  stray_loads [PLACES];
  real last_stray_ns [PLACES];
endpackage

module sram_clock_monitor (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  // Icarus takes no package-scoped name as an assignment target.
  import sram_clock_counts::*;

  int place;

  initial begin
    place = monitors;
    monitors = monitors + 1;
    if (place < PLACES) begin
      guest_of[place] = -1;
      lane_of[place] = -1;
    end
  end

  function automatic void stray(input real now);
    stray_loads[place] = stray_loads[place] + 1;
    last_stray_ns[place] = now;
  endfunction

  // The model samples ce_in and we_in at this same edge, so the counts see
  // what the SRAM sees.
  always @(posedge clk) begin
    if (place < PLACES) begin
      if (load_pending[place] && $realtime - load_ns[place] > 1.5 * clock_period_ns) begin
        stray($realtime);
      end
      load_pending[place] = 1'b0;
      edges[place] = edges[place] + 1;
      if (ce_in === 1'b1) begin
        accesses[place] = accesses[place] + 1;
        if (we_in === 1'b1) begin
          writes[place] = writes[place] + 1;
          if (wd_in[31:24] == DATA_TAG) begin
            if (guest_of[place] < 0) begin
              guest_of[place] = int'(wd_in[23:20]);
              lane_of[place] = int'(wd_in[19:16]);
            end else if (guest_of[place] != int'(wd_in[23:20]) || lane_of[place] != int'(wd_in[19:16])) begin
              foreign_writes[place] = foreign_writes[place] + 1;
            end
          end
        end
      end else begin
        idle_edges[place] = idle_edges[place] + 1;
        last_idle_ns[place] = $realtime;
      end
    end
  end

  // A load of the input registers changes these pins at the edge before
  // an access, after the SRAM has sampled that edge's own access. A second
  // load before the next SRAM edge, or an SRAM edge more than a cycle after
  // the load, means a load without an access.
  always @(we_in or addr_in or wd_in) begin
    if (place < PLACES && pins_armed) begin
      if (load_pending[place] && load_ns[place] != $realtime) stray(load_ns[place]);
      load_pending[place] = 1'b1;
      load_ns[place] = $realtime;
    end
  end

endmodule

// Icarus 13 has no bind; there the bench finds no monitor and fails.
`ifndef __ICARUS__
bind fakeram_256x64 sram_clock_monitor u_clock_monitor (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
`endif

module replay_engine_gating_tb;
  import sram_clock_counts::*;

  // ==========================================================================
  // constants
  // ==========================================================================
  localparam logic [31:0] FILLER      = 32'h8000_0000;

  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_COMMAND   = 16'h000C;
  localparam logic [15:0] A_FILL      = 16'h0020;
  localparam logic [15:0] A_CAPTURED  = 16'h0060;
  localparam logic [15:0] A_PASSES    = 16'h0078;
  localparam logic [15:0] A_DISCARDED = 16'h007C;

  localparam int GUESTS        = 4;
  localparam int LANES         = 4;
  localparam int SRAMS         = GUESTS * LANES;
  localparam int STATUS_OK     = 0;

  localparam int QUIET_CYCLES  = 300;
  localparam int LONG_IDLE     = 1200;
  localparam int SETTLE_CYCLES = 32;
  localparam int CTX_TIMEOUT   = 6000;
  localparam int REG_TIMEOUT   = 600;
  localparam real WATCHDOG_NS  = 40000.0;

  localparam int CHECKS        = 5;
  localparam int REPORT_LIMIT  = 12;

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
    clock_period_ns = period_ns;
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
    int edges [PLACES];
    int idle_edges [PLACES];
    int accesses [PLACES];
    int writes [PLACES];
  } counts_t;

  bit          failed;
  bit          check_failed [CHECKS + 1];
  string       first_reason;
  int          reports [CHECKS + 1];
  int          sequence_number;

  // log model per guest
  entry_t      log_q [GUESTS][$];

  // capture staging
  logic [3:0]   staged_valid;
  logic [127:0] staged_data;
  logic [47:0]  staged_offset;
  logic [7:0]   staged_class;
  logic [7:0]   staged_guest;

  // replay stream
  bit           collecting;
  logic [127:0] beat_data [$];
  bit           beat_last [$];
  entry_t       stream_q [$];

  bit          reg_busy;

  // background capture of guest 0
  bit          feed_on;
  bit          feed_done;

  // ==========================================================================
  // reporting
  // ==========================================================================
  // A violated check does not stop the run, so that one run shows every
  // check a design breaks. The last line names them.
  function automatic void fail(input int check, input string why);
    if (reports[check] < REPORT_LIMIT) begin
      $display("BENCH FAIL check %0d: %s (%0.3f ns)", check, why, $realtime);
    end else if (reports[check] == REPORT_LIMIT) begin
      $display("further violations of check %0d not shown", check);
    end
    reports[check]++;
    if (!failed) first_reason = $sformatf("check %0d: %s", check, why);
    check_failed[check] = 1'b1;
    failed = 1'b1;
  endfunction

  function automatic void abort(input string why);
    $display("BENCH FAIL %s (%0.3f ns)", why, $realtime);
    $finish;
  endfunction

  function automatic string sram_name(input int place);
    if (guest_of[place] < 0) return $sformatf("SRAM %0d (guest not yet known)", place);
    return $sformatf("SRAM of guest %0d lane %0d", guest_of[place], lane_of[place]);
  endfunction

  function automatic string entry_text(input entry_t e);
    return $sformatf("offset 0x%03x class %0d data 0x%08x", e.offset, e.cls, e.data);
  endfunction

  function automatic bit same(input entry_t a, input entry_t b);
    return a.offset == b.offset && a.cls == b.cls && a.data === b.data;
  endfunction

  // ==========================================================================
  // SRAM counts
  // ==========================================================================
  function automatic void take(output counts_t c);
    for (int p = 0; p < PLACES; p++) begin
      c.edges[p] = edges[p];
      c.idle_edges[p] = idle_edges[p];
      c.accesses[p] = accesses[p];
      c.writes[p] = writes[p];
    end
  endfunction

  function automatic int places();
    return (monitors < PLACES) ? monitors : PLACES;
  endfunction

  // no SRAM clocked
  function automatic void expect_quiet(input counts_t start, input counts_t stop, input string what);
    int edge_total;
    edge_total = 0;
    for (int p = 0; p < places(); p++) begin
      if (stop.edges[p] != start.edges[p]) begin
        fail(1, $sformatf("%s: %s got %0d clock edges, %0d of them with ce_in low",
                          what, sram_name(p), stop.edges[p] - start.edges[p],
                          stop.idle_edges[p] - start.idle_edges[p]));
      end
      edge_total += stop.edges[p] - start.edges[p];
    end
    $display("%s: %0d SRAM clock edges", what, edge_total);
  endfunction

  // no edge without access
  function automatic void expect_no_idle_edge(input counts_t start, input string what);
    counts_t now;
    int      access_total;
    take(now);
    access_total = 0;
    for (int p = 0; p < places(); p++) begin
      if (now.idle_edges[p] != start.idle_edges[p]) begin
        fail(2, $sformatf("%s: %s got %0d clock edges with ce_in low, the last at %0.3f ns",
                          what, sram_name(p), now.idle_edges[p] - start.idle_edges[p],
                          last_idle_ns[p]));
      end
      access_total += now.accesses[p] - start.accesses[p];
    end
    $display("%s: %0d SRAM accesses", what, access_total);
  endfunction

  // exact traffic of one guest
  function automatic void expect_guest_traffic(input counts_t start, input int guest,
                                               input int lane_accesses [LANES], input bit write,
                                               input string what);
    counts_t now;
    int      edge_count;
    int      access_count;
    int      write_count;
    int      lane;
    take(now);
    for (int p = 0; p < places(); p++) begin
      edge_count = now.edges[p] - start.edges[p];
      access_count = now.accesses[p] - start.accesses[p];
      write_count = now.writes[p] - start.writes[p];
      lane = lane_of[p];
      if (guest_of[p] != guest) begin
        if (edge_count != 0) begin
          fail(3, $sformatf("%s: %s, not of guest %0d, got %0d clock edges (%0d accesses)",
                            what, sram_name(p), guest, edge_count, access_count));
        end
      end else if (edge_count != lane_accesses[lane] || access_count != lane_accesses[lane] ||
                   write_count != (write ? lane_accesses[lane] : 0)) begin
        fail(3, $sformatf("%s: %s got edges %0d, accesses %0d, writes %0d; expected %s %0d, one edge each",
                          what, sram_name(p), edge_count, access_count, write_count,
                          write ? "writes" : "reads", lane_accesses[lane]));
      end
    end
  endfunction

  // input loads only before an access
  function automatic void expect_no_stray_load(input string what);
    int loads;
    for (int p = 0; p < places(); p++) begin
      loads = stray_loads[p];
      if (load_pending[p] && $realtime - load_ns[p] > 1.5 * clock_period_ns) loads++;
      if (loads != 0) begin
        fail(5, $sformatf("%s: input pins of %s changed %0d times with no access next cycle, the last at %0.3f ns",
                          what, sram_name(p), loads,
                          (load_pending[p] && stray_loads[p] == 0) ? load_ns[p] : last_stray_ns[p]));
      end
    end
  endfunction

  // SRAM identities by tag
  function automatic void expect_identified();
    int owner [GUESTS][LANES];
    for (int g = 0; g < GUESTS; g++) begin
      for (int l = 0; l < LANES; l++) owner[g][l] = -1;
    end
    for (int p = 0; p < places(); p++) begin
      if (guest_of[p] < 0 || guest_of[p] >= GUESTS || lane_of[p] < 0 || lane_of[p] >= LANES) begin
        abort($sformatf("SRAM %0d took no tagged write of a known guest and lane", p));
      end
      if (owner[guest_of[p]][lane_of[p]] >= 0) begin
        abort($sformatf("SRAMs %0d and %0d both took writes of guest %0d lane %0d",
                        owner[guest_of[p]][lane_of[p]], p, guest_of[p], lane_of[p]));
      end
      owner[guest_of[p]][lane_of[p]] = p;
    end
  endfunction

  function automatic void expect_own_writes();
    for (int p = 0; p < places(); p++) begin
      if (foreign_writes[p] != 0) begin
        fail(3, $sformatf("%s took %0d writes tagged for another guest or lane", sram_name(p),
                          foreign_writes[p]));
      end
    end
  endfunction

  // ==========================================================================
  // replay stream monitor
  // ==========================================================================
  always @(posedge clk) begin
    if (collecting && rpl_valid === 1'b1 && rpl_ready === 1'b1) begin
      beat_data.push_back(rpl_data);
      beat_last.push_back(rpl_last);
    end
  end

  // ==========================================================================
  // capture driver
  // ==========================================================================
  function automatic logic [31:0] tagged_data(input int guest, input int lane);
    sequence_number++;
    return {DATA_TAG, 4'(guest), 4'(lane), 16'(sequence_number)};
  endfunction

  function automatic void slot(input int guest, input int offset);
    int i;
    i = offset % 4;
    staged_valid[i] = 1'b1;
    staged_offset[12*i +: 12] = offset[11:0];
    staged_class[2*i +: 2] = 2'd0;
    staged_guest[2*i +: 2] = guest[1:0];
    staged_data[32*i +: 32] = tagged_data(guest, i);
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

  // consecutive offsets, aligned blocks
  task automatic write_run(input int guest, input int first, input int count);
    for (int k = 0; k < count; k++) begin
      if (k > 0 && (first + k) % 4 == 0) commit();
      slot(guest, (first + k) % 4096);
    end
    commit();
  endtask

  function automatic void lane_split(input int first, input int count, output int lane_count [LANES]);
    for (int l = 0; l < LANES; l++) lane_count[l] = 0;
    for (int k = 0; k < count; k++) lane_count[(first + k) % 4]++;
  endfunction

  function automatic void model_lanes(input int guest, output int lane_count [LANES]);
    for (int l = 0; l < LANES; l++) lane_count[l] = 0;
    foreach (log_q[guest][k]) lane_count[log_q[guest][k].offset % 4]++;
  endfunction

  // All entries are class 0, so compaction keeps the newest of each offset.
  function automatic void model_compact(input int guest, output int removed);
    entry_t kept [$];
    bit     newer;
    removed = 0;
    foreach (log_q[guest][i]) begin
      newer = 1'b0;
      for (int j = i + 1; j < log_q[guest].size(); j++) begin
        if (log_q[guest][j].offset == log_q[guest][i].offset) newer = 1'b1;
      end
      if (newer) removed++;
      else kept.push_back(log_q[guest][i]);
    end
    log_q[guest] = kept;
  endfunction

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

  task automatic wait_passes(input logic [31:0] target, input string what);
    logic [31:0] passes;
    int          n;
    n = 0;
    forever begin
      reg_rd(A_PASSES, passes);
      if (passes >= target) break;
      n++;
      if (n > 300) abort($sformatf("%s: CNT_PASSES stays %0d, waiting for %0d", what, passes, target));
    end
  endtask

  // ==========================================================================
  // restore driver and stream check
  // ==========================================================================
  task automatic restore(input int guest, output int status);
    int n;
    beat_data.delete();
    beat_last.delete();
    @(negedge clk);
    collecting = 1'b1;
    ctx_op <= 1'b1;
    ctx_guest <= guest[1:0];
    ctx_req <= 1'b1;

    n = 0;
    forever begin
      @(negedge clk);
      if (ctx_ack === 1'b1) break;
      n++;
      if (n > CTX_TIMEOUT) abort($sformatf("no ctx_ack for the restore of guest %0d", guest));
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
    if (beat_data.size() == 0) return "stream has no beat";

    foreach (beat_data[b]) begin
      if (beat_last[b] != (b == beat_data.size() - 1)) begin
        return $sformatf("rpl_last %0d on beat %0d of %0d", beat_last[b], b, beat_data.size());
      end
      for (int d = 0; d < 4; d++) begin
        dword = beat_data[b][32*d +: 32];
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

  task automatic restore_check(input int guest, input string what);
    int    status;
    string problem;
    restore(guest, status);
    if (status != STATUS_OK) begin
      fail(4, $sformatf("%s: restore of guest %0d ended with status %0d", what, guest, status));
      return;
    end
    problem = decode_stream();
    if (problem != "") begin
      fail(4, $sformatf("%s: %s", what, problem));
      return;
    end
    if (stream_q.size() != log_q[guest].size()) begin
      fail(4, $sformatf("%s: %0d entries replayed, %0d logged", what, stream_q.size(), log_q[guest].size()));
      return;
    end
    foreach (stream_q[k]) begin
      if (!same(stream_q[k], log_q[guest][k])) begin
        fail(4, $sformatf("%s: entry %0d replayed as %s, logged as %s", what, k,
                          entry_text(stream_q[k]), entry_text(log_q[guest][k])));
        return;
      end
    end
    $display("%s: guest %0d restored, %0d entries in %0d beats", what, guest, stream_q.size(), beat_data.size());
  endtask

  // ==========================================================================
  // steps
  // ==========================================================================
  // Counting starts at the third edge after the release of rst_n, the first
  // at which the core is out of reset. The two edges before it still pass
  // the gates, which are held open in reset.
  task automatic start_up(output counts_t after_reset);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    take(after_reset);
    pins_armed = 1'b1;
    if (monitors != SRAMS) begin
      abort($sformatf("%0d SRAM models monitored, expected %0d", monitors, SRAMS));
    end
  endtask

  // one write per SRAM
  task automatic discover(input string what);
    counts_t start;
    counts_t now;
    take(start);
    for (int g = 0; g < GUESTS; g++) write_run(g, 16'h300 + 4*g, 4);
    idle(SETTLE_CYCLES);
    expect_identified();
    take(now);
    for (int p = 0; p < places(); p++) begin
      if (now.edges[p] - start.edges[p] != 1 || now.accesses[p] - start.accesses[p] != 1 ||
          now.writes[p] - start.writes[p] != 1) begin
        fail(3, $sformatf("%s: %s got edges %0d, accesses %0d, writes %0d; expected one write, one edge",
                          what, sram_name(p), now.edges[p] - start.edges[p],
                          now.accesses[p] - start.accesses[p], now.writes[p] - start.writes[p]));
      end
    end
    $display("%s: %0d SRAMs, each known by its guest and lane", what, places());
  endtask

  // known capture writes
  task automatic capture_count(input int guest, input int first, input int count, input string what);
    counts_t     start;
    counts_t     now;
    logic [31:0] captured_before;
    logic [31:0] captured_after;
    logic [31:0] fill;
    int          lane_count [LANES];
    int          fill_before [LANES];
    int          sram_writes;

    // block counts before
    reg_rd(A_CAPTURED, captured_before);
    for (int l = 0; l < LANES; l++) begin
      reg_rd(A_FILL + 16'(16*guest + 4*l), fill);
      fill_before[l] = int'(fill[8:0]);
    end

    // writes and SRAM counts
    take(start);
    write_run(guest, first, count);
    idle(SETTLE_CYCLES);
    take(now);
    lane_split(first, count, lane_count);
    expect_guest_traffic(start, guest, lane_count, 1'b1, what);

    // against the block's counts
    sram_writes = 0;
    for (int p = 0; p < places(); p++) sram_writes += now.writes[p] - start.writes[p];
    reg_rd(A_CAPTURED, captured_after);
    if (int'(captured_after - captured_before) != count || sram_writes != count) begin
      fail(3, $sformatf("%s: %0d writes offered, CNT_CAPTURED advanced by %0d, %0d SRAM writes",
                        what, count, captured_after - captured_before, sram_writes));
    end
    for (int l = 0; l < LANES; l++) begin
      reg_rd(A_FILL + 16'(16*guest + 4*l), fill);
      if (int'(fill[8:0]) - fill_before[l] != lane_count[l]) begin
        fail(3, $sformatf("%s: FILL of guest %0d lane %0d advanced by %0d, %0d writes offered",
                          what, guest, l, int'(fill[8:0]) - fill_before[l], lane_count[l]));
      end
    end
    $display("%s: %0d writes offered, %0d SRAM writes", what, count, sram_writes);
  endtask

  // idle stretch without an SRAM edge
  task automatic quiet_stretch(input int cycles, input string what);
    counts_t start;
    counts_t stop;

    take(start);
    idle(cycles);
    take(stop);
    expect_quiet(start, stop, $sformatf("%s, %0d idle cycles", what, cycles));
  endtask

  // restore after long idle
  task automatic restore_after_idle(input int guest, input string what);
    counts_t start;
    int      lane_count [LANES];

    quiet_stretch(LONG_IDLE, what);

    // restore as first access
    take(start);
    restore_check(guest, what);
    idle(SETTLE_CYCLES);
    model_lanes(guest, lane_count);
    expect_guest_traffic(start, guest, lane_count, 1'b0, what);
  endtask

  // write after long idle
  task automatic write_after_idle(input int guest, input int offset, input string what);
    counts_t start;
    int      lane_count [LANES];

    quiet_stretch(LONG_IDLE, what);

    // write as first access
    take(start);
    slot(guest, offset);
    commit();
    idle(SETTLE_CYCLES);
    lane_split(offset, 1, lane_count);
    expect_guest_traffic(start, guest, lane_count, 1'b1, what);
  endtask

  // Captures of guest 0 run while guest 3 compacts and guest 1 restores.
  // The restore is raised once the COMMAND write is acknowledged, by which
  // time the pass has started, so it pauses the pass.
  task automatic mixed_traffic(input string what);
    logic [31:0] passes;
    logic [31:0] discarded;
    int          removed;

    // guest 3 written twice
    write_run(3, 0, 256);
    write_run(3, 0, 256);
    idle(SETTLE_CYCLES);
    reg_rd(A_PASSES, passes);

    // capture, pass and restore
    feed_done = 1'b0;
    feed_on = 1'b1;
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    restore_check(1, {what, ", restore during a pass of another guest"});
    wait_passes(passes + 1, what);
    wait (feed_done);
    idle(SETTLE_CYCLES);

    // compacted and written guests
    model_compact(3, removed);
    reg_rd(A_DISCARDED, discarded);
    if (int'(discarded) != removed) begin
      fail(4, $sformatf("%s: CNT_DISCARDED %0d, expected %0d", what, discarded, removed));
    end
    restore_check(3, {what, ", compacted guest"});
    restore_check(0, {what, ", guest written during the pass"});
    idle(SETTLE_CYCLES);
  endtask

  // Background captures run in a process of their own, not in a fork of
  // the main process. Verilator 5.046 emits uncompilable C++ for that fork
  // once the gate-level netlist makes it split the main process.
  initial begin
    feed_on = 1'b0;
    feed_done = 1'b0;
    forever begin
      wait (feed_on);
      for (int k = 0; k < 40; k++) begin
        write_run(0, 16'h040 + 8*k, 6);
        idle(3);
      end
      feed_on = 1'b0;
      feed_done = 1'b1;
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    abort("watchdog");
  end

  // ==========================================================================
  // main
  // ==========================================================================
  initial begin
    counts_t after_reset;
    counts_t quiet_end;
    int      failed_count;
    string   failed_list;

    failed = 1'b0;
    first_reason = "";
    sequence_number = 0;
    collecting = 1'b0;
    reg_busy = 1'b0;
    for (int c = 0; c <= CHECKS; c++) begin
      check_failed[c] = 1'b0;
      reports[c] = 0;
    end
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

    start_up(after_reset);

    // quiet after reset
    idle(QUIET_CYCLES);
    take(quiet_end);

    // Auto compaction off, so that no pass runs unasked.
    reg_wr(A_CONTROL, 32'h1);

    // SRAM identities
    discover("one write of each guest and lane");

    // The quiet window is judged only now, so that reports name the SRAMs.
    expect_quiet(after_reset, quiet_end, "after reset");

    // known capture traffic
    capture_count(1, 16'h101, 61, "capture of guest 1");
    capture_count(2, 16'h0A2, 7, "capture of guest 2");

    // first access after idle
    restore_after_idle(1, "restore of guest 1 after idle");
    write_after_idle(2, 16'h3FC, "write of guest 2 after idle");
    restore_after_idle(2, "restore of guest 2 after idle");

    // compaction, restore and capture together
    mixed_traffic("mixed traffic");
    expect_own_writes();

    // quiet at the end
    quiet_stretch(QUIET_CYCLES, "after traffic");
    expect_no_idle_edge(after_reset, "whole run after reset");
    expect_no_stray_load("whole run after reset");

    if (failed) begin
      failed_count = 0;
      failed_list = "";
      for (int c = 1; c <= CHECKS; c++) begin
        if (check_failed[c]) begin
          failed_count++;
          failed_list = {failed_list, $sformatf(" %0d", c)};
        end
      end
      $display("BENCH FAIL %0d of %0d checks violated (checks%s), first %s", failed_count, CHECKS,
               failed_list, first_reason);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
