// ============================================================================
// secded_decoder.sv : (64,57) SEC-DED check and correction
// ============================================================================
module secded_decoder (
  input  logic [63:0] word,
  output logic [56:0] payload,
  output logic        single_error,
  output logic        double_error
);

  function automatic int unsigned payload_position(input int unsigned index);
    int unsigned count;
    count = 0;
    for (int unsigned position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  logic [6:0] expected;
  logic [5:0] syndrome;
  logic       parity_odd;
  logic [56:0] flip;

  // Syndrome and overall parity
  secded_encoder u_encoder (
    .payload (word[56:0]),
    .check   (expected)
  );

  logic unused_overall;
  assign unused_overall = expected[6];

  assign syndrome   = expected[5:0] ^ word[62:57];
  assign parity_odd = ^word;

  // Correction
  for (genvar j = 0; j < 57; j++) begin : bit_fix
    assign flip[j] = parity_odd & (syndrome == 6'(payload_position(j)));
  end

  assign payload = word[56:0] ^ flip;
  assign single_error = parity_odd;
  assign double_error = ~parity_odd & (syndrome != 6'd0);

endmodule
