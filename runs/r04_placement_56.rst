=================================
r04 Placement at 56 contexts
=================================

With NUM_CONTEXTS at 56 (commit b32dfa1), the flow of commit cece484 rebuilt
every stage through placement. The core grew with the synthesized area.

============================  =============
Figure                        Value
============================  =============
core area                     31,933.7 µm²
standard cells and taps       13,285.3 µm²
macros                        8,333.2 µm²
utilization after placement   67.70%
scan flops                    18,275
SLVT cells                    1,182 (1.4%)
============================  =============

Timing at SS with 5% derates and ideal clocks is given in the following
table.

==========  =========  =========
Group       WNS (ps)   TNS (ps)
==========  =========  =========
core_clk    +96.9      0
qe_clk      +81.3      0
apb_clk     +2235.0    0
==========  =========  =========

Both functional clocks are within the bound set for placement (core_clk no worse than
-48 ps, qe_clk no worse than -40 ps), so no RTL change was made for timing.
The global router's estimate put 722 horizontal gcell edges over their adjusted
capacity with free tracks left, and one vertical. The scan stitch gave 13
core_clk chains of 1,272 or 1,273 flops, 2 qe_clk chains of 821 and 1 apb_clk
chain of 91.
