==========
mpd Runs
==========

1 Table of runs
===============

Every run that decided something is listed in the following table. WNS and
TNS are the setup slack of core_clk at SS with 5% derates, and hold is the
worst hold slack of all clocks at FF, as the run's own report gives them. A
dash marks a figure that the run's stage does not produce. The commit column
names the commit whose files made the run.

====  ===============================  =========  ==========  ========  ==========  ========  =====  =========  ========
Run   Subject                          Stage      WNS (ps)    TNS (ps)  Hold (ps)   Overflow  DRC    Area µm²   Commit
====  ===============================  =========  ==========  ========  ==========  ========  =====  =========  ========
r01   first synthesis and sizing       synthesis  see record  -         -           -         -      19,500     8377355
r02   first placement, 48 contexts     placement  +16.7       0         -           0         -      29,952     cece484
r03   first clock trees, 48 contexts   CTS        +87.4       0         +2.0        -         -      -          88a1c31
r04   placement at 56 contexts         placement  +96.9       0         -           0         -      31,934     b32dfa1
r05   mutant check before any mutant   bench      -           -         -           -         -      -          b32dfa1
r06   first routing, sign-off slack    route      +63.2       0         -242 shift  0         20     31,934     3ec5384
r07   port buffers, shift hold         sign-off   +20.0       0         +6.0        0         0      31,934     990a0f5
r08   first whole sign-off run         sign-off   +20.0       0         +6.0        0         676    31,934     990a0f5
r09   table token, open splice case    bench      -           -         -           -         -      -          894cefe
r10   grid vias, slew on detours       route      +32.3       0         +5.6        0         0      32,361     18b76aa
r11   whole sign-off, clean checkout   sign-off   +14.6       0         +3.5        0         0      32,361     18b76aa
r12   whole sign-off, widened grid     sign-off   +8.2        0         +6.9        0         0      32,361     b19f7db
r13   lookup columns lowered           global     +39.8       0         -           618       -      32,361     ea0bb9e
                                       route
r14   overload rule, trial layouts     route      +37.7       0         +4.3 shift  0         0      32,361     16d4558
r15   causes of the hold buffers       analysis   -           -         -           -         -      -          b19f7db
r16a  first start of r16, stopped      sign-off   -           -         -           -         -      32,361     6618a76
r16   whole sign-off, clean checkout   sign-off   +46.8       0         +8.6        0         0      32,361     7decc1f
r17   release run                      sign-off   +46.8       0         +8.6        0         0      32,361     59f19d4
r18   release 1.1 ECO, trial layouts   ECO        +11.8       0         +10.0       -         0      32,361     6983b5c
r19   release 1.1 whole sign-off,      sign-off   +29.2       0         +8.6        0         0      32,361     af1525c
      clean checkout
r20   release 1.1 release run          sign-off   +29.2       0         +8.6        0         0      32,361     af1525c
r21   release 1.1 timed at 869 ps      analysis   -68.7       -1570.3   +4.3 shift  -         -      32,361     f44ee72
r22   release 1.2, pins placed anew    sign-off   +50.4       0         +9.7 shift  0         0      32,361     ffb5cf6
r23   release 1.2, pins copied, ECO    sign-off   +53.0       0         +3.0        0         0      32,361     00efe34
r24   release 1.2, scan_en tree        sign-off   +56.9       0         +2.9        0         0      32,361     00efe34
r25   release 1.2 whole sign-off       sign-off   +56.9       0         +2.9        0         0      32,361     1fba7f9
      on the r24 build, no record
r26a  first start of r26, stopped      sign-off   -           -         -           -         -      32,361     1fec15a
r26   release 1.2 whole sign-off,      sign-off   +56.9       0         +2.9        0         0      32,361     1fec15a
      clean checkout
r27   release 1.2 release run          sign-off   +56.9       0         +2.9        0         0      32,361     1fec15a
r28   release 1.2 rebuilt, power by    sign-off   +44.8       0         +8.7        0         0      32,361     b70dd89
      class
r29   release 1.3, first gated         route      +34.1       0         -2.3 shift  0         0      32,361     see text
      layouts
r30   release 1.3, shift clock         sign-off   +39.6       0         +9.5        0         0      32,361     see text
      balance, RA offsets
r31   release 1.3 layout, project      route      +34.2       0         +8.3 shift  0         0      32,361     3dba696
      checks
r32   flush run under sign-off's       bench      -           -         -           -         -      -          3dba696
      simulator
r33   release 1.3 whole sign-off,      sign-off   +39.6       0         +9.5        0         0      32,361     72e1427
      clean checkout
r34   release 1.3 release run          sign-off   +39.6       0         +9.5        0         0      32,361     72e1427
r35   mutant survivors, bench gaps     bench      -           -         -           -         -      -          422a9b4
r36   second draw of mutants, seed 2   bench      -           -         -           -         -      -          422a9b4
r37   releases 1.1 and 1.3 whole       sign-off   +29.2       0         +8.6        0         0      32,361     422a9b4
      sign-off, bench closure; 1.3:               +39.6       0         +9.5
r38   releases 1.1 and 1.3 release     sign-off   +29.2       0         +8.6        0         0      32,361     422a9b4
      runs; 1.3:                                  +39.6       0         +9.5
r39   release 1.4 first layouts and    sign-off   +52.8       0         +9.4        0         0      32,361     71043a7
      whole sign-off, drop-guided
      decaps
r40   release 1.4, decaps by power     sign-off   +34.4       0         +9.4        0         0      32,361     a1e573c
      in bins, sign-off groups
