==============================================
r17 Release run
==============================================

``signoff run signoff/mpd.toml --release`` ran on commit 59f19d4 in the
checkout of r16, after a pull: its build is r16's, since the commits between
7decc1f and 59f19d4 touch no input of the layout (two late_splice steps, the
project faults, the record of r16, the as-built offsets of the skew schedule,
documents and pictures). A release run judges the release bars, plants every
project fault, the 13 release faults among them, and compares the main
figures with the record of r16.

The run took about 75 minutes and gave SIGNOFF PASS at the release bars with 31
checks passed and none failed; frozen, antenna and levels had nothing to
judge. All 15 project faults were caught, each by the run named in its
entry, and the 22 recorded figures matched the record of r16::

  PASS  rebuilt      4 of 4 items passed, 9 s
  PASS  mutants      2 of 2 items passed, 1487 s
  PASS  sdc          23 of 23 items passed, 4127 s
  PASS  faults       15 of 15 items passed, 276 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of r16 (setup +46.8 ps, hold +8.6 ps, IR 2.36% /
1.58%, power 195.6 mW), since it read the same build.

Survivor 95 and the bench of the release
========================================

The mutant check of this run listed survivors 0, 95 and 106. Mutant 95
inverts the interface compare of one overload-list entry, and the step of
commit 59a602e, which lists one line, fails only when the compares of all
entries are inverted. Commit 8ed05d5 fills all eight entries before its
table writes. On that commit the sign-off functions were run again in a
fresh checkout (``--only lock,design,bench,coverage,mutants,faults``, with
gatesim in a run of its own on r16's netlists)::

  PASS  bench        18 of 18 items passed, 72 s
  PASS  coverage     3 of 3 items passed, 73 s
  PASS  mutants      2 of 2 items passed, 289 s
        note: survivor 0 (all): rtl/mpd_ingress.sv:222: u_front.u_ingress.lookup stuck at 1 ...
        note: survivor 106 (control): rtl/mpd_lookup.sv:372: u_front.u_lookup.page_silent stuck at 0 ...
  PASS  faults       2 of 2 items passed, 129 s
  PASS  gatesim      24 of 24 items passed, 396 s

The release faults were not planted again on that bench, which only adds
steps to late_splice. The whole release run was not repeated on 8ed05d5.

Commit d3b79a5 then added a check of the frozen core to the floorplan
script. ``make gds`` on it, from an empty build folder, gave a final DEF and
netlist equal to those of r16 apart from the tools' stamp lines, and
``make handoff`` on that build gave views equal to the committed ones.
