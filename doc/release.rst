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
- Until commit 422a9b4 the zero-length steps of the bench timed the timeout
  flush to one register poll, about 40 core cycles, and sent no zero-length
  write to a listed line, under the OVERLOAD flag, in the cycle of a flush
  or beside a table write in flight. Section 5 closes this.

1.7 Rebuilding
--------------

Up to commit ac535ed, ``make signoff`` rebuilt release 1.0, applied the ECO
and ran the whole sign-off of signoff/mpd_eco.toml and every project check
on the ECO's database. Release 1.1 is now laid out afresh (section 8), and
``make signoff-1.1`` rebuilds release 1.0 and release 1.1 side by side
before the same runs. ``make signoff-1.0`` is the sign-off of release 1.0
alone, with signoff/mpd.toml and the project checks on its own database.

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
                --release, on the build of r33               32 checks, 17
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
the same. Mutants 18 and 20 of the draw on the gated RTL survived at this
release; the bench closure of section 5 answers 20 and shows 18 to be out of
reach of the ports. The flop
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

5 Bench closure of releases 1.1 and 1.3
=======================================

5.1 Change
----------

The bench of releases 1.1 and 1.3 closes the gaps it had carried since
release 1.0 (mpd Design Review, section 5). Commit 422a9b4 changes the
bench, the bench entries of the design descriptions and the project faults,
and nothing that makes a layout. The RTL and the model are those of the
releases. Five steps ride behind existing runs, so that the bench keeps
twelve runs: zero_length behind drops now finds the timeout flush to its
cycle and adds zero-length writes to a discard line, under the OVERLOAD
flag, in the flush cycle and around a page write; page_clear shows the page
compare of the overload-list clear; overload_flag sets and clears the flag;
full_buffer_reset takes a full buffer through a qe reset; test_mode runs
capture with every register on scan_clk (tb/README.rst, section 8).

Twelve project faults were added, six to each configuration: five for the
zero-length steps and one for the page compare. Releases 1.1 and 1.3 now
plant 7 and 23 faults at their release runs.

5.2 Mutants and coverage
------------------------

The counts of sign-off's mutant check are given in the following table for
the default draw and a second draw with seed 2, against the bars of 26 of
30 over all modules and 14 of 20 in control logic (run records r35 and
r36).

==========================  ==================  ==================
Draw                        Release 1.1         Release 1.3
==========================  ==================  ==================
default, bench of 6873768   29 of 30, 19 of 20  27 of 30, 19 of 20
default, bench of 422a9b4   29 of 30, 19 of 20  28 of 30, 19 of 20
seed 2, bench of 6873768    26 of 30, 20 of 20  25 of 30, 20 of 20
seed 2, bench of 422a9b4    29 of 30, 20 of 20  28 of 30, 20 of 20
==========================  ==================  ==================

The survivors of the new bench are 0 and 18, and 106 in control logic, on
release 1.3's default draw, and 0 and 106 on release 1.1's, and the lane rotation bit
(both releases) and the gated SB write enable (release 1.3) on the second
draw. No port sequence reaches any of them (r35, r36). Coverage rose from
97.11% to 97.52% of lines and from 97.77% to 98.09% of branches on both
releases.

5.3 Sign-off
------------

Both current releases were signed off again on commit 422a9b4 by the runs
in the following table (run record r37). The commits after it change
documents only.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r37    422a9b4  make signoff SIGNOFF_FLAGS=--record, from a  SIGNOFF PASS on
                clean checkout                               both, 31 checks
                                                             each; project
                                                             checks all
                                                             passed
r38    422a9b4  signoff run signoff/mpd_eco.toml --release,  SIGNOFF PASS,
                on the build of r37                          32 checks, 7
                                                             faults, record
                                                             matched
r38    422a9b4  signoff run signoff/mpd_lp.toml --release,   SIGNOFF PASS,
                on the build of r37                          32 checks, 23
                                                             faults, record
                                                             matched
=====  =======  ===========================================  ===============

The figures of r37 equal those of r19 and r33, and the 40 recorded figures
left runs/signoff.csv unchanged. The final DEFs of releases 1.0, 1.1 and 1.3
of r37, and of release 1.2 rebuilt in the same checkout, have the digests of
r16, r19, r33 and r28.

6 Release history
=================

This section holds the project README as it stood at release 1.3 (commit
6873768): the layouts of every release, their sign-off runs, the RTL freeze,
the targets of releases 1.1, 1.2 and 1.3 and the open items of that time.
The figures of the current releases after the bench closure are those of
section 5.

6.1 Layouts
-----------

.. image:: layout.png
   :width: 400
   :alt: placed layout of mpd

.. image:: layout_routed.png
   :width: 400
   :alt: routed layout of mpd

