// ============================================================================
// context_control.sv : save, restore, compaction and clear sequencing
// ============================================================================
module context_control
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ctx_req,
  input  logic                               ctx_op,
  input  logic [1:0]                         ctx_guest,
  output logic                               ctx_ack,
  output logic [1:0]                         ctx_status,
  input  logic [GUESTS-1:0][STAMP_W-1:0]     stamp_now,
  output logic [GUESTS-1:0]                  boundary_active,
  output logic [GUESTS-1:0][STAMP_W-1:0]     boundary_stamp,
  input  logic [LANES-1:0][GUESTS-1:0]       fifo_held,
  output logic [STAMP_W-1:0]                 restore_boundary,
  input  logic [LANES-1:0]                   restore_held,
  output logic [GUESTS-1:0]                  cap_priority,
  output logic [GUESTS-1:0]                  ring_open,
  input  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] head_ptr,
  input  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] tail_ptr,
  input  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill,
  input  logic [LANES-1:0]                   cap_drop,
  input  logic [LANES-1:0][1:0]              cap_guest,
  input  logic [GUESTS-1:0]                  compact_request,
  output logic                               tail_set_valid,
  output logic [1:0]                         tail_set_guest,
  output logic [LANES-1:0][PTR_W-1:0]        tail_set_ptr,
  output logic [LANES-1:0]                   reader_start,
  output logic                               reader_dir,
  output logic [1:0]                         reader_guest,
  output logic [LANES-1:0][PTR_W-1:0]        reader_first,
  output logic [LANES-1:0][PTR_W-1:0]        reader_count,
  output logic                               reader_flush,
  input  logic [LANES-1:0]                   lane_error,
  output logic                               merge_dir,
  output logic                               merge_flush,
  output logic                               merge_to_comp,
  input  logic                               merge_done,
  output logic                               comp_start,
  output logic                               comp_resume,
  output logic [1:0]                         comp_guest,
  output logic [STAMP_W-1:0]                 comp_boundary,
  output logic [LANES-1:0][PTR_W-1:0]        comp_region_top,
  output logic                               comp_abort,
  input  logic                               comp_pass_done,
  input  logic [LANES-1:0][PTR_W-1:0]        comp_new_tail,
  input  logic [LANES-1:0][PTR_W-1:0]        comp_next_ptr,
  input  logic                               comp_idle,
  output logic                               pb_start,
  output logic                               pb_finish,
  input  logic                               pb_last_done,
  input  logic                               auto_compact,
  input  logic                               cmd_clear_valid,
  input  logic                               cmd_compact_valid,
  input  logic [1:0]                         cmd_guest,
  output logic [GUESTS-1:0]                  guest_overflow,
  output logic [GUESTS-1:0]                  guest_invalid,
  output logic [GUESTS-1:0]                  guest_compacting,
  output logic [GUESTS-1:0]                  guest_clearing,
  output logic                               restore_active,
  output logic                               save_active,
  output logic [1:0]                         active_guest,
  output logic                               evt_pass_done,
  output logic                               evt_uncorrectable,
  output logic                               evt_refused,
  output logic                               evt_overflow
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd1;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;

  // ==========================================================================
  // West-edge registers
  // ==========================================================================
  logic       req_q;
  logic       op_q;
  logic [1:0] guest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      op_q    <= 1'b0;
      guest_q <= '0;
    end else begin
      req_q   <= ctx_req;
      op_q    <= ctx_op;
      guest_q <= ctx_guest;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [3:0] {
    CTX_IDLE,
    CTX_SAVE_CLAIM,
    CTX_SAVE_WAIT,
    CTX_REST_BLOCKED,
    CTX_REST_HELD,
    CTX_REST_LAUNCH,
    CTX_REST_RUN,
    CTX_REST_DRAIN,
    CTX_ACK
  } ctx_state_t;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_READY,
    PASS_START,
    PASS_RUN,
    PASS_PAUSED,
    PASS_RESUME
  } pass_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_SET
  } clear_state_t;

  ctx_state_t   ctx_state;
  pass_state_t  pass_state;
  clear_state_t clear_state;

  logic [1:0] pass_guest;
  logic [1:0] clear_guest;

  logic [GUESTS-1:0] overflow_q;
  logic [GUESTS-1:0] invalid_q;
  logic [GUESTS-1:0] clear_pending;
  logic [GUESTS-1:0] compact_pending;

  // ==========================================================================
  // Guest boundaries
  // ==========================================================================
  // A boundary that no sequence holds follows stamp_now one cycle behind, so
  // fifo_held then tells whether the lane FIFOs hold any older word of the
  // guest. A sequence claims it and freezes it at stamp_now of that cycle.
  logic [GUESTS-1:0]              boundary_hold;
  logic [GUESTS-1:0][STAMP_W-1:0] boundary_q;
  logic [GUESTS-1:0]              claim_ctx;
  logic [GUESTS-1:0]              claim_clear;
  logic [GUESTS-1:0]              claim_pass;
  logic [GUESTS-1:0]              release_ctx;
  logic [GUESTS-1:0]              restore_take;
  logic [GUESTS-1:0]              ctx_take;
  logic [GUESTS-1:0]              release_clear;
  logic [GUESTS-1:0]              release_pass;
  logic [GUESTS-1:0]              boundary_claim;
  logic [GUESTS-1:0]              boundary_release;

  assign boundary_claim   = claim_ctx | claim_clear | claim_pass;
  assign boundary_release = release_ctx | release_clear | release_pass;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GUESTS; g++) begin
      if (!rst_n) begin
        boundary_hold[g] <= 1'b0;
        boundary_q[g]    <= '0;
      end else begin
        boundary_hold[g] <= (boundary_hold[g] & ~boundary_release[g]) | boundary_claim[g];
        if (!boundary_hold[g] || boundary_release[g]) begin
          boundary_q[g] <= stamp_now[g];
        end
      end
    end
  end

  assign boundary_active = '1;
  assign boundary_stamp  = boundary_q;

  // ==========================================================================
  // Quiet guests
  // ==========================================================================
  // quiet_q[g] in cycle c: in cycle c-1 no word of g was queued. The words
  // stored at edge c-1 are not yet under the trailing boundary, so they are
  // caught as a step of stamp_now. The stamp steps by one, so bit 0 is
  // enough, and the fast start applies the same test to edge c.
  logic [GUESTS-1:0] any_held;
  logic [GUESTS-1:0] quiet_q;

  always_comb begin
    for (int g = 0; g < GUESTS; g++) begin
      any_held[g] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        any_held[g] = any_held[g] | fifo_held[l][g];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GUESTS; g++) begin
      if (!rst_n) begin
        quiet_q[g] <= 1'b0;
      end else begin
        quiet_q[g] <= ~any_held[g] & ~boundary_hold[g] & (stamp_now[g][0] == boundary_q[g][0]);
      end
    end
  end

  // ==========================================================================
  // Save and restore requests
  // ==========================================================================
  logic new_request;
  logic restore_blocked;
  logic restore_refused;
  logic [1:0] refuse_status;
  logic fast_start;
  logic restore_grab;
  logic ctx_launch_load;
  logic restore_busy;
  logic restore_running;

  logic             ctx_lanes_done;
  logic [LANES-1:0] ctx_taken;
  logic [LANES-1:0][PTR_W-1:0] ctx_head;

  logic       run_fresh;
  logic       finish_pulse;
  logic       restore_error;
  logic [1:0] ack_status;
  logic       ack_q;
  logic [1:0] status_q;

  assign new_request     = (ctx_state == CTX_IDLE) & req_q;
  assign restore_blocked = clear_pending[guest_q] | ((pass_state != PASS_IDLE) & (pass_guest == guest_q));
  assign restore_refused = overflow_q[guest_q] | invalid_q[guest_q];
  assign refuse_status   = overflow_q[guest_q] ? STATUS_OVERFLOW : STATUS_ERROR;

  // restore start from registered state in the cycle after the request edge
  assign fast_start = new_request & op_q & ~restore_blocked & ~restore_refused
                    & quiet_q[guest_q]
                    & (stamp_now[guest_q][0] == boundary_q[guest_q][0]);

  assign restore_grab    = fast_start | (ctx_state == CTX_REST_LAUNCH);
  assign ctx_lanes_done  = &ctx_taken;
  assign ctx_launch_load = (ctx_state == CTX_REST_HELD) & ctx_lanes_done & ~restore_refused;
  assign restore_running = (ctx_state == CTX_REST_LAUNCH) | (ctx_state == CTX_REST_RUN);
  assign restore_busy    = op_q & ((ctx_state == CTX_REST_HELD) | restore_running | (ctx_state == CTX_REST_DRAIN));
  assign restore_error   = (ctx_state == CTX_REST_RUN) & ~run_fresh & (|lane_error);

  // only a save claims the guest boundary
  always_comb begin
    claim_ctx = '0;
    if (!boundary_hold[guest_q] && !op_q) begin
      if (new_request || (ctx_state == CTX_SAVE_CLAIM)) begin
        claim_ctx[guest_q] = 1'b1;
      end
    end
  end

  always_comb begin
    release_ctx = '0;
    if ((ctx_state == CTX_SAVE_WAIT) && !any_held[guest_q]) begin
      release_ctx[guest_q] = 1'b1;
    end
  end

  // a restore taking the read path keeps passes and clears of its guest off
  always_comb begin
    restore_take = '0;
    if (op_q && !restore_blocked && !restore_refused) begin
      if ((new_request && !fast_start) || (ctx_state == CTX_REST_BLOCKED)) begin
        restore_take[guest_q] = 1'b1;
      end
    end
  end

  assign ctx_take = claim_ctx | restore_take;

  // ==========================================================================
  // Restore boundary and lane heads
  // ==========================================================================
  // The restore boundary is stamp_now of the request cycle, the last stamp
  // logged before the request edge. The lane heads are taken against it from
  // the next cycle on, while the restore still waits for a pass or a clear of
  // its guest, because later writes reach the rings during that wait. A pass
  // only rewrites entries below these heads, so they stay valid. A clear that
  // took its boundary at or after the request cycle leaves nothing to replay.
  logic [STAMP_W-1:0] restore_boundary_q;
  logic               ctx_cleared;
  logic               ctx_watch;
  logic [LANES-1:0]   head_grab;

  assign ctx_watch = (ctx_state == CTX_REST_BLOCKED) | (ctx_state == CTX_REST_HELD);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_grab[l] = ctx_watch & ~ctx_taken[l] & ~restore_held[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_boundary_q <= '0;
      ctx_cleared        <= 1'b0;
      ctx_taken          <= '0;
    end else begin
      if (ctx_state == CTX_IDLE) begin
        restore_boundary_q <= stamp_now[guest_q];
        ctx_cleared        <= claim_clear[guest_q];
      end else if (claim_clear[guest_q]) begin
        ctx_cleared <= 1'b1;
      end

      ctx_taken <= ctx_taken | head_grab;
      if (ctx_state == CTX_IDLE) begin
        ctx_taken <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (head_grab[l]) begin
        ctx_head[l] <= head_ptr[l][guest_q];
      end
    end
  end

  assign restore_boundary = restore_boundary_q;

  always_comb begin
    if (overflow_q[guest_q]) begin
      ack_status = STATUS_OVERFLOW;
    end else if (invalid_q[guest_q]) begin
      ack_status = STATUS_ERROR;
    end else begin
      ack_status = STATUS_OK;
    end
  end

  // restore outcome, ERROR once a lane error ended the stream
  logic stream_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_state    <= CTX_IDLE;
      ack_q        <= 1'b0;
      status_q     <= STATUS_OK;
      run_fresh    <= 1'b0;
      finish_pulse <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      finish_pulse <= 1'b0;
      run_fresh    <= fast_start | (ctx_state == CTX_REST_LAUNCH);

      case (ctx_state)
        CTX_IDLE: begin
          stream_error <= 1'b0;
          if (req_q) begin
            if (!op_q) begin
              ctx_state <= boundary_hold[guest_q] ? CTX_SAVE_CLAIM : CTX_SAVE_WAIT;
            end else if (restore_blocked) begin
              ctx_state <= CTX_REST_BLOCKED;
            end else if (restore_refused) begin
              ack_q     <= 1'b1;
              status_q  <= refuse_status;
              ctx_state <= CTX_ACK;
            end else if (fast_start) begin
              ctx_state <= CTX_REST_RUN;
            end else begin
              ctx_state <= CTX_REST_HELD;
            end
          end
        end

        CTX_SAVE_CLAIM: begin
          if (!boundary_hold[guest_q]) begin
            ctx_state <= CTX_SAVE_WAIT;
          end
        end

        CTX_SAVE_WAIT: begin
          if (!any_held[guest_q]) begin
            ack_q     <= 1'b1;
            status_q  <= ack_status;
            ctx_state <= CTX_ACK;
          end
        end

        CTX_REST_BLOCKED: begin
          if (!restore_blocked) begin
            if (restore_refused) begin
              ack_q     <= 1'b1;
              status_q  <= refuse_status;
              ctx_state <= CTX_ACK;
            end else begin
              ctx_state <= CTX_REST_HELD;
            end
          end
        end

        CTX_REST_HELD: begin
          if (ctx_lanes_done) begin
            if (restore_refused) begin
              ack_q     <= 1'b1;
              status_q  <= refuse_status;
              ctx_state <= CTX_ACK;
            end else begin
              ctx_state <= CTX_REST_LAUNCH;
            end
          end
        end

        CTX_REST_LAUNCH: begin
          ctx_state <= CTX_REST_RUN;
        end

        CTX_REST_RUN: begin
          if (restore_error) begin
            stream_error <= 1'b1;
            finish_pulse <= 1'b1;
            ctx_state    <= CTX_REST_DRAIN;
          end else if (!run_fresh && merge_done) begin
            finish_pulse <= 1'b1;
            ctx_state    <= CTX_REST_DRAIN;
          end
        end

        CTX_REST_DRAIN: begin
          if (pb_last_done) begin
            ack_q     <= 1'b1;
            status_q  <= stream_error ? STATUS_ERROR : STATUS_OK;
            ctx_state <= CTX_ACK;
          end
        end

        CTX_ACK: begin
          if (!req_q) begin
            ack_q     <= 1'b0;
            ctx_state <= CTX_IDLE;
          end
        end

        default: ctx_state <= CTX_IDLE;
      endcase
    end
  end

  assign ctx_ack    = ack_q & rst_n;
  assign ctx_status = status_q;

  // A clear waiting for its lanes makes every capture urgent, so that each
  // lane FIFO drains one word a cycle and the clear's open window stays short.
  always_comb begin
    cap_priority = '0;
    if ((ctx_state == CTX_SAVE_WAIT) || (ctx_state == CTX_REST_HELD)) begin
      cap_priority[guest_q] = 1'b1;
    end
    if (clear_state == CLEAR_WAIT) begin
      cap_priority = '1;
    end
  end

  // ==========================================================================
  // Compaction passes
  // ==========================================================================
  logic [GUESTS-1:0] pass_wanted;
  logic [GUESTS-1:0] pass_candidate;
  logic [1:0]        rr_last;
  logic              pick_valid;
  logic [1:0]        pick_guest;
  logic              pass_pick;
  logic              path_free;
  logic              pass_launch_load;
  logic              pass_fire;
  logic              pass_error;
  logic              pass_finished;
  logic              pass_lanes_done;
  logic [LANES-1:0]  pass_taken;

  logic [STAMP_W-1:0]          pass_boundary_q;
  logic [LANES-1:0][PTR_W-1:0] region_top_q;

  always_comb begin
    for (int g = 0; g < GUESTS; g++) begin
      pass_wanted[g]    = (auto_compact & compact_request[g]) | compact_pending[g];
      pass_candidate[g] = pass_wanted[g] & ~invalid_q[g] & ~clear_pending[g] & ~boundary_hold[g]
                        & ~overflow_q[g] & ~ctx_take[g] & ~claim_clear[g]
                        & ~((restore_busy | (ctx_state == CTX_REST_BLOCKED)) & (guest_q == 2'(g)));
    end
  end

  // round robin from the guest after the last pass
  always_comb begin
    logic [1:0] probe;
    pick_valid = 1'b0;
    pick_guest = rr_last;
    for (int k = 4; k >= 1; k--) begin
      probe = rr_last + 2'(k);
      if (pass_candidate[probe]) begin
        pick_valid = 1'b1;
        pick_guest = probe;
      end
    end
  end

  assign pass_pick        = (pass_state == PASS_IDLE) & pick_valid;
  assign pass_lanes_done  = &pass_taken;
  assign path_free        = ~restore_running & ~ctx_launch_load & ~fast_start;
  assign pass_launch_load = ((pass_state == PASS_READY) | (pass_state == PASS_PAUSED)) & path_free;
  assign pass_fire        = ((pass_state == PASS_START) | (pass_state == PASS_RESUME)) & ~restore_grab;
  assign pass_finished    = (pass_state == PASS_RUN) & comp_pass_done;
  assign pass_error       = (pass_state == PASS_RUN) & ~comp_pass_done & ~restore_grab & (|lane_error);

  always_comb begin
    claim_pass = '0;
    if (pass_pick) begin
      claim_pass[pick_guest] = 1'b1;
    end
  end

  always_comb begin
    release_pass = '0;
    if ((pass_state == PASS_WAIT) && pass_lanes_done) begin
      release_pass[pass_guest] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_guest <= '0;
      rr_last    <= 2'd3;
      pass_taken <= '0;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          pass_taken <= '0;
          if (pick_valid) begin
            pass_guest      <= pick_guest;
            rr_last         <= pick_guest;
            pass_boundary_q <= stamp_now[pick_guest];
            pass_state      <= PASS_WAIT;
          end
        end

        // each lane's region top at the first cycle its queue is clear
        PASS_WAIT: begin
          for (int l = 0; l < LANES; l++) begin
            if (!pass_taken[l] && !fifo_held[l][pass_guest]) begin
              pass_taken[l]   <= 1'b1;
              region_top_q[l] <= head_ptr[l][pass_guest] - PTR_W'(1);
            end
          end
          if (pass_lanes_done) begin
            pass_state <= PASS_READY;
          end
        end

        PASS_READY: begin
          if (path_free) begin
            pass_state <= PASS_START;
          end
        end

        PASS_START: begin
          pass_state <= restore_grab ? PASS_READY : PASS_RUN;
        end

        PASS_RUN: begin
          if (pass_finished || pass_error) begin
            pass_state <= PASS_IDLE;
          end else if (restore_grab) begin
            pass_state <= PASS_PAUSED;
          end
        end

        PASS_PAUSED: begin
          if (path_free) begin
            pass_state <= PASS_RESUME;
          end
        end

        PASS_RESUME: begin
          pass_state <= restore_grab ? PASS_PAUSED : PASS_RUN;
        end

        default: pass_state <= PASS_IDLE;
      endcase
    end
  end

  assign comp_start      = (pass_state == PASS_START) & ~restore_grab;
  assign comp_resume     = (pass_state == PASS_RESUME) & ~restore_grab;
  assign comp_abort      = pass_error;
  assign comp_guest      = pass_guest;
  assign comp_boundary   = pass_boundary_q;
  assign comp_region_top = region_top_q;

  // ==========================================================================
  // Clears
  // ==========================================================================
  logic             clear_pick_valid;
  logic [1:0]       clear_pick;
  logic [GUESTS-1:0] clear_blocked;
  logic             clear_lanes_done;
  logic             clear_effect;
  logic [LANES-1:0] clear_taken;
  logic [LANES-1:0][PTR_W-1:0] clear_head;

  always_comb begin
    for (int g = 0; g < GUESTS; g++) begin
      clear_blocked[g] = ((pass_state != PASS_IDLE) & (pass_guest == 2'(g)))
                       | (restore_busy & (guest_q == 2'(g)))
                       | boundary_hold[g] | ctx_take[g];
    end
  end

  always_comb begin
    clear_pick_valid = 1'b0;
    clear_pick       = '0;
    for (int g = GUESTS - 1; g >= 0; g--) begin
      if (clear_pending[g] && !clear_blocked[g]) begin
        clear_pick_valid = 1'b1;
        clear_pick       = 2'(g);
      end
    end
  end

  assign clear_lanes_done = &clear_taken;
  assign clear_effect     = (clear_state == CLEAR_SET) & ~pass_finished;

  always_comb begin
    claim_clear = '0;
    if ((clear_state == CLEAR_IDLE) && clear_pick_valid) begin
      claim_clear[clear_pick] = 1'b1;
    end
  end

  always_comb begin
    release_clear = '0;
    if (clear_effect) begin
      release_clear[clear_guest] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_guest <= '0;
      clear_taken <= '0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          clear_taken <= '0;
          if (clear_pick_valid) begin
            clear_guest <= clear_pick;
            clear_state <= CLEAR_WAIT;
          end
        end

        CLEAR_WAIT: begin
          for (int l = 0; l < LANES; l++) begin
            if (!clear_taken[l] && !fifo_held[l][clear_guest]) begin
              clear_taken[l] <= 1'b1;
              clear_head[l]  <= head_ptr[l][clear_guest];
            end
          end
          if (clear_lanes_done) begin
            clear_state <= CLEAR_SET;
          end
        end

        CLEAR_SET: begin
          if (clear_effect) begin
            clear_state <= CLEAR_IDLE;
          end
        end

        default: clear_state <= CLEAR_IDLE;
      endcase
    end
  end

  // From the cut to the tail update a clear holds its guest's rings open, so
  // that a write reaching a full ring overwrites its oldest entry, which the
  // clear drops. Against the old tails it would be lost after the cut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_open <= '0;
    end else begin
      ring_open <= (ring_open & ~release_clear) | claim_clear;
    end
  end

  // ==========================================================================
  // Tail updates
  // ==========================================================================
  // a pass that ends in the cycle of a clear's tail update goes first
  always_comb begin
    tail_set_valid = pass_finished | clear_effect;
    tail_set_guest = pass_finished ? pass_guest : clear_guest;
    tail_set_ptr   = pass_finished ? comp_new_tail : clear_head;
  end

  // ==========================================================================
  // Read path: readers, merge, packet builder
  // ==========================================================================
  logic                        launch_dir_q;
  logic [1:0]                  launch_guest_q;
  logic [LANES-1:0][PTR_W-1:0] launch_first_q;
  logic [LANES-1:0][PTR_W-1:0] launch_count_q;
  logic                        owner_pass_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (ctx_launch_load) begin
        launch_first_q[l] <= tail_ptr[l][guest_q];
        launch_count_q[l] <= ctx_cleared ? '0 : ctx_head[l] - tail_ptr[l][guest_q];
      end else if (pass_launch_load && (pass_state == PASS_READY)) begin
        launch_first_q[l] <= region_top_q[l];
        launch_count_q[l] <= region_top_q[l] - tail_ptr[l][pass_guest] + PTR_W'(1);
      end else if (pass_launch_load) begin
        launch_first_q[l] <= comp_next_ptr[l];
        launch_count_q[l] <= comp_next_ptr[l] - tail_ptr[l][pass_guest] + PTR_W'(1);
      end
    end
    if (ctx_launch_load) begin
      launch_dir_q   <= 1'b0;
      launch_guest_q <= guest_q;
    end else if (pass_launch_load) begin
      launch_dir_q   <= 1'b1;
      launch_guest_q <= pass_guest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_pass_q <= 1'b0;
    end else if (restore_grab) begin
      owner_pass_q <= 1'b0;
    end else if (pass_fire) begin
      owner_pass_q <= 1'b1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      reader_start[l] = restore_grab | pass_fire;
      reader_first[l] = fast_start ? tail_ptr[l][guest_q] : launch_first_q[l];
      reader_count[l] = fast_start ? fill[l][guest_q] : launch_count_q[l];
    end
    reader_dir   = fast_start ? 1'b0 : launch_dir_q;
    reader_guest = fast_start ? guest_q : launch_guest_q;
  end

  // The merge output of a pause cycle still goes to the compactor, which
  // counts it as taken; the owner flips at the next edge.
  assign reader_flush  = (restore_grab & (pass_state == PASS_RUN)) | restore_error | pass_error;
  assign merge_flush   = reader_flush;
  assign merge_dir     = owner_pass_q;
  assign merge_to_comp = owner_pass_q;

  assign pb_start  = restore_grab;
  assign pb_finish = finish_pulse;

  // ==========================================================================
  // Guest flags
  // ==========================================================================
  logic [GUESTS-1:0] drop_seen;

  always_comb begin
    drop_seen = '0;
    for (int l = 0; l < LANES; l++) begin
      if (cap_drop[l]) begin
        drop_seen[cap_guest[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GUESTS; g++) begin
      if (!rst_n) begin
        overflow_q[g]      <= 1'b0;
        invalid_q[g]       <= 1'b0;
        clear_pending[g]   <= 1'b0;
        compact_pending[g] <= 1'b0;
      end else if (clear_effect && (clear_guest == 2'(g))) begin
        overflow_q[g]      <= 1'b0;
        invalid_q[g]       <= 1'b0;
        clear_pending[g]   <= 1'b0;
        compact_pending[g] <= 1'b0;
      end else begin
        if (drop_seen[g]) begin
          overflow_q[g] <= 1'b1;
        end
        if ((restore_error && (guest_q == 2'(g))) || (pass_error && (pass_guest == 2'(g)))) begin
          invalid_q[g] <= 1'b1;
        end
        if (cmd_clear_valid && (cmd_guest == 2'(g))) begin
          clear_pending[g] <= 1'b1;
        end
        if (cmd_compact_valid && (cmd_guest == 2'(g)) && !invalid_q[g]) begin
          compact_pending[g] <= 1'b1;
        end else if (pass_pick && (pick_guest == 2'(g))) begin
          compact_pending[g] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================
  always_comb begin
    for (int g = 0; g < GUESTS; g++) begin
      guest_compacting[g] = (pass_state != PASS_IDLE) & (pass_guest == 2'(g));
    end
  end

  assign guest_overflow = overflow_q;
  assign guest_invalid  = invalid_q;
  assign guest_clearing = clear_pending;

  // guest_q follows the pin in every cycle, so it is shown only while a save
  // or restore runs
  assign active_guest = (restore_active | save_active) ? guest_q : '0;

  assign restore_active = op_q & (ctx_state != CTX_IDLE) & (ctx_state != CTX_ACK);
  assign save_active    = ~op_q & (ctx_state != CTX_IDLE) & (ctx_state != CTX_ACK);

  logic refused_now;

  assign refused_now = op_q & ~ack_q & (((ctx_state == CTX_IDLE) & req_q & ~restore_blocked & restore_refused)
                     | ((ctx_state == CTX_REST_BLOCKED) & ~restore_blocked & restore_refused)
                     | ((ctx_state == CTX_REST_HELD) & ctx_lanes_done & restore_refused));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pass_done     <= 1'b0;
      evt_uncorrectable <= 1'b0;
      evt_refused       <= 1'b0;
      evt_overflow      <= 1'b0;
    end else begin
      evt_pass_done     <= pass_finished;
      evt_uncorrectable <= restore_error | pass_error;
      evt_refused       <= refused_now;
      evt_overflow      <= |cap_drop;
    end
  end

  // comp_idle is not needed: pass_done already waits for the last survivor
  logic unused_comp_idle;

  assign unused_comp_idle = comp_idle;

endmodule
