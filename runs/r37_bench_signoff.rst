==================================================
r37 and r38 Sign-off of the current releases
==================================================

Both current releases were signed off again on commit 422a9b4, whose code
differs from their earlier sign-offs only in the bench, the project faults
and the scripts of a2f7cf9 that change no layout. The runs are given in the
following table. All ran from one clean checkout of 422a9b4 in the project's
work folder, with the flow at eight threads.

=====  ===============================================  ==========  =========================
Run    Command                                          Time        Verdict
=====  ===============================================  ==========  =========================
r37    ``make signoff SIGNOFF_FLAGS=--record``          98 min      SIGNOFF PASS on
                                                                    ``mpd_eco`` and
                                                                    ``mpd_lp``, 31 checks
                                                                    each; every project
                                                                    check passed (exit 0)
r38    ``signoff run signoff/mpd_eco.toml --release``   42 min      SIGNOFF PASS, 32 checks,
                                                                    7 faults, 22 figures
                                                                    matched
r38    ``signoff run signoff/mpd_lp.toml --release``    44 min      SIGNOFF PASS, 32 checks,
                                                                    23 faults, 22 figures
                                                                    matched
=====  ===============================================  ==========  =========================

Sign-off run
============

The verdict lines of r37::

  PASS  bench        18 of 18 items passed, 122 s
  PASS  gatesim      24 of 24 items passed, 729 s
  PASS  coverage     3 of 3 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 872 s
  PASS  faults       7 of 7 items passed, 169 s
  SIGNOFF PASS mpd_eco: 31 passed; not applicable: antenna, levels, record

  PASS  bench        18 of 18 items passed, 126 s
  PASS  gatesim      24 of 24 items passed, 794 s
  PASS  coverage     3 of 3 items passed, 404 s
  PASS  mutants      2 of 2 items passed, 991 s
  PASS  faults       10 of 10 items passed, 217 s
  SIGNOFF PASS mpd_lp: 31 passed; not applicable: antenna, levels, record

Every bench run, with its chained steps, passed on both releases' RTL and on
their synthesized and final netlists from three random starts and from all
ones. The record check wrote the 20 figures of each configuration to
runs/signoff.csv, which came out equal to the rows of r19 and r33 line for
line, so the file is unchanged. The project checks after each run (clock
report, floorplan check, flow gate, equivalence EQUIVALENT, reset check,
hand-off check, scan shift with 0 mismatches on 16 chains) passed on both
databases.

The mutant check gave 29 of 30 and 19 of 20 on release 1.1 (survivors 0 and
106) and 28 of 30 and 19 of 20 on release 1.3 (survivors 0, 18 and 106),
the survivors of r35. Coverage was 97.52% of lines and 98.09% of branches on
both.

The figures are given in the following table. They equal those of r19 and
r33, as the final DEFs do.

==============================  ====================  ====================
Figure                          Release 1.1           Release 1.3
==============================  ====================  ====================
Power on the workload at TT     195.64 mW             143.13 mW
Setup, worst (func, SS)         +29.2 ps              +39.6 ps
Hold, worst (FF)                +8.6 ps (shift)       +9.5 ps
Static IR drop VDD, VSS         2.36%, 1.58%          1.66%, 1.10%
Worst slew at SS                239.8 ps              232.8 ps
Insertion core_clk, qe_clk, SS  352.2, 276.7 ps       347.7, 287.0 ps
Skew core, qe, apb at SS        6.0, 2.3, 0.6 ps      7.8, 4.6, 0.8 ps
Hold buffers                    4.55%                 4.74%
SLVT share                      0.17%                 0.68%
Synthesized cells               84,037                79,604
Wire length                     787,734 µm            801,863 µm
Latency, throughput             10.702 ns, 1000       10.115 ns, 1000
==============================  ====================  ====================

