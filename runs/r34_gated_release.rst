=================================
r34 Release 1.3 release run
=================================

``signoff run signoff/mpd_lp.toml --release`` ran on the build of r33 (the
clean checkout of commit 72e1427) and took about 45 minutes::

  PASS  rebuilt      4 of 4 items passed
  PASS  lock         2 of 2 items passed
  PASS  clocks       16 of 16 items passed, 2138 s
  PASS  goals        3 of 3 items passed
  PASS  faults       17 of 17 items passed, 308 s
  PASS  record       22 of 22 items passed
  SIGNOFF PASS mpd_lp: 32 passed; not applicable: antenna, levels

The bench caught all 17 project faults: the 15 of release 1.0, the
zero-length fault of release 1.1 and the new fault of release 1.3, in
which the write clock gate of each reassembly register file opens on the
read enable. The 22 recorded figures of r33 matched, among them power
143.13 mW, setup +39.6 ps, hold +9.5 ps, 79,604 synthesized cells,
801,863 µm of wire and 1000 beats per kcycle. The worst slew was 232.8 ps
at SS (rebuffer3675/Y, limit 320 ps), leakage 2.71 mW and the clock check's
skew 30.0 ps. The faults check noted that its copies of the project leave
out 110 built files over 1 MB; every fault was still caught.

Releases 1.0, 1.1 and 1.2 on the flow of release 1.3
====================================================

The flow changes of release 1.3 (commit 3dba696) are off for the older
releases. In the working copy at that commit's flow files, ``make final``,
``make eco-layout`` and ``make fast-final`` rebuilt them to these final DEF
digests (sha256 of the whole file; the DEFs hold no date or version stamp
line)::

  release 1.0   6fb1523c59bcd5389b1c7760830bd4ecdce3dd2325897a4b3894be94eba4f8b4   as r16 (r27)
  release 1.1   36362c3ae622dcfcf9ff114038879ab74b8009420a61787ffced4e93fbe02661   as r19 (r27)
  release 1.2   5907d73b0f271367d6671b39f1ac286fac22cdf9efe3111e19483f5dac45075f   as r28

r26 recorded no digest of release 1.2, so release 1.2 is tied to r26
through r28, whose build of b70dd89 gave this digest and r26's power. A
first version of the clock stage's change kept the macros from repair and
moved release 1.0's digest (25539f39...); it was corrected before commit
3dba696, and the digests above are those of the corrected flow. The whole
sign-off runs of releases 1.0, 1.1 and 1.2 were not repeated, nor was
``make signoff`` for releases 1.1 and 1.3 together.

CI
==

A fresh clone of commit 1fdc731, whose non-document files are those of
72e1427, ran ``.ci/run`` with an empty HOME: 37 steps passed and none
failed in 25 minutes, among them release 1.3's function checks (lock,
design, bench, coverage and mutants), its flow through detailed routing,
early sign-off, floorplan check, flow gate, equivalence, scan shift, reset
check and frozen check. Its mutant run named survivors 0, 18, 20 and 106,
as r33 did.

A fresh clone of commit 9b9c4f4, the records and documents of release 1.3
added, ran ``.ci/run`` again with an empty HOME: 37 steps passed and none
failed in 26 minutes.