The pictures are the placed and the routed layout of run r16, the clean
rebuild of commit 7decc1f, whose layout release 1.1 keeps but for the 51
cells that its ECO adds and the 27 it removes in the ingress and the lookup
(run r19): the page and interface tables in three columns
below the north-west edge, the reassembly RAM in two columns at the
centre-east and the submission buffer in columns at the east edge, with the
logic between them. ``make doc-picture`` and ``make doc-picture-routed``
renew them.

.. image:: layout_1_2.png
   :width: 400
   :alt: placed layout of release 1.2

.. image:: layout_routed_1_2.png
   :width: 400
   :alt: routed layout of release 1.2

These two are the placed and routed layout of release 1.2 (run r24, the
files of commit 00efe34): the same die, pins and macro columns, with the
logic placed afresh from the netlist synthesized at 869 ps. ``make
fast-doc-picture`` and ``make fast-doc-picture-routed`` renew them.

.. image:: layout_1_3.png
   :width: 400
   :alt: placed layout of release 1.3

.. image:: layout_routed_1_3.png
   :width: 400
   :alt: routed layout of release 1.3

The last two are the placed and routed layout of release 1.3 (run r31, the
files of commit 3dba696, rebuilt to the same final DEF by r33): the macro
columns of the others, each macro's clock gates beside its clock pin. ``make
lp-doc-picture`` and ``make lp-doc-picture-routed`` renew them.

6.2 Sign-off runs
-----------------


Two releases are current and both are signed off: release 1.1 at 1.05 GHz
and release 1.3 at 1.15 GHz. Release 1.2, signed off at 1.15 GHz without
clock gates, is superseded by release 1.3 and still rebuilds.

Release 1.3 (mpd Release Notes, section 4) is release 1.2's function and
period with a clock gate on each of the 36 macro clock pins, opened by the
pin's own enable (specification section 18). ``make signoff-1.3
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 72e1427 (run r33)
rebuilt release 1.0 and release 1.3 and gave **SIGNOFF PASS** on
``signoff/mpd_lp.toml`` with 31 checks passed and none failed, in both modes
at SS, TT and FF with the clock-gating checks, and every project check
passed after it on release 1.3's database (clock report, floorplan check,
flow gate, equivalence, reset check, hand-off check, scan shift). The release run
``signoff run signoff/mpd_lp.toml --release`` on the same build (r34) gave
**SIGNOFF PASS** at the release bars, with 32 checks passed, all 17 project
faults of releases 1.0, 1.1 and 1.3 caught and the 22 recorded figures of
r33 matched.
The workload draws 143.1 mW at TT, 32% below release 1.2's 210.7 mW and
under the 179.0 mW goal. Worst setup is +39.6 ps (func, SS) and worst hold
+9.5 ps (func and shift, FF); the shift hold of the sq_* outputs, release
1.2's thin case, was traced to the trees meeting unbalanced under scan_clk
once routed and mended there (run record r30). Static IR drop is 1.66% on
VDD and 1.10% on VSS. signoff/pending holds no row. The commits after
72e1427 change documents and the record of r33 (runs/signoff.csv) only.
The records are runs/r28 to r34, and the comparison with release 1.2 is
runs/release_1_2_vs_1_3.rst.

Release 1.1 (mpd Release Notes, section 1) is release 1.0 with a
functional ECO that lets a legal zero-length write through the checks
(design review R19). ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit af1525c (run r19) rebuilt release 1.0, applied the ECO
and gave **SIGNOFF PASS** on ``signoff/mpd_eco.toml`` with 31 checks passed
and none failed, in both modes at SS, TT and FF, and every project check
passed after it on the ECO's database. The release run ``signoff run
signoff/mpd_eco.toml --release`` on the same build (r20) gave **SIGNOFF
PASS** at the release bars, with 32 checks passed, the project fault of the
ECO caught and the record of r19 matched. The
ECO added 51 cells and removed 27, moved none and routed 282 nets again,
against bounds of 419 cells and 952 nets derived before its first run
(r18), and its frozen check found pins, outline, placement and clock tree
unchanged. Worst setup is +29.2 ps (func, SS, through the ECO's cells) and
worst hold +8.6 ps, static IR drop 2.36% on VDD and 1.58% on VSS, and DRC, LVS, crossings, equivalence, gate-level simulation, coverage,
mutants and the project fault are clean. signoff/pending holds no row. The
commits after af1525c add releases 1.2 and 1.3 and leave the build of
releases 1.0 and 1.1 as it was: both rebuild to the final DEF digests of r16
and r19 at the flow of release 1.3 (run record r34), and their whole
sign-off was not repeated.

Release 1.0 (mpd Release Notes, section 2) is unchanged and rebuilds from
the same checkout: ``make gds`` gives r16's layout, and ``make signoff-1.0``
runs its own sign-off. It was signed off by r16 on commit 7decc1f (SIGNOFF
PASS, 30 checks) and by the release run r17 on 59f19d4. Its whole sign-off
was not repeated on af1525c, whose release 1.0 layout was rebuilt and found
equal to r16's.

Release 1.2, the 1.15 GHz speed grade (specification section 17), is the
function of release 1.1 synthesized at 869 ps and laid out again in release
1.0's die, with its pins copied shape for shape (mpd Release Notes, section
3). It is superseded by release 1.3, and ``make signoff-1.2`` rebuilds it:
its final DEF digest was unchanged by the flow changes of release 1.3 (run
record r28 gives the digest). ``make signoff-1.2 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 1fec15a (run r26) rebuilt release 1.0 and release 1.2 and gave
**SIGNOFF PASS** on ``signoff/mpd_fast.toml`` with 31 checks passed and none
failed, in both modes at SS, TT and FF, and every project check passed after
it on release 1.2's database (clock report, floorplan check, flow gate,
equivalence, reset check, hand-off check, scan shift). The release run
``signoff run signoff/mpd_fast.toml --release`` on the same build (r27) gave
**SIGNOFF PASS** at the release bars, with 32 checks passed, all 16 project
faults of releases 1.0 and 1.1 caught and the record of r26 matched. Worst
setup is +56.9 ps (func, SS, in the merge loop) and worst hold +2.9 ps
(shift, SS, at apb_paddr[4]); sign-off's frozen check found pins, pin order
and outline equal to those of the rebuilt release 1.0 layout; static IR drop
is 2.59% on VDD and 1.72% on VSS and power 210.7 mW on the workload at TT.
signoff/pending holds no row. The commits after 1fec15a change documents
and the record of r26 (runs/signoff.csv) only. The records are runs/r21 to
r27, and the comparison with release 1.1 is runs/release_1_1_vs_1_2.rst.

