==================================================
r41 Core reset repair of releases 1.1 and 1.3
==================================================

Faults
======

Three faults of the control RTL, present since release 1.0, were repaired in
eco/rtl.patch, so both current releases carry the repair.

- A TBL_CMD write cut by a short core reset was carried out after the reset
  on the cleared registers, so page entry 0 was overwritten. The core side
  left its reset state once the request synchronizer read low, while the
  request of the cut access was still in that synchronizer. The APB side saw
  the reset through a two-flop synchronizer of the reset level, which a reset
  shorter than an apb_clk period can pass unseen, and acted on it only in
  two of its four states.
- A read whose acknowledge was crossing when the core reset began ended
  OKAY with data 0, because the reset cleared the acknowledge's data and
  error flag behind it.
- a_ready_in_access stopped the simulation when apb_rst_n cut an access whose
  master dropped apb_psel with the pin, because the APB side completed the
  access in the edges before its synchronized reset acted.

Repair
======

The core side raises a reset notice at each reset and holds it until the APB
side echoes it. The APB side echoes the notice in the cycle in which it first
sees it and drops the request of the access in hand, ends every access that
meets the notice with apb_pslverr, and keeps a flag of a notice seen since the
last completion, so that an access waiting in APB_RESP or APB_ACK_LOW also
fails. The core side takes no request until the echo has returned and the
request is low. A notice raised while the echo of the last one is still high
waits for that echo to fall. The echo is cleared by the APB reset, which also
gives the loop a defined value at power-on. The acknowledge's data and error
flag are no longer cleared by the core reset. The APB side ends an access
whose master has left it (apb_psel low at the port register) without
apb_pready, and the assertion allows apb_pready in the cycle after a master
has left an access, never later.


The repaired outcome, with its bounds in apb_clk cycles, is given in the mpd
Interface Specification, sections 9, 11.1 and 12. The repair adds six
registers (the notice, its pending flag and the two flops of the echo's
synchronizer on the core side, the echo and the cut flag on the APB side),
and synthesis counts 18,624 registers against release 1.0's 18,618. Release
1.1 could therefore no longer be made by the cone ECO on the routed release
1.0 database, whose changed registers must all exist in that database. It is now synthesized and
laid out afresh with the flow of release 1.0 and release 1.0's pins (eco/
settings.tcl). The ECO scripts, eco/layout.tcl and eco/cone.py, stay in the
tree and last ran at commit ac535ed.

A first form of the APB change qualified apb_pready by apb_psel and
apb_penable straight from the pins, through a continuous assignment. The
team's simulator passed it, but under Verilator the assignment never left
its start value, because nothing in the design drove it but inputs that the
bench writes through its virtual interface, and every access hung::

  BENCH ERROR at 2077.8 ns: APB access to 008 never completed

The netlist that sign-off's mutant check writes held the same assignment and
failed its first bench run the same way. The design therefore keeps its
port registers in front of all logic: an access whose registered apb_psel
has fallen ends without apb_pready, which a master that leaves the access
can see at the first two edges after it leaves (Interface Specification,
section 9).

New steps
=========

The three steps behind ``+test=resets`` were written from the interface
specification and the reported inputs, without reading the RTL's control
files. On the old RTL (eco/rtl.patch of ac535ed with the new bench, the
simulator in four states, ``make bench BENCH_ONLY=+test=NAME``) each fails.
The first two lines of each::

  BENCH ERROR at 3895.3 ns: TBL_CMD write of interface entry 257, core reset -3 cycles from the setup cycle for 9: page entry 0 reads 0000000000000000, expected 00000000000034c7
  BENCH ERROR at 4405.3 ns: TBL_CMD write of interface entry 30, core reset -2 cycles from the setup cycle for 6: page entry 0 reads 0000000000000000, expected 00000000000034c7
  BENCH ERROR at 115.3 ns: ID read, core reset 16 cycles from the setup cycle for 5: completed without pslverr with data 00000000
  BENCH ERROR at 235.3 ns: ID read, core reset 16 cycles from the setup cycle for 6: completed without pslverr with data 00000000
  BENCH ERROR at 3777.8 ns: STATUS read, APB reset 3.00 ns into cycle 1 of the access for 7: apb_pready 1 outside an access phase (psel 0, penable 0, apb_rst_n 0)
  BENCH ERROR at 3912.8 ns: TBL_DATA_LO write, APB reset 3.00 ns into cycle 1 of the access for 5: apb_pready 1 outside an access phase (psel 0, penable 0, apb_rst_n 0)

Under Verilator the old RTL printed the same lines, and apb_reset_cut stopped
on ``Assertion failed in mpd_tb.dut.u_ctrl.u_apb.a_ready_in_access``. With
the error limit lifted, 50 of 110 ID reads ended OKAY with data 0, 10 of 22
WIN_HI reads did, and 3 cut WIN_HI writes were carried out after the reset.
On the repaired RTL the chained run passes in both simulators at 952 and 869
ps, and on release 1.3's copy.

