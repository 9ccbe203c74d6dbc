================================================
r26 Release 1.2 whole sign-off, clean checkout
================================================

``make signoff-1.2 SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran in a fresh
clone of commit 1fec15a with its own empty build folder. It synthesized and
laid out release 1.0 and release 1.2 side by side to GDS, built the hand-off
views of release 1.2, ran the whole sign-off of ``signoff/mpd_fast.toml``
with ``--record`` and then every project check on release 1.2's database.
The build took 6 minutes, the sign-off command about 42 and the project
checks 2, about 50 minutes in all.

A first start in a clone outside the project's work folder was stopped
after its first checks: there, sign-off's lock check found no locked limits
at the path that it reads, outside the repository, and gave N/A instead of
comparing. The run was started again from a clone beside the working copy,
where the lock check compared and passed; the eight checks that the first
start had finished (rebuilt, size, placement, structure, bench, equiv,
design, coverage) passed in both.

Sign-off
========

The verdict is **SIGNOFF PASS** with 31 checks passed and none failed.
Antenna (the kit has no antenna rules) and levels (no macro is a hardened
block) had nothing to judge, and record, as in every ``--record`` run,
wrote the 20 figures of mpd_fast into runs/signoff.csv instead of comparing
them::

  PASS  rebuilt      4 of 4     PASS  lock         3 of 3
  PASS  size         2 of 2     PASS  placement    4 of 4
  PASS  structure    7 of 7     PASS  bench       18 of 18
  PASS  equiv        6 of 6     PASS  design      14 of 14
  PASS  coverage     3 of 3     PASS  parasitics   3 of 3
  PASS  grid         7 of 7     PASS  electrical  13 of 13
  PASS  frozen       3 of 3     PASS  slack       36 of 36
  PASS  corners     11 of 11    PASS  crossings   17 of 17
  PASS  lvs          7 of 7     PASS  mutants      2 of 2
  PASS  rtl          7 of 7     PASS  gatesim     24 of 24
  PASS  macros      19 of 19    PASS  power        6 of 6
  PASS  drc          3 of 3     PASS  routing      6 of 6
  PASS  ir           2 of 2     PASS  exceptions   3 of 3
  PASS  constrained 19 of 19    PASS  clocks      16 of 16
  PASS  sdc         23 of 23    PASS  goals        2 of 2
  PASS  faults       3 of 3
  N/A   antenna, levels
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpd_fast: 31 passed; not applicable: antenna, levels, record

The worst paths::

  setup/func/SS   0.056943 ns (at least 0),
    u_core.u_merge.valid[7]$_DFF_P_/QN to u_core.u_merge.ctx_free[4]$_DFF_P_/D
  hold/shift/SS   0.002893 ns (at least 0),
    apb_paddr[4] to u_ctrl.u_apb.req_addr[4]$_DFF_P_/D

The rebuilt layout gives r24's figures: the same slack in every mode and
corner (setup +56.9, +161.9 and +206.2 ps in func at SS, TT and FF; hold
+27.9, +15.8 and +8.5 ps in func and +2.9, +6.3 and +7.4 ps in shift), the
same worst slew (242.1 ps at rebuffer2399/A, SS), 825,389 µm of wire and
14,223.8 µm² of standard cells. rebuilt found the committed views of
handoff/1.2 (LEF and the three Liberty views) equal to the build's, and
frozen found no change in pins, pin order and outline against the rebuilt
release 1.0 layout.

Other figures of the run: static IR drop 2.586% on VDD (18.1 mV at
u_it_ram_0) and 1.721% on VSS (12.0 mV at u_ra_ram_6); 0 DRC markers in the
judged rules on the 74 of 368 windows that the deck drew, and 0 shorts and
0 opens of 97,076 nets in LVS; 1000 beats per kcycle and 10.115 ns of bench
latency; 79,550 synthesized cells. Power on the workload at TT is 210.7 mW,
of which the macros take 158.4 mW; sign-off's own split gives internal
149.3 mW, switching 16.8 mW and leakage 2.71 mW, and the leakage part is the
figure that runs/release_1_1_vs_1_2.rst quotes. The power check notes that
the activity comes from a run without cell delays, so glitch power is left
out, and that the macros' power is what their Liberty views and the limits
state, so power and IR drop are estimates.

The three project faults that the run drew were caught by the bench:
flush_without_entry (test=flush), no_overload_rule (test=late_splice) and
eco_zero_length_malformed (test=drops,zero_length). The other 13 are planted
only by a release run (r27). The mutant check lists survivors 0 and 106, as
for release 1.1 (README, open items).

Project checks
==============

Every project check of ``make fast-checks`` passed on release 1.2's routed
database:

==================  =========================================================
Check               Result
==================  =========================================================
clock report        insertion 359.7 ps (core_clk) and 276.6 ps (qe_clk) at
                    SS, 219.4 and 163.9 ps at FF; skew 7.1 / 2.6 / 0.8 ps at
                    SS and 11.0 / 3.3 / 0.9 ps at FF; offsets -99.4 to
                    -104.4 ps at SS against -100 and -50.8 to -58.0 ps at FF
                    against -57; port registers within 5.0 ps of their mean;
                    hold buffers 6,496 cells, 539.1 µm², 3.79%; SLVT 644 of
                    94,819 cells, 0.68%
floorplan check     all passed on the floorplan and the placed DEF; start
                    utilization 66.04%, core 220.320 × 146.880 µm
flow gate           16 items passed; the flow's own worst setup +44.8 ps on
                    core_clk at SS, hold +8.7 ps on core_clk at FF, 0
                    unrouted nets and 0 router violations
equivalence         EQUIVALENT, RTL with the ECO patch against the routed
                    netlist, with scan_en and test_mode at 0
reset check         XCHECK PASS on the RTL and on the synthesized netlist: 17
                    doorbells sent, 16 delivered, 0 unknown samples
hand-off check      every item passed: views against flat timing within
                    0.7 ps for each port group at SS, TT and FF; the reset
                    inputs' setup bound, which the Liberty views cannot
                    carry, is listed and not compared (README, open items)
scan shift          SCAN PASS, 16 chains, 18,618 flops, 0 mismatches
==================  =========================================================

Release 1.0 beside it
=====================

The release 1.0 layout that the same target rebuilt, whose pins the frozen
check compares, has the final DEF digest (sha256 of the whole file, which
holds no date or version stamp)::

  6fb1523c59bcd5389b1c7760830bd4ecdce3dd2325897a4b3894be94eba4f8b4

The release 1.1 ECO is not part of this target; its rebuild is recorded in
r27.

Not run
=======

The whole sign-off of release 1.0 and of release 1.1 was not repeated on
this commit.