6.3 RTL freeze
--------------


The RTL was frozen at commit 9736f9a, with 80,205 cells. 66% starting
utilization on a 1.5:1 rectangle gave it a core of 220.320 × 146.880 µm in a
die of 224.640 × 151.200 µm (33,966 µm²) on the flow's grid, and that outline
is kept for every later netlist (specification section 15.2) and locked as a
goal. Two changes followed the freeze, each with its reason in run record r14: the
overload rule that closes design review R17 (a failing test), and a level
and a stage count of the submission read side that sq_ready only selects
(the worst setup paths of r12 and of a trial layout). The netlist of the
release 1.0 has 83,128 standard cells (sign-off's synth_cells) and 20
macros, and starts at 66.67% of the frozen core.

6.4 Targets
-----------


The following table gives each target of the specification with the
measured figure of release 1.1, the run that made it (records in ``runs/``)
and the commit of that run. Release 1.0's figures are those of r16 (mpd
Release Notes, section 2.3).

=============================  =====================  =============================  =====  =======
Target                         Limit                  Measured                       Run    Commit
=============================  =====================  =============================  =====  =======
Size                           about 80,000 cells     83,128 standard cells of       r19    af1525c
                                                      release 1.0, 51 added and 27
                                                      removed by the ECO; 84,037
                                                      (synth_cells) in the patched
                                                      RTL's own synthesis
Die area (outline goal)        33,966 µm²             33,966 µm², 224.640 × 151.200  r20    af1525c
Throughput                     1000 beats/kcycle      1000                           r20    af1525c
Latency to the slot write      10 core cycles         8 by design; 10.70 ns port     r20    af1525c
                                                      to port, against 13.52 ns
Setup at SS with 5% OCV        0 ps                   +29.2 ps func, +5.31 ns shift  r20    af1525c
Hold at SS, TT and FF          0 ps                   +8.6 ps worst (shift, FF);     r20    af1525c
                                                      +8.9 ps func at FF
Insertion, core_clk, qe_clk    380 ps                 352.2 ps and 276.7 ps at SS    r19    af1525c
Skew of unscheduled registers  60 ps                  6.0, 2.3, 0.6 ps at SS;        r19    af1525c
                                                      9.2 ps on core_clk at FF
Scheduled offsets              120 ps from nominal,   -98.1 to -105.0 ps at SS and   r19    af1525c
                               built within 20 ps     -52.4 to -60.1 ps at FF,
                                                      against -100 and -57
Hold buffers                   under 7% of cell area  4.55% (8,126 cells, 660 µm²)   r19    af1525c
SLVT share                     35% of cells           0.17% (167 of 99,487)          r19    af1525c
Starting utilization, aspect   66%, 1.5:1             66.67%, 1.500                  r19    af1525c
Routing layers                 M1 to M7 signals,      M2 to M7 signals, M5 to M9     r19    af1525c
                               M8 and M9 power        grid, 0 router markers
Worst slew                     320 ps                 239.8 ps at SS                 r20    af1525c
Static IR drop per rail        3%                     2.36% VDD, 1.58% VSS           r20    af1525c
ECO, cells moved               0 (frozen layout)      0; 51 added (bound 419)        r20    af1525c
ECO, nets routed again         952 (derived bound)    282                            r20    af1525c
Sign-off, both modes, corners  SIGNOFF PASS           PASS, 31 checks                r19    af1525c
Release bars                   nothing open           PASS, 32 checks, 1 fault       r20    af1525c
=============================  =====================  =============================  =====  =======

