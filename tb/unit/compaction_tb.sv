// ============================================================================
// compaction_tb.sv : unit testbench of the compactor and seen arrays
// ============================================================================
`timescale 1ns/1ps

module compaction_tb;
  import replay_pkg::*;

  localparam int WINDOW = 1536;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          start = 1'b0;
  logic                          resume = 1'b0;
  logic [1:0]                    guest = '0;
  logic [STAMP_W-1:0]            boundary = '0;
  logic [LANES-1:0][PTR_W-1:0]   region_top = '0;
  logic                          abort = 1'b0;
  logic                          in_valid = 1'b0;
  logic [2:0]                    in_count = '0;
  entry_t [3:0]                  in_entry = '0;
  logic [3:0][1:0]               in_lane = '0;
  logic                          in_ready;
  logic                          input_done = 1'b0;
  logic [LANES-1:0]              sw_valid;
  logic [1:0]                    sw_guest;
  logic [LANES-1:0][ADDR_W-1:0]  sw_addr;
  entry_t [LANES-1:0]            sw_entry;
  logic [LANES-1:0]              sw_ready = '0;
  logic                          pass_done;
  logic [LANES-1:0][PTR_W-1:0]   new_tail;
  logic [LANES-1:0][PTR_W-1:0]   next_ptr;
  logic                          idle;
  logic [2:0]                    evt_kept;
  logic [PTR_W+1:0]              evt_discarded;

  compactor #(.WINDOW(WINDOW)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .resume        (resume),
    .guest         (guest),
    .boundary      (boundary),
    .region_top    (region_top),
    .abort         (abort),
    .in_valid      (in_valid),
    .in_count      (in_count),
    .in_entry      (in_entry),
    .in_lane       (in_lane),
    .in_ready      (in_ready),
    .input_done    (input_done),
    .sw_valid      (sw_valid),
    .sw_guest      (sw_guest),
    .sw_addr       (sw_addr),
    .sw_entry      (sw_entry),
    .sw_ready      (sw_ready),
    .pass_done     (pass_done),
    .new_tail      (new_tail),
    .next_ptr      (next_ptr),
    .idle          (idle),
    .evt_kept      (evt_kept),
    .evt_discarded (evt_discarded)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Log, stream and expectations
  // ==========================================================================
  typedef struct {
    int lane;
    int offset;
    int cls;
    int stamp;
    int data;
  } log_t;

  typedef struct {
    int addr;
    int cls;
    int ofs;
    int stamp;
    int data;
  } write_t;

  log_t   log_list[$];
  log_t   stream[$];
  write_t expected[LANES][$];

  int lane_top[LANES];
  int lane_count[LANES];
  int lane_kept[LANES];
  int lane_taken[LANES];
  int expect_kept;
  int expect_dropped;
  int seen_kept;
  int seen_dropped;
  int errors = 0;
  int pass_cycles;

  function automatic int wrap_ptr(input int value);
    return value & 511;
  endfunction

  function automatic int wrap_stamp(input int value);
    return value & 4095;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // one stamp per call, writes sorted by ascending offset
  task automatic add_stamp(input int stamp, input int offsets[$], input int classes[$]);
    int order[$];
    for (int i = 0; i < offsets.size(); i++) begin
      order.push_back(i);
    end
    order.sort() with (offsets[item]);
    foreach (order[k]) begin
      log_t entry;
      entry.offset = offsets[order[k]];
      entry.lane   = offsets[order[k]] & 3;
      entry.cls    = classes[order[k]];
      entry.stamp  = wrap_stamp(stamp);
      entry.data   = int'($urandom());
      log_list.push_back(entry);
    end
  endtask

  // random log: offsets in [0, span), ordered_pct in percent, multi_pct writes of several lanes
  task automatic random_log(input int stamps, input int first_stamp, input int span,
                            input int ordered_pct, input int multi_pct, output int last_stamp);
    int stamp;
    stamp = first_stamp;
    log_list.delete();
    for (int s = 0; s < stamps; s++) begin
      int offsets[$];
      int classes[$];
      int lanes[$];
      int width;
      lanes = '{0, 1, 2, 3};
      lanes.shuffle();
      width = ($urandom_range(99) < multi_pct) ? $urandom_range(4, 2) : 1;
      for (int k = 0; k < width; k++) begin
        int offset;
        int cls;
        offset = ($urandom_range(span / 4 - 1) * 4) + lanes[k];
        cls    = ($urandom_range(99) < ordered_pct) ? $urandom_range(3, 1) : 0;
        if (offset >= WINDOW && cls == 0) begin
          cls = 1;
        end
        offsets.push_back(offset);
        classes.push_back(cls);
      end
      add_stamp(stamp, offsets, classes);
      last_stamp = wrap_stamp(stamp);
      stamp = stamp + (($urandom_range(3) == 0) ? $urandom_range(3, 2) : 1);
    end
  endtask

  // Straightforward model: newest-first seen test, ordered group clears, dense renumbering.
  task automatic build_expectation(input int tails[LANES], input int pass_boundary);
    bit seen_offset[4096];
    int new_stamp;
    int previous;
    bit have_previous;

    stream.delete();
    expect_kept    = 0;
    expect_dropped = 0;
    for (int l = 0; l < LANES; l++) begin
      expected[l].delete();
      lane_count[l] = 0;
      lane_kept[l]  = 0;
      lane_taken[l] = 0;
    end
    foreach (log_list[i]) begin
      lane_count[log_list[i].lane]++;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_top[l] = wrap_ptr(tails[l] + lane_count[l] - 1);
    end

    new_stamp     = pass_boundary;
    have_previous = 1'b0;
    previous      = 0;
    for (int i = log_list.size() - 1; i >= 0; i--) begin
      log_t   entry;
      bit     keep;
      write_t write;
      entry = log_list[i];
      stream.push_back(entry);
      if (entry.cls != 0) begin
        keep = 1'b1;
        for (int o = 0; o < 4096; o++) begin
          if ((o >> 6) == (entry.offset >> 6)) begin
            seen_offset[o] = 1'b0;
          end
        end
      end else begin
        keep = !seen_offset[entry.offset];
        seen_offset[entry.offset] = 1'b1;
      end
      if (!keep) begin
        expect_dropped++;
        continue;
      end
      if (have_previous && entry.stamp != previous) begin
        new_stamp = wrap_stamp(new_stamp - 1);
      end
      have_previous = 1'b1;
      previous      = entry.stamp;
      write.addr  = wrap_ptr(lane_top[entry.lane] - lane_kept[entry.lane]) & 255;
      write.cls   = entry.cls;
      write.ofs   = entry.offset >> 2;
      write.stamp = new_stamp;
      write.data  = entry.data;
      expected[entry.lane].push_back(write);
      lane_kept[entry.lane]++;
      expect_kept++;
    end
  endtask

  // ==========================================================================
  // Pass driver: merge output register, port grants, pause and abort
  // ==========================================================================
  typedef struct {
    int release_pct;
    int ready_pct;
    bit greedy;
    int pause_at;
    int pause_length;
    int abort_at;
  } drive_t;

  task automatic run_pass(input string name, input int pass_guest, input int pass_boundary,
                          input int tails[LANES], input drive_t drive);
    bit release_pending;
    bit paused;
    bit finished;
    int cycle;
    int writes;

    build_expectation(tails, pass_boundary);
    seen_kept    = 0;
    seen_dropped = 0;
    writes       = 0;

    @(negedge clk);
    start    = 1'b1;
    guest    = 2'(pass_guest);
    boundary = STAMP_W'(pass_boundary);
    for (int l = 0; l < LANES; l++) begin
      region_top[l] = PTR_W'(lane_top[l]);
    end
    @(negedge clk);
    start = 1'b0;

    release_pending = 1'b0;
    paused          = 1'b0;
    finished        = 1'b0;
    cycle           = 0;
    while (!finished) begin
      // state after the last edge
      for (int l = 0; l < LANES; l++) begin
        if (int'(next_ptr[l]) != wrap_ptr(lane_top[l] - lane_taken[l])) begin
          fail($sformatf("%s: lane %0d next_ptr %0d, expected %0d", name, l, next_ptr[l],
                         wrap_ptr(lane_top[l] - lane_taken[l])));
        end
      end
      seen_kept    += int'(evt_kept);
      seen_dropped += int'(evt_discarded);

      if (cycle > 20000) begin
        fail($sformatf("%s: no pass_done after %0d cycles", name, cycle));
        break;
      end

      // abort
      if (cycle == drive.abort_at) begin
        abort           = 1'b1;
        in_valid        = 1'b0;
        release_pending = 1'b0;
        @(negedge clk);
        abort = 1'b0;
        repeat (3) @(negedge clk);
        if (!idle || sw_valid != '0 || pass_done) begin
          fail($sformatf("%s: state left after abort", name));
        end
        $display("pass %-18s aborted after %0d cycles", name, cycle);
        return;
      end

      // pause flushes the merge register; resume with a stale input_done
      resume = 1'b0;
      if (cycle == drive.pause_at) begin
        paused          = 1'b1;
        release_pending = 1'b0;
      end
      if (paused && cycle == drive.pause_at + drive.pause_length) begin
        paused = 1'b0;
        resume = 1'b1;
      end

      // merge output register
      in_valid = 1'b0;
      in_count = '0;
      in_entry = 'x;
      in_lane  = 'x;
      if (release_pending) begin
        int limit;
        bit [3:0] used;
        limit = drive.greedy ? 4 : $urandom_range(4, 1);
        used  = '0;
        while (stream.size() != 0 && int'(in_count) < limit && !used[stream[0].lane]) begin
          log_t entry;
          entry = stream.pop_front();
          used[entry.lane] = 1'b1;
          in_entry[in_count].cls   = 2'(entry.cls);
          in_entry[in_count].stamp = STAMP_W'(entry.stamp);
          in_entry[in_count].ofs   = OFS_W'(entry.offset >> 2);
          in_entry[in_count].data  = DATA_W'(entry.data);
          in_lane[in_count]        = 2'(entry.lane);
          lane_taken[entry.lane]++;
          in_count++;
        end
        in_valid = 1'b1;
      end
      input_done = resume || (!paused && stream.size() == 0 && !in_valid);

      // port grants
      for (int l = 0; l < LANES; l++) begin
        sw_ready[l] = $urandom_range(99) < drive.ready_pct;
      end

      #1;

      // survivor writes granted this cycle
      for (int l = 0; l < LANES; l++) begin
        if (sw_valid[l] && sw_ready[l]) begin
          write_t want;
          writes++;
          if (expected[l].size() == 0) begin
            fail($sformatf("%s: lane %0d unexpected write at %0d", name, l, sw_addr[l]));
            continue;
          end
          want = expected[l].pop_front();
          if (int'(sw_addr[l]) != want.addr || int'(sw_entry[l].cls) != want.cls ||
              int'(sw_entry[l].ofs) != want.ofs || int'(sw_entry[l].stamp) != want.stamp ||
              int'(sw_entry[l].data) != want.data || int'(sw_guest) != pass_guest) begin
            fail($sformatf("%s: lane %0d wrote addr %0d cls %0d ofs %0d stamp %0d data %h, expected addr %0d cls %0d ofs %0d stamp %0d data %h",
                           name, l, sw_addr[l], sw_entry[l].cls, sw_entry[l].ofs, sw_entry[l].stamp,
                           sw_entry[l].data, want.addr, want.cls, want.ofs, want.stamp, want.data));
          end
        end
      end

      // end of pass, seen with this cycle's inputs; the pass's discards are
      // reported once, in the cycle after pass_done
      if (pass_done) begin
        @(negedge clk);
        seen_dropped += int'(evt_discarded);
        for (int l = 0; l < LANES; l++) begin
          if (expected[l].size() != 0) begin
            fail($sformatf("%s: lane %0d ended with %0d survivors unwritten", name, l, expected[l].size()));
          end
          if (int'(new_tail[l]) != wrap_ptr(lane_top[l] - lane_kept[l] + 1)) begin
            fail($sformatf("%s: lane %0d new_tail %0d, expected %0d", name, l, new_tail[l],
                           wrap_ptr(lane_top[l] - lane_kept[l] + 1)));
          end
          if (lane_taken[l] != lane_count[l]) begin
            fail($sformatf("%s: lane %0d ended after %0d of %0d entries", name, l, lane_taken[l], lane_count[l]));
          end
        end
        if (seen_kept != expect_kept || seen_dropped != expect_dropped) begin
          fail($sformatf("%s: events kept %0d dropped %0d, expected %0d and %0d", name,
                         seen_kept, seen_dropped, expect_kept, expect_dropped));
        end
        if (!idle) begin
          fail($sformatf("%s: not idle at pass_done", name));
        end
        finished = 1'b1;
        pass_cycles = cycle;
        @(negedge clk);
        break;
      end

      // release for the next cycle
      release_pending = in_ready && !paused && stream.size() != 0 &&
                        ($urandom_range(99) < drive.release_pct);
      cycle++;
      @(negedge clk);
    end

    #1;
    if (pass_done) begin
      fail($sformatf("%s: pass_done longer than one cycle", name));
    end
    in_valid   = 1'b0;
    input_done = 1'b0;
    resume     = 1'b0;
    @(negedge clk);
    $display("pass %-18s entries %4d kept %4d dropped %4d writes %4d cycles %5d", name,
             log_list.size(), expect_kept, expect_dropped, writes, pass_cycles);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  drive_t plain;
  drive_t busy;
  int     tails[LANES];
  int     last;

  initial begin
    plain = '{release_pct: 100, ready_pct: 100, greedy: 1'b1, pause_at: -1, pause_length: 0, abort_at: -1};
    busy  = '{release_pct: 70, ready_pct: 50, greedy: 1'b0, pause_at: -1, pause_length: 0, abort_at: -1};
    tails = '{0, 0, 0, 0};

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (in_ready || sw_valid != '0 || pass_done || !idle) begin
      fail("outputs not quiet after reset");
    end

    // ordered clears within one cycle, set before a later clear, across cycles and lanes
    log_list.delete();
    add_stamp(1, '{12'h001, 12'h0C3}, '{0, 0});
    add_stamp(2, '{12'h000}, '{0});
    add_stamp(3, '{12'h042}, '{1});
    add_stamp(4, '{12'h043}, '{0});
    add_stamp(5, '{12'h000}, '{0});
    add_stamp(6, '{12'h001}, '{0});
    add_stamp(7, '{12'h043}, '{0});
    add_stamp(8, '{12'h000}, '{0});
    add_stamp(9, '{12'h002}, '{2});
    add_stamp(10, '{12'h001}, '{0});
    run_pass("clear_in_cycle", 1, 10, tails, plain);
    if (expect_kept != 7) begin
      fail("clear_in_cycle: model kept count changed");
    end

    // older entry of a cycle sees the clear of a newer ordered entry of that cycle
    log_list.delete();
    add_stamp(1, '{12'h081}, '{0});
    add_stamp(2, '{12'h082}, '{0});
    add_stamp(3, '{12'h040}, '{0});
    add_stamp(4, '{12'h041}, '{1});
    add_stamp(5, '{12'h101}, '{0});
    add_stamp(6, '{12'h040}, '{0});
    run_pass("clear_older_same", 2, 6, tails, plain);

    // shared stamps across cycles, some of each stamp dropped
    for (int n = 0; n < 6; n++) begin
      random_log(60, 100, (n < 3) ? 64 : 256, (n < 3) ? 5 : 1, 100, last);
      tails = '{$urandom_range(511), $urandom_range(511), $urandom_range(511), $urandom_range(511)};
      run_pass($sformatf("shared_stamps_%0d", n), n & 3, last, tails, busy);
    end

    // nothing dropped: distinct class 0 offsets and ordered writes
    log_list.delete();
    for (int s = 0; s < 90; s++) begin
      add_stamp(200 + s, '{(s * 8) % WINDOW, (s * 8 + 5) % WINDOW, s * 8 + 2}, '{0, 0, s % 4 == 0 ? 3 : 0});
    end
    tails = '{10, 20, 30, 40};
    run_pass("none_dropped", 3, 289, tails, busy);
    if (expect_dropped != 0) begin
      fail("none_dropped: model dropped entries");
    end

    // all ordered, including offsets above the window
    random_log(80, 7, 4096, 100, 60, last);
    run_pass("all_ordered", 0, last, tails, plain);

    // pause and resume in mid-pass
    for (int n = 0; n < 4; n++) begin
      drive_t paused_drive;
      paused_drive = busy;
      paused_drive.pause_at     = 20 + 15 * n;
      paused_drive.pause_length = 5 + 7 * n;
      random_log(120, 3000, 256, 8, 50, last);
      tails = '{$urandom_range(511), $urandom_range(511), $urandom_range(511), $urandom_range(511)};
      run_pass($sformatf("pause_resume_%0d", n), 1, last, tails, paused_drive);
    end

    // abort, then a fresh pass must not see the old seen bits
    begin
      drive_t abort_drive;
      abort_drive = busy;
      abort_drive.abort_at = 25;
      random_log(100, 50, 128, 5, 50, last);
      run_pass("abort", 2, last, tails, abort_drive);
      random_log(100, 50, 128, 5, 50, last);
      run_pass("after_abort", 2, last, tails, busy);
    end

    // stamps and ring positions wrapping
    random_log(150, 4000, 512, 10, 60, last);
    tails = '{500, 505, 511, 450};
    run_pass("wrap", 0, last, tails, busy);

    // window edge
    random_log(150, 9, 4096, 3, 40, last);
    run_pass("window_edge", 1, last, tails, busy);

    // empty region
    log_list.delete();
    tails = '{7, 8, 9, 10};
    run_pass("empty", 1, 77, tails, plain);

    // random mix, slow and fast ports
    for (int n = 0; n < 12; n++) begin
      drive_t mix;
      mix = '{release_pct: $urandom_range(100, 20), ready_pct: $urandom_range(100, 10), greedy: 1'b0,
              pause_at: (n % 3 == 0) ? $urandom_range(150, 5) : -1, pause_length: $urandom_range(12, 1),
              abort_at: -1};
      random_log($urandom_range(250, 1), $urandom_range(4095), (n % 2 == 0) ? 256 : 1536, $urandom_range(20), 50, last);
      tails = '{$urandom_range(511), $urandom_range(511), $urandom_range(511), $urandom_range(511)};
      run_pass($sformatf("random_%0d", n), n & 3, last, tails, mix);
    end

    // full guest, port always granted
    log_list.delete();
    for (int s = 0; s < 256; s++) begin
      int base;
      base = $urandom_range(255) * 4;
      add_stamp(s + 1, '{base, base + 1, base + 2, base + 3}, '{0, 0, 0, 0});
    end
    last  = 256;
    tails = '{0, 0, 0, 0};
    run_pass("full_rate", 0, last, tails, plain);

    if (errors == 0) begin
      $display("PASS compaction_tb");
    end else begin
      $fatal(1, "compaction_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
