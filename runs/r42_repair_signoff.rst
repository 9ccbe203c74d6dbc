====================================================
r42 to r44 Sign-off of the repaired releases
====================================================

Releases 1.1 and 1.3 with the core reset repair were signed off from one
clean checkout of commit d5ba4a4 in the project's work folder, with the flow
at four threads. The runs are given in the following table.

=====  ===================================================  ==========  ===========================
Run    Command                                              Time        Verdict
=====  ===================================================  ==========  ===========================
r42    ``make signoff SIGNOFF_FLAGS=--record``              99 min      no verdict: the run of
                                                                        ``mpd_eco`` was killed
                                                                        after 30 checks had
                                                                        passed, and the target
                                                                        was stopped as its run
                                                                        of ``mpd_lp`` began
r43    ``signoff run signoff/mpd_lp.toml --record``, on     99 min      SIGNOFF PASS, 31 checks;
       the build of r42                                                 project checks all
                                                                        passed
r44    ``signoff run signoff/mpd_eco.toml --only ...        19 to 28    PARTIAL, every check
       --record``, three runs on the build of r42           min each    passed
=====  ===================================================  ==========  ===========================

r42
===

The target rebuilt release 1.0 and laid out releases 1.1 and 1.3 side by
side. The three final DEFs equal those of r41 (6fb1523c, 9ebbd7c2 and
8eaaf2d0), so the layouts repeat exactly at four threads. The whole run of
``mpd_eco`` passed these checks before it ended::

  PASS  lock         1 of 1 items passed, 4 s
  PASS  rebuilt      4 of 4 items passed, 7 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 113 s
  PASS  placement    4 of 4 items passed, 116 s
  PASS  structure    7 of 7 items passed, 130 s
  PASS  bench        18 of 18 items passed, 181 s
  PASS  design       14 of 14 items passed, 308 s
  PASS  equiv        6 of 6 items passed, 348 s
  PASS  grid         7 of 7 items passed, 391 s
  PASS  crossings    18 of 18 items passed, 415 s
  PASS  coverage     3 of 3 items passed, 513 s
  PASS  frozen       3 of 3 items passed, 609 s
  PASS  macros       19 of 19 items passed, 664 s
  PASS  mutants      2 of 2 items passed, 699 s
  PASS  lvs          7 of 7 items passed, 802 s
  PASS  electrical   13 of 13 items passed, 864 s
  PASS  parasitics   3 of 3 items passed, 870 s
  PASS  corners      11 of 11 items passed, 877 s
  PASS  slack        36 of 36 items passed, 877 s
  PASS  rtl          7 of 7 items passed, 975 s
  PASS  gatesim      24 of 24 items passed, 1340 s
  PASS  drc          3 of 3 items passed, 1418 s
  PASS  routing      6 of 6 items passed, 1552 s
  PASS  power        6 of 6 items passed, 1586 s
  PASS  ir           2 of 2 items passed, 1841 s
  PASS  exceptions   3 of 3 items passed, 4351 s
  PASS  clocks       16 of 16 items passed, 4353 s
  PASS  constrained  19 of 19 items passed, 4354 s
  PASS  sdc          23 of 23 items passed, 4356 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s

It was then killed by the kernel's out-of-memory handler, which took its
main process (10.5 GB resident) when the machine's 47 GB were full::

  Out of memory: Killed process 8156 (python3) total-vm:14132544kB, anon-rss:10471328kB, file-rss:336kB, shmem-rss:0kB, UID:0 pgtables:21696kB oom_score_adj:0

The cause was a release run of ``mpd_eco`` started beside it on the same
build to save time, whose first checks took about 32 GB while the whole run
held about 16 GB in its clock and constraint audits. The faults and record
checks of the whole run did not run, and runs/signoff.csv was not written.
The target went on, as it is written to, with the project checks on release
1.1's database, which all passed (clock report, floorplan check, flow
gate, equivalence EQUIVALENT, reset check, hand-off check, scan shift with
0 mismatches on 16 chains). It was stopped when its run of ``mpd_lp``
began, so that CI could run first, and the two configurations were then run
one at a time on the same build (r43, r44). The release run was stopped as
well and has not run again.

r43
===

The whole run of ``mpd_lp`` alone on the build of r42 gave::

  PASS  faults       13 of 13 items passed, 600 s
  SIGNOFF PASS mpd_lp: 31 passed; not applicable: antenna, levels, record

Its record check wrote release 1.3's rows of runs/signoff.csv. ``make
lp-checks`` on the same build passed every project check. The figures:
setup +36.7 ps (func SS), hold +0.3 ps (shift TT; +0.5 ps at FF), power
143.25 mW with 2.75 mW leakage, static drop 1.66% VDD and 1.10% VSS, worst
slew 234.0 ps, wire length 798,392 µm.

r44
===

Release 1.1's checks that the killed run had not reached, and the figures
that its record check had not written, were run in three partial runs on
the same build, each with ``--record``, so that each wrote its own checks'
figures to runs/signoff.csv::

  r44a --only bench,size,placement,power,ir
  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 72 s
  PASS  bench        18 of 18 items passed, 127 s
  PASS  power        6 of 6 items passed, 1146 s
  PASS  ir           2 of 2 items passed, 1662 s
  r44b --only slack,electrical
  PASS  electrical   13 of 13 items passed, 866 s
  PASS  slack        36 of 36 items passed, 871 s
  r44c --only routing,faults
  PASS  routing      6 of 6 items passed, 1088 s
  PASS  faults       10 of 10 items passed, 534 s

The figures: setup +54.3 ps (func SS), hold +1.6 ps (shift FF; +7.8 ps in
func at FF), power 196.04 mW with 2.71 mW leakage, static drop 2.37% VDD and
1.58% VSS, worst slew 289.5 ps at the scan_en tree. The rows of the
exceptions and constraint audits (exceptions, excepted_endpoints,
max_delays_ns, timed_endpoints) stay those of the earlier release 1.1,
because only a whole run writes them, although the audits of r42 passed.

Not run
=======

- A single whole run of ``mpd_eco`` on this commit, and the release runs of
  both releases (``--release``), for lack of time after the loss of r42's
  run. The partial runs overlapped the tail of r43 and one another, which
  the machine's memory allowed once the first checks of r43 were past.
- The release faults of both releases (``release = true``), which only
  the release runs plant.

CI
==

A fresh clone of d5ba4a4 ran ``.ci/run`` with an empty HOME between r42
and r43: 44 passed, 0 failed, in 55.6 minutes, with the new release 1.1
lane (flow, floorplan check, early run, flow gate, equivalence, scan shift,
reset check, frozen check) and ``clock-report-eco-hold``.

The three frozen checks, about seven minutes each, then ran one after
another. Commit 60f7b23 runs them side by side, and a fresh clone of it
with an empty HOME, alone on the machine, passed the same 44 steps in 42.0
minutes.