The following table gives the targets of release 1.2 as its sign-off run r26
and release run r27 on commit 1fec15a measured them; the layout r24 (files of
commit 00efe34) gave the same figures. Function, bench and latency in cycles
are those of release 1.1, whose RTL and bench the grade keeps unchanged; the
latency bound at 869 ps is 12,690 ps (mpd Interface Specification, section
13).

=============================  =====================  =============================  =====  =======
Target                         Limit                  Measured, release 1.2          Run    Commit
=============================  =====================  =============================  =====  =======
Die, pins, layers, pin order   release 1.0's          equal, shape for shape         r27    1fec15a
Throughput                     1000 beats/kcycle      1000                           r27    1fec15a
Latency to the slot write      10 core cycles         8 by design; 10.115 ns port    r27    1fec15a
                                                      to port, against 12.69 ns
Setup at SS with 5% OCV        0 ps                   +56.9 ps func, +5.35 ns shift  r27    1fec15a
Hold at SS, TT and FF          0 ps                   +2.9 ps worst (shift, SS);     r27    1fec15a
                                                      +8.5 ps func at FF
Insertion, core_clk, qe_clk    380 ps                 359.7 ps and 276.6 ps at SS    r26    1fec15a
Skew of unscheduled registers  60 ps                  7.1, 2.6, 0.8 ps at SS;        r26    1fec15a
                                                      11.0 ps on core_clk at FF
Scheduled offsets              120 ps from nominal,   -99.4 to -104.4 ps at SS and   r26    1fec15a
                               built within 20 ps     -50.8 to -58.0 ps at FF,
                                                      against -100 and -57
Hold buffers                   under 7% of cell area  3.79% (6,496 cells, 539 µm²)   r26    1fec15a
SLVT share                     35% of cells           0.68% (644 of 94,819)          r26    1fec15a
Starting utilization           66%                    66.04%                         r26    1fec15a
Routing layers                 M1 to M7 signals,      M2 to M7 signals, M5 to M9     r26    1fec15a
                               M8 and M9 power        grid, 0 router markers
Worst slew                     320 ps                 242.1 ps at SS                 r27    1fec15a
Static IR drop per rail        3%                     2.59% VDD, 1.72% VSS           r27    1fec15a
Power on the workload at TT    none set               210.7 mW, leakage 2.71 mW      r26    1fec15a
Scan chains, shift simulation  16 chains              16, 18,618 flops, 0            r26    1fec15a
                                                      mismatches
DRC, LVS, crossings            clean                  clean                          r27    1fec15a
Sign-off, both modes, corners  SIGNOFF PASS           PASS, 31 checks                r26    1fec15a
Release bars                   nothing open           PASS, 32 checks, 16 faults     r27    1fec15a
=============================  =====================  =============================  =====  =======

The following table gives the targets of release 1.3 as its sign-off run
r33 on a clean checkout of commit 72e1427 and its release run r34 on the same
build measured them; the clock figures are the project's clock report in
r33. Function, bench and latency are those of release 1.1 and 1.2.

=============================  =====================  =============================  =====  =======
Target                         Limit                  Measured, release 1.3          Run    Commit
=============================  =====================  =============================  =====  =======
Power on the workload at TT    179.0 mW (goal)        143.1 mW, leakage 2.71 mW      r33    72e1427
Die, pins, layers, pin order   release 1.0's          equal, shape for shape         r33    72e1427
Throughput                     1000 beats/kcycle      1000                           r33    72e1427
Latency to the slot write      10 core cycles         8 by design; 10.115 ns port    r33    72e1427
                                                      to port, against 12.69 ns
Setup at SS with 5% OCV        0 ps                   +39.6 ps func, +5.37 ns shift  r33    72e1427
Hold at SS, TT and FF          0 ps                   +9.5 ps worst (func and        r33    72e1427
                                                      shift, FF); +15.9 ps shift SS
Clock-gating setup and hold    0 ps                   within the slack check; gate   r33    72e1427
                                                      enables +87.4 ps setup at SS
                                                      (SB read, r31)
Insertion, core_clk, qe_clk    380 ps, gates inside   347.7 ps and 287.0 ps at SS    r33    72e1427
Skew of unscheduled registers  60 ps                  7.8, 4.6, 0.8 ps at SS;        r33    72e1427
                                                      11.6 ps on core_clk at FF
Scheduled offsets              120 ps from nominal,   -84.0 to -101.4 ps at SS and   r33    72e1427
                               built within 20 ps     -45.2 to -63.0 ps at FF,
                                                      against the schedule's -85,
                                                      -100, -48 and -57; each
                                                      within 12 ps
