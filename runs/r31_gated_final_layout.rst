=========================================
r31 Release 1.3 layout and project checks
=========================================

The layout of release 1.3 was built with ``make lp-final`` and
``make lp-gds`` at eight threads from the files of commit 3dba696 (the
flow of r30 with the clock stage no longer keeping the macros from repair,
which changed nothing in this layout). Its timing equals layout E of r30.
The final DEF has the digest b3f1c2d2227f90274a844c5753cf4d458bdd53bc531658a15136232b9d1f789e
(sha256 of the whole file), and the layout holds 96,644 cells with
14,323.5 µm² of logic.

=============================  =============  ==================
Stage                          core_clk WNS   Hold, worst
=============================  =============  ==================
Placement (before repair)      -14.1 ps       -
Clock tree, after repair       +34.2 ps       +0.2 ps (scan_clk)
Detailed route (extracted)     +34.1 ps       -3.8 ps (shift FF)
After the ECO (flow)           +34.2 ps       +8.3 ps (shift FF)
=============================  =============  ==================

The clock stage's hold repair took 4,412 cells (359.0 µm²), 649 of them in
its shift pass.

The ECO balanced the trees under scan_clk (qe_clk three cells added, apb_clk
one given back), repaired hold at the 10 ps aim with 1,996 buffers, routed
4,147 nets again and left no router violation.

Project checks
==============

``make lp-checks`` passed every check on this database:

- clock report: insertion 347.7 ps (core_clk) and 287.0 ps (qe_clk) at SS,
  skew 7.8, 4.6 and 0.8 ps at SS and 11.6, 4.8 and 1.3 ps at FF; every macro
  group within 12 ps of its offset at SS and FF (PT -98.8, IT -96.0,
  RA write -84.0, RA read -84.5, SB write -88.0, SB read -101.4 ps at SS);
  port registers within 5.8 ps of the mean; hold buffers 4.74% of
  standard-cell area (8,311 cells, 679.0 µm²); SLVT 0.68% (662 of 96,644
  cells);
- floorplan check: start utilization 66.03% in the core of release 1.0;
- flow gate: PASS, 16 items (core_clk setup +34.2 ps at SS, hold +10.1 ps
  at FF);
- equivalence of the routed netlist with the gated RTL: EQUIVALENT, with
  the 36 gates as cells on both sides and the macros compared at their pins;
- four-state reset check on the gated RTL and its synthesized netlist: PASS;
- hand-off check: the abstract's 1,336 pins, the three timing models
  against the flat block within 0.6 ps, the netlist and the 16 chains;
- scan shift: 16 chains, 18,618 flops, 0 mismatches, with every gate held
  open by scan_en.

``signoff run signoff/mpd_lp.toml --only lock,frozen``: lock PASS, frozen
PASS, 3 of 3 items (pins, pin order and outline against the rebuilt release
1.0 layout). With build/flow/final.def moved aside, the same check failed
(``frozen.start: there is no file build/flow/final.def``), and the CI step
that runs it failed at once when no release 1.0 layout of the run stood
ready.

Gate enables
============

``make lp-gate-enables``, worst slack at the enables of each group's gates
(ps), func mode, extracted wires:

==========  =====  ==========  =========  ==========  =========
Group       Gates  Setup SS    Hold SS    Setup FF    Hold FF
==========  =====  ==========  =========  ==========  =========
PT          2      +129.3      +334.1     +437.6      +185.1
IT          2      +126.3      +309.4     +373.1      +173.5
RA write    8      +231.6      +326.0     +519.1      +167.3
RA read     8      +345.7      +235.6     +582.5      +122.6
SB write    8      +219.1      +313.8     +517.4      +161.8
SB read     8      +87.4       +281.6     +398.1      +153.3
==========  =====  ==========  =========  ==========  =========

SB read is the tightest group, as section 18.4 of the specification gives,
and no fallback enable was needed.

Risk report
===========

``make lp-risk-report``: merge loop +52.7 ps at SS (depth 17), IT read to
check +90.5 ps, PT read to IT +234.6 ps; every macro group keeps at least
+90.5 ps into or out of its macros at SS and +25.8 ps of hold at its inputs
at FF (SB write, with 94 hold buffers). ``make lp-risk-doc RISK_RUN=r31``
wrote the reasons of signoff/skew_schedule_lp.csv.

The placed and routed pictures of this layout are doc/layout_1_3.png and
doc/layout_routed_1_3.png. The hand-off views of handoff/1.3 were written
from it with ``make lp-handoff-commit``.
