// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // These two flops keep their asynchronous reset and stay off the scan
  // chains, because no ASAP7 scan flop has one.
  logic release_meta;
  logic release_out;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_out  <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out  <= release_meta;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : release_out;

endmodule
