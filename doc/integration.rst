=======================
mpd Integration Notes
=======================

1 Block
=======

mpd is the MMIO portal decoder of the NIC. It sits between the PCIe
controller's application layer, which it abuts on the west edge, and the queue
engine on the east edge, with APB from the management fabric and the scan pins
on the south edge. It is delivered as one flat hard block in ASAP7 with 20 SRAM
macros inside. Signals route on M1 to M7 inside the block, and M8 and M9 carry
power.

The outline is derived from the synthesized cell area at 66% utilization on a
rectangle 1.5 times as wide as it is tall. At the planned cell area it is about
202 × 135 µm, which is a derived estimate (mpd Specification, section 12). The
LEF of the hand-off gives the final outline.

2 Clocks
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

Insertion delay inside the block is at most 380 ps on core_clk and qe_clk, to
the mean arrival of the unscheduled registers. The port budgets count from that
mean arrival, so the chip clock tree must balance the block's core_clk pin
against the controller's registers and its qe_clk pin against the queue
engine's, taking the insertion from the Liberty view. The scheduled early clocks
of the macros are internal and need nothing at chip level.

3 Resets
========

Each reset pin is active low and may be asserted and released asynchronously,
because it is synchronized inside the block in its own domain. A reset must be
held low for at least 4 cycles of its clock with the clock running.

At power-on all three resets must be asserted together, with all clocks
running, and held for at least 4 cycles of each clock, which is 20 ns set by
apb_clk. They may then be released in any order. The overlap of core_rst_n and
qe_rst_n is what clears the submission pointers, so power-on with only one of
them asserted leaves the buffer pointers undefined.

Any one reset may later be asserted alone, in mid-traffic. Its effects and the
first access after it are given in the mpd Interface Specification, section 11.
A core reset clears the configuration registers, including CTRL.PORTAL_EN, and
leaves the tables as they were. After it, software must restore WIN_LO,
WIN_HI and TIMEOUT, stop doorbells to the portal and let the controller's port
drain before it sets CTRL.PORTAL_EN again. Until then every write is dropped
and logged.

After power-on, software programs every table entry that it will use, the
window base and the timeout, and then sets CTRL.PORTAL_EN.

4 Port budgets and loads
========================

The port budgets and the electrical assumptions are listed in the following
table. The delays are the external share of the period, counted from the mean
clock arrival at the block's port registers, and the minimum delay is 0.

=====  ====================  ========  ===========  ===========  =========  ====
Edge   Ports                 Clock     Input delay  Output       Driver     Load
                                                    delay
=====  ====================  ========  ===========  ===========  =========  ====
West   tlp_*                 core_clk  380 ps       430 ps       BUFx4 LVT  4 fF
                                                    (tlp_ready)
East   sq_*                  qe_clk    400 ps       440 ps       BUFx4 LVT  4 fF
                                       (sq_ready)
South  apb_p* and apb_irq    apb_clk   2,500 ps     2,500 ps     BUFx4 LVT  4 fF
South  scan_* and test_mode  scan_clk  mode shift   mode shift   BUFx4 LVT  4 fF
                                       only         only
=====  ====================  ========  ===========  ===========  =========  ====

Every input is assumed to be driven by one BUFx4_ASAP7_75t_L and every output to
drive 4 fF. A longer route or a heavier load outside the block must be
buffered at chip level or agreed as a new constraint. Every output comes from a
flop and every input except sq_ready goes into a flop. sq_ready is used inside
in the same cycle, so the queue engine must deliver it within its 400 ps.

The west edge holds 679 pins in about 135 µm, placed to face the controller's
pins. test_mode and scan_en must be held at 0 in functional operation.

5 Scan
======

The block has 16 scan chains from scan_in[15:0] to scan_out[15:0], stitched
after synthesis. In mode shift, test_mode and scan_en are 1 and scan_clk runs at
up to 100 MHz. A test clock multiplexer in each domain then selects scan_clk for
every register of that domain. No chain crosses a clock domain. About 13 chains
serve core_clk, 2 qe_clk and 1 apb_clk, balanced in length within each domain.
The SRAM macros are not in the chains. The constraints cover modes func and
shift only.

6 Power and IR drop
===================

The block has one supply, VDD and VSS, on M9 straps that are its supply pins,
fed from an M8 and M9 mesh inside. Static IR drop inside the block is held to
3% per rail, measured from these pins. This 3% is the block's share of the rail
budget. The drops of the package, the chip grid and the block add, so the chip
budget must hold its own share above the block's pins.

The analysis takes 1.5 mW for each of the 4 single-port macros and 2.0 mW for
each of the 16 two-clock macros, 38.0 mW in all, and the cell power from the
activity of the sustained workload run of the testbench.

7 Hand-off views
================

The Makefile builds the views listed in the following table from the routed
database.

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            layout with the macros merged
LEF            abstract with the outline, pins by edge, obstructions and the
               M9 supply pins
Liberty        timing model of the ports, with the clock insertion, at the
               sign-off corners
Netlist        gate-level Verilog with the scan chains
SPEF           parasitics of the routed block
SDC            constraints of modes func and shift
Skew schedule  the scheduled macro clock offsets at SS and FF, with their
               as-built values
=============  ==============================================================

