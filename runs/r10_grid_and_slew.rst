==============================================
r10 Power grid vias and slew on detoured nets
==============================================

The layout was rebuilt from the frozen netlist (RTL of commit 9736f9a,
80,205 cells) three times, with the changes of commits 419d162, 5f67c85 and
18b76aa in turn.

The first whole sign-off run (r08) found 592 M6.W.2 and 84 V7.M7.EN.1
markers at the 2.16 µm pitch of the M5 straps. The grid stacked vias from
the M5 straps straight to the 1.6 µm M8 straps, so each stack left a landing
pad 1.6 µm wide on M6 and M7, where M6 allows at most 0.544 µm. M6 straps of
0.288 µm and M7 straps of 0.544 µm (sizes of the layers' width tables) now
join M5 to M8 at the mesh pitch, with the V6 cut pitch widened. Sign-off's
drc check on the first new layout (``--only drc``) then found no marker of
either rule; its only failing items were the two pending rows, which were
removed::

  fail pending/rule/M6.W.2: nothing fails under the pending row mpd:drc:rule/M6.W.2: remove the row
  fail pending/rule/V7.M7.EN.1: nothing fails under the pending row mpd:drc:rule/V7.M7.EN.1: remove the row

``--only slack,electrical`` on the same layout passed slack (36 of 36) and
failed electrical on slew at SS in both modes::

  fail slew/func/SS: 11 pins over; worst u_front.u_lookup._04522_/A 0.4055 ns (at most 0.32)

The failing pins lay on nets from the channel between the two PT columns
to the centre, which the router carried round the lookup columns: one had
239 µm of wire for a span of 42 µm. The core height of whole rows had left
two free rows above the lookup columns (the columns step by 2.16 µm), so the
core now steps by 2.16 µm in y and the columns reach the north edge. That
moved the detours but did not remove them; the crowded gcells stay at the
north-west corner, where the ingress band meets the lookup columns.

Slew repair was then added at global route and in the ECO stage. Both work
from placement estimates, which do not see a detour: the ECO's repair put
BUFx2 buffers beside the drivers and left misses of up to 502 ps. The ECO
now reads the violating nets from the extracted routes, gives buffer and
inverter drivers the strongest size of their kind, and puts a BUFx12f at
any other driver. The misses at each step are given in the following table.

==========================================  ==================  =============
Step                                        Slew and load       Setup core /
                                            misses (flow)       qe at SS (ps)
==========================================  ==================  =============
global route, before repair                 108                 -21.4 / +46.7
global route, after slew and timing repair  62                  -25.3 / +4.2
detailed route                              35                  +32.3 / +7.6
ECO with placement-based slew repair        9                   +32.3 / +7.6
ECO with driver upsizing (18b76aa)          0                   +32.3 / +7.6
==========================================  ==================  =============

The last layout has no router marker and hold of +5.6 ps at FF (flow
report, one corner a session). Its die is 224.640 × 151.200 µm at 65.34%
starting utilization. The cause of the detours themselves, the crowding at
the north-west corner, is not removed; the ECO mends their drivers only.
