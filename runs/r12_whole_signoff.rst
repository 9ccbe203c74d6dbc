==============================================
r12 Whole sign-off run on the widened grid
==============================================

A fresh clone of commit b19f7db built the layout from an empty build folder
(``make gds``), and ``signoff run signoff/mpd.toml --record`` ran on it. The
clone's final DEF was byte-identical to that of the working tree, on which
the project's own checks ran. The grid of this commit has M6 straps of
0.544 µm and macro-grid M5 straps of 0.312 µm (run r11).

The sign-off command took 85 minutes (5,097 s) and gave SIGNOFF PASS with
28 checks passed and none failed; frozen, antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote its 20 figures to
``runs/signoff.csv``, which is committed from this run)::

  PASS  ir           2 of 2 items passed, 1961 s
  PASS  sdc          23 of 23 items passed, 5097 s
  SIGNOFF PASS mpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup and hold slack of each mode and corner are given in the
following table (ps, setup / hold).

======  ===============  ===============  ===============
Mode    SS               TT               FF
======  ===============  ===============  ===============
func    +8.2 / +23.9     +114.6 / +12.7   +173.4 / +6.9
shift   +5312 / +8.2     +5422 / +9.2     +5481 / +6.9
======  ===============  ===============  ===============

The worst functional setup path is still sq_ready to
u_sb.u_read.sq_level[7] at SS. The worst slew is 318.8 ps at
u_front.u_ingress.decode_data[301]$_DFFE_PP_/SE against the 320 ps limit,
a margin of 1.2 ps.

The main figures of the run are given in the following table, with those
of r11 for comparison.

=====================================  ==============  ==============
Figure                                 r11             r12
=====================================  ==============  ==============
Setup slack, worst                     +14.6 ps        +8.2 ps
Hold slack, worst                      +3.5 ps         +6.9 ps
Power at the workload's activity       195.43 mW       195.59 mW
Static IR drop VDD / VSS               3.49% / 2.96%   1.75% / 1.59%
Cell area                              14,005 µm²      14,000 µm²
Signal wire                            826,269 µm      831,290 µm
Verdict                                FAIL (ir)       PASS
=====================================  ==============  ==============

The project's checks on the same layout gave the following figures, all
within their targets: insertion 344.0 and 278.4 ps at SS on core_clk and
qe_clk (214.6 and 165.1 ps at FF), skew of the unscheduled registers 8.1,
2.3 and 1.0 ps at SS (12.8 ps on core_clk at FF), scheduled offsets from
-91.0 to -102.6 ps at SS and -48.2 to -59.6 ps at FF against -100 and
-57 ps, hold buffers 3.29% of the cell area (5,731 cells), SLVT 0.33% of
the cells, and a starting utilization of 65.86% at an aspect of 1.500.

The run used the bench of commit b19f7db, so its mutant check still shows
survivor 96; commit 352a0cf adds the bench steps that catch it, and its
effect shows in the CI rehearsal below.

CI was rehearsed on commit 352a0cf in a fresh clone with HOME unset
(``.ci/run``): 10 steps passed and none failed in about 30 minutes, the flow
to detailed routing taking 632 s. Its mutant check listed survivors 0, 26
and 104 only, so the new flush steps catch mutant 96::

  PASS bench-open (4 s)
  PASS signoff-function (0 s after the flow)
      PASS  mutants      2 of 2 items passed, 347 s
  10 passed, 0 failed

Survivor 26 (one bit of context 45's timeout count inverted, so that it
expires two ticks early) is caught by a check of commit b20cd85 that every
context is still open two tick periods after the first piece; ``signoff
run --only mutants`` on that commit listed only survivors 0 and 104::

  PASS  mutants      2 of 2 items passed, 358 s
        note: survivor 0 (all): rtl/mpd_ingress.sv:221: u_front.u_ingress.lookup stuck at 1 ...
        note: survivor 104 (control): rtl/mpd_lookup.sv:372: u_front.u_lookup.page_silent stuck at 0 ...

Survivor 0 (the lookup term of the ingress entry select held at 1) reads
the interface table on cycles whose data is never used; only the RTL
assertion on table collisions fires. Survivor 104 (the silent-page flag
held at 0 in the pass term) changes a term that an earlier reason always
overrides, since a silent beat does no lookup and fails the page check.
Neither reaches the ports, so no bench step can catch them.
