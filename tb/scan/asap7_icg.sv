// ============================================================================
// asap7_icg.sv : clock gate model, which Liberty leaves out
// ============================================================================

// Clock gate: the enable is latched while CLK is low, and SE forces it open.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
