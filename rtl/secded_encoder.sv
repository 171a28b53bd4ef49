// ============================================================================
// secded_encoder.sv : (64,57) SEC-DED check bits
// ============================================================================
module secded_encoder (
  input  logic [56:0] payload,
  output logic [6:0]  check
);

  // Codeword position of payload bit j, the j-th position in 1..63 that is
  // not a power of two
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

  function automatic logic [56:0] cover_mask(input int unsigned k);
    logic [56:0] mask;
    for (int unsigned j = 0; j < 57; j++) begin
      mask[j] = 1'((payload_position(j) >> k) & 1);
    end
    return mask;
  endfunction

  // Check bit 6 written directly over the payload: bit j counts once for
  // itself and once for each check bit that covers it, so it is taken when
  // its position has an even number of ones. This keeps the tree at one
  // XOR depth instead of two in series.
  function automatic logic [56:0] overall_mask();
    logic [56:0] mask;
    for (int unsigned j = 0; j < 57; j++) begin
      mask[j] = ~^6'(payload_position(j));
    end
    return mask;
  endfunction

  localparam logic [56:0] COVER_0 = cover_mask(0);
  localparam logic [56:0] COVER_1 = cover_mask(1);
  localparam logic [56:0] COVER_2 = cover_mask(2);
  localparam logic [56:0] COVER_3 = cover_mask(3);
  localparam logic [56:0] COVER_4 = cover_mask(4);
  localparam logic [56:0] COVER_5 = cover_mask(5);
  localparam logic [56:0] OVERALL = overall_mask();

  assign check[0] = ^(payload & COVER_0);
  assign check[1] = ^(payload & COVER_1);
  assign check[2] = ^(payload & COVER_2);
  assign check[3] = ^(payload & COVER_3);
  assign check[4] = ^(payload & COVER_4);
  assign check[5] = ^(payload & COVER_5);
  assign check[6] = ^(payload & OVERALL);

endmodule
