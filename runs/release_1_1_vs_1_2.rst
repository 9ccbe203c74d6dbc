=====================================
Release 1.1 against release 1.2
=====================================

Release 1.1 (core_clk 952 ps) is given by its sign-off run r19 and release
run r20 on af1525c, with the clock report of r16, whose clock tree the ECO
kept. Release 1.2 (core_clk 869 ps) is given by its layout r24 on 00efe34:
sign-off's slack and electrical checks (``--only slack,electrical``) and the
project's checks on its database, and power and IR drop from the whole
sign-off run r25 on the same build. The sign-off run r26 on a clean checkout
of 1fec15a rebuilt that layout with the same figures and gave SIGNOFF PASS,
and the release run r27 passed the release bars on its build.

============================  ===================  ====================
Slack by mode and corner      Release 1.1 (r20)    Release 1.2 (r24)
============================  ===================  ====================
Setup func SS                 +29.2 ps             +56.9 ps
Setup func TT                 +145.6 ps            +161.9 ps
Setup func FF                 +195.9 ps            +206.2 ps
Setup shift SS / TT / FF      +5.31 / 5.43 /       +5.35 / 5.45 /
                              5.48 ns              5.50 ns
Hold func SS / TT / FF        +28.8 / 16.2 /       +27.9 / 15.8 /
                              8.9 ps               8.5 ps
Hold shift SS / TT / FF       +13.7 / 16.2 /       +2.9 / 6.3 /
                              8.6 ps               7.4 ps
============================  ===================  ====================

Worst path of each class of the mpd Specification, section 17.1, at SS:

========================================  ===================  ====================
Class                                     Release 1.1          Release 1.2
========================================  ===================  ====================
Ingress decode through the ECO's cells    +29.2 ps (r20)       +106.6 ps, flow (r24)
Merge loop and its loads                  +65.7 ps (r16)       +56.9 ps, sign-off,
                                                               +51.1 ps risk report
IT read to check                          see r16              +100.6 ps, risk report
Macro groups, worst into or out of        see r16              +84.9 ps (SB read)
tlp_ready and sq_* outputs                see r16              +128.1 ps, sign-off
                                                               (sq_data[309])
========================================  ===================  ====================

============================  ===================  ====================
Figure                        Release 1.1          Release 1.2
============================  ===================  ====================
SLVT share of the cells       0.15% (r16)          0.68% (644 of 94,819)
Hold buffers                  8,126, 4.55% (r16)   6,496, 3.79%
Logic cell area               not restated here    14,222 µm² (95,062
                                                   cells with taps)
Starting utilization          66.67%               66.04%
Power on the workload at TT   195.64 mW (r19)      210.7 mW (r25, r26)
Leakage part of that power    2.71 mW (r27)        2.71 mW (r26)
Static IR drop VDD / VSS      2.36% / 1.58%        2.59% / 1.72% (r25)
Insertion core_clk / qe_clk   352.2 / 276.7 ps     359.7 / 276.6 ps
Skew core / qe / apb at SS    6.0 / 2.3 / 0.6 ps   7.1 / 2.6 / 0.8 ps
Macro offsets built at SS     -98.1 to -105.0 ps   -99.4 to -104.4 ps
Worst slew                    239.8 ps             242.1 ps (rebuffer2399)
Wire length                   787,734 µm           825,388 µm (flow)
============================  ===================  ====================

The grade's figures under "flow" are the router's own report of r24 and
those under "risk report" come from ``make fast-risk-report`` on the same
database; the others are sign-off's or the clock report's.

The leakage part is sign-off's own leakage figure of the power check at TT:
for release 1.2 from r26, and for release 1.1 from ``signoff run
signoff/mpd_eco.toml --only rebuilt,power`` on the rebuilt ECO (record
r27), which gave r19's 195.64 mW again. Summed from the check's table of
instances, the macros take 2.58 mW of it in both releases and the standard
cells 0.131 mW (release 1.1) and 0.134 mW (release 1.2), so the grade's
higher SLVT share costs about 3 µW. The rise of power with the grade comes
from the clock rate, the macros' 147.1 to 158.4 mW above all.
