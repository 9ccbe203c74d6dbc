========================================================
r45 Sign-off of the repaired releases, whole and release
========================================================

Releases 1.1 and 1.3 with the core reset repair were signed off from one
clean checkout of commit a8bf92f, whose design, flow and configuration files
are those of d5ba4a4 (r42 to r44), with the flow at four threads and nothing
else running beside the whole runs. The release run of release 1.3 (r45b)
ran later on the same build, from a clean checkout of a later commit that
changes none of the files it reads but runs/signoff.csv. The runs are given
in the following table.

=====  ====================================================  ==========  ==========================
Run    Command                                               Time        Verdict
=====  ====================================================  ==========  ==========================
r45    ``make signoff SIGNOFF_FLAGS=--record``               170 min     SIGNOFF PASS for both
                                                                         configurations; every
                                                                         project check passed
r45a   ``signoff run signoff/mpd_eco.toml --release``, on    75 min      SIGNOFF PASS, 32 checks
       the build of r45
r45b   ``signoff run signoff/mpd_lp.toml --release``, on     94 min      SIGNOFF PASS, 32 checks
       the build of r45, from a clean checkout of 2226628
r45c   ``signoff run CONFIG --only mutants --seed 2``, on    9 and 11    PARTIAL, the check passed
       the build of r45, for both configurations             min         on both
=====  ====================================================  ==========  ==========================

r45
===

The target removed every build folder, rebuilt release 1.0 and laid out
releases 1.1 and 1.3 side by side in 16 minutes. The final DEFs equal those
of r41 and r42: release 1.0 6fb1523c, release 1.1 9ebbd7c2 and release 1.3
8eaaf2d0. The whole run of each configuration followed, one at a time, each
with the project's own checks after it::

  signoff 1.6d: mpd_eco (block, asap7)                 64 min
  PASS  exceptions   3 of 3 items passed, 3340 s
  PASS  clocks       16 of 16 items passed, 3342 s
  PASS  constrained  19 of 19 items passed, 3342 s
  PASS  sdc          23 of 23 items passed, 3346 s
  PASS  faults       10 of 10 items passed, 429 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpd_eco: 31 passed; not applicable: antenna, levels, record

  signoff 1.6d: mpd_lp (block, asap7)                  82 min
  PASS  exceptions   3 of 3 items passed, 4560 s
  PASS  constrained  19 of 19 items passed, 4562 s
  PASS  clocks       16 of 16 items passed, 4562 s
  PASS  sdc          23 of 23 items passed, 4563 s
  PASS  faults       13 of 13 items passed, 405 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpd_lp: 31 passed; not applicable: antenna, levels, record

Every other check of both runs passed as well (lock, rebuilt, size,
structure, placement, bench, grid, crossings, design, equiv, coverage,
frozen, electrical, parasitics, corners, slack, macros, lvs, rtl, gatesim,
mutants, power, drc, routing, ir, goals); antenna and levels had nothing to
judge. The project checks after each run all passed: clock report (hold
buffers 4.38% and 4.90%, SLVT 0.21% and 3.82%), floorplan check, flow gate,
equivalence EQUIVALENT, reset check on the RTL and the netlist, hand-off
check, and scan shift with 0 mismatches on all 16 chains of each release.
The target ended with exit 0.

The figures equal those of r43 and r44. Release 1.1: setup +54.3 ps, hold
+1.568 ps (shift FF), power 196.04 mW, 82,807 synthesized cells, 828,661 µm
of wire. Release 1.3: setup +36.7 ps, hold +0.262 ps (shift TT), power
143.25 mW, 82,442 synthesized cells, 798,392 µm of wire. The record check
wrote both releases' rows of runs/signoff.csv; release 1.3's are unchanged,
and release 1.1's exception and constraint audit rows now come from a whole
run of the fresh layout: excepted_endpoints 269 (267 on the ECO layout) and
timed_endpoints 80,064 (80,040), with exceptions 17 and max_delays_ns 6.752
unchanged.

r45a
====

The release run of release 1.1 on the build of r45 applied the release
bars, planted the release faults and compared the recorded figures::

  PASS  faults       11 of 11 items passed, 506 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_eco: 32 passed; not applicable: antenna, levels

Every other check passed as in r45. The bench caught all 11 faults, the
release fault among them, and the 22 figures of runs/signoff.csv that r45
wrote matched.

r45b
====

The release run of release 1.3 ran alone on the build of r45, from a clean
checkout of commit 2226628, whose design, flow, configuration and hand-off
files are those of a8bf92f and whose runs/signoff.csv holds the rows that
r45 wrote. It applied the release bars, planted every fault of the
configuration and compared the recorded figures::

  PASS  rebuilt      4 of 4 items passed, 9 s
  PASS  slack        36 of 36 items passed, 941 s
  PASS  exceptions   3 of 3 items passed, 4846 s
  PASS  clocks       16 of 16 items passed, 4848 s
  PASS  constrained  19 of 19 items passed, 4849 s
  PASS  sdc          23 of 23 items passed, 4851 s
  PASS  faults       26 of 26 items passed, 800 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_lp: 32 passed; not applicable: antenna, levels

Every other check passed as in r45. The bench caught all 26 faults of
signoff/mpd_lp.toml, the release 1.3 faults of the repair among them
(lp_stale_core_request, lp_ready_outside_access, lp_ack_data_cleared and
lp_no_core_reset_notice), and the 22 figures of runs/signoff.csv matched:
setup +36.7 ps, hold +0.262 ps, 143.25 mW, 82,442 synthesized cells,
timed_endpoints 80,136 and excepted_endpoints 269. The faults check noted
that its copies of the project leave out 185 built files of over 1 MB.

r45c
====

The second draw of mutants ran on the repaired RTL while the clock and
constraint audits of each whole run were under way, with four cores::

  mpd_eco --seed 2   29 of 30 (96.7%), control logic 20 of 20; survivor 16
  mpd_lp  --seed 2   28 of 30 (93.3%), control logic 20 of 20; survivors 15 and 19

The bars are 26 of 30 and 14 of 20. The survivors are those of the second
draw in r36 with the same bench: the lane rotation bit
(u_front.u_ingress.u_rotate.by_two[493] inverted) in both releases, and on
release 1.3 the SB macro 0 write enable stuck at 1 behind its clock gate,
which no port sequence reaches (run record r36).

Continuous integration
======================

After r45b was recorded, a fresh clone of commit e704e11 ran ``.ci/run``
with an empty HOME, alone on the machine, and passed its 44 steps in 38
minutes (``44 passed, 0 failed``).
