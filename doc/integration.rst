=======================
mpd Integration Notes
=======================

1 Block
=======

mpd is the MMIO portal decoder of the NIC. It sits between the PCIe
controller's application layer, which it abuts on the west edge, and the queue
engine on the east edge, with APB from the management fabric and the scan pins
on the south edge. It is delivered as one flat hard block in ASAP7 with 20 SRAM
macros inside.

The figures of these notes come from run r16 (commit 7decc1f), the layout of
the final sign-off run of release 1.0, and each table names the run of its
figures. The verdict of that run is kept in its sign-off record.

Release 1.1 is the function of release 1.0 with the zero-length change and
the core reset repair, laid out afresh in the outline and pins of release 1.0
(mpd Release Notes, sections 1 and 8). Its frozen check finds pins, pin order
and outline unchanged, so the outline, pin and supply figures of these notes
hold for it, and its clock and timing figures are those of its own run (r42).
Its abstract equals that of release 1.0, and its timing models are committed
under handoff/1.1. The chip takes the views of release 1.1. The outline is given in the
following table. The core is sized from the frozen netlist at 66% starting
utilization on a 1.5:1 rectangle (mpd Specification, section 15.2), and the die
adds a margin of 2.16 µm on each side.

====  ===================  ===========  ===
Item  Size (µm)            Area (µm²)   Run
====  ===================  ===========  ===
Die   224.640 × 151.200    33,966       r16
Core  220.320 × 146.880    32,361       r16
====  ===================  ===========  ===

Positions in these notes count from the south-west corner of the die. The RA
and SB macro columns stand flush with the north edge of the core, the lookup
columns about 30 µm below it (section 8), and the north edge holds no pin.

2 Pins
======

2.1 Signal pins
---------------

The signal pins lie on three edges, as the following table gives, with the
layers that hold them and the span they take along the edge. Each pin is a
shape of its layer's minimum width on the die edge, and the pins of one layer
are at least two tracks apart.

=====  ==============================================  ====  ==================  ==================  ===
Edge   Ports                                           Pins  Layers              Span (µm)           Run
=====  ==============================================  ====  ==================  ==================  ===
West   TLP ingress, core_clk, core_rst_n               679   M4 (396), M6 (283)  y 2.172 to 149.008  r16
East   submission port, qe_clk, qe_rst_n               536   M4 (301), M6 (235)  y 2.448 to 79.888   r16
South  APB, apb_irq, apb_clk, apb_rst_n, scan_clk,     119   M5                  x 2.172 to 222.396  r16
       scan_en, test_mode, scan_in[15:0],
       scan_out[15:0]
=====  ==============================================  ====  ==================  ==================  ===

The east edge is closed to pins from y = 79.920 µm to the north corner, beside
the submission buffer columns, and no pin lies within 2.16 µm of a corner. The
clock, reset and test control pins are at the centres given in the following
table. The pin placer sets these places, so a later layout can move them. The
routed layout of r16 and the committed LEF of the hand-off agree on every pin
shape.

==========  =====  =====  ==============  ===
Pin         Edge   Layer  Centre (µm)     Run
==========  =====  =====  ==============  ===
core_clk    west   M4     y 2.364         r16
core_rst_n  west   M4     y 43.260        r16
qe_clk      east   M6     y 2.448         r16
qe_rst_n    east   M4     y 44.508        r16
apb_clk     south  M5     x 64.764        r16
apb_rst_n   south  M5     x 53.244        r16
scan_clk    south  M5     x 67.260        r16
scan_en     south  M5     x 2.268         r16
test_mode   south  M5     x 67.356        r16
==========  =====  =====  ==============  ===

2.2 Supply pins
---------------

The block has one supply, VDD and VSS at a nominal 0.7 V. Its pins are the M9
straps of its grid, 1.6 µm wide, which run north to south from y = 2.151 µm to
149.049 µm. VSS and VDD alternate every 5.4 µm, as the following table gives.

===  ======  ==================  ==========  ===
Net  Straps  Centres (µm)        Pitch (µm)  Run
===  ======  ==================  ==========  ===
VSS  21      x 4.86 to 220.86    10.8        r16
VDD  20      x 10.26 to 215.46   10.8        r16
===  ======  ==================  ==========  ===

3 Clocks
========

The block has four clock pins, listed in the following table with their
sources.

