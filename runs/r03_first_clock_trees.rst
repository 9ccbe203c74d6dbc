=========================================
r03 First clock trees at 48 contexts
=========================================

The clock tree stage of commit 88a1c31 ran on the placement of r02. The 36
macro clock pins were taken off the register trees, the register trees were
built with LVT buffers and a skew bound of 30 ps, and each macro group was hung
on a tap that gives its scheduled offset. Setup was repaired at SS and hold at
FF, with both corners loaded in one session and estimated wires.

==========  =============  ==============  ==============  ===========  ==========
Group       Setup WNS SS   Hold WNS FF     Insertion SS    Skew SS/FF   Port regs
==========  =============  ==============  ==============  ===========  ==========
core_clk    +87.4 ps       +6.2 ps         356.1 ps        6.9/10.6 ps  +3.3 ps
qe_clk      +59.5 ps       +5.2 ps         283.3 ps        2.4/2.4 ps   +1.3 ps
apb_clk     +2177 ps       +2.0 ps         140.6 ps        0.5/0.7 ps   ±0.4 ps
==========  =============  ==============  ==============  ===========  ==========

The built offsets against the schedule of -100 ps at SS and -57 ps at FF are
given in the following table.

==========  ==============  ==============
Group       Built SS (ps)   Built FF (ps)
==========  ==============  ==============
PT          -99.2           -58.1
IT          -98.8           -58.2
RA write    -101.6          -55.4
RA read     -101.9          -55.5
SB write    -104.6          -52.5
SB read     -100.9          -55.4
==========  ==============  ==============

Hold repair added 3,309 cells (300.2 µm², 2.48% of the standard-cell area),
about 90% of them on input-port paths (about 4.5 per tlp_data bit), since the
input delays have a minimum of 0. Without the offsets the RA and SB write
pins missed hold by 15 and 13 ps at placement; with them they have +19.8 and
+18.8 ps.

The insertion delay is the midway arrival (between early and late) of the
latest unscheduled register. With the 5% derates the latest core_clk arrival
is 384.8 ps, over 380: the core_clk pin sits at the south-west corner, so the
trunks to the RA and submission-buffer columns are nearly as long as the tree
and 84 ps of delay cells were needed to bring the registers behind the macro
taps. A core_clk pin at the middle of the west edge would save about 40 ps.
That change is open. These figures rest on estimated wires; routing moves them.
