// ============================================================================
// fakeram_256x64.sv : behavioural SRAM model for simulation
// ============================================================================

// Upset requests from a testbench. Each increment of strikes inverts the bits
// of flip in every stored word whose bits under select equal match, in every
// instance, and adds the words hit to hits.
package fakeram_upset;
  logic [63:0] select;
  logic [63:0] match;
  logic [63:0] flip;
  int          strikes;
  int          hits;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Icarus takes no package-scoped name as an assignment target.
  import fakeram_upset::*;

  logic [63:0] memory [256];

  // A write replaces the word. The kit model ORs it into the old word,
  // which corrupts every ring entry after its first lap.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after a cycle without a read, so any use of a
  // stale output shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Upsets are found by content, not by instance name, because the flat
  // netlists of gate-level and mutant simulation rename every instance.
  always @(strikes) begin
    for (int address = 0; address < 256; address++) begin
      if ((memory[address] & select) == match) begin
        memory[address] <= memory[address] ^ flip;
        hits = hits + 1;
      end
    end
  end

endmodule
