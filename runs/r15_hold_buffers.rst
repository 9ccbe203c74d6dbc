==============================================
r15 Causes of the hold buffers
==============================================

Of the 5,731 hold buffers of run r12, the port minimum delays cause 71.6%
(input ports 65.8%, output ports 5.8%) and the scheduled macro clocks 0.5%.
A smaller macro offset would free none of them and would cost hold at the
macro inputs from 30 ps on. Port registers placed exactly at the reference
latency would save about 50 cells. The port buffers come from the derate gap
between the reference pin's early arrival, where the input delay starts, and
the register's late arrival, with no common path credited between them.
That is how the budgets are timed at sign-off, so the buffers stay.

The routed layout of run r12 holds 5,731 hold buffers (4,241 BUFx2 and 1,490
BUFx4, 461.3 µm²). Every one carries the prefix hold that timing repair gives,
and the ECO inserted none of its own (no eco_hold cell). The stage logs count
24 with the setup repair of the clock tree stage, 3,117 in its hold pass with
the test controls held low, 1,495 in its pass with both free and 1,095 in the
repair on the global routes, and the instance names follow in that order.

``make hold-buffers`` traced each buffer on the final database with the flow's
parasitics. Hold was timed at FF and setup at SS, each mode in its own session
on its own sign-off constraints. Up to 20 of the worst paths through a buffer
were read, and the one with the least margin over its hold cells (its slack
less the delay of the hold cells on it) gives the cause, by the first row of
the table below that it matches. A buffer is needed when that margin is below
zero, so that the path would miss hold without its hold cells. The real driver
and loads, followed through buffers and inverters, point to the same cause for
5,493 buffers, and the others stand in front of logic gates.

The causes are given in the following table.

=========================  =======  =====  ==========  ======  =========
Cause                      Buffers  Share  Area (µm²)  Needed  Bound in
                                                       at FF
=========================  =======  =====  ==========  ======  =========
Macro inputs               27       0.5%   1.97        0       func
Macro outputs              0        0.0%   0.00        0       -
Input ports                3,771    65.8%  309.36      3,755   shift
Output ports               331      5.8%   27.08       0       shift
Scan chain within a tree   1,209    21.1%  90.18       50      func
Scan chain between trees   0        0.0%   0.00        0       -
Crossing between trees     341      6.0%   28.68       144     shift
Data within a tree         52       0.9%   4.02        0       func
Total                      5,731    100%   461.30      3,949
=========================  =======  =====  ==========  ======  =========

Macro clocks
------------

The scheduled macro clocks account for 27 buffers (0.5%), all on wdata_in of
u_sb.u_sb_ram_3 and inserted in the shift pass of the clock tree stage. None
is needed now, because each of their paths keeps 25.6 to 28.8 ps of hold slack
over its single cell. No hold buffer lies behind a macro output, where the
worst hold slack at FF is +96.5 ps (RA read). An early macro clock helps hold
at the macro inputs and costs hold only behind the outputs, so a later clock
frees nothing here and takes hold from the inputs instead. The effect of a
macro clock later by D at FF (1.75 D at SS) is given in the following table.

======  =====  ==============  =========  ==============  ==============
D (ps)  Freed  Inputs below 0  New cells  Gaining paths,  Giving stages,
               at FF                      setup SS (ps)   setup SS (ps)
======  =====  ==============  =========  ==============  ==============
0       0      0               0          +97.0           +77.9
10      0      0               0          +79.5           +95.4
20      0      0               0          +61.9           +113.0
30      0      22              22         +44.4           +130.5
40      0      209             214        +26.8           +148.1
======  =====  ==============  =========  ==============  ==============

The offset takes setup from the stage named in stage_giving_time and gives it
to the path that gains it. A later clock therefore returns 1.75 D to the
giving stages, now at +77.9 ps (SB read address) to +386.5 ps (SB write) at
SS, and takes it from the gaining paths, of which IT read to check is the
worst at +97.0 ps. At SS no macro input falls below zero hold slack for D up
to 40 ps.

Port minimum delays
-------------------