Hold buffers                   under 7% of cell area  4.74% (8,311 cells, 679 µm²)   r33    72e1427
SLVT share                     35% of cells           0.68% (662 of 96,644)          r33    72e1427
Starting utilization           66%                    66.03%                         r33    72e1427
Routing layers                 M1 to M7 signals,      M2 to M7 signals, M5 to M9     r33    72e1427
                               M8 and M9 power        grid, 0 router markers
Worst slew                     320 ps                 232.8 ps at SS                 r34    72e1427
Static IR drop per rail        3%                     1.66% VDD, 1.10% VSS           r33    72e1427
Scan chains, shift simulation  16 chains, every flop  16, 18,618 flops, 0            r33    72e1427
                                                      mismatches
Four-state reset check         no unknown output      PASS on RTL and netlist        r33    72e1427
Equivalence, crossings         equal, clean           EQUIVALENT; clean              r33    72e1427
DRC, LVS                       clean                  clean                          r33    72e1427
Sign-off, both modes, corners  SIGNOFF PASS           PASS, 31 checks                r33    72e1427
Release bars                   nothing open           PASS, 32 checks, 17 faults     r34    72e1427
=============================  =====================  =============================  =====  =======

Bench figures come from the workload and basic runs of the testbench on the
RTL of the named commit. Timing figures are sign-off's, on its own extracted
parasitics; clock figures are the project's clock report on the routed
database. The SRAM macros have a typical timing view only, which the
constraints derate by 10% each way, so every slack on a path through a macro
is an estimate.

6.5 Open items at release 1.3
-----------------------------

The bench items of this list (mutant survivors 0, 106, 18 and 20, the page
compare of the overload-list clear, the zero-length flush timing and cases,
the draw of discard_far_tags and the wait_flushed loop) and the comment of
the shift balance in flow/eco.tcl were closed by the bench closure (section
5). The others stand, and the README lists them.


Nothing stands in signoff/pending. The weaknesses that remain are these.

- The overload rule can drop good split doorbells in its named case
  (specification section 6.6): those to a line that an overload flush listed
  within the last one to two discard periods, and all split doorbells while
  the floor flag is set. Whole-line doorbells are never dropped so, and
  OVERLOAD.DROPS counts every drop. The protocol models check the rule at
  their small sizes; at the size of the former open case they run out of
  time (Protocol model checks, section 7).
- Mutant survivors 0 and 106 of sign-off's draw change logic whose effect
  never reaches the ports. Survivor 0 fires an RTL assertion, on which
  ``make bench`` now fails (``make bench-bad``), but sign-off's mutant runs
  read the RTL without assertions.
- The page compare by which a table token clears a listed line has no bench
  step, only the interface compare.
- Hold at FF is +8.6 ps in mode shift (sq_data registers to their pins); the
  repairs aim at 5 ps on global routes and 10 ps in the ECO, and the nets the
  ECO routes again give some of it back (run record r16).
- 72% of the hold buffers serve the port minimum delays, because a budget
  starts at the reference register's early arrival and is checked at the
  port register's late one (run record r15).
- The scan_en tree reads up to 202 ps of slew at TT after routing, against
  its 160 ps target on the placement estimate (run record r16).
- Static IR drop was computed with the rails fed over their M9 pin shapes,
  not at the chip's bump positions, which are not known at block level.
- The Liberty views cannot carry the bound on the reset pins
  (``make handoff-check`` lists it), and outputs lose up to 33 ps of margin
  at chip level (mpd Integration Notes, section 9).

Release 1.1 adds the following.

- The ECO copies a cone net only where simulation finds no routed net with
  its values (run record r18). A match rests on 16,384 and then 65,536
  random patterns, and only the equivalence check of the finished layout
  against the patched RTL proves the result; a false match shows there as a
  failure, as in trial 3 of r18.
- The bound on nets_rerouted (952) was derived without the nets of the swept
  cells, which the frozen check counts. The ECO meets it, but the bound is
  looser than its derivation says.
- The worst setup path of release 1.1 runs through the ECO's new cells to a
  page entry select (run record r19), since the new cells stand where space
  was left, up to 12.5 µm from their neighbours.
- The zero-length steps time the timeout flush to one register poll, about
  40 core cycles, so a flush moved by a few cycles would pass. No
  zero-length write is sent to a listed line, while the OVERLOAD flag is
  set, in the cycle of a flush, or with a table write in flight.
- The frozen bench of release 1.0 ends its wait_flushed loop the way the
  zero-length poll did before it was mended. The flush test under sign-off's
  simulator (Verilator 5.046) and under the team's simulator, each with a
  print of every poll of that loop, gave the same 670 polls with the same
  values (``make flush-probe``, run record r32), so the flush run checks
  what it claims.
- In that run, the flush test's discard_far_tags step drew different late
  pieces under Verilator (39 and 34) than under the team's simulator (40 and
  33) from the same seed (r32). The cause was not traced.

Release 1.2 adds the following.

