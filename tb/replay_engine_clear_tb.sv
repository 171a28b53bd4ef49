// ============================================================================
// replay_engine_clear_tb.sv : clear cut and lost-write testbench of the replay engine
// ============================================================================
`timescale 1ns/1ps

module replay_engine_clear_tb;

  // ==========================================================================
  // constants
  // ==========================================================================
  localparam int          WINDOW      = 1024;
  localparam logic [31:0] FILLER      = 32'h8000_0000;

  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_COMMAND   = 16'h000C;
  localparam logic [15:0] A_STATUS    = 16'h0010;
  localparam logic [15:0] A_IRQ       = 16'h0014;
  localparam logic [15:0] A_FILL      = 16'h0020;
  localparam logic [15:0] A_DROP_FULL = 16'h0064;
  localparam logic [15:0] A_PASSES    = 16'h0078;

  localparam int ST_OK       = 0;
  localparam int ST_OVERFLOW = 1;

  localparam int RING        = 256;
  localparam int LANE_QUEUE  = 8;

  // compacting and clearing of every guest, restore_active, save_active
  localparam logic [31:0] BUSY_MASK = 32'h0003_CCCC;

  localparam int TRAFFIC_HALF = 0;
  localparam int TRAFFIC_BUSY = 1;

  localparam int CLEAR_ROUNDS  = 8;
  localparam int COMPACTS      = 3;
  localparam int REST_LIMIT    = 20000;
  localparam int STABLE_CYCLES = 2000;
  localparam int QUIET_LIMIT   = 2000;
  localparam int CTX_TIMEOUT   = 20000;
  localparam int CLEAR_POLLS   = 100;
  localparam int REG_TIMEOUT   = 600;
  localparam int REPORT_LIMIT  = 40;

  // A restore that starts within this many edges of its request still sees
  // writes of those edges reach a full ring, so either outcome is legal.
  localparam int START_SLACK   = 32;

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
    int unsigned edge_number;
  } entry_t;

  typedef struct {
    logic [127:0] data;
    bit           last;
    int unsigned  edge_number;
  } beat_t;

  string       test_name;
  string       step;
  int          seed;
  int          errors;
  bit          judging;
  int unsigned edge_count;

  // log model, one list a guest in log order
  entry_t      log_q [4][$];
  int          sequence_number;

  // stream monitor
  beat_t       beats [$];
  bit          restore_open;
  bit          ctx_open;
  bit          stream_ended;
  bit          req_seen;
  int unsigned r_edge;
  int unsigned ack_edge;
  bit          held;
  logic [127:0] held_data;
  bit          held_last;
  int          ready_pct;
  bit          ctx_hung;

  // decoded stream
  entry_t      stream_q [$];

  // register port
  bit          reg_busy;
  int unsigned reg_req_edge;
  int unsigned reg_ack_edge;
  int          ack_stop;

  // capture staging for the next edge
  logic [3:0]   st_valid;
  logic [127:0] st_data;
  logic [47:0]  st_offset;
  logic [7:0]   st_class;
  logic [7:0]   st_guest;

  // Background traffic. The flags are set at their declaration, because the
  // gate-level check fills uninitialised bench variables at random.
  int          traffic_mode;
  bit          traffic_on = 1'b0;
  bit          traffic_stopped = 1'b1;
  int unsigned traffic_until;

  // ==========================================================================
  // reporting
  // ==========================================================================
  // Failures do not stop the run, so that one run shows every check that a
  // design breaks. The last line gives the verdict.
  function automatic void fail(input string why);
    if (errors < REPORT_LIMIT) begin
      $display("BENCH FAIL %s: %s: %s (%0.3f ns)", test_name, step, why, $realtime);
    end else if (errors == REPORT_LIMIT) begin
      $display("further failures of %s not shown", test_name);
    end
    errors++;
  endfunction

  function automatic void abort(input string why);
    $display("BENCH FAIL %s: %s: %s (%0.3f ns)", test_name, step, why, $realtime);
    $display("BENCH FAIL %s: stopped with %0d failures", test_name, errors + 1);
    $finish;
  endfunction

  function automatic string entry_text(input entry_t e);
    return $sformatf("offset 0x%03x class %0d data 0x%08x", e.offset, e.cls, e.data);
  endfunction

  function automatic bit same(input entry_t a, input entry_t b);
    return a.offset == b.offset && a.cls == b.cls && a.data == b.data;
  endfunction

  // ==========================================================================
  // edge count
  // ==========================================================================
  // The count advances by NBA, so every process woken at a clk edge sees the
  // count of earlier edges and numbers the current edge edge_count + 1.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // capture model
  // ==========================================================================
  always @(posedge clk) begin : capture_model
    entry_t      fresh [4][$];
    entry_t      e;
    int          offset;
    int          guest;
    int          pos;
    for (int g = 0; g < 4; g++) fresh[g].delete();

    if (judging && rst_n) begin
      for (int i = 0; i < 4; i++) begin
        offset = int'(cap_offset[12*i +: 12]);
        if (cap_valid[i] === 1'b1 && cap_replay[i] === 1'b0 && offset % 4 == i) begin
          guest = int'(cap_guest[2*i +: 2]);
          e.offset = offset;
          e.cls = int'(cap_class[2*i +: 2]);
          if (e.cls == 0 && offset >= WINDOW) e.cls = 1;
          e.data = cap_data[32*i +: 32];
          e.edge_number = edge_count + 1;
          pos = 0;
          while (pos < fresh[guest].size() && fresh[guest][pos].offset < offset) pos++;
          fresh[guest].insert(pos, e);
        end
      end
      for (int g = 0; g < 4; g++) begin
        foreach (fresh[g][k]) log_q[g].push_back(fresh[g][k]);
      end
    end
  end

  // ==========================================================================
  // replay stream and handshake monitor
  // ==========================================================================
  always @(posedge clk) begin : stream_monitor
    beat_t b;
    if (judging && rst_n) begin
      if (held && (rpl_valid !== 1'b1 || rpl_data !== held_data || rpl_last !== held_last)) begin
        fail("beat changed while rpl_ready was low");
      end
      if (rpl_valid === 1'b1) begin
        if (!restore_open) fail("rpl_valid high outside a restore");
        if (stream_ended) fail("beat after the rpl_last beat");
        if (rpl_ready) begin
          b.data = rpl_data;
          b.last = rpl_last;
          b.edge_number = edge_count + 1;
          beats.push_back(b);
          if (rpl_last) stream_ended = 1'b1;
        end
      end else if (rpl_valid !== 1'b0) begin
        fail("rpl_valid unknown");
      end
      held <= (rpl_valid === 1'b1) && !rpl_ready;
      held_data <= rpl_data;
      held_last <= rpl_last;
      if (ctx_ack === 1'b1 && !ctx_open) fail("ctx_ack high with no request");
      if (ctx_req && !req_seen) begin
        r_edge = edge_count + 1;
        req_seen = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (ready_pct >= 100) begin
      rpl_ready <= 1'b1;
    end else begin
      rpl_ready <= ($urandom_range(99) < ready_pct);
    end
  end

  // ==========================================================================
  // capture driver
  // ==========================================================================
  // Data words carry the guest, the slot and a running number, so no two
  // writes of a run share one.
  function automatic void slot(input int i, input int offset, input int cls, input int guest);
    sequence_number++;
    st_valid[i] = 1'b1;
    st_offset[12*i +: 12] = offset[11:0];
    st_class[2*i +: 2] = cls[1:0];
    st_guest[2*i +: 2] = guest[1:0];
    st_data[32*i +: 32] = {2'b11, guest[1:0], 4'(i), 24'(sequence_number)};
  endfunction

  // Inputs change at the falling edge. Verilator resumes a process woken at a
  // rising edge ahead of the clocked blocks, so a drive there would be seen
  // at that same edge.
  task automatic commit();
    @(negedge clk);
    cap_valid <= st_valid;
    cap_offset <= st_offset;
    cap_class <= st_class;
    cap_guest <= st_guest;
    cap_data <= st_data;
    st_valid = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) commit();
  endtask

  // the main process waits while the background traffic drives the pins
  task automatic idle_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // consecutive offsets, up to one a slot in a cycle
  task automatic write_run(input int guest, input int first, input int count);
    for (int k = 0; k < count; k++) begin
      if (k > 0 && (first + k) % 4 == 0) commit();
      slot((first + k) % 4, first + k, 0, guest);
    end
    commit();
    commit();
  endtask

  // ==========================================================================
  // background traffic
  // ==========================================================================
  // HALF: guest 0 alone, each slot taken with probability one half, 256
  // registers a lane. BUSY: 80% of the slots, half of them guest 0 and the
  // rest any guest, 64 registers a lane.
  task automatic traffic_cycle();
    int guest;
    for (int i = 0; i < 4; i++) begin
      if (traffic_mode == TRAFFIC_HALF) begin
        if ($urandom_range(1) == 1) slot(i, 4*$urandom_range(255) + i, 0, 0);
      end else if ($urandom_range(99) < 80) begin
        guest = ($urandom_range(1) == 0) ? 0 : $urandom_range(3);
        slot(i, 4*$urandom_range(63) + i, 0, guest);
      end
    end
    commit();
  endtask

  // The traffic has a process of its own rather than a fork of the main
  // one, which Verilator 5.046 mis-compiles once a flat netlist splits it.
  initial begin : background_traffic
    forever begin
      wait (traffic_on);
      traffic_stopped = 1'b0;
      while (traffic_on && edge_count < traffic_until) traffic_cycle();
      commit();
      traffic_on = 1'b0;
      traffic_stopped = 1'b1;
    end
  end

  task automatic start_traffic(input int mode);
    traffic_mode = mode;
    traffic_until = '1;
    traffic_stopped = 1'b0;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_stopped);
    idle(16);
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
    reg_req_edge = edge_count + 1;

    n = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) break;
      n++;
      if (n > REG_TIMEOUT) abort($sformatf("no reg_ack for address 0x%04x", addr));
    end
    rdata = reg_rdata;
    reg_ack_edge = edge_count;
    if (ack_stop >= 0) begin
      traffic_until = edge_count + ack_stop;
      ack_stop = -1;
    end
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

  // ==========================================================================
  // restore driver
  // ==========================================================================
  // Status -1 means no ctx_ack within the limit. ctx_req then stays high, as
  // the handshake requires, and no later request can be made.
  task automatic restore_run(input int guest, input int limit, output int status);
    int         n;
    logic [1:0] first;
    @(negedge clk);
    beats.delete();
    stream_ended = 1'b0;
    req_seen = 1'b0;
    ctx_open = 1'b1;
    restore_open = 1'b1;
    ctx_op <= 1'b1;
    ctx_guest <= guest[1:0];
    ctx_req <= 1'b1;

    status = -1;
    for (n = 0; n < limit; n++) begin
      @(negedge clk);
      if (ctx_ack === 1'b1) begin
        status = int'(ctx_status);
        ack_edge = edge_count;
        break;
      end
    end
    if (status < 0) begin
      ctx_hung = 1'b1;
      return;
    end
    ctx_req <= 1'b0;

    // status held until ctx_ack falls
    first = ctx_status;
    n = 0;
    forever begin
      @(negedge clk);
      if (ctx_ack === 1'b0) break;
      if (ctx_status !== first) fail("ctx_status changed while ctx_ack high");
      n++;
      if (n > 20) abort("ctx_ack stuck high");
    end
    ctx_open = 1'b0;
    restore_open = 1'b0;
    if (beats.size() > 0) begin
      if (!stream_ended) fail("ctx_ack rose before the rpl_last beat");
      if (beats[beats.size()-1].edge_number > ack_edge) fail("ctx_ack rose before the last beat was accepted");
    end
  endtask

  // ==========================================================================
  // stream decoder
  // ==========================================================================
  function automatic string decode_stream();
    entry_t      e;
    logic [31:0] dw;
    int          remaining;
    int          run_offset;
    int          run_cls;
    int          index;
    int          count;
    bit          first;
    bit          last;
    bit          filler_seen;
    bit          header_seen;

    stream_q.delete();
    remaining = 0;
    run_offset = 0;
    run_cls = 0;
    index = 0;
    if (beats.size() == 0) return "stream has no beat";

    foreach (beats[b]) begin
      first = (b == 0);
      last = (b == beats.size() - 1);
      filler_seen = 1'b0;
      header_seen = 1'b0;
      if (beats[b].last != last) return $sformatf("rpl_last %0d on beat %0d of %0d", beats[b].last, b, beats.size());
      for (int d = 0; d < 4; d++) begin
        dw = beats[b].data[32*d +: 32];
        if (remaining > 0) begin
          e.offset = run_offset + index;
          e.cls = run_cls;
          e.data = dw;
          e.edge_number = 0;
          stream_q.push_back(e);
          index++;
          remaining--;
        end else if (dw == FILLER) begin
          if (!first && !last) return $sformatf("filler in beat %0d of %0d", b, beats.size());
          filler_seen = 1'b1;
        end else begin
          if (filler_seen) return $sformatf("header 0x%08x after a filler in beat %0d", dw, b);
          if (dw[31:30] != 2'b10 || dw[27:21] != 0 || dw[15:12] != 0) return $sformatf("illegal header 0x%08x in beat %0d", dw, b);
          count = int'(dw[20:16]);
          if (count < 1 || count > 16) return $sformatf("header count %0d in beat %0d", count, b);
          if (int'(dw[11:0]) + count > 4096) return $sformatf("run 0x%08x passes offset 4095", dw);
          header_seen = 1'b1;
          remaining = count;
          run_offset = int'(dw[11:0]);
          run_cls = int'(dw[29:28]);
          index = 0;
        end
      end
      if (first && !last && !header_seen) return "first beat of a longer stream holds no run";
    end
    if (remaining != 0) return $sformatf("stream ends %0d entries inside a run", remaining);
    if (stream_q.size() == 0 && beats.size() != 1) return $sformatf("empty stream of %0d beats", beats.size());
    return "";
  endfunction

  // ==========================================================================
  // scoreboard
  // ==========================================================================
  // entries of a guest logged at edges first to limit - 1
  function automatic void logged_between(input int guest, input int unsigned first, input int unsigned limit,
                                         ref entry_t list [$]);
    list.delete();
    foreach (log_q[guest][i]) begin
      if (log_q[guest][i].edge_number >= first && log_q[guest][i].edge_number < limit) list.push_back(log_q[guest][i]);
    end
  endfunction

  function automatic int lane_count(input entry_t list [$], input int lane);
    int n;
    n = 0;
    foreach (list[i]) if (list[i].offset % 4 == lane) n++;
    return n;
  endfunction

  // A guest whose rings are never compacted has lost a write exactly when
  // one of its lanes took more than a ring of writes since its clear.
  function automatic int fullest_lane(input int guest, input int unsigned limit);
    entry_t list [$];
    int     most;
    logged_between(guest, 0, limit, list);
    most = 0;
    for (int l = 0; l < 4; l++) if (lane_count(list, l) > most) most = lane_count(list, l);
    return most;
  endfunction

  // the stream equals the log before edge r, entry by entry
  function automatic void check_exact(input int guest, input string what);
    entry_t list [$];
    string  err;
    err = decode_stream();
    if (err != "") begin
      fail($sformatf("%s, guest %0d: %s", what, guest, err));
      return;
    end
    logged_between(guest, 0, r_edge, list);
    foreach (list[i]) begin
      if (i >= stream_q.size()) begin
        fail($sformatf("%s, guest %0d: %0d entries replayed, %0d logged; first missing is the write of edge %0d, %s",
                       what, guest, stream_q.size(), list.size(), list[i].edge_number, entry_text(list[i])));
        return;
      end
      if (!same(list[i], stream_q[i])) begin
        fail($sformatf("%s, guest %0d: entry %0d replayed as %s, logged as %s (edge %0d)",
                       what, guest, i, entry_text(stream_q[i]), entry_text(list[i]), list[i].edge_number));
        return;
      end
    end
    if (stream_q.size() > list.size()) begin
      fail($sformatf("%s, guest %0d: %0d entries replayed, %0d logged; entry %0d is %s",
                     what, guest, stream_q.size(), list.size(), list.size(), entry_text(stream_q[list.size()])));
    end
  endfunction

  // The outcome follows from the model alone for a guest that is never
  // compacted: OVERFLOW once a lane took more than a ring before the request
  // edge, OK with the exact log while it cannot have, either in between.
  task automatic restore_judged(input int guest, input int limit, input string what);
    int status;
    int most_before;
    int most_after;
    restore_run(guest, limit, status);
    if (status < 0) begin
      fail($sformatf("%s: no ctx_ack for a restore of guest %0d in %0d cycles", what, guest, limit));
      return;
    end
    most_before = fullest_lane(guest, r_edge);
    most_after = fullest_lane(guest, r_edge + START_SLACK);
    if (status == ST_OVERFLOW) begin
      if (most_after <= RING) begin
        fail($sformatf("%s: restore of guest %0d refused with OVERFLOW, but no lane took more than %0d writes",
                       what, guest, most_after));
      end
      if (beats.size() != 0) fail($sformatf("%s: refused restore of guest %0d sent %0d beats", what, guest, beats.size()));
    end else if (status == ST_OK) begin
      if (most_before > RING) begin
        fail($sformatf("%s: restore of guest %0d returned OK after %0d writes to one lane ring of %0d",
                       what, guest, most_before, RING));
      end
      check_exact(guest, what);
    end else begin
      fail($sformatf("%s: restore of guest %0d ended with status %0d", what, guest, status));
    end
    $display("%s: guest %0d, status %0d, %0d beats, at most %0d writes a lane, %0d cycles",
             what, guest, status, beats.size(), most_before, ack_edge - r_edge);
  endtask

  task automatic wait_cleared(input int guest, output bit cleared);
    logic [31:0] status_word;
    cleared = 1'b0;
    for (int n = 0; n < CLEAR_POLLS; n++) begin
      reg_rd(A_STATUS, status_word);
      if (!status_word[4*guest + 3]) begin
        cleared = 1'b1;
        return;
      end
    end
    fail($sformatf("clear of guest %0d never took effect, STATUS 0x%08x after %0d reads",
                   guest, status_word, CLEAR_POLLS));
  endtask

  task automatic clear_quiet(input int guest);
    bit cleared;
    reg_wr(A_COMMAND, 32'h1 | (guest << 4));
    wait_cleared(guest, cleared);
    log_q[guest].delete();
  endtask

  // ==========================================================================
  // test: clear_cut
  // ==========================================================================
  // A clear cuts the log at one edge for all four lanes. The edge lies
  // between the COMMAND write and the STATUS read that finds the clear done.
  // A write lost after that edge may only stand with the overflow bit set.
  task automatic clear_cut_round(input int round, input int lead, input int tail);
    entry_t      list [$];
    entry_t      kept [$];
    int unsigned earliest;
    int unsigned latest;
    int unsigned cut;
    int unsigned traffic_first;
    int          status;
    int          before_cut;
    int          missing;
    int          first_edge;
    bit          found;
    bit          cleared;
    bit          known;
    logic [31:0] status_word;
    logic [31:0] irq_word;
    logic [31:0] drops;
    logic [31:0] fill;
    int          fills [4];
    bit          fits_any;
    bit          lost_any;
    string       what;
    string       err;

    what = $sformatf("round %0d (lead %0d, tail %0d)", round, lead, tail);
    step = what;
    reg_wr(A_DROP_FULL, 0);
    reg_wr(A_IRQ, 32'h1F);

    // lane 1 ring of guest 0 full
    for (int k = 0; k < RING; k++) begin
      slot(1, 4*k + 1, 0, 0);
      commit();
    end
    idle(24);
    reg_expect(A_FILL + 16'h4, RING, 32'h1FF, "lane 1 filled");
    reg_expect(A_STATUS, 0, 32'hF, "no loss yet");
    reg_expect(A_DROP_FULL, 0, '1, "no loss yet");

    // Clear under traffic. The traffic stops tail cycles after the
    // acknowledge of the COMMAND write, while STATUS is being polled.
    traffic_first = edge_count + 1;
    start_traffic(TRAFFIC_HALF);
    idle_wait(lead);
    ack_stop = tail;
    reg_wr(A_COMMAND, 32'h1);
    earliest = reg_req_edge;
    wait_cleared(0, cleared);
    latest = reg_ack_edge + 1;
    stop_traffic();

    // counters, then the restore
    reg_rd(A_STATUS, status_word);
    reg_rd(A_IRQ, irq_word);
    reg_rd(A_DROP_FULL, drops);
    for (int l = 0; l < 4; l++) begin
      reg_rd(A_FILL + 16'(4*l), fill);
      fills[l] = int'(fill[8:0]);
    end
    restore_run(0, CTX_TIMEOUT, status);
    logged_between(0, 0, r_edge, list);

    if (status < 0) begin
      abort($sformatf("no ctx_ack for the restore of guest 0 in %0d cycles", CTX_TIMEOUT));
      return;
    end

    if (status == ST_OVERFLOW) begin
      // refused: only a write lost after the cut can stand for it
      if (beats.size() != 0) fail($sformatf("refused restore sent %0d beats", beats.size()));
      if (!status_word[0]) fail($sformatf("restore refused with STATUS.overflow of guest 0 clear (0x%08x)", status_word));
      if (!irq_word[0] || drops == 0) begin
        fail($sformatf("restore refused, IRQ_STATUS 0x%08x, CNT_DROP_FULL %0d", irq_word, drops));
      end

      // Lanes 0, 2 and 3 lose nothing, so their FILL places the cut. For
      // some such cut lane 1 must hold fewer entries than were written.
      fits_any = 1'b0;
      lost_any = 1'b0;
      for (cut = earliest; cut <= latest; cut++) begin
        kept.delete();
        foreach (list[i]) if (list[i].edge_number >= cut) kept.push_back(list[i]);
        if (fills[0] == lane_count(kept, 0) && fills[2] == lane_count(kept, 2) && fills[3] == lane_count(kept, 3) &&
            fills[1] <= lane_count(kept, 1)) begin
          fits_any = 1'b1;
          if (fills[1] < lane_count(kept, 1)) lost_any = 1'b1;
        end
      end
      if (!fits_any) begin
        fail($sformatf("FILL %0d %0d %0d %0d of lanes 0 to 3 fits no cut in edges %0d to %0d",
                       fills[0], fills[1], fills[2], fills[3], earliest, latest));
      end else if (!lost_any) begin
        fail($sformatf("restore refused, yet FILL %0d %0d %0d %0d holds every write after the cut",
                       fills[0], fills[1], fills[2], fills[3]));
      end
      $display("%s: refused with OVERFLOW, CNT_DROP_FULL %0d", what, drops);
    end else if (status != ST_OK) begin
      fail($sformatf("restore of guest 0 ended with status %0d", status));
    end else begin
      found = 1'b0;
      cut = earliest;
      err = decode_stream();
      if (err != "") begin
        fail(err);
      end else begin
        for (cut = earliest; cut <= latest; cut++) begin
          kept.delete();
          foreach (list[i]) if (list[i].edge_number >= cut) kept.push_back(list[i]);
          if (kept.size() == stream_q.size()) begin
            found = 1'b1;
            foreach (kept[i]) if (!same(kept[i], stream_q[i])) found = 1'b0;
          end
          if (found) break;
        end
      end

      if (found) begin
        // one cut: the counters see only writes before it
        before_cut = 0;
        foreach (list[i]) begin
          if (list[i].offset % 4 == 1 && list[i].edge_number >= traffic_first && list[i].edge_number < cut) before_cut++;
        end
        if (status_word[0]) fail("STATUS.overflow of guest 0 set, yet every write after the cut is kept");
        if (int'(drops) > before_cut || int'(drops) < before_cut - LANE_QUEUE) begin
          fail($sformatf("CNT_DROP_FULL %0d, with %0d lane 1 writes to the full ring before the cut at edge %0d",
                         drops, before_cut, cut));
        end
        if (irq_word[0] != (drops != 0)) begin
          fail($sformatf("IRQ_STATUS.overflow %0d with CNT_DROP_FULL %0d", irq_word[0], drops));
        end
        for (int l = 0; l < 4; l++) begin
          if (fills[l] != lane_count(kept, l)) begin
            fail($sformatf("FILL of lane %0d is %0d, %0d entries kept", l, fills[l], lane_count(kept, l)));
          end
        end
        $display("%s: cut at edge %0d (COMMAND write from edge %0d, clear seen done by edge %0d), %0d entries kept, CNT_DROP_FULL %0d",
                 what, cut, earliest, latest, stream_q.size(), drops);
      end else if (err == "") begin
        // no cut fits: name the writes missing after the oldest one kept
        first_edge = int'(r_edge);
        foreach (stream_q[s]) begin
          known = 1'b0;
          foreach (list[i]) begin
            if (same(list[i], stream_q[s])) begin
              known = 1'b1;
              if (int'(list[i].edge_number) < first_edge) first_edge = int'(list[i].edge_number);
            end
          end
          if (!known) fail($sformatf("stream entry %0d (%s) was never logged", s, entry_text(stream_q[s])));
        end
        missing = 0;
        foreach (list[i]) begin
          if (int'(list[i].edge_number) < first_edge) continue;
          known = 1'b0;
          foreach (stream_q[s]) if (same(list[i], stream_q[s])) known = 1'b1;
          if (!known) begin
            if (missing < 2) begin
              fail($sformatf("restore returned OK without the lane %0d write of edge %0d (%s), though it keeps writes from edge %0d on",
                             list[i].offset % 4, list[i].edge_number, entry_text(list[i]), first_edge));
            end
            missing++;
          end
        end
        before_cut = 0;
        foreach (list[i]) begin
          if (list[i].offset % 4 == 1 && list[i].edge_number >= traffic_first && int'(list[i].edge_number) < first_edge) before_cut++;
        end
        fail($sformatf("the %0d entries replayed are not the writes from any one edge in %0d to %0d onwards; %0d missing from edge %0d on",
                       stream_q.size(), earliest, latest, missing, first_edge));
        fail($sformatf("with STATUS 0x%08x, IRQ_STATUS 0x%08x and CNT_DROP_FULL %0d against %0d lane 1 writes before edge %0d",
                       status_word, irq_word, drops, before_cut, first_edge));
        if (first_edge < int'(earliest)) begin
          fail($sformatf("the stream holds a write of edge %0d, before the COMMAND write at edge %0d", first_edge, earliest));
        end
      end
    end

    // clean guest for the next round
    step = {what, ", clean-up"};
    clear_quiet(0);
  endtask

  task automatic test_clear_cut();
    int tail;
    int errors_before;
    int failed_rounds;
    reg_wr(A_CONTROL, 32'h1);
    failed_rounds = 0;
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      tail = (40 * round) / (CLEAR_ROUNDS - 1);
      errors_before = errors;
      clear_cut_round(round, $urandom_range(60, 20), tail);
      if (errors != errors_before) failed_rounds++;
    end
    step = "end";
    $display("clear_cut: %0d of %0d rounds failed", failed_rounds, CLEAR_ROUNDS);
  endtask

  // ==========================================================================
  // test: span_hang
  // ==========================================================================
  // Guest 0 loses writes to full rings before its first pass, then three
  // passes of it run under traffic, each paused by a restore of guest 3.
  // Afterwards the block must come to rest and every guest must answer.
  task automatic test_span_hang();
    logic [31:0] status_word;
    logic [31:0] passes_first;
    logic [31:0] passes_last;
    logic [31:0] word;
    int unsigned start;
    int          lead;
    int          status;
    bit          rested;
    bit          cleared;

    step = "set-up";
    reg_wr(A_CONTROL, 32'h1);
    for (int g = 0; g < 4; g++) clear_quiet(g);
    reg_wr(A_DROP_FULL, 0);
    reg_wr(A_PASSES, 0);
    reg_wr(A_IRQ, 32'h1F);

    // rings filled, writes lost
    step = "traffic";
    lead = $urandom_range(1000, 700);
    start_traffic(TRAFFIC_BUSY);
    idle_wait(lead);
    if (fullest_lane(0, edge_count + 1) <= RING) abort("guest 0 lost no write before its first pass");

    // passes of guest 0 paused by restores of guest 3
    for (int k = 0; k < COMPACTS; k++) begin
      step = $sformatf("compaction %0d", k + 1);
      reg_wr(A_COMMAND, 32'h2);
      idle_wait($urandom_range(60, 20));
      ready_pct = 30;
      restore_judged(3, CTX_TIMEOUT, "restore of guest 3 during the traffic");
      ready_pct = 100;
      if (ctx_hung) break;
      idle_wait($urandom_range(200, 0));
    end
    stop_traffic();
    if (ctx_hung) begin
      abort("the handshake is held, so no later check can run");
      return;
    end

    // at rest within a bound
    step = "after the traffic";
    reg_rd(A_PASSES, passes_first);
    start = edge_count;
    rested = 1'b0;
    while (!rested && edge_count - start < REST_LIMIT) begin
      reg_rd(A_STATUS, status_word);
      rested = (status_word & BUSY_MASK) == 0;
    end
    reg_rd(A_PASSES, passes_last);
    if (!rested) begin
      fail($sformatf("no rest: STATUS 0x%08x %0d cycles after the traffic stopped, CNT_PASSES %0d, then %0d",
                     status_word, edge_count - start, passes_first, passes_last));
    end else begin
      idle(STABLE_CYCLES);
      reg_expect(A_PASSES, passes_last, '1, $sformatf("CNT_PASSES %0d cycles after rest", STABLE_CYCLES));
      reg_expect(A_STATUS, 0, BUSY_MASK, "no pass after rest");
      if (passes_last > COMPACTS) fail($sformatf("CNT_PASSES %0d after %0d compact commands", passes_last, COMPACTS));
      $display("at rest %0d cycles after the traffic stopped, STATUS 0x%08x, CNT_PASSES %0d",
               edge_count - start - STABLE_CYCLES, status_word, passes_last);
    end

    // guest 0 refused
    step = "restore of guest 0";
    reg_expect(A_STATUS, 32'h1, 32'h1, "overflow of guest 0");
    restore_run(0, rested ? QUIET_LIMIT : REST_LIMIT, status);
    if (status < 0) begin
      fail($sformatf("no ctx_ack for the restore of guest 0 in %0d cycles", rested ? QUIET_LIMIT : REST_LIMIT));
    end else begin
      if (status != ST_OVERFLOW) fail($sformatf("restore of guest 0 ended with status %0d, expected OVERFLOW", status));
      if (beats.size() != 0) fail($sformatf("refused restore of guest 0 sent %0d beats", beats.size()));
      $display("restore of guest 0: status %0d after %0d cycles", status, ack_edge - r_edge);
    end

    // clear of guest 0
    step = "clear of guest 0";
    reg_wr(A_COMMAND, 32'h1);
    wait_cleared(0, cleared);
    log_q[0].delete();
    if (ctx_hung || !cleared) begin
      abort(ctx_hung ? "the handshake is held, so no later check can run" : "guest 0 cannot be used again");
      return;
    end
    reg_expect(A_STATUS, 0, 32'hF, "guest 0 after its clear");
    for (int l = 0; l < 4; l++) reg_expect(A_FILL + 16'(4*l), 0, 32'h1FF, $sformatf("FILL of guest 0 lane %0d after its clear", l));

    // guest 0 usable again
    step = "guest 0 after its clear";
    write_run(0, 'h200, 24);
    idle(16);
    restore_judged(0, QUIET_LIMIT, "restore of guest 0 after its clear");

    // every other guest answers
    step = "other guests";
    for (int g = 1; g < 4; g++) restore_judged(g, QUIET_LIMIT, "restore after the traffic");
    reg_rd(A_DROP_FULL, word);
    if (word == 0) fail("CNT_DROP_FULL 0 after writes were lost");
    reg_expect(A_IRQ, 32'h1, 32'h1, "IRQ_STATUS.overflow after writes were lost");
  endtask

  // ==========================================================================
  // watchdog
  // ==========================================================================
  initial begin
    #(150000.0);
    abort("watchdog: the run did not end in 150 us");
  end

  // ==========================================================================
  // main
  // ==========================================================================
  initial begin
    judging = 1'b0;
    errors = 0;
    step = "start";
    edge_count = 0;
    sequence_number = 0;
    restore_open = 1'b0;
    ctx_open = 1'b0;
    ctx_hung = 1'b0;
    stream_ended = 1'b0;
    req_seen = 1'b0;
    r_edge = 0;
    ack_edge = 0;
    held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    ready_pct = 100;
    reg_busy = 1'b0;
    reg_req_edge = 0;
    reg_ack_edge = 0;
    ack_stop = -1;
    st_valid = '0;
    st_data = '0;
    st_offset = '0;
    st_class = '0;
    st_guest = '0;
    traffic_mode = TRAFFIC_HALF;
    traffic_on = 1'b0;
    traffic_stopped = 1'b1;
    traffic_until = '1;

    cap_valid <= '0;
    cap_data <= '0;
    cap_offset <= '0;
    cap_class <= '0;
    cap_guest <= '0;
    cap_replay <= '0;
    ctx_req <= 1'b0;
    ctx_op <= 1'b0;
    ctx_guest <= '0;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "clear_cut";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // both resets, then the core released
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    judging = 1'b1;
    idle(8);

    case (test_name)
      "clear_cut": test_clear_cut();
      "span_hang": test_span_hang();
      default:     abort("unknown test");
    endcase
    idle(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    end
    $finish;
  end

endmodule
