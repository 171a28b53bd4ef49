// ============================================================================
// replay_engine_tb.sv : self-checking top-level testbench of the replay engine
// ============================================================================
`timescale 1ns/1ps

module replay_engine_tb;

  // ==========================================================================
  // constants
  // ==========================================================================
  localparam int          WINDOW      = 1024;
  localparam logic [31:0] FILL_RESET  = 32'h60;
  localparam logic [31:0] FILLER      = 32'h8000_0000;
  localparam logic [31:0] ID_VALUE    = 32'h5245_0001;

  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_THRESHOLD = 16'h0008;
  localparam logic [15:0] A_COMMAND   = 16'h000C;
  localparam logic [15:0] A_STATUS    = 16'h0010;
  localparam logic [15:0] A_IRQ       = 16'h0014;
  localparam logic [15:0] A_IRQ_EN    = 16'h0018;
  localparam logic [15:0] A_INJECT    = 16'h001C;
  localparam logic [15:0] A_FILL      = 16'h0020;
  localparam logic [15:0] A_CAPTURED  = 16'h0060;
  localparam logic [15:0] A_DROP_FULL = 16'h0064;
  localparam logic [15:0] A_DROP_RPL  = 16'h0068;
  localparam logic [15:0] A_DROP_SLOT = 16'h006C;
  localparam logic [15:0] A_ECC_CORR  = 16'h0070;
  localparam logic [15:0] A_ECC_FATAL = 16'h0074;
  localparam logic [15:0] A_PASSES    = 16'h0078;
  localparam logic [15:0] A_DISCARDED = 16'h007C;

  localparam int ST_OK       = 0;
  localparam int ST_OVERFLOW = 1;
  localparam int ST_ERROR    = 2;

  localparam int IRQ_OVERFLOW      = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_CORRECTED     = 2;
  localparam int IRQ_PASS_DONE     = 3;
  localparam int IRQ_REFUSED       = 4;

  // class, in-lane offset and data of an SRAM word
  localparam logic [63:0] WORD_KEY = 64'h00C0_03FF_FFFF_FFFF;

  localparam int CHECK_NORMAL = 0;
  localparam int CHECK_STRICT = 1;
  localparam int CHECK_PREFIX = 2;

  localparam int FIRST_BEAT_LIMIT = 9;
  localparam int CTX_TIMEOUT      = 6000;
  localparam int SAVE_LIMIT       = 24;
  localparam int REG_TIMEOUT      = 600;

  // Highest rate at which the RTL loses no write of the sustained pattern
  // over 8,192 cycles; 921 loses one. The reference model is optimistic here
  // and gives 947 (replay_model.py lossless).
  localparam int LOSSLESS_RATE    = 920;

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
  bit          failed;
  bit          dump;
  int          seed;
  bit          judging;
  int unsigned edge_count;
  int unsigned core_run;
  int unsigned port_run;
  int unsigned core_epoch;
  int unsigned port_epoch;

  // log model, one list a guest in log order
  entry_t      log_q [4][$];
  int          lane_budget [4][4];
  bit          capture_enable;
  longint      m_captured;
  longint      m_drop_replay;
  longint      m_drop_slot;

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
  int          last_first_beat;
  int          last_restore_cycles;

  // decoded stream
  entry_t      stream_q [$];
  int          stream_headers;
  int          stream_beats;

  // register port
  bit          reg_busy;
  realtime     reg_ack_time;

  // capture staging for the next edge
  logic [3:0]   st_valid;
  logic [3:0]   st_replay;
  logic [127:0] st_data;
  logic [47:0]  st_offset;
  logic [7:0]   st_class;
  logic [7:0]   st_guest;

  // random traffic
  bit          traffic_on;
  bit          traffic_stopped;
  int          traffic_rate;
  bit          frozen [4];
  bit          control_done;

  // background feed of one guest
  bit          feed_on;
  bit          feed_stopped;
  int          feed_count;

  // ==========================================================================
  // reporting
  // ==========================================================================
  // The run ends at the close of this time step, so later calls stay silent.
  function automatic void fail(input string why);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, why, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string entry_text(input entry_t e);
    return $sformatf("offset 0x%03x class %0d data 0x%08x", e.offset, e.cls, e.data);
  endfunction

  // ==========================================================================
  // edge and reset tracking
  // ==========================================================================
  // Counters advance by NBA, so every process woken at a clk edge sees the
  // count of earlier edges and numbers the current edge edge_count + 1.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      core_run <= 0;
    end else if (core_run < 1000) begin
      core_run <= core_run + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_run <= 0;
    end else if (port_run < 1000) begin
      port_run <= port_run + 1;
    end
  end

  // core reset empties every log and resets every register
  always @(negedge rst_n) begin
    core_epoch = core_epoch + 1;
    for (int g = 0; g < 4; g++) begin
      log_q[g].delete();
      for (int l = 0; l < 4; l++) begin
        lane_budget[g][l] = 0;
      end
    end
    capture_enable = 1'b1;
    m_captured = 0;
    m_drop_replay = 0;
    m_drop_slot = 0;
    if (judging) begin
      #0.001;
      if (rpl_valid !== 1'b0 || ctx_ack !== 1'b0) begin
        fail("rpl_valid or ctx_ack not low at once after rst_n fell");
      end
    end
  end

  always @(negedge reg_rst_n) begin
    port_epoch = port_epoch + 1;
    if (judging) begin
      #0.001;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack not low at once after reg_rst_n fell");
      end
    end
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
    int unsigned this_edge;
    this_edge = edge_count + 1;
    for (int g = 0; g < 4; g++) begin
      fresh[g].delete();
    end

    // inputs sampled at the third edge after release or later
    if (judging && rst_n && core_run >= 2) begin
      for (int i = 0; i < 4; i++) begin
        if (cap_valid[i] === 1'b1) begin
          offset = int'(cap_offset[12*i +: 12]);
          guest  = int'(cap_guest[2*i +: 2]);
          if (cap_replay[i]) begin
            m_drop_replay++;
          end else if (offset % 4 != i) begin
            m_drop_slot++;
          end else if (capture_enable) begin
            m_captured++;
            e.offset = offset;
            e.cls = int'(cap_class[2*i +: 2]);
            if (e.cls == 0 && offset >= WINDOW) begin
              e.cls = 1;
            end
            e.data = cap_data[32*i +: 32];
            e.edge_number = this_edge;
            pos = 0;
            while (pos < fresh[guest].size() && fresh[guest][pos].offset < offset) begin
              pos++;
            end
            fresh[guest].insert(pos, e);
            lane_budget[guest][i]++;
          end
        end
      end
      for (int g = 0; g < 4; g++) begin
        foreach (fresh[g][k]) begin
          log_q[g].push_back(fresh[g][k]);
        end
      end
    end
  end

  // ==========================================================================
  // replay stream and handshake monitor
  // ==========================================================================
  always @(posedge clk) begin : stream_monitor
    beat_t b;
    if (judging) begin
      if (!rst_n) begin
        if (rpl_valid !== 1'b0) fail("rpl_valid high in core reset");
        if (ctx_ack !== 1'b0) fail("ctx_ack high in core reset");
        held <= 1'b0;
      end else begin
        if (rpl_valid !== 1'b0 && rpl_valid !== 1'b1) fail("rpl_valid unknown");
        if (ctx_ack !== 1'b0 && ctx_ack !== 1'b1) fail("ctx_ack unknown");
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
        end
        held <= rpl_valid && !rpl_ready;
        held_data <= rpl_data;
        held_last <= rpl_last;
        if (ctx_ack === 1'b1 && !ctx_open) fail("ctx_ack high with no request");
        if (ctx_req && !req_seen) begin
          r_edge = edge_count + 1;
          req_seen = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ready_pct >= 100) begin
      rpl_ready <= 1'b1;
    end else begin
      rpl_ready <= ($urandom_range(99) < ready_pct);
    end
  end

  always @(posedge reg_clk) begin
    if (judging) begin
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high in port reset");
      if (reg_rst_n && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
  end

  // ==========================================================================
  // capture driver
  // ==========================================================================
  function automatic void slot(input int i, input int offset, input int cls, input int guest,
                               input logic [31:0] data, input bit replay = 1'b0);
    st_valid[i] = 1'b1;
    st_replay[i] = replay;
    st_offset[12*i +: 12] = offset[11:0];
    st_class[2*i +: 2] = cls[1:0];
    st_guest[2*i +: 2] = guest[1:0];
    st_data[32*i +: 32] = data;
  endfunction

  // Inputs change at the falling edge. Verilator resumes a process woken at a
  // rising edge ahead of the clocked blocks, so a drive there would be seen
  // at that same edge.
  task automatic commit();
    @(negedge clk);
    cap_valid <= st_valid;
    cap_replay <= st_replay;
    cap_offset <= st_offset;
    cap_class <= st_class;
    cap_guest <= st_guest;
    cap_data <= st_data;
    st_valid = '0;
    st_replay = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) commit();
  endtask

  // consecutive offsets, at most per_cycle a cycle and one a slot
  task automatic write_run(input int guest, input int first, input int count, input int cls,
                           input int per_cycle);
    bit [3:0] busy;
    int       used;
    int       offset;
    busy = '0;
    used = 0;
    for (int k = 0; k < count; k++) begin
      offset = (first + k) % 4096;
      if (busy[offset % 4] || used == per_cycle) begin
        commit();
        busy = '0;
        used = 0;
      end
      slot(offset % 4, offset, cls, guest, $urandom());
      busy[offset % 4] = 1'b1;
      used++;
    end
    commit();
    commit();
  endtask

  task automatic write_one(input int guest, input int offset, input int cls, input logic [31:0] data);
    slot(offset % 4, offset, cls, guest, data);
    commit();
    commit();
  endtask

  // ==========================================================================
  // register port driver
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int          n;
    int unsigned epoch;
    logic [31:0] first;

    // first request sampled at the third edge after a port reset or later
    forever begin
      @(negedge reg_clk);
      if (!reg_busy && reg_rst_n && port_run >= 2) break;
    end
    reg_busy = 1'b1;
    epoch = port_epoch;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;

    done = 1'b0;
    rdata = '0;
    n = 0;
    forever begin
      @(negedge reg_clk);
      if (port_epoch != epoch) break;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
        reg_ack_time = $realtime;
        break;
      end
      n++;
      if (n > REG_TIMEOUT) fail($sformatf("no reg_ack for address 0x%04x", addr));
    end
    reg_req <= 1'b0;

    // read data held while reg_ack is high
    first = rdata;
    n = 0;
    while (done) begin
      @(negedge reg_clk);
      if (port_epoch != epoch) break;
      if (reg_ack === 1'b0) break;
      if (!write && reg_rdata !== first) fail($sformatf("reg_rdata changed while reg_ack high, 0x%04x", addr));
      n++;
      if (n > 40) fail($sformatf("reg_ack stuck high, address 0x%04x", addr));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, addr, data, unused, done);
    if (done && addr == A_CONTROL) begin
      capture_enable = data[0];
    end
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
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

  task automatic reg_field(input logic [15:0] addr, input int bit_index, output bit value);
    logic [31:0] word;
    reg_rd(addr, word);
    value = word[bit_index];
  endtask

  // ==========================================================================
  // save and restore driver
  // ==========================================================================
  task automatic ctx_run(input bit op, input int guest, input bit raise_now, output int status);
    int          n;
    int unsigned epoch;
    logic [1:0]  first;
    if (!raise_now) @(negedge clk);
    beats.delete();
    stream_ended = 1'b0;
    req_seen = 1'b0;
    ctx_open = 1'b1;
    restore_open = op;
    epoch = core_epoch;
    ctx_op <= op;
    ctx_guest <= guest[1:0];
    ctx_req <= 1'b1;

    status = -1;
    n = 0;
    forever begin
      @(negedge clk);
      if (core_epoch != epoch) break;
      if (ctx_ack === 1'b1) begin
        status = int'(ctx_status);
        ack_edge = edge_count + 1;
        break;
      end
      n++;
      if (n > CTX_TIMEOUT) fail($sformatf("no ctx_ack, op %0d guest %0d", op, guest));
    end
    ctx_req <= 1'b0;

    // status held until ctx_ack falls
    first = ctx_status;
    n = 0;
    while (status >= 0) begin
      @(negedge clk);
      if (core_epoch != epoch) break;
      if (ctx_ack === 1'b0) break;
      if (ctx_status !== first) fail("ctx_status changed while ctx_ack high");
      n++;
      if (n > 20) fail("ctx_ack stuck high");
    end
    ctx_open = 1'b0;
    restore_open = 1'b0;

    if (status >= 0 && op) begin
      if (beats.size() > 0) begin
        if (!stream_ended) fail("ctx_ack rose before the rpl_last beat");
        if (beats[beats.size()-1].edge_number >= ack_edge) fail("ctx_ack rose before the last beat was accepted");
        last_first_beat = int'(beats[0].edge_number - r_edge);
        last_restore_cycles = int'(beats[beats.size()-1].edge_number - r_edge);
      end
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
    stream_headers = 0;
    stream_beats = beats.size();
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
          stream_headers++;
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
    return "";
  endfunction

  // ==========================================================================
  // scoreboard
  // ==========================================================================
  function automatic bit same(input entry_t a, input entry_t b);
    return a.offset == b.offset && a.cls == b.cls && a.data == b.data;
  endfunction

  // Marks the class 0 entries that compaction may remove, by the compactor's
  // own walk: newest first, a seen bit per offset, groups cleared by ordered
  // entries.
  function automatic void removable_marks(input entry_t list [$], ref bit marks [$]);
    bit seen [4096];
    int group;
    marks.delete();
    foreach (list[i]) marks.push_back(1'b0);
    for (int k = 0; k < 4096; k++) seen[k] = 1'b0;
    for (int i = list.size() - 1; i >= 0; i--) begin
      if (list[i].cls != 0) begin
        group = list[i].offset / 64;
        for (int k = 0; k < 64; k++) seen[group*64 + k] = 1'b0;
      end else begin
        marks[i] = seen[list[i].offset];
        seen[list[i].offset] = 1'b1;
      end
    end
  endfunction

  function automatic int count_removable(input int guest);
    entry_t list [$];
    bit     marks [$];
    int     n;
    list = log_q[guest];
    removable_marks(list, marks);
    n = 0;
    foreach (marks[i]) n += marks[i];
    return n;
  endfunction

  // Entries of a guest logged before an edge.
  function automatic void expected_log(input int guest, input int unsigned limit_edge, ref entry_t list [$]);
    list.delete();
    foreach (log_q[guest][i]) begin
      if (log_q[guest][i].edge_number < limit_edge) list.push_back(log_q[guest][i]);
    end
  endfunction

  // mode NORMAL: any legal compaction; STRICT: fully compacted;
  // PREFIX: a stream cut short before entry stop_index of the log
  function automatic void check_stream(input int guest, input int mode, input int stop_index, input string what);
    entry_t      list [$];
    entry_t      kept [$];
    entry_t      ordered_log [$];
    entry_t      ordered_stream [$];
    bit          marks [$];
    logic [31:0] state_log [int];
    logic [31:0] state_stream [int];
    int          reach [$];
    int          next_reach [$];
    int          m;
    int          n;
    bit          complete;
    string       err;

    err = decode_stream();
    if (err != "") fail($sformatf("%s, guest %0d: %s", what, guest, err));
    expected_log(guest, r_edge, list);
    if (mode == CHECK_PREFIX && stop_index >= 0) begin
      while (list.size() > stop_index) void'(list.pop_back());
    end
    removable_marks(list, marks);
    m = stream_q.size();
    n = list.size();
    if (dump) begin
      $display("%s, guest %0d: request edge %0d, %0d beats, %0d headers", what, guest, r_edge, stream_beats, stream_headers);
      foreach (list[i]) $display("  log    %4d edge %0d %s%s", i, list[i].edge_number, entry_text(list[i]), marks[i] ? " removable" : "");
      foreach (stream_q[i]) $display("  stream %4d %s", i, entry_text(stream_q[i]));
    end

    if (m == 0 && stream_beats != 1) fail($sformatf("%s, guest %0d: empty stream of %0d beats", what, guest, stream_beats));

    // fully compacted
    if (mode == CHECK_STRICT) begin
      foreach (list[i]) if (!marks[i]) kept.push_back(list[i]);
      if (kept.size() != m) fail($sformatf("%s, guest %0d: %0d entries replayed, %0d survive compaction", what, guest, m, kept.size()));
      foreach (kept[i]) begin
        if (!same(kept[i], stream_q[i])) begin
          fail($sformatf("%s, guest %0d: entry %0d is %s, expected %s", what, guest, i, entry_text(stream_q[i]), entry_text(kept[i])));
        end
      end
      return;
    end

    // ordered writes and register state
    if (mode == CHECK_NORMAL) begin
      foreach (list[i]) begin
        if (list[i].cls != 0) ordered_log.push_back(list[i]);
        state_log[list[i].offset] = list[i].data;
      end
      foreach (stream_q[i]) begin
        if (stream_q[i].cls != 0) ordered_stream.push_back(stream_q[i]);
        state_stream[stream_q[i].offset] = stream_q[i].data;
      end
      if (ordered_log.size() != ordered_stream.size()) begin
        fail($sformatf("%s, guest %0d: %0d ordered writes replayed, %0d logged", what, guest, ordered_stream.size(), ordered_log.size()));
      end
      foreach (ordered_log[i]) begin
        if (!same(ordered_log[i], ordered_stream[i])) begin
          fail($sformatf("%s, guest %0d: ordered write %0d is %s, expected %s", what, guest, i,
                         entry_text(ordered_stream[i]), entry_text(ordered_log[i])));
        end
      end
      foreach (state_log[k]) begin
        if (!state_stream.exists(k)) fail($sformatf("%s, guest %0d: register 0x%03x not restored", what, guest, k));
        if (state_stream[k] != state_log[k]) begin
          fail($sformatf("%s, guest %0d: register 0x%03x restored as 0x%08x, expected 0x%08x", what, guest, k, state_stream[k], state_log[k]));
        end
      end
      foreach (state_stream[k]) begin
        if (!state_log.exists(k)) fail($sformatf("%s, guest %0d: register 0x%03x replayed but never logged", what, guest, k));
      end
    end

    // stream is the log with removable entries left out, in log order
    reach.push_back(0);
    complete = (m == 0);
    for (int i = 0; i < n; i++) begin
      next_reach.delete();
      foreach (reach[k]) begin
        if (marks[i] && (next_reach.size() == 0 || next_reach[next_reach.size()-1] != reach[k])) next_reach.push_back(reach[k]);
        if (reach[k] < m && same(stream_q[reach[k]], list[i])) begin
          if (next_reach.size() == 0 || next_reach[next_reach.size()-1] != reach[k] + 1) next_reach.push_back(reach[k] + 1);
        end
      end
      if (next_reach.size() == 0) begin
        if (mode == CHECK_PREFIX && complete) return;
        fail($sformatf("%s, guest %0d: logged entry %0d (%s) missing or out of order, stream entry %0d is %s",
                       what, guest, i, entry_text(list[i]), reach[0],
                       reach[0] < m ? entry_text(stream_q[reach[0]]) : "past the end"));
      end
      reach = next_reach;
      if (reach[reach.size()-1] == m) complete = 1'b1;
    end
    if (reach[reach.size()-1] != m && !(mode == CHECK_PREFIX && complete)) begin
      fail($sformatf("%s, guest %0d: stream entry %0d (%s) is not in the log", what, guest, reach[reach.size()-1],
                     entry_text(stream_q[reach[reach.size()-1]])));
    end
  endfunction

  // restore with an expected outcome; beats checked when the stream is sent
  task automatic restore_check(input int guest, input int mode, input int expect_status, input string what,
                               input int stop_index = -1);
    int status;
    ctx_run(1'b1, guest, 1'b0, status);
    restore_result(guest, mode, expect_status, what, status, stop_index);
  endtask

  task automatic restore_result(input int guest, input int mode, input int expect_status, input string what,
                                input int status, input int stop_index = -1);
    if (status != expect_status) fail($sformatf("%s, guest %0d: ctx_status %0d, expected %0d", what, guest, status, expect_status));
    if (expect_status == ST_OVERFLOW || (expect_status == ST_ERROR && mode != CHECK_PREFIX)) begin
      if (beats.size() != 0) fail($sformatf("%s, guest %0d: refused restore sent %0d beats", what, guest, beats.size()));
    end else begin
      check_stream(guest, mode, stop_index, what);
    end
  endtask

  task automatic save_check(input int guest, input int expect_status, input string what);
    int status;
    ctx_run(1'b0, guest, 1'b0, status);
    if (status != expect_status) fail($sformatf("%s, guest %0d: save status %0d, expected %0d", what, guest, status, expect_status));
    if (beats.size() != 0) fail($sformatf("%s: save sent beats", what));
  endtask

  function automatic int log_index(input int guest, input int offset, input logic [31:0] data);
    foreach (log_q[guest][i]) begin
      if (log_q[guest][i].offset == offset && log_q[guest][i].data == data) return i;
    end
    return -1;
  endfunction

  // newest entry of a guest at an offset
  function automatic int newest_index(input int guest, input int offset);
    int index;
    index = -1;
    foreach (log_q[guest][i]) if (log_q[guest][i].offset == offset) index = i;
    return index;
  endfunction

  // ==========================================================================
  // command helpers
  // ==========================================================================
  task automatic wipe_model(input int guest);
    log_q[guest].delete();
    for (int l = 0; l < 4; l++) lane_budget[guest][l] = 0;
  endtask

  task automatic clear_guest(input int guest);
    bit clearing;
    int n;
    reg_wr(A_COMMAND, 32'h1 | (guest << 4));
    n = 0;
    forever begin
      reg_field(A_STATUS, 4*guest + 3, clearing);
      if (!clearing) break;
      n++;
      if (n > 200) fail($sformatf("clear of guest %0d never took effect", guest));
    end
    wipe_model(guest);
  endtask

  task automatic wait_passes(input logic [31:0] target, input string what);
    logic [31:0] passes;
    int          n;
    n = 0;
    forever begin
      reg_rd(A_PASSES, passes);
      if (passes >= target) break;
      n++;
      if (n > 300) fail($sformatf("%s: CNT_PASSES stays %0d, waiting for %0d", what, passes, target));
    end
    if (passes != target) fail($sformatf("%s: CNT_PASSES %0d, expected %0d", what, passes, target));
  endtask

  task automatic compact_now(input int guest, input string what);
    logic [31:0] passes;
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (guest << 4));
    wait_passes(passes + 1, what);
  endtask

  task automatic check_fill(input int guest, input int lane, input int expected, input string what);
    reg_expect(A_FILL + 16'(16*guest + 4*lane), expected, 32'h1FF, what);
  endtask

  function automatic int lane_count(input int guest, input int lane, input bit survivors_only);
    entry_t list [$];
    bit     marks [$];
    int     n;
    list = log_q[guest];
    removable_marks(list, marks);
    n = 0;
    foreach (list[i]) begin
      if (list[i].offset % 4 == lane && !(survivors_only && marks[i])) n++;
    end
    return n;
  endfunction

  // One write a cycle for a guest. Alone it takes the lanes in turn. With
  // another guest, it takes lanes 1 and 0 in turn, and the other guest
  // writes lane 1 whenever it is free, so that lane 1 queues while a pass of
  // the other guest reads its ring. Data words never repeat.
  task automatic feed_guest(input int guest, input int other, input int first);
    int n;
    int lane;
    int offset;
    n = 0;
    feed_stopped = 1'b0;
    while (feed_on) begin
      lane = (other == guest) ? n % 4 : (n % 2 == 0) ? 1 : 0;
      offset = (other == guest) ? first + n : first + 4*n + lane;
      slot(lane, offset % 4096, 0, guest, {8'hFD, 8'(guest), 16'(feed_count)});
      if (other != guest && lane == 0) begin
        slot(1, 4*(n % 128) + 1, 0, other, {8'hFE, 8'(other), 16'(feed_count)});
      end
      commit();
      n++;
      feed_count++;
    end
    commit();
    feed_stopped = 1'b1;
  endtask

  task automatic stop_feed();
    feed_on = 1'b0;
    wait (feed_stopped);
    idle(16);
  endtask

  task automatic wait_cleared(input int guest, input string what);
    bit clearing;
    int n;
    n = 0;
    forever begin
      reg_field(A_STATUS, 4*guest + 3, clearing);
      if (!clearing) break;
      n++;
      if (n > 200) fail($sformatf("%s: clear of guest %0d never took effect", what, guest));
    end
  endtask

  // A clear cuts the log at one edge: every write logged before it is gone and
  // every later one kept. The edge lies between the COMMAND write and the
  // STATUS read that found the clear done. The model keeps the part after it.
  task automatic check_cut(input int guest, input int unsigned earliest, input int unsigned latest,
                           input string what);
    entry_t list [$];
    entry_t kept [$];
    string  err;
    bit     found;
    int unsigned cut;

    err = decode_stream();
    if (err != "") fail($sformatf("%s, guest %0d: %s", what, guest, err));
    expected_log(guest, r_edge, list);
    found = 1'b0;
    for (cut = earliest; cut <= latest; cut++) begin
      kept.delete();
      foreach (list[i]) if (list[i].edge_number >= cut) kept.push_back(list[i]);
      if (kept.size() == stream_q.size()) begin
        found = 1'b1;
        foreach (kept[i]) if (!same(kept[i], stream_q[i])) found = 1'b0;
      end
      if (found) break;
    end
    if (dump) begin
      $display("%s, guest %0d: edges %0d to %0d, cut at %0d", what, guest, earliest, latest, cut);
      foreach (list[i]) $display("  log    %4d edge %0d %s", i, list[i].edge_number, entry_text(list[i]));
      foreach (stream_q[i]) $display("  stream %4d %s", i, entry_text(stream_q[i]));
    end
    if (!found) begin
      fail($sformatf("%s, guest %0d: %0d entries survive, not the writes from any one edge in %0d to %0d (first %s)",
                     what, guest, stream_q.size(), earliest, latest,
                     stream_q.size() > 0 ? entry_text(stream_q[0]) : "none"));
    end
    kept.delete();
    foreach (log_q[guest][i]) if (log_q[guest][i].edge_number >= cut) kept.push_back(log_q[guest][i]);
    log_q[guest] = kept;
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(input int cycles);
    @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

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
    judging = 1'b1;
    idle(8);
  endtask

  // ==========================================================================
  // random traffic
  // ==========================================================================
  task automatic random_cycle(input int rate);
    int guest;
    int pick;
    int offset;
    int cls;
    for (int i = 0; i < 4; i++) begin
      if ($urandom_range(99) < rate) begin
        guest = $urandom_range(3);
        pick = $urandom_range(99);
        if (pick < 80) begin
          offset = 4*$urandom_range(47) + i;
        end else if (pick < 90) begin
          offset = 4*$urandom_range(1023, 384) + i;
        end else begin
          offset = 4*$urandom_range(1023) + i;
        end
        cls = ($urandom_range(99) < 88) ? 0 : $urandom_range(3, 1);
        pick = $urandom_range(99);
        if (pick < 3) begin
          slot(i, offset, cls, guest, $urandom(), 1'b1);
        end else if (pick < 6) begin
          slot(i, (offset & ~3) | ((i + 1 + $urandom_range(2)) % 4), cls, guest, $urandom());
        end else if (!frozen[guest] && lane_budget[guest][i] < 200) begin
          slot(i, offset, cls, guest, $urandom());
        end
      end
    end
    commit();
  endtask

  task automatic traffic_loop();
    traffic_stopped = 1'b0;
    while (traffic_on) begin
      random_cycle(traffic_rate);
    end
    commit();
    traffic_stopped = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_stopped);
    idle(16);
  endtask

  // ==========================================================================
  // test: sustained
  // ==========================================================================
  task automatic test_sustained();
    int     next_register;
    int     ordered_count;
    int     lane_a;
    int     lane_b;
    int     offset;
    longint offered;
    longint first_loss;
    logic [31:0] status_word;
    logic [31:0] dropped;

    reg_wr(A_IRQ_EN, 32'h1 << IRQ_OVERFLOW);
    next_register = 0;
    ordered_count = 0;
    offered = 0;
    first_loss = -1;

    for (int c = 0; c < 8192; c++) begin
      if (c % 32 == 31) begin
        lane_a = next_register % 4;
        lane_b = (lane_a + 2) % 4;
        offset = 64*(4 + ordered_count % 20) + 4*((ordered_count / 20) % 16) + lane_b;
        slot(lane_a, next_register, 0, 0, $urandom());
        slot(lane_b, offset, 1 + ordered_count % 3, 0, $urandom());
        next_register = (next_register + 1) % 256;
        ordered_count++;
      end else begin
        slot(next_register % 4, next_register, 0, 0, $urandom());
        slot((next_register + 1) % 4, (next_register + 1) % 256, 0, 0, $urandom());
        next_register = (next_register + 2) % 256;
      end
      commit();
      if (first_loss < 0 && reg_irq === 1'b1) first_loss = offered;
      offered += 2;
    end
    idle(64);
    if (first_loss < 0 && reg_irq === 1'b1) first_loss = offered - 1;
    if (first_loss < 0) first_loss = offered;
    $display("FIGURE sustained_writes_per_1000_cycles %0d", first_loss * 1000 / 8192);

    // outcome of the run
    reg_rd(A_STATUS, status_word);
    reg_rd(A_DROP_FULL, dropped);
    reg_expect(A_CAPTURED, 32'(m_captured), '1, "sustained CNT_CAPTURED");
    if (first_loss == offered) begin
      if (status_word[0] || dropped != 0) fail("sustained: loss reported without reg_irq");
      save_check(0, ST_OK, "sustained save");
      restore_check(0, CHECK_NORMAL, ST_OK, "sustained restore");
      $display("sustained: no write lost, restore of %0d logged writes checked", log_q[0].size());
    end else begin
      if (!status_word[0] || dropped == 0) fail("sustained: reg_irq without STATUS.overflow and CNT_DROP_FULL");
      $display("sustained: first loss seen after %0d writes, %0d writes lost", first_loss, dropped);
      save_check(0, ST_OVERFLOW, "sustained save");
      restore_check(0, CHECK_NORMAL, ST_OVERFLOW, "sustained restore");
      clear_guest(0);
      write_run(0, 0, 64, 0, 2);
      restore_check(0, CHECK_NORMAL, ST_OK, "sustained restore after clear");
    end
  endtask

  // ==========================================================================
  // test: lossless
  // ==========================================================================
  // The sustained write sequence at a lower rate, spread by ceiling steps so
  // that the figure equals the rate. An ordered write goes two lanes away from
  // the register before it, which keeps two writes of a cycle apart.
  task automatic test_lossless();
    int     rate;
    int     count;
    int     next_register;
    int     ordered_count;
    int     lane;
    int     offset;
    longint offered;
    logic [31:0] status_word;
    logic [31:0] passes;

    if (!$value$plusargs("rate=%d", rate)) rate = LOSSLESS_RATE;
    if (rate < 1 || rate > 2000) fail($sformatf("lossless: rate %0d outside 1 to 2000", rate));
    reg_wr(A_IRQ_EN, 32'h1 << IRQ_OVERFLOW);
    next_register = 0;
    ordered_count = 0;
    lane = 0;
    offered = 0;

    for (int c = 0; c < 8192; c++) begin
      count = ((c + 1) * rate + 999) / 1000 - (c * rate + 999) / 1000;
      for (int k = 0; k < count; k++) begin
        if (offered % 64 == 63) begin
          lane = (lane + 2) % 4;
          offset = 64*(4 + ordered_count % 20) + 4*((ordered_count / 20) % 16) + lane;
          slot(lane, offset, 1 + ordered_count % 3, 0, $urandom());
          ordered_count++;
        end else begin
          lane = next_register % 4;
          slot(lane, next_register, 0, 0, $urandom());
          next_register = (next_register + 1) % 256;
        end
        offered++;
      end
      commit();
      if (reg_irq === 1'b1) fail($sformatf("lossless: reg_irq after %0d writes at %0d per 1000 cycles", offered, rate));
    end
    idle(64);
    if (reg_irq === 1'b1) fail($sformatf("lossless: reg_irq after the last of %0d writes", offered));

    // nothing lost
    reg_rd(A_STATUS, status_word);
    if (status_word[0]) fail("lossless: STATUS.overflow of guest 0 set");
    reg_expect(A_DROP_FULL, 0, '1, "lossless CNT_DROP_FULL");
    if (m_captured != offered) fail($sformatf("lossless: %0d writes logged of %0d offered", m_captured, offered));
    reg_expect(A_CAPTURED, 32'(m_captured), '1, "lossless CNT_CAPTURED");
    reg_rd(A_PASSES, passes);
    save_check(0, ST_OK, "lossless save");
    restore_check(0, CHECK_NORMAL, ST_OK, "lossless restore");
    $display("lossless: %0d writes at %0d per 1000 cycles, %0d passes, restore of %0d logged writes checked",
             offered, rate, passes, log_q[0].size());
    $display("FIGURE sustained_lossless_writes_per_1000_cycles %0d", offered * 1000 / 8192);
  endtask

  // ==========================================================================
  // test: burst
  // ==========================================================================
  task automatic test_burst();
    int     next_register;
    int     ordered_count;
    int     offset;
    longint offered;
    longint first_loss;
    logic [31:0] status_word;

    reg_wr(A_IRQ_EN, 32'h1 << IRQ_OVERFLOW);

    // half-full rings of guest 1
    write_run(1, 0, 512, 0, 4);
    idle(400);
    for (int l = 0; l < 4; l++) check_fill(1, l, 128, "burst start");

    next_register = 0;
    ordered_count = 0;
    offered = 0;
    first_loss = -1;
    for (int c = 0; c < 64; c++) begin
      for (int i = 0; i < 4; i++) begin
        if (c % 16 == 15 && i == ordered_count % 4) begin
          offset = 512 + 64*(ordered_count % 8) + 4*(ordered_count / 8) + i;
          slot(i, offset, 1 + ordered_count % 3, 1, $urandom());
          ordered_count++;
        end else begin
          slot(i, next_register + i, 0, 1, $urandom());
        end
      end
      next_register = (next_register + 4) % 256;
      commit();
      if (first_loss < 0 && reg_irq === 1'b1) first_loss = offered;
      offered += 4;
    end
    for (int c = 0; c < 64; c++) begin
      commit();
      if (first_loss < 0 && reg_irq === 1'b1) first_loss = offered - 1;
    end
    if (first_loss < 0) first_loss = offered;
    $display("FIGURE burst_writes_per_1000_cycles %0d", first_loss * 1000 / 64);

    reg_rd(A_STATUS, status_word);
    if (first_loss == offered) begin
      if (status_word[4]) fail("burst: STATUS.overflow without reg_irq");
      reg_expect(A_DROP_FULL, 0, '1, "burst CNT_DROP_FULL");
      restore_check(1, CHECK_NORMAL, ST_OK, "burst restore");
    end else begin
      if (!status_word[4]) fail("burst: reg_irq without STATUS.overflow");
      restore_check(1, CHECK_NORMAL, ST_OVERFLOW, "burst restore");
      clear_guest(1);
    end
    reg_expect(A_CAPTURED, 32'(m_captured), '1, "burst CNT_CAPTURED");

    // other guests keep working
    write_run(2, 100, 40, 0, 3);
    restore_check(2, CHECK_NORMAL, ST_OK, "burst restore of guest 2");
  endtask

  // ==========================================================================
  // test: restore_full
  // ==========================================================================
  task automatic test_restore_full();
    int removed;
    reg_wr(A_CONTROL, 32'h1);

    // 512 live registers, each rewritten once
    write_run(2, 0, 512, 0, 4);
    write_run(2, 0, 512, 0, 4);
    idle(16);
    for (int l = 0; l < 4; l++) check_fill(2, l, 256, "restore_full before the pass");
    removed = count_removable(2);
    compact_now(2, "restore_full first pass");
    reg_expect(A_DISCARDED, removed, '1, "restore_full CNT_DISCARDED");
    for (int l = 0; l < 4; l++) check_fill(2, l, 128, "restore_full after the pass");

    // second half, then a pass over the whole guest
    write_run(2, 512, 512, 0, 4);
    idle(16);
    compact_now(2, "restore_full second pass");
    reg_expect(A_DISCARDED, removed, '1, "restore_full CNT_DISCARDED after the second pass");
    for (int l = 0; l < 4; l++) check_fill(2, l, 256, "restore_full full guest");
    idle(16);

    restore_check(2, CHECK_STRICT, ST_OK, "restore_full");
    if (stream_q.size() != 1024) fail($sformatf("restore_full: %0d entries replayed", stream_q.size()));
    $display("restore_full: %0d beats, %0d headers", stream_beats, stream_headers);
    if (stream_headers > 1024/8 + 2) fail($sformatf("restore_full: %0d headers for 1024 consecutive entries", stream_headers));
    $display("FIGURE restore_cycles %0d", last_restore_cycles);
    $display("FIGURE first_beat_cycles %0d", last_first_beat);
    if (last_first_beat > FIRST_BEAT_LIMIT) fail($sformatf("restore_full: first beat after %0d cycles", last_first_beat));

    // the log is unchanged by a restore
    save_check(2, ST_OK, "restore_full save");
    restore_check(2, CHECK_STRICT, ST_OK, "restore_full second restore");
  endtask

  // ==========================================================================
  // test: first_beat
  // ==========================================================================
  task automatic test_first_beat();
    reg_wr(A_CONTROL, 32'h1);

    // first stamp holds one entry
    write_one(3, 16'h010, 0, $urandom());
    write_run(3, 16'h020, 64, 0, 4);
    write_run(3, 16'h020, 16, 0, 4);
    idle(16);
    restore_check(3, CHECK_NORMAL, ST_OK, "first_beat");
    $display("FIGURE first_beat_cycles %0d", last_first_beat);
    if (last_first_beat > FIRST_BEAT_LIMIT) fail($sformatf("first_beat: first beat after %0d cycles", last_first_beat));
    $display("first_beat: restore of %0d entries in %0d cycles", stream_q.size(), last_restore_cycles);

    // empty guest
    restore_check(1, CHECK_NORMAL, ST_OK, "empty guest");
    if (stream_beats != 1 || beats[0].data != {4{FILLER}}) fail("empty guest: not one beat of four fillers");
    $display("first_beat: empty guest, first beat after %0d cycles", last_first_beat);

    // a decoder that stalls the first beat
    ready_pct = 0;
    fork
      begin
        restore_check(3, CHECK_NORMAL, ST_OK, "first_beat with rpl_ready low");
      end
      begin
        idle(20);
        ready_pct = 60;
      end
    join
    ready_pct = 100;
  endtask

  // ==========================================================================
  // test: compaction
  // ==========================================================================
  task automatic test_compaction();
    int          removed;
    int          limit;
    int          order [$];
    logic [31:0] irq;
    logic [31:0] passes;

    // ordered writes clearing groups across lanes, one quiet pass
    reg_wr(A_CONTROL, 32'h1);
    write_run(0, 0, 128, 0, 4);
    write_one(0, 5, 2, $urandom());
    write_run(0, 0, 128, 0, 4);
    write_one(0, 70, 1, $urandom());
    slot(0, 8, 0, 0, $urandom());
    slot(1, 1, 0, 0, $urandom());
    slot(2, 2, 0, 0, $urandom());
    slot(3, 3, 3, 0, $urandom());
    commit();
    slot(0, 64, 0, 0, $urandom());
    slot(1, 9, 0, 0, $urandom());
    slot(2, 66, 2, 0, $urandom());
    slot(3, 67, 0, 0, $urandom());
    commit();
    write_run(0, 0, 128, 0, 2);
    write_run(0, WINDOW, 8, 0, 4);
    write_run(0, WINDOW, 8, 0, 4);
    write_run(0, 8, 24, 0, 4);
    idle(16);
    removed = count_removable(0);
    compact_now(0, "compaction ordered groups");
    reg_expect(A_DISCARDED, removed, '1, "compaction CNT_DISCARDED");
    reg_expect(A_IRQ, 32'h1 << IRQ_PASS_DONE, 32'h1F, "compaction IRQ_STATUS.pass_done");
    for (int l = 0; l < 4; l++) check_fill(0, l, lane_count(0, l, 1'b1), "compaction fill after the pass");
    restore_check(0, CHECK_STRICT, ST_OK, "compaction ordered groups");
    reg_wr(A_IRQ, 32'h1F);

    // passes started with every lane FIFO holding writes of the guest
    reg_wr(A_THRESHOLD, 32'd8);
    reg_wr(A_CONTROL, 32'h3);
    for (int round = 0; round < 20; round++) begin
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 4; i++) begin
          if ((c + round) % 5 == 4 && i == round % 4) begin
            slot(i, 64*((round / 4) % 4) + 4*$urandom_range(15) + i, $urandom_range(3, 1), 1, $urandom());
          end else begin
            slot(i, 4*$urandom_range(63) + i, 0, 1, $urandom());
          end
        end
        commit();
      end
      idle(24);
    end
    idle(300);
    restore_check(1, CHECK_NORMAL, ST_OK, "compaction with queued writes");
    reg_wr(A_CONTROL, 32'h1);
    reg_wr(A_THRESHOLD, FILL_RESET);
    idle(200);
    compact_now(1, "compaction final pass of guest 1");
    restore_check(1, CHECK_STRICT, ST_OK, "compaction with queued writes, compacted");

    // unaligned four-write bursts
    write_run(2, 2, 256, 0, 4);
    idle(16);
    restore_check(2, CHECK_NORMAL, ST_OK, "compaction unaligned bursts");
    $display("compaction: unaligned bursts, %0d headers, %0d beats, %0d cycles", stream_headers, stream_beats, last_restore_cycles);
    if (stream_headers > 256/8 + 2) fail($sformatf("unaligned bursts: %0d headers for 256 consecutive entries", stream_headers));
    if (stream_beats > (256 + stream_headers + 3) / 4 + 1) fail($sformatf("unaligned bursts: %0d beats", stream_beats));

    // one write a cycle
    write_run(3, 0, 256, 0, 1);
    idle(16);
    restore_check(3, CHECK_NORMAL, ST_OK, "compaction single writes");
    $display("compaction: single writes, %0d headers, %0d beats, %0d cycles", stream_headers, stream_beats, last_restore_cycles);
    if (stream_headers > 256/8 + 2) fail($sformatf("single writes: %0d headers for 256 consecutive entries", stream_headers));
    limit = FIRST_BEAT_LIMIT + stream_beats + 8;
    if (last_restore_cycles > limit) fail($sformatf("single writes: restore took %0d cycles, limit %0d", last_restore_cycles, limit));

    // rewritten and compacted, shared stamps stay shared
    write_run(3, 0, 256, 0, 1);
    idle(16);
    compact_now(3, "compaction single writes pass");
    restore_check(3, CHECK_STRICT, ST_OK, "compaction single writes, compacted");
    limit = FIRST_BEAT_LIMIT + stream_beats + 8;
    if (last_restore_cycles > limit) fail($sformatf("single writes compacted: restore took %0d cycles, limit %0d", last_restore_cycles, limit));

    // auto_compact cleared during a pass: the pass completes
    clear_guest(0);
    clear_guest(1);
    clear_guest(3);
    write_run(2, 2, 256, 0, 4);
    idle(8);
    reg_rd(A_PASSES, irq);
    reg_wr(A_THRESHOLD, 32'd100);
    reg_wr(A_CONTROL, 32'h3);
    reg_wr(A_CONTROL, 32'h1);
    wait_passes(irq + 1, "compaction pass after auto_compact cleared");
    reg_wr(A_THRESHOLD, FILL_RESET);
    restore_check(2, CHECK_STRICT, ST_OK, "compaction guest 2 after its pass");

    // round robin: a pass of 3 with a command for 2 waiting, a lone pass of
    // 0, then 1 and 3 wanted at once, so 1 must come first
    write_run(3, 0, 256, 0, 4);
    write_run(3, 0, 256, 0, 4);
    reg_rd(A_PASSES, irq);
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    reg_wr(A_COMMAND, 32'h2 | (2 << 4));
    watch_passes(irq + 2, order, passes, "compaction passes of guests 3 and 2");
    if (order.size() != 2 || order[0] != 3 || order[1] != 2) fail("compaction: passes of guests 3 and 2 not in command order");
    if (passes != irq + 2) fail($sformatf("compaction: %0d passes for two commands", passes - irq));
    write_run(0, 0, 64, 0, 4);
    compact_now(0, "compaction lone pass of guest 0");
    write_run(1, 0, 256, 0, 4);
    write_run(1, 0, 256, 0, 4);
    write_run(3, 0, 256, 0, 4);
    idle(16);
    reg_rd(A_PASSES, irq);
    reg_wr(A_CONTROL, 32'h3);
    watch_passes(irq + 2, order, passes, "compaction passes of guests 1 and 3");
    reg_wr(A_CONTROL, 32'h1);
    if (order.size() != 2 || order[0] != 1 || order[1] != 3) begin
      fail($sformatf("compaction: after a pass of guest 0, guests 1 and 3 compacted in the order %p", order));
    end

    // every ring is below THRESHOLD after its pass, so no pass follows
    if (passes != irq + 2) fail($sformatf("compaction: %0d passes where two guests reached THRESHOLD once", passes - irq));
    restore_check(1, CHECK_STRICT, ST_OK, "compaction guest 1 after round robin");
    restore_check(3, CHECK_STRICT, ST_OK, "compaction guest 3 after round robin");
  endtask

  // Polls STATUS until CNT_PASSES reaches the target and no pass runs, and
  // lists the guests in the order their compacting bits were seen.
  task automatic watch_passes(input logic [31:0] target, ref int order [$], output logic [31:0] passes,
                              input string what);
    logic [31:0] value;
    bit          listed [4];
    int          n;
    order.delete();
    for (int g = 0; g < 4; g++) listed[g] = 1'b0;
    n = 0;
    forever begin
      reg_rd(A_STATUS, value);
      for (int g = 0; g < 4; g++) begin
        if (value[4*g + 2] && !listed[g]) begin
          listed[g] = 1'b1;
          order.push_back(g);
        end
      end
      if ((value & 32'h4444) == 0) begin
        reg_rd(A_PASSES, passes);
        if (passes >= target) break;
      end
      n++;
      if (n > 300) fail($sformatf("%s: passes never ended", what));
    end
  endtask

  // ==========================================================================
  // test: overflow
  // ==========================================================================
  task automatic test_overflow();
    bit irq_line;
    int status;
    reg_wr(A_IRQ_EN, 32'h1 << IRQ_OVERFLOW);

    // lane 0 of guest 1 filled with ordered entries, no pass in the way
    reg_wr(A_CONTROL, 32'h1);
    for (int k = 0; k < 256; k++) begin
      slot(0, 4*k, 1 + k % 3, 1, $urandom());
      commit();
    end
    idle(40);
    check_fill(1, 0, 256, "overflow full ring");
    reg_expect(A_STATUS, 0, 32'h11, "overflow STATUS before the lost write");
    reg_expect(A_DROP_FULL, 0, '1, "overflow CNT_DROP_FULL before");
    if (reg_irq !== 1'b0) fail("overflow: reg_irq before the lost write");

    // the lost write is sampled at the edge before a restore request
    slot(0, 16'h100, 2, 1, $urandom());
    commit();
    fork
      ctx_run(1'b1, 1, 1'b0, status);
      commit();
    join
    restore_result(1, CHECK_NORMAL, ST_OVERFLOW, "overflow restore behind the lost write", status);
    idle(20);
    reg_expect(A_STATUS, 32'h10, 32'h11, "overflow STATUS.overflow");
    reg_expect(A_DROP_FULL, 1, '1, "overflow CNT_DROP_FULL");
    reg_expect(A_IRQ, (32'h1 << IRQ_OVERFLOW) | (32'h1 << IRQ_REFUSED), 32'h17, "overflow IRQ_STATUS");
    reg_expect(A_CAPTURED, 32'(m_captured), '1, "overflow CNT_CAPTURED");
    check_fill(1, 0, 256, "overflow ring kept");
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("overflow: reg_irq low with IRQ_STATUS.overflow enabled");
    for (int k = 0; k < 3; k++) write_one(1, 4*k, 0, $urandom());
    idle(20);
    reg_expect(A_DROP_FULL, 4, '1, "overflow CNT_DROP_FULL after three more");

    // other guests unaffected
    write_run(2, 0, 40, 0, 4);
    restore_check(2, CHECK_NORMAL, ST_OK, "overflow guest 2");

    // refused without a beat
    save_check(1, ST_OVERFLOW, "overflow save");
    restore_check(1, CHECK_NORMAL, ST_OVERFLOW, "overflow restore");
    reg_expect(A_IRQ, (32'h1 << IRQ_OVERFLOW) | (32'h1 << IRQ_REFUSED), 32'h17, "overflow IRQ_STATUS.refused");
    reg_wr(A_IRQ, 32'h1 << IRQ_OVERFLOW);
    reg_expect(A_IRQ, 32'h1 << IRQ_REFUSED, 32'h17, "overflow W1C");
    repeat (5) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("overflow: reg_irq high after W1C");
    reg_wr(A_IRQ, 32'h1F);

    // clear restores service
    clear_guest(1);
    reg_expect(A_STATUS, 0, 32'hFFFF, "overflow STATUS after clear");
    check_fill(1, 0, 0, "overflow fill after clear");
    restore_check(1, CHECK_NORMAL, ST_OK, "overflow restore after clear");
    if (stream_beats != 1 || stream_q.size() != 0) fail("overflow: cleared guest did not replay an empty log");
    write_run(1, 0, 64, 0, 4);
    write_one(1, 8, 3, $urandom());
    write_run(1, 0, 32, 0, 4);
    restore_check(1, CHECK_NORMAL, ST_OK, "overflow restore of new writes");
    save_check(1, ST_OK, "overflow save after clear");
    reg_field(A_IRQ, IRQ_OVERFLOW, irq_line);
    if (irq_line) fail("overflow: IRQ_STATUS.overflow set again");
  endtask

  // ==========================================================================
  // test: ecc
  // ==========================================================================
  task automatic test_ecc();
    int          index;
    int          removed;
    logic [31:0] bad_data;
    logic [31:0] passes;

    reg_wr(A_CONTROL, 32'h1);

    // single error met by a restore
    write_run(0, 0, 16, 0, 4);
    reg_wr(A_INJECT, 32'h1);
    reg_expect(A_INJECT, 32'h1, 32'h10F, "ecc single armed");
    write_one(0, 16, 0, $urandom());
    reg_expect(A_INJECT, 0, 32'h10F, "ecc single mask cleared by its write");
    write_run(0, 17, 15, 0, 4);
    restore_check(0, CHECK_NORMAL, ST_OK, "ecc single in a restore");
    reg_expect(A_ECC_CORR, 1, '1, "ecc single CNT_ECC_CORRECTED");
    reg_expect(A_ECC_FATAL, 0, '1, "ecc single CNT_ECC_FATAL");
    reg_expect(A_IRQ, 32'h1 << IRQ_CORRECTED, 32'h1F, "ecc single IRQ_STATUS.corrected");
    restore_check(0, CHECK_NORMAL, ST_OK, "ecc single, second restore");
    reg_expect(A_ECC_CORR, 2, '1, "ecc single corrected on every read");
    reg_wr(A_IRQ, 32'h1F);
    reg_wr(A_ECC_CORR, 0);

    // single errors in every lane met by a pass, written back corrected
    write_run(1, 0, 16, 0, 4);
    reg_wr(A_INJECT, 32'hF);
    write_run(1, 16, 4, 0, 4);
    reg_expect(A_INJECT, 0, 32'h10F, "ecc four lanes mask cleared");
    write_run(1, 0, 16, 0, 4);
    removed = count_removable(1);
    compact_now(1, "ecc single in a pass");
    reg_expect(A_ECC_CORR, 4, '1, "ecc pass CNT_ECC_CORRECTED");
    reg_expect(A_DISCARDED, removed, '1, "ecc pass CNT_DISCARDED");
    restore_check(1, CHECK_STRICT, ST_OK, "ecc single after a pass");
    reg_expect(A_ECC_CORR, 4, '1, "ecc entries written back corrected");
    reg_wr(A_IRQ, 32'h1F);

    // double error met by a restore
    write_run(2, 0, 32, 0, 4);
    reg_wr(A_INJECT, 32'h104);
    reg_expect(A_INJECT, 32'h104, 32'h10F, "ecc double armed");
    bad_data = $urandom();
    write_one(2, 34, 0, bad_data);
    write_run(2, 36, 28, 0, 4);
    index = log_index(2, 34, bad_data);
    restore_check(2, CHECK_PREFIX, ST_ERROR, "ecc double in a restore", index);
    $display("ecc: double error at log entry %0d, %0d entries sent before it", index, stream_q.size());
    reg_expect(A_STATUS, 32'h1 << 9, 32'hFFFF, "ecc double STATUS.invalid");
    reg_expect(A_IRQ, 32'h1 << IRQ_UNCORRECTABLE, 32'h1F, "ecc double IRQ_STATUS.uncorrectable");
    reg_expect(A_ECC_FATAL, 1, '1, "ecc double CNT_ECC_FATAL");
    save_check(2, ST_ERROR, "ecc double save");
    restore_check(2, CHECK_NORMAL, ST_ERROR, "ecc double second restore");
    reg_expect(A_IRQ, (32'h1 << IRQ_UNCORRECTABLE) | (32'h1 << IRQ_REFUSED), 32'h1F, "ecc double IRQ_STATUS.refused");

    // compact ignored while invalid
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (2 << 4));
    idle(100);
    reg_expect(A_PASSES, passes, '1, "ecc compact of an invalid guest");
    clear_guest(2);
    reg_expect(A_STATUS, 0, 32'hFFFF, "ecc STATUS after clear");
    restore_check(2, CHECK_NORMAL, ST_OK, "ecc restore after clear");
    write_run(2, 0, 20, 0, 4);
    restore_check(2, CHECK_NORMAL, ST_OK, "ecc new writes after clear");
    reg_wr(A_IRQ, 32'h1F);

    // double error met by a pass
    write_run(3, 0, 64, 0, 4);
    reg_wr(A_INJECT, 32'h102);
    write_run(3, 64, 4, 0, 4);
    write_run(3, 0, 64, 0, 4);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    idle(400);
    reg_expect(A_STATUS, 32'h1 << 13, 32'hFFFF, "ecc pass STATUS.invalid, pass stopped");
    reg_expect(A_PASSES, passes, '1, "ecc pass CNT_PASSES");
    reg_expect(A_IRQ, 32'h1 << IRQ_UNCORRECTABLE, 32'h1F, "ecc pass IRQ_STATUS.uncorrectable");
    reg_expect(A_ECC_FATAL, 2, '1, "ecc pass CNT_ECC_FATAL");
    restore_check(3, CHECK_NORMAL, ST_ERROR, "ecc pass restore refused");
    reg_expect(A_IRQ, (32'h1 << IRQ_UNCORRECTABLE) | (32'h1 << IRQ_REFUSED), 32'h1F, "ecc pass IRQ_STATUS.refused");
    clear_guest(3);
    reg_expect(A_STATUS, 0, 32'hFFFF, "ecc pass STATUS after clear");
    write_run(3, 0, 24, 0, 4);
    restore_check(3, CHECK_NORMAL, ST_OK, "ecc pass new writes after clear");

    // restore waiting for a pass that meets a double error
    reg_wr(A_IRQ, 32'h1F);
    reg_wr(A_INJECT, 32'h108);
    write_run(3, 64, 4, 0, 4);
    write_run(3, 128, 512, 0, 4);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    reg_expect(A_STATUS, 32'h1 << 14, 32'hF000, "ecc restore behind a pass: compacting");
    restore_check(3, CHECK_NORMAL, ST_ERROR, "ecc restore behind a pass that meets a double error");
    reg_expect(A_STATUS, 32'h1 << 13, 32'hF000, "ecc restore behind a pass: invalid, pass stopped");
    reg_expect(A_PASSES, passes, '1, "ecc restore behind a pass: CNT_PASSES");
    reg_expect(A_IRQ, (32'h1 << IRQ_UNCORRECTABLE) | (32'h1 << IRQ_REFUSED), 32'h1F, "ecc restore behind a pass: IRQ_STATUS");
    clear_guest(3);
    write_run(3, 0, 24, 0, 4);
    restore_check(3, CHECK_NORMAL, ST_OK, "ecc restore behind a pass: new writes after clear");

    // other guests untouched
    restore_check(0, CHECK_NORMAL, ST_OK, "ecc guest 0 at the end");
    restore_check(1, CHECK_STRICT, ST_OK, "ecc guest 1 at the end");

    // upsets in the SRAM array
    for (int lane = 0; lane < 4; lane++) ecc_sweep(lane, lane);
    ecc_double(1, 0, 7, 30, 1'b0);
    ecc_double(2, 1, 35, 60, 1'b0);
    ecc_double(3, 2, 57, 62, 1'b0);
    ecc_double(0, 3, 55, 63, 1'b0);
    ecc_double(2, 1, 47, 56, 1'b1);
  endtask

  function automatic logic [63:0] stored_key(input entry_t e);
    logic [63:0] word;
    word = '0;
    word[31:0] = e.data;
    word[41:32] = 10'(e.offset / 4);
    word[55:54] = 2'(e.cls);
    return word;
  endfunction

  // Inverts bits of the SRAM word that holds the newest entry at an offset.
  // Call it only while no capture, pass or restore of the guest runs, so
  // that the word is at rest.
  task automatic upset(input int guest, input int offset, input logic [63:0] flip, input string what);
    int index;
    int hits;
    index = newest_index(guest, offset);
    if (index < 0) fail($sformatf("%s: guest %0d has no entry at offset 0x%03x", what, guest, offset));
    fakeram_upset::select = WORD_KEY;
    fakeram_upset::match = stored_key(log_q[guest][index]);
    fakeram_upset::flip = flip;
    hits = fakeram_upset::hits;
    fakeram_upset::strikes++;
    #0.001;
    hits = fakeram_upset::hits - hits;
    if (hits != 1) fail($sformatf("%s: %0d SRAM words hold %s, expected one", what, hits, entry_text(log_q[guest][index])));
  endtask

  // One write a cycle at descending offsets. A stamp moved by one then
  // changes the stream order too, since entries of one stamp go by
  // ascending offset.
  task automatic write_down(input int guest, input int count);
    for (int offset = count - 1; offset >= 0; offset--) begin
      slot(offset % 4, offset, 0, guest, $urandom());
      commit();
    end
    commit();
    commit();
  endtask

  // every bit of the word once in one lane, bit b at offset 4b + lane
  task automatic ecc_sweep(input int guest, input int lane);
    string what;
    what = $sformatf("ecc sweep of lane %0d", lane);
    clear_guest(guest);
    reg_wr(A_IRQ, 32'h1F);
    reg_wr(A_ECC_CORR, 0);
    reg_wr(A_ECC_FATAL, 0);
    reg_wr(A_DISCARDED, 0);
    write_down(guest, 256);
    idle(16);
    for (int b = 0; b < 64; b++) upset(guest, 4*b + lane, 64'h1 << b, what);

    // restore, then pass, then restore
    restore_check(guest, CHECK_STRICT, ST_OK, {what, ", restore"});
    reg_expect(A_ECC_CORR, 64, '1, {what, ", CNT_ECC_CORRECTED after the restore"});
    compact_now(guest, {what, ", pass"});
    reg_expect(A_ECC_CORR, 128, '1, {what, ", CNT_ECC_CORRECTED after the pass"});
    reg_expect(A_DISCARDED, 0, '1, {what, ", CNT_DISCARDED"});
    restore_check(guest, CHECK_STRICT, ST_OK, {what, ", restore after the pass"});
    reg_expect(A_ECC_CORR, 128, '1, {what, ", words written back corrected"});

    reg_expect(A_ECC_FATAL, 0, '1, {what, ", CNT_ECC_FATAL"});
    reg_expect(A_STATUS, 0, 32'hF << 4*guest, {what, ", STATUS"});
    reg_expect(A_IRQ, (32'h1 << IRQ_CORRECTED) | (32'h1 << IRQ_PASS_DONE), 32'h1F, {what, ", IRQ_STATUS"});
    check_fill(guest, lane, 64, {what, ", FILL"});
  endtask

  // two bits of one word in a lane, met by a restore or by a pass
  task automatic ecc_double(input int guest, input int lane, input int first_bit, input int second_bit,
                            input bit by_pass);
    string       what;
    int          index;
    int          n;
    bit          invalid;
    logic [31:0] passes;
    logic [31:0] irq;

    what = $sformatf("ecc double, bits %0d and %0d in lane %0d%s", first_bit, second_bit, lane,
                     by_pass ? " met by a pass" : "");
    clear_guest(guest);
    reg_wr(A_IRQ, 32'h1F);
    reg_wr(A_ECC_CORR, 0);
    reg_wr(A_ECC_FATAL, 0);
    write_run(guest, 0, 32, 0, 4);
    idle(16);
    upset(guest, 12 + lane, (64'h1 << first_bit) | (64'h1 << second_bit), what);

    if (by_pass) begin
      reg_rd(A_PASSES, passes);
      reg_wr(A_COMMAND, 32'h2 | (guest << 4));
      n = 0;
      forever begin
        reg_field(A_STATUS, 4*guest + 1, invalid);
        if (invalid) break;
        n++;
        if (n > 50) fail($sformatf("%s: STATUS.invalid never set", what));
      end
      reg_expect(A_PASSES, passes, '1, {what, ", CNT_PASSES"});
      restore_check(guest, CHECK_NORMAL, ST_ERROR, {what, ", restore refused"});
      irq = (32'h1 << IRQ_UNCORRECTABLE) | (32'h1 << IRQ_REFUSED);
    end else begin
      index = newest_index(guest, 12 + lane);
      restore_check(guest, CHECK_PREFIX, ST_ERROR, what, index);
      irq = 32'h1 << IRQ_UNCORRECTABLE;
    end

    reg_expect(A_STATUS, 32'h2 << 4*guest, 32'hF << 4*guest, {what, ", STATUS.invalid alone"});
    reg_expect(A_IRQ, irq, 32'h1F, {what, ", IRQ_STATUS"});
    reg_expect(A_ECC_FATAL, 1, '1, {what, ", CNT_ECC_FATAL"});
    reg_expect(A_ECC_CORR, 0, '1, {what, ", CNT_ECC_CORRECTED"});
    save_check(guest, ST_ERROR, {what, ", save"});
    clear_guest(guest);
    reg_expect(A_STATUS, 0, 32'hF << 4*guest, {what, ", STATUS after the clear"});
  endtask

  // ==========================================================================
  // test: regport
  // ==========================================================================
  task automatic sweep_core_reset(input bit write);
    logic [31:0] value;
    bit          done;
    realtime     fall_time;
    realtime     rise_time;
    realtime     ack_time;
    for (int k = 0; k < 40; k++) begin
      if (!write) reg_wr(A_THRESHOLD, 32'h55);
      idle(4);
      fall_time = 0;
      rise_time = 0;
      fork
        begin
          reg_access(write, A_THRESHOLD, 32'h66, value, done);
          ack_time = reg_ack_time;
        end
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge clk);
          #(period_ns * 0.3);
          fall_time = $realtime;
          rst_n = 1'b0;
          repeat (4) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          rise_time = $realtime;
        end
      join
      if (!done) fail("core reset: register access abandoned");
      if (write) reg_rd(A_THRESHOLD, value);
      if (value == FILL_RESET) begin
        if (!write && ack_time < rise_time) fail($sformatf("core reset at cycle %0d of a read: reset data acknowledged during the reset", k));
      end else if (value == (write ? 32'h66 : 32'h55)) begin
        if (write && ack_time < rise_time) fail($sformatf("core reset at cycle %0d of a write: write acknowledged in reset kept its effect", k));
      end else begin
        fail($sformatf("core reset at cycle %0d of a %s: THRESHOLD reads 0x%08x", k, write ? "write" : "read", value));
      end
      idle(4);
    end
  endtask

  task automatic test_regport();
    logic [15:0] unlisted [8];
    unlisted = '{16'h0080, 16'h0084, 16'h00FC, 16'h0100, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};

    // reset values
    reg_expect(A_ID, ID_VALUE, '1, "ID");
    reg_expect(A_CONTROL, 32'h3, '1, "CONTROL reset");
    reg_expect(A_THRESHOLD, FILL_RESET, '1, "THRESHOLD reset");
    reg_expect(A_COMMAND, 0, '1, "COMMAND reads 0");
    reg_expect(A_STATUS, 0, '1, "STATUS reset");
    reg_expect(A_IRQ, 0, '1, "IRQ_STATUS reset");
    reg_expect(A_IRQ_EN, 0, '1, "IRQ_ENABLE reset");
    reg_expect(A_INJECT, 0, '1, "ECC_INJECT reset");
    for (int a = 16'h20; a < 16'h60; a += 4) reg_expect(16'(a), 0, '1, "FILL reset");
    for (int a = 16'h60; a < 16'h80; a += 4) reg_expect(16'(a), 0, '1, "counter reset");
    if (reg_irq !== 1'b0) fail("reg_irq high after reset");

    // access types
    reg_wr(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, '1, "ID is read only");
    reg_wr(A_CONTROL, 32'h0);
    reg_expect(A_CONTROL, 32'h0, '1, "CONTROL written 0");
    reg_wr(A_CONTROL, 32'hFFFF_FFFF);
    reg_expect(A_CONTROL, 32'h3, '1, "CONTROL written all ones");
    reg_wr(A_THRESHOLD, 32'h100);
    reg_expect(A_THRESHOLD, 32'h100, '1, "THRESHOLD 256");
    reg_wr(A_THRESHOLD, 32'hFFFF_FE05);
    reg_expect(A_THRESHOLD, 32'h005, '1, "THRESHOLD field");
    reg_wr(A_THRESHOLD, FILL_RESET);
    reg_wr(A_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_EN, 32'h1F, '1, "IRQ_ENABLE all ones");
    reg_wr(A_IRQ_EN, 32'h0);
    reg_wr(A_INJECT, 32'hFFFF_FFFF);
    reg_expect(A_INJECT, 32'h10F, '1, "ECC_INJECT all ones");
    reg_wr(A_INJECT, 32'h0);
    reg_expect(A_INJECT, 32'h0, '1, "ECC_INJECT disarmed");
    reg_wr(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 0, '1, "STATUS is read only");
    reg_wr(A_FILL, 32'hFFFF_FFFF);
    reg_expect(A_FILL, 0, '1, "FILL is read only");
    reg_wr(A_IRQ, 32'hFFFF_FFFF);
    reg_expect(A_IRQ, 0, '1, "IRQ_STATUS write of ones when clear");

    // byte address bits 1:0 ignored
    reg_expect(16'h0003, ID_VALUE, '1, "ID at 0x0003");
    reg_expect(16'h0006, 32'h3, '1, "CONTROL at 0x0006");

    // unlisted addresses
    foreach (unlisted[i]) begin
      reg_wr(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, '1, "unlisted address");
    end
    reg_expect(A_CONTROL, 32'h3, '1, "CONTROL after unlisted writes");
    reg_expect(A_THRESHOLD, FILL_RESET, '1, "THRESHOLD after unlisted writes");
    reg_expect(A_IRQ_EN, 0, '1, "IRQ_ENABLE after unlisted writes");
    reg_expect(A_INJECT, 0, '1, "ECC_INJECT after unlisted writes");

    // capture counters
    reg_wr(A_CONTROL, 32'h1);
    write_run(0, 0, 12, 0, 4);
    slot(0, 4, 0, 1, $urandom(), 1'b1);
    slot(1, 5, 0, 1, $urandom(), 1'b1);
    slot(2, 7, 0, 1, $urandom());
    slot(3, 8, 0, 1, $urandom());
    commit();
    slot(2, 10, 0, 1, $urandom(), 1'b1);
    commit();
    idle(16);
    reg_expect(A_CAPTURED, 12, '1, "CNT_CAPTURED");
    reg_expect(A_DROP_RPL, 3, '1, "CNT_DROP_REPLAY");
    reg_expect(A_DROP_SLOT, 2, '1, "CNT_DROP_SLOT");
    for (int l = 0; l < 4; l++) check_fill(0, l, 3, "FILL of guest 0");
    check_fill(1, 0, 0, "FILL of guest 1");

    // capture disabled, drop counts go on
    reg_wr(A_CONTROL, 32'h0);
    write_run(1, 0, 8, 0, 4);
    slot(0, 4, 0, 1, $urandom(), 1'b1);
    slot(1, 6, 0, 1, $urandom());
    commit();
    idle(16);
    reg_expect(A_CAPTURED, 12, '1, "CNT_CAPTURED with capture disabled");
    reg_expect(A_DROP_RPL, 4, '1, "CNT_DROP_REPLAY with capture disabled");
    reg_expect(A_DROP_SLOT, 3, '1, "CNT_DROP_SLOT with capture disabled");
    check_fill(1, 0, 0, "FILL with capture disabled");
    restore_check(1, CHECK_NORMAL, ST_OK, "regport guest 1 with capture disabled");
    reg_wr(A_CONTROL, 32'h1);

    // pass_done, corrected, W1C and reg_irq
    write_run(0, 0, 12, 0, 4);
    compact_now(0, "regport pass");
    reg_expect(A_IRQ, 32'h1 << IRQ_PASS_DONE, '1, "IRQ_STATUS.pass_done");
    reg_expect(A_DISCARDED, 12, '1, "CNT_DISCARDED");
    repeat (5) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high with IRQ_ENABLE clear");
    reg_wr(A_IRQ_EN, 32'h1 << IRQ_PASS_DONE);
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("reg_irq low 4 cycles after IRQ_ENABLE was set");
    reg_wr(A_IRQ, 32'h0);
    reg_expect(A_IRQ, 32'h1 << IRQ_PASS_DONE, '1, "IRQ_STATUS after a write of zero");
    reg_wr(A_IRQ, 32'h1 << IRQ_PASS_DONE);
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high 4 cycles after W1C");
    reg_expect(A_IRQ, 0, '1, "IRQ_STATUS after W1C");
    reg_wr(A_INJECT, 32'h2);
    write_one(0, 13, 0, $urandom());
    reg_wr(A_IRQ_EN, 32'h1 << IRQ_CORRECTED);
    restore_check(0, CHECK_NORMAL, ST_OK, "regport restore over a single error");
    reg_expect(A_IRQ, 32'h1 << IRQ_CORRECTED, '1, "IRQ_STATUS.corrected");
    reg_expect(A_ECC_CORR, 1, '1, "CNT_ECC_CORRECTED");
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("reg_irq low with IRQ_STATUS.corrected enabled");
    reg_wr(A_IRQ_EN, 32'h0);
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high 4 cycles after IRQ_ENABLE was cleared");
    reg_wr(A_IRQ, 32'h1F);

    // counters cleared by a write of any value
    reg_expect(A_PASSES, 1, '1, "CNT_PASSES");
    for (int a = 16'h60; a < 16'h80; a += 4) begin
      reg_wr(16'(a), 32'hFFFF_FFFF);
      reg_expect(16'(a), 0, '1, "counter cleared by a write");
    end

    // core reset in each cycle of a read and of a write
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    reg_expect(A_ID, ID_VALUE, '1, "ID after the reset sweeps");
    write_run(0, 0, 16, 0, 4);
    restore_check(0, CHECK_NORMAL, ST_OK, "regport restore after the reset sweeps");
  endtask

  // ==========================================================================
  // test: resets
  // ==========================================================================
  task automatic random_control(input int cycles, input bit quiet_ops);
    int          op;
    int          guest;
    int          status;
    logic [31:0] value;
    bit          done;
    longint      stop;
    stop = edge_count + cycles;
    while (edge_count < stop) begin
      op = $urandom_range(99);
      guest = $urandom_range(3);
      if (op < 30) begin
        ready_pct = ($urandom_range(1) == 1) ? 100 : $urandom_range(90, 30);
        frozen[guest] = 1'b1;
        ctx_run(1'b1, guest, 1'b0, status);
        frozen[guest] = 1'b0;
        ready_pct = 100;
        if (status >= 0) restore_result(guest, CHECK_NORMAL, ST_OK, "random restore", status);
      end else if (op < 40) begin
        ctx_run(1'b0, guest, 1'b0, status);
        if (status >= 0 && status != ST_OK) fail($sformatf("random save of guest %0d: status %0d", guest, status));
      end else if (op < 55) begin
        reg_access(1'b0, 16'(A_FILL + 4*$urandom_range(15)), '0, value, done);
        if (done && value > 256) fail($sformatf("FILL reads %0d", value));
        reg_access(1'b0, A_ID, '0, value, done);
        if (done && value != ID_VALUE) fail("ID changed in random traffic");
        reg_access(1'b0, A_STATUS, '0, value, done);
        if (done && (value & 32'h3333) != 0) fail($sformatf("STATUS 0x%08x shows overflow or invalid", value));
      end else if (op < 62 && !quiet_ops) begin
        reg_wr(A_THRESHOLD, $urandom_range(200, 4));
      end else if (op < 67 && !quiet_ops) begin
        reg_wr(A_CONTROL, 32'h1 | ($urandom_range(1) << 1));
      end else if (op < 72 && !quiet_ops) begin
        reg_wr(A_COMMAND, 32'h2 | (guest << 4));
      end else if (op < 76 && !quiet_ops) begin
        frozen[guest] = 1'b1;
        idle_wait(3);
        clear_guest(guest);
        frozen[guest] = 1'b0;
      end else if (op < 82) begin
        reg_wr(A_IRQ_EN, $urandom_range(31));
        reg_wr(A_IRQ, $urandom_range(31));
      end else begin
        idle_wait($urandom_range(60, 1));
      end

      // a clear before any ring can fill
      for (int g = 0; g < 4; g++) begin
        for (int l = 0; l < 4; l++) begin
          if (lane_budget[g][l] > 150 && !quiet_ops) begin
            frozen[g] = 1'b1;
            idle_wait(3);
            clear_guest(g);
            frozen[g] = 1'b0;
          end
        end
      end
    end
  endtask

  task automatic idle_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic final_checks(input string what);
    for (int g = 0; g < 4; g++) restore_check(g, CHECK_NORMAL, ST_OK, what);
    reg_expect(A_CAPTURED, 32'(m_captured), '1, {what, " CNT_CAPTURED"});
    reg_expect(A_DROP_RPL, 32'(m_drop_replay), '1, {what, " CNT_DROP_REPLAY"});
    reg_expect(A_DROP_SLOT, 32'(m_drop_slot), '1, {what, " CNT_DROP_SLOT"});
    reg_expect(A_DROP_FULL, 0, '1, {what, " CNT_DROP_FULL"});
    reg_expect(A_STATUS, 0, 32'h3333, {what, " STATUS flags"});
    reg_expect(A_IRQ, 0, 32'h17, {what, " IRQ_STATUS"});
  endtask

  task automatic check_empty_after_core_reset(input string what);
    reg_expect(A_CONTROL, 32'h3, '1, {what, " CONTROL"});
    reg_expect(A_THRESHOLD, FILL_RESET, '1, {what, " THRESHOLD"});
    reg_expect(A_STATUS, 0, '1, {what, " STATUS"});
    reg_expect(A_IRQ, 0, '1, {what, " IRQ_STATUS"});
    reg_expect(A_IRQ_EN, 0, '1, {what, " IRQ_ENABLE"});
    reg_expect(A_CAPTURED, 0, '1, {what, " CNT_CAPTURED"});
    reg_expect(A_PASSES, 0, '1, {what, " CNT_PASSES"});
    for (int g = 0; g < 4; g++) begin
      check_fill(g, g, 0, {what, " FILL"});
      restore_check(g, CHECK_NORMAL, ST_OK, {what, " restore"});
      if (stream_q.size() != 0) fail($sformatf("%s: guest %0d replays entries after a core reset", what, g));
    end
  endtask

  task automatic test_resets();
    int          status;
    int          when;
    logic [31:0] value;
    bit          done;
    realtime     release_time;

    // core reset in the middle of a restore
    reg_wr(A_CONTROL, 32'h1);
    write_run(0, 0, 512, 0, 4);
    write_run(1, 0, 64, 0, 4);
    reg_wr(A_IRQ_EN, 32'h1 << IRQ_PASS_DONE);
    compact_now(1, "resets pass before reset");
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("resets: reg_irq not high before the core reset");
    ready_pct = 50;
    fork
      ctx_run(1'b1, 0, 1'b0, status);
      begin
        wait (beats.size() >= 20);
        #(period_ns * 0.4);
        rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #0.1;
        if (reg_irq !== 1'b0) fail("resets: reg_irq still high 4 reg_clk cycles into a core reset");
        #(period_ns * 0.5);
        rst_n = 1'b1;
      end
    join
    ready_pct = 100;
    if (status != -1) fail("resets: restore completed across a core reset");
    idle(8);
    check_empty_after_core_reset("core reset mid-restore");

    // writes at the first three edges after a release, restore at the third
    reg_wr(A_CONTROL, 32'h1);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    slot(0, 16'h010, 0, 2, 32'h1111_0001);
    commit();
    slot(0, 16'h014, 0, 2, 32'h1111_0002);
    commit();
    slot(0, 16'h018, 0, 2, 32'h1111_0003);
    commit();
    fork
      ctx_run(1'b1, 2, 1'b1, status);
      commit();
    join
    restore_result(2, CHECK_NORMAL, ST_OK, "restore at the third edge after a core reset", status);
    if (stream_q.size() != 0) fail("third edge: restore requested there replays entries");
    restore_check(2, CHECK_NORMAL, ST_OK, "restore after writes at the first three edges");
    if (stream_q.size() != 1 || stream_q[0].offset != 16'h018) fail("third edge: stream must hold only the write of the third edge");
    reg_expect(A_CAPTURED, 1, '1, "third edge CNT_CAPTURED");

    // a register access held over a core reset
    reg_wr(A_CONTROL, 32'h0);
    fork
      begin
        core_reset(6);
        release_time = $realtime;
      end
      begin
        repeat (2) @(posedge clk);
        reg_access(1'b0, A_CONTROL, 0, value, done);
      end
    join
    if (value != 32'h3) fail($sformatf("register read during a core reset returned 0x%08x", value));
    if (reg_ack_time < release_time) fail("register read acknowledged while the core was in reset");

    // port reset in each reg_clk cycle of a write, core traffic running
    write_run(1, 0, 200, 0, 4);
    for (int k = 0; k < 12; k++) begin
      reg_wr(A_THRESHOLD, FILL_RESET);
      fork
        reg_access(1'b1, A_THRESHOLD, 32'h44, value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge reg_clk);
          #(0.37 * k);
          reg_rst_n = 1'b0;
          repeat (4) @(posedge reg_clk);
          #1.1;
          reg_rst_n = 1'b1;
        end
        begin
          if (k == 6) begin
            ctx_run(1'b1, 1, 1'b0, status);
            restore_result(1, CHECK_NORMAL, ST_OK, "restore across a port reset", status);
          end
        end
      join
      reg_rd(A_THRESHOLD, value);
      if (value != FILL_RESET && value != 32'h44) fail($sformatf("port reset at cycle %0d of a write: THRESHOLD 0x%08x", k, value));
    end
    reg_wr(A_THRESHOLD, FILL_RESET);

    // a read in the first cycle after a port reset
    port_reset(4);
    reg_access(1'b0, A_ID, 0, value, done);
    if (!done || value != ID_VALUE) fail("read at the third reg_clk edge after a port reset");

    // minimum lengths from random traffic
    reg_wr(A_CONTROL, 32'h3);
    for (int round = 0; round < 3; round++) begin
      traffic_rate = $urandom_range(40, 10);
      traffic_on = 1'b1;
      control_done = 1'b0;
      fork
        traffic_loop();
        begin
          random_control($urandom_range(400, 60), 1'b1);
          control_done = 1'b1;
        end
      join_none
      when = $urandom_range(400, 60);
      idle_wait(when);
      if (round == 0) begin
        port_reset(4);
        idle_wait(40);
        traffic_on = 1'b0;
      end else begin
        traffic_on = 1'b0;
        fork
          core_reset(4);
          if (round == 2) port_reset(4);
        join
      end
      wait (control_done && traffic_stopped);
      idle(16);
      if (round == 0) begin
        final_checks("after a port reset");
      end else begin
        check_empty_after_core_reset(round == 1 ? "after a minimum core reset" : "after both resets");
      end
      write_run(round, 8, 40, 0, 3);
      restore_check(round, CHECK_NORMAL, ST_OK, "restore after the reset round");
      reg_wr(A_CONTROL, 32'h3);
    end
  endtask

  // ==========================================================================
  // test: review
  // ==========================================================================
  task automatic test_review();
    int          status;
    int          removed;
    int          quiet_latency;
    logic [31:0] passes;
    logic [31:0] value;

    reg_wr(A_CONTROL, 32'h1);

    // restore while the guest's writes are still queued
    write_one(0, 0, 0, 32'h1);
    write_run(0, 4, 60, 0, 4);
    for (int c = 0; c < 6; c++) begin
      for (int i = 0; i < 4; i++) slot(i, 64 + 4*c + i, (c == 3 && i == 1) ? 2 : 0, 0, $urandom());
      commit();
    end
    slot(0, 0, 0, 0, 32'h2);
    slot(1, 1, 3, 0, $urandom());
    slot(2, 2, 0, 0, $urandom());
    slot(3, 3, 0, 0, $urandom());
    commit();

    // the request edge carries a newer write, left for the next restore
    slot(0, 0, 0, 0, 32'h3);
    slot(1, 1, 2, 0, $urandom());
    commit();
    fork
      ctx_run(1'b1, 0, 1'b1, status);
      commit();
    join
    restore_result(0, CHECK_NORMAL, ST_OK, "restore with queued writes", status);
    value = '0;
    foreach (stream_q[i]) if (stream_q[i].offset == 0) value = stream_q[i].data;
    if (value != 32'h2) fail($sformatf("restore with queued writes: register 0 ends at 0x%08x, expected 2", value));
    restore_check(0, CHECK_NORMAL, ST_OK, "restore after the write of the request edge");
    value = '0;
    foreach (stream_q[i]) if (stream_q[i].offset == 0) value = stream_q[i].data;
    if (value != 32'h3) fail($sformatf("next restore: register 0 ends at 0x%08x, expected 3", value));

    // quiet first-beat latency for comparison
    restore_check(0, CHECK_NORMAL, ST_OK, "review quiet restore");
    quiet_latency = last_first_beat;

    // restore while another guest compacts
    write_run(1, 0, 512, 0, 4);
    write_run(1, 0, 512, 0, 4);
    idle(16);
    removed = count_removable(1);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (1 << 4));
    restore_check(0, CHECK_NORMAL, ST_OK, "restore while another guest compacts");
    if (last_first_beat > quiet_latency) fail($sformatf("first beat after %0d cycles during another guest's pass, %0d when quiet", last_first_beat, quiet_latency));
    wait_passes(passes + 1, "paused pass completes");
    reg_expect(A_DISCARDED, removed, '1, "paused pass CNT_DISCARDED");
    restore_check(1, CHECK_STRICT, ST_OK, "guest of the paused pass");
    restore_check(0, CHECK_NORMAL, ST_OK, "restored guest after the pass");

    // restore of the guest under compaction waits for the pass
    write_run(1, 0, 512, 0, 4);
    idle(16);
    reg_wr(A_COMMAND, 32'h2 | (1 << 4));
    restore_check(1, CHECK_STRICT, ST_OK, "restore of the guest under compaction");
    reg_expect(A_PASSES, passes + 2, '1, "pass done before that restore");

    // writes at edge r and while the restore waits stay out of its stream
    write_run(1, 0, 256, 0, 4);
    idle(16);
    reg_wr(A_COMMAND, 32'h2 | (1 << 4));
    slot(0, 16'h200, 0, 1, $urandom());
    slot(1, 16'h201, 2, 1, $urandom());
    commit();
    fork
      ctx_run(1'b1, 1, 1'b1, status);
      begin
        commit();
        write_run(1, 16'h210, 8, 0, 4);
      end
    join
    restore_result(1, CHECK_NORMAL, ST_OK, "restore waiting for a pass, writes from edge r on", status);
    restore_check(1, CHECK_NORMAL, ST_OK, "next restore holds the writes from edge r on");

    // capture for the guest under restore
    write_run(2, 0, 256, 0, 4);
    ready_pct = 50;
    req_seen = 1'b1;
    fork
      ctx_run(1'b1, 2, 1'b0, status);
      begin
        @(posedge clk);
        wait (req_seen);
        idle(6);
        write_run(2, 0, 8, 0, 4);
        write_one(2, 300, 1, $urandom());
      end
    join
    ready_pct = 100;
    restore_result(2, CHECK_NORMAL, ST_OK, "restore with capture of the same guest", status);
    if (log_q[2][log_q[2].size()-1].edge_number < r_edge) fail("capture under restore: writes not after the request");
    restore_check(2, CHECK_NORMAL, ST_OK, "next restore holds the writes made during the last");

    // double error in a pass
    write_run(3, 0, 64, 0, 4);
    reg_wr(A_INJECT, 32'h102);
    write_run(3, 64, 4, 0, 4);
    write_run(3, 0, 64, 0, 4);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (3 << 4));
    idle(300);
    reg_expect(A_STATUS, 32'h1 << 13, 32'hF000, "double error in a pass: invalid");
    reg_expect(A_PASSES, passes, '1, "double error in a pass: no pass_done");
    restore_check(3, CHECK_NORMAL, ST_ERROR, "double error in a pass: restore refused");
    clear_guest(3);
    restore_check(3, CHECK_NORMAL, ST_OK, "double error in a pass: after clear");
    write_run(3, 0, 40, 0, 4);
    restore_check(3, CHECK_NORMAL, ST_OK, "double error in a pass: new writes");

    // clears of a guest under compaction while it is written, the second
    // with saves of that guest back to back
    clear_under_pass(2, 2, 1'b0, "clear during a pass", 0, 0);
    for (int round = 0; round < 4; round++) begin
      write_run(2, 0, 256, 0, 4);
      clear_under_pass(2, 2, 1'b1, "clear during a pass with saves", 0, 2*round);
    end

    // clears of a guest whose lane 1 queue waits behind writes of a guest
    // under compaction while its lane 0 writes at once
    for (int round = 0; round < 3; round++) begin
      clear_guest(1);
      write_run(1, 16'h100, 384, 0, 4);
      clear_under_pass(2, 1, 1'b0, "clear behind a pass of another guest", 30 + 30*round, 0);
      restore_check(1, CHECK_NORMAL, ST_OK, "guest compacted during a clear of another");
    end

    // clear issued while a restore of the guest waits for its pass
    write_run(2, 0, 512, 0, 4);
    idle(16);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (2 << 4));
    fork
      ctx_run(1'b1, 2, 1'b0, status);
      begin
        wait (ctx_req === 1'b1);
        reg_wr(A_COMMAND, 32'h1 | (2 << 4));
      end
    join
    if (status != ST_OK) fail($sformatf("restore behind a pass and a clear: ctx_status %0d", status));
    void'(decode_stream());
    if (stream_beats != 1 || stream_q.size() != 0 || beats[0].data != {4{FILLER}}) begin
      fail($sformatf("restore behind a pass and a clear: %0d beats, %0d entries, expected the empty stream", stream_beats, stream_q.size()));
    end
    wait_cleared(2, "restore behind a pass and a clear");
    wipe_model(2);
    reg_expect(A_PASSES, passes + 1, '1, "restore behind a pass and a clear: the pass completed");
    for (int l = 0; l < 4; l++) check_fill(2, l, 0, "restore behind a pass and a clear: FILL");
    write_run(2, 8, 12, 0, 4);
    restore_check(2, CHECK_STRICT, ST_OK, "restore behind a pass and a clear: new writes");

    // Clear of guest 0 at the end of a pass of guest 1. A restore of guest 0
    // holds its last beat, which keeps the clear waiting while the pass
    // resumes, and the beat is taken one cycle later in each round.
    clear_guest(0);
    clear_guest(1);
    write_run(1, 16'h300, 64, 0, 4);
    for (int round = 0; round < 48; round++) begin
      write_run(1, 16'h340 + 4*round, 4, 0, 4);
      write_run(1, 16'h300, 4, 0, 4);
      write_run(0, 16'h100, 4, 0, 4);
      reg_rd(A_PASSES, passes);
      reg_wr(A_COMMAND, 32'h2 | (1 << 4));
      ready_pct = 0;
      fork
        ctx_run(1'b1, 0, 1'b0, status);
        begin
          wait (rpl_valid === 1'b1);
          reg_wr(A_COMMAND, 32'h1 | (0 << 4));
          idle_wait(round);
          ready_pct = 100;
        end
      join
      restore_result(0, CHECK_NORMAL, ST_OK, "restore holding a clear at the end of a pass", status);
      wait_passes(passes + 1, "clear at the end of another guest's pass");
      wait_cleared(0, "clear at the end of another guest's pass");
      wipe_model(0);
      for (int l = 0; l < 4; l++) begin
        check_fill(1, l, lane_count(1, l, 1'b1), "pass ending with a clear of another guest: FILL");
      end
    end
    restore_check(1, CHECK_STRICT, ST_OK, "guest of the passes that met clears");
    restore_check(0, CHECK_NORMAL, ST_OK, "guest cleared at the end of passes");
    if (stream_q.size() != 0) fail("guest cleared at the end of passes: entries replayed");
  endtask

  // Starts a pass of pass_guest while one write a cycle reaches guest, and
  // clears guest during the pass. Saves of guest, if asked, run back to back
  // from save_delay cycles after the clear until it is seen done.
  task automatic clear_under_pass(input int guest, input int pass_guest, input bit saves, input string what,
                                input int delay, input int save_delay);
    logic [31:0] passes;
    logic [31:0] both;
    int unsigned earliest;
    int unsigned latest;
    int          status;
    int          save_count;
    bit          cleared;

    feed_on = 1'b1;
    fork
      feed_guest(guest, pass_guest, 16'h600);
    join_none
    idle_wait(20);
    reg_rd(A_PASSES, passes);
    reg_wr(A_COMMAND, 32'h2 | (pass_guest << 4));

    idle_wait(delay);
    earliest = edge_count + 1;
    cleared = 1'b0;
    save_count = 0;
    both = (32'h4 << 4*pass_guest) | (32'h8 << 4*guest);
    fork
      begin
        reg_wr(A_COMMAND, 32'h1 | (guest << 4));
        if (pass_guest == guest) reg_expect(A_STATUS, both, both, {what, ": compacting and clearing"});
        wait_cleared(guest, what);
        latest = edge_count + 1;
        cleared = 1'b1;
        if (pass_guest == guest) reg_expect(A_PASSES, passes + 1, '1, {what, ": the clear waited for the pass"});
      end
      begin
        if (saves) idle_wait(save_delay);
        while (saves && !cleared) begin
          ctx_run(1'b0, guest, 1'b0, status);
          if (status != ST_OK) fail($sformatf("%s: save status %0d", what, status));
          if (ack_edge - r_edge > SAVE_LIMIT) fail($sformatf("%s: save took %0d cycles", what, ack_edge - r_edge));
          save_count++;
        end
      end
    join
    idle_wait(40);
    stop_feed();
    wait_passes(passes + 1, {what, ": the pass completed"});
    if (saves && save_count < 4) fail($sformatf("%s: only %0d saves", what, save_count));
    ctx_run(1'b1, guest, 1'b0, status);
    if (status != ST_OK) fail($sformatf("%s: restore status %0d", what, status));
    check_cut(guest, earliest, latest, what);
    $display("%s: %0d entries kept, %0d saves", what, stream_q.size(), save_count);
  endtask

  // ==========================================================================
  // test: random
  // ==========================================================================
  task automatic test_random();
    traffic_rate = 25;
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      traffic_rate = $urandom_range(60, 5);
      random_control(900, 1'b0);
    end
    stop_traffic();
    final_checks("random end");
  endtask

  // ==========================================================================
  // main
  // ==========================================================================
  initial begin
    real watchdog_ns;

    judging = 1'b0;
    failed = 1'b0;
    dump = $test$plusargs("dump");
    edge_count = 0;
    core_run = 0;
    port_run = 0;
    core_epoch = 0;
    port_epoch = 0;
    capture_enable = 1'b1;
    m_captured = 0;
    m_drop_replay = 0;
    m_drop_slot = 0;
    restore_open = 1'b0;
    ctx_open = 1'b0;
    stream_ended = 1'b0;
    req_seen = 1'b0;
    r_edge = 0;
    ack_edge = 0;
    held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    ready_pct = 100;
    last_first_beat = 0;
    last_restore_cycles = 0;
    reg_busy = 1'b0;
    reg_ack_time = 0;
    st_valid = '0;
    st_replay = '0;
    st_data = '0;
    st_offset = '0;
    st_class = '0;
    st_guest = '0;
    traffic_on = 1'b0;
    traffic_stopped = 1'b1;
    traffic_rate = 0;
    control_done = 1'b1;
    feed_on = 1'b0;
    feed_stopped = 1'b1;
    feed_count = 0;
    for (int g = 0; g < 4; g++) begin
      frozen[g] = 1'b0;
      for (int l = 0; l < 4; l++) lane_budget[g][l] = 0;
    end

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

    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    watchdog_ns = 60000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
      end
    join_none

    start_up();
    case (test_name)
      "sustained":    test_sustained();
      "lossless":     test_lossless();
      "burst":        test_burst();
      "restore_full": test_restore_full();
      "first_beat":   test_first_beat();
      "compaction":   test_compaction();
      "overflow":     test_overflow();
      "ecc":          test_ecc();
      "regport":      test_regport();
      "resets":       test_resets();
      "review":       test_review();
      "random":       test_random();
      default:        fail("unknown test");
    endcase
    idle(4);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
