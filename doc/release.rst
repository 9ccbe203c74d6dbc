=====================
mpd Release Notes
=====================

1 Release 1.1
=============

1.1 Change
----------

Release 1.1 lets a zero-length write through the checks. Release 1.0 dropped
a memory write with Length 1 and both byte enables 0000b as MALFORMED and
logged a record, although the PCI Express Base Specification (Transaction
Layer, First/Last DW Byte Enables rules) allows it. From release 1.1 a First
DW BE of 0 is MALFORMED only above one DW, and a zero-length write that passes
every check is dropped at the check stage without a record, so it reaches no
context, list, counter or slot (mpd Interface Specification, section 3; mpd
Design Review, R19). Every other beat behaves as in release 1.0.

1.2 ECO
-------

The frozen RTL, bench, model, constraints, flow and sign-off configuration of
release 1.0 are unchanged, and ``make gds`` rebuilds its routed database. The
change is held as patches in eco/ (RTL, reference model, bench), which make
applies to a copy under build/eco. The ECO stage (eco/layout.tcl) reads the
routed release 1.0 database, copies into it the part of the changed
registers' cones that it lacks, sweeps the gates that lost every load, places
the new cells with every release 1.0 cell locked, routes the touched nets and
repairs setup by sizing. The flow's fill and final stages follow. The
following table gives the ECO's figures in run r19, against the bounds that
were derived from the whole cones before the first ECO run (run record r18).

=================  ========  =========
Figure             Measured  Bound
=================  ========  =========
Changed registers  13        -
cells_added        51        419
cells_removed      27        -
cells_resized      1         -
cells_moved        0         0
nets_rerouted      282       952
=================  ========  =========

1.3 Sign-off
------------

Release 1.1 is commit af1525c. The runs that signed it off are given in the
following table, both on that commit. The commits after it change documents
and the record of r19 (runs/signoff.csv) only.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r19    af1525c  make signoff SIGNOFF_FLAGS=--record, from a  SIGNOFF PASS,
                clean checkout                               31 checks;
                                                             project checks
                                                             all passed
r20    af1525c  signoff run signoff/mpd_eco.toml --release,  SIGNOFF PASS,
                on the build of r19                          32 checks, 1
                                                             fault, record
                                                             matched
=====  =======  ===========================================  ===============

signoff/mpd_eco.toml includes the locked limits unchanged. Its [frozen]
table starts from the rebuilt release 1.0 database and keeps pins, pin
order, outline, placement and clock tree, with the 27 swept cells as the only
start cells that may be missing, and its goals hold cells_moved at 0 and
cells_added and nets_rerouted within the bounds of the table above. Its
project fault restores the release 1.0 MALFORMED rule in the patched copy,
and the bench fails on it.

1.4 Targets
-----------

The targets of the specification are given in the following table with the
figures of release 1.1 and of release 1.0 (r16). Slack, slew, drop and power
of release 1.1 are sign-off's figures of r20, and the clock figures come from
the project's clock report in r19, on the same build.

=============================  =====================  ==================  ==================
Target                         Limit                  Release 1.1         Release 1.0 (r16)
=============================  =====================  ==================  ==================
Die area (outline goal)        33,966 µm²             33,966 µm²          33,966 µm²
Throughput                     1000 beats/kcycle      1000                1000
Setup at SS with 5% OCV        0 ps                   +29.2 ps func       +46.8 ps func
Hold at SS, TT and FF          0 ps                   +8.6 ps (shift,     +8.6 ps (shift,
                                                      FF)                 FF)
Insertion, core_clk, qe_clk    380 ps                 352.2, 276.7 ps     352.2, 276.7 ps
Hold buffers                   under 7% of cell area  4.55%               4.55%
SLVT share                     35% of cells           0.17%               0.15%
Worst slew                     320 ps                 239.8 ps            239.8 ps
Static IR drop per rail        3%                     2.36% VDD, 1.58%    2.36% VDD, 1.58%
                                                      VSS                 VSS
Power                          none                   195.64 mW           195.63 mW
=============================  =====================  ==================  ==================

1.5 Hand-off
------------

``make eco-handoff`` builds the views of section 2.4 from the ECO's database
into build/eco/handoff, and ``make eco-handoff-check`` reads them back as
``make handoff-check`` does. The abstract and the three timing models are
committed under handoff/1.1 and compared by the check rebuilt of
signoff/mpd_eco.toml. The abstract equals that of release 1.0, since pins,
outline and obstructions are frozen.

1.6 Known limitations
---------------------

