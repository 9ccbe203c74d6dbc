=================
mpd Design Review
=================

1 Findings
==========

The architecture of mpd was checked, before any design work, by working
concrete cases through it against the requirements. Every finding is a case
that fails, and is listed in the following table with its severity, the fix or
the reason for none, and the testbench run or flow check that covers it.
Testbench runs are named by their +test option. Findings R11 to R16 were worked
on the architecture later and are kept in the same table.

===  ==============================================  ========  ==================================================  ==========================
ID   Failing case                                    Severity  Fix, or reason for none                             Covered by
===  ==============================================  ========  ==================================================  ==========================
R1   Four split halves of two doorbells arrive back  high      The offer register is reloaded every cycle with     +test=split,
     to back with every context free. The offer                the lowest free context other than the one it       +test=workload
     register still holds the context the first                offers, taken or not, and the credit keeps that
     miss took, so the second doorbell's first half            context in reserve.
     overwrites the first doorbell's tag, and the
     first doorbell is never completed.
R2   A registered sq_ready lets the output register  high      sq_ready is the one unregistered input. It drives   +test=toggle,
     show a slot again at the edge that pops it, so            the load enables of a three-entry output stage and  +test=workload
     the slot is popped twice. Lowering sq_valid on            the read-pointer increment, and the buffer is read
     alternate cycles instead halves the drain rate            ahead by up to three slots.
     to 625 M slots/s.
R3   Writing one page entry drives all 128 bits of   high      A page entry write is a read-modify-write over two  +test=table
     a PT word, because the macro has no write                 macro cycles with tlp_ready held low.
     mask, so the three other entries of the word
     are lost.
R4   With the queue engine stalled and 3 free        high      The credit counts the beat that may be accepted at  +test=stall, +test=flush
     slots, the buffer term of the credit misses               the coming edge and is on contexts alone. Ordering
     the beats before the merge stage, so nine                 selects only when the free slots exceed the slot
     doorbells enter and a slot is overwritten                 writes in flight, so complete contexts wait in
     before it is read. With one free context the              place.
     registered tlp_ready lets two missing beats
     in.
R5   A core reset alone clears the write pointer     high      A reset of one domain alone keeps its pointer, so   +test=resets
     while the buffer is empty with both pointers              written slots are still delivered and none twice.
     at 0x25, so five Gray bits change at once and             The pointers are cleared only by the handshake of
     the qe side can deliver a stale doorbell. A               R13.
     short qe reset alone fails in the same way.
R6   A flushed doorbell's late half enters, opens a  high      The flushed tag and its missing bytes move to a     +test=flush
     context, and the next doorbell's first half to            four-entry discard list, and later beats inside
     that line completes it, so a line of two                  the missing bytes are dropped and logged.
     doorbells is delivered.
R7   A core reset alone after an odd number of       high      The handshake is four-phase on levels, and each     +test=resets
     accesses clears the core's toggle copy, so the            side returns to idle from its own reset. The core
     APB side completes a write that never                     reset notice is passed to apb_clk, and an access
     happened. An APB reset alone makes the core               that meets a core reset ends with apb_pslverr.
     perform an access that was never issued.
R8   A tap built at -80 ps at SS is about -46 ps at  high      The schedule lists every offset at SS and at FF,    offset check at SS and FF,
     FF, 34 ps off its value, and at -60 ps the RA             -100 ps and -57 ps, the 20 ps tolerance is checked  hold at FF in sign-off
     and SB write pins fail hold at FF by about 13             at both corners, and macro hold is judged against   timing, hold-buffer area
     ps.                                                       the launching register.                             check
R9   Adding the 380 ps insertion to the 440 ps       medium    Port registers stay unscheduled and near the mean,  port budgets in sign-off
     output budget gives -142 ps on qe_clk. That               the tlp_ready register no later than the mean, the  timing, hold-buffer area
     sum is not a fault, because the budgets count             qe test clock multiplexer sits beside the qe_clk    check
     from the mean clock arrival. A port register              pin, and the input hold buffers are counted in the
     30 ps late does take the last 15 ps of                    hold budget.
     tlp_ready, and every input register needs
     about one hold buffer at FF.
R10  The planned region widths add to 185 of 202 µm  medium    The ingress band is sized from its cells at 22 µm,  density map and layout
     and leave about 4,800 µm² for about 5,050 µm²             and the width it frees goes to the contexts and     picture of the first
     of contexts and ordering, while a 45 µm                   ordering.                                           placement
     ingress band is 25% full.
