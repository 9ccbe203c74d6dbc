==============================================
r27 Release 1.2 release run
==============================================

``signoff run signoff/mpd_fast.toml --release`` ran in the checkout of r26
(commit 1fec15a), on its build and with the record that r26 wrote into
runs/signoff.csv. A release run judges the release bars, plants every
project fault of the configuration and compares the main figures with the
record.

The run took 47 minutes and gave **SIGNOFF PASS** at the release bars with
32 checks passed and none failed; antenna and levels had nothing to judge::

  PASS  lock         3 of 3 items passed, 4 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  frozen       3 of 3 items passed, 336 s
  PASS  slack       36 of 36 items passed, 455 s
  PASS  sdc         23 of 23 items passed, 2381 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults      16 of 16 items passed, 323 s
  PASS  record      22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_fast: 32 passed; not applicable: antenna, levels

(eight of the 32 lines shown; the other 24 passed as in r26.)

Faults
======

All 16 project faults of releases 1.0 and 1.1 were planted one at a time and
each was caught:

==========================  =====================================================
Fault                       Caught by
==========================  =====================================================
contexts_48                 bench, test=open_rate: 48 beats not accepted
core_reset_clears_wptr      bench, test=drops,zero_length: RTL assertion in
                            mpd_sb_write.sv
slot_credit_in_flight       bench, test=flush: RTL assertion in mpd_sb_write.sv
offer_taken_context         bench, test=basic: RTL assertion in mpd_merge.sv
no_core_reset_notice        bench, test=resets: an APB access never completes
no_discard_drop             bench, test=drops,zero_length: zero-length writes
                            that fail a check
flush_without_entry         bench, test=flush: late pieces after a timeout flush
sq_ready_registered         bench, test=flush: late pieces after a timeout flush
no_table_flush              bench, test=order: every context in use, no timeout
no_overload_rule            bench, test=late_splice: a spliced line delivered
qe_clear_in_reset_only      bench, test=resets: STATUS after overlapping resets
shared_discard_tick         bench, test=late_splice: a spliced line delivered
tick_not_frozen             bench, test=flush: late pieces after a timeout flush
portal_kept_on_reset        bench, test=drops,zero_length: zero-length writes
                            that fail a check
page_write_whole_word       bench, test=split: 4 doorbells not delivered
eco_zero_length_malformed   bench, test=drops,zero_length: model mismatch,
                            reason 3 where reason 8 was next
==========================  =====================================================

Record and goals
================

The 22 recorded figures matched r26's within their tolerances: among them
setup +56.943 ps and hold +2.893 ps, power 210.68 mW, 79,550 synthesized
cells, 14,224 µm² of cell area, 825,390 µm of wire, 1000 beats per kcycle
and 10.115 ns of latency. The goals held: 1000 beats per kcycle (at least
1000) and a die of 33,966 µm² (at most 33,966).

Releases 1.0 and 1.1 on the same commit
=======================================

Beside this run, the working copy at 1fec15a's files (runs/signoff.csv
aside) rebuilt release 1.0 with ``make gds`` and the release 1.1 ECO with
``make eco-gds`` and ``make eco-handoff``, at four threads. Their final DEF
digests (sha256 of the whole file, which holds no date or version stamp)
are::

  release 1.0   6fb1523c59bcd5389b1c7760830bd4ecdce3dd2325897a4b3894be94eba4f8b4
  release 1.1   36362c3ae622dcfcf9ff114038879ab74b8009420a61787ffced4e93fbe02661

The release 1.0 digest equals that of r26's clean build. The same two
digests were taken of the builds of 00efe34's files, but not written into a
record then. r16's and r19's own DEFs are not kept, so the match with them
rests on r22's byte comparison, on the digests unchanged since, and on the
rebuilt check that follows. ``signoff run signoff/mpd_eco.toml --only rebuilt,power``
on that build passed: rebuilt found the committed views of handoff/1.1 (LEF
and the three Liberty views) equal to the ECO's build, and power gave
195.64 mW on the workload at TT, r19's figure, of which leakage is 2.71 mW
(SIGNOFF PARTIAL, as every ``--only`` run is).

CI on the documents of the release
==================================

A fresh clone of 495e5d0 (the release commit's files with the records of r26
and r27), outside the project's work folder and with HOME unset, ran
``.ci/run``: 27 steps passed and none failed in 17 minutes. Its three
function steps of sign-off printed SIGNOFF PARTIAL with "not applicable:
lock", since that clone has no locked limits beside it; so CI passed without
comparing the lock, and the lock check's pass rests on r26 and r27 (README,
open items).

Not checked
===========

The run read the build of r26 and repeated none of it. The whole sign-off
and release runs of releases 1.0 and 1.1 were not repeated on 1fec15a.
