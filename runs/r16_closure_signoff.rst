==============================================
r16 Whole sign-off of the closed design
==============================================

A fresh clone of commit 7decc1f, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout to GDS, the
hand-off views, the whole sign-off run and then every project check. The
design carries the overload rule of r14, the lowered lookup columns of r13,
the constraints that time the reset and scan inputs, the test control trees
and the ECO of both modes. An earlier start of the same target on commit
6618a76, run r16a of the runs table, was stopped after its rebuilt check failed: the committed views had
come from a trial build that had been rebuilt on an older netlist. The views
of commit f303876 are those of that clean rebuild, and this run's rebuilt
check found them equal.

The sign-off command took 75 minutes and gave SIGNOFF PASS with 30 checks
passed and none failed; frozen, antenna, levels and record had nothing to
judge (record wrote its 20 figures to ``runs/signoff.csv``, committed from
this run)::

  PASS  rebuilt      4 of 4 items passed, 8 s
  PASS  mutants      2 of 2 items passed, 1680 s
  PASS  ir           2 of 2 items passed, 1746 s
  PASS  sdc          23 of 23 items passed, 4510 s
  PASS  faults       2 of 2 items passed, 186 s
  SIGNOFF PASS mpd: 30 passed; not applicable: frozen, antenna, levels, record

Every project check that followed passed: the clock report (44 items), the
floorplan check on the power grid and placed stages, the flow gate (16
items), the equivalence of the routed netlist with the RTL (EQUIVALENT),
the four-state reset check, the hand-off check (every port within 0.6 ps,
the reset bound its listed miss) and the scan shift through all 16 chains.

Slack
=====

The worst setup and hold slack of each mode and corner are given in the
following table (ps, setup / hold), as sign-off measured them.

======  ===============  ===============  ===============
Mode    SS               TT               FF
======  ===============  ===============  ===============
func    +46.8 / +28.8    +145.6 / +16.2   +195.9 / +8.9
shift   +5315 / +13.7    +5428 / +16.2    +5484 / +8.6
======  ===============  ===============  ===============

The flow's own final timing of the same database, one corner and one mode a
session with the router's extraction, is given against sign-off's in the
following table (ps). The router reads setup at SS 9.1 ps and shift hold at
FF 4.3 ps worse than sign-off, and functional hold at FF 0.5 ps better.

======  ======  ===========  ========  ===========  ========
Mode    Check   Router, SS   Sign-off  Router, FF   Sign-off
======  ======  ===========  ========  ===========  ========
func    setup   +37.7        +46.8     +190.2       +195.9
func    hold    +29.9        +28.8     +9.4         +8.9
shift   setup   +5300.7      +5314.9   +5475.7      +5484.3
shift   hold    +11.7        +13.7     +4.3         +8.6
======  ======  ===========  ========  ===========  ========

The worst functional setup path at SS is no longer the port path of
sq_ready, and the worst hold is in mode shift at FF, from the sq_data
registers to their output pins. The worst slew is 239.8 ps at SS on
u_core.u_ra._0106_/Y, against 318.8 ps on a scan enable pin in r12. At TT
and FF the worst slew of the block lies on the scan_en tree, 202.2 and
197.5 ps at the input of a top trunk buffer, above the 160 ps that the tree
is built for on the placement estimate. That net runs from the port buffer
to the top trunk buffers, is left to repair, and its routed wire is longer
than its estimate. At SS the report names only the worst pin of the block,
so the tree's figure there lies below 239.8 ps.

Before and after
================

The main figures of the run are given in the following table, with those
of r12.

=====================================  ==============  ==============
Figure                                 r12             r16
=====================================  ==============  ==============
Synthesized instances, with 20 macros  80,205          83,148
Starting utilization                   65.86%          66.67%
Setup slack, worst                     +8.2 ps         +46.8 ps
Hold slack, worst                      +6.9 ps         +8.6 ps
Worst slew                             318.8 ps        239.8 ps
Insertion at SS, core_clk / qe_clk     344.0 / 278.4   352.2 / 276.7
Skew at SS, core_clk / qe_clk          8.1 / 2.3 ps    6.0 / 2.3 ps
Hold buffers                           5,731, 3.29%    8,126, 4.55%
SLVT share of the cells                0.33%           0.15%
Power at the workload's activity       195.59 mW       195.63 mW
Static IR drop VDD / VSS               1.75% / 1.59%   2.36% / 1.58%
Signal wire                            831,290 µm      786,817 µm
Worst routed length over span          6.19            2.42
Nets over 2 / 3 times their span       313 / 87        2 / 0
Slew repairs in the ECO stage          29 (68 misses)  0 (0 misses)
Verdict                                PASS            PASS
=====================================  ==============  ==============

The routed-length figures are those of ``make route-detours`` on each run's
routed database before the ECO. The hold buffers grew with the ECO's hold
aim of 10 ps in both modes (2,371 of them in this run), and the IR drop on
VDD with the tables' sparser M6 straps of r13, whose worst point is at the
interface table u_it_ram_0 (16.5 mV).

Mutants and open points
=======================

The mutant check listed three survivors within its bars: 0 (a table read
whose data no output uses, which only an RTL assertion sees and sign-off's
mutants read without assertions), 106 (a term that an earlier reason always
overrides) and 95 (the interface compare by which a table token clears an
overload-list entry). Commit 59a602e added a late_splice step that fails
when the compare of every entry is inverted, but the draw inverts the
compare of one entry only, and the release run r17 still listed it. Commit
8ed05d5 fills all eight entries of the list before the writes, and the
sign-off mutant check on that bench lists only survivors 0 and 106 (run
record r17).

Survivor 0 fires the assertion a_it_collision. ``make bench`` now fails a
run on any error line of the simulator, and ``make bench-bad`` applies the
mutant as a patch and passes only if the toggle run fails on that
assertion. The sign-off bench sees RTL assertions too: its simulator command
enables them by default, and with the mutant written into the RTL the toggle
run stopped with the assertion failed. Sign-off's mutant runs, however,
simulate the RTL as its synthesis front end reads it, without assertions,
so the mutant stays a survivor there; neither the design nor the draw was
changed for it.

Not run here: the release bars (r17) and the CI rehearsal, which ran on
commit 8d5a52e in a fresh clone with HOME unset and passed 9 steps of 9.