Input ports account for 3,771 buffers (65.8%), of which 3,755 are needed. Most
are on tlp_data (2,775), tlp_hdr (494), apb_pwdata (156), tlp_pfx (140) and
scan_in (87). Both modes need them, 3,711 in func alone and 3,755 in shift
alone. Shift binds because the gap described below grows with the clock
latency, and scan_clk reaches the registers later (285.8 ps at FF on average
over every tree, against 201.4 ps for core_clk).

The port registers already stand near the mean, as the following table shows.
Latency is taken midway between early and late, less that of the reference pin
that at_mean_arrival chooses, at FF.

=====  =========  =======  ======================  ===========
Mode   Registers  Buffers  Latency min / median /  Derate gap,
                           max (ps)                median (ps)
=====  =========  =======  ======================  ===========
func   702        3,711    -6.1 / -0.9 / +12.5     30.2
shift  712        3,755    -7.7 / -2.5 / +17.2     41.8
=====  =========  =======  ======================  ===========

The need comes from the derate gap. The input delay starts at the early arrival
of the reference pin, derated by 0.95, and the register is checked at its late
arrival, derated by 1.05, with no common clock path credited between the two.
At tlp_data[315] in shift the input starts at 266.2 ps and the register's
clock arrives at 306.9 ps, and 8 ps of uncertainty and 6.9 ps of library hold
time come on top of these 40.7 ps, against about 16 ps through the port buffer.
The 712 registers carry 3,753 hold cells on their port paths. At FF the worse
mode needs 2,800 of them where the registers stand and 2,748 with every
register at the reference latency, so a better place would save about 50
cells. Without the derate gap 542 would remain. Under scan_clk the core tree
averages 284.3 ps, the qe tree 301.3 ps and the APB tree 293.4 ps, against the
mean of 285.8 ps over every register, which puts the few qe and APB port
registers up to 17 ps late.

Output ports account for 331 buffers (5.8%), 295 on the qe outputs (279 of
them on sq_data) and 36 on the APB outputs, all from the shift pass of the
clock tree stage. None is needed now, with 12.1 to 30.2 ps of margin at FF,
and none is needed at SS. Why the tree stage needed them was not traced.

Other register paths
--------------------

The other 1,602 buffers (28.0%) are on register paths. Scan chain hops within
a tree take 1,209, of which 793 come from the repair on the global routes,
which read scan_clk hold at -29.3 ps at SS on estimated wires. Only 50 are
needed now, all on the core tree, and 234 more would hold without their cells
by less than 5 ps. No buffer is bound by a chain hop between trees.

The 341 buffers on crossings between trees are bound in shift mode, where the
functional crossings, which func mode does not check for hold, run on scan_clk
through separate trees. The trees share only the scan_clk input buffer, so the
derate acts on nearly the whole latency, and at FF the qe tree is 17 ps and the
APB tree 9 ps later than the core tree. The needed buffers are 66 of 67 from
core to APB, 58 of 58 from core to qe, 20 of 169 from APB to core and none of
47 from qe to core. From u_sb.u_write.wptr_gray[5] to
u_sb.u_read.u_wptr_sync.meta[5] the launch clock arrives at 258.3 ps and the
capture clock at 322.7 ps, with 3.2 ps of pessimism removed. Zero skew between
the trees would free only 6 of the 144 needed buffers. The 52 buffers on data
paths within the core tree are not needed.

Surplus and open points
-----------------------

1,782 buffers are not needed at FF, and one of them is needed at SS. The
needed chains also carry about 1,009 cells more than their least slack at FF
requires (915 on input ports). These counts assume that a removed cell takes
only its own delay with it, and nothing was removed.

TT was not timed. The parasitics are those of the flow's extraction, which
reads hold at FF about 2.5 ps better than the sign-off extraction, so the 246
buffers within 5 ps of being needed should be counted as needed. A buffer is
judged by at most 20 paths through it.

The functional constraints of commit 1ff6143 launched scan_in on every
functional clock, and on the layout of run r12 they missed hold at FF on two
chain heads launched on apb_clk into qe_clk registers (scan_in[8] and
scan_in[9], -13.9 and -13.4 ps). Commit 0ca07c7 launches scan_in on core_clk
alone, and the crossing bounds cover the other heads.