The limitations of release 1.0 (section 2.5) hold for release 1.1. The ECO
adds the following.

- The ECO reads a routed net in place of a cone net where simulation finds
  equal values, and only the equivalence check of the result proves the
  match (run record r18).
- The bound on nets_rerouted was derived without the nets of the swept
  cells, which the frozen check counts.
- The worst setup path runs through new cells of the ECO to a page entry
  select (+29.2 ps at SS, against +46.8 ps in release 1.0), since the new
  cells stand where space was left, up to 12.5 µm from their neighbours.
- The zero-length steps of the bench time the timeout flush to one register
  poll, about 40 core cycles, and send no zero-length write to a listed
  line, under the OVERLOAD flag, in the cycle of a flush or beside a table
  write in flight.

1.7 Rebuilding
--------------

``make signoff`` rebuilds release 1.0 from an empty build folder, applies the
ECO and runs the whole sign-off of signoff/mpd_eco.toml, then every project
check on the ECO's database (``make eco-checks``). ``make signoff-1.0`` is the
sign-off of release 1.0 alone, with signoff/mpd.toml and the project checks
on its own database.

2 Release 1.0
=============

2.1 Content
-----------

Release 1.0 of mpd is the MMIO portal decoder of the scalable-IOV NIC as one
flat ASAP7 block: 83,128 synthesized standard cells and 20 SRAM macros in a die of
224.640 × 151.200 µm (33,966 µm², the outline frozen with the RTL), closed at
1.05 GHz on core_clk with a scheduled clock skew, in modes func and shift at
SS, TT and FF. The release holds the items listed in the following table.

====================  ==========================================================
Item                  Where
====================  ==========================================================
RTL                   rtl/, top mpd, with the SRAM wrappers and macro models
                      (macros/)
Testbench             tb/ and the reference model model/, twelve runs
Protocol models       formal/, reassembly and ordering
Constraints           constraints/, modes func and shift, and the layout
                      repair constraints