========  =====  ============================================  =========  ============================================
Clock     Edge   Source                                        Frequency  Note
========  =====  ============================================  =========  ============================================
core_clk  west   chip clock generator, shared with the         1.05 GHz   times the TLP port
                 controller's application layer
qe_clk    east   queue engine                                  1.25 GHz   times the submission port, asynchronous to
                                                                          core_clk
apb_clk   south  management fabric                             200 MHz    times the APB port, asynchronous to both
scan_clk  south  tester                                        100 MHz    mode shift only, may be quiet in mode func
========  =====  ============================================  =========  ============================================

No port of the block sits on a divided or derived clock. Each port group is
timed on the clock that enters on its own pin, and the chip must deliver to
that pin the same clock, or the same phase, that the other side of the port
uses.

The port budgets count from the mean arrival of each clock at the unscheduled
registers, so the chip clock tree must balance the block's core_clk pin against
the controller's registers and its qe_clk pin against the queue engine's,
taking that mean as the block's insertion. The mean is measured by the
project's clock report in the sign-off of the routed layout, and the build of
r16 holds no log of that report yet, so the mean of r16 is not given here.

The Liberty views of the hand-off carry the insertion of each clock pin at SS,
TT and FF as a min_clock_tree_path and a max_clock_tree_path timing group. The
tables of both groups are indexed by the input slew at the pin alone and have
no load axis, because the clock pin drives nothing outside the block. The
figures in the following table are read from the committed views for the
rising edge at an input slew of 20 ps, together with the capacitance of the
pin. They are nominal delays from the pin, without the 5% derates of the
constraints and without a driving cell. A slew of 40 ps adds about 3 ps at SS.

========  ======  ==========  ==========  ===========  ===
Clock     Corner  Min (ps)    Max (ps)    Pin (fF)     Run
========  ======  ==========  ==========  ===========  ===
core_clk  SS      225.6       355.1       0.78         r16
core_clk  TT      171.8       266.5       0.83         r16
core_clk  FF      141.1       214.8       0.90         r16
qe_clk    SS      155.8       284.3       0.84         r16
qe_clk    TT      117.6       210.2       0.88         r16
qe_clk    FF      95.8        166.1       0.95         r16
apb_clk   SS      90.2        98.5        0.74         r16
apb_clk   TT      66.9        73.0        0.78         r16
apb_clk   FF      53.3        57.5        0.85         r16
========  ======  ==========  ==========  ===========  ===

The max group is the arrival at the latest register of the domain, and the
mean lies between the two groups. On apb_clk the min group is the earliest
register. On core_clk and qe_clk it is the earliest clock pin of the domain,
which is a macro clock that the skew schedule places 100 ps at SS and 57 ps
at FF ahead of the mean register arrival (mpd Specification, section 11.1).
There the min group bounds the scheduled macros, and the earliest register
arrives close to that offset later. The latest register at SS is 355.1 ps on
core_clk and 284.3 ps on qe_clk (r16), below the limit of 380 ps (mpd
Specification, section 11.3). The scheduled early clocks of the macros are internal and need
nothing at chip level.

The views model mode func alone, so scan_clk has no insertion in them. The
flow's clock tree report of r16, on wires estimated from the placement, gives
the mean arrival of scan_clk at the registers of each tree as 470.8 to 493.1 ps
at SS and 270.4 to 287.9 ps at FF. In mode shift scan_clk reaches every
register through the test clock multiplexers.

4 Resets and enable
===================

Each reset pin is active low and may be asserted and released asynchronously,
because it is synchronized inside the block in its own domain. A reset must be
held low for at least 4 cycles of its clock with the clock running.

At power-on all three resets must be asserted together, with all clocks
running, and held for at least 4 cycles of each clock, which is 20 ns set by
apb_clk. They may then be released in any order. The overlap of core_rst_n and
qe_rst_n is what clears the submission pointers, so power-on with only one of
them asserted leaves the buffer pointers undefined. test_mode and scan_en must
be 0 throughout functional operation, resets included.

While a domain is in reset its port accepts nothing: tlp_ready, sq_valid and
apb_pready stay low (mpd Specification, section 10). After power-on, software
programs every table entry that it will use, the window base and the timeout,
and then sets CTRL.PORTAL_EN. Until then every write is dropped and logged.

