=====================================
r06 First routing and sign-off slack
=====================================

The route, ECO, fill and final stages of commit 3ec5384 ran on the clock
trees of the netlist at 56 contexts (commit b32dfa1's RTL), with the macro
columns then placed by snapping each to the site grid.

The global router put 815 gcell edges (859 tracks) over their adjusted
capacity and 773 after repair, none over its real track count; the
routability check passed with the tightest area at 99%. The overflow sits
over the west RA column and the lookup columns, where M6 is the only free
horizontal layer. Detailed routing on M2 to M7 took 22 to 27 s on 8 threads
and left 20 markers, none on a net: metal spacing between macros that the
site grid had placed 10 to 20 nm apart. Before an M5 blockage was put over
each SRAM pin column there were 2,038 M4 markers at the submission buffer's
pins.

The router's own extraction gave the slack in the following table.

==========  ==============  ============  ============
Clock       Setup WNS SS    Hold WNS SS   Hold WNS FF
==========  ==============  ============  ============
core_clk    +63.2 ps        +26.1 ps      +7.6 ps
qe_clk      +68.2 ps        +19.9 ps      +7.2 ps
apb_clk     +2220 ps        +32.5 ps      +9.6 ps
==========  ==============  ============  ============

Hold buffers were 4,456 cells, 2.91% of the standard-cell area.

The sign-off run ``--only slack,electrical`` on the final DEF then gave::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 25 ports meet logic with no buffer or pad between:
             apb_psel, scan_clk, scan_in[0], scan_in[10], scan_in[11] and 20 more
  FAIL  slack        29 of 36 items passed
        fail hold/func/FF: -0.001398 ns (at least 0), tlp_hdr[66] to
             u_front.u_ingress.dw2[2]$_DFF_P_/D; 5 of 38706 endpoints miss
        fail hold/shift/SS: -0.24249 ns (at least 0), u_ctrl.u_apb.req$_DFFE_PP_/QN
             to u_ctrl.u_regs.u_req_sync.meta$_DFF_P_/D; 73 of 38747 endpoints miss
        fail output_hold/shift/SS: -0.14414 ns (at least 0),
             u_ctrl.u_apb.prdata[15]$_DFF_P_/QN to apb_prdata[15]
  figures: period_ns=0.952 setup_slack_ns=0.073632 hold_slack_ns=-0.24249

Functional setup passed at every corner (+73.6 ps at SS). The functional hold
miss of 1.4 ps at FF came from a difference of extraction: the router's reads
hold about 2.5 ps better and setup about 10 ps worse than sign-off's. A hold
target of 5 ps in the route stage cleared it, and a second sign-off run passed
functional hold at every corner (+19.7 ps SS, +11.4 ps TT, +7.1 ps FF).

Shift mode fails on two causes. Under scan_clk the three functional trees
join, and the APB tree arrives at 158 ps where the core tree arrives at
453 ps, so the functional crossings from APB registers to core registers
(whose D inputs are still timed in shift mode) miss hold, and the APB outputs
launch far ahead of the mean register arrival. The flow never saw shift mode,
because its constraints hold scan_en and test_mode. The port buffers were
never inserted. Both are the subject of the next run. The 20 markers were
removed by placing abutting macro backs a four-site gap apart on the site grid
(commit ddbdd7e), which routed with no marker.
