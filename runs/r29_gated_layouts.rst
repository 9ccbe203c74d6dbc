=====================================================
r29 Release 1.3, first gated layouts and the gate size
=====================================================

The first layouts of release 1.3 were built from the gated RTL (commit
fc01dc4's files, before its schedule) with release 1.2's settings and
schedule. Synthesis kept the 36 gates and gave 79,892 cells and
19,666.5 µm² with the macros with ICGx3, and 79,624 cells and 19,670.8 µm²
with ICGx8DC (release 1.2: 79,570).

Layout A: the 3x gate
=====================

With ICGx3 in the wrapper and the taps built as in release 1.2 (a trunk, a
hub and a driver at each macro clock pin, the driver now feeding the gate),
the clock stage built RA write, RA read and SB write 47 to 56 ps late. The
slow corner's clock path to RA macro 3 shows why::

  tap_ra_write_hub10959/Y (BUFx12f)                      49.5   199.6
  tap_ra_write_driver10954/Y (BUFx16f)                   37.4   237.0
  u_core.u_ra.u_ra_ram_3.u_wclk_gate.u_gate/GCLK (ICGx3) 62.0   299.1   slew 107.3
  u_core.u_ra.u_ra_ram_3.u_macro/wclk                     3.1   302.2

The 3x gate takes 62 ps and 107 ps of slew into the macro's 25 fF clock pin.
The layout was stopped in routing. From the kit's tables at 23 fF and 20 ps
of input slew, ICGx8DC takes 32 ps with 37 ps of slew (ICGx5 49 ps,
ICGx6p67DC 34 ps), so the wrapper was changed to ICGx8DC, and the hub now
drives each gate's clock input directly, the gate taking the driver's place.

Layout B: the 8x gate driven by the hub
=======================================

The clock stage built every group within 16 ps of the schedule of section
11.1: PT -98.9, IT -96.1, RA write -84.7, RA read -84.3, SB write -89.1 and
SB read -101.5 ps at SS. The register trees' delay stopped at 66.1 of the
81.5 ps that the RA taps asked, at the insertion cap of 370 ps. Setup repair
at the clock stage began with the SB read gates' enable 116.2 ps short (47
endpoints, worst at u_sb.u_sb_ram_1.u_rclk_gate.u_gate/ENA) and closed it.

The routed layout (the ECO at release 1.2's aim of 5 ps) gave, by the
flow's extraction:

==================  =========  =========  ==========  ==========
Mode and corner     Setup      Failing    Hold        Failing
==================  =========  =========  ==========  ==========
func SS             +34.1 ps   0          +22.9 ps    0
func FF             -          -          +7.7 ps     0
shift SS            -          -          +2.5 ps     0
shift FF            -          -          -2.3 ps     7
==================  =========  =========  ==========  ==========

``signoff run signoff/mpd_lp.toml --only power`` on layout B gave
143.11 mW on the workload at TT, 67.57 mW below release 1.2 and 35.9 mW
under the 179.0 mW target. The macro clock pins fell from 113.26 to 46.14 mW.

The shift hold miss on the sq_* outputs
=======================================

The seven misses at shift FF are sq_* outputs, for example
u_sb.u_read.sq_data[322] to sq_data[322] at -2.31 ps. Its clock arrives at
223.4 ps under scan_clk, against 293.6 ps at the register that the port
budget counts from. The mean arrivals under scan_clk at FF on the routed
layout, by register group, were::

  other registers (core_clk tree)   16,372   273.4 ps
  SB output stages (qe_clk tree)     1,583   239.6 ps
  other qe_clk registers                57   240.2 ps
  APB port registers                    89   266.3 ps

The clock stage had met the three trees under scan_clk on placement
estimates (qe_clk 480.3 ps at SS and 293.4 ps at FF, core_clk 482.3 and
288.4). Routed, the qe_clk tree came out 34 ps ahead of the core_clk tree
at FF, so every sq_* output paid that in its shift hold check, and in
release 1.2 the ECO's hold repair put its buffers there. This is the cause
that release 1.2 left at +2.9 ps. It lies in the clock balance of shift
mode, not in the output registers' places or the pin-side routing: the sq_*
registers sit at their own tree's mean.

Not done on these layouts: the whole sign-off run, the clock report and the
checks of the targets.
