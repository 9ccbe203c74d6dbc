=====================================================
r46 Trace of the thin shift hold of the fresh layouts
=====================================================

The fresh layouts of the core reset repair hold shift mode with +1.6 ps
(release 1.1, FF) and +0.3 ps (release 1.3, TT), where the flow's own final
reports gave at least +5.3 and +7.3 ps. This record traces the difference on
the build of r42 (final DEFs 9ebbd7c2 and 8eaaf2d0, the same as r41 and r45).
It reads sign-off's timing reports, effective constraints and parasitics
(build/signoff/NAME/timing/shift and parasitics), the flow's reports
(final_shift_ff_hold.rpt) and ``make shift-reference``, which names the
register that the shift constraints count port budgets from, chosen before
the wires are extracted (as the flow reads its constraints) and after them
(as sign-off does). Nothing was changed or laid out.

Both worst paths run from a data input port to a register, and a port's
hold in shift mode is judged against the early arrival of that reference
register (mpd Specification, section 3, and mpd Integration Notes, section
5: the budgets count from the mean clock arrival at the registers, and in
shift mode every data pin is the tester's on scan_clk). The two releases lose their margin in different ways.

Release 1.1: the reference register
===================================

``make shift-reference REFERENCE_BUILD=build/eco/flow`` gave::

  corner ss  mean_ps 441.46
  before_wires u_core.err[46]$_DFF_P_/CLK early_ps 416.38 late_ps 487.93 midpoint_off_mean_ps +10.70
  after_wires  u_sb.u_write.queue_slots[1036]$_DFFE_PP_/CLK early_ps 406.37 late_ps 476.54 midpoint_off_mean_ps -0.00
  corner ff  mean_ps 260.31
  before_wires u_core.u_merge.tag[546]$_DFFE_PP_/CLK early_ps 249.86 late_ps 289.31 midpoint_off_mean_ps +9.27
  after_wires  u_front.u_ingress.port_data[438]$_DFF_P_/CLK early_ps 241.07 late_ps 279.55 midpoint_off_mean_ps -0.00

The register chosen before extraction arrives 9 to 11 ps after the mean
once the wires are extracted. The flow's stages read the constraints when
they load the database (flow/route_common.tcl, read_routed_design) and only
then extract, so the ECO stage's hold repair and the final reports count
every input's budget from a register that starts late, which makes input
hold look better than it is. Sign-off chooses on extracted wires
(u_front.u_ingress.port_data[66], early arrival 243.2 ps at FF, against
249.9 ps for tag[546]). The worst path, tlp_hdr[109] to
u_front.u_ingress.dw3[13], has +1.6 ps at sign-off; the flow's final report
puts every input path at +8.3 ps or more, and the 6.6 ps between the two
reference arrivals accounts for nearly all of the gap.

Release 1.3: one long shift clock wire
======================================

``make shift-reference REFERENCE_BUILD=build/lp/flow`` gave a reference
within 2 ps of the mean at both corners (FF: u_core.u_merge.ra_wdata[125],
-1.72 ps; SS: +0.30 ps), so the reference is not the cause here. The worst
path, sq_ready to u_sb.u_read.stage2_data[282] at FF, has +7.32 ps in the
flow's final report and +0.5 ps at sign-off. The capture register is in the
qe_clk tree, which shift mode feeds from scan_clk through
shift_qe_clk_stage11231 and a long wire to shift_qe_clk_driver11230. Its
clock arrives at 302.2 ps at sign-off against 290.0 ps in the flow, and
11.2 ps of the 12.2 ps is that one stage (51.1 ps against 39.9 ps,
including the wire). The net's totals agree (about 1.98 kOhm; 19.3 fF in the
flow's parasitics, 21.0 fF in sign-off's), but sign-off's network is reduced
to five resistors with 11.4 fF of coupling capacitance at the far node,
where the flow's 41 segments spread the capacitance along the wire; the
far-end load roughly doubles the wire's delay. At TT, which the flow does
not time, the stage takes 58.7 ps and the path keeps +0.3 ps. The launch
reference (3.4 ps later at sign-off) and the data path (1.7 ps slower) give
back part of the loss.

Remedy, not carried out
=======================

Both causes need a new layout of both releases, which the repair's change
does not include:

- Release 1.1: read the shift constraints again after extraction in the ECO
  stage, so that its hold repair counts port budgets from the register that
  sign-off chooses.
- Release 1.3: buffer or shorten the wire between the shift stage and the
  driver of the qe_clk shift feed, and give the ECO stage's shift balance a
  margin for the difference in extraction on long clock wires.

Neither margin is negative at any corner in sign-off (r45), so no item of
signoff/pending covers them; they stay as open items in the README.

``make shift-reference`` was run again on the build of r45 for both
releases (layout_sha256 9ebbd7c2 and 8eaaf2d0) and gave the same registers
and figures as above to the hundredth of a picosecond.
