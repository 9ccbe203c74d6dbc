==============================================
r09 Table token and the open reassembly case
==============================================

The RTL and bench of commits 9736f9a and 894cefe were run in the simulator,
four states, at the full size (56 contexts, 4 discard entries).

Design review R18 was open in the RTL: a discard entry outlived a table write
of its page, so the new owner's first piece to a flushed line was dropped as
a late piece. The table flush token now clears every discard entry of the
written page or interface, and each entry stores the interface of its
doorbell. The reference model does the same. Two steps of ``+test=flush``
flush a doorbell, rewrite its page (then its interface) and send the new
owner's doorbell with the flushed doorbell's missing half first.

=============================  ===================================  ==========
RTL                            +test=flush                          Other runs
=============================  ===================================  ==========
before (commit 958bad9)        FAIL: 17 doorbells not delivered,    -
                               37 model mismatches
after (commit 9736f9a)         PASS                                 10 of 10
=============================  ===================================  ==========

The first lines of the failing run read::

  5073.7 ns: a page write clears the discard entry of its page
  BENCH ERROR at 7443.3 ns: 1 doorbells not delivered after 2000 cycles
  7557.5 ns: an interface write clears the discard entries of its interface
  BENCH ERROR at 9928.0 ns: 2 doorbells not delivered after 2000 cycles

Design review R17 was an open case of the protocol models only. The run
``+test=late_splice`` now reproduces it at the full size: five split
doorbells of one queue hold their first halves, whole doorbells of the same
queue take every other context, and whole doorbells wait at the port ahead
of the five second halves. The five expire on one tick, four take the
discard entries, and the entries age out while ingress is stopped. The run
fails on the current RTL, as the case predicts::

  BENCH ERROR at 6195.3 ns: after the second halves: STATUS shows 4 open contexts, expected 0
  MODEL MISMATCH at 6206.9 ns: queue 581 delivered a spliced line on tag 06900: doorbell 65 with bytes 46 to 63 of flushed doorbell 1
  BENCH FAIL: 4 spliced lines, first: queue 581 delivered a spliced line on tag 06900: doorbell 65 with bytes 46 to 63 of flushed doorbell 1

Seeds 2 to 5 gave the same four splices. A scratch copy of the discard list
with eight entries dropped every late half with its record and no model
mismatch, and the run then failed only its own precondition (no whole
doorbell held the port ahead of the halves), so the run cannot pass without
the case arising. The run stays outside the bench list, because a run that
always fails would kill every mutant. ``make bench-open`` runs it and passes
only while it still fails with spliced lines; it was seen to fail when given
a passing run. The miss stands in ``signoff/pending``. No rule that closes the
case has been found: freezing the entries' age while ingress is held
deadlocks in the model, and more entries alone still let a piece through.

Synthesis of the new RTL gave 80,205 cells and 19,640 µm² with the macros,
1,374 cells more than before, of which 695 are in the discard list and 584
in the merge loop's selection of the flushed context's interface.
