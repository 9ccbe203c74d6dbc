=========================================
r02 First placement at 48 contexts
=========================================

The first placement used the flow of commit cece484 on the netlist of the RTL
of commit 8377355 at NUM_CONTEXTS = 48 (70,602 cells after the netlist was
read). The core was sized from the synthesized cell area plus scan growth and
the macros at 66%: 212.112 × 141.210 µm, aspect 1.502. Clocks were ideal.

==========  =========  =========
Group       WNS (ps)   TNS (ps)
==========  =========  =========
core_clk    +16.7      0
qe_clk      +121.7     0
apb_clk     +2225.8    0
==========  =========  =========

Utilization was 66.29% at the floorplan and 67.63% after placement. The
density map showed a median bin density of about 70%, light areas in the
north-west of the ingress band and beside the submission-buffer columns. The
global router's estimate put about 660 horizontal gcell edges over their
adjusted capacity, mostly above the page-table columns where only M6 runs
free horizontally, all with free tracks left. The layout picture showed the
macros in their planned regions and no empty centre (review finding R10).

The floorplan was kept. The congestion above the lookup columns is watched at
global routing.
