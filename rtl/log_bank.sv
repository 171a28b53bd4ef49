// ============================================================================
// log_bank.sv : four guest SRAMs of one lane with ECC
// ============================================================================
module log_bank
  import replay_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               fifo_valid,
  input  fifo_word_t                         fifo_word,
  input  logic [3:0]                         fifo_level,
  output logic                               fifo_pop,
  input  logic [GUESTS-1:0][PTR_W-1:0]       head_ptr,
  input  logic [GUESTS-1:0]                  ring_full,
  input  logic [GUESTS-1:0]                  cap_priority,
  input  logic [GUESTS-1:0]                  ring_open,
  output logic                               cap_write,
  output logic                               cap_drop,
  output logic [1:0]                         cap_guest,
  input  logic                               sw_valid,
  input  logic [1:0]                         sw_guest,
  input  logic [ADDR_W-1:0]                  sw_addr,
  input  entry_t                             sw_entry,
  output logic                               sw_ready,
  input  logic                               rd_valid,
  input  logic [1:0]                         rd_guest,
  input  logic [ADDR_W-1:0]                  rd_addr,
  input  logic                               rd_tag,
  output logic                               rd_ready,
  output logic                               rsp_valid,
  output entry_t                             rsp_entry,
  output logic                               rsp_tag,
  output logic                               rsp_single,
  output logic                               rsp_double,
  input  logic                               inject_req,
  input  logic                               inject_double,
  output logic                               inject_done
);

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  logic [1:0]        capture_guest;
  logic [GUESTS-1:0] ring_closed;
  logic              capture_full;
  logic              capture_request;
  logic              capture_urgent;
  logic              capture_first;
  logic              capture_grant;
  logic              sw_grant;
  logic              rd_grant;

  // order: urgent capture, survivor write, read, other capture
  assign capture_guest   = fifo_word.guest;
  assign ring_closed     = ring_full & ~ring_open;
  assign capture_full    = ring_closed[capture_guest];
  assign capture_request = fifo_valid & ~capture_full;
  assign capture_urgent  = (fifo_level >= 4'd4) | cap_priority[capture_guest];
  assign capture_first   = capture_request & capture_urgent;

  assign sw_ready = ~(capture_first & (capture_guest == sw_guest));
  assign rd_ready = ~(capture_first & (capture_guest == rd_guest)) &
                    ~(sw_valid & (sw_guest == rd_guest));

  assign sw_grant      = sw_valid & sw_ready;
  assign rd_grant      = rd_valid & rd_ready;
  assign capture_grant = capture_request &
                         (capture_urgent |
                          ~((sw_valid & (sw_guest == capture_guest)) |
                            (rd_valid & (rd_guest == capture_guest))));

  // A full ring drops the head without an SRAM cycle. A ring held open by a
  // clear of its guest is never full.
  assign fifo_pop    = fifo_valid & (capture_full | capture_grant);
  assign cap_write   = capture_grant;
  assign cap_drop    = fifo_valid & capture_full;
  assign cap_guest   = capture_guest;
  assign inject_done = inject_req & capture_grant;

  // --------------------------------------------------------------------------
  // Encoders
  // --------------------------------------------------------------------------
  logic [56:0] capture_payload;
  logic [6:0]  capture_check;
  logic [WORD_W-1:0] capture_code;
  logic [56:0] survivor_payload;
  logic [6:0]  survivor_check;
  logic [WORD_W-1:0] survivor_code;

  assign capture_payload  = {1'b0, fifo_word.entry};
  assign survivor_payload = {1'b0, sw_entry};

  secded_encoder u_capture_encoder (
    .payload (capture_payload),
    .check   (capture_check)
  );

  secded_encoder u_survivor_encoder (
    .payload (survivor_payload),
    .check   (survivor_check)
  );

  // Injection flips data bits after the check bits are formed. The code is
  // written only where the capture is granted, so no grant term is needed.
  assign capture_code  = {capture_check, capture_payload[56:2],
                          capture_payload[1] ^ (inject_req & inject_double),
                          capture_payload[0] ^ inject_req};
  assign survivor_code = {survivor_check, survivor_payload};

  // --------------------------------------------------------------------------
  // SRAM input registers and macros
  // --------------------------------------------------------------------------
  // The kit's SRAM model charges its clock energy at every edge, accessed or
  // not, so each SRAM is clocked through a gate that opens only in the
  // cycles in which it is accessed. The gate's enable is sram_ce itself,
  // which is registered and therefore stable across the low phase in which
  // the gate's latch takes it. The SRAM's input registers load only in the
  // cycle before an access, through a gate of their own, and otherwise hold.
  logic [GUESTS-1:0]             capture_select;
  logic [GUESTS-1:0]             survivor_select;
  logic [GUESTS-1:0]             read_select;
  logic [GUESTS-1:0]             access_select;
  logic [GUESTS-1:0]             input_clk;
  logic [GUESTS-1:0]             sram_clk;
  logic [GUESTS-1:0]             sram_ce;
  logic [GUESTS-1:0]             sram_we;
  logic [GUESTS-1:0][ADDR_W-1:0] sram_addr;
  logic [GUESTS-1:0][WORD_W-1:0]       sram_wdata;
  logic [GUESTS-1:0][WORD_W-1:0]       sram_rdata;

  for (genvar g = 0; g < GUESTS; g++) begin : guest
    assign capture_select[g]  = capture_grant & (capture_guest == 2'(g));
    assign survivor_select[g] = sw_grant & (sw_guest == 2'(g));
    assign read_select[g]     = rd_grant & (rd_guest == 2'(g));
    assign access_select[g]   = capture_select[g] | survivor_select[g] | read_select[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[g] <= 1'b0;
      end else begin
        sram_ce[g] <= access_select[g];
      end
    end

    clock_gate u_input_gate (
      .clk     (clk),
      .enable  (access_select[g]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (input_clk[g])
    );

    always_ff @(posedge input_clk[g]) begin
      sram_we[g]    <= capture_select[g] | survivor_select[g];
      sram_addr[g]  <= read_select[g]     ? rd_addr :
                       survivor_select[g] ? sw_addr : head_ptr[g][ADDR_W-1:0];
      sram_wdata[g] <= survivor_select[g] ? survivor_code : capture_code;
    end

    clock_gate u_sram_gate (
      .clk     (clk),
      .enable  (sram_ce[g]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (sram_clk[g])
    );

    sram_256x64 u_sram (
      .clk   (sram_clk[g]),
      .ce    (sram_ce[g]),
      .we    (sram_we[g]),
      .addr  (sram_addr[g]),
      .wdata (sram_wdata[g]),
      .rdata (sram_rdata[g])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic [GUESTS-1:0] issued_select;
  logic [GUESTS-1:0] sampled_select;
  logic              issued_tag;
  logic              sampled_tag;
  logic              muxed_valid;
  logic              muxed_tag;
  logic [WORD_W-1:0]       muxed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_select  <= '0;
      sampled_select <= '0;
      muxed_valid    <= 1'b0;
    end else begin
      issued_select  <= read_select;
      sampled_select <= issued_select;
      muxed_valid    <= |sampled_select;
    end
  end

  always_ff @(posedge clk) begin
    issued_tag  <= rd_tag;
    sampled_tag <= issued_tag;
    muxed_tag   <= sampled_tag;
  end

  // Guest mux as AND-OR on the one-hot select, so rd_out of an SRAM that
  // was not read never reaches the register. The register loads only in
  // the cycle after a read, through a gate, and otherwise holds the last
  // word read; rsp_valid marks the cycles in which it is new.
  logic read_returned;
  logic muxed_clk;
  logic rsp_clk;

  assign read_returned = |sampled_select;

  clock_gate u_muxed_gate (
    .clk     (clk),
    .enable  (read_returned),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (muxed_clk)
  );

  always_ff @(posedge muxed_clk) begin
    muxed_word <= ({WORD_W{sampled_select[0]}} & sram_rdata[0]) |
                  ({WORD_W{sampled_select[1]}} & sram_rdata[1]) |
                  ({WORD_W{sampled_select[2]}} & sram_rdata[2]) |
                  ({WORD_W{sampled_select[3]}} & sram_rdata[3]);
  end

  // --------------------------------------------------------------------------
  // Decode and correction register
  // --------------------------------------------------------------------------
  logic [56:0] corrected;
  logic        error_single;
  logic        error_double;

  secded_decoder u_decoder (
    .word    (muxed_word),
    .payload (corrected),
    .single_error (error_single),
    .double_error (error_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_single <= 1'b0;
      rsp_double <= 1'b0;
    end else begin
      rsp_valid  <= muxed_valid;
      rsp_single <= muxed_valid & error_single;
      rsp_double <= muxed_valid & error_double;
    end
  end

  // The spare bit is checked with the word but not passed on.
  logic unused_spare;
  assign unused_spare = corrected[56];

  // The response entry loads only with a valid word, through a gate.
  clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (muxed_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_entry <= corrected[55:0];
  end

  always_ff @(posedge clk) begin
    rsp_tag <= muxed_tag;
  end

endmodule
