==============================================
r20 Release 1.1 release run
==============================================

``signoff run signoff/mpd_eco.toml --release`` ran on commit af1525c in the
checkout of r19, on its build and with the record that r19 wrote into
runs/signoff.csv. A release run judges the release bars, plants the project
fault and compares the main figures with the record.

The run took 68 minutes and gave SIGNOFF PASS at the release bars with 32
checks passed and none failed; antenna and levels had nothing to judge. The
fault that restores the release 1.0 MALFORMED rule in the patched copy was
caught by the bench, and the 22 recorded figures matched::

  PASS  frozen       6 of 6 items passed
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 183 s
        caught by bench:run/test=drops,zero_length: BENCH FAIL, after: MODEL MISMATCH
        at 12525.3 ns: lookup record reason 3 tag 004b7 ... where reason 8 ... was next
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mpd_eco: 32 passed; not applicable: antenna, levels

Figures
=======

The run's slack by mode and corner is given in the following table, with
that of r16 for release 1.0. Both are sign-off's own, on its extracted
parasitics with 5% OCV.

============  ==========  ==========  ==========  ==========
Mode, corner  Setup r16   Setup r20   Hold r16    Hold r20
============  ==========  ==========  ==========  ==========
func, SS      +46.8 ps    +29.2 ps    +28.8 ps    +28.8 ps
func, TT      +145.6 ps   +145.6 ps   +16.2 ps    +16.2 ps
func, FF      +195.9 ps   +195.9 ps   +8.9 ps     +8.9 ps
shift, SS     +5.31 ns    +5.31 ns    +13.7 ps    +13.7 ps
shift, TT     +5.43 ns    +5.43 ns    +16.2 ps    +16.2 ps
shift, FF     +5.48 ns    +5.48 ns    +8.6 ps     +8.6 ps
============  ==========  ==========  ==========  ==========

The worst setup path of release 1.1 runs from the TLP format register
through the release 1.0 reason terms and four cells of the ECO to a page
entry select::

  setup/func/SS  0.029221 ns (at least 0),
    u_front.u_ingress.fmt[0]$_DFF_P_/QN to u_front.u_ingress.decode_entry_select[7]$_DFF_P_/D

Every other figure is that of r16 or within a rounding of it. Static IR drop
is 2.364% on VDD and 1.582% on VSS, power 195.64 mW against 195.63 mW, the
worst slew 239.8 ps at SS, the clock slew 24.7 ps, and the wire length
787,734 µm against 786,817 µm. The frozen check gave cells_added 51,
cells_removed 27, cells_resized 1, cells_moved 0 and nets_rerouted 282.

Not checked
===========

The run read the build of r19 and repeated none of it. The whole release run
of release 1.0 was not repeated on af1525c.
