// ============================================================================
// sync_cell.sv : two-stage level synchronizer
// ============================================================================
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The crossing and scan checks find the first stage by the name sync_meta.
  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
