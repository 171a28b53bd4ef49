// ============================================================================
// packet_builder.sv : burst packets and replay beats
// ============================================================================
module packet_builder
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,
  input  logic                               in_valid,
  input  logic [2:0]                         in_count,
  input  entry_t [3:0]                       in_entry,
  input  logic [3:0][1:0]                    in_lane,
  input  logic                               in_last,
  output logic                               in_ready,
  input  logic                               finish,
  output logic                               rpl_valid,
  output logic [127:0]                       rpl_data,
  output logic                               rpl_last,
  input  logic                               rpl_ready,
  output logic                               last_done
);

  // Four places beyond the 16 a header can count hold the merge output that
  // is already on its way when in_ready falls.
  localparam int LOOK     = 20;
  localparam int LOOK_W   = $clog2(LOOK + 1);
  localparam int RUN_MAX  = 16;
  localparam int FOFS_W   = OFS_W + 2;
  localparam logic [31:0] FILLER = 32'h8000_0000;

  typedef struct packed {
    logic [1:0]        cls;
    logic [FOFS_W-1:0] fofs;
    logic [DATA_W-1:0] data;
  } item_t;

  function automatic logic follows(input logic [1:0]        earlier_cls,
                                   input logic [FOFS_W-1:0] earlier_fofs,
                                   input logic [1:0]        later_cls,
                                   input logic [FOFS_W-1:0] later_fofs);
    return (earlier_cls == later_cls) && ({1'b0, later_fofs} == {1'b0, earlier_fofs} + 1'b1);
  endfunction

  function automatic logic [31:0] header(input logic [1:0]        cls,
                                         input logic [FOFS_W-1:0] fofs,
                                         input logic [4:0]        run);
    return {2'b10, cls, 7'b0, run, 4'b0, fofs};
  endfunction

  // thermometer with bits 0 to n-1 set, to a count
  function automatic logic [4:0] therm_count(input logic [RUN_MAX-1:0] therm);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < RUN_MAX; i++) begin
      if (therm[i] && (i == RUN_MAX - 1 || !therm[i+1])) begin
        result = result | 5'(i + 1);
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // state
  // --------------------------------------------------------------------------
  logic                   active;
  logic                   first;
  logic                   finishing;
  logic                   closed;
  item_t [LOOK-1:0]       look_item;
  logic  [LOOK-1:0]       read_hot;
  logic  [LOOK-1:0]       write_hot;
  logic  [LOOK_W-1:0]     look_count;
  logic  [LOOK-1:0]       avail;
  logic  [LOOK-1:0]       link;
  logic  [RUN_MAX-1:0]    run_left;
  logic  [1:0]            last_cls;
  logic  [FOFS_W-1:0]     last_fofs;
  logic                   last_known;
  logic                   out_valid;
  logic [127:0]           out_data;
  logic                   out_last;
  logic                   spare_valid;
  logic [127:0]           spare_data;
  logic                   spare_last;
  logic                   room;
  logic                   accept;
  logic                   first_beat_go;

  assign room   = ~spare_valid;
  assign accept = out_valid & rpl_ready;

  // --------------------------------------------------------------------------
  // incoming entries
  // --------------------------------------------------------------------------
  item_t [3:0]  in_item;
  logic  [3:0]  in_hot;
  logic  [2:0]  in_number;
  logic  [3:0]  in_link;
  logic         in_take;

  assign in_take   = in_valid & active & ~closed;
  assign in_number = in_take ? in_count : 3'd0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_item[j] = '{cls: in_entry[j].cls, fofs: {in_entry[j].ofs, in_lane[j]}, data: in_entry[j].data};
      in_hot[j]  = (3'(j) < in_number);
    end
    in_link[0] = last_known & follows(last_cls, last_fofs, in_item[0].cls, in_item[0].fofs);
    for (int j = 1; j < 4; j++) begin
      in_link[j] = follows(in_item[j-1].cls, in_item[j-1].fofs, in_item[j].cls, in_item[j].fofs);
    end
  end

  // --------------------------------------------------------------------------
  // window of stored entries
  // --------------------------------------------------------------------------
  item_t [3:0]                   window;
  logic  [LOOK-1:0]              usable;
  logic  [3:0][RUN_MAX-1:0]      run_from;
  logic  [3:0][4:0]              run_count;

  always_comb begin
    window = '0;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < LOOK; p++) begin
        if (read_hot[p]) begin
          window[i] = window[i] | look_item[(p + i) % LOOK];
        end
      end
    end
    usable = link & avail;
    for (int k = 0; k < 4; k++) begin
      run_from[k][0] = avail[k];
      for (int i = 1; i < RUN_MAX; i++) begin
        run_from[k][i] = run_from[k][i-1] & usable[k+i];
      end
      run_count[k] = therm_count(run_from[k]);
    end
  end

  // --------------------------------------------------------------------------
  // beat from the window
  // --------------------------------------------------------------------------
  logic                 run4;
  logic                 run3;
  logic                 run2;
  logic                 run1;
  logic [3:0]           slot_head;
  logic [3:0][1:0]      slot_index;
  logic [2:0]           window_used;
  logic [2:0]           window_need;
  logic [RUN_MAX-1:0]   window_run;
  logic                 window_full;
  logic                 window_go;
  logic                 window_last;
  logic [127:0]         window_beat;
  logic [7:0]           avail_low;

  assign avail_low = avail[7:0];
  assign run4 = run_left[3];
  assign run3 = run_left[2] & ~run_left[3];
  assign run2 = run_left[1] & ~run_left[2];
  assign run1 = run_left[0] & ~run_left[1];

  always_comb begin
    slot_head  = '0;
    slot_index = '{2'd3, 2'd2, 2'd1, 2'd0};
    if (run4) begin
      window_used = 3'd4;
      window_need = 3'd4;
      window_run  = run_left >> 4;
    end else if (run3) begin
      slot_head[3] = 1'b1;
      window_used  = 3'd3;
      window_need  = 3'd4;
      window_run   = run_from[3];
    end else if (run2) begin
      slot_head[2]  = 1'b1;
      slot_index[2] = 2'd2;
      slot_index[3] = 2'd2;
      window_used   = 3'd3;
      window_need   = 3'd3;
      window_run    = run_from[2] >> 1;
    end else if (run1) begin
      slot_head[1]  = 1'b1;
      slot_index[1] = 2'd1;
      slot_index[2] = 2'd1;
      slot_index[3] = 2'd2;
      slot_head[3]  = ~run_from[1][1];
      window_used   = run_from[1][1] ? 3'd3 : 3'd2;
      window_need   = 3'd3;
      window_run    = run_from[1][1] ? run_from[1] >> 2 : run_from[2];
    end else begin
      slot_head[0]  = 1'b1;
      slot_index[0] = 2'd0;
      slot_index[1] = 2'd0;
      if (run_from[0][1]) begin
        slot_index[2] = 2'd1;
        slot_index[3] = 2'd2;
        slot_head[3]  = ~run_from[0][2];
        window_used   = run_from[0][2] ? 3'd3 : 3'd2;
        window_need   = 3'd3;
        window_run    = run_from[0][2] ? run_from[0] >> 3 : run_from[2];
      end else begin
        slot_head[2]  = 1'b1;
        slot_index[2] = 2'd1;
        slot_index[3] = 2'd1;
        window_used   = 3'd2;
        window_need   = 3'd2;
        window_run    = run_from[1] >> 1;
      end
    end

    // a short beat only closes the stream, and then takes every entry
    window_full = avail_low[window_need - 3'd1];
    if (!window_full) begin
      window_used = 3'(look_count);
      window_run  = '0;
    end
    window_last = finishing & ~avail_low[window_used];
    window_go   = active & ~closed & ~first_beat_go & room & (window_full | finishing);

    for (int s = 0; s < 4; s++) begin
      if (!avail_low[{1'b0, slot_index[s]}]) begin
        window_beat[32*s +: 32] = FILLER;
      end else if (slot_head[s]) begin
        window_beat[32*s +: 32] = header(window[slot_index[s]].cls, window[slot_index[s]].fofs, run_count[slot_index[s]]);
      end else begin
        window_beat[32*s +: 32] = window[slot_index[s]].data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // first beat, straight from the merge output
  // --------------------------------------------------------------------------
  logic         first_run2;
  logic         first_run3;
  logic         first_run4;
  logic [4:0]   first_count;
  logic [2:0]   first_used;
  logic         first_last;
  logic [127:0] first_beat;

  assign first_beat_go = first & in_take & (in_number != 3'd0);
  assign first_run2    = in_hot[1] & in_link[1];
  assign first_run3    = first_run2 & in_hot[2] & in_link[2];
  assign first_run4    = first_run3 & in_hot[3] & in_link[3];
  assign first_count   = {2'b00, first_run4, first_run2 & ~first_run4, ~first_run2 | (first_run3 & ~first_run4)};
  assign first_used    = 3'd1 + 3'(first_run2) + 3'(first_run3);
  assign first_last    = (in_last | finish | finishing) & ~first_run4 & (first_used == in_number);

  assign first_beat = {first_run3 ? in_item[2].data : FILLER,
                       first_run2 ? in_item[1].data : FILLER,
                       in_item[0].data,
                       header(in_item[0].cls, in_item[0].fofs, first_count)};

  // --------------------------------------------------------------------------
  // beat to the skid buffer
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [2:0]   used;

  assign beat_valid = first_beat_go | window_go;
  assign beat_data  = first_beat_go ? first_beat : window_beat;
  assign beat_last  = first_beat_go ? first_last : window_last;
  assign used       = first_beat_go ? first_used : (window_go ? window_used : 3'd0);

  // --------------------------------------------------------------------------
  // window update
  // --------------------------------------------------------------------------
  logic [LOOK-1:0]   joined_avail;
  logic [LOOK-1:0]   joined_link;
  logic [LOOK-1:0]   joined_hot;
  logic [LOOK-1:0]   place_write;
  item_t [LOOK-1:0]  place_item;

  always_comb begin
    joined_avail = (avail << in_number) | LOOK'(in_hot);
    joined_link  = (link & avail) | (LOOK'(in_link & in_hot) << look_count);
    place_write  = '0;
    place_item   = '0;
    for (int p = 0; p < LOOK; p++) begin
      for (int j = 0; j < 4; j++) begin
        if (in_hot[j] && write_hot[(p + LOOK - j) % LOOK]) begin
          place_write[p] = 1'b1;
          place_item[p]  = place_item[p] | in_item[j];
        end
      end
    end
    joined_hot = '0;
    for (int p = 0; p < LOOK; p++) begin
      for (int c = 0; c <= 4; c++) begin
        if (used == 3'(c) && read_hot[(p + LOOK - c) % LOOK]) begin
          joined_hot[p] = 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < LOOK; p++) begin : g_place
    logic place_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (place_write[p]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (place_clk)
    );

    item_t stored;

    always_ff @(posedge place_clk) begin
      stored <= place_item[p];
    end

    assign look_item[p] = stored;
  end

  always_ff @(posedge clk) begin
    if (in_number != 3'd0) begin
      last_cls  <= in_item[in_number - 3'd1].cls;
      last_fofs <= in_item[in_number - 3'd1].fofs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      first      <= 1'b0;
      finishing  <= 1'b0;
      closed     <= 1'b0;
      last_known <= 1'b0;
      look_count <= '0;
      avail      <= '0;
      link       <= '0;
      run_left   <= '0;
      read_hot   <= LOOK'(1);
      write_hot  <= LOOK'(1);
    end else if (start) begin
      active     <= 1'b1;
      first      <= 1'b1;
      finishing  <= 1'b0;
      closed     <= 1'b0;
      last_known <= 1'b0;
      look_count <= '0;
      avail      <= '0;
      link       <= '0;
      run_left   <= '0;
      read_hot   <= LOOK'(1);
      write_hot  <= LOOK'(1);
    end else begin
      if (beat_valid) begin
        first <= 1'b0;
      end
      if (beat_valid && beat_last) begin
        closed <= 1'b1;
      end
      if (active && (finish || (in_take && in_last))) begin
        finishing <= 1'b1;
      end
      if (in_number != 3'd0) begin
        last_known <= 1'b1;
      end
      look_count <= look_count + LOOK_W'(in_number) - LOOK_W'(used);
      avail      <= joined_avail >> used;
      link       <= joined_link >> used;
      read_hot   <= joined_hot;
      write_hot  <= (write_hot << in_number) | (write_hot >> (LOOK - 32'(in_number)));
      if (first_beat_go) begin
        run_left <= RUN_MAX'(first_run4);
      end else if (window_go) begin
        run_left <= window_run;
      end
    end
  end

  // --------------------------------------------------------------------------
  // flow control
  // --------------------------------------------------------------------------
  // Room is granted for the next merge output even if nothing leaves in the
  // cycle after, counting only what surely leaves in this one.
  logic [LOOK_W-1:0] held;
  logic [2:0]        sure_used;

  assign held      = look_count + LOOK_W'(in_number);
  assign sure_used = run_left[3] ? 3'd4 : (run_left[1] ? 3'd3 : 3'd2);

  always_comb begin
    if (!active || closed) begin
      in_ready = 1'b0;
    end else if (first) begin
      in_ready = ~out_valid & ~spare_valid;
    end else begin
      in_ready = (held <= LOOK_W'(LOOK - 4)) |
                 (room & avail[3] & (held - LOOK_W'(sure_used) <= LOOK_W'(LOOK - 4)));
    end
  end

  // --------------------------------------------------------------------------
  // skid buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (accept) begin
        spare_valid <= beat_valid;
      end
    end else if (out_valid && !accept) begin
      spare_valid <= beat_valid;
    end else begin
      out_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (accept) begin
        out_data   <= spare_data;
        out_last   <= spare_last;
        spare_data <= beat_data;
        spare_last <= beat_last;
      end
    end else if (out_valid && !accept) begin
      spare_data <= beat_data;
      spare_last <= beat_last;
    end else begin
      out_data <= beat_data;
      out_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_done <= 1'b0;
    end else begin
      last_done <= accept & out_last;
    end
  end

  assign rpl_valid = out_valid & rst_n;
  assign rpl_data  = out_data;
  assign rpl_last  = out_last;

endmodule
