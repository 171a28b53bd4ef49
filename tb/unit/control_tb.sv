// ============================================================================
// control_tb.sv : unit bench of register port, registers, sequencing
// ============================================================================
`timescale 1ns/1ps

module control_tb;
  import replay_pkg::*;

  int errors = 0;
  int checks = 0;

  // +fault=1 skews two expectations, to show that the bench can fail
  int expect_fault = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %0t %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.588 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (port_rst_n)
  );

  // ==========================================================================
  // Register port and register file
  // ==========================================================================
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        irq_level;

  logic                                  ctl_capture_en;
  logic                                  ctl_auto_compact;
  logic [PTR_W-1:0]                      ctl_threshold;
  logic                                  cmd_clear_valid;
  logic                                  cmd_compact_valid;
  logic [1:0]                            cmd_guest;
  logic [LANES-1:0]                      inject_req;
  logic                                  inject_double;
  logic [LANES-1:0]                      inject_done = '0;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill_in;
  logic [GUESTS-1:0]                     st_overflow = '0;
  logic [GUESTS-1:0]                     st_invalid = '0;
  logic [GUESTS-1:0]                     st_compacting = '0;
  logic [GUESTS-1:0]                     st_clearing = '0;
  logic                                  st_restore = 1'b0;
  logic                                  st_save = 1'b0;
  logic [1:0]                            st_guest = '0;
  logic [3:0]                            ev_captured = '0;
  logic [3:0]                            ev_drop_replay = '0;
  logic [3:0]                            ev_drop_slot = '0;
  logic [3:0]                            ev_drop_full = '0;
  logic [3:0]                            ev_corrected = '0;
  logic                                  ev_uncorrectable = 1'b0;
  logic                                  ev_pass_done = 1'b0;
  logic [2:0]                            ev_discarded = '0;
  logic                                  ev_refused = 1'b0;
  logic                                  ev_overflow = 1'b0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GUESTS; g++) begin
        fill_in[l][g] = PTR_W'(16 * g + 3 * l + 1);
      end
    end
  end

  reg_port u_port (
    .reg_clk    (reg_clk),
    .port_rst_n (port_rst_n),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .irq_level  (irq_level)
  );

  reg_file u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .ctl_capture_en    (ctl_capture_en),
    .ctl_auto_compact  (ctl_auto_compact),
    .ctl_threshold     (ctl_threshold),
    .cmd_clear_valid   (cmd_clear_valid),
    .cmd_compact_valid (cmd_compact_valid),
    .cmd_guest         (cmd_guest),
    .inject_req        (inject_req),
    .inject_double     (inject_double),
    .inject_done       (inject_done),
    .fill              (fill_in),
    .guest_overflow    (st_overflow),
    .guest_invalid     (st_invalid),
    .guest_compacting  (st_compacting),
    .guest_clearing    (st_clearing),
    .restore_active    (st_restore),
    .save_active       (st_save),
    .active_guest      (st_guest),
    .evt_captured      (ev_captured),
    .evt_drop_replay   (ev_drop_replay),
    .evt_drop_slot     (ev_drop_slot),
    .evt_drop_full     (ev_drop_full),
    .evt_corrected     (ev_corrected),
    .evt_uncorrectable (ev_uncorrectable),
    .evt_pass_done     (ev_pass_done),
    .evt_kept          (3'd0),
    .evt_discarded     (ev_discarded),
    .evt_refused       (ev_refused),
    .evt_overflow      (ev_overflow),
    .irq_level         (irq_level)
  );

  // ==========================================================================
  // Access monitor
  // ==========================================================================
  int    take_count = 0;
  time   take_time = 0;
  time   core_release_time = 0;
  int    edges_since_release = 99;
  logic  core_rst_seen = 1'b0;

  // The port's copy of the core reset lags it by two edges, and the register
  // file ignores an access offered in those edges, so only an access at an
  // edge with the core out of reset counts as made.
  always @(posedge clk) begin
    if (acc_valid && core_rst_n) begin
      take_count++;
      take_time = $time;
      check(edges_since_release >= 2, "access taken at the first or second edge after rst_n rose");
    end
    if (rst_n) begin
      edges_since_release = (edges_since_release < 99) ? edges_since_release + 1 : 99;
    end else begin
      edges_since_release = 0;
    end
  end

  // ==========================================================================
  // Register requester
  // ==========================================================================
  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_CONTROL   = 16'h0004;
  localparam logic [15:0] A_THRESHOLD = 16'h0008;
  localparam logic [15:0] A_COMMAND   = 16'h000C;
  localparam logic [15:0] A_STATUS    = 16'h0010;
  localparam logic [15:0] A_IRQ       = 16'h0014;
  localparam logic [15:0] A_IRQ_EN    = 16'h0018;
  localparam logic [15:0] A_INJECT    = 16'h001C;
  localparam logic [15:0] A_COUNTER   = 16'h0060;

  int access_cycles;
  int access_max = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    @(posedge reg_clk);
    #0.3;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    n = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #0.3;
      n++;
      if (n > 200) begin
        check(0, $sformatf("no acknowledge for address %h", addr));
        break;
      end
    end
    rdata         = reg_rdata;
    access_cycles = n;
    reg_req       = 1'b0;
    reg_write     = $urandom;
    reg_addr      = $urandom;
    reg_wdata     = $urandom;
    n = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #0.3;
      n++;
      if (n > 200) begin
        check(0, "acknowledge never fell");
        break;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
    if (access_cycles > access_max) begin
      access_max = access_cycles;
    end
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    check(got === value, $sformatf("%s: read %h at %h, expected %h", what, got, addr, value));
  endtask

  // ==========================================================================
  // Counter model
  // ==========================================================================
  logic [7:0][31:0] model_count = '0;
  bit               events_on = 0;

  function automatic int ones(input logic [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  bit events_were_on = 0;

  always @(negedge clk) begin
    if (events_on) begin
      ev_captured      <= $urandom;
      ev_drop_full     <= $urandom;
      ev_drop_replay   <= $urandom;
      ev_drop_slot     <= $urandom;
      ev_corrected     <= $urandom;
      ev_uncorrectable <= $urandom;
      ev_pass_done     <= $urandom;
      ev_discarded     <= 3'($urandom % 5);
    end else if (events_were_on) begin
      ev_captured      <= '0;
      ev_drop_full     <= '0;
      ev_drop_replay   <= '0;
      ev_drop_slot     <= '0;
      ev_corrected     <= '0;
      ev_uncorrectable <= 1'b0;
      ev_pass_done     <= 1'b0;
      ev_discarded     <= '0;
    end
    events_were_on <= events_on;
  end

  // a write to a counter in this cycle restarts it from this cycle's events
  always @(posedge clk) begin
    logic [7:0][31:0] step;
    step[0] = ones(ev_captured);
    step[1] = ones(ev_drop_full);
    step[2] = ones(ev_drop_replay);
    step[3] = ones(ev_drop_slot);
    step[4] = ones(ev_corrected);
    step[5] = 32'(ev_uncorrectable);
    step[6] = 32'(ev_pass_done);
    step[7] = 32'(ev_discarded);
    for (int c = 0; c < 8; c++) begin
      if (!core_rst_n) begin
        model_count[c] = '0;
      end else if (acc_valid && acc_write && (acc_addr[15:2] == 14'(24 + c))) begin
        model_count[c] = step[c];
      end else begin
        model_count[c] = model_count[c] + step[c];
      end
    end
  end

  // ==========================================================================
  // Part A: registers and crossing
  // ==========================================================================
  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: ev_overflow      = 1'b1;
      1: ev_uncorrectable = 1'b1;
      2: ev_corrected     = 4'b0100;
      3: ev_pass_done     = 1'b1;
      4: ev_refused       = 1'b1;
      default: ;
    endcase
    @(negedge clk);
    ev_overflow      = 1'b0;
    ev_uncorrectable = 1'b0;
    ev_corrected     = '0;
    ev_pass_done     = 1'b0;
    ev_refused       = 1'b0;
  endtask

  task automatic registers_test();
    logic [31:0] got;
    int          cmd_seen;

    // reset values
    expect_read(A_ID, 32'h5245_0001 + 32'(expect_fault), "ID");
    expect_read(A_CONTROL, 32'h3, "CONTROL reset");
    expect_read(A_THRESHOLD, 32'h60, "THRESHOLD reset");
    expect_read(A_COMMAND, 32'h0, "COMMAND reads 0");
    expect_read(A_STATUS, 32'h0, "STATUS reset");
    expect_read(A_IRQ, 32'h0, "IRQ_STATUS reset");
    expect_read(A_IRQ_EN, 32'h0, "IRQ_ENABLE reset");
    expect_read(A_INJECT, 32'h0, "ECC_INJECT reset");
    for (int c = 0; c < 8; c++) begin
      expect_read(A_COUNTER + 16'(4 * c), 32'h0, "counter reset");
    end
    check(ctl_capture_en && ctl_auto_compact && ctl_threshold == 9'h60, "control outputs at reset");

    // unlisted addresses
    expect_read(16'h0080, 32'h0, "unlisted 0x80");
    expect_read(16'h0100, 32'h0, "unlisted 0x100");
    expect_read(16'hFFFC, 32'h0, "unlisted 0xFFFC");
    reg_write_word(16'h00A0, 32'hFFFF_FFFF);
    expect_read(A_CONTROL, 32'h3, "write to unlisted address ignored");

    // FILL words, and reg_addr[1:0] ignored
    for (int g = 0; g < GUESTS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        expect_read(16'h0020 + 16'(16 * g + 4 * l) + 16'(l), 32'(16 * g + 3 * l + 1), $sformatf("FILL g%0d l%0d", g, l));
      end
    end

    // CONTROL and THRESHOLD
    reg_write_word(A_CONTROL, 32'hFFFF_FFFE);
    expect_read(A_CONTROL, 32'h2, "CONTROL write");
    check(!ctl_capture_en && ctl_auto_compact, "CONTROL outputs");
    reg_write_word(A_CONTROL, 32'h1);
    expect_read(A_CONTROL, 32'h1, "CONTROL write 1");
    reg_write_word(A_THRESHOLD, 32'h55);
    expect_read(A_THRESHOLD, 32'h55, "THRESHOLD write");
    check(ctl_threshold == 9'h55, "threshold output");
    reg_write_word(A_THRESHOLD, 32'h0);
    expect_read(A_THRESHOLD, 32'h1, "THRESHOLD 0 taken as 1");
    reg_write_word(A_THRESHOLD, 32'h1FF);
    expect_read(A_THRESHOLD, 32'h100, "THRESHOLD 511 taken as 256");
    reg_write_word(A_THRESHOLD, 32'hFFFF_F100);
    expect_read(A_THRESHOLD, 32'h100, "THRESHOLD 256 kept");
    reg_write_word(A_THRESHOLD, 32'h80);

    // IRQ_ENABLE and ECC_INJECT
    reg_write_word(A_IRQ_EN, 32'hFFFF_FFFF);
    expect_read(A_IRQ_EN, 32'h1F, "IRQ_ENABLE write");
    reg_write_word(A_IRQ_EN, 32'h0);
    reg_write_word(A_INJECT, 32'hFFFF_FF0F);
    expect_read(A_INJECT, 32'h10F, "ECC_INJECT write");
    check(inject_req == 4'hF && inject_double, "inject outputs");
    @(negedge clk);
    inject_done = 4'b0010;
    @(negedge clk);
    inject_done = 4'b1000;
    @(negedge clk);
    inject_done = '0;
    check(inject_req == 4'b0101, "inject mask clears on inject_done");
    expect_read(A_INJECT, 32'h105, "ECC_INJECT after two writes made");
    reg_write_word(A_INJECT, 32'h0);

    // COMMAND pulses
    cmd_seen = 0;
    fork
      reg_write_word(A_COMMAND, 32'h21);
      begin
        repeat (200) begin
          @(posedge clk);
          if (cmd_clear_valid) begin
            cmd_seen++;
            check(cmd_guest == 2'd2 && !cmd_compact_valid, "clear command fields");
          end
        end
      end
    join
    check(cmd_seen == 1, $sformatf("clear command pulsed %0d times", cmd_seen));
    cmd_seen = 0;
    fork
      reg_write_word(A_COMMAND, 32'h32);
      begin
        repeat (200) begin
          @(posedge clk);
          if (cmd_compact_valid) begin
            cmd_seen++;
            check(cmd_guest == 2'd3 && !cmd_clear_valid, "compact command fields");
          end
        end
      end
    join
    check(cmd_seen == 1, $sformatf("compact command pulsed %0d times", cmd_seen));
    cmd_seen = 0;
    fork
      reg_write_word(A_COMMAND, 32'h13);
      begin
        repeat (200) begin
          @(posedge clk);
          if (cmd_compact_valid) begin
            cmd_seen += 100;
          end
          if (cmd_clear_valid) begin
            cmd_seen++;
            check(cmd_guest == 2'd1, "clear-only guest");
          end
        end
      end
    join
    check(cmd_seen == 1, "both command bits give the clear alone");

    // STATUS
    st_overflow   = 4'b1001;
    st_invalid    = 4'b0010;
    st_compacting = 4'b0100;
    st_clearing   = 4'b1000;
    st_restore    = 1'b1;
    st_save       = 1'b0;
    st_guest      = 2'd2;
    expect_read(A_STATUS, 32'h0009_9421, "STATUS fields");
    st_overflow   = '0;
    st_invalid    = '0;
    st_compacting = '0;
    st_clearing   = '0;
    st_restore    = 1'b0;
    st_save       = 1'b1;
    st_guest      = 2'd1;
    expect_read(A_STATUS, 32'h0006_0000, "STATUS save and guest");
    st_save  = 1'b0;
    st_guest = 2'd0;

    // IRQ_STATUS, W1C and reg_irq
    for (int b = 0; b < 5; b++) begin
      pulse_event(b);
    end
    expect_read(A_IRQ, 32'h1F, "IRQ_STATUS set by events");
    check(reg_irq === 1'b0, "reg_irq low with nothing enabled");
    reg_write_word(A_IRQ_EN, 32'h08);
    repeat (4) @(posedge reg_clk);
    check(reg_irq === 1'b1, "reg_irq high within 4 reg_clk cycles of IRQ_ENABLE");
    reg_write_word(A_IRQ, 32'h0000_0015);
    expect_read(A_IRQ, 32'h0A, "W1C clears only written ones");
    reg_write_word(A_IRQ, 32'h0000_0008);
    repeat (4) @(posedge reg_clk);
    check(reg_irq === 1'b0, "reg_irq low within 4 reg_clk cycles of W1C");
    expect_read(A_IRQ, 32'h02, "IRQ_STATUS after second W1C");

    // an event in the cycle of its W1C wins
    fork
      reg_write_word(A_IRQ, 32'h0000_0002);
      begin
        @(negedge clk iff (acc_valid && acc_write));
        ev_uncorrectable = 1'b1;
        @(negedge clk);
        ev_uncorrectable = 1'b0;
      end
    join
    expect_read(A_IRQ, 32'h02, "event beats its own W1C");
    reg_write_word(A_IRQ, 32'h1F);
    reg_write_word(A_IRQ_EN, 32'h0);
  endtask

  task automatic counters_test();
    logic [31:0] got;

    events_on = 1;
    repeat (700) @(posedge clk);
    events_on = 0;
    repeat (3) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      reg_read(A_COUNTER + 16'(4 * c), got);
      check(got === model_count[c], $sformatf("counter %0d: read %0d, model %0d", c, got, model_count[c]));
      check(c >= 5 || got > 256, $sformatf("counter %0d passed the low byte", c));
    end

    // clear by a write of any value, while events keep arriving
    events_on = 1;
    reg_write_word(A_COUNTER + 16'h0C, 32'hDEAD_BEEF);
    reg_write_word(A_COUNTER + 16'h00, 32'h0);
    events_on = 0;
    repeat (3) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      reg_read(A_COUNTER + 16'(4 * c), got);
      check(got === model_count[c], $sformatf("counter %0d after clear: read %0d, model %0d", c, got, model_count[c]));
    end
  endtask

  // ==========================================================================
  // Resets against a register transfer
  // ==========================================================================
  task automatic core_reset_pulse(input int delay_cycles);
    repeat (delay_cycles) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  int taken_early = 0;
  int taken_late = 0;
  int port_kept = 0;
  int port_dropped = 0;

  task automatic core_reset_sweep();
    logic [31:0] got;
    logic [31:0] expected;
    int          takes_before;
    time         reset_time;
    bit          taken_before;

    for (int k = 0; k < 40; k++) begin
      // read
      reg_write_word(A_THRESHOLD, 32'h55);
      takes_before = take_count;
      reset_time   = 0;
      fork
        reg_read(A_THRESHOLD, got);
        begin
          @(posedge reg_req);
          core_reset_pulse(k);
        end
        begin
          @(negedge rst_n);
          reset_time = $time;
        end
      join
      taken_before = (take_time < reset_time);
      expected     = taken_before ? 32'h55 : 32'h60;
      if (taken_before) begin
        taken_early++;
      end else begin
        taken_late++;
      end
      check(take_count - takes_before == 1, $sformatf("read, reset at %0d: taken %0d times", k, take_count - takes_before));
      check(got === expected, $sformatf("read, reset at %0d: data %h, expected %h", k, got, expected));
      expect_read(A_THRESHOLD, 32'h60, $sformatf("threshold after reset at %0d", k));

      // write
      takes_before = take_count;
      fork
        reg_write_word(A_THRESHOLD, 32'h33);
        begin
          @(posedge reg_req);
          core_reset_pulse(k);
        end
        begin
          @(negedge rst_n);
          reset_time = $time;
        end
      join
      repeat (8) @(posedge clk);
      taken_before = (take_time < reset_time);
      check(take_count - takes_before == 1, $sformatf("write, reset at %0d: taken %0d times", k, take_count - takes_before));
      expect_read(A_THRESHOLD, taken_before ? 32'h60 : 32'h33, $sformatf("write, reset at %0d", k));
    end
  endtask

  task automatic port_reset_sweep();
    logic [31:0] got;
    logic [31:0] passes_before;
    int          takes_before;
    bit          acked;

    reg_read(A_COUNTER + 16'h18, passes_before);
    for (int k = 0; k < 40; k++) begin
      for (bit [1:0] write = 0; write < 2; write++) begin
        reg_write_word(A_THRESHOLD, 32'h80);
        takes_before = take_count;
        acked        = 0;

        // request, then a port reset k core cycles after reg_req rises
        @(posedge reg_clk);
        #0.3;
        reg_req   = 1'b1;
        reg_write = write[0];
        reg_addr  = write[0] ? A_THRESHOLD : A_ID;
        reg_wdata = 32'(8'h40 + k);
        repeat (k) @(negedge clk);
        if (reg_ack === 1'b1) begin
          acked = 1;
        end
        reg_rst_n = 1'b0;
        #0.01;
        check(reg_ack === 1'b0, $sformatf("reg_ack low at once on a port reset (k=%0d)", k));
        reg_req = 1'b0;
        repeat (4) @(posedge reg_clk);
        #0.3;
        reg_rst_n = 1'b1;

        // first two edges ignored, request low for one more
        repeat (3) @(posedge reg_clk);
        check(reg_ack === 1'b0, "reg_ack low after a port reset");
        check(take_count - takes_before <= 1, "port reset: request taken more than once");
        if (write[0] && (take_count - takes_before == 1)) begin
          port_kept++;
          expect_read(A_THRESHOLD, 32'(8'h40 + k), $sformatf("port reset at %0d: taken write kept", k));
        end else begin
          port_dropped += int'(write);
          expect_read(A_THRESHOLD, 32'h80, $sformatf("port reset at %0d: no write", k));
        end
        if (!acked && !write[0]) begin
          check(take_count - takes_before <= 2, "read after a port reset");
        end
      end
    end
    expect_read(A_COUNTER + 16'h18, passes_before, "core domain untouched by port resets");
    expect_read(A_ID, 32'h5245_0001, "access right after the sweep");
  endtask

  // ==========================================================================
  // Part B: context_control against stand-ins
  // ==========================================================================
  logic ctx_rst_n = 1'b0;

  logic                                    ctx_req = 1'b0;
  logic                                    ctx_op = 1'b0;
  logic [1:0]                              ctx_guest = '0;
  logic                                    ctx_ack;
  logic [1:0]                              ctx_status;
  logic [GUESTS-1:0][STAMP_W-1:0]          stamp_now = '0;
  logic [GUESTS-1:0]                       boundary_active;
  logic [GUESTS-1:0][STAMP_W-1:0]          boundary_stamp;
  logic [LANES-1:0][GUESTS-1:0]            fifo_held;
  logic [STAMP_W-1:0]                      restore_boundary;
  logic [LANES-1:0]                        restore_held;
  logic [GUESTS-1:0]                       cap_priority;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] head_ptr = '0;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] tail_ptr = '0;
  logic [LANES-1:0][GUESTS-1:0][PTR_W-1:0] fill;
  logic [LANES-1:0]                        cap_drop = '0;
  logic [LANES-1:0][1:0]                   cap_guest = '0;
  logic [GUESTS-1:0]                       compact_request = '0;
  logic                                    tail_set_valid;
  logic [1:0]                              tail_set_guest;
  logic [LANES-1:0][PTR_W-1:0]             tail_set_ptr;
  logic [LANES-1:0]                        reader_start;
  logic                                    reader_dir;
  logic [1:0]                              reader_guest;
  logic [LANES-1:0][PTR_W-1:0]             reader_first;
  logic [LANES-1:0][PTR_W-1:0]             reader_count;
  logic                                    reader_flush;
  logic [LANES-1:0]                        lane_error = '0;
  logic                                    merge_dir;
  logic                                    merge_flush;
  logic                                    merge_to_comp;
  logic                                    merge_done;
  logic                                    comp_start;
  logic                                    comp_resume;
  logic [1:0]                              comp_guest;
  logic [STAMP_W-1:0]                      comp_boundary;
  logic [LANES-1:0][PTR_W-1:0]             comp_region_top;
  logic                                    comp_abort;
  logic                                    comp_pass_done = 1'b0;
  logic [LANES-1:0][PTR_W-1:0]             comp_new_tail = '0;
  logic [LANES-1:0][PTR_W-1:0]             comp_next_ptr = '0;
  logic                                    pb_start;
  logic                                    pb_finish;
  logic                                    pb_last_done = 1'b0;
  logic                                    auto_compact = 1'b0;
  logic                                    cmd_clear = 1'b0;
  logic                                    cmd_compact = 1'b0;
  logic [1:0]                              cmd_for = '0;
  logic [GUESTS-1:0]                       g_overflow;
  logic [GUESTS-1:0]                       g_invalid;
  logic [GUESTS-1:0]                       g_compacting;
  logic [GUESTS-1:0]                       g_clearing;
  logic                                    restore_active;
  logic                                    save_active;
  logic [1:0]                              active_guest;
  logic                                    e_pass_done;
  logic                                    e_uncorrectable;
  logic                                    e_refused;
  logic                                    e_overflow;

  context_control u_context (
    .clk               (clk),
    .rst_n             (ctx_rst_n),
    .ctx_req           (ctx_req),
    .ctx_op            (ctx_op),
    .ctx_guest         (ctx_guest),
    .ctx_ack           (ctx_ack),
    .ctx_status        (ctx_status),
    .stamp_now         (stamp_now),
    .boundary_active   (boundary_active),
    .boundary_stamp    (boundary_stamp),
    .fifo_held         (fifo_held),
    .restore_boundary  (restore_boundary),
    .restore_held      (restore_held),
    .cap_priority      (cap_priority),
    .head_ptr          (head_ptr),
    .tail_ptr          (tail_ptr),
    .fill              (fill),
    .cap_drop          (cap_drop),
    .cap_guest         (cap_guest),
    .compact_request   (compact_request),
    .tail_set_valid    (tail_set_valid),
    .tail_set_guest    (tail_set_guest),
    .tail_set_ptr      (tail_set_ptr),
    .reader_start      (reader_start),
    .reader_dir        (reader_dir),
    .reader_guest      (reader_guest),
    .reader_first      (reader_first),
    .reader_count      (reader_count),
    .reader_flush      (reader_flush),
    .lane_error        (lane_error),
    .merge_dir         (merge_dir),
    .merge_flush       (merge_flush),
    .merge_to_comp     (merge_to_comp),
    .merge_done        (merge_done),
    .comp_start        (comp_start),
    .comp_resume       (comp_resume),
    .comp_guest        (comp_guest),
    .comp_boundary     (comp_boundary),
    .comp_region_top   (comp_region_top),
    .comp_abort        (comp_abort),
    .comp_pass_done    (comp_pass_done),
    .comp_new_tail     (comp_new_tail),
    .comp_next_ptr     (comp_next_ptr),
    .comp_idle         (1'b1),
    .pb_start          (pb_start),
    .pb_finish         (pb_finish),
    .pb_last_done      (pb_last_done),
    .auto_compact      (auto_compact),
    .cmd_clear_valid   (cmd_clear),
    .cmd_compact_valid (cmd_compact),
    .cmd_guest         (cmd_for),
    .guest_overflow    (g_overflow),
    .guest_invalid     (g_invalid),
    .guest_compacting  (g_compacting),
    .guest_clearing    (g_clearing),
    .restore_active    (restore_active),
    .save_active       (save_active),
    .active_guest      (active_guest),
    .evt_pass_done     (e_pass_done),
    .evt_uncorrectable (e_uncorrectable),
    .evt_refused       (e_refused),
    .evt_overflow      (e_overflow)
  );

  // --------------------------------------------------------------------------
  // Stand-in: capture and lane FIFOs
  // --------------------------------------------------------------------------
  int cyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  logic [LANES-1:0][7:0][1:0]         queue_guest;
  logic [LANES-1:0][7:0][STAMP_W-1:0] queue_stamp;
  int                                 queue_level [LANES];
  logic [LANES-1:0]                   lane_stall = '0;
  logic [LANES-1:0]                   log_now = '0;
  logic [1:0]                         log_guest = '0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      queue_level[l] = 0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GUESTS; g++) begin
        fifo_held[l][g] = 1'b0;
        for (int e = 0; e < 8; e++) begin
          if ((e < queue_level[l]) && (queue_guest[l][e] == 2'(g)) && boundary_active[g]
              && stamp_at_or_before(queue_stamp[l][e], boundary_stamp[g])) begin
            fifo_held[l][g] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      restore_held[l] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        if ((e < queue_level[l]) && (queue_guest[l][e] == active_guest)
            && stamp_at_or_before(queue_stamp[l][e], restore_boundary)) begin
          restore_held[l] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GUESTS; g++) begin
        fill[l][g] = head_ptr[l][g] - tail_ptr[l][g];
      end
    end
  end

  // capture write or drop of each lane head, decided in the cycle
  logic [LANES-1:0] bank_take;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_take[l] = (queue_level[l] > 0) && !lane_stall[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cap_guest[l] = queue_guest[l][0];
      cap_drop[l]  = bank_take[l] && ((head_ptr[l][queue_guest[l][0]] - tail_ptr[l][queue_guest[l][0]]) == 9'd256);
    end
  end

  always @(posedge clk) begin
    // pops and head advance
    for (int l = 0; l < LANES; l++) begin
      if (bank_take[l]) begin
        if (!cap_drop[l]) begin
          head_ptr[l][queue_guest[l][0]] <= head_ptr[l][queue_guest[l][0]] + 1'b1;
        end
        for (int e = 0; e < 7; e++) begin
          queue_guest[l][e] <= queue_guest[l][e + 1];
          queue_stamp[l][e] <= queue_stamp[l][e + 1];
        end
      end
    end

    // pushes of one guest, stamped together
    if (|log_now) begin
      stamp_now[log_guest] <= stamp_now[log_guest] + 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (log_now[l]) begin
          queue_guest[l][queue_level[l] - int'(bank_take[l])] <= log_guest;
          queue_stamp[l][queue_level[l] - int'(bank_take[l])] <= stamp_now[log_guest] + 1'b1;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      queue_level[l] <= queue_level[l] - int'(bank_take[l]) + int'(log_now[l]);
    end

    // tails
    if (tail_set_valid) begin
      for (int l = 0; l < LANES; l++) begin
        tail_ptr[l][tail_set_guest] <= tail_set_ptr[l];
      end
    end
  end

  task automatic log_words(input logic [1:0] guest, input logic [LANES-1:0] lanes);
    @(negedge clk);
    log_now   = lanes;
    log_guest = guest;
    @(negedge clk);
    log_now   = '0;
  endtask

  task automatic fill_ring(input logic [1:0] guest, input int lane, input int entries);
    @(negedge clk);
    head_ptr[lane][guest] = tail_ptr[lane][guest] + PTR_W'(entries);
  endtask

  // --------------------------------------------------------------------------
  // Stand-in: readers, merge, compactor, packet builder
  // --------------------------------------------------------------------------
  int  start_cycle = 0;
  int  starts = 0;
  int  flushes = 0;
  int  walk_left = 0;
  bit  walk_pass = 0;
  bit  comp_active = 0;
  int  comp_taken [LANES];
  logic [LANES-1:0][PTR_W-1:0] walk_first;
  logic [LANES-1:0][PTR_W-1:0] walk_count;
  logic                        walk_dir;
  logic [1:0]                  walk_guest;
  int  finishes = 0;
  int  comp_starts = 0;
  int  comp_resumes = 0;
  int  aborts = 0;
  int  tail_sets = 0;
  int  pb_starts = 0;
  int  pass_walk_cycles = 6;
  logic [LANES-1:0][PTR_W-1:0] resume_first;
  logic [LANES-1:0][PTR_W-1:0] resume_count;
  logic                        resume_dir;
  logic [1:0]                  resume_guest;
  int                          resume_cycle = 0;

  assign merge_done = (walk_left == 0);

  always @(posedge clk) begin
    if (reader_start[0]) begin
      check(reader_start == 4'hF, "all four readers start together");
      starts      <= starts + 1;
      start_cycle <= cyc;
      walk_first  <= reader_first;
      walk_count  <= reader_count;
      walk_dir    <= reader_dir;
      walk_guest  <= reader_guest;
      walk_pass   <= reader_dir;
      walk_left   <= reader_dir ? pass_walk_cycles : 5;
    end else if (reader_flush) begin
      walk_left <= 0;
    end else if (walk_left > 0) begin
      walk_left <= walk_left - 1;
    end
    if (reader_flush) begin
      flushes <= flushes + 1;
    end
    check(reader_flush === merge_flush, "merge flush follows reader flush");

    // compactor takes one entry a lane each cycle of its walk
    if (comp_start) begin
      comp_starts <= comp_starts + 1;
      comp_active <= 1;
      for (int l = 0; l < LANES; l++) begin
        comp_taken[l] = 0;
        comp_next_ptr[l] <= comp_region_top[l];
      end
    end else if (comp_resume) begin
      comp_resumes  <= comp_resumes + 1;
      resume_first  <= reader_first;
      resume_count  <= reader_count;
      resume_dir    <= reader_dir;
      resume_guest  <= reader_guest;
      resume_cycle  <= cyc;
    end else if (comp_abort) begin
      aborts      <= aborts + 1;
      comp_active <= 0;
    end
    if (comp_active && merge_to_comp && !reader_flush && !reader_start[0] && walk_left > 1) begin
      for (int l = 0; l < LANES; l++) begin
        if (comp_next_ptr[l] != tail_ptr[l][comp_guest] - 1'b1) begin
          comp_next_ptr[l] <= comp_next_ptr[l] - 1'b1;
        end
      end
    end

    if (pb_start) begin
      pb_starts <= pb_starts + 1;
    end
    if (pb_finish) begin
      finishes <= finishes + 1;
    end
    if (tail_set_valid) begin
      tail_sets <= tail_sets + 1;
    end
  end

  // pass end only while the merge feeds the compactor
  always @(posedge clk) begin
    comp_pass_done <= comp_active && merge_to_comp && merge_done && !comp_start && !comp_resume
                      && !reader_start[0] && (cyc > start_cycle + 2) && !comp_pass_done;
    if (comp_pass_done) begin
      comp_active <= 0;
    end
  end

  // beats leave three cycles after the finish
  logic [3:0] finish_pipe = '0;

  always @(posedge clk) begin
    finish_pipe  <= {finish_pipe[2:0], pb_finish};
    pb_last_done <= finish_pipe[2];
  end

  // --------------------------------------------------------------------------
  // Requester
  // --------------------------------------------------------------------------
  int req_edge = 0;
  int ack_edge = 0;

  task automatic ctx_request(input bit op, input logic [1:0] guest, output logic [1:0] status);
    int n;
    @(negedge clk);
    ctx_req   = 1'b1;
    ctx_op    = op;
    ctx_guest = guest;
    @(posedge clk);
    req_edge = cyc;
    n = 0;
    while (ctx_ack !== 1'b1) begin
      @(posedge clk);
      n++;
      if (n > 2000) begin
        check(0, "no ctx_ack");
        break;
      end
    end
    ack_edge = cyc;
    status   = ctx_status;
    @(negedge clk);
    ctx_req = 1'b0;
    n = 0;
    while (ctx_ack !== 1'b0) begin
      @(posedge clk);
      n++;
      if (n > 20) begin
        check(0, "ctx_ack never fell");
        break;
      end
    end
  endtask

  task automatic command(input bit clear, input logic [1:0] guest);
    @(negedge clk);
    cmd_clear   = clear;
    cmd_compact = !clear;
    cmd_for     = guest;
    @(negedge clk);
    cmd_clear   = 1'b0;
    cmd_compact = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pass_idle(input int limit);
    int n;
    n = 0;
    while ((|g_compacting) && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(!(|g_compacting), "pass ended");
  endtask

  // --------------------------------------------------------------------------
  // Event monitors
  // --------------------------------------------------------------------------
  int refused_events = 0;
  int uncorrectable_events = 0;
  int pass_done_events = 0;
  int overflow_events = 0;
  int priority_cycles = 0;

  always @(posedge clk) begin
    refused_events       <= refused_events + int'(e_refused);
    uncorrectable_events <= uncorrectable_events + int'(e_uncorrectable);
    pass_done_events     <= pass_done_events + int'(e_pass_done);
    overflow_events      <= overflow_events + int'(e_overflow);
    priority_cycles      <= priority_cycles + int'(|cap_priority);
    if (ctx_rst_n) begin
      check(merge_dir === merge_to_comp, "merge direction follows its consumer");
      check(!(comp_start && comp_resume), "start and resume together");
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic restore_fast_test();
    logic [1:0] status;
    int         starts_before;

    fill_ring(2'd1, 0, 5);
    fill_ring(2'd1, 1, 0);
    fill_ring(2'd1, 2, 7);
    fill_ring(2'd1, 3, 256);
    wait_cycles(3);
    starts_before = starts;
    fork
      ctx_request(1'b1, 2'd1, status);
      begin
        @(posedge clk iff reader_start[0]);
        check(cyc == req_edge + 1 + expect_fault, $sformatf("fast restore started at request edge + %0d", cyc - req_edge));
        check(!reader_dir && reader_guest == 2'd1 && pb_start, "restore start fields");
        check(reader_count[0] == 9'd5 && reader_count[1] == 9'd0 && reader_count[2] == 9'd7 && reader_count[3] == 9'd256,
              "restore counts from fill");
        check(reader_first[0] == tail_ptr[0][1] && reader_first[3] == tail_ptr[3][1], "restore first pointers are the tails");
        check(restore_active === 1'b0, "restore_active rises after the decision");
      end
    join
    check(status == 2'd0, "fast restore status OK");
    check(starts == starts_before + 1, "one start for a restore");
    check(finishes > 0, "pb_finish given");
  endtask

  int starts_before_release = 0;

  task automatic restore_queued_test();
    logic [1:0] status;
    int         pre_head [LANES];

    // lane 2 stalls with two words of the guest, lane 0 drains at once
    for (int l = 0; l < LANES; l++) begin
      pre_head[l] = int'(head_ptr[l][2]);
    end
    @(negedge clk);
    lane_stall = 4'b0100;
    log_words(2'd2, 4'b0101);
    log_words(2'd2, 4'b0100);
    wait_cycles(2);
    starts_before_release = starts;
    fork
      ctx_request(1'b1, 2'd2, status);
      begin
        @(posedge clk iff (cap_priority[2]));
        // newer words of lane 0, after its region is taken, stay out
        wait_cycles(3);
        log_words(2'd2, 4'b0001);
        wait_cycles(5);
        check(starts_before_release == starts, "restore waits while a word is queued");
        @(negedge clk);
        lane_stall = '0;
        @(posedge clk iff reader_start[0]);
        check(reader_count[2] == PTR_W'(2) && reader_count[0] == PTR_W'(1),
              $sformatf("restore counts after the queue drained: %0d %0d", reader_count[0], reader_count[2]));
      end
    join
    check(status == 2'd0, "queued restore status OK");
  endtask

  // a word of the guest logged at the request edge, or one or two edges
  // before it, must be in the stream
  task automatic restore_edge_test();
    logic [1:0] status;
    int         expected [LANES];

    for (int offset = 0; offset < 3; offset++) begin
      for (int l = 0; l < LANES; l++) begin
        expected[l] = int'(PTR_W'(head_ptr[l][1] - tail_ptr[l][1])) + ((l == 1 || l == 2) ? 1 : 0);
      end
      // the words stay queued for a few cycles, as behind a busy port
      lane_stall = 4'b0110;
      fork
        log_words(2'd1, 4'b0110);
        begin
          repeat (offset) @(negedge clk);
          ctx_request(1'b1, 2'd1, status);
        end
        begin
          repeat (offset + 6) @(negedge clk);
          lane_stall = '0;
        end
      join
      check(status == 2'd0, "restore with a word at the request edge OK");
      check(!walk_dir && walk_guest == 2'd1, "restore walk fields");
      for (int l = 0; l < LANES; l++) begin
        check(int'(walk_count[l]) == expected[l],
              $sformatf("word %0d edges before the request: lane %0d count %0d, expected %0d", offset, l, walk_count[l], expected[l]));
      end
      wait_cycles(3);
    end
  endtask

  task automatic refusal_test();
    logic [1:0] status;
    int         starts_before;
    int         refused_before;

    // overflow from a dropped write
    fill_ring(2'd3, 1, 256);
    log_words(2'd3, 4'b0010);
    wait_cycles(4);
    check(g_overflow == 4'b1000, "overflow flag from cap_drop");
    check(overflow_events > 0, "overflow event");
    starts_before  = starts;
    refused_before = refused_events;
    ctx_request(1'b1, 2'd3, status);
    check(status == 2'd1, $sformatf("restore with overflow refused, status %0d", status));
    check(starts == starts_before, "a refused restore sends nothing");
    wait_cycles(2);
    check(refused_events == refused_before + 1, "refused event");
    ctx_request(1'b0, 2'd3, status);
    check(status == 2'd1, "save reports OVERFLOW");

    // invalid from a double error in a restore
    fork
      ctx_request(1'b1, 2'd0, status);
      begin
        @(posedge clk iff reader_start[0]);
        wait_cycles(2);
        @(negedge clk);
        lane_error = 4'b0010;
        @(posedge clk);
        check(reader_flush === 1'b1, "lane error flushes readers");
        @(negedge clk);
        lane_error = '0;
      end
    join
    check(status == 2'd2, "restore with a double error ends with ERROR");
    check(g_invalid == 4'b0001, "invalid flag set");
    check(uncorrectable_events > 0, "uncorrectable event");
    starts_before = starts;
    ctx_request(1'b1, 2'd0, status);
    check(status == 2'd2 && starts == starts_before, "restore of an invalid guest refused with ERROR");
    ctx_request(1'b0, 2'd0, status);
    check(status == 2'd2, "save reports ERROR");

    // a compaction command is ignored while invalid
    command(1'b0, 2'd0);
    wait_cycles(4);
    check(g_compacting == '0, "compact ignored for an invalid guest");

    // clears restore both guests
    command(1'b1, 2'd0);
    command(1'b1, 2'd3);
    wait_cycles(20);
    check(g_overflow == '0 && g_invalid == '0 && g_clearing == '0, "clear drops the flags");
    check(tail_ptr[1][3] == head_ptr[1][3], "clear sets the tail to the head");
    ctx_request(1'b1, 2'd3, status);
    check(status == 2'd0, "restore after clear is OK");
  endtask

  task automatic pause_resume_test();
    logic [1:0] status;
    logic [LANES-1:0][PTR_W-1:0] next_at_pause;
    int         resumes_before;

    fill_ring(2'd0, 0, 40);
    fill_ring(2'd0, 1, 30);
    fill_ring(2'd0, 2, 20);
    fill_ring(2'd0, 3, 0);
    fill_ring(2'd2, 0, 4);
    pass_walk_cycles = 60;
    wait_cycles(2);
    command(1'b0, 2'd0);
    @(posedge clk iff comp_start);
    check(reader_dir && reader_guest == 2'd0, "pass readers walk downwards");
    check(reader_first[0] == head_ptr[0][0] - 1'b1 && reader_count[0] == 9'd40, "pass region of lane 0");
    check(reader_count[3] == 9'd0 && reader_first[3] == tail_ptr[3][0] - 1'b1, "empty lane region");
    check(comp_boundary == stamp_now[0], "pass boundary");
    check(g_compacting == 4'b0001, "STATUS compacting");
    wait_cycles(10);
    resumes_before = comp_resumes;
    fork
      ctx_request(1'b1, 2'd2, status);
      begin
        @(posedge clk iff reader_start[0]);
        check(cyc == req_edge + 1, "restore during another guest's pass is not delayed");
        check(reader_flush && !reader_dir && reader_guest == 2'd2, "pause flushes and starts the restore");
        @(posedge clk);
        next_at_pause = comp_next_ptr;
        check(!merge_to_comp, "merge feeds the packet builder during the restore");
      end
    join
    check(status == 2'd0, "restore during a pass OK");
    wait_cycles(4);
    check(comp_resumes == resumes_before + 1 && resume_cycle > req_edge, "pass resumed after the restore");
    check(resume_dir && resume_guest == 2'd0, "resume walks the pass guest downwards");
    for (int l = 0; l < LANES; l++) begin
      check(resume_first[l] == next_at_pause[l], "resume from next_ptr");
      check(resume_count[l] == PTR_W'(next_at_pause[l] - tail_ptr[l][0] + 1'b1), $sformatf("resume count of lane %0d", l));
    end
    check(comp_resumes == resumes_before + 1, "one resume");
    @(negedge clk);
    comp_new_tail = {9'd5, 9'd7, 9'd9, 9'd11};
    @(posedge clk iff comp_pass_done);
    check(tail_set_valid && tail_set_guest == 2'd0 && tail_set_ptr == {9'd5, 9'd7, 9'd9, 9'd11}, "tails from new_tail");
    wait_cycles(3);
    check(pass_done_events > 0, "pass done event");
    check(g_compacting == '0, "compacting cleared");
    pass_walk_cycles = 6;
  endtask

  task automatic restore_waits_for_pass_test();
    logic [1:0] status;
    int         done_cycle;

    fill_ring(2'd1, 0, 10);
    pass_walk_cycles = 30;
    command(1'b0, 2'd1);
    @(posedge clk iff comp_start);
    fork
      ctx_request(1'b1, 2'd1, status);
      begin
        @(posedge clk iff comp_pass_done);
        done_cycle = cyc;
        check(restore_active === 1'b1, "restore waits as active");
        @(posedge clk iff reader_start[0]);
        check(!reader_dir && cyc > done_cycle, "restore of the same guest starts after the pass");
        check(reader_first[0] == tail_ptr[0][1], "restore starts from the new tail");
      end
    join
    check(status == 2'd0, "restore after pass OK");
    pass_walk_cycles = 6;
  endtask

  task automatic pass_error_test();
    int aborts_before;

    fill_ring(2'd2, 1, 12);
    pass_walk_cycles = 30;
    aborts_before = aborts;
    command(1'b0, 2'd2);
    @(posedge clk iff comp_start);
    wait_cycles(4);
    @(negedge clk);
    lane_error = 4'b1000;
    @(posedge clk);
    check(comp_abort && reader_flush, "double error aborts the pass");
    @(negedge clk);
    lane_error = '0;
    wait_cycles(3);
    check(aborts == aborts_before + 1 && g_invalid[2] && g_compacting == '0, "pass stopped, guest invalid");
    command(1'b1, 2'd2);
    wait_cycles(20);
    check(!g_invalid[2], "clear after a pass error");
    pass_walk_cycles = 6;
  endtask

  task automatic clear_test();
    logic [1:0] status;
    int         head_then;

    // one lane stalls, the clear waits for it and keeps later writes
    @(negedge clk);
    lane_stall = 4'b0001;
    log_words(2'd3, 4'b0011);
    command(1'b1, 2'd3);
    wait_cycles(4);
    check(g_clearing[3], "STATUS clearing while waiting");
    command(1'b1, 2'd3);
    log_words(2'd3, 4'b0010);
    wait_cycles(4);
    head_then = int'(head_ptr[0][3]);
    @(negedge clk);
    lane_stall = '0;
    wait_cycles(10);
    check(!g_clearing[3], "clear took effect");
    check(tail_ptr[0][3] == PTR_W'(head_then + 1), "clear drops the queued word of lane 0");
    check(tail_ptr[1][3] == head_ptr[1][3] - 1'b1, "write after the clear took its lane is kept");
  endtask

  task automatic save_test();
    logic [1:0] status;

    @(negedge clk);
    lane_stall = 4'b1000;
    log_words(2'd1, 4'b1000);
    fork
      ctx_request(1'b0, 2'd1, status);
      begin
        wait_cycles(8);
        check(ctx_ack === 1'b0 && save_active && cap_priority[1], "save waits with capture priority");
        @(negedge clk);
        lane_stall = '0;
      end
    join
    check(status == 2'd0, "save OK");
  endtask

  task automatic round_robin_test();
    int order [4];
    int n;

    @(negedge clk);
    auto_compact    = 1'b1;
    compact_request = 4'b0101;
    n = 0;
    while (n < 4) begin
      @(posedge clk iff comp_start);
      order[n] = int'(comp_guest);
      n++;
    end
    @(negedge clk);
    compact_request = '0;
    auto_compact    = 1'b0;
    check(order[0] != order[1] && order[0] == order[2] && order[1] == order[3], "round robin between guests 0 and 2");
    wait_pass_idle(200);
  endtask

  task automatic ack_reset_test();
    logic [1:0] status;

    @(negedge clk);
    ctx_req   = 1'b1;
    ctx_op    = 1'b0;
    ctx_guest = 2'd0;
    @(posedge clk iff ctx_ack);
    #0.2;
    ctx_rst_n = 1'b0;
    #0.01;
    check(ctx_ack === 1'b0, "ctx_ack low as soon as reset asserts");
    @(negedge clk);
    ctx_req = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    ctx_rst_n = 1'b1;
    wait_cycles(2);
    ctx_request(1'b1, 2'd0, status);
    check(status == 2'd0, "restore right after a reset");
  endtask

  task automatic context_tests();
    @(negedge clk);
    ctx_rst_n = 1'b1;
    wait_cycles(4);
    restore_fast_test();
    $display("restore_fast_test done at cycle %0d, %0d errors", cyc, errors);
    restore_queued_test();
    $display("restore_queued_test done at cycle %0d, %0d errors", cyc, errors);
    restore_edge_test();
    $display("restore_edge_test done at cycle %0d, %0d errors", cyc, errors);
    refusal_test();
    $display("refusal_test done at cycle %0d, %0d errors", cyc, errors);
    pause_resume_test();
    $display("pause_resume_test done at cycle %0d, %0d errors", cyc, errors);
    restore_waits_for_pass_test();
    $display("restore_waits_for_pass_test done at cycle %0d, %0d errors", cyc, errors);
    pass_error_test();
    $display("pass_error_test done at cycle %0d, %0d errors", cyc, errors);
    clear_test();
    $display("clear_test done at cycle %0d, %0d errors", cyc, errors);
    save_test();
    $display("save_test done at cycle %0d, %0d errors", cyc, errors);
    round_robin_test();
    $display("round_robin_test done at cycle %0d, %0d errors", cyc, errors);
    ack_reset_test();
    $display("ack_reset_test done at cycle %0d, %0d errors", cyc, errors);
    $display("context: starts %0d flushes %0d comp starts %0d resumes %0d aborts %0d tail sets %0d priority cycles %0d",
             starts, flushes, comp_starts, comp_resumes, aborts, tail_sets, priority_cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($value$plusargs("fault=%d", expect_fault)) begin
      $display("fault injected in expectations: %0d", expect_fault);
    end
    repeat (5) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);

    registers_test();
    $display("registers done, %0d checks, %0d errors", checks, errors);
    counters_test();
    $display("counters done, %0d checks, %0d errors", checks, errors);
    core_reset_sweep();
    $display("core reset sweep done, %0d checks, %0d errors", checks, errors);
    port_reset_sweep();
    $display("port reset sweep done, %0d checks, %0d errors", checks, errors);
    $display("core reset reads taken before %0d, after %0d; port reset writes kept %0d, dropped %0d",
             taken_early, taken_late, port_kept, port_dropped);
    check(taken_early > 0 && taken_late > 0 && port_kept > 0 && port_dropped > 0, "both outcomes reached in each sweep");
    check(access_max <= 8, $sformatf("access took %0d reg_clk cycles", access_max));
    $display("FIGURE access_reg_clk_cycles_max %0d", access_max);

    context_tests();
    $display("context tests done, %0d checks, %0d errors", checks, errors);

    if (errors == 0) begin
      $display("BENCH PASS (%0d checks)", checks);
    end else begin
      $display("BENCH FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog: ctx %0d pass %0d clear %0d, queue levels %0d %0d %0d %0d, held %h",
             u_context.ctx_state, u_context.pass_state, u_context.clear_state,
             queue_level[0], queue_level[1], queue_level[2], queue_level[3], fifo_held);
    $finish;
  end

endmodule

// ============================================================================
// Kit cell name
// ============================================================================
// The kit ships Verilog models for its RVT cells only. The LVT clock gate has
// the same function and pins, so the RVT model stands in for it here.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_model (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
