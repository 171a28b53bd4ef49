// ============================================================================
// replay_engine.sv : command-replay context-restore engine, top level
// ============================================================================
module replay_engine
  import replay_pkg::*;
#(
  parameter int WINDOW = 1024
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // capture, four slots
  input  logic [3:0]   cap_valid,
  input  logic [127:0] cap_data,
  input  logic [47:0]  cap_offset,
  input  logic [7:0]   cap_class,
  input  logic [7:0]   cap_guest,
  input  logic [3:0]   cap_replay,

  // replay stream
  output logic         rpl_valid,
  output logic [127:0] rpl_data,
  output logic         rpl_last,
  input  logic         rpl_ready,

  // save and restore
  input  logic         ctx_req,
  input  logic         ctx_op,
  input  logic [1:0]   ctx_guest,
  output logic         ctx_ack,
  output logic [1:0]   ctx_status,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (port_rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // nets
  // --------------------------------------------------------------------------
  // capture to lane FIFOs
  logic       [LANES-1:0]                push_valid;
  fifo_word_t [LANES-1:0]                push_word;
  logic       [GUESTS-1:0][STAMP_W-1:0]  stamp_now;
  logic       [3:0]                      evt_captured;
  logic       [3:0]                      evt_drop_replay;
  logic       [3:0]                      evt_drop_slot;

  // lane FIFOs to log banks
  logic       [LANES-1:0]                fifo_valid;
  fifo_word_t [LANES-1:0]                fifo_word;
  logic       [LANES-1:0][3:0]           fifo_level;
  logic       [LANES-1:0]                fifo_pop;
  logic       [LANES-1:0][GUESTS-1:0]    fifo_held;
  logic       [GUESTS-1:0]               boundary_active;
  logic       [GUESTS-1:0][STAMP_W-1:0]  boundary_stamp;
  logic       [LANES-1:0]                restore_held;
  logic       [STAMP_W-1:0]              restore_boundary;

  // ring pointers, [lane][guest]
  logic       [LANES-1:0][GUESTS-1:0][PTR_W-1:0] head_ptr;
  logic       [LANES-1:0][GUESTS-1:0][PTR_W-1:0] tail_ptr;
  logic       [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill;
  logic       [LANES-1:0][GUESTS-1:0]            ring_full;
  logic       [GUESTS-1:0]               compact_request;
  logic                                  tail_set_valid;
  logic       [1:0]                      tail_set_guest;
  logic       [LANES-1:0][PTR_W-1:0]     tail_set_ptr;

  // log bank capture side
  logic       [LANES-1:0]                cap_write;
  logic       [LANES-1:0]                cap_drop;
  logic       [LANES-1:0][1:0]           cap_write_guest;
  logic       [GUESTS-1:0]               cap_priority;
  logic       [GUESTS-1:0]               ring_open;

  // log bank read side
  logic       [LANES-1:0]                rd_valid;
  logic       [LANES-1:0][1:0]           rd_guest;
  logic       [LANES-1:0][ADDR_W-1:0]    rd_addr;
  logic       [LANES-1:0]                rd_tag;
  logic       [LANES-1:0]                rd_ready;
  logic       [LANES-1:0]                rsp_valid;
  entry_t     [LANES-1:0]                rsp_entry;
  logic       [LANES-1:0]                rsp_tag;
  logic       [LANES-1:0]                rsp_single;
  logic       [LANES-1:0]                rsp_double;

  // survivor writes
  logic       [LANES-1:0]                sw_valid;
  logic       [1:0]                      sw_guest;
  logic       [LANES-1:0][ADDR_W-1:0]    sw_addr;
  entry_t     [LANES-1:0]                sw_entry;
  logic       [LANES-1:0]                sw_ready;

  // error injection
  logic       [LANES-1:0]                inject_req;
  logic                                  inject_double;
  logic       [LANES-1:0]                inject_done;

  // lane readers
  logic       [LANES-1:0]                reader_start;
  logic                                  reader_dir;
  logic       [1:0]                      reader_guest;
  logic       [LANES-1:0][PTR_W-1:0]     reader_first;
  logic       [LANES-1:0][PTR_W-1:0]     reader_count;
  logic                                  reader_flush;
  logic       [LANES-1:0]                lane_head_valid;
  entry_t     [LANES-1:0]                lane_head;
  logic       [LANES-1:0]                lane_next_valid;
  entry_t     [LANES-1:0]                lane_next;
  logic       [LANES-1:0]                lane_pending;
  logic       [LANES-1:0]                lane_error;
  logic       [LANES-1:0]                lane_pop;

  // merge output
  logic                                  merge_dir;
  logic                                  merge_flush;
  logic                                  merge_to_comp;
  logic                                  merge_done;
  logic                                  merge_ready;
  logic                                  merge_valid;
  logic       [2:0]                      merge_count;
  entry_t     [3:0]                      merge_entry;
  logic       [3:0][1:0]                 merge_lane;
  logic                                  merge_last;

  // compactor
  logic                                  comp_start;
  logic                                  comp_resume;
  logic       [1:0]                      comp_guest;
  logic       [STAMP_W-1:0]              comp_boundary;
  logic       [LANES-1:0][PTR_W-1:0]     comp_region_top;
  logic                                  comp_abort;
  logic                                  comp_in_ready;
  logic                                  comp_pass_done;
  logic       [LANES-1:0][PTR_W-1:0]     comp_new_tail;
  logic       [LANES-1:0][PTR_W-1:0]     comp_next_ptr;
  logic                                  comp_idle;
  logic       [2:0]                      evt_kept;
  logic       [PTR_W+1:0]                evt_discarded;

  // packet builder
  logic                                  pb_start;
  logic                                  pb_finish;
  logic                                  pb_in_ready;
  logic                                  pb_last_done;

  // register file controls and status
  logic                                  ctl_capture_en;
  logic                                  ctl_auto_compact;
  logic       [PTR_W-1:0]                ctl_threshold;
  logic                                  ctl_rearm;
  logic                                  cmd_clear_valid;
  logic                                  cmd_compact_valid;
  logic       [1:0]                      cmd_guest;
  logic       [GUESTS-1:0]               guest_overflow;
  logic       [GUESTS-1:0]               guest_invalid;
  logic       [GUESTS-1:0]               guest_compacting;
  logic       [GUESTS-1:0]               guest_clearing;
  logic                                  restore_active;
  logic                                  save_active;
  logic       [1:0]                      active_guest;
  logic                                  evt_pass_done;
  logic                                  evt_uncorrectable;
  logic                                  evt_refused;
  logic                                  evt_overflow;
  logic                                  irq_level;

  // register access crossing
  logic                                  acc_valid;
  logic                                  acc_write;
  logic       [15:0]                     acc_addr;
  logic       [31:0]                     acc_wdata;
  logic       [31:0]                     acc_rdata;

  // --------------------------------------------------------------------------
  // capture
  // --------------------------------------------------------------------------
  capture_front #(.WINDOW(WINDOW)) u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .cap_offset      (cap_offset),
    .cap_class       (cap_class),
    .cap_guest       (cap_guest),
    .cap_replay      (cap_replay),
    .capture_enable  (ctl_capture_en),
    .push_valid      (push_valid),
    .push_word       (push_word),
    .stamp_now       (stamp_now),
    .evt_captured    (evt_captured),
    .evt_drop_replay (evt_drop_replay),
    .evt_drop_slot   (evt_drop_slot)
  );

  // --------------------------------------------------------------------------
  // lanes: FIFO, log bank, reader
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    lane_fifo u_fifo (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .push_valid      (push_valid[lane]),
      .push_word       (push_word[lane]),
      .head_valid      (fifo_valid[lane]),
      .head_word       (fifo_word[lane]),
      .pop             (fifo_pop[lane]),
      .level           (fifo_level[lane]),
      .boundary_active (boundary_active),
      .boundary_stamp  (boundary_stamp),
      .held            (fifo_held[lane]),
      .restore_guest   (active_guest),
      .restore_stamp   (restore_boundary),
      .restore_held    (restore_held[lane])
    );

    log_bank #(.LANE(lane)) u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .fifo_valid      (fifo_valid[lane]),
      .fifo_word       (fifo_word[lane]),
      .fifo_level      (fifo_level[lane]),
      .fifo_pop        (fifo_pop[lane]),
      .head_ptr        (head_ptr[lane]),
      .ring_full       (ring_full[lane]),
      .cap_priority    (cap_priority),
      .ring_open       (ring_open),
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

    lane_reader u_reader (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .start           (reader_start[lane]),
      .dir             (reader_dir),
      .guest           (reader_guest),
      .first_ptr       (reader_first[lane]),
      .count           (reader_count[lane]),
      .flush           (reader_flush),
      .rd_valid        (rd_valid[lane]),
      .rd_guest        (rd_guest[lane]),
      .rd_addr         (rd_addr[lane]),
      .rd_tag          (rd_tag[lane]),
      .rd_ready        (rd_ready[lane]),
      .rsp_valid       (rsp_valid[lane]),
      .rsp_entry       (rsp_entry[lane]),
      .rsp_tag         (rsp_tag[lane]),
      .rsp_double      (rsp_double[lane]),
      .head_valid      (lane_head_valid[lane]),
      .head_entry      (lane_head[lane]),
      .next_valid      (lane_next_valid[lane]),
      .next_entry      (lane_next[lane]),
      .pending         (lane_pending[lane]),
      .head_error      (lane_error[lane]),
      .pop             (lane_pop[lane])
    );

  end

  // --------------------------------------------------------------------------
  // ring pointers
  // --------------------------------------------------------------------------
  ring_control u_ring (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cap_write       (cap_write),
    .cap_drop        (cap_drop),
    .cap_guest       (cap_write_guest),
    .tail_set_valid  (tail_set_valid),
    .tail_set_guest  (tail_set_guest),
    .tail_set_ptr    (tail_set_ptr),
    .threshold       (ctl_threshold),
    .rearm           (ctl_rearm),
    .compacting      (guest_compacting),
    .region_top      (comp_region_top),
    .head_ptr        (head_ptr),
    .tail_ptr        (tail_ptr),
    .fill            (fill),
    .ring_full       (ring_full),
    .compact_request (compact_request)
  );

  // --------------------------------------------------------------------------
  // merge, compaction, replay
  // --------------------------------------------------------------------------
  assign merge_ready = merge_to_comp ? comp_in_ready : pb_in_ready;

  stamp_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dir             (merge_dir),
    .flush           (merge_flush),
    .head_valid      (lane_head_valid),
    .head_entry      (lane_head),
    .next_valid      (lane_next_valid),
    .next_entry      (lane_next),
    .pending         (lane_pending),
    .head_error      (lane_error),
    .pop             (lane_pop),
    .done            (merge_done),
    .out_ready       (merge_ready),
    .out_valid       (merge_valid),
    .out_count       (merge_count),
    .out_entry       (merge_entry),
    .out_lane        (merge_lane),
    .out_last        (merge_last)
  );

  compactor #(.WINDOW(WINDOW)) u_compactor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (comp_start),
    .resume          (comp_resume),
    .guest           (comp_guest),
    .boundary        (comp_boundary),
    .region_top      (comp_region_top),
    .abort           (comp_abort),
    .in_valid        (merge_valid & merge_to_comp),
    .in_count        (merge_count),
    .in_entry        (merge_entry),
    .in_lane         (merge_lane),
    .in_ready        (comp_in_ready),
    .input_done      (merge_done & merge_to_comp),
    .sw_valid        (sw_valid),
    .sw_guest        (sw_guest),
    .sw_addr         (sw_addr),
    .sw_entry        (sw_entry),
    .sw_ready        (sw_ready),
    .pass_done       (comp_pass_done),
    .new_tail        (comp_new_tail),
    .next_ptr        (comp_next_ptr),
    .idle            (comp_idle),
    .evt_kept        (evt_kept),
    .evt_discarded   (evt_discarded)
  );

  packet_builder u_packet (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (pb_start),
    .in_valid        (merge_valid & ~merge_to_comp),
    .in_count        (merge_count),
    .in_entry        (merge_entry),
    .in_lane         (merge_lane),
    .in_last         (merge_last & ~merge_to_comp),
    .in_ready        (pb_in_ready),
    .finish          (pb_finish),
    .rpl_valid       (rpl_valid),
    .rpl_data        (rpl_data),
    .rpl_last        (rpl_last),
    .rpl_ready       (rpl_ready),
    .last_done       (pb_last_done)
  );

  // --------------------------------------------------------------------------
  // sequencing
  // --------------------------------------------------------------------------
  context_control u_context (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctx_req           (ctx_req),
    .ctx_op            (ctx_op),
    .ctx_guest         (ctx_guest),
    .ctx_ack           (ctx_ack),
    .ctx_status        (ctx_status),
    .stamp_now         (stamp_now),
    .boundary_active   (boundary_active),
    .boundary_stamp    (boundary_stamp),
    .fifo_held         (fifo_held),
    .restore_boundary  (restore_boundary),
    .restore_held      (restore_held),
    .cap_priority      (cap_priority),
    .ring_open         (ring_open),
    .head_ptr          (head_ptr),
    .tail_ptr          (tail_ptr),
    .fill              (fill),
    .cap_drop          (cap_drop),
    .cap_guest         (cap_write_guest),
    .compact_request   (compact_request),
    .tail_set_valid    (tail_set_valid),
    .tail_set_guest    (tail_set_guest),
    .tail_set_ptr      (tail_set_ptr),
    .reader_start      (reader_start),
    .reader_dir        (reader_dir),
    .reader_guest      (reader_guest),
    .reader_first      (reader_first),
    .reader_count      (reader_count),
    .reader_flush      (reader_flush),
    .lane_error        (lane_error),
    .merge_dir         (merge_dir),
    .merge_flush       (merge_flush),
    .merge_to_comp     (merge_to_comp),
    .merge_done        (merge_done),
    .comp_start        (comp_start),
    .comp_resume       (comp_resume),
    .comp_guest        (comp_guest),
    .comp_boundary     (comp_boundary),
    .comp_region_top   (comp_region_top),
    .comp_abort        (comp_abort),
    .comp_pass_done    (comp_pass_done),
    .comp_new_tail     (comp_new_tail),
    .comp_next_ptr     (comp_next_ptr),
    .comp_idle         (comp_idle),
    .pb_start          (pb_start),
    .pb_finish         (pb_finish),
    .pb_last_done      (pb_last_done),
    .auto_compact      (ctl_auto_compact),
    .cmd_clear_valid   (cmd_clear_valid),
    .cmd_compact_valid (cmd_compact_valid),
    .cmd_guest         (cmd_guest),
    .guest_overflow    (guest_overflow),
    .guest_invalid     (guest_invalid),
    .guest_compacting  (guest_compacting),
    .guest_clearing    (guest_clearing),
    .restore_active    (restore_active),
    .save_active       (save_active),
    .active_guest      (active_guest),
    .evt_pass_done     (evt_pass_done),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_refused       (evt_refused),
    .evt_overflow      (evt_overflow)
  );

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------
  reg_file u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .ctl_capture_en    (ctl_capture_en),
    .ctl_auto_compact  (ctl_auto_compact),
    .ctl_threshold     (ctl_threshold),
    .ctl_rearm         (ctl_rearm),
    .cmd_clear_valid   (cmd_clear_valid),
    .cmd_compact_valid (cmd_compact_valid),
    .cmd_guest         (cmd_guest),
    .inject_req        (inject_req),
    .inject_double     (inject_double),
    .inject_done       (inject_done),
    .fill              (fill),
    .guest_overflow    (guest_overflow),
    .guest_invalid     (guest_invalid),
    .guest_compacting  (guest_compacting),
    .guest_clearing    (guest_clearing),
    .restore_active    (restore_active),
    .save_active       (save_active),
    .active_guest      (active_guest),
    .evt_captured      (evt_captured),
    .evt_drop_replay   (evt_drop_replay),
    .evt_drop_slot     (evt_drop_slot),
    .evt_drop_full     (cap_drop),
    .evt_corrected     (rsp_single),
    .evt_uncorrectable (evt_uncorrectable),
    .evt_pass_done     (evt_pass_done),
    .evt_kept          (evt_kept),
    .evt_discarded     (evt_discarded),
    .evt_refused       (evt_refused),
    .evt_overflow      (evt_overflow),
    .irq_level         (irq_level)
  );

  reg_port u_port (
    .reg_clk           (reg_clk),
    .port_rst_n        (port_rst_n),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .irq_level         (irq_level)
  );

endmodule
