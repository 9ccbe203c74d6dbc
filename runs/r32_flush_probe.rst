===================================================
r32 Flush run under sign-off's simulator, poll trace
===================================================

The bench of release 1.0 ends its wait_flushed loop the way its zero-length
poll did before that was mended, so its flush run was run again under
Verilator 5.046, the simulator of sign-off's bench check, and under the
team's simulator, with the trace kept (``make flush-probe``, commit 3dba696's
files with the probe added). Both ran release 1.1's RTL and bench (the
patched copy under build/eco) with ``+test=flush +period_ns=0.952``, from a
copy of the bench in which one print follows the STATUS poll of
wait_flushed and gives the poll's start cycle, the open contexts that it
read and the count that the wait expects. The bench itself is unchanged.

Result
======

::

  flush_probe: 670 polls agree in both runs, 23 of them ending a wait;
  open counts seen: 0 1 2 3 4 7 11 15 18 19 23 27 31 35 39 43 47 51 56

The first polls of each trace::

  FLUSH_POLL start=3286 open=1 expected=1
  FLUSH_POLL start=3320 open=1 expected=1
  FLUSH_POLL start=3356 open=1 expected=1

Both runs end in BENCH PASS. Every value that a poll read reached the loop
in both simulators, poll for poll and cycle for cycle, so the flush run
checks what it claims under sign-off's simulator too.

The two runs still draw different late pieces in the discard_far_tags step
from the same seed, as seen before::

  Verilator           39 late pieces for four discard entries
                      34 late pieces for four discard entries
  team's simulator    40 late pieces for four discard entries
                      33 late pieces for four discard entries

The draws differ, but the polls of the flush waits do not. The cause of
the different draw was not traced.

Check of the comparison
=======================

``make flush-probe-bad`` drops the first poll from a copy of the Verilator
trace, and the comparison rejects it::

  flush_probe: poll 0: build/flush_probe/dropped.log start=3320 open=1,
  build/flush_probe/team.log start=3286 open=1
  flush-probe rejects the trace with a poll dropped
