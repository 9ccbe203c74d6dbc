==============================================
r13 Lookup columns below the north edge
==============================================

The routed layout of run r12 carried nets from the lookup channel to the
centre and to the ingress band round the lookup columns, and the ECO stage
mended their drivers for slew. This run found the cause and moved the
lookup columns. Every build used the frozen netlist (RTL of commit 9736f9a,
80,205 cells) and the flow files of commit ea0bb9e, with only
``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/settings.tcl`` changed,
in a build folder of its own at 4 threads. Each was judged at placement and
at global routing: the clock tree stage, then the global route and its
repair as ``flow/route.tcl`` runs them, stopped before detailed routing.
The build with the unchanged files gave the same global-route figures as
the layout of r12 (-69.8 ps, 848 report markers, 108 slew and load misses),
so it stands for that layout below.

Cause
=====

``make route-detours`` on the routed database of r12 (``6_route.odb``) and
its ECO log gave the following lines. Nets of at most four pins and a span
of at least 20 µm are ranked::

  worst ratio                                    6.19
  nets over 2 times their span                    313
  nets over 3 times their span                     87
  wire beyond span on nets over 2               24901 um
  ECO drivers upsized for slew                     14
  ECO strong buffers for slew                      15
  slew and load misses before the ECO              68

The worst ratios belong to nets between the ingress band and the lookup
channel near the north edge, such as u_front.u_lookup._02599_ from x =
18.7 µm to page_data[13] at x = 43.5 µm (25.6 µm span, 149.9 µm of wire).
The longest detours are nets of the ingress stage that span 65 to 87 µm
and run 195 to 230 µm of wire.

At global routing 802 of the 848 markers of the congestion report lay in the
north-west (x below 85 µm, y above 100 µm), and the router named the
tightest area at (23.9, 143.6) µm, the north-east corner of the ingress
band. Over a macro, M2 to M4 are taken by its obstructions and M5 and M7 run
north to south, so M6 is the only layer east to west. The layer use over the
columns, from the guides of the first global route, is given in the
following table (percent of the tracks left free by the supply straps; the
layer adjustment leaves 75%).

======  =========  =======  =========  =========
Layer   PT0        Channel  PT1        IT
======  =========  =======  =========  =========
M3      0.2        89.8     0.2        0.6
M5      20.4       73.4     15.9       13.7
M6      69.0       63.1     77.9       69.8
M7      43.4       71.6     39.8       32.0
======  =========  =======  =========  =========

Over a PT column the macro grid's M5 straps (0.312 µm, one every 1.08 µm)
take 112 of 348 M5 tracks, and the core grid's M6 straps (0.544 µm pairs at
10.8 µm) take 142 of 1,312 M6 tracks. The grid's via stacks lie under these
straps. M5 and M7 are lightly used there, so the straps bind only through
M6.

The channel holds 1,319 cells of the lookup unit (among them 116 check-stage
data flops, 64 table read flops and 49 selected-entry flops), 125 RA
write-data flops of the merge stage, 64 table-access staging flops and 191
ingress cells, which fill about half of its area. The page and check
stages carry the 512-bit beat data, so the beat bus runs through the lookup
region too. The channel has room, but its nets have only M6 over the
columns, and with the columns flush with the north edge the next way east
or west is round their south end, 84 µm down and back. These legs make the
high M3, M5 and M7 use in the channel.

Fix
===

The lookup columns stand 30.24 µm (14 macro steps) below the north edge,
with their tops at 118.56 µm (PT) and 117.60 µm (IT) in place of 148.80 and
147.84 µm. Order and facing are unchanged. The RA and SB columns stay flush
with the north edge. The PT and IT macros also get a macro grid of their
own, whose M6 straps at a 32.4 µm pitch replace the core grid's at 10.8 µm
over them and join the core M7 straps. Over a PT column six M6 straps are
left of fifteen, and the M6 tracks under straps fall from 142 to 49.

Other floorplans were tried at placement first, with the placement stage's
estimate of global routing. They are given in the following table, with
the worst core_clk setup slack at placement.

=================================================  =========  ===================
Floorplan                                          WNS (ps)   Congested gcells,
                                                              horizontal /
                                                              vertical
