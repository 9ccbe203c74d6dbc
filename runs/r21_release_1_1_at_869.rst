=================================================
r21 Release 1.1 timed at 869 ps
=================================================

Before any layout of the 1.15 GHz grade, the routed release 1.1 database of
r19 (af1525c) was timed with core_clk at 869 ps and 26.1 ps of setup
uncertainty, with the flow's own extracted parasitics, in both modes at SS
and FF, one corner a session. The release 1.0 database of the same build was
timed at func SS for comparison. The period was first set in a copy of the
functional constraints, and the same figures came back once the constraints
read it from MPD_CORE_PERIOD (``scripts/slack_report.tcl`` with
``MPD_CORE_PERIOD=869``)::

  Final at ss in func mode, one corner loaded, 5% derates, extracted wires

  path group     setup_ss     TNS (ps) failing   hold_ss      TNS (ps) failing
  apb_clk           2146.4         0.0       0        38.5         0.0       0
  core_clk           -68.7     -1570.3     143        31.8         0.0       0
  qe_clk              37.8         0.0       0        29.9         0.0       0
  path delay         229.8         0.0       0           -           -       -

Setup fails at func SS only. Func FF setup is +190.2 ps, shift setup passes
at both corners, and hold passes everywhere (worst +4.3 ps, shift FF). Hold
at TT was not timed here.

Classes
=======

Every failing endpoint was listed with its worst path and classed by the
names of its launch and capture registers, in the following order: reset
and scan, ports, ingress decode through the ECO's cells, IT read to check,
beat fan-out, macro stages, merge loop, other. The classes are given in the
following table, with release 1.0 beside them. Depth counts the logic
cells of the worst path, repair buffers included.

========================================  ========  =========  =====  ========  =========
Class                                     1.1 gap   Endpoints  Depth  1.0 gap   Endpoints
========================================  ========  =========  =====  ========  =========
Ingress decode through the ECO's cells    -68.7     9          18     -12.6     7
IT bank select to check registers         -43.1     2          19     -42.8     2
Merge loop and its loads                  -30.5     117        16     -30.6     119
Lookup to core error record               -25.6     1          18     -25.5     1
Core reset synchronizer to APB registers  -24.0     3          15     -24.1     3
Beat fan-out to match logic               -20.8     9          17     -20.5     8
Timeout to discard entries                -0.7      2          17     -0.1      1
========================================  ========  =========  =====  ========  =========

No class passes a macro. The IT macros' own paths to the check registers
keep +74.6 ps, the worst core_clk path into a macro +94.6 ps, the worst
path into any macro +83.5 ps (qe_clk, which the period does not touch,
issue_ptr[7] to an SB read enable), tlp_ready +134.8 ps, sq_data +85.3 ps,
the reset pins +304.4 ps and the scan inputs +229.8 ps.

The ECO cone of release 1.1 moves decode_entry_select[7] from -10.8 ps to
-68.7 ps and chk_valid from -12.6 ps to -65.4 ps. On the worst path, from
u_front.u_ingress.fmt[0], the four ECO cells (eco11_cell_8, 22, 21, 29) and
their wires take 204.4 ps of the 870.3 ps from the launch clock pin to D.
Every other class moves by 0.6 ps or less between the releases.

The two check-register endpoints of the IT bank select are launched by
page_iface[8], which selects between the two IT macros' outputs ahead of
the 12-bit sum of queue base and page queue (ten FAx1 deep). 28 of the merge
loop's endpoints are u_merge to u_merge (valid, ctx_free, offer_index), and
its worst path ends in the count of the 56 spare contexts (eight FAx1 deep).
The other 89 run from the context registers to the discard entries (81,
worst -19.8 ps) and the error record (8, worst -23.2 ps).

Outcome
=======

The gaps set the plan of the grade (specification section 17). The decode
class is expected to return to release 1.0's figure once its logic is
synthesized with the rest and placed afresh, and the others come from
logic depth. Limit checks (slew, capacitance, fanout) were not run on this
timing.