Layout flow           flow/ (floorplan to ECO and fill), scripts/ (reports and
                      the project's checks), Makefile
Sign-off              signoff/mpd.toml with the locked limits, the skew
                      schedule and the pending list
Hand-off views        handoff/ (abstract and timing models), the rest built by
                      make handoff
Documents             doc/ (specification, interface, integration notes,
                      design review, these notes), runs/ (run records)
====================  ==========================================================

The release differs from the first signed-off layout (run r12) in the overload
rule that closes design review R17, a stage count and a level that sq_ready
only selects, constraints that time every reset and scan input, lookup
columns below the north edge, test control trees with a slew target of their
own, an ECO that repairs both modes, the hand-off views and the project faults
(mpd Design Review, section 2).

2.2 Sign-off
------------

Release 1.0 is commit dbb83ab. Its layout and the files that sign-off reads
are those of the commits given in the following table, and every later
commit rebuilds the same layout with ``make gds``. After 59f19d4 the commits change documents and the
protocol models, commit 8ed05d5 adds one step to the bench run late_splice,
on which the sign-off functions were run again, and commit d3b79a5 adds a
check of the frozen core to the floorplan script. A rebuild of d3b79a5 from
an empty build folder gave a final DEF and netlist equal to r16's, apart
from the tools' stamp lines, and hand-off views equal to the committed
ones.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r16    7decc1f  make signoff SIGNOFF_FLAGS=--record, from a  SIGNOFF PASS,
                clean checkout                               30 checks;
                                                             project checks
                                                             all passed
r17    59f19d4  signoff run signoff/mpd.toml --release, on   SIGNOFF PASS,
                the build of r16                             31 checks, 15
                                                             faults, record
                                                             matched
r17    8ed05d5  signoff run signoff/mpd.toml --only lock,    PARTIAL, all 7
                design,bench,coverage,mutants,faults, and    passed
                --only gatesim on r16's netlists
=====  =======  ===========================================  ===============

Between 7decc1f and 59f19d4 only the testbench (two late_splice steps), the
project faults, the record of r16 (runs/signoff.csv), the as-built offsets
of the skew schedule, documents and pictures changed. Each run has its
record among the run records of the repository.

2.3 Targets
-----------

The targets of the specification and the figures of r16 are given in the
following table.

=============================  =====================  ==================================
Target                         Limit                  Measured (r16)
=============================  =====================  ==================================
Size                           about 80,000 cells     83,128 standard cells, 20 macros
                                                      (synth_cells 83,128)
Die area (outline goal)        33,966 µm²             33,966 µm², 224.640 × 151.200 µm
Throughput                     1000 beats/kcycle      1000
Latency to the slot write      10 core cycles         8 by design
Setup at SS with 5% OCV        0 ps                   +46.8 ps func, +5.31 ns shift
Hold at SS, TT and FF          0 ps                   +8.6 ps (shift, FF)
Insertion, core_clk, qe_clk    380 ps                 352.2 ps and 276.7 ps at SS
Skew of unscheduled registers  60 ps                  6.0 ps at SS, 9.2 ps at FF
Scheduled offsets              built within 20 ps     -98.1 to -105.0 ps at SS
                                                      against -100
Hold buffers                   under 7% of cell area  4.55%
SLVT share                     35% of cells           0.15%
Starting utilization, aspect   66%, 1.5:1             66.67%, 1.500
Worst slew                     320 ps                 239.8 ps
Static IR drop per rail        3%                     2.36% VDD, 1.58% VSS
Power                          none                   195.6 mW at the workload's activity
=============================  =====================  ==================================

2.4 Hand-off
------------

``make handoff`` builds the views listed in the following table into
build/handoff from the routed database. The abstract and the three timing
models are committed under handoff/, and the sign-off run compares them with
the views it builds (check rebuilt). The netlists, SPEF and GDS are built, not
committed.

==================================  ==========================================
View                                Content
==================================  ==========================================
mpd.gds                             layout, SRAM macros as empty cells
mpd.lef                             abstract, M9 supply pins, obstructions
mpd_ss.lib, mpd_tt.lib, mpd_ff.lib  timing models of the ports in mode func
mpd.v, mpd_pg.v                     netlist with the scan chains, and with
                                    supply pins
mpd.spef                            parasitics (one set serves every corner)
mpd_func.sdc, mpd_shift.sdc         constraints of each mode
skew_schedule.csv                   macro clock offsets, as built
mpd_scan.txt                        scan chains: ports, domain, length, order
==================================  ==========================================

``make handoff-check`` reads the abstract and each model into an empty top and
compares every port with the flat block within 3 ps. The bound on the reset
pins is a known miss of the views (mpd Integration Notes, section 9).

2.5 Known limitations and open rows
-----------------------------------

signoff/pending holds no row, so no check of the release is open. The known
limitations of the release are the following, and the integration notes
give those that concern the chip (mpd Integration Notes, section 10).

- The overload rule drops good split doorbells in its named case: those to a
  line that an overload flush listed within the last one to two discard
  periods, and every split doorbell while the floor flag is set (mpd
  Specification, section 6.6). OVERLOAD.DROPS counts them.
- The protocol models check the rule at their small sizes only (Protocol
  model checks, section 7).
- Two mutants of sign-off's draw survive within its bars, since their effect
  never reaches the ports (README, open items).
- The page compare by which a table token clears a listed line has no bench
  step.
- The SRAM macros have a typical timing view only and no layout, so every
  slack through a macro is an estimate and the GDS holds them as empty cells.
- Static IR drop was computed with the rails fed over their M9 pin shapes.
- The Liberty views do not carry the bound on the reset pins, and outputs
  lose up to 33 ps of margin at chip level.
- Scan covers shift only.

2.6 Rebuilding
--------------

A clean checkout rebuilds everything from its committed files and the
installed tools. ``make signoff`` synthesizes, lays out to GDS, builds the
hand-off views, runs the whole sign-off and then every project check, and
fails if any failed; it takes about two hours and up to 36 GB.
``signoff run signoff/mpd.toml --release`` then judges the release bars on
the same build. ``make ci`` is the test command of every landing, and
The README lists the other targets. build/ may be a link to a folder outside
the checkout.

3 Release 1.2
=============

3.1 Change
----------

Release 1.2 is the function of release 1.1 with core_clk at 869 ps
(1.15 GHz), synthesized and laid out again in the die and pins of release
1.0 (mpd Specification, section 17). It is superseded by release 1.3
(section 4) and still rebuilds with ``make signoff-1.2``. Its RTL and bench are release 1.1's
(rtl/ with the patches of eco/), and its limits are those of
signoff/mpd_fast.limits.toml. qe_clk, apb_clk, scan_clk and every port
budget in picoseconds are unchanged. The outline, the pins shape for shape,
their layers and their order are release 1.0's; placement, clock trees,
hold buffers and Vt mix are its own (runs r22 to r24).

3.2 Sign-off
------------

Release 1.2 is commit 1fec15a. The runs that signed it off are given in the
following table, both on that commit. The commits after it change documents
and the record of r26 (runs/signoff.csv) only.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r26    1fec15a  make signoff-1.2 SIGNOFF_FLAGS=--record,     SIGNOFF PASS,
                from a clean checkout                        31 checks;
                                                             project checks
                                                             all passed
r27    1fec15a  signoff run signoff/mpd_fast.toml            SIGNOFF PASS,
                --release, on the build of r26               32 checks, 16
                                                             faults, record
                                                             matched
=====  =======  ===========================================  ===============

signoff/mpd_fast.toml includes the grade's locked limits, takes the bench
and function keys of release 1.1 unchanged and holds pins, pin order and
outline in its [frozen] table against the rebuilt release 1.0 layout. A
release run plants all 16 project faults of releases 1.0 and 1.1, and the
bench caught each (run record r27).

3.3 Targets
-----------

The targets are given in the following table with the figures of release
1.2 and release 1.1. Slack, slew, drop and power of release 1.2 are
sign-off's figures of r26 and r27, and the clock figures come from the
project's clock report in r26, on the same build.

=============================  =====================  ==================  ==================
Target                         Limit                  Release 1.2         Release 1.1
=============================  =====================  ==================  ==================
core_clk period                -                      869 ps              952 ps
Die area (outline goal)        33,966 µm²             33,966 µm²          33,966 µm²
Throughput                     1000 beats/kcycle      1000                1000
Setup at SS with 5% OCV        0 ps                   +56.9 ps func       +29.2 ps func
Hold at SS, TT and FF          0 ps                   +2.9 ps (shift,     +8.6 ps (shift,
                                                      SS)                 FF)
Insertion, core_clk, qe_clk    380 ps                 359.7, 276.6 ps     352.2, 276.7 ps
Hold buffers                   under 7% of cell area  3.79%               4.55%
SLVT share                     35% of cells           0.68%               0.17%
Starting utilization           66%                    66.04%              66.67%
Worst slew                     320 ps                 242.1 ps            239.8 ps
Static IR drop per rail        3%                     2.59% VDD, 1.72%    2.36% VDD, 1.58%
                                                      VSS                 VSS
Power                          none                   210.7 mW, leakage   195.64 mW, leakage
                                                      2.71 mW             2.71 mW
=============================  =====================  ==================  ==================

The runs' records compare the two releases in more detail (Release 1.1
against release 1.2).