Any one reset may later be asserted alone, in mid-traffic. Its effects and the
first access after it are given in the mpd Interface Specification, section 11.
A core reset clears the contexts, the discard and overload lists, the OVERLOAD
flag and count and the configuration registers, including CTRL.PORTAL_EN, and
leaves the tables as they were. After it, software must restore WIN_LO,
WIN_HI and TIMEOUT, stop doorbells to the portal and let the controller's port
drain before it sets CTRL.PORTAL_EN again.

The block can drop good doorbells in one named overload case (mpd
Specification, section 6.6). It arises only when a context expires while every
context is taken, so that tlp_ready is held for credit, and every discard entry
is in use. The expired doorbell is then flushed without a discard entry, and
its line is listed in the overload list, or the OVERLOAD flag is set when that
list is full. While a line is listed, a beat to it that does not enable all
64 bytes and hits neither an open context nor a discard entry is dropped and
logged as OVERLOAD. While the flag is set, every such beat is dropped,
whatever its line. A doorbell sent as one whole 64-byte write is never dropped
this way. Under a full submission buffer alone the timeout does not advance,
so the case does not arise (mpd Interface Specification, sections 5.2 and
5.3).

Software watches the case through the OVERLOAD register at 0x044, whose
fields are given in the following table. A core reset clears all of them.

========  =======  ======  ======  ============================================
Field     Bits     Access  Reset   Meaning
========  =======  ======  ======  ============================================
DROPS     [15:0]   RO      0       beats dropped as OVERLOAD, saturating at
                                   65535
ACTIVE    [16]     RO      0       the OVERLOAD flag
LISTED    [20:17]  RO      0       lines in the overload list, 0 to 8
CLEAR     [31]     WO              writing 1 clears DROPS
========  =======  ======  ======  ============================================

DROPS counts every beat dropped under the overload case, the late pieces of a
flushed doorbell as well as pieces of good split doorbells, and each drop also
enters the error log with reason code 16 (mpd Interface Specification,
sections 3 and 8).

5 Port budgets, drivers and loads
=================================

The port budgets of mode func are listed in the following table. Each delay
is the external share of the period, counted from the mean clock arrival at the
block's port registers, and the minimum delay of every input and output is 0.
The flow's final timing of r16 meets every budget in both modes at SS and FF,
and the timing sessions of the hand-off check meet them through the views at
SS, TT and FF (section 9).

=====  ======================================  ========  ===========  ============
Edge   Ports                                   Clock     Input delay  Output delay
=====  ======================================  ========  ===========  ============
West   tlp_* inputs, tlp_ready                 core_clk  380 ps       430 ps
East   sq_ready, sq_* outputs                  qe_clk    400 ps       440 ps
South  apb_p* inputs, apb_p* outputs, apb_irq  apb_clk   2,500 ps     2,500 ps
=====  ======================================  ========  ===========  ============

Every input, the clock pins included, is assumed to be driven by one
BUFx4_ASAP7_75t_L, and every output to drive 4 fF, in both modes. A longer
route or a heavier load outside the block must be buffered at chip level or
agreed as a new constraint. Every output comes from a flop and every input
except sq_ready goes into a flop. sq_ready is used inside in the same cycle, so
the queue engine must deliver it within its 400 ps.

The reset pins are asynchronous and carry no budget at chip level. Inside,
each reaches only the first stage of its reset synchronizer, which is timed
from the mean register arrival of its own clock with a bound of one period of
that clock and an ordinary hold check. In mode func, scan_in and scan_out
carry no data. The scan inputs are launched on core_clk and, like the scan
outputs, bounded at 800 ps inside the block.

In mode shift every data pin belongs to the tester on scan_clk. The chip's pads
and test routing take 4,000 ps of the 10,000 ps cycle on each side, which
leaves 5,700 ps inside the block after the uncertainty of 300 ps.

6 Scan
======

The block has 16 scan chains from scan_in[15:0] to scan_out[15:0], stitched by
location during layout. In mode shift, test_mode and scan_en are 1 and scan_clk
runs at up to 100 MHz. A test clock multiplexer in each domain then selects
scan_clk for every register of that domain. Only shift is constrained and
signed off, and no capture mode is. No chain crosses a clock domain, and the
SRAM macros are in no chain. The chains hold all 18,618 flops of the block,
shared out as the following table gives from the scan description of the
hand-off. The domain of a chain is the clock that its flops take in mode func.

========  ======  ========================  ===============  ======  ===
Clock     Chains  Scan inputs               Flops per chain  Flops   Run
========  ======  ========================  ===============  ======  ===
core_clk  13      0 to 6, 8, 10, 11, 13 to  1,298 or 1,299   16,885  r16
                  15