R11  With the buffer full, one context free and      high      The timeout tick is frozen, for context counts and  +test=stall
     tlp_ready low, a context holding bytes 0 to 31            discard entries alike, while an eligible complete
     expires while its second half waits at the                context waits for a submission slot.
     port, and the discard entry then ages out
     before the half enters. The half opens a
     context that the next doorbell to the line
     completes, so old and new bytes are delivered
     together.
R12  A page is rewritten to another interface while  high      A table write sends a flush token down the lookup   +test=table
     a doorbell to one of its lines is half done.              pipeline in order with the beats. At the merge
     The new owner's doorbell matches the open                 stage it drops the open contexts of that page or
     context, completes it and leaves in the old               interface and logs TABLE_FLUSH, without discard
     owner's queue.                                            entries. Each context stores its interface.
R13  A core reset starts just before a qe reset      high      The pointer clear is decided in the core domain     +test=resets
     ends. The core side sees both resets and                  only and carried out by a four-phase handshake. No
     clears the write pointer, but the qe side has             slot is written and sq_valid stays low until it is
     left reset and keeps its read pointer at 37,              done.
     so 219 stale slots are delivered.
R14  47 contexts expire on one tick while their      high      An expired context is flushed only when a discard   +test=flush
     second halves wait at the port. More are                  entry is free, and the others stay open and can
     flushed than the four discard entries can                 still match.
     hold, so a late half without an entry opens a
     context that a later doorbell completes.
R15  A core reset alone falls between the two        high      Core reset clears the portal enable. Every write    +test=resets
     halves of a doorbell. The second half then                is dropped until software has stopped doorbells,
     opens a context after the reset, and the next             let the port drain and set the enable again.
     doorbell to that line completes it with its
     own first half.
R16  44 split doorbells are open among 48 contexts,  high      No change to the credit, because a hit is known     +test=open_rate,
     and each beat hits an open context. Every beat            only at the merge stage. Full rate needs 7 free     +test=workload
     is still charged a context, so only about                 contexts, so the 48 open contexts at full rate
     three beats enter in five cycles, and none                need NUM_CONTEXTS of at least 55, and throughput
     enters at 47 open.                                        is measured with NUM_CONTEXTS - 7 contexts open.
R17  Every context is open, more doorbells expire    high      Fixed. Discard entries age on a tick that counts    +test=late_splice,
     than there are discard entries, and a whole               only cycles with tlp_ready high; an expired         +test=stall (no good
     doorbell waits at the port ahead of their late            context that finds no entry while the credit        doorbell dropped),
     halves. Two ticks age out an entry while its              holds the port is flushed and its line listed in    make -C formal,
     half still waits, and the half opens a context            an overload list of 8 line tags, whose split        make -C formal old
     that the next doorbell to the line completes.             beats are dropped as OVERLOAD (r14).                (msg_no_flag,
                                                                                                                   pipe_no_flag),
                                                                                                                   faults no_overload_rule,
                                                                                                                   shared_discard_tick
R18  A discard entry outlives a table write of its   medium    Fixed. The table token also clears the discard      make -C formal old
     page, so the new owner's doorbell to that line            entries of the written page or interface, as the    (token_keeps_entry),
     is dropped as a late piece.                               models settle; entries store the interface.         +test=flush
R19  A zero-length write (Length 1, First DW BE and  medium    Fixed in release 1.1 by a functional ECO. First DW  +test=zero_length,
     Last DW BE both 0000b), which the PCI Express             BE 0 is MALFORMED only for Length above 1. A        +test=drops (random header
     Base Specification allows, is dropped and                 zero-length write that passes every check is        step, kind 4 widened to
     logged as MALFORMED. The false records raise              dropped at the check stage without a record and     two DWs)
     apb_irq and can fill the log, so that real                never reaches the merge stage.
     records are lost to OVERFLOW.
===  ==============================================  ========  ==================================================  ==========================

R16 is closed with NUM_CONTEXTS at 56, which keeps 49 contexts open at full
rate. R17 and R18 were found by the protocol models after the review. R19 is a
departure of release 1.0 from the PCI Express Base Specification (Transaction
Layer, First/Last DW Byte Enables rules). It is rated medium because no
doorbell is lost, changed or reordered, and the harm is limited to false
records, the interrupt they raise and the real records that a full log loses.

2 Closure after the RTL freeze
==============================

After the first signed-off layout (r12) the open case R17, the flow gate's
pending row and several figures that stood at their bar were closed at their
causes. Each item is listed in the following table with what was done and the
test or run that shows it.

