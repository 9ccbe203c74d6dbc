==============================================
r07 Port buffers and shift-mode hold
==============================================

The flow of commit 990a0f5 rebuilt the layout from the floorplan to GDS on the
netlist of the RTL of commit c3e2d5b (logic unchanged since 0f97675), with the
macro backs four sites apart (commit ddbdd7e).

Three changes answered the misses of r06. Placement puts a buffer at every
switching port (719 inputs and 585 outputs). The clock tree stage buffers the
scan_clk branches to the three test clock multiplexers, adds repeaters on the
167 µm run to the core multiplexer and puts delay chains of 11 and 18 cells
ahead of the qe and APB multiplexers, so that the trees meet under scan_clk
without moving the functional trees or the macro taps. Hold is then repaired
on layout constraints that define scan_clk and leave both test controls free,
so that repair sees the shift paths between the trees; no exception was added
to the sign-off constraints. Under scan_clk the tree means came to 545.6,
566.2 and 555.1 ps at SS (core, qe, APB), where r06 had 453 and 158 ps for
core and APB.

The stages took 5, 1, 3, 37, 323, 95, 20, 8 and 16 s (floorplan to final)
and 164 s for the GDS. Detailed routing left no marker, and the final check
found none; the global router's estimate had 973 gcell edges over their
adjusted capacity after repair, none over its real track count.

``signoff run --only slack,electrical`` on the final DEF gave slack 36 of 36
and electrical 13 of 13 items passed, with the worst slack per mode and corner
in the following table (ps, setup / hold).

======  ===============  ===============  ===============
Mode    SS               TT               FF
======  ===============  ===============  ===============
func    +20.0 / +24.1    +123.9 / +13.2   +178.9 / +7.7
shift   +5276 / +6.0     +5399 / +8.8     +5464 / +7.7
======  ===============  ===============  ===============

The clock report on the routed database, one corner per session, gave the
figures below; every item passed.

==============================  ===============  ===============
Item                            SS               FF
==============================  ===============  ===============
insertion, core_clk             359.3 ps         222.0 ps
insertion, qe_clk               276.7 ps         163.2 ps
skew core / qe / apb            8.6 / 1.8 / 0.7  13.6 / 2.4 / 0.9
offsets, six groups             -98.2 to -106.0  -50.2 to -60.6
==============================  ===============  ===============

Hold buffers are 5,793 cells and 480.1 µm², 3.46% of the standard-cell area
before fill: 3,747 from the tree stage's functional pass, 1,084 from its
shift pass and 948 from repair on the global routes.

Functional setup at SS fell from +73.5 to +20.0 ps. The worst path runs from
sq_ready to u_sb.u_read.sq_level[7], which now passes the new port buffer; the
cause was not confirmed further. The largest output load at FF is 22.73 fF
against a limit of 23.04 fF, at a driver in the error log. The router's own
extraction reads shift hold at -5.1 ps on 27 endpoints where sign-off reads
+6.0 ps, and the ECO stage checks functional mode only, so a shift miss after
routing would not be repaired by the flow. These stand as weaknesses.