3.4 Hand-off
------------

``make fast-handoff`` builds the views of section 2.4 from release 1.2's
database into build/fast/handoff, with the constraints of the grade's
period. The abstract and the three timing models are committed under
handoff/1.2 and compared by the check rebuilt of signoff/mpd_fast.toml; the
abstract equals those of releases 1.0 and 1.1 pin for pin. The integration
notes give the chip-level output margins (mpd Integration Notes,
section 11).

3.5 Known limitations
---------------------

Those of release 1.1 (section 1.6) hold, since the function and bench are
the same. The shift hold margin is thin (+2.9 ps at SS from apb_paddr[4]),
and the scan_en tree misses its 160 ps target on the placement estimate
while it reads at most 97.3 ps routed. The README lists these with the rest.

3.6 Rebuilding
--------------

``make signoff-1.2`` rebuilds release 1.0 and release 1.2 from a clean
checkout, runs the whole sign-off of signoff/mpd_fast.toml and every project
check on release 1.2's database, and fails if any failed; it took about 50
minutes at eight threads (r26). ``signoff run signoff/mpd_fast.toml
--release`` then judges the release bars on the same build.


4 Release 1.3
=============

4.1 Change
----------

Release 1.3 is the function of release 1.1 at core_clk 869 ps (1.15 GHz),
as release 1.2, with a clock gate on each of the 36 macro clock pins (mpd
Specification, section 18). Each gate sits in its macro's wrapper, is
opened by the enable of its own port (ce, wen or ren) and held open by
scan_en in shift mode, so every macro sees exactly the clock edges of the
cycles in which it is accessed. The gates are a patch of their own,
lp/gating.patch, applied after the patches of release 1.1, and nothing else
in the RTL, the bench or the model changes. The limits are those of
signoff/mpd_fast.limits.toml, the outline, pins, layers and pin order are
release 1.0's, and placement, clock trees, hold buffers and Vt mix are the
release's own (runs r29 to r31). Release 1.3 takes the place of release 1.2
as the 1.15 GHz part. Release 1.2 is superseded and still rebuilds
(``make signoff-1.2``).

