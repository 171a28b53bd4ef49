// ============================================================================
// seen_array.sv : seen bits of one lane
// ============================================================================
module seen_array
  import replay_pkg::*;
#(
  parameter int BITS = 384
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               flash_clear,
  input  logic [OFS_W-1:0]                   test_index,
  output logic                               test_seen,
  input  logic                               set_valid,
  input  logic [BITS/16-1:0]                 group_clear
);

  localparam int GROUPS  = BITS / 16;
  localparam int INDEX_W = $clog2(BITS);
  localparam int PADDED  = 1 << INDEX_W;

  logic [GROUPS-1:0][15:0] seen;
  logic [GROUPS-1:0]       group_clk;
  logic [GROUPS-1:0]       group_set;
  logic [GROUPS-1:0]       group_enable;
  logic [15:0]             bit_select;
  logic                    clear_all;
  logic                    in_range;
  logic [PADDED-1:0]       seen_flat;

  // The reset clears the bits through the gates, which are open while rst_n is low.
  assign clear_all = flash_clear | ~rst_n;

  // index decode
  assign in_range = test_index < OFS_W'(BITS);

  always_comb begin
    bit_select = '0;
    bit_select[test_index[3:0]] = 1'b1;
  end

  // bit storage, one gate per group
  for (genvar g = 0; g < GROUPS; g++) begin : group
    assign group_set[g]    = set_valid & in_range & (test_index[OFS_W-1:4] == (OFS_W-4)'(g));
    assign group_enable[g] = clear_all | group_clear[g] | group_set[g];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable[g]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (group_clk[g])
    );

    logic [15:0] bits_q;

    always_ff @(posedge group_clk[g]) begin
      bits_q <= {16{~clear_all}} & ((bit_select & {16{group_set[g]}}) | (bits_q & {16{~group_clear[g]}}));
    end

    assign seen[g] = bits_q;
  end

  // test read
  assign seen_flat = PADDED'(seen);
  assign test_seen = in_range & seen_flat[test_index[INDEX_W-1:0]];

endmodule
