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

The figures of these notes come from run r12 (commit b19f7db), whose whole
sign-off run gave SIGNOFF PASS in both modes at SS, TT and FF, and each table
names the run of its figures. The outline is given in the following table. The
core is sized from the frozen netlist at 66% starting utilization on a 1.5:1
rectangle (mpd Specification, section 15.2), and the die adds a margin of
2.16 µm on each side.

====  ===================  ===========  ===
Item  Size (µm)            Area (µm²)   Run
====  ===================  ===========  ===
Die   224.640 × 151.200    33,966       r12
Core  220.320 × 146.880    32,361       r12
====  ===================  ===========  ===

Positions in these notes count from the south-west corner of the die. The
macro columns stand flush with the north edge of the core, and the north edge
holds no pin.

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
West   TLP ingress, core_clk, core_rst_n               679   M4 (391), M6 (288)  y 2.172 to 149.008  r12
East   submission port, qe_clk, qe_rst_n               536   M4 (309), M6 (227)  y 2.448 to 79.888   r12
South  APB, apb_irq, apb_clk, apb_rst_n, scan_clk,     119   M5                  x 2.172 to 222.396  r12
       scan_en, test_mode, scan_in[15:0],
       scan_out[15:0]
=====  ==============================================  ====  ==================  ==================  ===

The east edge is closed to pins from y = 79.920 µm to the north corner, beside
the submission buffer columns, and no pin lies within 2.16 µm of a corner. The
clock, reset and test control pins are at the centres given in the following
table. The pin placer sets these places, so a later layout can move them, and
the LEF of the hand-off gives the final ones.

==========  =====  =====  ==============  ===
Pin         Edge   Layer  Centre (µm)     Run
==========  =====  =====  ==============  ===
core_clk    west   M4     y 2.364         r12
core_rst_n  west   M6     y 64.400        r12
qe_clk      east   M6     y 2.448         r12
qe_rst_n    east   M4     y 42.876        r12
apb_clk     south  M5     x 169.980       r12
apb_rst_n   south  M5     x 19.932        r12
scan_clk    south  M5     x 171.036       r12
scan_en     south  M5     x 2.268         r12
test_mode   south  M5     x 171.132       r12
==========  =====  =====  ==============  ===

2.2 Supply pins
---------------

The block has one supply, VDD and VSS at a nominal 0.7 V. Its pins are the M9
straps of its grid, 1.6 µm wide, which run north to south from y = 2.151 µm to
149.049 µm. VSS and VDD alternate every 5.4 µm, as the following table gives.

===  ======  ==================  ==========  ===
Net  Straps  Centres (µm)        Pitch (µm)  Run
===  ======  ==================  ==========  ===
VSS  21      x 4.86 to 220.86    10.8        r12
VDD  20      x 10.26 to 215.46   10.8        r12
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
taking that mean as the block's insertion. The Liberty views of the hand-off
carry it at SS, TT and FF. Until they are built, the figures in the following
table are those of the project's clock report on the routed database of run
r12, with wires estimated from the placement and each arrival taken midway
between the early and late derates.

========  =========  ========  ========  ========  ========  ===
Clock     Registers  Mean SS   Skew SS   Mean FF   Skew FF   Run
                     (ps)      (ps)      (ps)      (ps)
========  =========  ========  ========  ========  ========  ===
core_clk  16,578     338.4     8.1       207.5     12.8      r12
qe_clk    1,642      277.2     2.3       163.6     2.9       r12
apb_clk   91         160.9     1.0       99.9      1.1       r12
========  =========  ========  ========  ========  ========  ===

The latest register arrival at SS is 344.0 ps on core_clk and 278.4 ps on
qe_clk, against the limit of 380 ps (r12). The clock report measures no TT
corner and no scan_clk, which reaches every register through the test clock
multiplexers in mode shift, so those figures wait for the Liberty views. The
scheduled early clocks of the macros are internal and need nothing at chip
level.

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
A core reset clears the configuration registers, including CTRL.PORTAL_EN, and
leaves the tables as they were. After it, software must restore WIN_LO,
WIN_HI and TIMEOUT, stop doorbells to the portal and let the controller's port
drain before it sets CTRL.PORTAL_EN again.

5 Port budgets, drivers and loads
=================================

The port budgets of mode func are listed in the following table. Each delay
is the external share of the period, counted from the mean clock arrival at the
block's port registers, and the minimum delay of every input and output is 0.
Run r12 met every budget in both modes at SS, TT and FF.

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