The new faults failed the bench at the checks written for them. The first
failing lines of release 1.3's faults in r37 were these (release 1.1's are
the same steps)::

  lp_zero_length_restart:    BENCH ERROR at 35670.3 ns: zero-length writes,
                             first gap that misses: second half 65 cycles
                             after the first delivered, expected dropped as
                             DISCARD
  lp_zero_length_flush_wait: BENCH ERROR at 35670.3 ns: zero-length writes,
                             first gap that misses: second half 65 cycles
                             after the first delivered, expected dropped as
                             DISCARD
  lp_zero_length_flag:       MODEL MISMATCH at 49745.3 ns: OVERLOAD.ACTIVE
                             is 1 while no overload flush can have found the
                             overload list full
  lp_zero_length_discard:    MODEL MISMATCH at 37910.3 ns: unexpected discard
                             record: reason 14 tag 00823
  lp_zero_length_token:      BENCH ERROR at 41090.3 ns: page write: log
                             empty, expected a record with reason 15
  lp_overload_page_compare:  BENCH ERROR at 64785.3 ns: OVERLOAD.LISTED 2
                             ACTIVE 0 DROPS 0 after a write of page 46f,
                             expected 5, 0 and 0

The faults check's summary text names the last step line that the run
printed before a failure, which for every fault of the chained run was an
earlier step; the lines above are from the runs' logs.

Final DEFs
==========

The final DEF digests (sha256 of the whole file) of the r37 build and of
release 1.2, rebuilt by ``make fast-final`` in the same checkout, are these::

  release 1.0   6fb1523c59bcd5389b1c7760830bd4ecdce3dd2325897a4b3894be94eba4f8b4   as r16
  release 1.1   36362c3ae622dcfcf9ff114038879ab74b8009420a61787ffced4e93fbe02661   as r19
  release 1.2   5907d73b0f271367d6671b39f1ac286fac22cdf9efe3111e19483f5dac45075f   as r28
  release 1.3   b3f1c2d2227f90274a844c5753cf4d458bdd53bc531658a15136232b9d1f789e   as r33

Scripts of a2f7cf9
==================

The shift balance of flow/eco.tcl changed its first comment and the name of
its dictionary (shift_apart) only, and the digests above show that the
layouts did not move. scripts/gate_enables.tcl keeps the flat pin query
alone, since on the flat netlist the hierarchical and the flat query found
the same 36 enable pins. ``make lp-gate-enables`` on release 1.3's database
still reports all six groups (``gates 36`` in each session), and ``make
lp-gate-enables-bad``, which asks for the pin name ENB, stops the script::

  Error: gate_enables.tcl, 59 no clock gate of PT (*u_pt_ram_*.u_clock_gate.u_gate/ENB)
  gate-enables rejects a pin name that no gate has

Both ran with the files of a2f7cf9 on the release 1.3 database built
from the same files. CI's release 1.3 lane now runs the bad case.

Release runs
============

The release runs judged each configuration's release bars on the build of
r37. Their verdict lines::

  PASS  clocks       16 of 16 items passed, 2212 s
  PASS  faults       7 of 7 items passed, 155 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_eco: 32 passed; not applicable: antenna, levels

  PASS  clocks       16 of 16 items passed, 2150 s
  PASS  faults       23 of 23 items passed, 342 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_lp: 32 passed; not applicable: antenna, levels

Release 1.1 planted its 7 faults: the zero-length fault of release 1.1 and
the six new ones. Release 1.3 planted 23: the 15 of release 1.0, the
zero-length fault of release 1.1, the write gate fault of release 1.3 and
the six new ones. Every fault was caught. The 22 recorded figures of each
configuration matched.

CI
==

A fresh clone of commit 58bfe5c, whose code is that of 422a9b4, ran
``.ci/run`` with an empty HOME: 38 steps passed and none failed in 22.6
minutes, among them the function checks of releases 1.1, 1.2 and 1.3 with
the new bench (lock, design, bench, coverage, mutants), the three layouts
and their project checks, and lp-gate-enables-bad. Its mutant runs named
survivor 0 on release 1.1 and survivors 0, 18 and 106 on release 1.3.

Not run
=======

The whole sign-off of the superseded releases 1.0 and 1.2 was not run. Their
benches passed sign-off's design and bench checks on 422a9b4 (release 1.0
with the bench of tb/, release 1.2 with the bench of the current releases
at 869 ps).