The test_mode step, unchanged otherwise, failed on the repaired RTL with
``BENCH ERROR at 5272.2 ns: APB read of 000: pslverr 1``: in capture mode
every domain runs on scan_clk, and the step's first read came 6 apb_clk (3
scan_clk) cycles after power-on, inside the new bound of 10 cycles of the
APB side's clock. The step now waits 10 scan_clk cycles.

Faults
======

Four faults are planted in each of releases 1.1 and 1.3 (tests/faults/eco_*
and lp_*). Each fails the resets run on release 1.1's copy. The first lines::

  eco_stale_core_request: BENCH ERROR at 20180.3 ns: TBL_CMD write of interface entry 1, core reset -3 cycles from the setup cycle for 10: page entry 0 reads 0000000000000000, expected 00000000000034c7
  eco_ack_data_cleared: BENCH ERROR at 41590.3 ns: ID read, core reset 16 cycles from the setup cycle for 5: completed without pslverr with data 00000000
  eco_ready_outside_access: BENCH ERROR at 67062.8 ns: STATUS read, APB reset 3.00 ns into cycle 1 of the access for 7: apb_pready 1 outside an access phase (psel 0, penable 0, apb_rst_n 0)
  eco_no_core_reset_notice: BENCH ERROR at 2077.8 ns: APB access to 004 never completed

The fault no_core_reset_notice of release 1.0 no longer applies on top of
the repair, so releases 1.2, 1.3 and 1.4 plant their own copy of it.

Hold buffers of the ECO stage
=============================

scripts/clock_report.tcl counted only buffers named hold*, while the ECO
stage names its own eco_hold. ``make clock-report-eco-hold`` renames every
hold buffer of a database to eco_hold<N>, requires the same hold-buffer line
as on the database itself and a failure at a limit of 0 %. On release 1.0's
database the old script read the renamed copy as::

  PASS hold buffers 0, 0.0 um2, 0.00 % of 14496.1 um2 of standard cells (limit 7 %)

and the repaired one as::

  eco_hold_names: 8126 hold buffers renamed to eco_hold*
  PASS hold buffers 8126, 659.9 um2, 4.55 % of 14496.1 um2 of standard cells (limit 7 %)
  FAIL hold buffers 8126, 659.9 um2, 4.55 % of 14496.1 um2 of standard cells (limit 0 %)

No layout of the current releases has an eco_hold buffer.

Layouts
=======

Both releases were laid out with the working files that commit 80d5eeb took
in, at four threads. The flow's own figures and the project checks are given
in the following table, with those of the layouts of r37 before the repair.

==========================  ===============  ===============  ===============  ===============
Figure                      1.1, r37         1.1, r41         1.3, r37         1.3, r41
==========================  ===============  ===============  ===============  ===============
Setup core_clk, SS          +29.2 ps         +95.5 ps         +39.6 ps         +35.8 ps
Hold, worst clock, FF       +8.6 ps          +8.1 ps          +9.5 ps          +10.0 ps
Shift hold, SS and FF       -                +10.2, +5.3 ps   -                +13.4, +7.3 ps
Insertion core_clk, qe_clk  352.2, 276.7 ps  350.4, 277.4 ps  347.7, 287.0 ps  351.5, 284.5 ps
Hold buffers                4.55%            4.38%            4.74%            4.90%
SLVT share                  0.17%            0.21%            0.68%            3.82%
Start utilization           66.0%            66.62%           66.03%           66.63%
==========================  ===============  ===============  ===============  ===============

The r37 figures are sign-off's (slack) and the clock report's. The r41
figures are the flow's final report at SS and FF and the clock report. Every
project check passed on both databases (``make eco-checks``, ``make
lp-checks``): clock report with offsets within the tolerance, floorplan
check, flow gate, equivalence EQUIVALENT, reset check, hand-off check and
scan shift with 0 mismatches on 16 chains. Sign-off's lock, design, size,
structure, equiv, crossings (18 items), frozen and rtl checks passed on both
first layouts, and its design, bench, coverage and mutant checks on the
final sources: 29 of 30 and 19 of 20 mutants on release 1.1 (survivors 0 and
106) and 28 of 30 and 19 of 20 on release 1.3 (survivors 0, 18 and 106), as
in r37. The early run of release 1.1 passed its placement, sdc, constrained
and exceptions checks.

The flow gate failed once on release 1.1, because it read the structure
allow-list of release 1.0's configuration, which still named apb_penable
when a first form of the repair read it; it now reads the release's own.

Not run and weaknesses
======================

- The second draw of mutants (seed 2) was not run on the repaired RTL.
- A core reset that falls before the setup cycle is always held a core cycle
  past the setup edge in cut_table_write, so a request raised after such a
  reset, which may be carried out on the cleared registers, is not tested.
- The window in which an access must end with apb_pslverr is checked one
  core cycle short at its late end, and on the repaired RTL it is rarely
  entered: all 48 table writes ended with apb_pslverr and all 110 ID reads
  completed normally.
- The sweeps are not full products of reset lead and width, and the
  neighbours of a page entry in its macro word are checked only by the final
  read-back.
- The bounds of 6 and 10 apb_clk cycles in the specification are derived
  from the synchronizers with a metastable first flop, which simulation does
  not show; the bench checks them with zero-delay flops only.
