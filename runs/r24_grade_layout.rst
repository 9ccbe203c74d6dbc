==================================================
r24 Release 1.2 layout, the scan_en tree mended
==================================================

The third layout of the 1.15 GHz grade is r23 with the top buffers of the
scan_en tree returned to their loads' centre after timed placement (commit
00efe34, from the same netlist, pins and schedule). Both top buffers moved:
scan_en_tree3_2336 to (169.7, 71.3) µm and scan_en_tree3_2334 to
(48.8, 77.0) µm.

============================  =============  ==============
Stage                         core_clk WNS   Failing
============================  =============  ==============
Placement (before repair)     -77.5 ps       64
Clock tree, after repair      +38.0 ps       0
Global route, before repair   -1.9 ps        1
Global route, after repair    +29.0 ps       0
Detailed route (extracted)    +44.8 ps       0
After the ECO (flow)          +44.8 ps       0
============================  =============  ==============

The ECO, at the grade's hold aim of 5 ps, put 391 hold buffers, routed
1,678 nets again and left no router violation and no wiring fault. The
flow's final timing read shift hold +0.9 ps at FF and core_clk hold +8.7 ps
at FF. The final layout has 95,062 cells with 14,222 µm² of logic, and 70.2%
of the core is taken by cells and macros.

The scan_en tree
================

On the placement estimate the tree now reads 208.3 ps of worst slew, on the
net from the port buffer to the two top buffers, against the target of
160 ps of the mpd Specification, section 11.4 (65.1 ps in r23). That net is
a long net with two loads. After routing, the flow's extraction reads at
most 97.3 ps on any input of the tree's upper levels (scan_en_tree3_2336/A),
against 300 ps in r23, and sign-off's electrical check passes. The target on
the estimate is missed; the limit that it guards holds with 222 ps to spare
by the flow's figures.

Sign-off and project checks
===========================

``signoff run signoff/mpd_fast.toml --only slack,electrical`` on this
layout:

- slack: PASS, 36 of 36 items, setup +56.9 ps and hold +2.9 ps;
- electrical: PASS, 13 of 13 items.

``signoff run signoff/mpd_fast.toml --only lock,frozen``: lock PASS, 3 of 3
items; frozen PASS, 3 of 3 items (pins, pin order and outline against the
rebuilt release 1.0 layout, start build/flow/final.def), in 185 s.

``make fast-checks`` passed every check on the grade's database:

- clock report: insertion 359.7 ps (core_clk) and 276.6 ps (qe_clk) at SS,
  skew 7.1, 2.6 and 0.8 ps, every macro group within 6 ps of its offset at
  SS and FF, hold buffers 3.79% of standard-cell area (6,496 cells,
  539.1 µm²), SLVT 0.68% (644 of 94,819 cells);
- floorplan check: start utilization 66.04% (66% within one point), core
  220.320 × 146.880 µm, die 224.640 × 151.200 µm, macros on grid;
- flow gate: PASS, 16 items (core_clk setup +44.8 ps at SS, hold +8.7 ps at
  FF);
- equivalence of the routed netlist with the patched RTL: EQUIVALENT;
- four-state reset check on the RTL and the synthesized netlist: PASS;
- hand-off check: the abstract, the three timing models, the netlist and
  the scan description; the abstract's 1,336 pins equal those of release 1.0
  and release 1.1 shape for shape;
- scan shift: 16 chains, 18,618 flops, 0 mismatches.

The risk report of this layout (``make fast-risk-report``) gives the merge
loop +51.1 ps at SS (depth 16), IT read to check +100.6 ps and every macro
group at least +84.9 ps into or out of its macros (SB read, from
u_wptr_sync.q[7]). The worst setup path of release 1.1, from u_front.u_ingress.fmt[0] to
decode_entry_select[7] through the ECO's cells (+29.2 ps at 952 ps in r19,
-68.7 ps at 869 ps in r21), keeps +106.6 ps at 869 ps by the flow's timing
of this layout at SS, since its logic was synthesized and placed afresh.

No group lies below the repair's setup aim of 0 ps, so by
the rule of the mpd Specification, section 17.6, every group keeps its
start offset; the reasons in signoff/skew_schedule_fast.csv are generated
from this report.

Not run on this layout in this session: the whole sign-off run, the
release run and the CI rehearsal.