qe_clk    2       7, 9                      821              1,642   r16
apb_clk   1       12                        91               91      r16
========  ======  ========================  ===============  ======  ===

Each chain joins the scan input and the scan output of the same rank along the
south edge, counted from the west, so a chain that enters at scan_in[k] leaves
in general at a scan output of another index. Of the 16 chains, 14 deliver
their data inverted at the scan output (r16). The scan description lists the
output, domain, length and polarity of each chain and the order of its flops.

7 Power and IR drop
===================

The block draws 195.6 mW (r16), as sign-off computes it at the typical
corner with the activity of the sustained workload run of the testbench,
macros included.

Static IR drop inside the block is held to 3% per rail, which is 21 mV at the
nominal 0.7 V. It is 2.36% (16.5 mV, at the interface table u_it_ram_0) on
VDD and 1.58% (11.1 mV) on VSS (r16). The analysis fed each
rail over the whole of its M9 pin shapes, not at bump positions, which are not
known at block level. The chip grid must therefore reach every M9 strap
along its length, or the drop inside the block will be larger than these
figures. The 3% is the block's share of the rail budget. The drops of the
package, the chip grid and the block add, so the chip budget must hold its own
share above the block's pins.

8 Keep-outs and routing layers
==============================

The block uses the layers as the following table gives (layout scripts, r16).
Signals route on M2 to M7 and clock trees on M4 to M7, and M8 and M9 carry the
grid alone.

======  =====================================================================
Layer   Use inside the block
======  =====================================================================
M1      cell pins and standard-cell rails
M2      standard-cell rails and signals
M3      signals
M4      signals, clock trees, macro supply bars, west and east pins
M5      signals, clock trees, grid straps 0.12 µm wide at 2.16 µm pitch over
        the cells and 0.312 µm wide over the macros, south pins
M6      signals, clock trees, grid straps 0.544 µm wide at 10.8 µm pitch
        over the cells and at 32.4 µm pitch over the PT and IT macros, west
        and east pins
M7      signals, clock trees, grid straps 0.544 µm wide at 10.8 µm pitch
M8      grid mesh, straps 1.6 µm wide at 10.8 µm pitch
M9      grid mesh and supply pins, straps 1.6 µm wide at 10.8 µm pitch
======  =====================================================================

Every layer from M1 to M9 is in use over the whole outline, so no chip cell or
wire may lie inside it, and chip signals must be routed round the block. They
reach the signal pins at the die edge on the pins' own layers. The chip's
supply meets the M9 straps from above. The 2.16 µm margin between core and die
edge holds only the pins and the ends of the grid.

The lookup columns (PT and IT) stand 30.24 µm or more below the north edge of
the core, because their origins snap down to the 2.16 µm macro step. In r16
the PT columns end 30.48 µm and the IT column 31.44 µm below it. The nets
between the ingress band, the lookup channel and the centre pass north of the
columns, where every layer runs free. Over a macro M6 is the only free layer
that runs east to west, so the PT and IT macros have a macro grid of their own
whose M6 straps, every 32.4 µm, take the place of the core grid's 10.8 µm
straps and join its M7 straps. None of this changes the outline or the
obstructions of the abstract, which close every layer over the whole block.

9 Hand-off views
================

``make handoff`` builds the views listed in the following table into
build/handoff from the routed database of the flow, and starts no flow stage.
``make handoff-commit`` copies the LEF and the three Liberty views to handoff/
once ``make handoff-check`` has passed, so that the chip can be assembled
without running the flow. The committed views are byte-identical to those of
the sign-off build of r16.

==================================  ==========================================
File                                Content
==================================  ==========================================
mpd.gds                             layout with the standard cells merged, the
                                    SRAM macros as empty cells
mpd.lef                             abstract with the outline, the signal
                                    pins, the M9 supply pins and obstructions
                                    that close every layer over the whole
                                    outline
mpd_ss.lib, mpd_tt.lib, mpd_ff.lib  timing models of the ports in mode func,
                                    with the clock insertion, one a corner
mpd.v                               gate-level netlist with the scan chains,
                                    without taps and fillers
mpd_pg.v                            the same netlist with supply pins
mpd.spef                            parasitics of the routed block
mpd_func.sdc, mpd_shift.sdc         constraints of modes func and shift
skew_schedule.csv                   the scheduled macro clock offsets at SS
                                    and FF, with their as-built values
