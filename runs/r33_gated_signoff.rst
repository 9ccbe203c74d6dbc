=================================================
r33 Release 1.3 whole sign-off, clean checkout
=================================================

``make signoff-1.3 SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a fresh
clone of commit 72e1427 in the project's work folder, with its build folder
linked under /var/cache. It rebuilt release 1.0 and release 1.3 from the
committed files, wrote release 1.3's hand-off views, ran the whole sign-off
of signoff/mpd_lp.toml and then every project check on release 1.3's
database. It took about 48 minutes, most of it in the clock check's timing
audit (2,076 s).

The final DEF digests (sha256 of the whole file) equal those of the working
copy's builds, of r31 for release 1.3 and of r16 for release 1.0::

  release 1.0   6fb1523c59bcd5389b1c7760830bd4ecdce3dd2325897a4b3894be94eba4f8b4
  release 1.3   b3f1c2d2227f90274a844c5753cf4d458bdd53bc531658a15136232b9d1f789e

Sign-off
========

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  frozen       3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed, 2076 s
  PASS  goals        3 of 3 items passed
  PASS  faults       4 of 4 items passed
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpd_lp: 31 passed; not applicable: antenna, levels, record

Antenna and levels are N/A as for release 1.2 (the kit has no antenna
rules; no macro is a hardened block). The run's figures include
power_mw=143.13, setup_slack_ns=0.039582, hold_slack_ns=0.009492,
synth_cells=79604, cell_area_um2=14324, wire_length_um=801863 and
bench_beats_per_kcycle=1000, and the three goals held: power at most
179.0 mW, 1000 beats per kcycle and a die of at most 33,966 µm².

Worst slack by mode and corner, read from the run's timing reports:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +39.6 ps    +156.9 ps   +202.7 ps   +30.9 ps    +17.6 ps    +9.5 ps
shift       +5.37 ns    +5.46 ns    +5.51 ns    +15.9 ps    +13.6 ps    +9.5 ps
==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from the read pointer synchronizer of the
submission buffer's write side, u_sb.u_write.u_rptr_sync.q[7], to the level
statistic stat_level[6]. The worst hold at FF is a scan input path in the
beat pipeline (decode_data[149] to decode_data[373]), the worst shift hold
at SS sq_ready into the output stage (+15.9 ps). The clock-gating checks of
the 36 gates are part of the slack check. Static IR drop is 1.66%
(11.6 mV) on VDD and 1.10% (7.7 mV) on VSS.

Project checks
==============

Every project check passed on release 1.3's database, with the figures of
r31: clock report (insertion 347.7 and 287.0 ps, skew 7.8, 4.6 and 0.8 ps
at SS, every offset within 12 ps of the schedule, hold buffers 4.74%, SLVT
0.68%), floorplan check (start utilization 66.03%), flow gate (16 items),
equivalence (EQUIVALENT), the reset check on RTL and netlist, the hand-off
check and the scan shift (16 chains, 0 mismatches).

Power by class
==============

``scripts/power_classes.py`` on the run's instance table and activity::

  macro clock pins, PT / IT                        2.11 / 2.10
  macro clock pins, RA write / RA read            16.82 / 8.37
  macro clock pins, SB write / SB read             8.37 / 8.37
  macro data and enable pins                       0.51
  macro leakage                                    2.58
  macro fixed power of the limits                 41.80
  flop clock pins                                 26.73
  flop data                                        2.97
  standard-cell leakage                            0.13
  combinational logic                              6.35
  clock trees and gates                           12.73
  hold buffers                                     0.52
  repair and port buffers                          2.65
  total                                          143.13

The macro clock pins draw 46.14 mW against 113.26 mW in release 1.2 (r28),
with no edge left in a cycle without an access. Everything else is within
0.4 mW of release 1.2.
