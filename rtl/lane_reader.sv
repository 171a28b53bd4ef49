// ============================================================================
// lane_reader.sv : ring walk and prefetch buffer of one lane
// ============================================================================
module lane_reader
  import replay_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,
  input  logic                               dir,
  input  logic [1:0]                         guest,
  input  logic [PTR_W-1:0]                   first_ptr,
  input  logic [PTR_W-1:0]                   count,
  input  logic                               flush,
  output logic                               rd_valid,
  output logic [1:0]                         rd_guest,
  output logic [ADDR_W-1:0]                  rd_addr,
  output logic                               rd_tag,
  input  logic                               rd_ready,
  input  logic                               rsp_valid,
  input  entry_t                             rsp_entry,
  input  logic                               rsp_tag,
  input  logic                               rsp_double,
  output logic                               head_valid,
  output entry_t                             head_entry,
  output logic                               next_valid,
  output entry_t                             next_entry,
  output logic                               pending,
  output logic                               head_error,
  input  logic                               pop
);

  localparam int DEEP    = DEPTH - 2;
  localparam int DEEP_W  = (DEEP > 1) ? $clog2(DEEP) : 1;
  localparam int CREDIT_W = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // walk
  // --------------------------------------------------------------------------
  logic                walk_more;
  logic                walk_dir;
  logic [1:0]          walk_guest;
  logic [PTR_W-1:0]    walk_position;
  logic [PTR_W-1:0]    walk_remaining;
  logic                tag;
  logic [3:0]          expect_pipe;
  logic [CREDIT_W-1:0] credit_used;
  logic                kill;
  logic                grant;
  logic [PTR_W-1:0]    base_position;
  logic [PTR_W-1:0]    base_remaining;
  logic [PTR_W-1:0]    new_remaining;

  assign kill = start | flush;

  // first read of a walk comes straight from the start inputs
  always_comb begin
    if (start) begin
      rd_valid = (count != '0);
      rd_guest = guest;
      rd_addr  = first_ptr[ADDR_W-1:0];
      rd_tag   = ~tag;
    end else begin
      rd_valid = walk_more & ~flush & (credit_used < CREDIT_W'(DEPTH));
      rd_guest = walk_guest;
      rd_addr  = walk_position[ADDR_W-1:0];
      rd_tag   = tag;
    end
  end

  assign grant = rd_valid & rd_ready;

  // position and count after this cycle's read
  assign base_position  = start ? first_ptr : walk_position;
  assign base_remaining = start ? count : walk_remaining;
  assign new_remaining  = base_remaining - PTR_W'(grant);

  always_ff @(posedge clk) begin
    if (start) begin
      walk_dir   <= dir;
      walk_guest <= guest;
    end
    if (start | grant) begin
      walk_remaining <= new_remaining;
      if (grant) begin
        walk_position <= (start ? dir : walk_dir) ? base_position - 1'b1 : base_position + 1'b1;
      end else begin
        walk_position <= base_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_more   <= 1'b0;
      tag         <= 1'b0;
      expect_pipe <= '0;
      credit_used <= '0;
    end else begin
      if (start) begin
        tag <= ~tag;
      end
      if (start | grant) begin
        walk_more <= (new_remaining != '0);
      end else if (flush) begin
        walk_more <= 1'b0;
      end
      expect_pipe <= {expect_pipe[2:0] & ~{3{kill}}, grant};
      if (kill) begin
        credit_used <= CREDIT_W'(grant);
      end else begin
        credit_used <= credit_used + CREDIT_W'(grant) - CREDIT_W'(pop & head_valid);
      end
    end
  end

  // --------------------------------------------------------------------------
  // responses
  // --------------------------------------------------------------------------
  // Stale responses are dropped twice over: the expect pipe is cleared on
  // start and flush, and the tag flips on start.
  logic arrival;
  logic pop_head;

  assign arrival  = rsp_valid & expect_pipe[3] & (rsp_tag == tag) & ~kill;
  assign pop_head = pop & head_valid & ~kill;

  // --------------------------------------------------------------------------
  // deep places
  // --------------------------------------------------------------------------
  entry_t [DEEP-1:0]  deep_entry;
  logic   [DEEP-1:0]  deep_error;
  logic   [DEEP_W:0]  deep_count;
  logic   [DEEP_W-1:0] deep_read;
  logic   [DEEP_W-1:0] deep_write;
  logic               deep_push;
  logic               deep_pop;
  logic               deep_any;

  assign deep_any  = (deep_count != '0);
  assign deep_pop  = pop_head & deep_any;
  assign deep_push = arrival & (pop_head ? deep_any : next_valid);

  // A place is written whenever a response arrives behind a valid next, since
  // that does not depend on the late pop. The write counts only if the entry
  // did not move up into next in the same cycle.
  for (genvar place = 0; place < DEEP; place++) begin : g_deep
    logic place_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (arrival & next_valid & (deep_write == DEEP_W'(place))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (place_clk)
    );

    entry_t stored_entry;
    logic   stored_error;

    always_ff @(posedge place_clk) begin
      stored_entry <= rsp_entry;
      stored_error <= rsp_double;
    end

    assign deep_entry[place] = stored_entry;
    assign deep_error[place] = stored_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      deep_count <= '0;
      deep_read  <= '0;
      deep_write <= '0;
    end else begin
      deep_count <= deep_count + (DEEP_W+1)'(deep_push) - (DEEP_W+1)'(deep_pop);
      if (deep_push) begin
        deep_write <= (deep_write == DEEP_W'(DEEP - 1)) ? '0 : deep_write + 1'b1;
      end
      if (deep_pop) begin
        deep_read <= (deep_read == DEEP_W'(DEEP - 1)) ? '0 : deep_read + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // head and next
  // --------------------------------------------------------------------------
  entry_t head_data;
  entry_t next_data;
  logic   head_flag;
  logic   next_flag;
  entry_t deep_first;
  logic   deep_first_error;
  logic   window_clk;

  assign deep_first       = deep_entry[deep_read];
  assign deep_first_error = deep_error[deep_read];

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (head_valid | arrival),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (window_clk)
  );

  // pop arrives late from the merge, so it only picks between prepared values
  always_ff @(posedge window_clk) begin
    if (pop_head) begin
      head_data <= next_valid ? next_data : rsp_entry;
      head_flag <= next_valid ? next_flag : rsp_double;
      next_data <= deep_any ? deep_first : rsp_entry;
      next_flag <= deep_any ? deep_first_error : rsp_double;
    end else begin
      if (!head_valid) begin
        head_data <= rsp_entry;
        head_flag <= rsp_double;
      end
      if (!next_valid) begin
        next_data <= rsp_entry;
        next_flag <= rsp_double;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop_head) begin
      head_valid <= next_valid | arrival;
      next_valid <= deep_any | (next_valid & arrival);
    end else begin
      head_valid <= head_valid | arrival;
      next_valid <= next_valid | (head_valid & arrival);
    end
  end

  // --------------------------------------------------------------------------
  // status
  // --------------------------------------------------------------------------
  logic [3:0]        expect_next;
  logic [DEEP_W:0]   deep_count_next;
  logic              more_next;

  assign expect_next     = {expect_pipe[2:0] & ~{3{kill}}, grant};
  assign deep_count_next = kill ? '0 : deep_count + (DEEP_W+1)'(deep_push) - (DEEP_W+1)'(deep_pop);
  assign more_next       = (start | grant) ? (new_remaining != '0) : (walk_more & ~flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= more_next | (expect_next != '0) | (deep_count_next != '0);
    end
  end

  assign head_entry = head_data;
  assign next_entry = next_data;
  assign head_error = head_valid & head_flag;

endmodule
