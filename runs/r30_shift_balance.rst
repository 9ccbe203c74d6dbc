==================================================
r30 Release 1.3, the trees met again under scan_clk
==================================================

Layout B of r29 left the qe_clk tree 34 ps ahead of the core_clk tree under
scan_clk at FF once routed. The ECO stage now measures each tree's mean
arrival under scan_clk at SS and FF on extracted wires, and a tree that
misses the core_clk tree's mean by more than 3 ps at either corner takes
BUFx2 delay cells in front of its test clock mux, where only scan_clk
passes them, or gives back one of the clock stage's shift delay cells,
while the worse corner comes closer (eco_shift_balance in the release's
settings; off for releases 1.0 to 1.2). The core_clk tree holds 16,372 of
the 18,618 flops and sets the mean that the shift port budgets count from.

Layout D: the qe_clk tree delayed
=================================

The first working version added cells only. Measured on the routed layout
before the ECO::

  eco: shift mean core_clk     459.4 ps at ss   273.6 ps at ff
  eco: shift mean qe_clk       408.7 ps at ss   239.6 ps at ff
  eco: shift mean apb_clk      480.7 ps at ss   266.3 ps at ff

The qe_clk tree took three cells and came within 4.6 ps of the core_clk
tree. Shift hold at FF went from -3.8 ps with 112 failing endpoints (the
flow's report before the ECO, both modes' constraints) to +5.2 ps with no
hold buffer added. At shift SS the APB input registers, whose tree is
21 ps late at SS, read +0.6 ps (apb_paddr[6] to u_ctrl.u_apb.req_addr[6]),
release 1.2's thin case.

Layout E: the APB tree given back a cell, the RA offsets and the 10 ps aim
==========================================================================

Three changes went in together.

- The ECO may also give back a shift delay cell. The APB tree, late at SS
  and early at FF, gave back one of its 17 and came within 17.2 ps (from
  21.3 ps).
- RA write and RA read are scheduled at -85 and -48 ps, what their gated
  branches build inside the insertion cap (section 18.3 of the
  specification, review finding L4). They were built at -84.7 and -84.3 ps.
- The ECO's hold aim returns to 10 ps, release 1.0's.

The ECO then repaired hold at the 10 ps aim (178 endpoints, 1,996 buffers)
and routed 4,147 nets again with no router violation. The flow's final
reports:

==================  =========  ==========  ==========
Mode and corner     Setup      Hold        Failing
==================  =========  ==========  ==========
func SS             +34.2 ps   +32.1 ps    0
func FF             -          +10.1 ps    0
shift SS            -          +13.6 ps    0
shift FF            -          +8.3 ps     0
==================  =========  ==========  ==========

``signoff run signoff/mpd_lp.toml --only slack,electrical,clocks,power`` on
layout E:

- slack: PASS, 36 of 36 items; the worst setup was +39.6 ps (func SS) and
  the worst hold +9.5 ps (func FF and shift FF), read from the run's
  reports;
- electrical: PASS, 13 of 13 items;
- power: PASS, 6 of 6 items, 143.13 mW;
- clocks: not finished. The check's timing audit had run 8 minutes of the
  85 that it took on release 1.2 when the run was stopped, to build the
  next layout, so the run wrote no verdict.

The hold buffers of layout E (``make lp-hold-buffers``) against release
1.2's layout of r28, by cause:

======================  ===========  ===========
Cause                   Release 1.2  Layout E
======================  ===========  ===========
input ports             3,975        4,131
output ports            709          562
scan chain in a tree    1,525        3,172
crossings               207          298
macro inputs            5            94
data in a tree          75           54
total                   6,496        8,311
area                    539.2 µm²    679.1 µm²
======================  ===========  ===========

The output ports now need 79 buffers (672 in release 1.2). The ECO's 10 ps
aim adds buffers that no path needs for hold to pass: of the 3,172 on scan
chains within a tree, 103 are needed. The total stays at 4.7% of the
standard-cell area, under the 7% budget.

The port registers sit at the mean: the report counts 2,784 buffers needed as
they stand and 2,782 at the reference latency. What they pay is the 5%
derate gap between the port's reference and the register's own clock path
(median 31.2 ps in func, 40.4 ps in shift), which would take 2,149 of them
off. Moving the input port registers ahead of the mean by that gap would
use the whole 30 ps window that sign-off's clock check allows a port
register at this kit, and the register trees have no tap for a group of
registers, so the port registers were left at the mean.
