=================================
r01 First synthesis and sizing
=================================

The full RTL was synthesized at the slow corner with LVT and SLVT cells, the
registers kept and their polarity held, once for each value of NUM_CONTEXTS in
the table below. The RTL is that of commit 8377355 with only the parameter's
default changed.

============  ========  =========  ====================================
NUM_CONTEXTS  Cells     Registers  Estimate of the synthesis timing
============  ========  =========  ====================================
48            70,621    16,563     core_clk -3 ps, qe_clk -6 ps
56            78,831    18,275     met, 1 ps to spare
57            81,481    18,498     qe_clk -7 ps
58            82,538    18,723     core_clk -3 ps
60            85,169    19,179     qe_clk -11 ps, core_clk -1 ps
64            89,175    20,115     core_clk -2 ps
============  ========  =========  ====================================

The plan estimated 57,000 cells at 48 contexts. The synthesized count is
higher for two reasons. Every scan-ready flip-flop of the kit has an inverted
output only, so about 18,000 inverters keep the registers' polarity, and the
merge loop and the two matrices are built as parallel logic that closes in one
cycle. NUM_CONTEXTS was set to 56, which comes nearest 80,000 cells and covers
the 48 contexts that the requirements promise at full rate (49 at 56).

The synthesis estimate of timing is pessimistic against placement: its worst
path (the synchronized write pointer through Gray decode into sq_level) showed
81 ps of slack at placement (r04). Nothing was changed for it.
