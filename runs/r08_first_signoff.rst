==================================
r08 First whole sign-off run
==================================

The whole sign-off command ran once on the routed layout of run r07 (the flow
of commit 990a0f5; its final DEF is byte-identical to the one that a fresh
clone of that commit builds), with the configuration of commit 990a0f5.
It took 36 GB at most and 83 minutes in all. Its verdict was SIGNOFF FAIL:
22 checks passed, and crossings, drc, clocks, sdc, constrained, exceptions
and record failed. The run's figures include 194.76 mW of power at the
workload's activity, a die of 33,528 µm², 13,863 µm² of cells and
777,640 µm of signal wire.

Four of the failures have one cause: the timing audit of mode func at SS,
one thread, had not finished after 60 minutes, and its last lines were the
warning that no common period was found between core_clk and apb_clk::

  ERROR sdc          0 of 1 items passed, 4981 s
        error run: openroad had not finished after 60 minutes (patience = 3
        triples every time-out); see timing/func/SS/audit.log

clocks, constrained and exceptions failed with the same line. The early run on
the placed layout passes sdc, constrained and exceptions; the project's clock
report passes every clock target on the routed layout. The cause of the slow
audit is not found yet. record failed because runs/signoff.csv has no row
yet; it is written by a whole run with --record.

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
clocks       ERROR    audit time-out
sdc          ERROR    audit time-out
constrained  ERROR    audit time-out
exceptions   ERROR    audit time-out
goals        PASS     1 of 1 (1000 beats per kcycle)
record       ERROR    runs/signoff.csv has no row yet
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
