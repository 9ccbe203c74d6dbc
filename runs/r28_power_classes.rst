=================================================
r28 Release 1.2 rebuilt, workload power by class
=================================================

Release 1.2 was rebuilt from the committed files of b70dd89 with
``make fast-gds`` at eight threads, and its workload power taken with
``signoff run signoff/mpd_fast.toml --only power``. The run gave 210.68 mW,
r26's figure, on the locked workload at TT and 869 ps (SIGNOFF PARTIAL, as
every ``--only`` run is). The final DEF of this build has the digest (sha256
of the whole file, which holds no date or version stamp)::

  release 1.2   5907d73b0f271367d6671b39f1ac286fac22cdf9efe3111e19483f5dac45075f

r26 recorded no digest of its release 1.2 DEF, so this build is tied to r26
by its figures: power 210.68 mW, and the flow's final report of core_clk
setup +44.8 ps at SS and hold +8.7 ps at FF, as in r24.

Power by class
==============

``scripts/power_classes.py`` read the run's instance table and the
workload's activity file and gave the following table. It charges each macro
clock pin 1.345 pJ a transition, the Liberty figure, at the toggle rate of
the activity file, and takes a flop's clock-pin share from the flops of the
same cell whose output never toggles (one cell of the 18,618 flops had no
such flop and was fitted over its flops instead).

::

  Class                                              mW  Share
  macro clock pins, PT                             6.18   2.9%
  macro clock pins, IT                             6.18   2.9%
  macro clock pins, RA write                      24.73  11.7%
  macro clock pins, RA read                       24.73  11.7%
  macro clock pins, SB write                      24.73  11.7%
  macro clock pins, SB read                       26.90  12.8%
  macro data and enable pins                       0.56   0.3%
  macro leakage                                    2.58   1.2%
  macro fixed power of the limits                 41.80  19.8%
  flop clock pins                                 26.74  12.7%
  flop data                                        2.95   1.4%
  standard-cell leakage                            0.13   0.1%
  combinational logic                              6.28   3.0%
  clock trees and gates                           13.05   6.2%
  hold buffers                                     0.43   0.2%
  repair and port buffers                          2.68   1.3%
  test control trees                               0.00   0.0%
  total                                          210.68

  Group      Macros       mW   Duty  Idle mW
  PT              2     6.18  0.341     4.08
  IT              2     6.18  0.340     4.08
  RA write        8    24.73  0.680     7.92
  RA read         8    24.73  0.339    16.36
  SB write        8    24.73  0.339    16.36
  SB read         8    26.90  0.311    18.53

  Bank                              Flops   Mean  Highest
  context tags, masks and fields     5887  0.004    0.375
  RA write stage                      583  0.168    0.338
  ordering rows                      3080  0.001    0.072
  slot register                       525  0.085    0.153
  beat pipeline                      2497  0.163    0.175
  slot queue numbers                 1536  0.001    0.001
  SB output stages                   1580  0.077    0.164
  error log                          1242  0.000    0.002
  APB registers                       332  0.002    0.065
  other flops                        1356

The duty is the share of time that the macro's enable is high, which is the
share of cycles with an access, and the idle power is what a gate on the pin
removes: 67.33 mW in all. The bank columns are the output toggles per clock
edge, a lower bound of each bank's enable rate, since the activity file
holds no enable net of a flop. The 18,618 flops draw 26.74 mW at their
clock pins, about 1.25 fJ a flop a cycle.

What was decided
================

The macro clock pins alone take 113.26 mW, and a gate on each removes
67.33 mW, which brings the block to an expected 143.4 mW against the target
of 179.0 mW. The flop banks are left ungated, as the mpd Specification,
section 18.2 gives with its reasons. The tables above are those of section
18.1 and 18.2.

Not done: the activity was not split by workload phase, and the enable
rates of the flop banks were not measured directly.
