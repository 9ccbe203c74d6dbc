==============================================
r35 Mutant survivors and bench gaps closed
==============================================

The bench of releases 1.1 and 1.3 had carried listed gaps since release 1.0.
Commit 422a9b4 changes the bench alone (eco/bench.patch, the bench entries
of the design descriptions, the project faults) and leaves RTL, model and
layout as they were. Every new step was run on release 1.1's RTL at 0.952 ns
and on release 1.3's RTL at 0.869 ns under Verilator and under the team's
simulator, and passes on both. Each was seen to fail on a wrong design,
either the surviving mutant rebuilt from sign-off's saved draw with its
``+signoff_mutant`` number or a planted fault, and the failing lines are
kept below.

Survivors of the default draw
=============================

The default draw left survivor 0 and 106 on release 1.1 (29 of 30 and 19 of
20 with release 1.1's bench of 6873768) and 0, 18, 20 and 106 on release 1.3
(r33: 27 of 30 and 19 of 20). Each was traced in the RTL, with the results in
the following table.

=========  ==================================================  ==========================
Survivor   Change                                              Answer
=========  ==================================================  ==========================
0          ``lookup`` stuck at 1 in the ingress entry select    no port sequence shows it
106        ``page_silent`` stuck at 0 in ``check_pass``         no port sequence shows it
18         clock inverted at the write gate of RA macro 7       no port sequence shows it
20         ``test_mode`` stuck at 0 at the qe_clk mux inverter  step test_mode
=========  ==================================================  ==========================

Survivor 0 makes the entry select follow the page bits in every cycle, so
the interface table is also read in cycles whose data nothing uses. A beat
that uses the table data always has a read of its own in its decode cycle,
table reads over APB capture at the edge that ends them, and a table write
already enables the written macro, so the mutant only adds a read of the
other macro, whose output is replaced before any beat uses it. Only the RTL
assertion ``a_it_collision`` sees it (``make bench-bad``).

Survivor 106 removes a term that the entry select already implies. A beat
that is not the first of its TLP has ``decode_silent`` set and, on the same
edge, a zero entry select, so its entry is invalid and its check is never
R_NONE. ``check_pass`` stays 0 with or without the term. Both registers load
on the same edge from the same cycle, so they cannot part.

Survivor 18 moves macro 7's writes to the falling edge inside the cycle in
which ``ra_wen`` is high, with the same address, data and mask. A read sees
that only if it samples the same row at that rising edge. A read of row r
needs r valid and complete two edges before, and a write needs r open and
incomplete (a hit) or free (a miss) one edge before, so the two never meet
on one row. In the pipeline of specification section 5 a line's last write
is sampled at edge 5, its read address at edge 6, and a new write of the
freed context comes at edge 8 at the earliest. No bypass runs round the
reassembly RAM.

Survivor 20, with ``test_mode`` at 1, gives the qe domain the OR of scan_clk
and qe_clk. The bench never set ``test_mode``. The interface specification
gives ``test_mode`` as a static input that selects scan_clk for every
register (section 1.3), and capture with ``scan_en`` at 0 is a mode of the
specification (section 18.5), so a bench run in capture is legal. The step
test_mode runs there with the functional clock ports on clocks of their own.
It fails the mutant::

  BENCH ERROR at 20084.7 ns: outputs changed at the falling edge of scan_clk:
    tlp_ready, sq_valid, sq_level, apb_irq 10000000000, then 10000000010
  BENCH ERROR at 40257.2 ns: 12 doorbells not delivered after 2000 cycles

With the new bench the default draw leaves survivor 0 on release 1.1 (29 of
30) and survivors 0 and 18 on release 1.3 (28 of 30). In control logic both
keep survivor 106 (19 of 20), except that one run of the mutant check alone
on release 1.1 set it aside by sign-off's rule on unused reads (20 of 20);
the sign-off run r37 kept it. The bars are 26 of 30 and 14 of 20.

Zero-length writes
==================

The zero-length steps timed the timeout flush to one register poll of about
40 cycles. The step now finds the flush cycle through a race of the second
half of a split doorbell under PRESCALE 31 and LIMIT 2: a half that reaches
the merge stage in the flush cycle or before hits and is delivered, one a
cycle later is dropped as DISCARD. Bisection gives the last gap that hits
for a plain doorbell (35 cycles on release 1.1, 64 on release 1.3, where the
tick phase differs), and doorbells opened at the same tick phase with
zero-length writes through their life, in the cycle before the flush and in
the flush cycle must hit at that gap and miss at the next. Their flushes
are then exactly 80 and 35 tick periods of 32 cycles after the plain one.
Both simulators give the same gaps and flush cycles. The cases that were
missing were added: a zero-length write to a line on the discard list, while
the OVERLOAD flag is set, in the cycle of a flush, and around a page write.

Five planted faults let a passing zero-length write reach the merge stage
or hold its drop. The following table gives the first failing line of each
and whether the bench of 6873768 caught it. The patches are the project
faults ``tests/faults/eco_zero_length_*.patch`` (release 1.1) and
``lp_zero_length_*.patch`` (release 1.3).

==========  =========================================================  ===========
Fault       First failing line                                         Old bench
==========  =========================================================  ===========
restart     zero-length writes, first gap that misses: second half 36  caught
            cycles after the first delivered, expected dropped as
            DISCARD
discard     discard entry, last quarter: record 0001046e 09490cee      caught
            00195f62, expected 0001046e 09490cee 00000000
flag        flag not cleared by zero-length writes: ACTIVE 1 LISTED 0  missed
            DROPS 0, expected 0, 0 and 0
flush_wait  zero-length write in the flush cycle: second half 36       missed
            cycles after the first delivered, expected dropped as
            DISCARD
token       page write: log empty, expected a record with reason 15    missed
==========  =========================================================  ===========

The clear of the OVERLOAD flag in this step is a bound of two discard
periods and 16 cycles, not a cycle, because no port shows the discard tick.

Page compare of the overload list
=================================

The step page_clear lists five lines by overload flushes, three on page P and
two on a page one index bit away, and writes pages P xor 1, P xor 0x400,
another page of the interface, then P and the second page. It fails the
planted fault ``tests/faults/*_overload_page_compare.patch``, whose compare
inverts bit 0 of the written page, in both simulators::

  BENCH ERROR at 15940.3 ns: OVERLOAD.LISTED 2 ACTIVE 0 DROPS 0 after a write
    of page 46f, expected 5, 0 and 0

A copy with the page clear disabled failed at the write of P, and one with
bit 10 inverted after the bit-10 write. Those two were not kept as patches.
The step does not check the page clear of discard entries, which the flush
run's discard_table_round covers for every page of its four.

Draw order and the wait loop
============================

The flush run drew 39 and 34 late pieces in discard_far_tags under Verilator
and 40 and 33 under the team's simulator (r32). The random piece drew its
first and last byte enables as two arguments of one call, whose order of
evaluation a simulator may choose, and the two simulators chose differently.
With the draws in separate statements, ``make flush-probe`` on 422a9b4 gave::

  build/flush_probe/verilator.log:40 late pieces for four discard entries
  build/flush_probe/verilator.log:33 late pieces for four discard entries
  build/flush_probe/team.log:40 late pieces for four discard entries
  build/flush_probe/team.log:33 late pieces for four discard entries
  flush_probe: 670 polls agree in both runs, 23 of them ending a wait

``wait_flushed`` of the current bench ends on a flag, as the zero-length
poll does. Release 1.0's bench keeps its loop, which r32 showed to see every
poll in both simulators.

Coverage and run time
=====================

Sign-off's coverage check gave the figures in the following table, before
on 6873768 and after on 422a9b4. The bench check's simulation time is the
sum over the twelve runs.

==================  ================  ================  ================  ================
Figure              Release 1.1       Release 1.1       Release 1.3       Release 1.3
                    before            after             before (r33)      after
==================  ================  ================  ================  ================
Lines               97.11%            97.52%            97.11%            97.52%
Branches            97.77%            98.09%            97.77%            98.09%
Simulation          -                 13.9 s            10.5 s            11.8 s
==================  ================  ================  ================  ================

Not done
========

The whole set of runs was not repeated on netlists here; the sign-off runs
of r37 do that. The overload_flag step and the flag case of zero_length each
fill the overload list with code of their own (zero_length through the
overload_flushes task that late_splice also uses), so the bench holds that
sequence twice; it was left so, because a merge would change the signed-off
bench. The new steps ran with seeds 2 to 9 under Verilator, not
under the team's simulator.
