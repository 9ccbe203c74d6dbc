// ============================================================================
// scan_shift_tb.sv    pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real HALF_PERIOD = 5.0;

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
  // Shift mode
  // ==========================================================================

  // Functional clocks, resets and data stay unknown for the whole run. The
  // test clock multiplexers must block them, and the scan flops must ignore
  // D while scan_en is high, so any leak shows up as X at scan_out.
  initial begin
    core_clk      = 1'bx;
    qe_clk        = 1'bx;
    apb_clk       = 1'bx;
    core_rst_n    = 1'bx;
    qe_rst_n      = 1'bx;
    apb_rst_n     = 1'bx;
    tlp_valid     = 1'bx;
    tlp_sop       = 1'bx;
    tlp_eop       = 1'bx;
    tlp_hdr       = 'x;
    tlp_pfx_valid = 1'bx;
    tlp_pfx       = 'x;
    tlp_data      = 'x;
    sq_ready      = 1'bx;
    apb_psel      = 1'bx;
    apb_penable   = 1'bx;
    apb_pwrite    = 1'bx;
    apb_paddr     = 'x;
    apb_pwdata    = 'x;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    scan_clk      = 1'b0;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int unsigned seed;
  int          output_of   [CHAINS];
  int          length_of   [CHAINS];
  int          polarity_of [CHAINS];
  string       clock_of    [CHAINS];

  task automatic read_chains(input string path);
    int    handle;
    int    fields;
    int    index;
    int    output_index;
    int    flops;
    int    inverters;
    int    polarity;
    int    rows;
    string clock;
    string line;
    bit    seen [CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    rows = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %d %d %d", index, output_index, clock, flops, inverters, polarity);
      if (fields <= 0) begin
        continue;
      end
      if (fields != 6 || index < 0 || index >= CHAINS || output_index < 0 || output_index >= CHAINS
          || flops < 1 || polarity < 0 || polarity > 1 || seen[index]) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      seen[index]        = 1'b1;
      output_of[index]   = output_index;
      length_of[index]   = flops;
      polarity_of[index] = polarity;
      clock_of[index]    = clock;
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, rows, CHAINS);
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 32-bit Galois LFSR per chain, each from its own seed.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000001 : 32'h0);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  string chains_path;
  int    longest;
  int    cycles;
  int    failures;
  int    shown;
  int    checked    [CHAINS];
  int    mismatches [CHAINS];
  bit    sent       [CHAINS][$];
  logic  observed;
  logic  expected;

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chains_path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E3779B9 * (seed + 1) ^ (32'h85EBCA6B * (chain + 1));
      if (lfsr[chain] == 0) begin
        lfsr[chain] = 32'h1;
      end
      if (length_of[chain] > longest) begin
        longest = length_of[chain];
      end
    end

    // Every chain is filled once and then compared over more than its own
    // length, so each flop passes both values and the table length is
    // confirmed by the pattern's alignment.
    cycles   = 2 * longest + 64;
    failures = 0;
    shown    = 0;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of %0.1f ns, seed %0d",
             CHAINS, longest, cycles, 2 * HALF_PERIOD, seed);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);

      // Before a chain is filled its output comes from flops that started at
      // X. A known value there means the run did not start from X.
      if (cycle == 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length_of[chain] > 1 && !$isunknown(scan_out[output_of[chain]])) begin
            $display("scan_out[%0d] is known before its chain is filled", output_of[chain]);
            failures++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length_of[chain]) begin
          continue;
        end
        observed = scan_out[output_of[chain]];
        expected = sent[chain][cycle - length_of[chain]] ^ polarity_of[chain];
        checked[chain]++;
        if (observed !== expected) begin
          mismatches[chain]++;
          failures++;
          if (shown < 20) begin
            $display("mismatch: chain scan_in[%0d] -> scan_out[%0d], cycle %0d, bit %0d: expected %b, got %b",
                     chain, output_of[chain], cycle, cycle - length_of[chain], expected, observed);
            shown++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain scan_in[%0d] -> scan_out[%0d]  %s  %0d flops  polarity %0d  %5d bits checked  %0d mismatches",
               chain, output_of[chain], clock_of[chain], length_of[chain], polarity_of[chain],
               checked[chain], mismatches[chain]);
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d failures", failures);
      $error("scan shift found %0d failures", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
