// ============================================================================
// reset_x_tb.sv    control outputs known after every reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF   = 0.476;
  localparam real QE_HALF     = 0.400;
  localparam real APB_HALF    = 2.500;
  localparam real SAMPLE_SKEW = 0.010;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_WIN_LO       = 12'h010;
  localparam logic [11:0] A_WIN_HI       = 12'h014;
  localparam logic [11:0] A_TIMEOUT      = 12'h018;
  localparam logic [11:0] A_TBL_INDEX    = 12'h020;
  localparam logic [11:0] A_TBL_DATA_LO  = 12'h024;
  localparam logic [11:0] A_TBL_DATA_HI  = 12'h028;
  localparam logic [11:0] A_TBL_CMD      = 12'h02C;
  localparam logic [11:0] A_ERR_STATUS   = 12'h030;
  localparam logic [11:0] A_ERR_INFO0    = 12'h034;
  localparam logic [11:0] A_ERR_INFO1    = 12'h038;
  localparam logic [11:0] A_ERR_INFO2    = 12'h03C;
  localparam logic [11:0] A_ERR_POP      = 12'h040;
  localparam logic [31:0] ID_VALUE       = 32'h4D50_4401;
  localparam logic [31:0] CTRL_PORTAL_EN = 32'h0000_0001;
  localparam logic [31:0] CTRL_IRQ_EN    = 32'h0000_0002;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic          tlp_valid;
  logic          tlp_ready;
  logic          tlp_sop;
  logic          tlp_eop;
  logic [127:0]  tlp_hdr;
  logic          tlp_pfx_valid;
  logic [31:0]   tlp_pfx;
  logic [511:0]  tlp_data;
  logic          qe_clk;
  logic          qe_rst_n;
  logic          sq_valid;
  logic          sq_ready;
  logic [511:0]  sq_data;
  logic [11:0]   sq_queue;
  logic [7:0]    sq_level;
  logic          apb_clk;
  logic          apb_rst_n;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;
  logic          scan_clk;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  mpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tlp_valid     (tlp_valid),
    .tlp_ready     (tlp_ready),
    .tlp_sop       (tlp_sop),
    .tlp_eop       (tlp_eop),
    .tlp_hdr       (tlp_hdr),
    .tlp_pfx_valid (tlp_pfx_valid),
    .tlp_pfx       (tlp_pfx),
    .tlp_data      (tlp_data),
    .qe_clk        (qe_clk),
    .qe_rst_n      (qe_rst_n),
    .sq_valid      (sq_valid),
    .sq_ready      (sq_ready),
    .sq_data       (sq_data),
    .sq_queue      (sq_queue),
    .sq_level      (sq_level),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  initial core_clk = 1'b0;
  initial qe_clk   = 1'b0;
  initial apb_clk  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(QE_HALF)   qe_clk   = ~qe_clk;
  always #(APB_HALF)  apb_clk  = ~apb_clk;

  // Every reset is low from time 0 and the design starts from X. Data and
  // qualifiers that no valid or select covers are driven as X, so that a
  // control output which depends on them is caught too.
  initial begin
    core_rst_n    = 1'b0;
    qe_rst_n      = 1'b0;
    apb_rst_n     = 1'b0;
    tlp_valid     = 1'b0;
    tlp_sop       = 1'bx;
    tlp_eop       = 1'bx;
    tlp_hdr       = 'x;
    tlp_pfx_valid = 1'bx;
    tlp_pfx       = 'x;
    tlp_data      = 'x;
    sq_ready      = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'bx;
    apb_paddr     = 'x;
    apb_pwdata    = 'x;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // A domain's outputs are checked from the fourth rising edge of its clock
  // with its reset low at power-on, and at every edge after that. Each value
  // is sampled 10 ps before the rising edge of its clock.
  string phase = "power-on";
  bit    core_armed;
  bit    qe_armed;
  bit    apb_armed;
  int    samples;
  int    unknowns;
  int    shown;

  task automatic check_known(string name, logic [31:0] value, bit known);
    samples++;
    if (!known) begin
      unknowns++;
      if (shown < 20) begin
        $display("%0.3f ns  %s: %s unknown: %b", $realtime, phase, name, value);
        shown++;
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (4) @(posedge qe_clk);
    qe_armed = 1'b1;
  end

  initial begin
    repeat (4) @(posedge apb_clk);
    apb_armed = 1'b1;
  end

  always @(negedge core_clk) begin
    #(CORE_HALF - SAMPLE_SKEW);
    if (core_armed) begin
      check_known("tlp_ready", 32'(tlp_ready), !$isunknown(tlp_ready));
    end
  end

  always @(negedge qe_clk) begin
    #(QE_HALF - SAMPLE_SKEW);
    if (qe_armed) begin
      check_known("sq_valid", 32'(sq_valid), !$isunknown(sq_valid));
      check_known("sq_level", 32'(sq_level), !$isunknown(sq_level));
    end
  end

  always @(negedge apb_clk) begin
    #(APB_HALF - SAMPLE_SKEW);
    if (apb_armed) begin
      check_known("apb_pready", 32'(apb_pready), !$isunknown(apb_pready));
      check_known("apb_pslverr", 32'(apb_pslverr), !$isunknown(apb_pslverr));
      check_known("apb_irq", 32'(apb_irq), !$isunknown(apb_irq));
    end
  end

  // ==========================================================================
  // Spec checks
  // ==========================================================================

  int errors;

  task automatic expect_true(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%0.3f ns  %s: %s", $realtime, phase, message);
    end
  endtask

  int sent;
  int delivered;

  task automatic report();
    $display("reset check: %0d doorbells sent, %0d delivered, %0d samples of control outputs, %0d unknown, %0d other errors",
             sent, delivered, samples, unknowns, errors);
    if (unknowns > 0 || errors > 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown or wrong after reset");
    end else begin
      $display("XCHECK PASS");
    end
  endtask

  // A step that cannot complete ends the run with the counts so far.
  task automatic stop_run(string message);
    expect_true(1'b0, message);
    report();
    $finish;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_sample();
    @(negedge apb_clk);
    #(APB_HALF - SAMPLE_SKEW);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;

    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 'x;
    @(negedge apb_clk);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      #(APB_HALF - SAMPLE_SKEW);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        stop_run($sformatf("no apb_pready for the access to 0x%03h", address));
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      check_known("apb_prdata", rdata, !$isunknown(rdata));
    end

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, address, 'x, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, wdata, rdata, error);
    expect_true(error === 1'b0, $sformatf("write of 0x%03h ended with apb_pslverr", address));
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  // Doorbells go to page 0 of a window at 0x40_0000_0000, whose page and
  // interface entries send them to global queue 0. A beat of one DW at
  // another window is dropped as OUT_OF_WINDOW and logged.
  localparam logic [31:0] WINDOW_HI = 32'h0000_0040;
  localparam logic [31:0] PAGE_0    = 32'h0000_0007;
  localparam logic [63:0] IFACE_0   = 64'h0004_0000_4000_0001;

  function automatic logic [127:0] memory_write(logic [31:0] window, int unsigned line, int unsigned dwords);
    logic [127:0] header;
    logic [63:0]  address;
    address        = {window, 32'h0} | (64'(line) << 6);
    header         = '0;
    header[31:29]  = 3'b011;
    header[28:24]  = 5'b00000;
    header[9:0]    = 10'(dwords);
    header[35:32]  = 4'hF;
    header[39:36]  = dwords > 1 ? 4'hF : 4'h0;
    header[63:48]  = 16'h0100;
    header[95:64]  = address[63:32];
    header[127:98] = address[31:2];
    return header;
  endfunction

  task automatic send_beat(input logic [127:0] header);
    int waits;

    @(negedge core_clk);
    tlp_valid     = 1'b1;
    tlp_sop       = 1'b1;
    tlp_eop       = 1'b1;
    tlp_hdr       = header;
    tlp_pfx_valid = 1'b0;
    tlp_pfx       = 'x;
    tlp_data      = 'x;

    waits = 0;
    forever begin
      #(CORE_HALF - SAMPLE_SKEW);
      if (tlp_ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 20000) begin
        stop_run("the beat was not accepted");
      end
      @(negedge core_clk);
    end

    @(negedge core_clk);
    tlp_valid     = 1'b0;
    tlp_sop       = 1'bx;
    tlp_eop       = 1'bx;
    tlp_hdr       = 'x;
    tlp_pfx_valid = 1'bx;
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  logic [31:0] rdata;
  logic        error;
  int          line;

  always @(negedge qe_clk) begin
    #(QE_HALF - SAMPLE_SKEW);
    if (sq_valid === 1'b1 && sq_ready === 1'b1 && qe_rst_n === 1'b1) begin
      delivered++;
    end
  end

  task automatic wait_ready();
    int waits;
    waits = 0;
    while (tlp_ready !== 1'b1) begin
      @(negedge core_clk);
      waits++;
      if (waits > 20000) begin
        stop_run("tlp_ready did not rise");
      end
    end
  endtask

  task automatic wait_irq(logic level);
    int waits;
    waits = 0;
    while (apb_irq !== level) begin
      apb_sample();
      waits++;
      if (waits > 200) begin
        stop_run($sformatf("apb_irq did not go to %b", level));
      end
    end
  endtask

  task automatic read_registers();
    logic [31:0] values [8];
    logic        errors_seen [8];
    logic [11:0] addresses [8];

    addresses = '{A_ID, A_CTRL, A_STATUS, A_TIMEOUT, A_ERR_STATUS, A_ERR_INFO0, A_ERR_INFO1, A_ERR_INFO2};
    foreach (addresses[k]) begin
      apb_read(addresses[k], values[k], errors_seen[k]);
    end
    expect_true(errors_seen[0] === 1'b0 && values[0] === ID_VALUE,
                $sformatf("ID read 0x%08h, error %b", values[0], errors_seen[0]));
    $display("%0.1f ns  %s: CTRL %h STATUS %h TIMEOUT %h ERR_STATUS %h ERR_INFO0 %h, sq_level %0d, apb_irq %b",
             $realtime, phase, values[1], values[2], values[3], values[4], values[5], sq_level, apb_irq);
  endtask

  task automatic write_tables();
    apb_write(A_TBL_INDEX, 32'h0000_0000);
    apb_write(A_TBL_DATA_LO, PAGE_0);
    apb_write(A_TBL_CMD, 32'h1);
    apb_write(A_TBL_INDEX, 32'h0000_0800);
    apb_write(A_TBL_DATA_LO, IFACE_0[31:0]);
    apb_write(A_TBL_DATA_HI, IFACE_0[63:32]);
    apb_write(A_TBL_CMD, 32'h1);
  endtask

  task automatic send_doorbell();
    send_beat(memory_write(WINDOW_HI, line % 64, 16));
    line++;
    sent++;
  endtask

  // The core reset clears the configuration, so every round sets it again.
  // Two doorbells are delivered, and two drops raise apb_irq.
  task automatic traffic();
    apb_write(A_WIN_HI, WINDOW_HI);
    apb_write(A_WIN_LO, 32'h0);
    apb_write(A_CTRL, CTRL_PORTAL_EN | CTRL_IRQ_EN);
    repeat (2) begin
      send_doorbell();
    end
    repeat (2) begin
      send_beat(memory_write(WINDOW_HI + 1, line % 64, 1));
      line++;
    end
    wait_irq(1'b1);
    read_registers();
    apb_write(A_ERR_POP, 32'h1);
    apb_read(A_ERR_STATUS, rdata, error);
  endtask

  // Two doorbells wait in the buffer with sq_ready low, and a third is
  // offered, when the pin goes low for 8 cycles of its clock. The first APB
  // access starts in the first apb_clk cycle after the release.
  task automatic reset_alone(string name);
    phase = {"before ", name};
    @(negedge qe_clk);
    sq_ready = 1'b0;
    repeat (2) begin
      send_doorbell();
    end
    repeat (40) @(negedge qe_clk);
    expect_true(sq_valid === 1'b1, "no doorbell waits at the submission port");

    phase = {name, " alone"};
    fork
      send_doorbell();
    join_none
    case (name)
      "core_rst_n": begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        expect_true(tlp_ready === 1'b0, "tlp_ready high in core reset");
        core_rst_n = 1'b1;
      end
      "qe_rst_n": begin
        @(negedge qe_clk);
        qe_rst_n = 1'b0;
        repeat (8) @(negedge qe_clk);
        expect_true(sq_valid === 1'b0, "sq_valid high in qe reset");
        qe_rst_n = 1'b1;
      end
      default: begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (8) @(negedge apb_clk);
        expect_true(apb_pready === 1'b0, "apb_pready high in APB reset");
        apb_rst_n = 1'b1;
      end
    endcase

    phase = {"after ", name};
    apb_read(A_ID, rdata, error);
    wait fork;
    wait_ready();
    read_registers();
    @(negedge qe_clk);
    sq_ready = 1'b1;
    traffic();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors    = 0;
    line      = 0;
    sent      = 0;
    delivered = 0;

    // Registered outputs must be X before the first clock edge, or the run
    // did not start from X and proves less than it claims.
    #(CORE_HALF / 2);
    expect_true($isunknown({tlp_ready, sq_valid, apb_pready}),
                $sformatf("outputs known before any clock edge (tlp_ready %b, sq_valid %b, apb_pready %b)",
                          tlp_ready, sq_valid, apb_pready));

    repeat (10) @(negedge apb_clk);
    expect_true(tlp_ready === 1'b0 && sq_valid === 1'b0 && apb_pready === 1'b0,
                "a port is ready while its domain is in reset");
    core_rst_n = 1'b1;
    qe_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    phase = "after power-on";
    wait_ready();
    repeat (4) apb_sample();
    read_registers();
    write_tables();
    traffic();

    reset_alone("core_rst_n");
    reset_alone("qe_rst_n");
    reset_alone("apb_rst_n");

    phase = "end";
    repeat (40) apb_sample();
    read_registers();
    expect_true(delivered > 0, "no doorbell was delivered");
    report();
    $finish;
  end

  initial begin
    #200us;
    stop_run("no end within 200 us");
  end

endmodule