- In a checkout placed where the locked limits are not found, sign-off's
  lock check reports N/A instead of comparing, and the run goes on; it did
  so again when tried during release 1.3. The
  sign-off runs r26 and r27 ran where it compared and passed; a first start
  of r26 elsewhere was stopped for this reason (run record r26). CI's clone
  is such a checkout, so the lock steps of CI pass with lock N/A and do not
  compare the locked files (run record r27).
- The shift hold margin of release 1.2 is thin: +2.9 ps at SS from
  apb_paddr[4], and the ECO's hold aim of 5 ps, chosen so that its buffers
  route clean beside the east pins (run record r23), leaves about 1 ps by
  the flow's own timing at FF on the sq_* outputs. Its cause, the trees
  meeting unbalanced under scan_clk once routed, is mended in release 1.3
  (r30); release 1.2 keeps its layout.
- The scan_en tree misses its 160 ps target on the placement estimate
  (208.3 ps on the net from its port buffer), since its top buffers stand at
  their loads' centre; routed, it reads at most 97.3 ps (run record r24,
  specification section 17.8).
- Closed in CI: the frozen checks of releases 1.2 and 1.3 now run after the
  release 1.0 flow and their own lanes have ended, and fail when the run has
  no release 1.0 layout (seen failing, run record r31).

Release 1.3 adds the following.

- Two mutants of the draw on release 1.3's RTL survive besides 0 and 106,
  and the bench, locked for this release, gained no test for them. Survivor
  18 inverts the clock at the input of the write gate of RA macro 7, which
  moves that macro's writes half a cycle early with the same data, and no
  read of the design can see the difference in a simulation without
  delays. Survivor 20 holds test_mode at 0 at the inverter of the qe_clk
  test clock mux, which only test mode would show.
- The flop banks are not gated. The quiet banks (12,077 flops) could save
  up to about 17 mW more at their clock pins (specification section 18.2).
- The ECO's hold aim of 10 ps puts 1,996 buffers into the routed layout, and
  of the 3,172 hold buffers on scan chains within a tree only 103 are needed
  for hold to pass (run record r30). Hold buffers stand at 4.74% against
  release 1.2's 3.79%.
- The port registers stay at their tree's mean. Their hold buffers pay the
  5% derate gap between the port budget's reference and the register's own
  clock path (about 2,150 buffers on the input ports); moving the input
  port registers ahead by that gap would take a tap for a group of
  registers, which the trees do not have, and the whole 30 ps that the
  clock check allows a port register (r30).
- Under scan_clk the apb_clk tree stays 17.2 ps from the core_clk tree
  after the ECO gives back one of its delay cells, late at SS and early at
  FF (r30).
- The tlp_out output has 84 ps less setup margin in the views at SS than
  in release 1.2 (+91.6 ps); the path was not traced for the cause (mpd
  Integration Notes, section 12).
- The scan_en tree reads 208.9 ps on the placement estimate against its
  160 ps target, as in release 1.2; sign-off's electrical check passes.
- The shift clock balance is mended at the ECO stage on extracted wires; the
  clock stage still balances the trees under scan_clk on placement
  estimates, which put the qe_clk tree about 34 ps off at FF (run record
  r29). The ECO's first comment on the balance names only trees ahead of
  the core_clk tree, though it also gives back a delay cell of a late tree.
- Power was not estimated at placement and global route. Each change was
  judged on the routed layout, which the flow builds in about 8 minutes,
  with sign-off's power check on the workload: 143.11 mW on layout B of r29
  and 143.13 mW on layout E of r30 and in r33.

The weaknesses found in each run are listed in its record in ``runs/``.

6.6 Make targets
----------------

Other targets are listed in the following table. The bench, the hand-off
check, the clock report, the floorplan check, the flow gate, the risk report,
the scan shift, the reset check and the equivalence check each have a ``-bad``
target that shows them failing on a bad input.

==============================  ====================================================
Target                          Does
==============================  ====================================================
``make bench``                  every bench run in the simulator, four states; fails
                                on any error line of the simulator
``make gds``                    synthesis and layout to the merged GDS
``make handoff``                the hand-off views in build/handoff
``make handoff-check``          the views read back in an empty top, port by port
``make clock-report``           insertion, skew, offsets, hold buffers, SLVT share
``make check-floorplan``        outline, utilization, macros, pins, grid
``make flow-gate``              the flow's own faults and slack of the last stage
``make risk-report``            timing of the four known risks (``risk-doc`` writes
                                them into the specification)
``make hold-buffers``           the cause of every hold buffer
``make route-detours``          routed length against span of the signal nets
``make model``                  the protocol models (outside CI)
``make eco-bench``              the release 1.1 bench on the patched RTL
``make eco-TARGET``             any target above for release 1.1, in build/eco
                                (``eco-gds``, ``eco-handoff``, ``eco-clock-report``
                                and so on)
``make eco-checks``             every project check on release 1.1's database
                                (clock report, floorplan, flow gate, equivalence,
                                reset check, hand-off check, scan shift)
``make clock-report-eco-hold``  the clock report's hold-buffer count on a copy of
                                the database whose hold buffers carry the ECO
                                stage's names, and its failure at a limit of 0 %
