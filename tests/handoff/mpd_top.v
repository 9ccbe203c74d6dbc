// ============================================================================
// mpd_top.v    empty top around the mpd hard block
// ============================================================================

module mpd_top (
    input          core_clk,
    input          core_rst_n,
    input          tlp_valid,
    output         tlp_ready,
    input          tlp_sop,
    input          tlp_eop,
    input  [127:0] tlp_hdr,
    input          tlp_pfx_valid,
    input  [31:0]  tlp_pfx,
    input  [511:0] tlp_data,

    input          qe_clk,
    input          qe_rst_n,
    output         sq_valid,
    input          sq_ready,
    output [511:0] sq_data,
    output [11:0]  sq_queue,
    output [7:0]   sq_level,

    input          apb_clk,
    input          apb_rst_n,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         apb_irq,

    input          scan_clk,
    input          scan_en,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    mpd u_mpd (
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

endmodule