r41   core reset repair, releases      route      +95.5       0         +8.1        0         0      32,361     80d5eeb
      1.1 and 1.3 laid out; 1.3:                  +35.8       0         +10.0
r42   make signoff of the repaired     sign-off   +54.3       0         +1.6        0         0      32,361     d5ba4a4
      releases, release 1.1 run
      killed
r43   release 1.3 whole sign-off on    sign-off   +36.7       0         +0.3        0         0      32,361     d5ba4a4
      the build of r42
r44   release 1.1 remaining checks     sign-off   +54.3       0         +1.6        0         0      32,361     d5ba4a4
      and record on the build of r42
r45   make signoff of the repaired     sign-off   +54.3       0         +1.6        0         0      32,361     a8bf92f
      releases, clean checkout; 1.3:              +36.7       0         +0.3
      release and seed-2 runs
r46   shift hold of the fresh          analysis   -           -         +1.6        -         -      -          c122d89
      layouts traced; 1.3:                                              +0.3
====  ===============================  =========  ==========  ========  ==========  ========  =====  =========  ========

For the whole sign-off runs r11, r12, r16, r17, r19, r20, r25, r26, r27, r33, r34, r37, r38, r42 to r45 the setup and hold
columns give the worst slack of all clocks, modes and corners in the run's
report. r13 was judged at global route on the frozen netlist, whose overflow
column counts gcell edges over the adjusted capacity after repair, with
free tracks left. r14's figures are the flow's own final timing of the
trial layout of its last RTL change, and r15 analysed the layout of r12.
The first start of r16, named r16a, was stopped after its rebuilt check
failed: the committed hand-off views came from a trial build that had been
rebuilt on an older netlist (record r16). r18's figures are the router's own
timing of the ECO of release 1.1 (trial 4 of its record). r21 timed the
routed layout of r19 with core_clk at 869 ps and the flow's own extraction. r22 to r24 are layouts of release 1.2 at 869 ps, whose
setup and hold columns are those of sign-off's slack check alone (``--only
slack,electrical``); r22 was rejected for its pins and r23 failed the
electrical check (r23's figures are those of its attempt b, rebuilt from the
files of 00efe34 with the top buffers left where placement put them).
The first start of r26, named r26a, was stopped after its first checks:
its clone stood where sign-off's lock check found no locked limits to
compare, and that check gave N/A (record r26). r28's figures are the flow's
final report of the rebuilt release 1.2 layout, whose sign-off power run
gave r26's 210.68 mW. r41's figures are the flow's final report of both layouts, which r42
rebuilt to the same final DEFs; its files are those that 80d5eeb took in.
r46 read the reports and parasitics of r42's build, whose final DEFs r45
rebuilt, and ran ``make shift-reference`` on it and again on r45's build;
its hold column repeats sign-off's shift slack that it traced. The release
run of release 1.3 in r45 (r45b) ran on r45's build from a clean checkout
of 2226628, which changes none of the files that it reads but
runs/signoff.csv.
r29 and r31 give the flow's final report (r29 that of
its layout B), r30 sign-off's slack check of its layout E, and r32 the
flush poll probe of both simulators. r29 and r30 ran on working files
between commits fc01dc4 and 3dba696, whose changes 3dba696 took in (its
message and the records give them); r31 and r32 ran on the files of
3dba696.

Area is the core area of the layout, or the synthesized area with macros for
a synthesis run. DRC is the router's marker count, and for r08 the count of
the sign-off deck's markers in rules that stock blocks do not break. Overflow is the number of global-route edges over capacity
with no free track; the placement runs estimate it with the global router.

2 Records
=========

The records, one file for each run, give the failing paths or report lines, the
diagnosis, the fix and the figures before and after.

- ``r01_sizing.rst``
- ``r02_first_placement.rst``
- ``r03_first_clock_trees.rst``
- ``r04_placement_56.rst``
- ``r05_mutant_reader.rst``
- ``r06_first_route.rst``
- ``r07_shift_and_ports.rst``
- ``r08_first_signoff.rst``
- ``r09_discard_token.rst``
- ``r10_grid_and_slew.rst``
- ``r11_whole_signoff.rst``
- ``r12_whole_signoff.rst``
- ``r13_northwest_detours.rst``
- ``r14_overload_rule.rst``
- ``r15_hold_buffers.rst``
- ``r16_closure_signoff.rst``
- ``r17_release.rst``
- ``r18_eco_trials.rst``
- ``r19_eco_signoff.rst``
- ``r20_eco_release.rst``
- ``r21_release_1_1_at_869.rst``
- ``r22_grade_pins_placed.rst``
- ``r23_grade_pins_copied.rst``
- ``r24_grade_layout.rst``
- ``r25_grade_whole_signoff.rst``
- ``r26_grade_signoff.rst``
- ``r27_grade_release.rst``
- ``r28_power_classes.rst``
- ``r29_gated_layouts.rst``
- ``r30_shift_balance.rst``
- ``r31_gated_final_layout.rst``
- ``r32_flush_probe.rst``
- ``r33_gated_signoff.rst``
- ``r34_gated_release.rst``
- ``r35_bench_gaps.rst``
- ``r36_second_draw.rst``
- ``r37_bench_signoff.rst``, r37 and r38
- ``r39_spares_decaps.rst``, r39 and r40
- ``r41_core_reset_repair.rst``
- ``r42_repair_signoff.rst``, r42 to r44
- ``r45_repair_signoff.rst``, r45 and its release and seed-2 runs
- ``r46_shift_hold_trace.rst``
- ``release_1_1_vs_1_2.rst``, release 1.1 against release 1.2
- ``release_1_2_vs_1_3.rst``, release 1.2 against release 1.3
