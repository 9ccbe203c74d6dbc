==============================================
r14 Overload rule and the submission level
==============================================

Two changes were made to the RTL frozen at commit 9736f9a. Each rests on a
failing test or a report of the signed-off run r12.

Spliced lines (design review R17)
=================================

The testbench run ``+test=late_splice`` failed on the frozen RTL with four
spliced lines. Every context was taken, more doorbells expired than there
were discard entries, and the late halves held at the port outlived the
entries, which aged on the shared tick while the port was held::

  BENCH FAIL 4 spliced lines

The rule now in the RTL has three parts (mpd Specification, sections 6.2 to
6.6). Discard entries age on a tick of their own that counts only the core
cycles in which tlp_ready is high. An expired context that finds no free
discard entry while the admission credit holds the port is flushed anyway,
and its line goes into an overload list of line tags. A split beat to a
listed line that hits no context and no discard entry is dropped as
OVERLOAD (reason 16) and counted in the new OVERLOAD register. A global
OVERLOAD flag, which drops every such split beat while it is set, remains
only for a line that finds the overload list full.

Five arrangements were built and run on the final bench and reference
model. The table gives the good split doorbells that each dropped, the
synthesized cells and the starting utilization that the floorplan check
measures in the frozen outline (66% within one point).

==============================  =====  ===========  ======  =========
Arrangement                     flush  late_splice  Cells   Start use
==============================  =====  ===========  ======  =========
4 entries, flag alone           0      7            80,919  65.9%
8 entries, flag alone           0      7            83,241  66.9%
8 entries, list of 16 lines     0      1            85,224  67.6%
4 entries, list of 16 lines     0      1            82,896  67.1%
4 entries, list of 8 lines      0      1            83,315  66.8%
==============================  =====  ===========  ======  =========

late_splice sends one good split doorbell to the listed line on purpose, and
every arrangement drops it. The flag alone also drops the six split
doorbells that follow to other lines. The third row's floorplan stopped at
its own estimate of 67.6%, above the 67% ceiling. The last row is the RTL.
Against the frozen netlist it costs 3,110 cells (3.9%) and 307 registers, of
which the overload list with its pending register and count takes 255.

The bench with the rule passes all twelve runs, late_splice among them, and
prints the drops of every run::

  +test=late_splice  DROPS good 1 late 1 unlisted 0 (2 beats of good doorbells, OVERLOAD.DROPS 3, 3 records)
  +test=stall        DROPS good 0 late 0 unlisted 0 (0 beats of good doorbells, OVERLOAD.DROPS 0, 0 records)

The stall run of design review R11 asserts that no good doorbell is dropped.
On the flag-only RTL late_splice fails with ``DROPS good 7 late 1 unlisted
6``, each of the six named as a good doorbell dropped on a line that no
overload flush can have listed.

Submission level
================

In r12 the worst functional setup path at SS ran from sq_ready to
``u_sb.u_read.sq_level[7]`` (+8.2 ps at sign-off, +6.6 ps in the flow's
report) through ten cells after the port and hold buffers. The RTL selected
between the level and the level less one with the pop, but synthesis had
folded both into one subtractor whose carry-in is the pop, so sq_ready
rippled through the carry chain. The level less one now comes from a
subtractor of its own against the incremented read pointer, and sq_ready
only selects between the two.

The trial layout of the overload-rule netlist then read +6.2 ps of
functional setup at SS from sq_ready to ``u_sb.u_read.stage_valid[2]``, with
three hold buffers on the sq_ready trunk (88 ps at SS, from the shift-mode
hold of the port) and seven cells after it. The stage count subtracted the
pop before its comparisons. The entries held without a pop are now counted
from registers alone, and a pop shifts that pattern down by one, so sq_ready
again only selects. The assertion a_stage_fill keeps the count at three or
fewer, where the shift equals the old subtraction. The bench passes all
twelve runs on the change.

Trial layouts
=============

Four trial layouts were built from the working netlists in build folders of
their own. The first, with scan inputs launched on all three functional
clocks, read -160.8 ps of setup and -20.5 ps of hold on apb_clk: scan_in[11]
reached an apb_clk chain head from qe_clk, a pair of clocks without a
crossing bound. Commit 0ca07c7 launches the scan inputs on core_clk alone.
The second showed shift hold at FF of +0.3 ps after an ECO that aimed at
5 ps, since the nets it routed again gave back up to 4 ps, and the ECO now
aims at 10 ps (+5.4 ps on the next try). The third read the +6.2 ps of the
stage count above, and the fourth +37.7 ps on core_clk and +37.8 ps on
qe_clk at SS in the flow's own timing. A sign-off IR run on the third
(``--only ir``) read 2.36% on VDD with the tables' sparser straps of r13,
within the 3% limit.

Models and layout
=================

When this RTL was made, the protocol models still carried the candidate
rule of their section 7; commit 27b82a3 brought both to the overload list
(Protocol model checks, section 7). The figures of the signed-off layout of
this RTL are in run record r16.
