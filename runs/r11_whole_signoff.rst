==============================================
r11 Whole sign-off run from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
18b76aa with an empty build folder: synthesis, the flow to GDS, the whole
sign-off run, then the project's own checks. The clone's final DEF and
synthesized netlist were byte-identical to those of the working tree. The
sign-off command took 87 minutes (5,209 s), most of it in the timing audits,
and its verdict was SIGNOFF FAIL with 27 checks passed and only ir failed::

  FAIL  ir           1 of 2 items passed, 2220 s
        fail drop/VDD: 3.488 % (at most 3), 24.4 mV at u_core.u_ra.u_ra_ram_7.u_macro (164.398, 134.88)
  PASS  exceptions   3 of 3 items passed, 5205 s
  PASS  constrained  19 of 19 items passed, 5206 s
  PASS  clocks       16 of 16 items passed, 5206 s
  PASS  sdc          23 of 23 items passed, 5209 s
  SIGNOFF FAIL mpd (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

With patience at 3 the timing audits finished, and clocks, sdc, constrained
and exceptions passed for the first time in a whole run. drc passed with
the grid of commit 419d162, and electrical with the ECO of commit 18b76aa.
The main figures of the run are given in the following table.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, worst of modes and        +14.6 ps
corners
Hold slack, worst                      +3.5 ps
Power at the workload's activity       195.43 mW
Static IR drop VDD / VSS               3.49% (fail) / 2.96%
Die / core / cell area                 33,966 / 32,361 / 14,005 µm²
Signal wire                            826,269 µm
Mutants                                pass; survivors 0, 26, 96, 104
=====================================  ============================

The project's checks that ``make signoff`` runs after the command all
passed: the clock report (insertion 343.8 and 276.1 ps at SS on core_clk and
qe_clk, skew at most 12.6 ps, every scheduled offset within 20 ps of the
schedule at SS and FF, hold buffers 3.30% of the cell area, SLVT 0.37% of
the cells), the floorplan check, the flow gate (16 items; flow_unconstrained
pending), equivalence of the final netlist, the four-state reset check, the
open bench case (still failing as listed) and the scan shift simulation
through all 16 chains. The target exited with an error because the command
failed.

The IR failure came from the grid of commit 419d162. The macro grid's M5
straps (0.12 µm) reach the mesh through M6 straps of 0.288 µm, and each
crossing holds few V5 cuts, where the earlier M5 to M8 stacks held more. The
2 mW register files of RA, 8.36 × 28 µm each, dropped 15 to 24 mV against
11 mV for the standard cells. Commit b19f7db widens the M6 straps to
0.544 µm and the macro grid's M5 straps to 0.312 µm. ``signoff run --only
ir`` on that layout passed with 1.75% on VDD and 1.59% on VSS.

Mutant 96 survives in the discard list's new comparison for the table
token (rtl/mpd_discard.sv:65): the flush steps of the bench only ever have
entry 0 valid when a table write comes. The record was written to the
clone and is replaced by the next whole run on the grid of b19f7db.
