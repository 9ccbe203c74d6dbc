=====================================
Release 1.2 against release 1.3
=====================================

Release 1.2 (core_clk 869 ps, no clock gate) is given by its sign-off run
r26 and release run r27 on 1fec15a, its layout r24 and, for power by class,
its rebuild r28. Release 1.3 (the same period, a gate on each of the 36
macro clock pins) is given by its sign-off run r33 on a clean checkout of
72e1427 and by the project's checks and reports on the same layout (r31,
rebuilt to the same final DEF by r33).

Power on the workload at TT, by class, in mW:

=================================  ===========  ===========
Class                              Release 1.2  Release 1.3
=================================  ===========  ===========
Macro clock pins, PT               6.18         2.11
Macro clock pins, IT               6.18         2.10
Macro clock pins, RA write         24.73        16.82
Macro clock pins, RA read          24.73        8.37
Macro clock pins, SB write         24.73        8.37
Macro clock pins, SB read          26.90        8.37
Macro data and enable pins         0.56         0.51
Macro leakage                      2.58         2.58
Fixed macro power of the limits    41.80        41.80
Flop clock pins                    26.74        26.73
Flop data                          2.95         2.97
Clock trees and gates              13.05        12.73
Combinational logic                6.28         6.35
Repair and port buffers            2.68         2.65
Hold buffers                       0.43         0.52
Standard-cell leakage              0.13         0.13
Total                              210.68       143.13
=================================  ===========  ===========

Worst slack by mode and corner, sign-off's, the clock-gating checks
included:

============================  ===================  ====================
Slack by mode and corner      Release 1.2 (r26)    Release 1.3 (r33)
============================  ===================  ====================
Setup func SS                 +56.9 ps             +39.6 ps
Setup func TT                 +161.9 ps            +156.9 ps
Setup func FF                 +206.2 ps            +202.7 ps
Setup shift SS / TT / FF      +5.35 / 5.45 /       +5.37 / 5.46 /
                              5.50 ns              5.51 ns
Hold func SS / TT / FF        +27.9 / 15.8 /       +30.9 / 17.6 /
                              8.5 ps               9.5 ps
Hold shift SS / TT / FF       +2.9 / 6.3 /         +15.9 / 13.6 /
                              7.4 ps               9.5 ps
============================  ===================  ====================

Worst path of each class at SS, by the risk report on the routed database
unless sign-off is named:

========================================  ===================  ====================
Class                                     Release 1.2 (r24)    Release 1.3 (r31)
========================================  ===================  ====================
Whole block                               +56.9 ps, merge      +39.6 ps, sign-off,
                                          loop, sign-off       u_rptr_sync.q[7] to
                                                               stat_level[6]
Merge loop and its loads                  +51.1 ps             +52.7 ps
IT read to check                          +100.6 ps            +90.5 ps
Macro groups, worst into or out of        +84.9 ps (SB read)   +90.5 ps (IT out)
Clock-gate enables, worst group           no gates             +87.4 ps (SB read)
========================================  ===================  ====================

The remaining figures:

============================  ====================  ====================
Figure                        Release 1.2           Release 1.3
============================  ====================  ====================
Clock gates                   0                     36 (ICGx8DC, LVT),
                                                    one a macro clock pin
Gated flops                   0                     0
SLVT share of the cells       0.68% (644 of         0.68% (662 of
                              94,819)               96,644)
Hold buffers                  6,496, 3.79%,         8,311, 4.74%,
                              539 µm²               679 µm²
Logic cell area               14,222 µm²            14,323.5 µm²
Starting utilization          66.04%                66.03%
Static IR drop VDD / VSS      2.59% / 1.72%         1.66% / 1.10%
Insertion core_clk / qe_clk   359.7 / 276.6 ps      347.7 / 287.0 ps
Skew core / qe / apb at SS    7.1 / 2.6 / 0.8 ps    7.8 / 4.6 / 0.8 ps
Macro offsets built at SS     -99.4 to -104.4 ps    -84.0 to -101.4 ps
                              (schedule -100)       (schedule -85, -100)
Wire length                   825,389 µm            801,863 µm
============================  ====================  ====================

Release 1.3 spends 1,815 more hold buffers than release 1.2, most of them
from the ECO's 10 ps hold aim on scan chains within a tree, which no path
needs for hold to pass (record r30), and saves 67.6 mW, 67.1 mW of it at
the macro clock pins. Its worst shift hold moved from +2.9 ps to +15.9 ps at SS
and its worst setup from +56.9 ps to +39.6 ps, on a path of the submission
buffer's write side that the gates do not touch.