``make fast-TARGET``            any target above for release 1.2, in build/fast
                                (``fast-gds``, ``fast-handoff``, ``fast-risk-report``
                                and so on)
``make fast-checks``            every project check on release 1.2's database
``make fast-pin-table``         the pin table of release 1.2 from the rebuilt
                                release 1.0 layout
``make lp-TARGET``              any target above for release 1.3, in build/lp
                                (``lp-gds``, ``lp-handoff``, ``lp-bench`` and so on)
``make lp-checks``              every project check on release 1.3's database
``make gate-enables``           slack at the clock gates' enables by macro group
                                (``lp-gate-enables`` for release 1.3,
                                ``lp-gate-enables-bad`` with a pin name that no
                                gate has)
``make flush-probe``            the flush test's polls under Verilator and the
                                simulator, compared (``flush-probe-bad``)
``make signoff-1.1``,           one release rebuilt from a clean checkout, its
``signoff-1.3``,                whole sign-off run and its project checks
``signoff-1.2``,
``signoff-1.0``
==============================  ====================================================


7 Release 1.4
=============

7.1 Change
----------

Release 1.4 is the production base of the clock-gated 1.15 GHz part: the
netlist, clocks and settings of release 1.3, laid out afresh with 58
spare-cell islands after the timed global placement and decap cells before
detailed routing, in the outline, pins and pin order of release 1.0 (mpd
Specification, section 19). A later fix can then be made in the metal
layers alone. The ECO stage's hold aim and the ungated flop banks are those
of release 1.3. The spare list for the ECO team is a hand-off view
(handoff/1.4/mpd_spares.csv).

.. image:: layout_1_4.png
   :width: 480
   :alt: placed layout of release 1.4 with its spare islands highlighted

The picture is the placed layout of release 1.4 (run r40) with the spare
islands drawn in green. The next one shows the decaps alone, in yellow,
over the cells of the final layout.

.. image:: layout_decaps_1_4.png
   :width: 480
   :alt: decap cells of release 1.4

7.2 Status
----------

Release 1.4 is not signed off. A whole sign-off run of its first layout
(r39, commit 71043a7) passed every check but record, and sign-off's slack,
electrical, power, drc, placement, routing and ir groups and every project
check passed on the layout of r40 (commit a1e573c). Both layouts predate
the core reset repair of section 8. At the current commit its flow lays out
the repaired netlist of release 1.3, which only CI's early run and project
checks have judged. Release 1.3 stays current.

7.3 Release 1.3 against release 1.4
-----------------------------------

The following table compares the releases, with release 1.3's figures from
r37 and release 1.4's from r40.

=========================  ==================  ==================
Figure                     Release 1.3         Release 1.4
=========================  ==================  ==================
Placed cells               96,644              96,645
Spare islands, cells       0                   58, 754
Decap share of whitespace  0                   38.4% (48.0 pF)
Utilization, no fill       70.5%               70.7%
Power, workload at TT      143.13 mW           143.05 mW
Setup at SS, hold at FF    +39.6, +9.5 ps      +34.4, +9.4 ps
Static IR drop, VDD        1.66%               1.66%
Wire length                -                   804,563 µm
Hold buffers               4.74%               4.50%
=========================  ==================  ==================

The power changes by -0.08 mW in all. The spares draw leakage alone, since
their inputs are tied, and sign-off counts nothing for the decaps, which
have no Liberty view; their gate leakage by SPICE is about 0.2 µW. The rest
of the change comes from the relegalized placement and the rebuilt trees
and repairs.


8 Core reset repair of releases 1.1 and 1.3
===========================================

8.1 Change
----------

Releases 1.1 and 1.3 are respun with a repair of the control logic that
meets core resets during APB accesses. Three faults had been in it since
release 1.0: a TBL_CMD write cut by a short core reset was carried out after
the reset on the cleared registers and overwrote page entry 0, a read whose
acknowledge was crossing when the reset began ended OKAY with data 0, and
the design's own assertion on apb_pready stopped a simulation in which
apb_rst_n cut an access. The core domain now raises a reset notice at each
reset and holds it until the APB side echoes it, takes no request until the
echo has returned, and keeps the acknowledge's data through the reset. The
outcome at the ports is given in the mpd Interface Specification, sections
9, 11.1 and 12, and the design in the mpd Specification, sections 9.2 and
10.1 (run record r41).

The repair is part of eco/rtl.patch, so both releases take it from the same
sources, with the bench's three new steps in eco/bench.patch. Release 1.3
keeps its flow and settings. Release 1.1 adds six registers, which the cone
ECO of section 1.2 cannot place, so it is now synthesized and laid out
afresh with the flow and settings of release 1.0 and release 1.0's pins
(make eco-gds). Its configuration keeps the pins, pin order and outline of
release 1.0 in its [frozen] table, in place of the ECO's placement and clock
tree. The ECO scripts, eco/layout.tcl and eco/cone.py, stay in eco/ and last
ran at commit ac535ed.

