// ============================================================================
// clock_gate.sv : integrated clock gate with test and reset override
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  // Held open during reset so that synchronously reset flops behind the gate
  // see their reset edge.
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