mpd_scan.txt                        each chain's scan input and output,
                                    domain, length and polarity, and the order
                                    of its flops
==================================  ==========================================

One SPEF serves SS, TT and FF, because the kit has a single set of extraction
rules. The models are written from the functional constraints without their
driving cells, and they hold nominal delays on their clock arcs, so the chip's
timing applies its own drivers and derates to them.

``make handoff-check`` places the abstract and each model in an empty top and
times every port group against the flat block, with the same port delays fixed
at the clock pins. In the timing sessions of that check on r16 the views and
the flat block agree within 0.6 ps on every group at SS, TT and FF, apart from
the reset pins.

The views do not carry the bound on the reset pins of section 5. That bound
ignores clock latency, which the models have folded into their check arcs, so
the views read the setup slack of the reset pins 148.5 to 249.7 ps too high
(r16). ``make handoff-check`` lists this as a known miss, and the chip must
keep the bound from the block's constraints.

Every output has less margin at chip level than in the block's sign-off. The
sign-off times an output budget against a reference register inside the block,
so pessimism removal takes back the derates on the clock path that the
launching register shares with that register. At chip level the budget counts
from the clock pin, and that credit is lost. The loss grows with the clock's
insertion and is given for setup in the following table. Hold loses the same
within 0.4 ps.

===============  =======  =======  =======  ===
Outputs          SS (ps)  TT (ps)  FF (ps)  Run
===============  =======  =======  =======  ===
tlp_ready        29.4     20.4     15.0     r16
sq_*             33.2     23.2     16.7     r16
apb_*, apb_irq   12.3     8.6      5.8      r16
===============  =======  =======  =======  ===

The worst chip-level output slack of r16 through the views is +50.9 ps for
setup at SS (sq_* outputs) and +37.3 ps for hold at FF (apb_* outputs). The
input groups keep their sign-off margin at chip level within 0.3 ps (r16).

10 Known limitations
====================

The limitations of the design that concern the chip are the following.

- The SRAM macros are the kit's abstracts. They have a typical timing view
  only, which the constraints derate by 10% each way, so every slack through
  a macro is an estimate, and no layout, so the GDS holds them as empty cells.
  The chip's memories must replace them with their own views.
- Hold margins at FF are 4.3 to 13.4 ps (r16), as the table below gives.
- Static IR drop was computed with each rail fed over its M9 pin shapes, not
  from the chip's bumps.
- The overload rule can drop good split doorbells (mpd Specification, section
  6.6). A split doorbell to a line that an overload flush has listed is
  dropped while the line stays listed, and each drop restarts its entry.
  While the OVERLOAD flag, the floor for a full overload list, is set, every
  split doorbell is dropped, whatever its line. Doorbells sent as one whole
  64-byte write are never dropped this way, and OVERLOAD.DROPS counts the
  drops (section 4).
- The Liberty views carry neither an insertion for scan_clk nor the bound on
  the reset pins (section 9), and outputs lose 5.8 to 33.2 ps of margin at
  chip level (r16).
- Scan covers shift only. No capture mode is constrained, and the macros have
  no test of their own.
- The layout holds no metal fill and no decap cells.

The hold margins of r16 at FF are those of the flow's own final timing, with
the parasitics that the layout flow extracts and the 5% derates, one corner
loaded. The sign-off command extracts afresh, so its figures can differ by a
few picoseconds. They are given in the following table.

==========  ======  ==================================  ==========  ===
Clock       Mode    Worst hold path                     Slack (ps)  Run
==========  ======  ==================================  ==========  ===
core_clk    func    scan input of an ingress port       +9.9        r16
                    register, from a decode register
qe_clk      func    scan input of an sq_data register,  +9.4        r16
                    from the stage before it
apb_clk     func    scan input of an APB write data     +13.4       r16
                    register, from its neighbour
scan_clk    shift   sq_data register to its output pin  +4.3        r16
==========  ======  ==================================  ==========  ===

11 Release 1.2
==============

