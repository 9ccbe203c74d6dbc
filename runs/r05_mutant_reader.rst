========================================
r05 Mutant check before any mutant
========================================

The first mutant check (sign-off mutants on commit b32dfa1) stopped before it
drew a mutant, because the unmutated design failed the basic run::

  error run: with no mutant on, run test=basic of mpd_tb does not pass on the
  RTL as Yosys reads it: BENCH FAIL, after: MODEL MISMATCH at 11570.1 ns:
  unexpected delivery on queue 000

The check simulates the Verilog that Yosys writes from the RTL. Verilator
warned on that file::

  %Warning-SELRANGE: mutated.v:18557:27: Extracting 1536 bits from only 12 bit number
     assign _07644_ = _31946_[$signed(_07643_) +: 1536];

The write of a slot's queue number (``queue_slots[wptr*12 +: 12] <= ...``)
came out as a part-select at a negative offset, which Verilator evaluates
differently from the intended shift, so every slot read back queue 0. The RTL
itself was right: all runs passed on it in Verilator and in the simulator.

The fix (commit 0f97675) writes the queue numbers through one enable per slot
and reads them through a word array, the same logic in a form that both
readers agree on. After it, coverage passed and the mutant check ran.

=====================  ========================  ========================
Draw                   Before                    After
=====================  ========================  ========================
all modules            not run                   23 of 30 caught (bar 26)
control logic          not run                   14 of 20 caught (bar 14)
=====================  ========================  ========================

The seven survivors over all modules are uncovered stimulus, not RTL faults:
the scan clock never toggles in functional mode, split doorbells arrive in
address order only, few contexts and discard entries take part in each run,
and page-table entries are read back with few bit patterns. The bench is being
extended for them; the item stands in signoff/pending until it passes.
