==============================================
r19 Release 1.1 sign-off, clean checkout
==============================================

A fresh clone of commit af1525c, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8``: synthesis and the release
1.0 layout to GDS, the release 1.1 ECO on that routed database, the hand-off
views of release 1.1, the whole sign-off run of signoff/mpd_eco.toml and
then every project check on the ECO's database. The target took 102 minutes,
76 of them in the sign-off command.

The rebuilt release 1.0 DEF equals that of r16 apart from the tools' stamp
lines, and the ECO's cone report, ECO report and final DEF equal those of
trial 4 of r18.

Sign-off
========

The sign-off command gave SIGNOFF PASS with 31 checks passed and none
failed; antenna and levels had nothing to judge, and record wrote the 20
figures of mpd_eco into runs/signoff.csv::

  PASS  lock         1 of 1 items passed, 3 s
  PASS  rebuilt      4 of 4 items passed, 8 s
  PASS  frozen       6 of 6 items passed, 765 s
  PASS  slack        36 of 36 items passed, 737 s
  PASS  mutants      2 of 2 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 1652 s
  PASS  ir           2 of 2 items passed, 1845 s
  PASS  sdc          23 of 23 items passed, 4590 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 227 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpd_eco: 31 passed; not applicable: antenna, levels, record

The frozen check and the goals judged the ECO against the rebuilt release
1.0 database (start build/flow/final.def), with the 27 swept cells as the
only start cells that may be missing. Its figures are given in the following
table, with the bounds of r18.

==================  ==========  ======
Figure              r19         Bound
==================  ==========  ======
cells_added         51          419
cells_removed       27          -
cells_resized       1           -
cells_moved         0           0
nets_rerouted       282         952
pins, pin order     0 changes   -
outline             0 changes   -
placement           0 changes   -
clock tree          0 changes   -
==================  ==========  ======

The patch adds no register: the 13 changed registers keep their flops, so
the clock tree, the scan chains and the crossings are those of release 1.0.
equiv proved the final netlist equal to the synthesized patched RTL and rtl
compared it with the patched RTL. The synthesized patched RTL, which equiv
takes as its reference, has 84,037 cells (synth_cells); the layout holds the
cells of release 1.0 with the 51 added and 27 removed.

The sign-off folder of this run was emptied by the release run r20, which
read the same build. The figures by mode and corner are therefore those of
r20's report (run record r20); the summary figures of this run, setup +29.2
ps and hold +8.6 ps in the worst mode and corner, and 195.64 mW, are the
same in both.

Bench
=====

The bench of release 1.1 has the twelve runs of release 1.0. The run
``+test=drops +zero_length`` settles the drop steps of release 1.0 with every
end-of-run check, resets the block and then runs the zero-length steps. One
step of release 1.0 changed: in the random header step of +test=drops
("random headers, none of them passing"), mutation kind 4 sets First DW BE
to 0, which for a header of Length 1 and Last DW BE 0 makes a zero-length
write. Such a header is now widened to two DWs with Last DW BE 1111b, so
that it stays MALFORMED. Mutation kind 11 (First DW BE equal to Last DW BE)
is unchanged; where it makes a zero-length write, the reference model now
expects the 1.1 outcome. The mutant check listed survivors 0 and 106, the
same two terms as in release 1.0.

Project checks
==============

Every project check passed on the ECO's database (``make eco-checks``)::

  PASS insertion core_clk  352.2 ps at ss (limit 380)
  PASS skew core_clk    6.0 ps at ss (limit 60)
  PASS hold buffers 8126, 659.9 um2, 4.55 % of 14498.5 um2 of standard cells (limit 7 %)
  PASS start utilization 66.67 % (target 66 % within 1 points)
  PASS flow_unconstrained 0 endpoints, 27 unread inputs on the allow-list
  PASS flow_setup_core_clk 11.8 ps at ss, TNS 0.0 ps, 0 failing endpoints, extracted wires
  PASS flow_hold_core_clk 10.0 ps at ff, TNS 0.0 ps, 0 failing endpoints, extracted wires
  Verdict: EQUIVALENT (exit 0)
  XCHECK PASS
  SCAN PASS

The clock report equals that of r16, since the tree is unchanged. The
hand-off check read the release 1.1 abstract and models into an empty top
and agreed with the flat block within 0.6 ps on every port, the bound on the
reset pins aside, which stays a listed miss of the views. Against the views
of release 1.0 the worst slack of a port group moved by 1.0 ps at most
(tlp_ready).

Not checked
===========

The whole sign-off of release 1.0 (``make signoff-1.0``) was not run again
on this commit. Its layout was rebuilt and compared with r16's, and CI ran
its lock, design and bench checks. A CI rehearsal of af1525c in a fresh
clone with HOME unset passed 18 steps of 18 in 33 minutes, beside this run.