===  ==============================================  ==================================================  ==========================
ID   Item                                            Outcome                                             Test or run
===  ==============================================  ==================================================  ==========================
C1   Spliced lines of R17                            Fixed by the overload rule (R17). Of five           +test=late_splice,
                                                     arrangements measured, 4 discard entries with an    +test=stall, r14,
                                                     8-line overload list drop no split doorbell to      fault no_overload_rule,
                                                     another line and fit the utilization check.         make -C formal,
                                                                                                         make -C formal old
                                                                                                         (msg_flag_only)
C2   46 unconstrained endpoints at the flow gate     Fixed in the constraints: reset pins launched on    make flow-gate,
                                                     their own clock, scan inputs on core_clk; the 27    make flow-gate-bad
                                                     unread inputs are checked against the allow-list.
C3   Nets detoured round the lookup columns          Fixed at the cause: columns 30.24 µm below the      r13, make route-detours
                                                     north edge and sparser M6 straps over the tables;
                                                     detour ratio 5.16 to 2.90 at global route, slew
                                                     misses 108 to 0.
C4   ECO repaired functional constraints only        Fixed: the ECO reads the flow constraints of both   r14 trial layouts, r16
                                                     modes and aims hold at 10 ps; slack is reported
                                                     per mode and corner.
C5   Margins at their bar (slew on scan_en, setup    scan_en tree with a 160 ps target; sq_ready only    r14, r15, r16
     from sq_ready, hold at FF, hold buffers)        selects (level and stage count); hold and hold
                                                     buffers traced to their causes (r15).
C6   Mutant survivor 0 fires an RTL assertion        make bench fails a run on any simulator error       make bench-bad
                                                     line; sign-off's mutant runs read the RTL without
                                                     assertions, so the survivor stays listed there.
===  ==============================================  ==================================================  ==========================



3 Speed grade of release 1.2
============================

The plan of the 1.15 GHz grade (specification section 17) was checked before
its first layout by working cases through it against the requirements, the
grade's targets and its locked limits: ordinary operation at 869 ps, the
limits, the mode changes and the budgets. The findings are listed in the
following table. None was rated high.

===  ==============================================  ========  ==================================================  ==========================
ID   Failing case                                    Severity  Fix, or reason for none                             Covered by
===  ==============================================  ========  ==================================================  ==========================
G1   The first schedule rule moved every group by    medium    Only a core_clk group whose paths lie below the     make fast-risk-report,
     half its slack difference. RA read (gives                 setup aim moves. A later move is bounded by the     make fast-clock-report
     +112.1 ps, gains +630.2 ps) went 259 ps later             FF hold slack less the 20 ps build tolerance and    at SS and FF
     until only FF hold stopped it, at -0.4 ps of              the 60 ps launch skew allowance. Write groups and
     hold margin, and SB read on the unchanged                 SB read (qe_clk) keep their offsets.
     qe_clk moved to -5 ps. The write groups had no
     gaining path, so the rule was undefined.
G2   IT (gains +74.6 ps, gives +121.1 ps) moved to   medium    Offsets are clamped at 100 ps from nominal, so a    make fast-clock-report
     -125 ps and was clamped at -120 ps, the                   sink built within 20 ps stays inside 120 ps.        at SS and FF
     limit itself. A sink built 1 ps beyond the
     plan then fails the 120 ps limit although it
     meets the 20 ps build tolerance.
G3   Attempt 3 skewed the capturing registers of a   medium    Registers are not skewed. The merge loop launches   specification 17.7,
     failing class. The schedule accepts macro                 and captures on its own registers, and 27.8 ps      make fast-clock-report
     pins only, so the clock report counts a                   of insertion is left above the latest arrival of
     skewed register as unscheduled. Delaying                  release 1.1. Attempt 3 moves macro offsets and
     chk_queue by the 43.1 ps of its gap gives                 placement density only.
     395.3 ps of insertion against the 380 ps
     limit.
G4   The gaps come from logic depth, but attempts    medium    Attempt 2 is synthesis against a tighter core_clk   runs/ record of each
     2 and 3 acted on wires and macro offsets,                 target, which builds the deep cones shallower.      attempt, with the class
     which touch no failing endpoint. For the                  Each attempt names the classes it can reach.        table at placement,
     merge loop, the IT bank select and the error                                                                  global and detailed
     record, three attempts were in practice one.                                                                  route