Release 1.2 is the 1.15 GHz speed grade of release 1.1 (mpd Specification,
section 17): core_clk at 869 ps, the other clocks and every port budget in
picoseconds unchanged. Its layout r24 (files of commit 00efe34) keeps the die
of section 1 and copies the pins of release 1.0 shape for shape, so the pin
tables of section 2 and the keep-outs of section 8 hold for it; sign-off's
frozen check found pins, pin order and outline equal to those of the rebuilt
release 1.0 layout. Its placement, clock trees and hold buffers are its own.
Its views are committed under handoff/1.2, and their abstract equals those
of release 1.0 and 1.1 pin for pin. Release 1.2 was signed off by run r26
(SIGNOFF PASS on a clean checkout of commit 1fec15a) and passed the release
bars in r27 (mpd Release Notes, section 3).

The block of release 1.2 draws 210.7 mW on the sustained workload at the
typical corner (r26), against 195.6 mW for release 1.1; of it the macros
take 158.4 mW and leakage 2.71 mW. Static IR drop is 2.59% (18.1 mV, at the
interface table u_it_ram_0) on VDD and 1.72% (12.0 mV, at the reassembly RAM
u_ra_ram_6) on VSS, within the block's 3% share, computed as in section 7
with each rail fed over its M9 pin shapes; the chip grid must reach every M9
strap along its length for the same reason. The supply pins are those of
release 1.0.

The hand-off check timed each output group in an empty top from the
views and flat, in r24 and again in r26 with the same figures, and the
following table gives the worst slack by corner.
"Flat as signed off" counts from the reference register, as the block's own
sign-off does; the difference to the views is the margin that an output
loses at chip level, up to 32.9 ps (sq_out setup at SS).

=========  =====  ======  ==========  ==================  ===
Group      Check  Corner  Views (ps)  Flat as signed off  Run
=========  =====  ======  ==========  ==================  ===
tlp_out    setup  SS      +175.5      +207.6              r24
tlp_out    hold   FF      +35.7       +51.6               r24
sq_out     setup  SS      +76.8       +109.7              r24
sq_out     hold   FF      +40.6       +57.1               r24
apb_out    setup  SS      +2,192.5    +2,204.3            r24
apb_out    hold   FF      +37.2       +42.8               r24
=========  =====  ======  ==========  ==================  ===


12 Release 1.3
==============

Release 1.3 is release 1.2's function and period with a clock gate on every
macro clock pin (mpd Specification, section 18). For the chip it is the
same block as release 1.2: the die of section 1, the pins of release 1.0
shape for shape, the keep-outs of section 8, the clocks, resets, scan ports
and port budgets of release 1.2, and an abstract equal to theirs pin for
pin. Sign-off's frozen check found pins, pin order and outline equal to
those of the rebuilt release 1.0 layout. The gates are inside the block and
need nothing from the chip: scan_en holds them open in shift mode, as it
already selects the scan inputs, and test_mode and the test clocks work as
in section 6. Its views are committed under handoff/1.3.

The block of release 1.3 draws 143.1 mW on the sustained workload at the
typical corner (r33), against 210.7 mW for release 1.2, since the 36 macro
clock pins now switch only in cycles with an access (46.1 mW against
113.3 mW). Leakage is unchanged at 2.71 mW. Static IR drop is 1.66%
(11.6 mV) on VDD and 1.10% (7.7 mV) on VSS, within the block's 3% share,
computed as in section 7 with each rail fed over its M9 pin shapes.

The hand-off check timed each output group in an empty top from the views
and flat on the layout of r31, which r33 rebuilt to the same final DEF, and
the following table gives the worst slack by corner. "Flat as signed off"
counts from the reference register, as the block's own sign-off does, and
the difference to the views is the margin that an output loses at chip
level, up to 48.6 ps (tlp_out setup at SS).

=========  =====  ======  ==========  ==================  ===
Group      Check  Corner  Views (ps)  Flat as signed off  Run
=========  =====  ======  ==========  ==================  ===
tlp_out    setup  SS      +91.6       +140.2              r31
tlp_out    hold   FF      +78.1       +104.2              r31
sq_out     setup  SS      +53.2       +86.8               r31
sq_out     hold   FF      +38.6       +55.5               r31
apb_out    setup  SS      +2,165.3    +2,177.6            r31
apb_out    hold   FF      +51.4       +57.1               r31
=========  =====  ======  ==========  ==================  ===

Against release 1.2 the outputs have less setup margin at SS in the views
(tlp_out 84 ps less, sq_out 24 ps less) and tlp_out more hold margin at FF
(42 ps more). The path of tlp_ready was not traced for the cause. Every
output keeps at least +53 ps of setup and +38 ps of hold in the views.
