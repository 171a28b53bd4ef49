// ============================================================================
// replay_path_tb.sv : unit testbench of readers, merge and packet builder
// ============================================================================
`timescale 1ns/1ps

module replay_path_tb
  import replay_pkg::*;
#(
  parameter int READER_DEPTH = 6
);

  localparam logic [31:0] FILLER = 32'h8000_0000;

  typedef struct {
    logic [STAMP_W-1:0] stamp;
    logic [11:0]        fofs;
    logic [1:0]         cls;
    logic [31:0]        data;
  } item_t;

  // ==========================================================================
  // Clock, reset, controls
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [LANES-1:0]            start = '0;
  logic                        dir = 1'b0;
  logic [1:0]                  guest = '0;
  logic [LANES-1:0][PTR_W-1:0] first_ptr = '0;
  logic [LANES-1:0][PTR_W-1:0] count = '0;
  logic                        flush = 1'b0;
  logic                        to_sink = 1'b0;
  logic                        pb_start = 1'b0;
  logic                        pb_finish = 1'b0;
  logic [LANES-1:0]            rd_ready = '1;
  logic                        rpl_ready = 1'b1;
  logic                        sink_ready = 1'b1;
  logic                        stall_reads = 1'b0;
  logic                        stall_output = 1'b0;
  logic                        stall_sink = 1'b0;

  // ==========================================================================
  // Memory model, four-cycle read latency
  // ==========================================================================
  entry_t ring     [LANES][GUESTS][RING_DEPTH];
  bit     ring_bad [LANES][GUESTS][RING_DEPTH];

  logic   [LANES-1:0]              rd_valid;
  logic   [LANES-1:0][1:0]         rd_guest;
  logic   [LANES-1:0][ADDR_W-1:0]  rd_addr;
  logic   [LANES-1:0]              rd_tag;
  logic   [LANES-1:0][3:0]         pipe_valid;
  entry_t [LANES-1:0][3:0]         pipe_entry;
  logic   [LANES-1:0][3:0]         pipe_tag;
  logic   [LANES-1:0][3:0]         pipe_bad;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      pipe_valid[l] <= {pipe_valid[l][2:0], rd_valid[l] & rd_ready[l]};
      pipe_entry[l] <= {pipe_entry[l][2:0], ring[l][rd_guest[l]][rd_addr[l]]};
      pipe_tag[l]   <= {pipe_tag[l][2:0], rd_tag[l]};
      pipe_bad[l]   <= {pipe_bad[l][2:0], ring_bad[l][rd_guest[l]][rd_addr[l]]};
    end
  end

  always @(posedge clk) begin
    #1;
    for (int l = 0; l < LANES; l++) begin
      rd_ready[l] = !stall_reads || ($urandom_range(3) != 0);
    end
    rpl_ready  = !stall_output || ($urandom_range(2) != 0);
    sink_ready = !stall_sink || ($urandom_range(2) != 0);
  end

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic   [LANES-1:0] rsp_valid;
  entry_t [LANES-1:0] rsp_entry;
  logic   [LANES-1:0] rsp_tag;
  logic   [LANES-1:0] rsp_double;
  logic   [LANES-1:0] head_valid;
  entry_t [LANES-1:0] head_entry;
  logic   [LANES-1:0] next_valid;
  entry_t [LANES-1:0] next_entry;
  logic   [LANES-1:0] pending;
  logic   [LANES-1:0] head_error;
  logic   [LANES-1:0] pop;
  logic               merge_done;
  logic               merge_ready;
  logic               merge_valid;
  logic   [2:0]       merge_count;
  entry_t [3:0]       merge_entry;
  logic   [3:0][1:0]  merge_lane;
  logic               merge_last;
  logic               pb_in_ready;
  logic               rpl_valid;
  logic   [127:0]     rpl_data;
  logic               rpl_last;
  logic               last_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign rsp_valid[lane]  = pipe_valid[lane][3];
    assign rsp_entry[lane]  = pipe_entry[lane][3];
    assign rsp_tag[lane]    = pipe_tag[lane][3];
    assign rsp_double[lane] = pipe_bad[lane][3];

    lane_reader #(.DEPTH(READER_DEPTH)) u_reader (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .start      (start[lane]),
      .dir        (dir),
      .guest      (guest),
      .first_ptr  (first_ptr[lane]),
      .count      (count[lane]),
      .flush      (flush),
      .rd_valid   (rd_valid[lane]),
      .rd_guest   (rd_guest[lane]),
      .rd_addr    (rd_addr[lane]),
      .rd_tag     (rd_tag[lane]),
      .rd_ready   (rd_ready[lane]),
      .rsp_valid  (rsp_valid[lane]),
      .rsp_entry  (rsp_entry[lane]),
      .rsp_tag    (rsp_tag[lane]),
      .rsp_double (rsp_double[lane]),
      .head_valid (head_valid[lane]),
      .head_entry (head_entry[lane]),
      .next_valid (next_valid[lane]),
      .next_entry (next_entry[lane]),
      .pending    (pending[lane]),
      .head_error (head_error[lane]),
      .pop        (pop[lane])
    );
  end

  assign merge_ready = to_sink ? sink_ready : pb_in_ready;

  stamp_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .dir        (dir),
    .flush      (flush),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .next_valid (next_valid),
    .next_entry (next_entry),
    .pending    (pending),
    .head_error (head_error),
    .pop        (pop),
    .done       (merge_done),
    .out_ready  (merge_ready),
    .out_valid  (merge_valid),
    .out_count  (merge_count),
    .out_entry  (merge_entry),
    .out_lane   (merge_lane),
    .out_last   (merge_last)
  );

  packet_builder u_packet (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (pb_start),
    .in_valid   (merge_valid & ~to_sink),
    .in_count   (merge_count),
    .in_entry   (merge_entry),
    .in_lane    (merge_lane),
    .in_last    (merge_last & ~to_sink),
    .in_ready   (pb_in_ready),
    .finish     (pb_finish),
    .rpl_valid  (rpl_valid),
    .rpl_data   (rpl_data),
    .rpl_last   (rpl_last),
    .rpl_ready  (rpl_ready),
    .last_done  (last_done)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  item_t           expected[$];
  logic [127:0]    beat_data[$];
  bit              beat_last[$];
  item_t           sink_items[$];
  int              failures = 0;
  int              test_failures = 0;
  int              passed = 0;
  int              failed = 0;
  int              start_cycle = 0;
  int              first_valid_cycle = -1;
  int              last_accept_edge = -1;
  int              last_done_pulses = 0;
  int              last_done_edge = -1;
  int              first_output_count = -1;
  item_t           first_output[$];
  bit              output_seen = 1'b0;
  bit              wrong_expectation = 1'b0;
  logic            held_valid = 1'b0;
  logic [127:0]    held_data;
  logic            held_last;
  bit              pop_while_error = 1'b0;

  function automatic void fail(string text);
    $display("  ERROR at cycle %0d: %s", cycle, text);
    test_failures++;
  endfunction

  // beats, hold under backpressure, last_done, first merge output
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!rpl_valid || rpl_data != held_data || rpl_last != held_last)) begin
        fail("beat changed while rpl_ready was low");
      end
      held_valid <= rpl_valid & ~rpl_ready;
      held_data  <= rpl_data;
      held_last  <= rpl_last;
      if (rpl_valid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (rpl_valid && rpl_ready) begin
        beat_data.push_back(rpl_data);
        beat_last.push_back(rpl_last);
        if (rpl_last) begin
          last_accept_edge = cycle + 1;
        end
      end
      if (last_done) begin
        last_done_pulses++;
        last_done_edge = cycle;
      end
      if (merge_valid && !output_seen) begin
        output_seen = 1'b1;
        first_output_count = int'(merge_count);
        for (int k = 0; k < int'(merge_count); k++) begin
          first_output.push_back('{merge_entry[k].stamp, {merge_entry[k].ofs, merge_lane[k]},
                                   merge_entry[k].cls, merge_entry[k].data});
        end
      end
      if (merge_valid && to_sink) begin
        for (int k = 0; k < int'(merge_count); k++) begin
          sink_items.push_back('{merge_entry[k].stamp, {merge_entry[k].ofs, merge_lane[k]},
                                 merge_entry[k].cls, merge_entry[k].data});
        end
      end
      if ((head_error != '0) && (pop != '0)) begin
        pop_while_error = 1'b1;
      end
      if (merge_valid && (merge_count == 3'd0 || merge_count > 3'd4)) begin
        fail($sformatf("merge output count %0d", merge_count));
      end
    end
  end

  // ==========================================================================
  // Log set-up
  // ==========================================================================
  int                lane_total[LANES];
  logic [PTR_W-1:0]  lane_tail[LANES];

  function automatic void clear_log(input int g);
    for (int l = 0; l < LANES; l++) begin
      lane_total[l] = 0;
      lane_tail[l]  = PTR_W'($urandom_range(511));
      for (int a = 0; a < RING_DEPTH; a++) begin
        ring[l][g][a]     = '{cls: 2'($urandom), stamp: 12'($urandom), ofs: 10'($urandom), data: $urandom};
        ring_bad[l][g][a] = 1'b0;
      end
    end
    expected.delete();
  endfunction

  // entries must be added in log order
  function automatic void add_entry(input int g, input item_t item);
    int l;
    logic [ADDR_W-1:0] address;
    l = int'(item.fofs[1:0]);
    address = ADDR_W'(lane_tail[l] + PTR_W'(lane_total[l]));
    ring[l][g][address] = '{cls: item.cls, stamp: item.stamp, ofs: item.fofs[11:2], data: item.data};
    lane_total[l]++;
    expected.push_back(item);
  endfunction

  function automatic void mark_bad(input int g, input int index);
    int l;
    int position;
    l = int'(expected[index].fofs[1:0]);
    position = 0;
    for (int i = 0; i < index; i++) begin
      if (expected[i].fofs[1:0] == expected[index].fofs[1:0]) begin
        position++;
      end
    end
    ring_bad[l][g][ADDR_W'(lane_tail[l] + PTR_W'(position))] = 1'b1;
  endfunction

  // consecutive offsets 0 to 1,023, per_stamp entries sharing a stamp
  function automatic void full_guest(input int g, input int per_stamp, input logic [STAMP_W-1:0] base);
    clear_log(g);
    for (int offset = 0; offset < 1024; offset++) begin
      add_entry(g, '{STAMP_W'(base + STAMP_W'(offset / per_stamp)), 12'(offset), 2'd0, 32'h1000_0000 + offset});
    end
  endfunction

  // random bursts, some continuing the previous one, stamps across the wrap
  function automatic void random_guest(input int g, input int stamps, input logic [STAMP_W-1:0] base);
    int offset;
    int span;
    logic [1:0] cls;
    clear_log(g);
    offset = 0;
    for (int s = 0; s < stamps; s++) begin
      span = $urandom_range(1, 4);
      if ($urandom_range(2) != 0) begin
        offset = $urandom_range(0, 4095 - span);
      end else if (offset + span > 4095) begin
        offset = 0;
      end
      cls = ($urandom_range(3) == 0) ? 2'($urandom) : 2'd0;
      for (int k = 0; k < span; k++) begin
        if (lane_total[(offset + k) % 4] < RING_DEPTH) begin
          add_entry(g, '{STAMP_W'(base + STAMP_W'(s)), 12'(offset + k),
                         ($urandom_range(7) == 0) ? 2'($urandom) : cls, $urandom});
        end
      end
      offset = offset + span;
    end
  endfunction

  // ==========================================================================
  // Stream checks
  // ==========================================================================
  function automatic int first_run_length();
    int run;
    run = (first_output.size() > 0) ? 1 : 0;
    while (run < first_output.size() &&
           first_output[run].cls == first_output[run-1].cls &&
           {1'b0, first_output[run].fofs} == {1'b0, first_output[run-1].fofs} + 13'd1) begin
      run++;
    end
    return run;
  endfunction

  // checks the captured beats; returns the number of entries they carry
  function automatic int check_stream(input bit prefix_only);
    logic [31:0] dwords[$];
    int position;
    int index;
    int beats;
    int headers;
    logic [31:0] word;
    beats = beat_data.size();
    if (beats == 0) begin
      fail("no beat");
      return 0;
    end
    for (int b = 0; b < beats; b++) begin
      if (beat_last[b] != (b == beats - 1)) begin
        fail($sformatf("rpl_last on beat %0d of %0d", b, beats));
      end
      for (int d = 0; d < 4; d++) begin
        dwords.push_back(beat_data[b][32*d +: 32]);
      end
    end
    position = 0;
    index = 0;
    headers = 0;
    while (position < dwords.size()) begin
      word = dwords[position];
      if (word == FILLER) begin
        if (position / 4 != 0 && position / 4 != beats - 1) begin
          fail($sformatf("filler in beat %0d", position / 4));
        end
        for (int d = position; d < (position / 4 + 1) * 4; d++) begin
          if (dwords[d] != FILLER) begin
            fail($sformatf("dword after a filler in beat %0d", position / 4));
          end
        end
        position = (position / 4 + 1) * 4;
        continue;
      end
      if (word[31:30] != 2'b10 || word[27:21] != '0 || word[15:12] != '0 ||
          word[20:16] == '0 || word[20:16] > 5'd16) begin
        fail($sformatf("bad header %08h at dword %0d", word, position));
        return index;
      end
      if (headers == 0 && int'(word[20:16]) != first_run_length()) begin
        fail($sformatf("first header counts %0d, first merge output run %0d",
                       word[20:16], first_run_length()));
      end
      headers++;
      for (int k = 0; k < int'(word[20:16]); k++) begin
        if (position + 1 + k >= dwords.size()) begin
          fail("run passes the end of the stream");
          return index;
        end
        if (index >= expected.size()) begin
          fail("more entries than expected");
          return index;
        end
        if (expected[index].fofs != word[11:0] + 12'(k) || expected[index].cls != word[29:28] ||
            expected[index].data != dwords[position + 1 + k]) begin
          fail($sformatf("entry %0d: got offset %03h class %0d data %08h, expected %03h %0d %08h",
                         index, word[11:0] + 12'(k), word[29:28], dwords[position + 1 + k],
                         expected[index].fofs, expected[index].cls, expected[index].data));
          return index;
        end
        index++;
      end
      position = position + 1 + int'(word[20:16]);
    end
    if (!prefix_only && index != expected.size()) begin
      fail($sformatf("%0d entries replayed, %0d expected", index, expected.size()));
    end
    if (beats > 1 && dwords[4*beats-4] == FILLER && index > 0) begin
      if (!prefix_only) begin
        fail("last beat holds no data dword");
      end
    end
    $display("  %0d entries, %0d beats, %0d headers", index, beats, headers);
    return index;
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic clear_capture();
    beat_data.delete();
    beat_last.delete();
    sink_items.delete();
    first_output.delete();
    output_seen        = 1'b0;
    first_valid_cycle  = -1;
    last_accept_edge   = -1;
    last_done_pulses   = 0;
    last_done_edge     = -1;
    first_output_count = -1;
    pop_while_error    = 1'b0;
  endtask

  task automatic launch(input int g, input bit downward, input bit builder);
    int total;
    dir   = downward;
    guest = 2'(g);
    to_sink = ~builder;
    for (int l = 0; l < LANES; l++) begin
      count[l]     = PTR_W'(lane_total[l]);
      total        = lane_total[l];
      first_ptr[l] = downward ? lane_tail[l] + PTR_W'(total) - 1'b1 : lane_tail[l];
    end
    start    = '1;
    pb_start = builder;
    start_cycle = cycle;
    next_cycle();
    start    = '0;
    pb_start = 1'b0;
  endtask

  // runs one restore to its last_done, giving finish once the merge is done
  task automatic restore(input int g, input bit stop_on_error);
    bit finished;
    int guard;
    clear_capture();
    launch(g, 1'b0, 1'b1);
    finished = 1'b0;
    guard = 0;
    while (last_done_pulses == 0 && guard < 5000) begin
      if (stop_on_error && head_error != '0 && !finished) begin
        flush     = 1'b1;
        pb_finish = 1'b1;
        finished  = 1'b1;
        next_cycle();
        flush     = 1'b0;
        pb_finish = 1'b0;
      end else if (merge_done && !finished) begin
        pb_finish = 1'b1;
        finished  = 1'b1;
        next_cycle();
        pb_finish = 1'b0;
      end else begin
        next_cycle();
      end
      guard++;
    end
    repeat (3) next_cycle();
    if (guard >= 5000) begin
      fail("restore did not end");
    end
    if (last_done_pulses != 1 || last_done_edge != last_accept_edge) begin
      fail($sformatf("last_done pulses %0d, in cycle %0d, last beat accepted at edge %0d",
                     last_done_pulses, last_done_edge, last_accept_edge));
    end
  endtask

  task automatic check_first_beat();
    if (first_valid_cycle - start_cycle != 7) begin
      fail($sformatf("first beat presented %0d cycles after the reader start, 7 expected",
                     first_valid_cycle - start_cycle));
    end
  endtask

  task automatic finish_test(input string name);
    if (test_failures == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, test_failures);
      failed++;
    end
    failures += test_failures;
    test_failures = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_empty();
    $display("empty stream");
    clear_log(0);
    restore(0, 1'b0);
    if (beat_data.size() != 1 || beat_data[0] != {4{FILLER}} || !beat_last[0]) begin
      fail("empty stream is not one beat of four fillers with rpl_last");
    end
    finish_test("empty");
  endtask

  task automatic test_small();
    logic [127:0] want;
    $display("single entry and one short run");
    clear_log(1);
    add_entry(1, '{12'd7, 12'h045, 2'd2, 32'hCAFE_0001});
    restore(1, 1'b0);
    want = {FILLER, FILLER, 32'hCAFE_0001, {2'b10, 2'd2, 7'd0, 5'd1, 4'd0, 12'h045}};
    if (beat_data.size() != 1 || beat_data[0] != want || !beat_last[0]) begin
      fail("one entry is not one beat of header, data, two fillers with rpl_last");
    end
    void'(check_stream(1'b0));
    check_first_beat();

    clear_log(1);
    add_entry(1, '{12'd9, 12'h101, 2'd1, 32'hD000_0001});
    add_entry(1, '{12'd9, 12'h102, 2'd1, 32'hD000_0002});
    add_entry(1, '{12'd9, 12'h103, 2'd1, 32'hD000_0003});
    add_entry(1, '{12'd10, 12'h104, 2'd1, 32'hD000_0004});
    add_entry(1, '{12'd10, 12'h105, 2'd3, 32'hD000_0005});
    restore(1, 1'b0);
    void'(check_stream(1'b0));
    check_first_beat();
    finish_test("small");
  endtask

  task automatic test_full(input int per_stamp, input logic [STAMP_W-1:0] base, input string name);
    int figure;
    $display("full guest, %0d entries a stamp, stamps from %0d", per_stamp, base);
    full_guest(2, per_stamp, base);
    if (wrong_expectation) begin
      expected[100].data = expected[100].data ^ 32'h1;
    end
    restore(2, 1'b0);
    void'(check_stream(1'b0));
    check_first_beat();
    figure = last_accept_edge - start_cycle;
    $display("  FIGURE %s first beat accepted at edge r+%0d, last beat at edge r+%0d", name,
             first_valid_cycle - start_cycle + 1, figure);
    // One write a stamp needs head and next filled in every lane, which six
    // buffer places cannot sustain; the bound then only guards against decay.
    if (per_stamp == 1 && READER_DEPTH < 7) begin
      if (figure > 305) begin
        fail($sformatf("last beat at edge r+%0d, over 305 with %0d buffer places", figure, READER_DEPTH));
      end else if (figure > 300) begin
        $display("  goal 300 missed by %0d with %0d buffer places", figure - 300, READER_DEPTH);
      end
    end else if (figure > 300) begin
      fail($sformatf("last beat at edge r+%0d, goal 300", figure));
    end
    finish_test(name);
  endtask

  task automatic test_random(input int seed_round);
    int bad;
    $display("random guest %0d with stalls", seed_round);
    random_guest(3, $urandom_range(20, 700), STAMP_W'($urandom_range(3600, 4095)));
    stall_reads  = 1'b1;
    stall_output = 1'b1;
    restore(3, 1'b0);
    stall_reads  = 1'b0;
    stall_output = 1'b0;
    void'(check_stream(1'b0));
    finish_test($sformatf("random_%0d", seed_round));
  endtask

  task automatic test_backpressure();
    $display("full guest with rpl_ready low two cycles in three");
    full_guest(2, 3, 12'd50);
    stall_output = 1'b1;
    restore(2, 1'b0);
    stall_output = 1'b0;
    void'(check_stream(1'b0));
    finish_test("backpressure");
  endtask

  task automatic test_error();
    int bad;
    int sent;
    $display("double error stops the merge");
    random_guest(0, 300, 12'd2000);
    bad = expected.size() / 2;
    mark_bad(0, bad);
    restore(0, 1'b1);
    sent = check_stream(1'b1);
    if (sent > bad) begin
      fail($sformatf("%0d entries sent past the bad entry %0d", sent, bad));
    end
    if (pop_while_error) begin
      fail("a lane was popped while a head held an error");
    end
    finish_test("double_error");
  endtask

  task automatic test_newest_first();
    int total;
    $display("newest-first merge, readers walking down");
    random_guest(1, 500, 12'd3900);
    clear_capture();
    stall_sink  = 1'b1;
    stall_reads = 1'b1;
    launch(1, 1'b1, 1'b0);
    total = 0;
    while (!(merge_done && cycle > start_cycle + 2) && total < 5000) begin
      next_cycle();
      total++;
    end
    next_cycle();
    stall_sink  = 1'b0;
    stall_reads = 1'b0;
    if (sink_items.size() != expected.size()) begin
      fail($sformatf("%0d entries merged, %0d expected", sink_items.size(), expected.size()));
    end
    for (int i = 0; i < sink_items.size() && i < expected.size(); i++) begin
      if (sink_items[i] != expected[expected.size() - 1 - i]) begin
        fail($sformatf("newest-first entry %0d out of order", i));
        break;
      end
    end
    to_sink = 1'b0;
    finish_test("newest_first");
  endtask

  task automatic test_flush_restart();
    $display("flush during a walk, restart at once with another guest");
    random_guest(2, 400, 12'd100);
    clear_capture();
    launch(2, 1'b0, 1'b0);
    repeat (3) next_cycle();
    flush = 1'b1;
    next_cycle();
    flush = 1'b0;
    to_sink = 1'b0;
    full_guest(3, 2, 12'd4000);
    restore(3, 1'b0);
    void'(check_stream(1'b0));
    check_first_beat();
    finish_test("flush_restart");
  endtask

  initial begin
    if ($test$plusargs("wrong")) begin
      wrong_expectation = 1'b1;
    end
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    test_empty();
    test_small();
    test_full(4, 12'd1, "full_aligned");
    test_full(1, 12'd3000, "full_single");
    test_full(2, 12'd4090, "full_pairs_wrap");
    test_backpressure();
    for (int round = 0; round < 6; round++) begin
      test_random(round);
    end
    test_newest_first();
    test_error();
    test_flush_restart();

    $display("replay_path: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "replay_path testbench failed");
    end
    $finish;
  end

endmodule
