==================================
r08 First whole sign-off run
==================================

The whole sign-off command ran once on the routed layout of run r07 (the flow
of commit 990a0f5; its final DEF is byte-identical to the one that a fresh
clone of that commit builds), with the configuration of commit 990a0f5.
It took 36 GB at most and about 41 minutes up to the last check reported
below. The remaining checks (clocks, sdc, constrained, exceptions, goals,
faults, record, levels) had not reported 85 minutes after the start, when the
session's time was short, so this run gives no verdict for them; two of its
timing audits were still running, one thread each. The early run on the
placed layout passed sdc, constrained and exceptions.

The verdicts of the checks are given in the following table.

===========  =======  ============================================================
Check        Verdict  Figure or note
===========  =======  ============================================================
lock         PASS     2 of 2
size         PASS     78,561 of the 160,000 cells planned
placement    PASS     4 of 4
design       PASS     14 of 14
structure    PASS     7 of 7; 27 unread inputs, all listed with their reason
bench        PASS     17 of 17
grid         PASS     7 of 7
coverage     PASS     3 of 3
crossings    FAIL     14 of 17: two reset-notice entries named renamed synchronizers
equiv        PASS     6 of 6, compared with scan_en = 0
mutants      PASS     2 of 2
lvs          PASS     7 of 7
electrical   PASS     13 of 13
parasitics   PASS     3 of 3
corners      PASS     11 of 11
slack        PASS     36 of 36
rtl          PASS     7 of 7
gatesim      PASS     22 of 22
macros       PASS     19 of 19
power        PASS     6 of 6
drc          FAIL     3 of 5: M6.W.2 (592 markers), V7.M7.EN.1 (84 markers)
ir           PASS     2 of 2, static, VDD and VSS fed over their M9 pin shapes
routing      PASS     6 of 6
===========  =======  ============================================================

The crossing failures read::

  fail unlisted/func: 2 crossings with no [[crossing]] entry:
       u_core_rst_sync.rst (core_clk) to u_ctrl.u_apb.u_core_notice_sync.meta (apb_clk),
       u_qe_rst_sync.rst (qe_clk) to u_sb.u_write.u_qe_notice_sync.meta (core_clk)
  fail synchroniser/u_core_rst_sync.rst: u_core_rst_sync.rst,
       u_ctrl.u_apb.u_core_rst_sync.*: matches no crossing

The reset-notice synchronizers had been renamed from u_*_rst_sync to
u_*_notice_sync in the RTL, so that a pattern could not also match the top's
reset synchronizers, and the configuration kept the old names. The entries
now name the new instances, and a run of the crossings check alone on the
same layout then passed 17 of 17 items.

The DRC failures read::

  fail rule/M6.W.2: 592 of 'Max. vertical width of M6 : 640nm' at (10.80, 96.66),
       (12.96, 96.66), (15.12, 96.66) and 589 more; stock blocks have none
  fail rule/V7.M7.EN.1: 84 of 'Min. enclosure of V7 by M7 on at least two opposite
       sides : 11nm' at (17.28, 75.84), (15.12, 75.84), (12.96, 75.84) and 81 more

The markers repeat at the 2.16 µm pitch of the M5 straps, where the grid
stacks vias from M5 to the M8 mesh, which points at the intermediate M6 and M7
shapes of those stacks; the cause is not confirmed yet. Both rules stand in
``signoff/pending``.

Static IR drop passed against the 3% limit with the macro powers of the
limits and the workload's activity. The power check ran the workload on the
final netlist. Gate-level simulation passed every run on the synthesized and
the final netlist from three random starts and from all ones.
