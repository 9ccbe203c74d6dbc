=====================================================
r22 First layout of release 1.2, pins placed anew
=====================================================

The first layout of the 1.15 GHz grade ran the release 1.0 flow on the
patched RTL synthesized at 869 ps (higher effort: 79,570 cells, 4 ps short
of 869 ps by the synthesis estimate), with the skew schedule's start values
(commit ffb5cf6, before the pin table). Attempt 1 of the plan (specification
section 17.7), threshold voltage and sizing, needed nothing beyond the
period and the netlist: the repair after the clock tree closed setup.

============================  =============  ==============
Stage                         core_clk WNS   Failing
============================  =============  ==============
Placement (before repair)     -95.6 ps       127
Clock tree, after repair      +24.8 ps       0
Global route, after repair    +27.1 ps       0
Detailed route (extracted)    +42.0 ps       0
Sign-off slack, func SS       +50.4 ps       0
============================  =============  ==============

Sign-off's slack and electrical checks (``--only slack,electrical``) passed,
with worst hold +9.7 ps (shift SS), and the clock report passed every
target (insertion 350.0 ps, skew 8.0 ps, offsets within 7 ps of the
schedule, hold buffers 4.41%, SLVT 0.66%). The merge loop, 30.5 ps short in
release 1.1 at 869 ps (r21), kept +52.0 ps, and the ECO's decode path
+69.7 ps.

The layout was not kept. Its abstract differed from release 1.0's in 1,829
lines: the pin placer of the floorplan stage follows the netlist it is
given, so with the new netlist it moved the pins (apb_clk from 64.752 to
72.624 µm on the south edge, for one). The grade must keep release 1.0's
pins, layers and order, which sign-off's frozen check holds against the
rebuilt release 1.0 layout, so its whole run was stopped before any check
had finished.

Fix: the floorplan stage copies the pins shape by shape from a pin table
(``fast/pins.csv``, generated from the rebuilt release 1.0 layout by ``make
fast-pin-table``) when the flow is given one, and places them otherwise.
Release 1.0 and the release 1.1 ECO, rebuilt from the changed scripts,
still give DEFs byte-identical to r16's and r19's. The next layout is r23.
