==================================================
r23 Release 1.2 with release 1.0's pins, two ECOs
==================================================

The second layout of the 1.15 GHz grade copied its pins from the rebuilt
release 1.0 layout (``fast/pins.csv``, made by ``make fast-pin-table``),
on the netlist and skew schedule of r22. The pin table of the finished
layout, written again from its DEF by scripts/pin_table.py, equals
``fast/pins.csv`` line for line, and its die is 224.640 × 151.200 µm.

============================  =============  ==============
Stage                         core_clk WNS   Failing
============================  =============  ==============
Placement (before repair)     -80.3 ps       73
Clock tree, after repair      +25.1 ps       0
Global route, after repair    +32.0 ps       0
Detailed route (extracted)    +42.5 ps       0
============================  =============  ==============

The routed design failed shift hold at FF on 219 endpoints (worst -5.1 ps),
all of them the sq_* outputs of u_sb.u_read and the shift paths of their
flops, which stand beside the east pins.

Attempt a: the ECO's hold aim of 10 ps
======================================

The ECO stage of release 1.0 aims its hold repair at 10 ps. Here it put
2,505 hold buffers for 681 endpoints beside the east pins and left 2,717
router violations at x 210 to 220 µm, y 50 to 80 µm, where the buffers
filled the rows; the flow gate failed on flow_router_drc. Trial ECOs on the
routed database of this layout, with only the aim changed, gave 1,412
buffers and 480 violations at 7 ps, and 718 buffers and no violation at
5 ps (shift hold at FF +1.7 ps by the flow's timing, qe_clk setup +45.4 ps).

Fix: the ECO's hold aim became a flow setting (``eco_hold_margin``), 10 ps
for release 1.0 as before and 5 ps in the grade's settings.

Attempt b: the ECO at 5 ps
==========================

Rebuilt from the committed files on a new machine, the layout gave the same
figures up to detailed routing. The ECO put 718 hold buffers for 450
endpoints (153 cells resized, area +0.3%) and routed 2,574 nets again with
no router violation; its wiring check counted one loop. The flow's final
timing read core_clk setup +42.5 ps at SS and shift hold -2.6 ps at FF on
three sq_data outputs (sq_data[210] worst), since the nets routed again gave
back up to 7.6 ps.

``signoff run signoff/mpd_fast.toml --only slack,electrical``:

- slack: PASS, 36 of 36 items, setup +53.0 ps and hold +3.0 ps;
- electrical: FAIL, 7 of 13 items. Four scan enable buffers of the scan_en
  tree read up to 339.4 ps of slew at SS (scan_en_tree2_2327/A; 328.9 ps at
  TT, 324.8 ps at FF), against the limit of 320 ps.

Diagnosis: the top buffer of the east half of the scan_en tree,
scan_en_tree3_2336 (BUFx12f), stood at (70.6, 15.4) µm, beside the port
buffer of scan_en near the south-west corner, and drove the eight
second-level buffers of the east half across 135 × 90 µm. Its net was routed
383 µm long (219 µm on M6, 155 µm on M7), against 280 µm for the same net in
release 1.0, where the flow read 176 ps. The flow's own extraction read
300 ps, under the limit, so the ECO's slew repair did not see it. The tree
builder puts each buffer at its loads' centre, but the timed placement that
follows drew the top buffers towards the port buffer that drives them.

Fix: the grade's settings return the top buffers of each test control tree
to their loads' centre after timed placement (``control_top_at_centre``,
off for release 1.0), so that the net from the port buffer takes the
distance. The next layout is r24.
