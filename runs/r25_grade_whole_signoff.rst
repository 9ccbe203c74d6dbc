================================================
r25 Release 1.2, whole sign-off on the r24 build
================================================

``signoff run signoff/mpd_fast.toml`` ran every check on the build of r24
(the files of commit 1fba7f9, built in place, not a clean checkout), without
``--record``. It took 47 minutes beside the CI rehearsal below.

Sign-off
========

Every check passed but record, which failed because runs/signoff.csv holds
no row of mpd_fast yet, since only a ``--record`` run writes one. The
verdict is therefore SIGNOFF FAIL, and release 1.2 is not signed off::

  PASS  lock         3 of 3     PASS  frozen       3 of 3
  PASS  rebuilt      4 of 4     PASS  parasitics   3 of 3
  PASS  size         2 of 2     PASS  electrical  13 of 13
  PASS  structure    7 of 7     PASS  corners     11 of 11
  PASS  placement    4 of 4     PASS  slack       36 of 36
  PASS  bench       18 of 18    PASS  lvs          7 of 7
  PASS  grid         7 of 7     PASS  rtl          7 of 7
  PASS  design      14 of 14    PASS  gatesim     24 of 24
  PASS  crossings   17 of 17    PASS  macros      19 of 19
  PASS  equiv        6 of 6     PASS  power        6 of 6
  PASS  coverage     3 of 3     PASS  drc          3 of 3
  PASS  mutants      2 of 2     PASS  ir           2 of 2
  PASS  routing      6 of 6     PASS  exceptions   3 of 3
  PASS  constrained 19 of 19    PASS  clocks      16 of 16
  PASS  sdc         23 of 23    PASS  goals        2 of 2
  PASS  faults       3 of 3
  N/A   antenna, levels
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for mpd_fast: run once with --record, and commit it
  SIGNOFF FAIL mpd_fast (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Figures of the run: setup +56.9 ps and hold +2.9 ps in the worst mode and
corner (the same as r24's slack check), power 210.7 mW on the workload at TT
(195.64 mW for release 1.1 in r19), static IR drop 2.59% on VDD (at
u_it_ram_0) and 1.72% on VSS, 79,550 synthesized cells, 14,224 µm² of cell
area, 825,390 µm of wire, 1000 beats per kcycle and 10.115 ns of bench
latency. The frozen check found no change in pins, pin order and outline,
rebuilt found the committed views of handoff/1.2 equal to the build's, and
the three project faults that this run drew were caught. The deck's
3 of 3 DRC items passed on 74 of 368 windows, as the run draws them.

The mutant check lists survivor 0, the same as release 1.1's (README, open
items).

CI rehearsal
============

A fresh clone of 1fba7f9, with HOME unset, ran ``.ci/run``: 27 steps passed
and none failed in 24.5 minutes, with release 1.0, the release 1.1 ECO and
release 1.2 side by side.

Not run
=======

``make signoff-1.2 SIGNOFF_FLAGS=--record`` on a clean checkout, and the
release run ``signoff run signoff/mpd_fast.toml --release``, which also
plants all of the configuration's project faults, were not run: a
``--record`` run takes about as long as this one, and the session's time did
not leave room for it.