=================================================  =========  ===================
r12, three columns flush with the north edge       +71.9      548 / 110
PT over IT in two columns facing one channel       +11.4      1,187 / 2
Same, channel 26.8 µm (centre width kept)          +69.3      3,165 / 66
Same, ingress band 31 µm, channel 17.8 µm          +68.5      3,665 / 87
r12 with a lookup channel of 16 µm                 +76.5      588 / 404
Columns 30.24 µm below the north edge              +56.7      494 / 45
Same, with the tables' own M6 straps               +58.4      531 / 51
=================================================  =========  ===================

Two columns of PT over IT bring every lookup pin to one channel, but they
are 127 µm tall and leave 19 µm below them, so the traffic east crowded
M6 over the second column. A wider channel moved the crowding to the south
of the RA columns.

Results at global routing
=========================

The figures of the three builds at global routing are given in the
following table. Overflow counts gcell edges over the adjusted capacity
(tracks over in brackets), all with free tracks left. Setup and hold are
the slow corner's, with 5% derates on estimated wires.

==============================================  ===============  ==============  ==============
Figure                                          r12 floorplan    Columns lower   Columns lower,
                                                                                 table straps
==============================================  ===============  ==============  ==============
Overflow, first global route                    1,044 (1,156)    750 (769)       723 (752)
Overflow, after repair                          1,513 (1,548)    660 (668)       618 (639)
Report markers in the north-west                802 of 848       7 of 735        6 of 699
Markers at the west face of the RA columns      8                636             607
Worst ratio of routed length to span            5.16             2.55            2.90
Nets over 2 / 3 times their span                303 / 68         8 / 0           10 / 0
Wire beyond span on nets over 2                 24,557 µm        263 µm          331 µm
Slew and load misses                            108              0               0
Setup core_clk before / after repair            -69.8 / -14.8    -29.2 / +4.9    -23.4 / +39.8
Setup qe_clk after repair                       +3.4             +7.9            +5.8
Hold scan_clk before / after repair             -29.3 / +6.1     -77.0 / -77.2   -32.0 / +5.1
==============================================  ===============  ==============  ==============

The route lengths here are those of the global route (one gcell added to
each wire), so they read higher than the same measure on drawn wires. The
north-west of the congestion report before and after the fix is shown in
``runs/r13_northwest_congestion.png``: the markers (crosses) of the first
global route over the placed layout after the clock tree stage, from x = 0
to 120 µm and y = 56 to 151 µm, r12 on the left. It was drawn by
``scripts/layout_png.tcl`` from each build's ``5_cts.def`` and congestion
report, cut with ImageMagick and reduced to 16 colours by pngquant.

Open points
===========

- Detailed routing, the ECO, fill and sign-off were not run on the new
  floorplan, so router markers, the ECO's slew repairs and sign-off slack
  are not known. The table grid's M6 ends and its V6 vias (at the core
  grid's cut pitch) are unchecked by the rule deck, and static IR drop was
  not computed. Its supply check passed (all shapes connected).
- The crowding moved to the west face of the RA columns (x = 135 to
  150 µm), where 607 of the 699 markers lie. Over those columns too only
  M6 runs east to west. The longest detours left are RA write-data nets
  whose driver stands 107 to 161 µm from its macro (up to 112 µm of wire
  beyond the span), each under twice its span. Such nets were already
  among the longest detours of r12.
- With the columns lowered but the core grid's M6 straps kept, shift-mode
  hold from sq_ready to the output stage failed at 1,918 ends (-77 ps) and
  repair left 1,402. The final build shows no such miss, but the cause was
  not found.
- The ranking of ``make route-detours`` leaves out nets of more than four
  pins and spans under 20 µm. Its layer use comes from the routing guides,
  which the router widens, so it compares builds and is not a track count.
- The clock tree stage of the final build added 4,982 hold cells (2.77% of
  the cell area), against 4,612 (2.67%) with the r12 floorplan. Its
  scheduled offsets were within 9.3 ps of the schedule at SS.
- The gap is a fixed distance and does not depend on the cell count, but
  no other netlist was run, nor the constraints of later commits.
