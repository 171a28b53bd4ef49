// ============================================================================
// reg_port.sv : register port front end and clock crossing
// ============================================================================
module reg_port (
  input  logic                               reg_clk,
  input  logic                               port_rst_n,
  input  logic                               reg_rst_n,
  input  logic                               reg_req,
  input  logic                               reg_write,
  input  logic [15:0]                        reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ack,
  output logic [31:0]                        reg_rdata,
  output logic                               reg_irq,
  input  logic                               clk,
  input  logic                               core_rst_n,
  output logic                               acc_valid,
  output logic                               acc_write,
  output logic [15:0]                        acc_addr,
  output logic [31:0]                        acc_wdata,
  input  logic [31:0]                        acc_rdata,
  input  logic                               irq_level
);

  // ==========================================================================
  // reg_clk side: pin registers
  // ==========================================================================
  logic        req_pin;
  logic        write_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // The request fields load only while the request level is low, so they
  // stay still from the edge that raises req_pin until it falls again. The
  // core side reads them without synchronizers on that promise.
  always_ff @(posedge reg_clk) begin
    if (!req_pin) begin
      write_pin <= reg_write;
      addr_pin  <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // ==========================================================================
  // clk side: request, access pulse, read-data hold, acknowledge
  // ==========================================================================
  logic        side_rst_n;
  logic        core_ready;
  logic        req_sync;
  logic        req_taken;
  logic        access_pending;
  logic        access_check;
  logic        access_made;
  logic        ack_level;
  logic [31:0] rdata_hold;

  // reset of this half comes from the port reset alone, never from rst_n
  sync_cell u_side_reset (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (side_rst_n)
  );

  // acc_valid takes the core reset from this copy and never from core_rst_n,
  // whose asynchronous fall would reach the unreset flops below.
  sync_cell u_core_ready (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_pin),
    .q   (req_sync)
  );

  assign acc_valid = req_sync & ~req_taken & core_ready & side_rst_n;
  assign acc_write = write_pin;
  assign acc_addr  = addr_pin;
  assign acc_wdata = wdata_pin;

  // The register file ignores an access in the two cycles in which
  // core_ready lags a fall of core_rst_n. access_made sees the reset as the
  // register file does, and its reset can catch that fall mid-cycle, so
  // ack_level alone reads it, one cycle later, as a synchronizer would.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_made <= 1'b0;
    end else begin
      access_made <= acc_valid;
    end
  end

  // an access that the register file ignored is taken again
  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      req_taken      <= 1'b0;
      access_pending <= 1'b0;
      access_check   <= 1'b0;
      ack_level      <= 1'b0;
    end else begin
      access_pending <= acc_valid;
      access_check   <= access_pending;

      if (acc_valid) begin
        req_taken <= 1'b1;
      end else if (access_check && !ack_level) begin
        req_taken <= 1'b0;
      end else if (!req_sync && !access_pending && !access_check) begin
        req_taken <= 1'b0;
      end

      if (access_made) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // acc_rdata is the register file's output register, so a core reset that
  // lands in this cycle cannot change the value loaded here.
  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      rdata_hold <= '0;
    end else if (access_pending) begin
      rdata_hold <= acc_rdata;
    end
  end

  // ==========================================================================
  // reg_clk side: acknowledge, read data, interrupt
  // ==========================================================================
  logic ack_sync;
  logic ack_q;
  logic irq_sync;
  logic irq_q;

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  sync_cell u_irq_sync (
    .clk (reg_clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      ack_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
      irq_q <= irq_sync;
    end
  end

  assign reg_ack   = ack_q & port_rst_n;
  assign reg_rdata = rdata_hold;
  assign reg_irq   = irq_q;

endmodule
