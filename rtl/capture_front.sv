// ============================================================================
// capture_front.sv : capture slots, checks, class and stamps
// ============================================================================
module capture_front
  import replay_pkg::*;
#(
  parameter int WINDOW = 1536
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [3:0]                         cap_valid,
  input  logic [127:0]                       cap_data,
  input  logic [47:0]                        cap_offset,
  input  logic [7:0]                         cap_class,
  input  logic [7:0]                         cap_guest,
  input  logic [3:0]                         cap_replay,
  input  logic                               capture_enable,
  output logic       [LANES-1:0]             push_valid,
  output fifo_word_t [LANES-1:0]             push_word,
  output logic       [GUESTS-1:0][STAMP_W-1:0] stamp_now,
  output logic [3:0]                         evt_captured,
  output logic [3:0]                         evt_drop_replay,
  output logic [3:0]                         evt_drop_slot
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic [3:0]              pin_valid;
  logic [3:0][DATA_W-1:0]  pin_data;
  logic [3:0][11:0]        pin_offset;
  logic [3:0][1:0]         pin_class;
  logic [3:0][1:0]         pin_guest;
  logic [3:0]              pin_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data   <= cap_data;
    pin_offset <= cap_offset;
    pin_class  <= cap_class;
    pin_guest  <= cap_guest;
    pin_replay <= cap_replay;
  end

  // --------------------------------------------------------------------------
  // Slot checks
  // --------------------------------------------------------------------------
  logic [3:0] slot_match;
  logic [3:0] logged;

  for (genvar i = 0; i < 4; i++) begin : slot
    assign slot_match[i]      = pin_offset[i][1:0] == 2'(i);
    assign evt_drop_replay[i] = pin_valid[i] & pin_replay[i];
    assign evt_drop_slot[i]   = pin_valid[i] & ~pin_replay[i] & ~slot_match[i];
    assign logged[i]          = pin_valid[i] & ~pin_replay[i] & slot_match[i] & capture_enable;
  end

  assign evt_captured = logged;

  // --------------------------------------------------------------------------
  // Stamps
  // --------------------------------------------------------------------------
  logic [GUESTS-1:0]              guest_logged;
  logic [GUESTS-1:0][STAMP_W-1:0] stamp_next;

  for (genvar g = 0; g < GUESTS; g++) begin : guest
    logic [3:0] slot_of_guest;

    for (genvar i = 0; i < 4; i++) begin : slot
      assign slot_of_guest[i] = pin_guest[i] == 2'(g);
    end

    assign guest_logged[g] = |(logged & slot_of_guest);
    assign stamp_next[g]   = stamp_now[g] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stamp_now[g] <= '0;
      end else if (guest_logged[g]) begin
        stamp_now[g] <= stamp_next[g];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane pushes
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic outside_window;

    assign outside_window = pin_offset[i] >= 12'(WINDOW);

    assign push_valid[i]             = logged[i];
    assign push_word[i].guest        = pin_guest[i];
    assign push_word[i].entry.data   = pin_data[i];
    assign push_word[i].entry.ofs    = pin_offset[i][11:2];
    assign push_word[i].entry.stamp  = stamp_next[pin_guest[i]];
    assign push_word[i].entry.cls    = (pin_class[i] == 2'd0 && outside_window) ? 2'd1 : pin_class[i];
  end

endmodule