The layout differs from release 1.2's in three ways, each found on a layout
of the release. The gate is ICGx8DC, the only size that drives a macro clock
pin within the schedule's tolerance (r29). The RA write and RA read groups
are scheduled at -85 ps at SS, what their gated branches build inside the
insertion cap (r30). The ECO stage balances the three trees under scan_clk
again on extracted wires, which removed the cause of release 1.2's thin
shift hold on the sq_* outputs and let the ECO's hold aim return to 10 ps
(r30).

4.2 Sign-off
------------

Release 1.3 is commit 72e1427. The runs that signed it off are given in the
following table, both on that commit. The commits after it change documents
and the record of r33 (runs/signoff.csv) only.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r33    72e1427  make signoff-1.3 SIGNOFF_FLAGS=--record,     SIGNOFF PASS,
                from a clean checkout                        31 checks;
                                                             project checks
                                                             all passed
r34    72e1427  signoff run signoff/mpd_lp.toml              SIGNOFF PASS,
                --release, on the build of r33              32 checks, 17
                                                             faults, record
                                                             matched
=====  =======  ===========================================  ===============

signoff/mpd_lp.toml includes the locked limits of the 1.15 GHz part, takes
the bench and function keys of release 1.1 with the gating patch applied,
holds pins, pin order and outline in its [frozen] table against the
rebuilt release 1.0 layout, compares handoff/1.3 by its rebuilt check and
carries the power target of 179.0 mW as a goal. A release run plants all
17 project faults: the 15 of release 1.0, the one of release 1.1 and one of
release 1.3, whose write gate of the reassembly register files opens on the
read enable.

4.3 Targets
-----------

The targets are given in the following table with the figures of release
1.3 and release 1.2. Slack, drop and power of release 1.3 are sign-off's
figures of r33, and the clock figures come from the project's clock report
in r33, on the same build.

=============================  =====================  ==================  ==================
Target                         Limit                  Release 1.3         Release 1.2
=============================  =====================  ==================  ==================
Power on the workload at TT    179.0 mW               143.1 mW            210.7 mW
core_clk period                -                      869 ps              869 ps
Die area (outline goal)        33,966 µm²             33,966 µm²          33,966 µm²
Throughput                     1000 beats/kcycle      1000                1000
Setup at SS with 5% OCV        0 ps                   +39.6 ps func       +56.9 ps func
Hold at SS, TT and FF          0 ps                   +9.5 ps (func and   +2.9 ps (shift,
                                                      shift, FF)          SS)
Insertion, core_clk, qe_clk    380 ps                 347.7, 287.0 ps     359.7, 276.6 ps
Skew, unscheduled registers    60 ps                  7.8, 4.6, 0.8 ps    7.1, 2.6, 0.8 ps
Hold buffers                   under 7% of cell area  4.74%               3.79%
SLVT share                     35% of cells           0.68%               0.68%
Starting utilization           66%                    66.03%              66.04%
Worst slew                     320 ps                 232.8 ps            242.1 ps
Static IR drop per rail        3%                     1.66% VDD, 1.10%    2.59% VDD, 1.72%
                                                      VSS                 VSS
=============================  =====================  ==================  ==================

The runs' records compare the two releases in more detail (Release 1.2
against release 1.3), with the power of each class.

4.4 Hand-off
------------

``make lp-handoff`` builds the views of section 2.4 from release 1.3's
database into build/lp/handoff, with the constraints of its period. The
abstract and the three timing models are committed under handoff/1.3 and
compared by the check rebuilt of signoff/mpd_lp.toml; the abstract equals
those of releases 1.0 to 1.2 pin for pin. The integration notes give the
power, IR drop and chip-level output margins (mpd Integration Notes,
section 12).

4.5 Known limitations
---------------------

Those of release 1.1 (section 1.6) hold, since the function and bench are
the same. Mutants 18 and 20 of the draw on the gated RTL survive, the flop
banks are not gated, the ECO's 10 ps hold aim adds hold buffers that no
path needs, and the port registers stay at their tree's mean. The README
lists these with the rest.

4.6 Rebuilding
--------------

``make signoff-1.3`` rebuilds release 1.0 and release 1.3 from a clean
checkout, runs the whole sign-off of signoff/mpd_lp.toml and every project
check on release 1.3's database, and fails if any failed; it took about 48
minutes at eight threads (r33). ``signoff run signoff/mpd_lp.toml
--release`` then judges the release bars on the same build. ``make
signoff`` does the same for releases 1.1 and 1.3 together, and ``make
signoff-1.2`` still rebuilds the superseded release 1.2.