G5   The interface kept its latency bound of         low       The interface gives the period-dependent figures    +test=workload and the
     13,520 ps and timeouts of 13.6 and 14.6 µs,               at 869 ps in a section for release 1.2 (12,690 ps,  latency probe at the
     which at 869 ps would let 10.95 core cycles               12.5 and 13.3 µs). The testbench takes the period   grade's period
     pass.                                                     from its run and asserts the bound at it.
G6   Macro power was given as 41.6 mW and the west   low       Corrected to 41.8 mW and 80.5 ps. The west port     specification 17.2 and
     budget loss as 83 ps and 2.5 ps; a west port              path is stated from the layout timed at 869 ps      17.4
     path was said to take under 100 ps, where the             (+185.9 ps), and an IR estimate is added.
     worst passes 9 hold buffers in 205.6 ps. The
     plan gave no IR figure.
G7   The constraints take 952 ps where nothing sets  low       Every make target of the grade, its sign-off        specification 17.9,
     MPD_CORE_PERIOD, so a session outside them                configuration and its hand-off constraints set it.  sign-off period_ns
     would time at 952 ps without a word.                      Sign-off reports the period it timed.               figures
===  ==============================================  ========  ==================================================  ==========================


4 Clock gating of release 1.3
=============================

The plan of release 1.3 (specification section 18) was checked before the
layout was closed, by working cases through it against the requirements and
the release's targets: ordinary operation, reset, scan shift and capture,
the first access after a gate opens, a read and a write to one register
file in one cycle, and the enable budgets at 869 ps recomputed from the
Liberty views and the first gated layout. The gates were found to give each
macro exactly the edges it uses, in the right clock domain, with the
enables cleared by reset, and the power estimate was confirmed. The faults
found are listed in the following table.

===  ==============================================  ========  ==================================================  ==========================
ID   Failing case                                    Severity  Fix, or reason for none                             Covered by
===  ==============================================  ========  ==================================================  ==========================
L1   The plan named the IT enable the tightest. The  medium    Section 18.4 ranks SB read first and gives it a     make lp-gate-enables at
     SB read enable (issue) compares the issue                 fallback of its own: its offset moves later by up   SS and FF, sign-off
     pointer with the synchronized write pointer               to 30 ps, which leaves about 45 ps of hold at its   gating checks
     and counts the output stages before it fans               inputs at FF.
     out to 16 pins, and in the first gated
     layout it began setup repair 116 ps short at
     the gate of SB macro 1.
L2   The IT fallback enable, the page stage's        medium    The fallback is the OR of the decode stage's entry  +test=basic (lone
     valid register, is a cycle late: for a lone               select and the table access, present in the cycle   doorbells), if the
     doorbell after an idle cycle the IT gate                  of the access. The fallback was not needed          fallback is ever used
     stays closed at the edge of the IT read, and              (section 18.4).
     the beat is checked against the previous
     lookup's entry.
L3   The enable budgets took a macro enable setup    medium    Budgets recomputed with 50 ps at the macro, about   specification 18.4,
     of a few ps (Liberty gives 50 ps), counted                100 ps of gate setup at the slew of a 16-pin        make lp-gate-enables
     the IT offset twice, took the gate's setup at             enable, the 5% derate on the divergent clock
     low enable slew (85 ps, about 100 ps at                   paths, and the IT window counted from the PT edge.
     80 ps), named two wrong sources and left out
     the 5% derate.
L4   With the gates, the RA write, RA read and SB    medium    The gated branch of a group takes the offset it     make lp-clock-report at
     write taps were built 15.3, 15.7 and 11.1 ps              builds where its inputs keep their hold at FF       SS and FF
     from the schedule at the clock stage, because             (section 18.3): RA write and RA read are
     the gate is slower than the driver it                     scheduled at -85 and -48 ps. SB write stays at
     replaced and the insertion cap stopped the                -100 ps, built within 11 ps.
     register trees' delay at 66.1 of 81.5 ps.
L5   The plan gave 28 macro clock pins for 36, no    low       Corrected: 36 pins, a hold budget in section        specification 18.1,
     hold budget, the gate's hold argued at SS,                18.3, the gate's hold argued at FF in 18.4, the     18.3 and 18.4, the
     and a schedule file copied from release 1.2,              schedule of the release's own layout, and the       bench (make lp-bench)
     and no bench run of the gated RTL was seen.               bench run on the gated RTL and netlists.
===  ==============================================  ========  ==================================================  ==========================

5 Bench closure of releases 1.1 and 1.3
=======================================

