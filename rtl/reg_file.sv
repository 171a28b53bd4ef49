// ============================================================================
// reg_file.sv : control, status, counters and interrupt state
// ============================================================================
module reg_file
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               acc_valid,
  input  logic                               acc_write,
  input  logic [15:0]                        acc_addr,
  input  logic [31:0]                        acc_wdata,
  output logic [31:0]                        acc_rdata,
  output logic                               ctl_capture_en,
  output logic                               ctl_auto_compact,
  output logic [PTR_W-1:0]                   ctl_threshold,
  output logic                               ctl_rearm,
  output logic                               cmd_clear_valid,
  output logic                               cmd_compact_valid,
  output logic [1:0]                         cmd_guest,
  output logic [LANES-1:0]                   inject_req,
  output logic                               inject_double,
  input  logic [LANES-1:0]                   inject_done,
  input  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill,
  input  logic [GUESTS-1:0]                  guest_overflow,
  input  logic [GUESTS-1:0]                  guest_invalid,
  input  logic [GUESTS-1:0]                  guest_compacting,
  input  logic [GUESTS-1:0]                  guest_clearing,
  input  logic                               restore_active,
  input  logic                               save_active,
  input  logic [1:0]                         active_guest,
  input  logic [3:0]                         evt_captured,
  input  logic [3:0]                         evt_drop_replay,
  input  logic [3:0]                         evt_drop_slot,
  input  logic [LANES-1:0]                   evt_drop_full,
  input  logic [LANES-1:0]                   evt_corrected,
  input  logic                               evt_uncorrectable,
  input  logic                               evt_pass_done,
  input  logic [2:0]                         evt_kept,
  input  logic [PTR_W+1:0]                   evt_discarded,
  input  logic                               evt_refused,
  input  logic                               evt_overflow,
  output logic                               irq_level
);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h5245_0001;

  localparam int COUNTERS = 8;

  logic [13:0] word;
  logic        in_map;
  logic        write_strobe;

  assign word         = acc_addr[15:2];
  assign in_map       = (word[13:5] == '0);
  assign write_strobe = acc_valid & acc_write & in_map;

  logic hit_control;
  logic hit_threshold;
  logic hit_command;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_inject;
  logic [COUNTERS-1:0] hit_counter;

  assign hit_control    = write_strobe & (word[4:0] == 5'h01);
  assign hit_threshold  = write_strobe & (word[4:0] == 5'h02);
  assign hit_command    = write_strobe & (word[4:0] == 5'h03);
  assign hit_irq_status = write_strobe & (word[4:0] == 5'h05);
  assign hit_irq_enable = write_strobe & (word[4:0] == 5'h06);
  assign hit_inject     = write_strobe & (word[4:0] == 5'h07);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_hit
    assign hit_counter[c] = write_strobe & (word[4:0] == 5'(24 + c));
  end

  // ==========================================================================
  // CONTROL, THRESHOLD, IRQ_ENABLE
  // ==========================================================================
  logic             config_clk;
  logic             capture_en_q;
  logic             auto_compact_q;
  logic [PTR_W-1:0] threshold_q;
  logic [4:0]       irq_enable_q;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (hit_control | hit_threshold | hit_irq_enable),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (config_clk)
  );

  // THRESHOLD takes a write outside 1 to 256 as the nearest end of the range.
  logic [PTR_W-1:0] threshold_next;

  always_comb begin
    if (acc_wdata[8:0] == '0) begin
      threshold_next = PTR_W'(1);
    end else if (acc_wdata[8] && (acc_wdata[7:0] != '0)) begin
      threshold_next = PTR_W'(256);
    end else begin
      threshold_next = acc_wdata[8:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      capture_en_q   <= 1'b1;
      auto_compact_q <= 1'b1;
      threshold_q    <= PTR_W'(96);
      irq_enable_q   <= '0;
    end else begin
      if (hit_control) begin
        capture_en_q   <= acc_wdata[0];
        auto_compact_q <= acc_wdata[1];
      end
      if (hit_threshold) begin
        threshold_q <= threshold_next;
      end
      if (hit_irq_enable) begin
        irq_enable_q <= acc_wdata[4:0];
      end
    end
  end

  assign ctl_capture_en   = capture_en_q;
  assign ctl_auto_compact = auto_compact_q;
  assign ctl_threshold    = threshold_q;

  // A write that sets auto_compact or lowers THRESHOLD lets a guest already
  // at THRESHOLD start one pass, although its log has not changed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rearm <= 1'b0;
    end else begin
      ctl_rearm <= (hit_control & acc_wdata[1] & ~auto_compact_q)
                 | (hit_threshold & (threshold_next < threshold_q));
    end
  end

  // ==========================================================================
  // COMMAND
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_clear_valid   <= 1'b0;
      cmd_compact_valid <= 1'b0;
      cmd_guest         <= '0;
    end else begin
      cmd_clear_valid   <= hit_command & acc_wdata[0];
      cmd_compact_valid <= hit_command & acc_wdata[1] & ~acc_wdata[0];
      if (hit_command) begin
        cmd_guest <= acc_wdata[5:4];
      end
    end
  end

  // ==========================================================================
  // IRQ_STATUS and interrupt level
  // ==========================================================================
  logic [4:0] irq_status_q;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set[0] = evt_overflow;
  assign irq_set[1] = evt_uncorrectable;
  assign irq_set[2] = |evt_corrected;
  assign irq_set[3] = evt_pass_done;
  assign irq_set[4] = evt_refused;

  assign irq_clear = hit_irq_status ? acc_wdata[4:0] : '0;

  // an event in the cycle of a W1C write of its bit wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_level    <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_level    <= |(irq_status_q & irq_enable_q);
    end
  end

  // ==========================================================================
  // ECC_INJECT
  // ==========================================================================
  logic [LANES-1:0] inject_mask_q;
  logic             inject_double_q;

  // a write replaces the mask, even for a lane whose armed write is made now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask_q   <= '0;
      inject_double_q <= 1'b0;
    end else if (hit_inject) begin
      inject_mask_q   <= acc_wdata[3:0];
      inject_double_q <= acc_wdata[8];
    end else begin
      inject_mask_q   <= inject_mask_q & ~inject_done;
    end
  end

  assign inject_req    = inject_mask_q;
  assign inject_double = inject_double_q;

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // Each counter is split after bit 7. The carry out of the low byte is
  // registered and added to the upper 24 bits one cycle later, and a read
  // adds a pending carry back in, so the value read is always exact. The
  // discards of a pass (up to 1,024) arrive at once, so bits of an increment
  // above the low byte go straight into the upper part.
  localparam int LOW_W       = 8;
  localparam int HIGH_W      = 32 - LOW_W;
  localparam int INCREMENT_W = PTR_W + 2;

  logic [COUNTERS-2:0][2:0]             events;
  logic [COUNTERS-1:0][INCREMENT_W-1:0] increment;

  assign events[0] = 3'(evt_captured[0]) + 3'(evt_captured[1]) + 3'(evt_captured[2]) + 3'(evt_captured[3]);
  assign events[1] = 3'(evt_drop_full[0]) + 3'(evt_drop_full[1]) + 3'(evt_drop_full[2]) + 3'(evt_drop_full[3]);
  assign events[2] = 3'(evt_drop_replay[0]) + 3'(evt_drop_replay[1]) + 3'(evt_drop_replay[2]) + 3'(evt_drop_replay[3]);
  assign events[3] = 3'(evt_drop_slot[0]) + 3'(evt_drop_slot[1]) + 3'(evt_drop_slot[2]) + 3'(evt_drop_slot[3]);
  assign events[4] = 3'(evt_corrected[0]) + 3'(evt_corrected[1]) + 3'(evt_corrected[2]) + 3'(evt_corrected[3]);
  assign events[5] = 3'(evt_uncorrectable);
  assign events[6] = 3'(evt_pass_done);

  for (genvar c = 0; c < COUNTERS - 1; c++) begin : g_event
    assign increment[c] = INCREMENT_W'(events[c]);
  end
  assign increment[COUNTERS-1] = evt_discarded;

  logic [COUNTERS-1:0][LOW_W-1:0]  count_low;
  logic [COUNTERS-1:0][HIGH_W-1:0] count_high;
  logic [COUNTERS-1:0]             carry_pending;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic              counter_clk;
    logic [LOW_W:0]    low_sum;
    logic [HIGH_W-1:0] high_step;
    logic [LOW_W-1:0]  low_q;
    logic [HIGH_W-1:0] high_q;
    logic              carry_q;

    assign low_sum   = {1'b0, low_q} + (LOW_W + 1)'(increment[c][LOW_W-1:0]);
    assign high_step = HIGH_W'(increment[c][INCREMENT_W-1:LOW_W]);

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((increment[c] != '0) | carry_q | hit_counter[c]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (counter_clk)
    );

    // a write clears the counter, and events of the same cycle count after it
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        low_q   <= '0;
        high_q  <= '0;
        carry_q <= 1'b0;
      end else if (hit_counter[c]) begin
        low_q   <= increment[c][LOW_W-1:0];
        high_q  <= high_step;
        carry_q <= 1'b0;
      end else begin
        low_q   <= low_sum[LOW_W-1:0];
        high_q  <= high_q + high_step + HIGH_W'(carry_q);
        carry_q <= low_sum[LOW_W];
      end
    end

    assign count_low[c]     = low_q;
    assign count_high[c]    = high_q;
    assign carry_pending[c] = carry_q;
  end

  // evt_kept has no register of its own
  logic unused_kept;

  assign unused_kept = ^evt_kept;

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0]       read_value;
  logic [HIGH_W-1:0] read_high;
  logic              read_carry;
  logic              read_is_counter;
  logic [1:0]        fill_guest;
  logic [1:0]        fill_lane;

  // word 8 + 4g + l, so the guest is word[3:2] minus 2
  assign fill_guest = {~word[3], word[2]};
  assign fill_lane  = word[1:0];

  // register words first, counters merged after the carry fix-up
  always_comb begin
    read_value = '0;
    case (word[4:0])
      5'h00: read_value = ID_VALUE;
      5'h01: read_value = {30'd0, auto_compact_q, capture_en_q};
      5'h02: read_value = {23'd0, threshold_q};
      5'h04: begin
        for (int g = 0; g < GUESTS; g++) begin
          read_value[4*g]   = guest_overflow[g];
          read_value[4*g+1] = guest_invalid[g];
          read_value[4*g+2] = guest_compacting[g];
          read_value[4*g+3] = guest_clearing[g];
        end
        read_value[16]    = restore_active;
        read_value[17]    = save_active;
        read_value[19:18] = active_guest;
      end
      5'h05: read_value = {27'd0, irq_status_q};
      5'h06: read_value = {27'd0, irq_enable_q};
      5'h07: read_value = {23'd0, inject_double_q, 4'd0, inject_mask_q};
      default: begin
        if ((word[4:0] >= 5'h08) && (word[4:0] < 5'h18)) begin
          read_value = {23'd0, fill[fill_lane][fill_guest]};
        end
      end
    endcase
    if (!in_map) begin
      read_value = '0;
    end
  end

  assign read_is_counter = in_map & (word[4:3] == 2'b11);
  assign read_high       = count_high[word[2:0]];
  assign read_carry      = carry_pending[word[2:0]];

  logic              rdata_clk;
  logic              rdata_counter_q;
  logic [31:0]       rdata_value_q;
  logic [HIGH_W-1:0] rdata_high_q;
  logic              rdata_carry_q;
  logic [LOW_W-1:0]  rdata_low_q;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_counter_q <= read_is_counter;
    rdata_value_q   <= read_value;
    rdata_high_q    <= read_high;
    rdata_carry_q   <= read_carry;
    rdata_low_q     <= count_low[word[2:0]];
  end

  assign acc_rdata = rdata_counter_q ? {rdata_high_q + HIGH_W'(rdata_carry_q), rdata_low_q} : rdata_value_q;

endmodule
