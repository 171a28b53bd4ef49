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
  input  logic                               pass_tail_valid,
  input  logic [1:0]                         pass_tail_guest,
  input  logic [LANES-1:0][PTR_W-1:0]        pass_tail_ptr,
  input  logic [PTR_W-1:0]                   threshold,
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
  // arbitration. The late cap_write only picks between precomputed values.
  logic [LANES-1:0][GUESTS-1:0] reached;

  for (genvar l = 0; l < LANES; l++) begin : lane
    for (genvar g = 0; g < GUESTS; g++) begin : guest
      logic             written;
      logic             pass_load;
      logic             clear_load;
      logic             tail_load;
      logic [PTR_W-1:0] new_tail;
      logic [PTR_W-1:0] pass_fill;
      logic [PTR_W-1:0] clear_fill;
      logic [PTR_W-1:0] set_fill;
      logic             set_full;
      logic             set_last;
      logic             keep_full;
      logic             keep_last;

      // Both fills and their full tests are ready before the late pass end,
      // clear and cap_write select between them, to keep those selects off
      // the subtractors.
      assign pass_fill  = head_ptr[l][g] - pass_tail_ptr[l];
      assign clear_fill = head_ptr[l][g] - tail_set_ptr[l];
      assign keep_full  = fill[l][g] == PTR_W'(RING_DEPTH);
      assign keep_last  = fill[l][g] == PTR_W'(RING_DEPTH - 1);

      assign written    = cap_write[l] & (cap_guest[l] == 2'(g));
      assign pass_load  = pass_tail_valid & (pass_tail_guest == 2'(g));
      assign clear_load = tail_set_valid & (tail_set_guest == 2'(g));
      assign tail_load  = pass_load | clear_load;
      assign new_tail   = pass_load ? pass_tail_ptr[l] : tail_set_ptr[l];
      assign set_fill   = pass_load ? pass_fill : clear_fill;
      assign set_full   = pass_load ? (pass_fill == PTR_W'(RING_DEPTH)) : (clear_fill == PTR_W'(RING_DEPTH));
      assign set_last   = pass_load ? (pass_fill == PTR_W'(RING_DEPTH - 1)) : (clear_fill == PTR_W'(RING_DEPTH - 1));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_ptr[l][g]  <= '0;
          tail_ptr[l][g]  <= '0;
          fill[l][g]      <= '0;
          ring_full[l][g] <= 1'b0;
        end else begin
          if (written) begin
            head_ptr[l][g] <= head_ptr[l][g] + 1'b1;
          end
          if (tail_load) begin
            tail_ptr[l][g] <= new_tail;
          end
          case ({tail_load, written})
            2'b11:   fill[l][g] <= set_fill + 1'b1;
            2'b10:   fill[l][g] <= set_fill;
            2'b01:   fill[l][g] <= fill[l][g] + 1'b1;
            default: fill[l][g] <= fill[l][g];
          endcase
          case ({tail_load, written})
            2'b11:   ring_full[l][g] <= set_last;
            2'b10:   ring_full[l][g] <= set_full;
            2'b01:   ring_full[l][g] <= keep_last;
            default: ring_full[l][g] <= keep_full;
          endcase
        end
      end

      assign reached[l][g] = fill[l][g] >= threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Compaction request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_request <= '0;
    end else begin
      for (int g = 0; g < GUESTS; g++) begin
        compact_request[g] <= reached[0][g] | reached[1][g] | reached[2][g] | reached[3][g];
      end
    end
  end

endmodule
