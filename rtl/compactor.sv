// ============================================================================
// compactor.sv : seen test, renumbering and survivor writes
// ============================================================================
module compactor
  import replay_pkg::*;
#(
  parameter int WINDOW = 1536
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,
  input  logic                               resume,
  input  logic [1:0]                         guest,
  input  logic [STAMP_W-1:0]                 boundary,
  input  logic [LANES-1:0][PTR_W-1:0]        region_top,
  input  logic                               abort,
  input  logic                               in_valid,
  input  logic [2:0]                         in_count,
  input  entry_t [3:0]                       in_entry,
  input  logic [3:0][1:0]                    in_lane,
  output logic                               in_ready,
  input  logic                               input_done,
  output logic [LANES-1:0]                   sw_valid,
  output logic [1:0]                         sw_guest,
  output logic [LANES-1:0][ADDR_W-1:0]       sw_addr,
  output entry_t [LANES-1:0]                 sw_entry,
  input  logic [LANES-1:0]                   sw_ready,
  output logic                               pass_done,
  output logic [LANES-1:0][PTR_W-1:0]        new_tail,
  output logic [LANES-1:0][PTR_W-1:0]        next_ptr,
  output logic                               idle,
  output logic [2:0]                         evt_kept,
  output logic [PTR_W+1:0]                   evt_discarded
);

  localparam int SEEN_BITS   = WINDOW / 4;
  localparam int GROUPS      = WINDOW / 64;
  localparam int GROUP_W     = OFS_W - 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int SLOT_W      = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);
  localparam int DISCARD_W   = PTR_W + 2;

  function automatic logic [SLOT_W-1:0] slot_after(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : slot + SLOT_W'(1);
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ==========================================================================
  // Pass state
  // ==========================================================================
  logic                          active;
  logic [1:0]                    pass_guest;
  logic                          drained;
  logic                          finish;

  logic [LANES-1:0]              a_valid;
  logic [LANES-1:0]              b_valid;
  logic [LANES-1:0]              c_valid;
  logic [LANES-1:0][COUNT_W-1:0] occupancy;

  always_comb begin
    drained = ~|a_valid & ~|b_valid & ~|c_valid;
    for (int l = 0; l < LANES; l++) begin
      drained = drained & (occupancy[l] == '0);
    end
  end

  // Resume ignores input_done for one cycle, because the merge has not yet
  // seen the restarted readers. pass_done is not registered, so that a
  // restore that pauses the pass in the same cycle cannot hide it. abort is
  // left out: context control raises it only without pass_done, and reading
  // it here would close a combinational loop through that test.
  assign finish    = active & ~start & ~resume & input_done & ~in_valid & drained;
  assign pass_done = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (abort || finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_guest <= guest;
    end
  end

  assign idle     = drained;
  assign sw_guest = pass_guest;

  // ==========================================================================
  // Input decode, merge order
  // ==========================================================================
  logic [3:0]                   slot_valid;
  logic [3:0]                   slot_ordered;
  logic [3:0]                   slot_oldest;
  logic [3:0][3:0]              group_equal;
  logic [3:0][3:0]              stamp_equal;
  logic [3:0]                   cleared_by_newer;
  logic [3:0]                   cleared_by_older;
  logic [3:0]                   continues;
  logic [GROUPS-1:0]            clear_decode;
  logic                         carry_valid;
  logic [STAMP_W-1:0]           carry_stamp;
  logic [STAMP_W-1:0]           oldest_stamp;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_valid[i]   = in_valid & active & (3'(i) < in_count);
      slot_oldest[i]  = slot_valid[i] & (3'(i + 1) == in_count);
      slot_ordered[i] = in_entry[i].cls != 2'd0;
      continues[i]    = carry_valid & (in_entry[i].stamp == carry_stamp);
    end
  end

  // pairwise group and stamp match
  always_comb begin
    group_equal = '0;
    stamp_equal = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        group_equal[i][j] = in_entry[i].ofs[OFS_W-1:4] == in_entry[j].ofs[OFS_W-1:4];
        group_equal[j][i] = group_equal[i][j];
        stamp_equal[i][j] = in_entry[i].stamp == in_entry[j].stamp;
      end
    end
  end

  // ordered clears seen by each entry of the cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cleared_by_newer[i] = 1'b0;
      cleared_by_older[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          cleared_by_newer[i] = cleared_by_newer[i] | (slot_valid[j] & slot_ordered[j] & group_equal[i][j]);
        end
        if (j > i) begin
          cleared_by_older[i] = cleared_by_older[i] | (slot_valid[j] & slot_ordered[j] & group_equal[i][j]);
        end
      end
    end
  end

  // group clear, decoded once for all four arrays
  always_comb begin
    clear_decode = '0;
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (slot_valid[i] && slot_ordered[i] && in_entry[i].ofs[OFS_W-1:4] == GROUP_W'(g)) begin
          clear_decode[g] = 1'b1;
        end
      end
    end
  end

  // last old stamp of the previous cycle, for stamps that straddle cycles
  always_comb begin
    oldest_stamp = '0;
    for (int i = 0; i < 4; i++) begin
      oldest_stamp = oldest_stamp | ({STAMP_W{slot_oldest[i]}} & in_entry[i].stamp);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      carry_valid <= 1'b0;
    end else if (|slot_valid) begin
      carry_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (|slot_valid) begin
      carry_stamp <= oldest_stamp;
    end
  end

  // ==========================================================================
  // Lane routing
  // ==========================================================================
  logic   [LANES-1:0][3:0]      select;
  logic   [LANES-1:0]           take;
  entry_t [LANES-1:0]           lane_entry;
  logic   [LANES-1:0][3:0]      lane_newer;
  logic   [LANES-1:0][3:0]      lane_newer_same;
  logic   [LANES-1:0]           lane_cleared;
  logic   [LANES-1:0]           lane_cleared_later;
  logic   [LANES-1:0]           lane_continues;
  logic   [LANES-1:0]           lane_oldest;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        select[l][i] = slot_valid[i] & (in_lane[i] == 2'(l));
      end
      take[l] = |select[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l]         = '0;
      lane_cleared[l]       = 1'b0;
      lane_cleared_later[l] = 1'b0;
      lane_continues[l]     = 1'b0;
      lane_oldest[l]        = 1'b0;
      for (int i = 0; i < 4; i++) begin
        lane_entry[l]         = lane_entry[l] | ({$bits(entry_t){select[l][i]}} & in_entry[i]);
        lane_cleared[l]       = lane_cleared[l] | (select[l][i] & cleared_by_newer[i]);
        lane_cleared_later[l] = lane_cleared_later[l] | (select[l][i] & cleared_by_older[i]);
        lane_continues[l]     = lane_continues[l] | (select[l][i] & continues[i]);
        lane_oldest[l]        = lane_oldest[l] | (select[l][i] & slot_oldest[i]);
      end
    end
  end

  // lane k holds a newer entry than lane l, and whether it shares the stamp
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_newer[l][k]      = 1'b0;
        lane_newer_same[l][k] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            if (j < i) begin
              lane_newer[l][k]      = lane_newer[l][k] | (select[l][i] & select[k][j]);
              lane_newer_same[l][k] = lane_newer_same[l][k] | (select[l][i] & select[k][j] & stamp_equal[i][j]);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stage A: routed entries
  // ==========================================================================
  logic [LANES-1:0][OFS_W-1:0]  a_ofs;
  logic [LANES-1:0]             a_ordered;
  logic [LANES-1:0]             a_cleared;
  logic [LANES-1:0]             a_cleared_later;
  logic [LANES-1:0]             a_continues;
  logic [LANES-1:0]             a_oldest;
  logic [LANES-1:0][3:0]        a_newer;
  logic [LANES-1:0][3:0]        a_newer_same;
  logic [GROUPS-1:0]            a_clear_groups;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      a_valid <= '0;
    end else begin
      a_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      a_ofs[l]     <= lane_entry[l].ofs;
      a_ordered[l] <= lane_entry[l].cls != 2'd0;
    end
    a_cleared       <= lane_cleared;
    a_cleared_later <= lane_cleared_later;
    a_continues     <= lane_continues;
    a_oldest        <= lane_oldest;
    a_newer         <= lane_newer;
    a_newer_same    <= lane_newer_same;
    a_clear_groups  <= clear_decode;
  end

  // ==========================================================================
  // Stage B: seen test and set
  // ==========================================================================
  logic [LANES-1:0]             seen;
  logic [LANES-1:0]             set_valid;
  logic [LANES-1:0]             kept;

  for (genvar l = 0; l < LANES; l++) begin : lane_seen
    // A class 0 entry followed in its cycle by an older ordered entry of its
    // group skips the set, since that clear lands after it.
    assign set_valid[l] = a_valid[l] & ~a_ordered[l] & ~a_cleared_later[l];

    seen_array #(.BITS(SEEN_BITS)) u_seen (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flash_clear (start),
      .test_index  (a_ofs[l]),
      .test_seen   (seen[l]),
      .set_valid   (set_valid[l]),
      .group_clear (a_clear_groups)
    );

    assign kept[l] = a_ordered[l] | a_cleared[l] | ~seen[l];
  end

  logic [LANES-1:0]             b_kept;
  logic [LANES-1:0]             b_continues;
  logic [LANES-1:0]             b_oldest;
  logic [LANES-1:0][3:0]        b_newer;
  logic [LANES-1:0][3:0]        b_newer_same;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      b_valid <= '0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_kept       <= kept;
    b_continues  <= a_continues;
    b_oldest     <= a_oldest;
    b_newer      <= a_newer;
    b_newer_same <= a_newer_same;
  end

  // ==========================================================================
  // Stage C: renumbering
  // ==========================================================================
  logic [LANES-1:0]             c_kept;
  logic [LANES-1:0]             c_continues;
  logic [LANES-1:0]             c_oldest;
  logic [LANES-1:0][3:0]        c_newer;
  logic [LANES-1:0][3:0]        c_newer_same;
  logic                         carry_kept;
  logic [STAMP_W-1:0]           renumber_base;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      c_valid <= '0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_kept       <= b_kept;
    c_continues  <= b_continues;
    c_oldest     <= b_oldest;
    c_newer      <= b_newer;
    c_newer_same <= b_newer_same;
  end

  logic [LANES-1:0]              prior_kept;
  logic [LANES-1:0]              new_step;
  logic [LANES-1:0][2:0]         step_count;
  logic [2:0]                    step_total;
  logic [4:0][STAMP_W-1:0]       base_minus;
  logic [LANES-1:0][STAMP_W-1:0] new_stamp;

  // A new stamp starts at a kept entry whose old stamp has no kept entry yet.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      prior_kept[l] = |(c_newer_same[l] & c_kept) | (c_continues[l] & carry_kept);
      new_step[l]   = c_valid[l] & c_kept[l] & ~prior_kept[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      step_count[l] = count_ones(new_step & (c_newer[l] | (4'd1 << l)));
    end
    step_total = count_ones(new_step);
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      base_minus[k] = renumber_base - STAMP_W'(k);
    end
    for (int l = 0; l < LANES; l++) begin
      new_stamp[l] = base_minus[step_count[l]];
    end
  end

  // The base starts one above the boundary, so the first step gives B.
  always_ff @(posedge clk) begin
    if (start) begin
      renumber_base <= boundary + STAMP_W'(1);
      carry_kept    <= 1'b0;
    end else if (|c_valid) begin
      renumber_base <= base_minus[step_total];
      carry_kept    <= |(c_oldest & (c_kept | prior_kept));
    end
  end

  assign evt_kept = count_ones(c_valid & c_kept);

  // Discards are summed over the pass and reported in the cycle after
  // pass_done, because a pass stopped by abort must count none.
  logic [DISCARD_W-1:0] pass_discarded;

  always_ff @(posedge clk) begin
    if (start) begin
      pass_discarded <= '0;
    end else if (|c_valid) begin
      pass_discarded <= pass_discarded + DISCARD_W'(count_ones(c_valid & ~c_kept));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_discarded <= '0;
    end else begin
      evt_discarded <= finish ? pass_discarded : '0;
    end
  end

  // ==========================================================================
  // Survivor queues
  // ==========================================================================
  logic [LANES-1:0][SLOT_W-1:0]  alloc_slot;
  logic [LANES-1:0][SLOT_W-1:0]  resolve_slot;
  logic [LANES-1:0][SLOT_W-1:0]  head_slot;
  logic [LANES-1:0][COUNT_W-1:0] resolved;
  logic [LANES-1:0]              head_ready;
  logic [LANES-1:0]              pop;
  logic [LANES-1:0]              granted;
  logic [LANES-1:0]              room;

  logic [LANES-1:0][QUEUE_DEPTH-1:0][1:0]         slot_cls;
  logic [LANES-1:0][QUEUE_DEPTH-1:0][OFS_W-1:0]   slot_ofs;
  logic [LANES-1:0][QUEUE_DEPTH-1:0][DATA_W-1:0]  slot_data;
  logic [LANES-1:0][QUEUE_DEPTH-1:0][STAMP_W-1:0] slot_stamp;
  logic [LANES-1:0][QUEUE_DEPTH-1:0]              slot_keep;

  logic [LANES-1:0][PTR_W-1:0]   write_ptr;
  logic [LANES-1:0][PTR_W-1:0]   tail_ptr;
  logic [LANES-1:0][PTR_W-1:0]   read_ptr;

  for (genvar l = 0; l < LANES; l++) begin : lane_queue
    logic [QUEUE_DEPTH-1:0] entry_clk;
    logic [QUEUE_DEPTH-1:0] result_clk;
    logic [QUEUE_DEPTH-1:0] entry_enable;
    logic [QUEUE_DEPTH-1:0] result_enable;

    // Every survivor is written, unchanged ones too, so that an entry read
    // with a corrected single-bit error goes back to the ring clean.
    assign head_ready[l] = resolved[l] != '0;
    assign sw_valid[l]   = head_ready[l] & slot_keep[l][head_slot[l]];
    assign granted[l]    = sw_valid[l] & sw_ready[l];
    assign pop[l]        = head_ready[l] & (~slot_keep[l][head_slot[l]] | sw_ready[l]);

    assign sw_addr[l]        = write_ptr[l][ADDR_W-1:0];
    assign sw_entry[l].cls   = slot_cls[l][head_slot[l]];
    assign sw_entry[l].stamp = slot_stamp[l][head_slot[l]];
    assign sw_entry[l].ofs   = slot_ofs[l][head_slot[l]];
    assign sw_entry[l].data  = slot_data[l][head_slot[l]];

    // A release granted now arrives one cycle after the entry already in the
    // merge output register, so both must fit.
    assign room[l] = (occupancy[l] + COUNT_W'(take[l])) < COUNT_W'(QUEUE_DEPTH);

    // pointers and counts
    always_ff @(posedge clk) begin
      if (!rst_n || start || abort) begin
        alloc_slot[l]   <= '0;
        resolve_slot[l] <= '0;
        head_slot[l]    <= '0;
        occupancy[l]    <= '0;
        resolved[l]     <= '0;
      end else begin
        if (take[l]) begin
          alloc_slot[l] <= slot_after(alloc_slot[l]);
        end
        if (c_valid[l]) begin
          resolve_slot[l] <= slot_after(resolve_slot[l]);
        end
        if (pop[l]) begin
          head_slot[l] <= slot_after(head_slot[l]);
        end
        occupancy[l] <= occupancy[l] + COUNT_W'(take[l]) - COUNT_W'(pop[l]);
        resolved[l]  <= resolved[l] + COUNT_W'(c_valid[l]) - COUNT_W'(pop[l]);
      end
    end

    // slot storage, entry written on take, stamp and keep on renumbering
    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : slot
      assign entry_enable[s]  = take[l] & (alloc_slot[l] == SLOT_W'(s));
      assign result_enable[s] = c_valid[l] & (resolve_slot[l] == SLOT_W'(s));

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_enable[s]),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (entry_clk[s])
      );

      clock_gate u_result_gate (
        .clk     (clk),
        .enable  (result_enable[s]),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (result_clk[s])
      );

      logic [1:0]         cls_q;
      logic [OFS_W-1:0]   ofs_q;
      logic [DATA_W-1:0]  data_q;
      logic [STAMP_W-1:0] stamp_q;
      logic               keep_q;

      always_ff @(posedge entry_clk[s]) begin
        cls_q  <= lane_entry[l].cls;
        ofs_q  <= lane_entry[l].ofs;
        data_q <= lane_entry[l].data;
      end

      always_ff @(posedge result_clk[s]) begin
        stamp_q <= new_stamp[l];
        keep_q  <= c_kept[l];
      end

      assign slot_cls[l][s]   = cls_q;
      assign slot_ofs[l][s]   = ofs_q;
      assign slot_data[l][s]  = data_q;
      assign slot_stamp[l][s] = stamp_q;
      assign slot_keep[l][s]  = keep_q;
    end

    // ring positions
    always_ff @(posedge clk) begin
      if (start) begin
        write_ptr[l] <= region_top[l];
        tail_ptr[l]  <= region_top[l] + PTR_W'(1);
        read_ptr[l]  <= region_top[l];
      end else begin
        if (granted[l]) begin
          write_ptr[l] <= write_ptr[l] - PTR_W'(1);
          tail_ptr[l]  <= write_ptr[l];
        end
        if (take[l]) begin
          read_ptr[l] <= read_ptr[l] - PTR_W'(1);
        end
      end
    end
  end

  assign in_ready = active & (&room);
  assign new_tail = tail_ptr;
  assign next_ptr = read_ptr;

endmodule
