// ============================================================================
// ring_control.sv : ring pointers and fill of sixteen rings
// ============================================================================
module ring_control
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [LANES-1:0]                   cap_write,
  input  logic [LANES-1:0]                   cap_drop,
  input  logic [LANES-1:0][1:0]              cap_guest,
  input  logic                               tail_set_valid,
  input  logic [1:0]                         tail_set_guest,
  input  logic [LANES-1:0][PTR_W-1:0]        tail_set_ptr,
  input  logic [PTR_W-1:0]                   threshold,
  input  logic                               rearm,
  input  logic [GUESTS-1:0]                  compacting,
  input  logic [LANES-1:0][PTR_W-1:0]        region_top,
  output logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] head_ptr,
  output logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] tail_ptr,
  output logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill,
  output logic [LANES-1:0][GUESTS-1:0]       ring_full,
  output logic [GUESTS-1:0]                  compact_request
);

  // A dropped write leaves the pointers alone.
  logic unused_drop;
  assign unused_drop = ^cap_drop;

  // --------------------------------------------------------------------------
  // Pointers, fill and full of each ring
  // --------------------------------------------------------------------------
  // Fill and full are registers loaded from the next pointer values, so they
  // always equal head - tail without a subtractor in front of the capture
  // arbitration. The late cap_write only picks between two precomputed values.
  logic [LANES-1:0][GUESTS-1:0] reached;
  logic [LANES-1:0][GUESTS-1:0] written;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [PTR_W-1:0] set_fill;

    // one subtractor a lane, since a tail set names one guest
    assign set_fill = head_ptr[l][tail_set_guest] - tail_set_ptr[l];

    for (genvar g = 0; g < GUESTS; g++) begin : guest
      logic             tail_load;
      logic [PTR_W-1:0] base_fill;

      assign written[l][g] = cap_write[l] & (cap_guest[l] == 2'(g));
      assign tail_load     = tail_set_valid & (tail_set_guest == 2'(g));
      assign base_fill     = tail_load ? set_fill : fill[l][g];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_ptr[l][g]  <= '0;
          tail_ptr[l][g]  <= '0;
          fill[l][g]      <= '0;
          ring_full[l][g] <= 1'b0;
        end else begin
          if (written[l][g]) begin
            head_ptr[l][g] <= head_ptr[l][g] + 1'b1;
          end
          if (tail_load) begin
            tail_ptr[l][g] <= tail_set_ptr[l];
          end
          fill[l][g]      <= written[l][g] ? base_fill + 1'b1 : base_fill;
          ring_full[l][g] <= written[l][g] ? (base_fill == PTR_W'(RING_DEPTH - 1)) : (base_fill == PTR_W'(RING_DEPTH));
        end
      end

      assign reached[l][g] = fill[l][g] >= threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Log changed since the last pass
  // --------------------------------------------------------------------------
  // A pass over an unchanged log frees nothing, so a ring at THRESHOLD or
  // more asks for a pass only while its guest's log has changed. A write
  // sets the flag, and so does rearm (auto_compact set or THRESHOLD
  // lowered). At the tail update of a pass it is set again only if a write
  // landed above a region top, which that pass did not read.
  logic [GUESTS-1:0]           changed;
  logic [LANES-1:0][PTR_W-1:0] pass_head;
  logic                        pass_moved;

  always_comb begin
    pass_moved = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      pass_head[l] = '0;
      for (int g = 0; g < GUESTS; g++) begin
        pass_head[l] = pass_head[l] | ({PTR_W{compacting[g]}} & head_ptr[l][g]);
      end
      pass_moved = pass_moved | (pass_head[l] != region_top[l] + PTR_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GUESTS; g++) begin
      if (!rst_n) begin
        changed[g] <= 1'b0;
      end else if (tail_set_valid && (tail_set_guest == 2'(g)) && compacting[g]) begin
        changed[g] <= pass_moved | written[0][g] | written[1][g] | written[2][g] | written[3][g] | rearm;
      end else begin
        changed[g] <= changed[g] | written[0][g] | written[1][g] | written[2][g] | written[3][g] | rearm;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compaction request
  // --------------------------------------------------------------------------
  // The request is dropped for the cycle after a tail update of its guest,
  // because it was loaded from the fill before the update. Without that the
  // guest whose pass just ended would win the next pick a second time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_request <= '0;
    end else begin
      for (int g = 0; g < GUESTS; g++) begin
        compact_request[g] <= (reached[0][g] | reached[1][g] | reached[2][g] | reached[3][g]) & changed[g]
                            & ~(tail_set_valid & (tail_set_guest == 2'(g)));
      end
    end
  end

endmodule
