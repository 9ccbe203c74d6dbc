==============================================
r18 Release 1.1 ECO, bounds and trial layouts
==============================================

Release 1.1 changes the MALFORMED rule for a zero-length write and drops a
passing one at the check stage (mpd Interface Specification, section 3). The
change is a functional ECO on the routed database of release 1.0, which
``make gds`` rebuilds from the frozen files: its final DEF was compared with
that of r16 and is equal apart from the tools' stamp lines. The trials below
ran on that database with scripts that became commit 6983b5c, each judged
with the router's own extraction. Only the last one is the ECO of the
release.

Bounds
======

Before the first layout run, ``make eco-cone`` synthesized the patched RTL
with the release 1.0 script and traced the next-state cones of the 13
registers that the patch changes: the four decode reason bits and the eight
page entry selects of the ingress, which follow the MALFORMED rule, and the
check stage's chk_valid, which drops the passing zero-length write. The
whole cones, down to registers, macros and ports, give the bounds that
signoff/mpd_eco.toml holds as goals::

  changed registers                      13
  whole cones: cells                    406
  whole cones: nets                     408
  whole cones: leaf nets                346
  whole cones: nets that lose loads      172
  bound cells_added                     419
  bound nets_rerouted                   952

cells_added may be every cone cell and one hold buffer at each changed
register (406 + 13). nets_rerouted may be every new net, every leaf net that
gains a load and every routed net that loses one, with the two nets of each
hold buffer (408 + 346 + 172 + 26). cells_moved must be 0. The bounds count
no removed net, and the sign-off figure nets_rerouted turned out to count
them (trial 1); the bounds were kept as derived.

Trial 1, whole cones
====================

The 406 cone cells were copied into the database with their nets, the 13 D
pins moved to the new cones and 145 cells that lost every load were swept.
No place was free near the ingress and the lookup, so legalisation moved 213
new cells over more than 12 rows, one by 27.8 µm. The router's SS setup
fell from +37.7 to -17.4 ps (3 ends on chk_valid and the entry selects) and
sizing brought it to +1.1 ps. ``signoff run signoff/mpd_eco.toml --only
frozen,goals`` gave::

  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass cells_moved: 0 (at most 0)
  pass cells_added: 406 (at most 419)
  fail nets_rerouted: 1459 (at most 952)

A compare of the two DEFs found 909 nets with changed wires, 408 new and 145
removed. The copies repeat logic that the layout already has, such as the
62-bit multiplexer between the two interface table macros and the RID,
PASID and queue compares behind it, whose leaves alone are 346 nets, and the
router moved some 390 neighbouring nets while it cleared its markers.

A second run of the same cones with the setup repair limited to sizing (no
buffer removal, no moves, no change to the tree) was replaced by trial 3
before it was judged.

Trial 3, shared cones
=====================

The cones are now copied only down to the nets whose function the routed
design already has. Every net of both netlists is simulated over 16,384
random patterns, with the outputs of registers, macros and ports as named
leaves drawn at eight densities of ones from 1/32 to 31/32, so that rare
conditions such as a 10-bit Length of 1 are met. A cone net whose values
equal those of a routed net is read from that net. This copied 33 cells and
swept 16, and the equivalence check of the result against the patched RTL
failed::

  Verdict: NOT-EQUIVALENT (exit 1)
  Found difference for PO: u_front.u_lookup.u_it_ram_0.u_macro.addr_in[7]

A second simulation from another seed found 681 false pairs among the
candidates, all of them nets that are nearly constant under the patterns,
such as wide AND terms, which match many unrelated nets.

Trial 4, the ECO of release 1.1
===============================

A match now needs at least 64 ones and 64 zeros among the 16,384 patterns,
and must hold again under 65,536 patterns from another seed. The ECO copied
51 cells and swept 27; the equivalence check of the routed netlist against
the patched RTL passed (EQUIVALENT, exit 0). The router's figures, SS for
setup and SS and FF for hold, both modes together::

  path group     setup_ss  hold_ss  hold_ff
  release 1.0      +37.7    +31.6     +9.9    core_clk
  cones routed     -28.1    +31.6     +9.9
  after sizing     +11.8    +31.6    +10.0

Sizing changed the new cells and one release 1.0 cell, and added none. The
worst path runs from the TLP format register through the release 1.0
reason terms into four new cells before an entry select, 12 logic levels in
all. The DEF compare gives 205 nets with changed wires, 51 new and 27
removed, under the bound of 952. The frozen check, the goals and the rest of
sign-off are judged on the release commit (run r19).

Not checked here
================

The trials were judged with the router's extraction and with the frozen and
equivalence checks only. Trial 2 was not judged. The bench of release 1.1
was run in the simulator on the patched RTL; its sign-off runs are in r19.
