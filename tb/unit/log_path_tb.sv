// ============================================================================
// log_path_tb.sv : unit testbench of capture, lane FIFOs and log banks
// ============================================================================
`timescale 1ns/1ps

module log_path_tb;
  import replay_pkg::*;

  localparam int WINDOW  = 1536;
  localparam int LATENCY = 4;

  // ==========================================================================
  // Clock, cycle count, error count
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Device under test: capture, four lanes, ring pointers
  // ==========================================================================
  logic [3:0]                      cap_valid = '0;
  logic [3:0][DATA_W-1:0]          cap_data = '0;
  logic [3:0][11:0]                cap_offset = '0;
  logic [3:0][1:0]                 cap_class = '0;
  logic [3:0][1:0]                 cap_guest = '0;
  logic [3:0]                      cap_replay = '0;
  logic                            capture_enable = 1'b1;

  logic [LANES-1:0]                push_valid;
  fifo_word_t [LANES-1:0]          push_word;
  logic [GUESTS-1:0][STAMP_W-1:0]  stamp_now;
  logic [3:0]                      evt_captured;
  logic [3:0]                      evt_drop_replay;
  logic [3:0]                      evt_drop_slot;

  logic [LANES-1:0]                fifo_valid;
  fifo_word_t [LANES-1:0]          fifo_word;
  logic [LANES-1:0][3:0]           fifo_level;
  logic [LANES-1:0]                fifo_pop;
  logic [LANES-1:0][GUESTS-1:0]    fifo_held;
  logic [GUESTS-1:0]               boundary_active = '0;
  logic [GUESTS-1:0][STAMP_W-1:0]  boundary_stamp = '0;
  logic [LANES-1:0]                restore_held;
  logic [1:0]                      restore_guest = 2'd1;
  logic [STAMP_W-1:0]              restore_stamp = '0;

  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] head_ptr;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] tail_ptr;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill;
  logic [LANES-1:0][GUESTS-1:0]            ring_full;
  logic [GUESTS-1:0]               compact_request;
  logic                            tail_set_valid = 1'b0;
  logic [1:0]                      tail_set_guest = '0;
  logic [LANES-1:0][PTR_W-1:0]     tail_set_ptr = '0;
  logic [PTR_W-1:0]                threshold = 9'd128;

  logic [LANES-1:0]                cap_write;
  logic [LANES-1:0]                cap_drop;
  logic [LANES-1:0][1:0]           cap_write_guest;
  logic [GUESTS-1:0]               cap_priority = '0;

  logic [LANES-1:0]                sw_valid = '0;
  logic [1:0]                      sw_guest = '0;
  logic [LANES-1:0][ADDR_W-1:0]    sw_addr = '0;
  entry_t [LANES-1:0]              sw_entry = '0;
  logic [LANES-1:0]                sw_ready;

  logic [LANES-1:0]                rd_valid = '0;
  logic [LANES-1:0][1:0]           rd_guest = '0;
  logic [LANES-1:0][ADDR_W-1:0]    rd_addr = '0;
  logic [LANES-1:0]                rd_tag = '0;
  logic [LANES-1:0]                rd_ready;
  logic [LANES-1:0]                rsp_valid;
  entry_t [LANES-1:0]              rsp_entry;
  logic [LANES-1:0]                rsp_tag;
  logic [LANES-1:0]                rsp_single;
  logic [LANES-1:0]                rsp_double;

  logic [LANES-1:0]                inject_req = '0;
  logic                            inject_double = 1'b0;
  logic [LANES-1:0]                inject_done;

  capture_front #(.WINDOW(WINDOW)) u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .cap_offset      (cap_offset),
    .cap_class       (cap_class),
    .cap_guest       (cap_guest),
    .cap_replay      (cap_replay),
    .capture_enable  (capture_enable),
    .push_valid      (push_valid),
    .push_word       (push_word),
    .stamp_now       (stamp_now),
    .evt_captured    (evt_captured),
    .evt_drop_replay (evt_drop_replay),
    .evt_drop_slot   (evt_drop_slot)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_fifo u_fifo (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .push_valid      (push_valid[lane]),
      .push_word       (push_word[lane]),
      .head_valid      (fifo_valid[lane]),
      .head_word       (fifo_word[lane]),
      .pop             (fifo_pop[lane]),
      .level           (fifo_level[lane]),
      .boundary_active (boundary_active),
      .boundary_stamp  (boundary_stamp),
      .held            (fifo_held[lane]),
      .restore_guest   (restore_guest),
      .restore_stamp   (restore_stamp),
      .restore_held    (restore_held[lane])
    );

    log_bank #(.LANE(lane)) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .fifo_valid      (fifo_valid[lane]),
      .fifo_word       (fifo_word[lane]),
      .fifo_level      (fifo_level[lane]),
      .fifo_pop        (fifo_pop[lane]),
      .head_ptr        (head_ptr[lane]),
      .ring_full       (ring_full[lane]),
      .cap_priority    (cap_priority),
      .cap_write       (cap_write[lane]),
      .cap_drop        (cap_drop[lane]),
      .cap_guest       (cap_write_guest[lane]),
      .sw_valid        (sw_valid[lane]),
      .sw_guest        (sw_guest),
      .sw_addr         (sw_addr[lane]),
      .sw_entry        (sw_entry[lane]),
      .sw_ready        (sw_ready[lane]),
      .rd_valid        (rd_valid[lane]),
      .rd_guest        (rd_guest[lane]),
      .rd_addr         (rd_addr[lane]),
      .rd_tag          (rd_tag[lane]),
      .rd_ready        (rd_ready[lane]),
      .rsp_valid       (rsp_valid[lane]),
      .rsp_entry       (rsp_entry[lane]),
      .rsp_tag         (rsp_tag[lane]),
      .rsp_single      (rsp_single[lane]),
      .rsp_double      (rsp_double[lane]),
      .inject_req      (inject_req[lane]),
      .inject_double   (inject_double),
      .inject_done     (inject_done[lane])
    );
  end

  ring_control u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .cap_write       (cap_write),
    .cap_drop        (cap_drop),
    .cap_guest       (cap_write_guest),
    .tail_set_valid  (tail_set_valid),
    .tail_set_guest  (tail_set_guest),
    .tail_set_ptr    (tail_set_ptr),
    .threshold       (threshold),
    .head_ptr        (head_ptr),
    .tail_ptr        (tail_ptr),
    .fill            (fill),
    .ring_full       (ring_full),
    .compact_request (compact_request)
  );

  // ==========================================================================
  // Second log bank, inputs driven directly, for the priority table
  // ==========================================================================
  logic                            solo_fifo_valid = 1'b0;
  fifo_word_t                      solo_fifo_word = '0;
  logic [3:0]                      solo_fifo_level = '0;
  logic                            solo_fifo_pop;
  logic [GUESTS-1:0][PTR_W-1:0]    solo_head_ptr = '0;
  logic [GUESTS-1:0]               solo_ring_full = '0;
  logic [GUESTS-1:0]               solo_priority = '0;
  logic                            solo_cap_write;
  logic                            solo_cap_drop;
  logic [1:0]                      solo_cap_guest;
  logic                            solo_sw_valid = 1'b0;
  logic [1:0]                      solo_sw_guest = '0;
  logic                            solo_sw_ready;
  logic                            solo_rd_valid = 1'b0;
  logic [1:0]                      solo_rd_guest = '0;
  logic                            solo_rd_ready;
  logic                            solo_rsp_valid;
  entry_t                          solo_rsp_entry;
  logic                            solo_rsp_tag;
  logic                            solo_rsp_single;
  logic                            solo_rsp_double;
  logic                            solo_inject_req = 1'b0;
  logic                            solo_inject_done;

  log_bank u_solo (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_valid      (solo_fifo_valid),
    .fifo_word       (solo_fifo_word),
    .fifo_level      (solo_fifo_level),
    .fifo_pop        (solo_fifo_pop),
    .head_ptr        (solo_head_ptr),
    .ring_full       (solo_ring_full),
    .cap_priority    (solo_priority),
    .cap_write       (solo_cap_write),
    .cap_drop        (solo_cap_drop),
    .cap_guest       (solo_cap_guest),
    .sw_valid        (solo_sw_valid),
    .sw_guest        (solo_sw_guest),
    .sw_addr         (8'd0),
    .sw_entry        ('0),
    .sw_ready        (solo_sw_ready),
    .rd_valid        (solo_rd_valid),
    .rd_guest        (solo_rd_guest),
    .rd_addr         (8'd0),
    .rd_tag          (1'b0),
    .rd_ready        (solo_rd_ready),
    .rsp_valid       (solo_rsp_valid),
    .rsp_entry       (solo_rsp_entry),
    .rsp_tag         (solo_rsp_tag),
    .rsp_single      (solo_rsp_single),
    .rsp_double      (solo_rsp_double),
    .inject_req      (solo_inject_req),
    .inject_double   (1'b0),
    .inject_done     (solo_inject_done)
  );

  // ==========================================================================
  // Encoder and decoder pair for the code tables
  // ==========================================================================
  logic [56:0] code_payload = '0;
  logic [6:0]  code_check;
  logic [63:0] code_word = '0;
  logic [56:0] code_corrected;
  logic        code_single;
  logic        code_double;

  secded_encoder u_encoder (
    .payload (code_payload),
    .check   (code_check)
  );

  secded_decoder u_decoder (
    .word    (code_word),
    .payload (code_corrected),
    .single_error (code_single),
    .double_error (code_double)
  );

  // Reference encoder written from the code description: codeword positions
  // 1 to 63, payload at the positions that are not powers of two.
  function automatic logic [63:0] reference_word(input logic [56:0] payload);
    logic [63:0] position_bit;
    logic [6:0]  check_bits;
    int          next;
    position_bit = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_bit[position] = payload[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      check_bits[k] = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (((position >> k) & 1) == 1 && (position & (position - 1)) != 0) begin
          check_bits[k] ^= position_bit[position];
        end
      end
    end
    check_bits[6] = ^payload ^ ^check_bits[5:0];
    return {check_bits, payload};
  endfunction

  // ==========================================================================
  // Log model
  // ==========================================================================
  entry_t      ring_model [LANES][GUESTS][RING_DEPTH];
  int          error_model [LANES][GUESTS][RING_DEPTH];
  int          model_head [LANES][GUESTS];
  int          model_tail [LANES][GUESTS];
  logic [11:0] model_stamp [GUESTS];
  int          inject_armed [LANES];

  int expect_captured = 0;
  int expect_replay = 0;
  int expect_slot = 0;
  int expect_full = 0;
  int seen_captured = 0;
  int seen_replay = 0;
  int seen_slot = 0;
  int seen_full = 0;
  int seen_inject = 0;

  function automatic entry_t make_entry(input logic [31:0] data, input logic [11:0] offset,
                                        input logic [1:0] cls, input logic [11:0] stamp);
    entry_t entry;
    entry.data  = data;
    entry.ofs   = offset[11:2];
    entry.stamp = stamp;
    entry.cls   = (cls == 2'd0 && offset >= 12'(WINDOW)) ? 2'd1 : cls;
    return entry;
  endfunction

  function automatic int ring_count(input int lane, input int guest);
    return (model_head[lane][guest] - model_tail[lane][guest]) & 511;
  endfunction

  // One capture edge: drives the pins at the falling edge and records the
  // expected result of the writes taken at the next rising edge.
  task automatic capture(input logic [3:0] valid, input logic [3:0][31:0] data,
                         input logic [3:0][11:0] offset, input logic [3:0][1:0] cls,
                         input logic [3:0][1:0] guest, input logic [3:0] replay);
    logic [3:0] logged;
    logic [GUESTS-1:0] advanced;
    @(negedge clk);
    cap_valid  = valid;
    cap_data   = data;
    cap_offset = offset;
    cap_class  = cls;
    cap_guest  = guest;
    cap_replay = replay;
    logged = '0;
    advanced = '0;
    for (int i = 0; i < 4; i++) begin
      if (valid[i]) begin
        if (replay[i]) begin
          expect_replay++;
        end else if (offset[i][1:0] != 2'(i)) begin
          expect_slot++;
        end else if (capture_enable) begin
          logged[i] = 1'b1;
          advanced[guest[i]] = 1'b1;
        end
      end
    end
    for (int g = 0; g < GUESTS; g++) begin
      if (advanced[g]) begin
        model_stamp[g] = model_stamp[g] + 12'd1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (logged[i]) begin
        expect_captured++;
        if (ring_count(i, guest[i]) == RING_DEPTH) begin
          expect_full++;
        end else begin
          ring_model[i][guest[i]][model_head[i][guest[i]] % RING_DEPTH] =
            make_entry(data[i], offset[i], cls[i], model_stamp[guest[i]]);
          error_model[i][guest[i]][model_head[i][guest[i]] % RING_DEPTH] = inject_armed[i];
          inject_armed[i] = 0;
          model_head[i][guest[i]]++;
        end
      end
    end
  endtask

  task automatic capture_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cap_valid = '0;
    end
  endtask

  // One write on one slot, the rest idle
  task automatic capture_one(input int slot, input int guest, input int register_index,
                             input logic [1:0] cls, input logic [31:0] data);
    logic [3:0]       valid;
    logic [3:0][31:0] data_all;
    logic [3:0][11:0] offset_all;
    logic [3:0][1:0]  cls_all;
    logic [3:0][1:0]  guest_all;
    valid = '0;
    data_all = '0;
    offset_all = '0;
    cls_all = '0;
    guest_all = '0;
    valid[slot] = 1'b1;
    data_all[slot] = data;
    offset_all[slot] = 12'(register_index * 4 + slot);
    cls_all[slot] = cls;
    guest_all[slot] = 2'(guest);
    capture(valid, data_all, offset_all, cls_all, guest_all, 4'b0000);
  endtask

  task automatic drain;
    int quiet;
    quiet = 0;
    capture_idle(1);
    while (quiet < 3) begin
      @(negedge clk);
      if (fifo_level == '0 && push_valid == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  typedef struct {
    int     grant_cycle;
    logic   tag;
    entry_t entry;
    int     error;
  } expected_t;

  expected_t expected_queue [LANES][$];
  logic [LANES-1:0] read_granted = '0;
  logic [LANES-1:0] write_granted = '0;
  logic [GUESTS-1:0] previous_request;

  always @(posedge clk) begin
    if (rst_n) begin
      // events
      seen_captured <= seen_captured + $countones(evt_captured);
      seen_replay   <= seen_replay + $countones(evt_drop_replay);
      seen_slot     <= seen_slot + $countones(evt_drop_slot);
      seen_full     <= seen_full + $countones(cap_drop);
      seen_inject   <= seen_inject + $countones(inject_done);

      for (int l = 0; l < LANES; l++) begin
        check(!(push_valid[l] && fifo_level[l] == 4'd8), $sformatf("lane %0d push to a full FIFO", l));
        check(!(inject_done[l] && !cap_write[l]), $sformatf("lane %0d inject_done without a write", l));
        check(!(cap_write[l] && cap_drop[l]), $sformatf("lane %0d write and drop together", l));
        check(fifo_pop[l] == (cap_write[l] | cap_drop[l]), $sformatf("lane %0d pop without write or drop", l));
        if (cap_write[l]) begin
          check(fifo_word[l].guest == cap_write_guest[l], $sformatf("lane %0d cap_guest", l));
        end
      end

      // ring pointers
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < GUESTS; g++) begin
          check(fill[l][g] == PTR_W'(head_ptr[l][g] - tail_ptr[l][g]),
                $sformatf("fill of lane %0d guest %0d", l, g));
          check(ring_full[l][g] == (fill[l][g] == 9'd256),
                $sformatf("ring_full of lane %0d guest %0d", l, g));
        end
      end
      for (int g = 0; g < GUESTS; g++) begin
        check(compact_request[g] == previous_request[g], $sformatf("compact_request of guest %0d", g));
      end

      // responses, then new grants
      for (int l = 0; l < LANES; l++) begin
        if (expected_queue[l].size() > 0 && expected_queue[l][0].grant_cycle + LATENCY == cycle) begin
          expected_t front;
          front = expected_queue[l].pop_front();
          check(rsp_valid[l] == 1'b1, $sformatf("lane %0d no response %0d cycles after the grant", l, LATENCY));
          check(rsp_tag[l] == front.tag, $sformatf("lane %0d response tag", l));
          check(rsp_single[l] == (front.error == 1), $sformatf("lane %0d rsp_single %b, expected error %0d",
                                                               l, rsp_single[l], front.error));
          check(rsp_double[l] == (front.error == 2), $sformatf("lane %0d rsp_double %b, expected error %0d",
                                                               l, rsp_double[l], front.error));
          if (front.error != 2) begin
            check(rsp_entry[l] == front.entry, $sformatf("lane %0d entry %h, expected %h",
                                                         l, rsp_entry[l], front.entry));
          end
        end else begin
          check(rsp_valid[l] == 1'b0, $sformatf("lane %0d response with no read %0d cycles before", l, LATENCY));
        end
      end

      for (int l = 0; l < LANES; l++) begin
        read_granted[l]  <= rd_valid[l] & rd_ready[l];
        write_granted[l] <= sw_valid[l] & sw_ready[l];
        if (rd_valid[l] && rd_ready[l]) begin
          expected_queue[l].push_back('{cycle, rd_tag[l], ring_model[l][rd_guest[l]][rd_addr[l]],
                                        error_model[l][rd_guest[l]][rd_addr[l]]});
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (sw_valid[l] && sw_ready[l]) begin
          ring_model[l][sw_guest][sw_addr[l]] = sw_entry[l];
          error_model[l][sw_guest][sw_addr[l]] = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int g = 0; g < GUESTS; g++) begin
      // a request loaded in the cycle of a tail update of its guest is dropped
      previous_request[g] <= rst_n && (fill[0][g] >= threshold || fill[1][g] >= threshold ||
                                       fill[2][g] >= threshold || fill[3][g] >= threshold) &&
                             !(tail_set_valid && tail_set_guest == 2'(g));
    end
  end

  // Error injection request, held until its write as the register file does
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (inject_done[l]) begin
        inject_req[l] <= 1'b0;
      end
    end
  end

  task automatic arm_injection(input int lane, input bit double_error);
    @(negedge clk);
    inject_double = double_error;
    inject_req[lane] = 1'b1;
    inject_armed[lane] = double_error ? 2 : 1;
  endtask

  // ==========================================================================
  // Read and survivor write drivers
  // ==========================================================================
  task automatic read_one(input int lane, input int guest, input int address, input logic tag);
    @(negedge clk);
    rd_valid[lane] = 1'b1;
    rd_guest[lane] = 2'(guest);
    rd_addr[lane]  = 8'(address);
    rd_tag[lane]   = tag;
    do begin
      @(negedge clk);
    end while (!read_granted[lane]);
    rd_valid[lane] = 1'b0;
  endtask

  // Reads a range of one guest's rings, one request a cycle on every lane,
  // up to the last entry written in each lane
  task automatic read_rings(input int guest, input int first, input int count);
    int issued [LANES];
    int lane_count [LANES];
    for (int l = 0; l < LANES; l++) begin
      issued[l] = 0;
      lane_count[l] = model_head[l][guest] - first;
      if (lane_count[l] > count) begin
        lane_count[l] = count;
      end
    end
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (lane_count[l] > 0) begin
        rd_valid[l] = 1'b1;
        rd_guest[l] = 2'(guest);
        rd_addr[l]  = 8'(first);
        rd_tag[l]   = 1'b0;
      end
    end
    while (rd_valid != '0) begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (read_granted[l]) begin
          issued[l]++;
          if (issued[l] == lane_count[l]) begin
            rd_valid[l] = 1'b0;
          end else begin
            rd_addr[l] = 8'(first + issued[l]);
            rd_tag[l]  = ~rd_tag[l];
          end
        end
      end
    end
    wait_responses();
  endtask

  task automatic wait_responses;
    int remaining;
    do begin
      @(negedge clk);
      remaining = 0;
      for (int l = 0; l < LANES; l++) begin
        remaining += expected_queue[l].size();
      end
    end while (remaining > 0);
  endtask

  task automatic survivor_write(input int lane, input int guest, input int address, input entry_t entry);
    @(negedge clk);
    sw_valid[lane] = 1'b1;
    sw_guest       = 2'(guest);
    sw_addr[lane]  = 8'(address);
    sw_entry[lane] = entry;
    do begin
      @(negedge clk);
    end while (!write_granted[lane]);
    sw_valid[lane] = 1'b0;
  endtask

  task automatic check_counts(input string phase);
    @(negedge clk);
    check(seen_captured == expect_captured, $sformatf("%s: %0d captured, expected %0d", phase, seen_captured, expect_captured));
    check(seen_replay == expect_replay, $sformatf("%s: %0d replay drops, expected %0d", phase, seen_replay, expect_replay));
    check(seen_slot == expect_slot, $sformatf("%s: %0d slot drops, expected %0d", phase, seen_slot, expect_slot));
    check(seen_full == expect_full, $sformatf("%s: %0d full drops, expected %0d", phase, seen_full, expect_full));
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GUESTS; g++) begin
        check(head_ptr[l][g] == PTR_W'(model_head[l][g]), $sformatf("%s: head of lane %0d guest %0d", phase, l, g));
      end
    end
    for (int g = 0; g < GUESTS; g++) begin
      check(stamp_now[g] == model_stamp[g], $sformatf("%s: stamp_now[%0d] %0d, expected %0d",
                                                      phase, g, stamp_now[g], model_stamp[g]));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_code;
    logic [63:0] word;
    for (int trial = 0; trial < 400; trial++) begin
      code_payload = {$urandom(), $urandom()};
      if (trial == 0) begin
        code_payload = '0;
      end
      if (trial == 1) begin
        code_payload = '1;
      end
      #0.1;
      word = reference_word(code_payload);
      check(code_check == word[63:57], $sformatf("check bits %b, expected %b", code_check, word[63:57]));

      code_word = word;
      #0.1;
      check(!code_single && !code_double && code_corrected == code_payload, "clean word");

      for (int position = 0; position < 64; position++) begin
        code_word = word ^ (64'd1 << position);
        #0.1;
        check(code_single && !code_double && code_corrected == code_payload,
              $sformatf("single error at bit %0d not corrected", position));
      end

      for (int pair = 0; pair < 64; pair++) begin
        int first;
        int second;
        first = $urandom_range(63);
        second = (first + 1 + $urandom_range(62)) % 64;
        code_word = word ^ (64'd1 << first) ^ (64'd1 << second);
        #0.1;
        check(!code_single && code_double, $sformatf("double error at bits %0d and %0d not found", first, second));
      end
    end
  endtask

  task automatic test_priority;
    int levels [4] = '{1, 3, 4, 8};
    for (int combination = 0; combination < 8192; combination++) begin
      logic [12:0] pick;
      bit [3:0] taken;
      bit fifo_valid_in;
      bit urgent_bit;
      bit full_bit;
      int head_guest;
      int level;
      bit request;
      bit urgent;
      bit expect_write;
      bit expect_sw;
      bit expect_rd;
      bit expect_drop;
      pick = 13'(combination);
      fifo_valid_in = pick[0];
      level         = levels[pick[2:1]];
      urgent_bit    = pick[3];
      full_bit      = pick[4];
      head_guest    = pick[6:5];

      @(negedge clk);
      solo_fifo_valid            = fifo_valid_in;
      solo_fifo_word             = {$urandom(), $urandom()};
      solo_fifo_word.guest       = 2'(head_guest);
      solo_fifo_level            = 4'(level);
      solo_priority              = 4'($urandom());
      solo_priority[head_guest]  = urgent_bit;
      solo_ring_full             = 4'($urandom());
      solo_ring_full[head_guest] = full_bit;
      solo_sw_valid              = pick[7];
      solo_sw_guest              = pick[9:8];
      solo_rd_valid              = pick[10];
      solo_rd_guest              = pick[12:11];
      solo_inject_req            = 1'($urandom());
      #0.5;

      // the order of the port table, one SRAM each
      taken = '0;
      request = fifo_valid_in && !full_bit;
      urgent = level >= 4 || urgent_bit;
      expect_write = 1'b0;
      expect_sw = 1'b0;
      expect_rd = 1'b0;
      if (request && urgent) begin
        expect_write = 1'b1;
        taken[head_guest] = 1'b1;
      end
      if (solo_sw_valid && !taken[solo_sw_guest]) begin
        expect_sw = 1'b1;
        taken[solo_sw_guest] = 1'b1;
      end
      if (solo_rd_valid && !taken[solo_rd_guest]) begin
        expect_rd = 1'b1;
        taken[solo_rd_guest] = 1'b1;
      end
      if (request && !urgent && !taken[head_guest]) begin
        expect_write = 1'b1;
      end
      expect_drop = fifo_valid_in && full_bit;

      check(solo_cap_write == expect_write && solo_cap_drop == expect_drop &&
            solo_fifo_pop == (expect_write || expect_drop) &&
            (solo_sw_valid && solo_sw_ready) == expect_sw &&
            (solo_rd_valid && solo_rd_ready) == expect_rd &&
            solo_inject_done == (solo_inject_req && expect_write),
            $sformatf("priority case %0d: write %b drop %b sw %b rd %b", combination,
                      solo_cap_write, solo_cap_drop, solo_sw_ready, solo_rd_ready));
      if (expect_write || expect_drop) begin
        check(solo_cap_guest == 2'(head_guest), $sformatf("priority case %0d: cap_guest", combination));
      end
    end
    @(negedge clk);
    solo_fifo_valid = 1'b0;
    solo_sw_valid = 1'b0;
    solo_rd_valid = 1'b0;
    solo_inject_req = 1'b0;
  endtask

  // Slot checks, replay drops, enable, window, shared stamps
  task automatic test_capture;
    logic [3:0][31:0] data;
    logic [3:0][11:0] offset;
    logic [3:0][1:0]  cls;
    logic [3:0][1:0]  guest;

    // four writes of guest 0 in one cycle share one stamp
    for (int i = 0; i < 4; i++) begin
      data[i] = 32'hA000_0000 + 32'(i);
      offset[i] = 12'(16 + i);
      cls[i] = 2'd0;
      guest[i] = 2'd0;
    end
    capture(4'b1111, data, offset, cls, guest, 4'b0000);

    // two guests in one cycle, window edge, ordered classes
    offset = '{12'(WINDOW + 3), 12'(WINDOW - 2), 12'(WINDOW + 1), 12'(WINDOW - 4)};
    cls    = '{2'd0, 2'd0, 2'd0, 2'd2};
    guest  = '{2'd1, 2'd2, 2'd1, 2'd2};
    data   = '{32'h1111_0003, 32'h1111_0002, 32'h1111_0001, 32'h1111_0000};
    capture(4'b1111, data, offset, cls, guest, 4'b0000);

    // replay tag, slot mismatch, and both
    offset = '{12'h103, 12'h105, 12'h101, 12'h102};
    guest  = '{2'd3, 2'd3, 2'd3, 2'd3};
    capture(4'b1111, data, offset, cls, guest, 4'b1001);

    // capture disabled: drops still counted, nothing logged
    capture_idle(2);
    capture_enable = 1'b0;
    offset = '{12'h203, 12'h202, 12'h206, 12'h200};
    capture(4'b1111, data, offset, cls, guest, 4'b0001);
    capture_idle(2);
    capture_enable = 1'b1;

    // top of the offset range
    offset = '{12'hFFF, 12'hFFE, 12'hFFD, 12'hFFC};
    cls    = '{2'd3, 2'd1, 2'd0, 2'd0};
    guest  = '{2'd0, 2'd1, 2'd2, 2'd3};
    capture(4'b1111, data, offset, cls, guest, 4'b0000);

    drain();
    check_counts("capture");
    for (int g = 0; g < GUESTS; g++) begin
      read_rings(g, 0, 2);
    end
  endtask

  // Random capture on all slots with reads of older entries
  task automatic test_random(input int cycles);
    logic [3:0]       valid;
    logic [3:0][31:0] data;
    logic [3:0][11:0] offset;
    logic [3:0][1:0]  cls;
    logic [3:0][1:0]  guest;
    logic [3:0]       replay;
    int               written [GUESTS];
    for (int g = 0; g < GUESTS; g++) begin
      written[g] = model_head[0][g];
      for (int l = 1; l < LANES; l++) begin
        if (model_head[l][g] < written[g]) begin
          written[g] = model_head[l][g];
        end
      end
    end
    fork
      begin
        for (int n = 0; n < cycles; n++) begin
          for (int i = 0; i < 4; i++) begin
            valid[i]  = ($urandom_range(99) < 45);
            data[i]   = $urandom();
            offset[i] = 12'({$urandom_range(1023), 2'(i)});
            if ($urandom_range(99) < 3) begin
              offset[i][1:0] = 2'(i + 1);
            end
            cls[i]    = ($urandom_range(99) < 80) ? 2'd0 : 2'($urandom_range(3));
            guest[i]  = 2'($urandom_range(3));
            replay[i] = ($urandom_range(99) < 3);
          end
          capture(valid, data, offset, cls, guest, replay);
        end
        capture_idle(1);
      end
      begin
        for (int n = 0; n < cycles / 8; n++) begin
          int lane;
          int guest_pick;
          lane = $urandom_range(3);
          guest_pick = $urandom_range(3);
          if (written[guest_pick] > 0) begin
            read_one(lane, guest_pick, $urandom_range(written[guest_pick] - 1), 1'($urandom()));
          end
        end
      end
    join
    drain();
    wait_responses();
    check_counts("random");
  endtask

  // Capture waits behind reads of its SRAM until the FIFO holds four
  task automatic test_held;
    logic [11:0] first_stamp;
    bit          read_stalled;
    int          highest;

    // reads of guest 0 on lane 0 every cycle
    @(negedge clk);
    rd_valid[0] = 1'b1;
    rd_guest[0] = 2'd0;
    rd_addr[0]  = 8'd0;
    rd_tag[0]   = 1'b0;

    first_stamp = model_stamp[0] + 12'd1;
    for (int n = 0; n < 3; n++) begin
      capture_one(0, 0, 300 + n, 2'd0, 32'hC0DE_0000 + 32'(n));
    end
    capture_idle(3);
    check(fifo_level[0] == 4'd3, $sformatf("three writes queued behind reads, level %0d", fifo_level[0]));
    check(cap_write[0] == 1'b0 && rd_ready[0], "read ahead of a capture below four");

    // boundary at the newest queued stamp, then before the oldest
    boundary_active[0] = 1'b1;
    boundary_stamp[0] = model_stamp[0];
    #0.5;
    check(fifo_held[0] == 4'b0001, $sformatf("held %b with guest 0 queued", fifo_held[0]));
    check(fifo_held[1] == 4'b0000, "held on an empty lane");
    boundary_stamp[0] = first_stamp - 12'd1;
    #0.5;
    check(fifo_held[0] == 4'b0000, "held with the boundary before every queued word");
    boundary_stamp[0] = first_stamp;
    #0.5;
    check(fifo_held[0] == 4'b0001, "held with the boundary at the oldest queued word");
    boundary_active[0] = 1'b0;
    #0.5;
    check(fifo_held[0] == 4'b0000, "held without an active boundary");

    // restore boundary: same stamps, guest 1 then guest 0
    restore_guest = 2'd1;
    restore_stamp = model_stamp[0];
    #0.5;
    check(restore_held == 4'b0000, "restore held for a guest with nothing queued");
    restore_guest = 2'd0;
    #0.5;
    check(restore_held == 4'b0001, $sformatf("restore held %b with guest 0 queued", restore_held));
    restore_stamp = first_stamp - 12'd1;
    #0.5;
    check(restore_held == 4'b0000, "restore held with the boundary before every queued word");
    restore_stamp = first_stamp;
    #0.5;
    check(restore_held == 4'b0001, "restore held with the boundary at the oldest queued word");
    restore_guest = 2'd1;

    // a fourth write makes the capture win over the read
    read_stalled = 1'b0;
    highest = 0;
    capture_one(0, 0, 303, 2'd0, 32'hC0DE_0003);
    capture_idle(1);
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      if (fifo_level[0] > 4'(highest)) begin
        highest = fifo_level[0];
      end
      if (fifo_level[0] >= 4'd4) begin
        read_stalled = !rd_ready[0] && cap_write[0];
      end
    end
    check(highest == 4, $sformatf("level reached %0d, expected 4", highest));
    check(read_stalled, "capture at four queued did not win over the read");

    // capture priority drains the rest past the reads
    @(negedge clk);
    cap_priority[0] = 1'b1;
    repeat (5) @(negedge clk);
    check(fifo_level[0] == 4'd0, $sformatf("capture priority left %0d queued", fifo_level[0]));
    cap_priority[0] = 1'b0;
    rd_valid[0] = 1'b0;
    wait_responses();
    drain();
    check_counts("held");
    read_rings(0, model_head[0][0] - 4, 4);
  endtask

  // Single and double injection, correction on read, survivor rewrite
  task automatic test_errors;
    int address_single;
    int address_double;

    arm_injection(1, 1'b0);
    capture_one(1, 2, 500, 2'd0, 32'h5151_5151);
    drain();
    address_single = (model_head[1][2] - 1) % RING_DEPTH;
    check(error_model[1][2][address_single] == 1, "single injection not recorded in the model");
    check(inject_req[1] == 1'b0, "inject request not cleared by inject_done");

    arm_injection(2, 1'b1);
    capture_one(2, 3, 501, 2'd1, 32'hD0D0_D0D0);
    drain();
    address_double = (model_head[2][3] - 1) % RING_DEPTH;
    check(error_model[2][3][address_double] == 2, "double injection not recorded in the model");

    // both entries, and an entry of the same guest on a lane without injection
    read_one(1, 2, address_single, 1'b1);
    read_one(1, 2, address_single, 1'b0);
    read_one(2, 3, address_double, 1'b1);
    read_one(0, 2, 0, 1'b0);
    wait_responses();

    // survivor write of the corrected entry clears the error
    survivor_write(1, 2, address_single, ring_model[1][2][address_single]);
    read_one(1, 2, address_single, 1'b1);
    wait_responses();
    check(seen_inject == 2, $sformatf("%0d inject_done pulses, expected 2", seen_inject));
  endtask

  // Survivor writes, reads and captures on one lane in the same cycles
  task automatic test_mixed;
    entry_t entry;
    entry = make_entry(32'h7777_0000, 12'h040, 2'd2, 12'h055);
    fork
      survivor_write(3, 1, 3, entry);
      read_one(3, 0, 1, 1'b1);
      begin
        capture_one(3, 2, 600, 2'd0, 32'h6060_6060);
        capture_idle(1);
      end
    join
    fork
      survivor_write(3, 1, 4, entry);
      read_one(3, 1, 3, 1'b0);
    join
    drain();
    wait_responses();
    read_one(3, 1, 3, 1'b0);
    read_one(3, 1, 4, 1'b1);
    wait_responses();
    check_counts("mixed");
  endtask

  // Lane 0 ring of guest 1 filled past 256, then its tail moved
  task automatic test_full_ring;
    int room;
    room = RING_DEPTH - ring_count(0, 1);
    for (int n = 0; n < room + 5; n++) begin
      capture_one(0, 1, n % 384, 2'(n % 4), 32'hF000_0000 + 32'(n));
      if (n % 3 == 2) begin
        capture_idle(1);
      end
    end
    drain();
    check_counts("full ring");
    check(ring_full[0][1] == 1'b1 && fill[0][1] == 9'd256, "ring of lane 0 guest 1 not full");
    read_rings(1, 0, 256);

    // the tail of every lane of guest 1 is loaded at once
    @(negedge clk);
    tail_set_valid = 1'b1;
    tail_set_guest = 2'd1;
    for (int l = 0; l < LANES; l++) begin
      tail_set_ptr[l] = tail_ptr[l][1];
    end
    tail_set_ptr[0] = tail_ptr[0][1] + 9'd40;
    model_tail[0][1] = model_tail[0][1] + 40;
    @(negedge clk);
    tail_set_valid = 1'b0;
    check(fill[0][1] == 9'd216 && !ring_full[0][1], $sformatf("fill %0d after the tail moved", fill[0][1]));

    // the ring takes writes again, wrapping over the freed entries
    for (int n = 0; n < 41; n++) begin
      capture_one(0, 1, n, 2'd0, 32'hE000_0000 + 32'(n));
    end
    drain();
    check_counts("after tail set");
    check(ring_full[0][1] == 1'b1, "ring not full again after 41 writes");
    read_rings(1, 0, 40);
  endtask

  // Compaction request follows the fill and the threshold
  task automatic test_threshold;
    @(negedge clk);
    threshold = 9'd256;
    repeat (3) @(negedge clk);
    check(compact_request == 4'b0010, $sformatf("compact_request %b with one full ring", compact_request));

    tail_set_valid = 1'b1;
    tail_set_guest = 2'd1;
    for (int l = 0; l < LANES; l++) begin
      tail_set_ptr[l] = tail_ptr[l][1];
    end
    tail_set_ptr[0] = tail_ptr[0][1] + 9'd56;
    model_tail[0][1] = model_tail[0][1] + 56;
    @(negedge clk);
    tail_set_valid = 1'b0;
    check(fill[0][1] == 9'd200, $sformatf("fill %0d after the tail moved", fill[0][1]));
    threshold = 9'd201;
    repeat (3) @(negedge clk);
    check(compact_request[1] == 1'b0, "compact_request below the threshold");
    threshold = 9'd200;
    repeat (3) @(negedge clk);
    check(compact_request[1] == 1'b1, "compact_request at the threshold");
  endtask

  // Pins held valid through reset are not taken
  task automatic test_reset;
    logic [3:0][11:0] offset;
    for (int i = 0; i < 4; i++) begin
      offset[i] = 12'(i);
    end
    cap_valid  = 4'b1111;
    cap_offset = offset;
    cap_guest  = '0;
    cap_replay = '0;
    repeat (4) begin
      @(negedge clk);
      check(push_valid == '0 && evt_captured == '0, "capture during reset");
    end
    cap_valid = '0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(push_valid == '0, "capture right after reset");
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) begin
      inject_armed[l] = 0;
      for (int g = 0; g < GUESTS; g++) begin
        model_head[l][g] = 0;
        model_tail[l][g] = 0;
        for (int a = 0; a < RING_DEPTH; a++) begin
          ring_model[l][g][a] = '0;
          error_model[l][g][a] = 0;
        end
      end
    end
    for (int g = 0; g < GUESTS; g++) begin
      model_stamp[g] = '0;
    end

    test_code();
    $display("code table done, %0d errors", errors);
    test_reset();
    test_priority();
    $display("priority table done, %0d errors", errors);
    test_capture();
    $display("capture done, %0d errors", errors);
    test_held();
    $display("queue and priority in a lane done, %0d errors", errors);
    test_errors();
    $display("error injection done, %0d errors", errors);
    test_mixed();
    $display("mixed ports done, %0d errors", errors);
    test_random(600);
    $display("random capture done, %0d errors", errors);
    test_full_ring();
    $display("full ring done, %0d errors", errors);
    test_threshold();
    $display("threshold done, %0d errors", errors);

    if (errors == 0) begin
      $display("log_path_tb: %0d checks, 0 failed", checks);
      $finish;
    end else begin
      $fatal(1, "log_path_tb: %0d checks, %0d failed", checks, errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "log_path_tb: time-out");
  end

endmodule