The bench had carried listed gaps since release 1.0, while it was locked for
the speed and power releases. Each gap was worked from the RTL and the
specification to a bench step that checks its exact outcome at the ports, or
to a written reason that no port sequence reaches it. The design was not
changed. The items are listed in the following table.

===  ==============================================  ==================================================  ==========================
ID   Gap                                             Outcome                                             Test or run
===  ==============================================  ==================================================  ==========================
B1   Survivor 20 (test_mode stuck at 0 at the qe     Capture mode is legal (interface section 1.3,       +test=open_rate
     test clock mux) and the second draw's scan      specification 18.5). The step runs it with the      +then=test_mode, r35
     clock inverted at the core_clk mux: no run      functional clock ports on clocks of their own.
     set test_mode.
B2   Survivors 0, 106 and 18                         No port sequence shows them: an unused table read,  r35
                                                     a term that the entry select already implies, and
                                                     a write half a cycle early to a row that no read
                                                     samples at that edge. They stay listed.
B3   The OVERLOAD flag was never set on purpose      The flag is set after a reset by a ninth overload   +test=late_splice
     (second draw survivors 2 and 30)                flush, and ACTIVE is read around its clear at the   +then=overload_flag, r36
                                                     second discard tick after the last restart.
B4   SB write enable held high shows only at a full  A full buffer goes through a qe reset alone.        +test=resets
     buffer through a qe reset (second draw                                                              +then=full_buffer_reset,
     survivor 19 on release 1.1)                                                                         r36
B5   The zero-length steps timed the flush to one    The flush cycle is found by a race of the second    +then=zero_length behind
     register poll, and four cases were missing      half and must not move with zero-length writes;     drops, five zero-length
                                                     zero-length writes to a discard line, under the     faults, r35
                                                     OVERLOAD flag, in the flush cycle and around a
                                                     page write were added.
B6   No step showed the page compare of the          Writes of the listed line's page clear its lines,   +then=page_clear behind
     overload-list clear                             and pages one index bit away keep theirs.           drops, fault
                                                                                                         overload_page_compare
B7   The flush run drew different late pieces in     Two draws sat in the arguments of one call; they    make flush-probe, r35
     the two simulators from one seed                are now separate statements, and both simulators
                                                     draw 40 and 33.
B8   The wait_flushed loop ended on break            It ends on a flag in the bench of the current       make flush-probe, r35
                                                     releases; release 1.0's bench keeps its loop.
===  ==============================================  ==================================================  ==========================


6 Spare cells and decaps of release 1.4
=======================================

The plan of release 1.4 (mpd Specification, section 19) carried the risks
of the following table. Each names the run that closed it, or says that it
stays open.

===  ==============================================  ==================================================  ==========================
ID   Risk                                            Answer                                              Closed by
===  ==============================================  ==================================================  ==========================
S1   An island moved to a free place leaves cells    Distances count from the placed islands, and        r39, worst 19.6 µm of 25
     beyond the 25 µm reach                          islands are added until each cell is within 20 µm.
S2   Repair buffers a tie net or resizes a spare     The gates and tie nets are dont_touch; island       r39, 58 complete islands
                                                     contents are checked in the final DEF.              in the final DEF
S3   A dont_touch spare flop stops the tree          The spare flops are left free; their clock pin is   r39, clock tree built
     builder                                         on the tie net.
S4   Spare flops join the scan chains                The islands are made after stitching and hold no    r39, 16 chains of release
                                                     scan flop.                                          1.3's lengths, shift clean
S5   Equivalence, crossings or the frozen check      Sign-off's equiv, rtl, crossings and frozen checks  r39, whole run
     fail on the added cells                         passed with the spares in, with no entry.
S6   Decaps' M1 breaks spacing to routed wires       Decaps are placed before detailed routing and       r39 and r40, 0 router and
                                                     held FIRM through the ECO stage.                    DRC violations
S7   Decaps crowd out the ECO's hold buffers and     The share is 40% of the whitespace at most; hold    r40, +34.4 ps setup at SS,
     resizing                                        buffers 4.50%, timing met.                          +9.4 ps hold at FF
S8   Decaps go where the grid geometry raises the    Bins of 10.8 µm take decaps in proportion to their  open: r40 follows the total
     drop, not where the charge is drawn             cells' power.                                       charge (+0.25) but not the
                                                                                                         cells' alone (-0.19)
S9   The decap sizing rule cannot be met inside the  Stated in the plan; the rule places, the share      open, 48.0 pF against
     block                                           sets the amount.                                    5.07 nF (r40)
===  ==============================================  ==================================================  ==========================