The reset pins are asynchronous and carry no budget. Inside, each reaches only
the first stage of its reset synchronizer, within one period of its own clock.
In mode func, scan_in and scan_out carry no data and are bounded at 800 ps
inside the block.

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
SRAM macros are in no chain. The chains hold 18,311 scan flops, shared out as
the following table gives.

========  ======  ===============  ===
Clock     Chains  Flops per chain  Run
========  ======  ===============  ===
core_clk  13      1,275 or 1,276   r12
qe_clk    2       821              r12
apb_clk   1       91               r12
========  ======  ===============  ===

Each chain joins the scan input and the scan output of the same rank along the
south edge, counted from the west, so a chain that enters at scan_in[k] leaves
in general at a scan output of another index. Of the 16 chains, 13 deliver
their data inverted (r12). The scan description of the hand-off lists the
output, clock, length and polarity of each chain.

7 Power and IR drop
===================

The block draws 195.59 mW at the typical corner with the activity of the
sustained workload run of the testbench (r12). The analysis takes 1.5 mW for
each of the 4 single-port macros and 2.0 mW for each of the 16 two-clock
macros, 38.0 mW in all, and the cell power from that activity.

Static IR drop inside the block is held to 3% per rail, which is 21 mV at the
nominal 0.7 V, and was 1.75% on VDD and 1.59% on VSS (r12). The analysis fed
each rail over the whole of its M9 pin shapes, not at bump positions, which are
not known at block level. The chip grid must therefore reach every M9 strap
along its length, or the drop inside the block will be larger than these
figures. The 3% is the block's share of the rail budget. The drops of the
package, the chip grid and the block add, so the chip budget must hold its own
share above the block's pins.

8 Keep-outs and routing layers
==============================

The block uses the layers as the following table gives (layout scripts, r12).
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
M6      signals, clock trees, grid straps 0.544 µm wide at 10.8 µm pitch,
        west and east pins
M7      signals, clock trees, grid straps 0.544 µm wide at 10.8 µm pitch
M8      grid mesh, straps 1.6 µm wide at 10.8 µm pitch
M9      grid mesh and supply pins, straps 1.6 µm wide at 10.8 µm pitch
======  =====================================================================

Every layer from M1 to M9 is in use over the whole outline, so no chip cell or
wire may lie inside it, and chip signals must be routed round the block. They
reach the signal pins at the die edge on the pins' own layers. The chip's
supply meets the M9 straps from above. The 2.16 µm margin between core and die
edge holds only the pins and the ends of the grid.

9 Hand-off views
================

``make handoff`` builds the views listed in the following table from the routed
database into build/handoff. Copies of the LEF and Liberty views are committed
under handoff/, so that the chip can be assembled without running the flow.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            layout with the standard cells merged, the SRAM macros as
               empty cells
LEF            abstract with the outline, pins by edge, obstructions and the
               M9 supply pins
Liberty        timing model of the ports, with the clock insertion, at SS, TT
               and FF
Netlist        gate-level Verilog with the scan chains, with and without
               supply pins
SPEF           parasitics of the routed block, one file a corner
SDC            constraints of modes func and shift
Skew schedule  the scheduled macro clock offsets at SS and FF, with their
               as-built values
Scan           each chain's scan input and output, clock, length and polarity
=============  ==============================================================

10 Known limitations
====================

The limitations of the signed-off design that concern the chip are the
following.

- The SRAM macros are the kit's abstracts. They have a typical timing view
  only, which the constraints derate by 10% each way, so every slack through
  a macro is an estimate, and no layout, so the GDS holds them as empty cells.
  The chip's memories must replace them with their own views.
- Margins are thin at r12: functional setup is +8.2 ps at SS on the path from
  sq_ready to sq_level, hold +6.9 ps at FF, and the worst slew 318.8 ps
  against the limit of 320 ps.
- Static IR drop was computed with each rail fed over its M9 pin shapes, not
  from the chip's bumps.
- The clock insertion at TT and that of scan_clk are not yet measured, and
  wait for the Liberty views.
- Scan covers shift only. No capture mode is constrained, and the macros have
  no test of their own.
- The layout holds no metal fill and no decap cells.
- The signed-off design of r12 leaves reassembly case R17 open (mpd Design
  Review, R17): with every context taken and more doorbells expiring than
  discard entries, late halves held at the port can be delivered as spliced
  lines.
