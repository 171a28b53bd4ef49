// ============================================================================
// lane_fifo.sv : eight-entry capture queue of one lane
// ============================================================================
module lane_fifo
  import replay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               push_valid,
  input  fifo_word_t                         push_word,
  output logic                               head_valid,
  output fifo_word_t                         head_word,
  input  logic                               pop,
  output logic [3:0]                         level,
  input  logic [GUESTS-1:0]                  boundary_active,
  input  logic [GUESTS-1:0][STAMP_W-1:0]     boundary_stamp,
  output logic [GUESTS-1:0]                  held,
  input  logic [1:0]                         restore_guest,
  input  logic [STAMP_W-1:0]                 restore_stamp,
  output logic                               restore_held
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  logic [INDEX_W-1:0]    write_index;
  logic [INDEX_W-1:0]    read_index;
  logic [3:0]            count;
  logic [FIFO_DEPTH-1:0] stored;
  logic                  push_accept;
  logic                  pop_accept;

  assign push_accept = push_valid & (count != 4'(FIFO_DEPTH));
  assign pop_accept  = pop & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      stored      <= '0;
    end else begin
      if (push_accept) begin
        write_index <= write_index + 1'b1;
        stored[write_index] <= 1'b1;
      end
      if (pop_accept) begin
        read_index <= read_index + 1'b1;
        stored[read_index] <= 1'b0;
      end
      count <= count + 4'(push_accept) - 4'(pop_accept);
    end
  end

  assign level      = count;
  assign head_valid = count != 4'd0;

  // --------------------------------------------------------------------------
  // Storage, one gate per entry
  // --------------------------------------------------------------------------
  fifo_word_t [FIFO_DEPTH-1:0] storage;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : entry
    logic       entry_clk;
    fifo_word_t word_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push_accept && write_index == INDEX_W'(k)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_word;
    end

    assign storage[k] = word_q;
  end

  assign head_word = storage[read_index];

  // --------------------------------------------------------------------------
  // Words at or before the boundary
  // --------------------------------------------------------------------------
  logic [FIFO_DEPTH-1:0] early;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : compare
    assign early[k] = stored[k] &
                      stamp_at_or_before(storage[k].entry.stamp, boundary_stamp[storage[k].guest]);
  end

  for (genvar g = 0; g < GUESTS; g++) begin : guest
    logic [FIFO_DEPTH-1:0] of_guest;

    for (genvar k = 0; k < FIFO_DEPTH; k++) begin : match
      assign of_guest[k] = storage[k].guest == 2'(g);
    end

    assign held[g] = boundary_active[g] & |(early & of_guest);
  end

  // --------------------------------------------------------------------------
  // Words at or before the restore boundary
  // --------------------------------------------------------------------------
  logic [FIFO_DEPTH-1:0] restore_early;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : restore_compare
    assign restore_early[k] = stored[k] & (storage[k].guest == restore_guest) &
                              stamp_at_or_before(storage[k].entry.stamp, restore_stamp);
  end

  assign restore_held = |restore_early;

endmodule