.. image:: layout_routed_1_1.png
   :width: 480
   :alt: routed layout of release 1.1

The picture is the routed layout of release 1.1 laid out afresh (run r41,
rebuilt to the same final DEF by r42 and r45).

8.2 Sign-off
------------

Both releases were rebuilt from a clean checkout of commit a8bf92f by
``make signoff SIGNOFF_FLAGS=--record`` (r45), whose final DEFs equal those
of r41 and r42: release 1.0 6fb1523c, release 1.1 9ebbd7c2 and release 1.3
8eaaf2d0. The design, flow and configuration files of a8bf92f are those of
d5ba4a4. The runs are given in the following table.

=====  =======  ===========================================  ===============
Run    Commit   Command                                      Verdict
=====  =======  ===========================================  ===============
r42    d5ba4a4  make signoff SIGNOFF_FLAGS=--record, from a  none: the run
                clean checkout                               of mpd_eco was
                                                             killed after
                                                             30 checks had
                                                             passed
r43    d5ba4a4  signoff run signoff/mpd_lp.toml --record,    SIGNOFF PASS,
                on the build of r42                          31 checks
r44    d5ba4a4  signoff run signoff/mpd_eco.toml --only      PARTIAL, every
                ... --record, three runs on the build of     check passed
                r42
r45    a8bf92f  make signoff SIGNOFF_FLAGS=--record, from a  SIGNOFF PASS,
                clean checkout                               31 checks, for
                                                             mpd_eco and
                                                             mpd_lp
r45a   a8bf92f  signoff run signoff/mpd_eco.toml --release,  SIGNOFF PASS,
                on the build of r45                          32 checks
r45b   2226628  signoff run signoff/mpd_lp.toml --release,   SIGNOFF PASS,
                on the build of r45                          32 checks
r45c   a8bf92f  signoff run CONFIG --only mutants --seed 2,  PARTIAL, passed
                both configurations, on the build of r45     on both
=====  =======  ===========================================  ===============

Every project check passed on both databases in r45. The release runs
caught every fault of their configurations, 11 for release 1.1 and 26 for
release 1.3, and matched the 22 recorded figures of each. Commit 2226628,
from which r45b ran, changes none of the files that the run reads but
runs/signoff.csv, which r45 wrote. The second draw of mutants caught 29 of
30 on release 1.1 and 28 of 30 on release 1.3, with 20 of 20 in control
logic on both (run record r45).

8.3 Targets
-----------

The following table gives the main figures of both releases before the
repair (r37) and after it (r45, equal to those of r43 and r44).

=========================  ===========  ===========  ===========  ===========
Figure                     1.1, r37     1.1, r45     1.3, r37     1.3, r45
=========================  ===========  ===========  ===========  ===========
Setup at SS                +29.2 ps     +54.3 ps     +39.6 ps     +36.7 ps
Hold, worst                +8.6 ps      +1.6 ps      +9.5 ps      +0.3 ps
Power, workload at TT      195.6 mW     196.0 mW     143.1 mW     143.2 mW
Static IR drop, VDD        2.36%        2.37%        1.66%        1.66%
Worst slew                 239.8 ps     289.5 ps     232.8 ps     234.0 ps
Hold buffers               4.55%        4.38%        4.74%        4.90%
SLVT share                 0.17%        0.21%        0.68%        3.82%
Synthesized cells          84,037       82,807       79,604       82,442
=========================  ===========  ===========  ===========  ===========

Both worst hold slacks are in shift mode, at FF for release 1.1 and at TT
for release 1.3 (+0.5 ps at FF), on paths from a data input to a register,
and are thinner than before. On release 1.1 the flow chooses the register
that shift mode's port budgets count from before it extracts the wires, and
that register arrives 9 to 11 ps after the mean, so the flow's hold repair
sees input paths about 7 ps better than sign-off does. On release 1.3 the
qe_clk shift feed has a long wire whose delay is 11 ps longer in sign-off's
extraction, whose reduced network puts most of the coupling capacitance at
the far end, than in the flow's, so qe_clk registers are clocked later in
shift mode than the flow balanced them. Mending either needs a new layout
(run record r46).

8.4 Hand-off
------------

handoff/1.1 and handoff/1.3 hold the views of the new layouts. The
abstracts are unchanged, since pins, outline and obstructions are frozen,
and the timing models follow the new netlists and parasitics. The rebuilt
checks of r42, r43 and r45 compared them with the views just built.

8.5 Known limitations
---------------------

- The bounds of 6 and 10 apb_clk cycles are derived from the synchronizers;
  the bench checks them with flops that never go metastable, and its new
  steps leave the cases of run record r41 untested.
- At the current commit the flows of releases 1.2 and 1.4 build their
  layouts with the repair, which is not signed off for either; release 1.2
  as released rebuilds at commit ac535ed.
