=================
mpd Specification
=================

1 Design
========

mpd is the MMIO portal decoder of a scalable-IOV NIC. Hosts and guests ring
doorbells with 64-byte posted writes to 4 KB portal pages, and the root complex
may split one doorbell into several TLPs with partial byte enables. The block
takes the TLP stream of the PCIe Gen5 x16 controller, checks every write against
a page table and an interface table, reassembles split doorbells, keeps the
doorbells of each queue in arrival order and writes them into a submission
buffer that the queue engine reads on its own clock. Configuration, the two
tables and an error log are reached over APB.

The NIC carries one decoder, so the block is built at full size. It is one flat
level in ASAP7, closed at 1.05 GHz on core_clk with scheduled clock skew, and
holds 20 SRAM macros and a planned 80,000 cells.

The names in the following table are fixed, because the sign-off limits and the
constraints use them.

=========================================  ==================================================
Item                                       Name
=========================================  ==================================================
Top module and sign-off level              mpd
Modes                                      func, shift
Clocks (constraint name equals port name)  core_clk, qe_clk, apb_clk, scan_clk
Resets, active low, one per domain         core_rst_n, qe_rst_n, apb_rst_n
Sizing parameter                           NUM_CONTEXTS, range 16 to 64
Throughput figure                          testbench line FIGURE beats_per_kcycle N, goal at
                                           least 1000
=========================================  ==================================================

The block accepts one 64-byte beat per core cycle, whole or split, while the
beats hit different contexts. This is 64 B × 1.05 GHz = 67.2 GB/s against the
64 GB/s of the link. The queue engine can take one slot per qe_clk cycle, which
is 1.25 G doorbells/s against at most 1.05 G arriving, so the submission buffer
fills only while the queue engine holds back. A doorbell is written to the
submission buffer 8 core cycles after the beat that completes it is accepted,
against a limit of 10.

The ports, registers and the behaviour seen from outside are specified in the
mpd Interface Specification. Chip-level use is described in the mpd
Integration Notes.

2 Clocks and modes
==================

The four clocks are listed in the following table. Setup uncertainty is 3% of
each period, and hold uncertainty is 8 ps for every clock.

========  ========================================  =========  =========  ===========  ============  =====
Clock     Source                                    Frequency  Period     Setup        Relation      Mode
                                                                          uncertainty
========  ========================================  =========  =========  ===========  ============  =====
core_clk  chip clock generator, shared with the     1.05 GHz   952 ps     28.6 ps      reference     func
          controller's application layer
qe_clk    queue engine                              1.25 GHz   800 ps     24 ps        asynchronous  func
apb_clk   management fabric                         200 MHz    5,000 ps   150 ps       asynchronous  func
scan_clk  tester                                    100 MHz    10,000 ps  300 ps       shift only    shift
========  ========================================  =========  =========  ===========  ============  =====

In mode func, test_mode and scan_en are held at 0 by case analysis. In mode
shift both are 1. A test clock multiplexer at the root of each functional tree
(one wrapper instance per domain) then selects scan_clk, so every register
shifts on scan_clk. No scan chain crosses a clock domain, which keeps shift
hold inside one tree. The 16 chains are shared out by register count, about 13
for core_clk, 2 for qe_clk and 1 for apb_clk, and are balanced in length within
each domain.

Each reset pin is asynchronous and is synchronized in its own domain by a
two-flop reset synchronizer wrapper, with both assertion and release taken
through it. The logic uses synchronous active-high resets, because the ASAP7
scan flops have no asynchronous reset. A reset must therefore be held low for
at least 4 cycles of its clock with the clock running.

3 Ports
=======

The ports are grouped by edge, as the following table shows. Each port with its
width and budget is listed in the mpd Interface Specification, section 1.

=====  ===========================================================  ====  ========
Edge   Group                                                        Pins  Clock
=====  ===========================================================  ====  ========
West   TLP ingress, core_clk, core_rst_n                            679   core_clk
East   submission port, qe_clk, qe_rst_n                            536   qe_clk
South  APB, apb_irq, apb_clk, apb_rst_n                             84    apb_clk
South  scan_clk, scan_en, test_mode, scan_in[15:0], scan_out[15:0]  35    scan_clk
=====  ===========================================================  ====  ========

Every output comes straight from a flop, and every input except sq_ready goes
straight into a flop, so a port path holds one register and the wire. The
budgets count from the mean clock arrival at the registers. Port registers are
therefore left unscheduled and are kept near the mean arrival of their domain.

The time left inside the block for each port path is the period less the
external delay and the setup uncertainty, as derived in the following table.
The 5% OCV derate then applies to what the path holds.

============================  ========  ========  ===========  ========  ====================================
Path                          Period    External  Uncertainty  Left      Holds
============================  ========  ========  ===========  ========  ====================================
TLP inputs to port registers  952 ps    380 ps    28.6 ps      543.4 ps  wire and register setup
tlp_ready register to pin     952 ps    430 ps    28.6 ps      493.4 ps  clock-to-output delay and wire
sq_ready to output stage      800 ps    400 ps    24 ps        376 ps    wire, load-enable fan-out,
                                                                         read-pointer increment and setup
sq_* registers to pins        800 ps    440 ps    24 ps        336 ps    clock-to-output delay and wire
APB inputs and outputs        5,000 ps  2,500 ps  150 ps       2,350 ps  wire and one register
============================  ========  ========  ===========  ========  ====================================

sq_ready is the one unregistered input. Its 376 ps must cover the fan-out to the
load enables of the three-entry output stage (3 × 524 flops) and the read-pointer
increment, so the output stage is placed at the east edge beside the pin. A port
register that arrives late takes its lateness from the margin above, and the
tlp_ready register is placed no later than the mean arrival of core_clk.

The minimum input delay is 0. A port input register clocked at the mean arrival
then needs its data path to cover the flop hold time and the 8 ps uncertainty,
so each of the 723 input registers (676 on the west edge, 47 on the south edge)
is expected to take about one hold buffer at FF. These buffers are counted in
the hold budget of section 11.

4 Tables and macros
===================

All 20 macros are kit SRAM abstracts, each behind a wrapper, and are listed in
the following table. The areas sum to the 8,333 µm² of macros that the
floorplan counts.

=====  ======================  ============  ==========  ======================================  ==================
Group  Macros                  Size (µm)     Area (µm²)  Content                                 Clocks
=====  ======================  ============  ==========  ======================================  ==================
PT     2 × fakeram_256x128     16.72 × 84.0  2,808.96    2,048 page entries of 32 bits, four to  core_clk
                                                         a word
IT     2 × fakeram_256x64      16.72 × 42.0  1,404.48    512 interface entries of 64 bits        core_clk
RA     8 × fakeregfile_64x64   8.36 × 28.0   1,872.64    line data, row = context, macro k       wclk and rclk on
                                                         holds bytes 8k to 8k+7                  core_clk
SB     8 × fakeregfile_128x64  8.36 × 33.6   2,247.17    128 submission slots, macro k holds     wclk on core_clk,
                                                         bytes 8k to 8k+7                        rclk on qe_clk
Total  20                                    8,333.25
=====  ======================  ============  ==========  ======================================  ==================

Page p is held in PT macro p[10], word p[9:2], lane p[1:0]. Interface i is held
in IT macro i[8], word i[7:0]. The entry formats are given in the mpd Interface
Specification, section 4. The single-port macros are written only through the
table-access port from APB. The PT macro has no write mask, so a page entry
write is a read-modify-write over two macro cycles. An interface entry fills a
whole word and is written in one cycle from the two staged data registers. No
reset clears a macro.

The RA macros hold one row per context, which limits NUM_CONTEXTS to 64. A beat
is written with its byte enables as the per-bit write mask, so bytes already
held are kept and bytes the beat carries replace them. The 12-bit queue numbers
of the 128 slots are held in 1,536 flops beside the SB macros.

The fakeregfile models shipped with the platform have the wrong ports and OR
their writes. The project therefore writes its own behavioural models of the
two register files from their LEF pins, with two clocks and a per-bit write
mask, and the testbench and gate simulation use them. Timing figures that rest
on these abstracts are estimates.

5 Pipeline
==========

The core_clk pipeline is shown in the following table. Edges count from the edge
that accepts a beat at the port.

====  ======  ========================================================================
Edge  Stage   Work
====  ======  ========================================================================
0     port    beat and header enter the port registers
1     decode  header decode, window check, line and page number, byte-valid mask from
              the first and last byte enables, lane rotation of the payload, PT
              address sampled
2     page    PT word read, 32-bit entry selected, IT address sampled
3     check   IT entry read, checks, global queue, drop decision and error record
              registered
4     merge   context match, allocation, mask merge and full-line detect in one cycle,
              context state registered
5     write   RA write sampled, ordering selects one eligible context
6     read    RA read address sampled
7     slot    RA data registered towards the SB with its queue number
8     submit  SB write sampled, write pointer advanced
====  ======  ========================================================================

The slot write is sampled at edge 8 against a limit of 10 core cycles, which
leaves two register stages spare for placement. The two dependent SRAM reads of
the lookup (PT, then IT addressed by the PT entry) each take one cycle. The
lookup pipeline never stalls, because admission reserves a context for every
beat in it (section 8).

From release 1.1 the decode stage counts a First DW BE of 0 as malformed only
when Length is not 1. A zero-length write (Length 1 with both byte enables
0000b) is legal under the PCI Express Base Specification (Transaction Layer,
First/Last DW Byte Enables rules), and release 1.0 logged it as MALFORMED. It
now goes through the checks of stage 3 as every write does, and one that fails
is logged under the lowest code that applies. For a beat that passes every
check with an empty byte-valid mask, which only a zero-length write can have,
the check stage raises neither the pass towards the merge stage (chk_valid) nor
an error record. The beat leaves the pipeline there, and the merge stage never
sees it. Until then it is counted in flight by the admission credit like any
beat, as in release 1.0, so tlp_ready, throughput and latency do not change.
Release 1.1 first made the change as a functional ECO on the routed layout of
release 1.0, and is now laid out afresh with the repair of section 10.1 (mpd
Release Notes, section 8). Its outcome at the ports is given in the mpd
Interface Specification, section 3.

A table write enters the lookup pipeline as a flush token in a cycle in which
tlp_ready holds the port idle. The token moves in order with the beats, so
beats accepted before the write are checked against the old entry and beats
accepted after it against the new one. At the merge stage the token drops the
open contexts that depend on the written entry (section 6).

6 Reassembly
============

6.1 Contexts and the merge loop
-------------------------------

There are NUM_CONTEXTS contexts, each held in flops as listed in the following
table. At 48 contexts this is 5,184 flops.

=========  ====  =================================================
Field      Bits  Use
=========  ====  =================================================
valid      1     context in use
tag        17    line tag, page index and line within the page
mask       64    byte-valid mask
queue      12    global queue of the doorbell
interface  9     interface of the page entry that passed the check
complete   1     all 64 bytes held
count      4     timeout count
Total      108   per context
=========  ====  =================================================

The merge stage is a closed loop on the context registers and must close in one
cycle, so that back-to-back beats to one line merge. Each context compares its
tag with the beat's line tag and computes its own full-line flag as the AND of
(mask OR byte enables), all in parallel, so no multiplexer lies inside the loop.
A hit is a valid, incomplete context with the same tag, and at most one exists.
A hit ORs the byte enables into the mask, restarts the count and sets complete
when the mask becomes all ones. The beat's queue takes no part in matching.

A miss opens the context offered by a one-hot offer register that was loaded in
the cycle before. The offer register is reloaded every cycle with the lowest
free context other than the one it offers now, whether or not the offer was
taken. Two misses in a row therefore never get the same context, and the miss
signal stays out of the loop. The credit of section 8 keeps the offered context
in reserve.

A complete context no longer matches, so a repeated doorbell to the same line
opens a new context. Only beats that passed the check and enable at least one
byte reach the merge stage (section 5).

6.2 Timeout and flush
---------------------

A shared tick comes from a prescaler, and each open context counts ticks from
its allocation and from each hit. A context whose count reaches the limit is
expired. An expired open context is flushed when a discard-list entry is free,
or when no entry is free and ingress is held because the admission credit of
section 8 is exhausted. At most one context is flushed per cycle, the
lowest-numbered expired context first. A flush also waits in a cycle in which a
beat is dropped as DISCARD or OVERLOAD or a table flush token reaches the merge
stage, so the merge stage makes at most one error record per cycle. The other
expired contexts stay open and can still match until their turn. A hit in the
cycle of expiry wins over the flush and restarts the count. Complete contexts
never expire.

The shared tick does not advance while an eligible complete context waits for a
submission slot. The block has then stopped ingress itself, and missing pieces
cannot enter, so the context counts may not age. The discard list ages on a
tick of its own (section 6.3).

A flush frees the context and logs TIMEOUT. When an entry is free, the tag and
missing-byte mask move to it, so that the late pieces waiting at the port are
dropped rather than opening a context that the next doorbell to that line
would complete. A flush without an entry is an overload flush. It lists the
line in the overload list of section 6.3 instead, or sets the OVERLOAD flag
when that list is full as well. Younger doorbells of its queue then leave.

The overload flush needs the credit condition. With every entry in use and
ingress held, the discard tick stops, no entry ages out, and without the
overload flush no context could be freed, so ingress would never resume. The
merge stage learns of the held port from credit_hold, a register beside
tlp_ready that is set while the credit holds the port.

6.3 Discard and overload lists
------------------------------

The discard list has DISCARD_ENTRIES entries, a package parameter set to 4,
and the overload list below takes the doorbells that find it full. The
choice rests on the testbench runs flush and late_splice, with the final
bench and reference model run on each arrangement of the RTL. The following table
gives the good split doorbells that each arrangement dropped, with its
synthesized cells and its starting utilization in the outline frozen with
the RTL, whose project check allows 66% plus or minus one point.

==============================  =====  ===========  ======  =========
Arrangement                     flush  late_splice  Cells   Start use
==============================  =====  ===========  ======  =========
4 entries, flag alone           0      7            80,919  65.9%
8 entries, flag alone           0      7            83,241  66.9%
8 entries, list of 16 lines     0      1            85,224  67.6%
4 entries, list of 16 lines     0      1            82,896  67.1%
4 entries, list of 8 lines      0      1            83,315  66.8%
==============================  =====  ===========  ======  =========

late_splice sends one good split doorbell to the listed line on purpose,
which every arrangement drops. The flag alone drops besides it the six
split doorbells that follow to other lines. The flush run waits for the
overload state to clear before its new doorbells. An earlier version that
did not wait dropped 56 good doorbells with 4 entries and the flag alone,
and none with 8. Start use is the project check's figure on the power grid
stage, except for the third row, whose floorplan stopped at its own
estimate. Only the last two rows drop no split doorbell to another line,
and only the last fits the check.

The rule adds no gate to the context loop of section 6.1 beyond the OVERLOAD
drop after the hit. In the layout of r16 the merge loop closes with +65.7 ps
of setup slack at SS through 17 cells, against +49.7 ps in r12 (section
11.5).

Each entry has a valid bit, a tag, an interface number, a missing-byte mask
and an aged bit. It is checked before the context match. A beat with an
entry's tag whose bytes all lie in the missing mask is dropped and logged as
DISCARD, and its bytes are removed from the mask. The entry clears when the
mask becomes empty. A beat that enables a byte outside what is left of the
missing mask clears the entry and is handled as usual.

Entries age on a discard tick. A second prescaler counts only the core cycles
in which tlp_ready is high, and gives a discard tick when it reaches
PRESCALE + 1 such cycles, as the shared prescaler does. An entry is made with
aged at 0. At a discard tick an entry with aged at 1 clears and an entry with
aged at 0 sets it, so an entry lives between one and two periods of un-held
time. The conditions of section 6.6 give the second piece of a doorbell one
such period after the first, and the entry is made after the first piece, so a
piece held at the port cannot outlive its entry.

An overload flush makes no discard entry and lists its line in the overload
list instead. The list has OVERLOAD_ENTRIES entries, a package parameter set
to 8, and each entry holds a valid bit, the line tag, the interface number
and an aged bit. With the pending register of the next paragraph and the
count read as OVERLOAD.LISTED, the list takes 255 flops and about 265 µm²
of cell area. A line is listed at most once, so an overload
flush whose tag is already listed restarts that entry. A beat that does not
enable all 64 bytes, hits no open context, matches the tag of no discard entry
and matches a listed tag is dropped, logged as OVERLOAD and counted in
OVERLOAD.DROPS. It opens no context and clears the aged bit of its entry.
Listed entries age on the discard tick as discard entries do, so an entry
lasts at least one period of un-held time after its last restart.
OVERLOAD.LISTED gives the number of listed lines.

The overload flush is decided late in the merge cycle, so its line is held in
a pending register for one cycle and enters the list at the next edge. A beat
at the merge stage in that cycle matches the pending line as it would match a
listed one, so the late pieces of the flushed doorbell are dropped from the
first cycle on.

The list drops the late pieces of a flushed doorbell and leaves split
doorbells to other lines alone, where the OVERLOAD flag alone dropped every
split doorbell that arrived while it was set.

The OVERLOAD flag is the floor for a pending line that finds the overload list
full and is not listed already. Only such a line sets the flag, one cycle
after its overload flush. While the flag is set, every beat that does not
enable all 64 bytes, hits no open context and matches no discard entry is
dropped as OVERLOAD, whether or not its tag is listed, and restarts the flag.
The flag has an aged bit of its own and ages on the discard tick like an
entry, so it clears at the second discard tick after its last restart. A
whole-line beat, a beat that hits an open context and a beat that matches a
discard entry are never dropped as OVERLOAD.

The flag and the beat's full-line flag come from registers, and the tag
matches of both lists are compares beside the context compare, outside the
context loop. The OVERLOAD drop therefore adds one gate after the hit to the
loop of section 6.1, as the miss already has.

6.4 Table flush
---------------

When the flush token of section 5 reaches the merge stage, it drops every open
context whose page (for a page-table write) or interface (for an
interface-table write) equals the written index. It also clears every discard
entry and every overload-list entry of that page or interface, including a
pending line, so both lists store the interface number. One TABLE_FLUSH record
is logged if any context was dropped, no list entry is made and the OVERLOAD
flag does not change. Complete contexts are not touched and leave normally. A
doorbell that passed the check under one entry can therefore never be completed
and delivered under another, and the stored interface number is what lets the
token find the contexts of an interface.

Pieces of a doorbell that arrive after the write are checked against the new
entry and, where they pass, open a new context. Software must therefore stop
the doorbells of a page or interface before it rewrites the entry.

6.5 Core reset
--------------

A core reset alone clears the contexts, the discard list, the overload list,
the OVERLOAD flag and count and the configuration, including the portal enable.
Pieces of a doorbell cut by the reset may still be waiting in the controller.
Every write is dropped as PORTAL_OFF until software has stopped the doorbells,
let the port drain and set the portal enable again, so such a piece cannot open
a context that a later doorbell would complete.

6.6 Conditions of use and model findings
-----------------------------------------

The protocol models (Protocol model checks, sections 4 and 5) rest on
conditions that software and the controller must meet. A doorbell is one whole
64-byte write, sent whole or in pieces. Pieces to one line arrive in the order
they were written. The second piece of a split doorbell arrives within one tick
period of un-held time after the first, that is, within PRESCALE + 1 core
cycles in which tlp_ready is high. The tick period is far longer than the
pipeline. Software writes a page or interface entry that admits a requester
only when no doorbell of that requester to that page is in flight. Delivery of
every doorbell sent in this way is assured only while at most
NUM_CONTEXTS - 3 doorbells are in progress and LIMIT is 0 or at least 2 (mpd
Interface Specification, section 5.3).

Under these conditions the models confirmed the rules of sections 6 and 7 at
3 and 4 contexts. They also found two cases that the earlier rules did not
cover. With every context open and more doorbells expiring than there are
discard entries, a late half could open a context after its entry had aged
out, and the next doorbell to that line completed it (design review R17). The
testbench run late_splice showed four such spliced lines at the full size.
The adopted rule is the discard tick, the overload flush, the overload list
and the OVERLOAD flag of sections 6.2 and 6.3. Both models carry it, with
overload lists of 1 and 3 entries, and pass at their default sizes and at
the smallest sizes at which the earlier rules failed. At the size of the
first counterexample they run out of time, which counts as a failure
(Protocol model checks, section 7).

The rule has one named overload case. Every overload flush needs every
context taken, so that ingress is held for credit, with every discard entry in
use when a context expires. A good doorbell can then be dropped as OVERLOAD in
two ways only. Its line may be listed, because an overload flush freed a
doorbell to that line within the last one to two discard periods, and the
doorbell arrives split. Or the OVERLOAD flag may be set, which needs all 8
entries of the overload list in use when a further overload flush frees a
doorbell to another line. Each drop restarts its entry, and also the flag
while it is set, so split doorbells that keep arriving less than one discard
period apart to a listed line, or to any line while the flag is set, are all
dropped until they pause. Under the stall of design review R11 (submission
buffer full, shared tick frozen) no context expires, so no line is listed, the
flag never sets and no good doorbell is dropped.

A discard entry outlived a table write of its page, so that the new owner's
first piece to that line was dropped. The models settle that the table token
must also clear the discard entries of the written page or interface, as
section 6.4 now states (R18).

The models are unchanged for release 1.1. A zero-length write that passes the
checks is dropped at the check stage and never reaches the merge stage, so
the contexts, lists and ordering that the models hold see the same beats as in
release 1.0.

7 Ordering
==========

Ordering uses two NUM_CONTEXTS-square bit matrices, which at 48 contexts hold
2 × 48² = 4,608 flops. The age matrix marks, for each context, the contexts
allocated before it. The same-queue matrix marks those of the same global queue,
and its row is written at allocation by comparing the new queue with every
valid context. The age of a doorbell is the cycle its context was allocated.

A context is eligible when it is complete and no valid context of its queue is
older. At most one context leaves per cycle, the oldest eligible one. Freeing a
context clears its column in both matrices, and in a cycle in which one context
is allocated and another freed, the clear wins. Doorbells dropped by a timeout
or a table flush are never delivered, and the younger doorbells of their queue
then leave.

Ordering selects a context only when the free slots seen on core_clk exceed the
slot writes already in flight between selection (edge 5) and the slot write
(edge 8). Complete contexts therefore wait in place while the queue engine is
slow, and the context credit of section 8 then throttles ingress. The free-slot
count uses the read pointer after its synchronizer, so it is at most a few
cycles stale and never counts a slot as free before it is popped.

8 Admission credit
==================

Admission is by credit on contexts alone. tlp_ready is a register, so a value
computed before one edge is registered there and governs acceptance at the
following edge. tlp_ready is set only when the free contexts, less the one on
offer, exceed the beats in flight between the port and the merge stage,
counting the beat that may be accepted at the coming edge. It is also held low
during core reset and the cycle after, and while a table operation holds the
port.

The reserve of free contexts that full rate needs is derived as follows. At one
beat per cycle the beats in flight when the credit is computed are the four in
the port, decode, page and check registers and the one that may be accepted at
the coming edge, five in all. The beat that the new tlp_ready admits needs one
more, and the offer register keeps one aside. The credit therefore holds at
full rate when free - 1 > 5, that is, when at least 7 contexts are free.

While at least 7 contexts are free and no table operation runs, tlp_ready stays
high and one beat is accepted every cycle, whole or split, hit or miss. Full
rate holds up to NUM_CONTEXTS - 7 open contexts. The requirement plans 48
contexts with one beat per cycle while beats hit different contexts, so 48 open
contexts at full rate need NUM_CONTEXTS ≥ 48 + 7 = 55. The RA rows allow up to
64.

Every beat is charged a context, although a beat that hits needs none. Whether a
beat hits is known only at the merge stage, four cycles after admission, and
the context it would hit can complete or be flushed in between. The credit is
therefore kept as it is, and the reserve is built into the context count
instead. The credit also guarantees a free context for every miss, so the
lookup pipeline never stalls.

9 Submission buffer and crossings
=================================

9.1 Buffer and pointers
-----------------------

The core side writes a slot and its 12-bit queue number at edge 8 and advances
a binary write pointer of 8 bits (7 bits of slot and a wrap bit), which is
published in Gray code. The qe side reads ahead into a three-entry output
stage (the head register that drives the port and two more) and returns its
committed read pointer, advanced on each pop, in Gray code. Each published
pointer moves by one Gray step per write or pop; the pointer clear (section
10.2) is the one exception, and it runs while the receiving side ignores that
pointer.

The plan had a two-entry stage read two slots ahead. A slot read is issued
from registered state only, so it cannot know whether the head is popped in the
same cycle, and it must assume that it is not. At full rate one entry is shown
and one read is in flight in every cycle, so the stage needs a third entry: with
two, a bench of the unit drained 80 slots in 121 qe_clk cycles (833 M slots/s
against the 1,050 M doorbells/s that can arrive); with three, 120 in 121.

sq_ready is not registered. It drives the load enable of the output stage and
the read-pointer increment in the same cycle, so one slot can leave on every
qe_clk cycle and none leaves twice.

sq_level is the write pointer after its synchronizer less the committed read
pointer, and the slot count in the STATUS register is the write pointer less
the read pointer after its synchronizer. Both lag the other domain by two to
three of their own cycles.

9.2 Crossings
-------------

Every crossing is listed in the following table with its scheme and the reason
it is safe. Each has a crossing entry with this reason in the sign-off
configuration and a delay bound in the constraints.

==============  ==========  ==============================  ========================  ============================================
From            To          Signal                          Scheme                    Reason
==============  ==========  ==============================  ========================  ============================================
core_clk        qe_clk      SB write pointer, 8 bits Gray   two-flop synchronizer     moves one Gray step per write, so the qe
                                                                                      side sees the old or the new value and a
                                                                                      late value only delays a slot
qe_clk          core_clk    committed read pointer, 8 bits  two-flop synchronizer     moves one Gray step per pop, and a late
                            Gray                                                      value counts fewer free slots, which is safe
core_clk        qe_clk      SB contents and slot queue      qualified by the write    a slot is read only after the pointer that
                            flops                           pointer                   publishes it has passed the synchronizer,
                                                                                      and the slot is not written again until its
                                                                                      pop has returned
apb_clk         core_clk    access request level, with      two-flop synchronizer on  four-phase handshake, the data is stable
                            address, write flag and write   the request, data held    before the request rises
                            data                            while it is high
core_clk        apb_clk     acknowledge level, with read    two-flop synchronizer on  four-phase handshake, the data is stable
                            data and error flag             the acknowledge, data     before the acknowledge rises and is kept
                                                            held from its rise until  through a core reset
                                                            the request falls
core_clk        apb_clk     interrupt level (IRQ_EN and     two-flop synchronizer     a level, and a delay of a few cycles is
                            log not empty)                                            harmless
core_clk        qe_clk      pointer-clear request level     two-flop synchronizer     four-phase handshake of section 10.2
qe_clk          core_clk    pointer-clear acknowledge       two-flop synchronizer     four-phase handshake of section 10.2
                            level
core_clk        apb_clk     core reset notice level         two-flop synchronizer     raised at each core reset and held until
                                                                                      its echo returns, so the APB side sees a
                                                                                      reset of any length and ends the accesses
                                                                                      that meet it with an error
apb_clk         core_clk    echo of the core reset notice   two-flop synchronizer     follows the synchronized notice and is low
                                                                                      during an APB reset, and the core side
                                                                                      takes no request until it has seen it
qe_clk          core_clk    qe reset notice level           two-flop synchronizer     starts the pointer clear only while core
                                                                                      reset is also asserted
each reset pin  its own     reset                           two-flop reset            assertion and release are both synchronous
                domain                                      synchronizer
==============  ==========  ==============================  ========================  ============================================

scan_clk reaches the functional registers only through the test clock
multiplexers, whose select (test_mode) is static in each mode, so it forms no
crossing.

10 Resets
=========

10.1 Reset of one domain
------------------------

A reset of one domain alone has the outcomes given in the following table. No
port accepts a transfer while the logic behind it is in reset. The first
access after each reset is specified in the mpd Interface Specification,
section 11.

==========  ============================================  ========================================  ====================================
Reset       Cleared                                       Kept                                      Ports during reset
==========  ============================================  ========================================  ====================================
core alone  pipeline, contexts, discard list, error log,  tables, SB contents and write pointer,    tlp_ready low, APB accesses end with
            CTRL, WIN_LO, WIN_HI, TIMEOUT, TBL_INDEX,     qe and APB sides                          apb_pslverr
            TBL_DATA_LO, TBL_DATA_HI
qe alone    output stage                                  committed read pointer, SB contents,      sq_valid low
                                                          core side
APB alone   APB side and its half of the handshake        every register, the error log and         apb_pready low
                                                          traffic
==========  ============================================  ========================================  ====================================

The write pointer is kept through a core reset alone, so slots already written
are still delivered. The committed read pointer is kept through a qe reset
alone, so delivery restarts at the oldest slot not yet popped, and ordering
waits while the buffer is full. Each side of the APB handshake returns to idle
from its own reset. The APB side ends every access that meets the core reset
notice with apb_pslverr and drops its request no later than the cycle in which
it echoes the notice. The core side takes no request after its reset until the
echo has returned and the request is low, so a request raised before or during
the reset is never carried out after it, and the table registers cleared by
the reset never reach a table. The read data and error flag of an acknowledge
are kept through the reset, because the acknowledge may still be crossing to
the APB side when the reset begins.

10.2 Pointer clear
------------------

The SB pointers are cleared only by a clear decided in the core domain. While
core reset is asserted and the qe reset notice, after its synchronizer, is also
asserted, the core side starts a four-phase handshake. The qe side clears its
read pointers and its output stage when it sees the request, and then
acknowledges. The core side then clears its write pointer, holds it for a few
cycles while the qe side ignores the write pointer, drops the request and waits
for the acknowledge to fall. Once started, the handshake runs to its end
whatever the resets do.

Until the handshake ends, no slot is written and sq_valid stays low. Slots not
yet delivered when it runs are lost, and no slot is delivered twice. The
cleared write pointer jumps by more than one Gray step, which is safe only
because the qe side ignores it while the request is high and the core side
holds it until it has passed the synchronizer.

Resets that overlap briefly either start the clear or leave both pointers as
they are, and either outcome keeps the two sides consistent. At power-on all
three resets are asserted together, so the clear runs.

11 Scheduled skew and clock trees
=================================

11.1 Schedule
-------------

The block uses a committed skew schedule whose first purpose is hold at the
macros. The macros have 2,712 data and control input pins (276 on PT, 148 on
IT, 1,136 on RA and 1,152 on SB), each with 50 ps of hold in Liberty. Padding
every pin with buffers would take a large share of the hold budget, which is 7%
of the standard-cell area (672 µm² at the 9,600 µm² estimate of section 12).
The macro clock pins are therefore taken off the register tree before clock
tree synthesis and hung back at a point that gives each group its scheduled
early arrival.

An offset is a clock-path delay, so at FF it shrinks to about 0.57 of its SS
value. The schedule lists each offset at both corners in the following table,
with the path that gains the time and the stage that gives it. The starting
values are set from placed timing.

========  ==============  =======  ======  ====================================  ====================================
Group     Sinks           SS       FF      Gains                                 Gives
========  ==============  =======  ======  ====================================  ====================================
PT        PT clk          -100 ps  -57 ps  hold at the PT inputs                 decode registers to PT address
IT        IT clk          -100 ps  -57 ps  hold at the IT inputs, IT read to     PT entry select to IT address,
                                           check registers                       table-access registers to IT inputs
RA write  RA wclk         -100 ps  -57 ps  hold at the RA write inputs           merge registers to RA write inputs
RA read   RA rclk         -100 ps  -57 ps  RA read to slot register              ordering select to RA read address
SB write  SB wclk         -100 ps  -57 ps  hold at the SB write inputs           slot register to SB write inputs
SB read   SB rclk         -100 ps  -57 ps  hold at the read address, SB read to  read-ahead pointer to SB read
          (qe_clk)                         output stage                          address
========  ==============  =======  ======  ====================================  ====================================

The PT read to IT address path keeps a full period, because its two ends carry
the same offset. A path that gives the time has 952 - 100 - 28.6 = 823.4 ps on
core_clk and 800 - 100 - 24 = 676 ps on qe_clk, and every one of these is a
short path from a register to a macro. A path that gains has
952 + 100 - 28.6 = 1,023.4 ps on core_clk and 800 + 100 - 24 = 876 ps on qe_clk
for an SRAM read and the logic behind it.

Each offset is built to within 20 ps of its listed value at SS and at FF,
measured as the arrival at the sink less the mean arrival of the domain's
unscheduled registers at that corner. At SS a tap built within 20 ps of -100 ps
lies between -80 ps and -120 ps, inside the limit of 120 ps from nominal.

11.2 Hold at the macros
-----------------------

Hold at a macro input is judged against the register that launches it, not the
mean. With a macro clock that leads its launching register by L, the launching
path holds when its clock-to-output and wire delay reach 50 + 8 - L ps. At the
FF offset of 57 ps and a launching register at the mean arrival, this is 1 ps,
which any flop meets. With the 20 ps build tolerance against it, L is 37 ps and
the path needs 21 ps. A launching register that is also early by up to half of
the 60 ps skew leaves L at 7 ps and a need of 51 ps, which takes hold buffers
on the few pins concerned. These are counted in the hold budget.

11.3 Trees
----------

Insertion delay of the unscheduled registers is at most 380 ps on core_clk and
qe_clk, before offsets, and their skew is at most 60 ps per domain. Port
registers stay unscheduled and near the mean. Each test clock multiplexer sits
beside its functional clock pin, the one for qe_clk on the east edge.

An early tap shortens the clock path that a macro shares with the registers, so
less pessimism is removed and the full 5% OCV applies to the divergent part. If
a tap leaves the tree at its root, the divergent parts are up to 380 ps and
280 ps, and the penalty on a register-to-macro path is about
0.05 × (380 + 280) = 33 ps at SS, which the 823.4 ps above easily covers.
Pessimism removal is computed at the common node of the two clock paths
(PDVerse STA Mentor Guide, the question on the transparent-latch two-CRPR
mechanism). The block has no latches, so only the location of that node
matters here. Time given to one stage is taken from its neighbour, as with time
borrowed at a latch (How Time Borrowed at a Latch Reduces the Next Stage's
Slack, an article in Korean, the section on why the next stage can fail while
the latch is still open), which is why each row above names both stages.

11.4 Test control trees
-----------------------

scan_en reaches the scan enable of every flop, 18,618 pins in the netlist
of the overload rule, and test_mode reaches the three test clock multiplexers.
Neither is timed in a sign-off mode, since case analysis holds both, but both
carry the 320 ps slew limit at every pin. Repair that works to the limit leaves a tree
at the limit, and the layout of run r12 read 318.8 ps at a scan enable pin.
Each control therefore gets a tree of its own, built at placement by location
and then kept from repair, with a slew target of 160 ps at SS on the placement
estimate.

The target is half the limit. It covers the step from the placement estimate
to extracted wires, which is largest where the router carries a net round a
macro column, the buffer moves of legalization and the ECO, and the change of
the cells' drive between the estimate and the extracted load. A leaf buffer
(BUFx4f) drives at most 24 scan enable pins, which keeps its own wire short,
and each trunk buffer (BUFx8) drives at most 12 buffers of the level below.
test_mode has only six loads, which its port buffer drives.

11.5 Timing of the known risks
------------------------------

Four parts of the block carry its known timing risks. The merge loop of
section 6.1 must close in one cycle, the two table reads of section 5 depend
on each other, the 512-bit beat fans out to the match logic and the RA macros,
and every scheduled clock of section 11.1 takes its time from the stage before
it and can add hold buffers. The risk report (``make risk-report``) times each
of them on the final routed database in mode func, in one session a corner,
with the parasitics that the layout flow extracts. Its slacks can therefore
differ by a few picoseconds from those of the sign-off command, which extracts
afresh.

Depth counts the cells of a path after its launching register or macro, and
logic depth leaves out buffers and inverters. Every scan flip-flop of the kit
has an inverted output only, so most paths begin with an inverter that
restores the polarity. On the beat, the loads of a register are the cells
other than buffers and inverters that its output reaches. Depth is the number
of buffers and inverters from the register to a load, the polarity inverter
included, and the farthest load is the one at the greatest Manhattan distance
from the register. The cells carry a slew limit of 320 ps, and the timer
applies none at the macro inputs, so macro pins are listed apart.

A hold buffer counts for a scheduled group when it lies in the fan-in cone of
the group's macro inputs, or in the fan-out cone of its macro outputs up to
the next registers. Hold buffers are the buffers that repair names with the
prefix hold, as the clock report counts them. The figure in brackets counts
those that serve the group alone, because every endpoint ahead of them is an
input of the group or every startpoint behind them is a clock pin of the
group.

``make risk-doc RISK_RUN=rNN`` writes the tables below and the reasons of the
skew schedule from the two reports, naming the run whose layout was timed.
The text between the two comment lines around the tables is generated and is
not edited by hand.

.. risk tables: generated by scripts/risk_table.py from the risk report (make risk-doc)

The tables below give the figures of the risk report on the routed layout of
run r16.

The worst paths of the merge loop, from the context registers to their own data
inputs, are given in the following table.

==========  =====  ======  ==========  =====  =====  ==================  ==================  ===
Path        Check  Corner  Slack (ps)  Depth  Logic  From                To                  Run
                                              depth
==========  =====  ======  ==========  =====  =====  ==================  ==================  ===
merge loop  setup  SS      +65.7       17     12     u_merge.valid[9]    u_merge.valid[26]   r16
merge loop  setup  FF      +458.1      18     12     u_merge.valid[11]   u_merge.valid[25]   r16
merge loop  hold   SS      +63.9       1      1      u_merge.iface[179]  u_merge.iface[179]  r16
merge loop  hold   FF      +27.2       1      1      u_merge.iface[179]  u_merge.iface[179]  r16
==========  =====  ======  ==========  =====  =====  ==================  ==================  ===

The worst setup path of the loop at SS passes the cells in the following table.

==========  ==================================================================  ===
Path        Cells in order from the launching register or macro                 Run
==========  ==================================================================  ===
merge loop  INVx4 INVx2 OA33x2 OA331x1 AND4x1 AND4x1 INVx2 OR2x2 BUFx4f OA22x2  r16
            OA331x1 AND4x1 INVx2 OR5x1 NOR3x1 AOI221x1 AO32x1
==========  ==================================================================  ===

The worst paths of the two dependent table reads are given in the following
table.

================  =====  ======  ==========  =====  =====  ======================  ======================  ===
Path              Check  Corner  Slack (ps)  Depth  Logic  From                    To                      Run
                                                    depth
================  =====  ======  ==========  =====  =====  ======================  ======================  ===
PT read to IT     setup  SS      +337.8      3      3      u_pt_ram_1 rd_out[75]   u_it_ram_1 addr_in[6]   r16
PT read to IT     setup  FF      +466.6      3      3      u_pt_ram_0 rd_out[107]  u_it_ram_1 addr_in[6]   r16
PT read to IT     hold   SS      +274.3      3      3      u_pt_ram_0 rd_out[0]    u_it_ram_0 ce_in        r16
PT read to IT     hold   FF      +207.6      3      3      u_pt_ram_1 rd_out[32]   u_it_ram_0 ce_in        r16
IT read to check  setup  SS      +155.2      14     14     u_it_ram_1 rd_out[38]   u_lookup.chk_queue[11]  r16
IT read to check  setup  FF      +400.6      14     14     u_it_ram_1 rd_out[38]   u_lookup.chk_queue[11]  r16
IT read to check  hold   SS      +126.4      4      4      u_it_ram_0 rd_out[49]   u_lookup.chk_queue[11]  r16
IT read to check  hold   FF      +145.7      4      4      u_it_ram_0 rd_out[49]   u_lookup.chk_queue[11]  r16
================  =====  ======  ==========  =====  =====  ======================  ======================  ===

The worst setup paths of the two reads at SS pass the cells in the following
table.

================  ================================================================  ===
Path              Cells in order from the launching register or macro               Run
================  ================================================================  ===
PT read to IT     AO332x1 OR3x1 AO32x2                                              r16
IT read to check  AO32x1 NAND2x1 FAx1 FAx1 FAx1 FAx1 FAx1 FAx1 FAx1 FAx1 FAx1 FAx1  r16
                  XOR2x1 AO32x1
================  ================================================================  ===

The registers of the beat at each stage, with the buffer trees behind them, are
given in the following table. Slew is the worst at a cell pin of the trees, and
macro slew the worst at a macro input pin.

===========  ====  =======  =======  =====  ========  ========  =======  =======  =======  ===
Registers    Bits  Loads    Fan-out  Depth  Depth to  Farthest  Slew SS  Slew FF  Macro    Run
                   per bit                  farthest  (µm)      (ps)     (ps)     slew SS
                                                                                  (ps)
===========  ====  =======  =======  =====  ========  ========  =======  =======  =======  ===
port_data    512   3        3        1      1         11.4      77.9     39.9     -        r16
decode_data  512   4        3        2      1         74.2      160.3    78.5     -        r16
page_data    512   5        4        2      2         58.2      147.3    73.8     -        r16
chk_data     512   3        3        3      3         92.8      196.4    101.1    -        r16
ra_wdata     512   2        2        2      2         214.6     221.2    106.2    236.5    r16
chk_mask     64    133      48       8      8         145.8     174.5    105.0    -        r16
chk_tag      17    223      48       7      7         142.0     165.1    98.1     -        r16
ra_wmask     64    9        8        2      1         81.1      183.9    85.2     182.9    r16
===========  ====  =======  =======  =====  ========  ========  =======  =======  =======  ===

Each scheduled group is given in the following table with the worst setup slack
at SS of the stage that gives the time and of the path that gains it, the worst
hold slack at FF on both sides of its macros and the hold buffers on those
paths.

========  ================================  ========  ========  ========  =======  =======  =======  ===
Group     Giving stage from                 Gives,    Gains,    Hold in,  Hold     Hold     Hold     Run
                                            setup SS  setup SS  FF (ps)   out, FF  buffers  buffers
                                            (ps)      (ps)                (ps)     in       out
========  ================================  ========  ========  ========  =======  =======  =======  ===
PT        u_regs.tbl_sel[1]                 +175.7    +337.8    +78.4     +140.2   0 (0)    0 (0)    r16
IT        u_ingress.decode_entry_select[3]  +239.9    +155.2    +70.8     +117.4   0 (0)    0 (0)    r16
RA write  u_merge.ra_wen                    +405.2    -         +53.2     -        0 (0)    0 (0)    r16
RA read   u_order.read_select[29]           +192.6    +710.7    +79.4     +101.0   0 (0)    0 (0)    r16
SB write  u_write.wptr[6]                   +316.0    -         +28.4     -        11 (11)  0 (0)    r16
SB read   u_read.issue_ptr[7]               +83.5     +488.3    +54.0     +111.7   0 (0)    0 (0)    r16
========  ================================  ========  ========  ========  =======  =======  =======  ===

The write groups launch no data, so they have no path out. The layout holds
8,126 hold buffers in all (r16).

.. end of the risk tables

12 Floorplan
============

12.1 Outline
------------

The core area is the synthesized standard-cell area plus 8,333 µm² of macros,
divided by the utilization of 0.66, on a rectangle 1.5 times as wide as it is
tall. The outline is recomputed from the synthesized area. The cell area of
9,600 µm², estimated from the unit table of section 15, gives a core area of
(9,600 + 8,333) / 0.66 = 27,171 µm². The width is then the square root of
1.5 × 27,171, which is 201.9 µm, and the height is 27,171 / 201.9 = 134.6 µm.
The core is therefore about 202 × 135 µm, a derived estimate. The macros take
46% of the placed area (8,333 of 17,933 µm²).

The synthesized netlist at NUM_CONTEXTS = 56 replaced the estimate. Its
standard cells, with the flops swapped for scan flops, take 12,668 µm², so the
core needs (12,668 + 8,333) / 0.66 = 31,820 µm². On the site and row grid the
floorplan stage makes the core 219.024 × 145.800 µm (31,934 µm², aspect 1.502,
start utilization 65.8%) and, with a margin of 2.16 µm on each side, the die
223.344 × 150.120 µm (33,528 µm²). The region widths of section 12.2 were set
for the plan's estimate and are kept; the density of the centre is checked at
each placement.

12.2 Regions
------------

Data flows from west to east, and the regions follow it as listed in the
following table.

========================  ==============================  ================================================================
Region                    Place                           Content
========================  ==============================  ================================================================
Ingress                   west band, 22 µm wide           port registers, decode, lane rotation, beat delay registers
Lookup                    north-west, three 84 µm         PT, IT, entry select, checks, with the pins facing shared
                          columns 30.24 µm below the      channels
                          north edge
Contexts                  centre, including under the     context registers, merge loop, age and same-queue matrices,
                          lookup columns                  ordering
RA                        centre-east, two columns of     RA write and read registers in the channel
                          four macros facing one channel
SB and queue-engine side  east, four columns of two       SB write registers, read pointer, output stage at the east edge
                          macros
APB and test              along the south edge            APB registers, handshakes, error log, test clock multiplexers
========================  ==============================  ================================================================

The macro columns are sized as follows. The lookup columns are PT0, PT1 and the
two IT macros stacked (2 × 42 = 84 µm), 3 × 16.72 = 50.2 µm wide. The RA
columns are 4 × 28 = 112 µm tall and 2 × 8.36 = 16.7 µm wide. The SB columns
hold two macros each (67.2 µm), since four would take 134.4 µm of the 135 µm
height before halos, and are 4 × 8.36 = 33.4 µm wide. The widths across the
core then add to 22 + 50.2 + 16.7 + 33.4 + 4 × 10 (channels) = 162.3 µm, which
leaves about 40 µm of full height for the contexts and ordering.

Reassembly and ordering are 30,000 of the 57,000 estimated cells, about
30/57 × 9,600 = 5,050 µm². They get 40 × 135 = 5,400 µm² of full height and
about 50 × 41 = 2,050 µm² under the lookup columns, 7,450 µm² in all, which is
68% dense. The ingress band is 9,000 cells, about 1,520 µm², or 19 µm wide at
60% density with average cells. It is drawn at 22 µm because its 2,984 port
and beat flops are larger than the average cell. Densities are checked at the
first placement, and the region widths move with them.

The lookup columns stood flush with the north edge until run r13. Over a
macro M6 is the only layer that runs east to west, so nets between the
ingress band, the lookup channel and the centre had to go round the south
end of the columns, 84 µm down and back, and the global route crowded the
north-west corner. With the columns 30.24 µm below the north edge, those
nets pass north of them, and the tables' own macro grid keeps six M6 straps
of fifteen over each column (section 13). The RA and SB columns stay flush
with the north edge.

12.3 Macros and pins
--------------------

Macros keep the kit's track orientation (R0, or MY for a pin edge that faces
east), with their pins facing a channel of about 10 µm that holds the cells
they talk to. The 512-bit buses cross the macros on M5 to M7, which the macros
leave free.

The west edge holds 679 pins in 135 µm, one every 0.20 µm or about every fourth
M4 track. The east edge holds 536 pins, one every 0.25 µm, and the south edge
119 pins in 202 µm.

13 Power grid and IR drop
=========================

The grid uses the layers listed in the following table. Signals route on M2 to
M7, and M1 carries only cell pins.

======  ========================================================
Layer   Use
======  ========================================================
M1, M2  standard-cell rails
M5      straps of 0.12 µm every 2.16 µm over the cells, and of
        0.312 µm over the macros, which take their supply on M4
        pins
M6      straps of 0.544 µm every 10.8 µm, and every 32.4 µm over
        the PT and IT macros
M7      straps of 0.544 µm every 10.8 µm
M8, M9  straps of 1.6 µm every 10.8 µm, whose M9 straps are the
        supply pins of the block
======  ========================================================

Static IR drop is at most 3% per rail, which is 21 mV at the nominal 0.7 V. The
macro powers that the analysis takes are given in the following table.

====================  =====  ======  =======
Macros                Count  Each    Total
====================  =====  ======  =======
PT, IT (single-port)  4      1.5 mW  6.0 mW
RA, SB (two-clock)    16     2.0 mW  32.0 mW
All macros            20             38.0 mW
====================  =====  ======  =======

The macros draw 38.0 / 0.7 = 54 mA, and the 16 two-clock macros in the
centre-east and east columns draw 2.9 mA each. The standard-cell power comes
from the activity of the sustained workload run of the testbench.

14 Threshold voltage
====================

The cells use the threshold voltages given in the following table.

====================================  ===========================
Cells                                 Vt
====================================  ===========================
flops, clock buffers and clock gates  LVT
logic                                 LVT, SLVT on critical paths
hold buffers                          LVT
====================================  ===========================

SLVT cells are at most 35% of all cells. LVT is unrestricted.

15 Size
=======

The cell estimate by unit is given in the following table at the planned 48
contexts. The reassembly estimate grows with NUM_CONTEXTS and the ordering
estimate with its square, and the columns for 55 and 64 contexts are scaled
from the first. All figures are derived estimates.

==========  ============================================  ======  ======  ======
Unit        Main content                                  48      55      64
==========  ============================================  ======  ======  ======
Ingress     680 port flops, 4 × 576 beat flops, rotation  9,000   9,000   9,000
Lookup      selection, checks, table access               4,000   4,000   4,000
Reassembly  contexts, merge loop, timeouts, discard list  16,000  18,300  21,300
Ordering    two matrices, selection                       14,000  18,400  24,900
Submission  slot registers, queue flops, pointers,        9,000   9,000   9,000
            output stage
Control     APB, handshakes, error log                    5,000   5,000   5,000
Total                                                     57,000  63,700  73,200
==========  ============================================  ======  ======  ======

The same scaling gives about 33,900 cells at 16 contexts, 40% below the figure
at 48, as the requirement states.

15.1 Synthesized size
---------------------

The first synthesis replaced these estimates. At the slow corner with LVT and
SLVT cells, registers kept and their polarity held, it gave the totals in the
following table for the values of NUM_CONTEXTS that were tried.

============  ========  =========  ==================
NUM_CONTEXTS  Cells     Registers  Area (µm², macros
                                   included)
============  ========  =========  ==================
48            70,621    16,563     18,329
56            78,831    18,275     19,500
57            81,481    18,498     19,745
58            82,538    18,723     19,887
60            85,169    19,179     20,258
64            89,175    20,115     20,867
============  ========  =========  ==================

NUM_CONTEXTS is set to 56, the value that comes nearest 80,000 cells. At this
value full rate holds up to 49 open contexts, which covers the 48 of the
requirements (section 8), and all 56 can be open at lower rates. The estimate
was low because every scan-ready flip-flop of the kit has an inverted output
only, so about one cell in five is an inverter that keeps a register's
polarity, and because the merge loop and the matrices are built as parallel
logic for one cycle. The discard entries later gained the interface number
(design review R18), which brought the netlist to 80,205 cells and
19,640 µm². The overload rule of sections 6.2 to 6.6 (design review R17),
with four discard entries and an overload list of 8 lines, and the stage
count of the submission read side that sq_ready only selects, bring it to
83,128 standard cells (sign-off's figure synth_cells), 18,618 of them
registers, and 20 macros, 19,879 µm² in all. Section 6.3 gives the other
arrangements that were built. The breakdown by unit of that netlist is given
in the following table, whose cell counts hold the macros (83,148 instances
in all).

==============================  ======  ===========
Unit                            Cells   Area (µm²)
==============================  ======  ===========
Ingress                          4,417      756
Lookup (with PT and IT macros)   4,489    4,836
Reassembly (merge loop)         21,003    3,341
Discard and overload lists       5,297      708
Timeout                          1,981      254
Ordering                        12,528    1,882
RA (8 macros)                      637    1,865
Submission write side            5,072      743
Submission read side             6,294      965
Control                          5,550      873
Glue and other                  15,880    3,656
Total                           83,148   19,879
==============================  ======  ===========

Glue holds the core's own registers and selects that lie outside its
submodules (context index, queue and slot registers), the submission
buffer's macros and wrappers, and the top's synchronizers.

15.2 RTL freeze
---------------

The RTL is frozen at commit 9736f9a, the last commit that changed rtl/. The
frozen netlist holds 80,205 cells, 11,476 µm² of standard cells before scan
replacement, 1,335 µm² that scan replacement adds and 8,333 µm² of macros.
At 66% starting utilization these need a core of 32,037 µm², which a 1.5:1
rectangle gives as 219.216 × 146.144 µm, and a die of 223.536 × 150.464 µm
(33,634 µm²) with the 2.16 µm margin. The flow rounds the core height up to
the 2.16 µm step of the macro origins and the width to the 0.432 µm step of
the sites, which gives a core of 220.320 × 146.880 µm (32,361 µm², 65.34%
starting utilization) and a die of 224.640 × 151.200 µm (33,966 µm²).

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the run that shows it is recorded in runs/. The outline
stays as frozen for every later netlist. The netlist of the overload rule
starts at 66.67% of the frozen core, which the project check measures on the
power grid stage against 66% within one point.

16 Sign-off
===========

Sign-off is one level, mpd, flat. The limits of the specification hold the
periods, uncertainties and port budgets by mode, a cell ceiling of 160,000 (twice
the planned size), M7 as the top signal layer and M9 as the top supply layer,
the 3% IR limit, the macro powers and the throughput goal.

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in both modes at SS
and FF with extracted parasitics and 5% OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid and static IR drop, and DRC and LVS. The project's own scripts cover
a scan shift simulation through every chain, a short four-state simulation in
which no control output is unknown after reset, and the targets that the
command does not measure: utilization, skew, insertion delay, the scheduled
offsets at SS and FF, hold-buffer area, the SLVT share, scan chains and the
outline. Flat timing across a hierarchy does not apply, because mpd is a single
flat level with no hardened partitions.

16.1 Verification
-----------------

The testbench drives mpd through its ports only and checks every output
against a reference model written from the interface specification (its
runs are described with the bench). Twelve runs carry it, as sign-off allows,
and further steps ride behind a run from power-on. The steps that close the
bench's gaps of releases 1.1 and 1.3 are listed in the following table with
what each shows at the ports.

=================  ==========================  ==============================================
Step               Chained behind              Shows
=================  ==========================  ==============================================
zero_length        drops                       a zero-length write leaves the timeout flush
                                               in its cycle, found by a race of the second
                                               half (sections 6.2 and 5), and touches no
                                               discard entry, overload flag or table flush
page_clear         drops, after zero_length    a page write clears the listed lines of its
                                               own page only (section 6.3)
overload_flag      late_splice                 the OVERLOAD flag set by a ninth overload
                                               flush and cleared at the second discard tick
                                               after its last restart
full_buffer_reset  resets                      a full buffer through a qe reset alone
                                               (sections 9 and 10)
test_mode          open_rate                   every register on scan_clk in capture, with
                                               the functional clocks running (section 2)
=================  ==========================  ==============================================

Three mutants of sign-off's draws stay, because no port sequence reaches
them: an unused interface-table read, a term of the pass condition that the
entry select implies, and a half-cycle early write of one RA macro to a row
that no read samples in that cycle. The gated SB write enable and one bit
of the lane rotation, which no legal beat enables, stay from the second
draw. Each is argued in the run records r35 and r36.


17 Speed grade of release 1.2
=============================

Release 1.2 is the function of release 1.1 with core_clk at 869 ps
(1.15 GHz), laid out again in the outline and pins of release 1.0 so that it
takes the same place on the chip. Only core_clk changes: its setup
uncertainty is 26.1 ps (3%), hold uncertainty stays at 8 ps, and qe_clk,
apb_clk and scan_clk, the port budgets in picoseconds and every other target
of this specification stand as written. The constraints read the core period
from the mode's variable MPD_CORE_PERIOD (952 ps where it is unset). The
grade's settings (its period, synthesis effort, skew schedule, flow
settings and pin table) are kept in one make include, and every flow stage and check of release 1.0 runs on
them unchanged in a build folder of its own. Release 1.1 stays the 1.05 GHz
part.

17.1 Gaps at 869 ps
-------------------

The routed layout of release 1.1 was timed at 869 ps with the flow's
extracted parasitics, one corner a session (run r21). Setup fails at func SS
only, with a worst slack of -68.7 ps over 143 endpoints, all of core_clk.
Hold passes in both modes at SS and FF (worst +4.3 ps, shift FF), and shift
setup passes. The failing endpoints at func SS fall into the classes of the
following table, with the gap that each must close. Depth counts the logic
cells of the worst path, repair buffers included.

========================================  ======  =========  =====  ==============================================
Class                                     Gap     Endpoints  Depth  Worst path
========================================  ======  =========  =====  ==============================================
Ingress decode through the ECO's cells    -68.7   9          18     u_ingress.fmt[0] to decode_entry_select[7]
IT bank select to check registers         -43.1   2          19     u_lookup.page_iface[8] to chk_queue[11]
Merge loop and its loads                  -30.5   117        16     u_merge.valid[9] to u_merge.ctx_free[4]
Lookup to core error record               -25.6   1          18     u_lookup.chk_flush_index[2] to u_core.err_valid
Core reset synchronizer to APB registers  -24.0   3          15     u_core_rst_sync.rst to u_regs.ack_rdata[2]
Beat fan-out to match logic               -20.8   9          17     u_lookup.chk_tag[7] to u_discard.line_aged[7]
Timeout to discard entries                -0.7    2          17     u_timeout.discard_count[0] to entry_aged[3]
IT read to check                          +74.6   0          --     u_it_ram_1 rd_out[38] to chk_queue[11]
tlp_ready and sq_* outputs                +85.3   0          --     u_read.sq_data[303] to sq_data[303]
Scheduled macro stages                    +74.6   0          --     same as IT read to check
Reset and scan input ports                +229.8  0          --     scan_in[9] to u_read.read_queue[0]
========================================  ======  =========  =====  ==============================================

The ECO's cells cost the decode class 56 ps against release 1.0 (-12.6 ps
there), because they were placed up to 12.5 µm from the logic they join.
Synthesized again from the patched RTL and placed afresh, that logic returns
to the release 1.0 figure. The other classes lie within 0.6 ps of release
1.0, so their gaps come from logic depth, not from the ECO. The IT bank
select drives the 62-bit select between the two IT macros' outputs and then
the 12-bit sum of queue base and page queue, ten full adders deep. The merge
loop's worst paths end in the count of the 56 spare contexts
(u_spare_count), eight full adders deep.
No failing class passes a macro, and every macro stage keeps at least
74.6 ps.

17.2 Budgets at 869 ps
----------------------

A register-to-register path on core_clk has 869 - 26.1 = 842.9 ps, less
clock-to-output and setup of its flops and the 5% derate on what it holds.
The port paths keep their external delays in picoseconds, so the time left
inside the block shrinks by 80.5 ps on the west edge only (83 ps of period,
of which the smaller uncertainty gives 2.5 ps back), as the following table
shows.

============================  ======  ========  ===========  ========  ========
Path                          Period  External  Uncertainty  Left      At 952
============================  ======  ========  ===========  ========  ========
TLP inputs to port registers  869 ps  380 ps    26.1 ps      462.9 ps  543.4 ps
tlp_ready register to pin     869 ps  430 ps    26.1 ps      412.9 ps  493.4 ps
sq_ready to output stage      800 ps  400 ps    24 ps        376 ps    376 ps
sq_* registers to pins        800 ps  440 ps    24 ps        336 ps    336 ps
APB inputs and outputs        5 ns    2.5 ns    150 ps       2,350 ps  2,350 ps
============================  ======  ========  ===========  ========  ========

A west port path holds the wire, the hold buffers of section 3 and one
register. In the release 1.1 layout timed at 869 ps, the worst of them
(tlp_hdr[37], through 9 hold buffers in 205.6 ps) keeps +185.9 ps and
tlp_ready keeps +134.8 ps, so the edges need no change. With the macro offsets of section 11.1, a core_clk path that gives
time to a macro has 869 - 100 - 26.1 = 742.9 ps and one that gains has
869 + 100 - 26.1 = 942.9 ps. The stages of section 5 keep their work. Each
failing class must close its gap of section 17.1 inside its own stage,
since the pipeline and the RTL stay as in release 1.1.

17.3 Synthesis target
---------------------

Synthesis takes the functional constraints at 869 ps and the higher effort
of the synthesis tool, which builds at both efforts and keeps the better.
The patched RTL then gives 79,570 cells, 18,618 of them registers, and
19,673 µm² with the macros, against 84,037 cells for release 1.1 at 952 ps.
The estimate of the synthesis tool misses 869 ps by 4 ps (0.5%) on the merge
loop, within the spread between its estimate and a layout. The netlist is
smaller than release 1.0's, so its start utilization in the frozen core is
expected below the 66.67% of release 1.0, and is measured by the floorplan
check against 66% within one point.

17.4 Threshold voltage
----------------------

Flops, clock buffers, clock gates and hold buffers stay LVT, as section 14
states. Logic is LVT, and SLVT is taken where synthesis or the setup repair
needs it on a failing path (3,296 cells, 4.1%, in the synthesized netlist).
The repair may swap a cell's threshold only on a path below its setup aim,
and the clock report measures the share against the cap of 35% of cells.

An SLVT cell leaks about ten times its LVT twin at TT (NAND2x1: 10.1 nW
against 1.0 nW). The whole block leaked 2.71 mW of 195.64 mW in release 1.1
(r19), so even at the cap, where the standard-cell leakage would grow about
1 + 9 × 0.35 = 4.2 times, leakage stays under 12 mW. The macros' power
grows with the clock, from 38.0 to 4 × 1.65 + 16 × 2.2 = 41.8 mW by the
locked figures, and the IR drop of section 13 with it. Release 1.1 dropped
2.36% on VDD (r19). Scaled by the 9.5% higher clock on the macros and the
switching cells, and a few percent more for the leakage above, the grade is
expected near 2.6%, under the 3% limit, which sign-off measures.

17.5 Floorplan and macros
-------------------------

The die, core, pins, pin layers and pin order are those of release 1.0 and
are held by sign-off's frozen check against the rebuilt release 1.0 layout.
The failing classes do not pass a macro, and their paths run inside the
lookup channel, the ingress band and the centre, where release 1.0 placed
them beside their registers. No macro move is therefore called for, and the
macro columns, channels and power grid of sections 12 and 13 stay. If a
layout of the grade shows a class whose wire delay, not its depth, sets the
gap, the lookup column positions and the placement density of the centre
are the first changes, in that order.

17.6 Skew schedule
------------------

The offsets of section 11.1 are set for hold at the macro inputs, which
does not depend on the period (section 11.2). The grade's schedule is
derived from its own layout: the first layout of the grade is built with
the offsets of section 11.1 as start values, and each group is then judged
on that layout's paths. Only a core_clk group whose gaining or giving paths
lie below the setup aim of the repair moves. It moves by half the
difference between the setup slack of the paths that gain and of the paths
that give, towards the smaller, rounded towards earlier to 5 ps. A move
later is bounded by the group's hold slack at its inputs at FF, less the
20 ps build tolerance and the 60 ps skew allowance of the launching
registers, and no offset goes beyond 100 ps from nominal, so that the build
tolerance stays inside the 120 ps limit. The write groups have no gaining
path and keep their offset, and the SB read group, on qe_clk, which the
grade does not change, keeps its own. The FF offset is about 0.57 of the SS
offset (0.50 to 0.61 in r19). The reasons of each row are regenerated from
the grade's routed layout.

17.7 Attempts
-------------

The grade is closed in up to three attempts of different kinds, each judged
at placement and at global route before detailed routing. The gaps of
section 17.1 come from logic depth, and no register of a failing class may
be skewed, because the merge loop launches and captures on its own
registers and the insertion limit leaves only 27.8 ps above the latest
arrival of release 1.1. Each attempt therefore names the classes it can
reach.

1. Threshold voltage and sizing: the netlist of section 17.3, and setup
   repair at 869 ps with SLVT swaps allowed on failing paths. It reaches
   every class, by faster cells on the same logic.
2. Logic structure: synthesis of the same RTL against a tighter core_clk
   target than the period, so that the deep cones (the bank select and
   queue sum, the spare count of the merge loop, the error record) are
   built shallower, followed by the repair of attempt 1. It reaches the
   depth-limited classes, at the cost of area and start utilization.
3. Placement and clock schedule: the macro offsets derived again from the
   layout's paths (section 17.6), and a lower placement density of the
   centre where the paths of a class run long. It reaches the classes
   whose wire delay or macro stages the layout shows to bind.

If 869 ps is still missed after the third attempt, release 1.2 is handed
off from the best routed layout with the miss listed. The RTL changes that
would close the two deepest classes are known: adding page_queue to each
bank's queue base in parallel and selecting the sum by the bank bit, so that
the select follows the adder instead of leading it, and keeping the count
of spare contexts up to date from each cycle's allocations and releases
instead of counting the 56 bits anew.

17.8 Layout settings of the grade
---------------------------------

The grade's flow settings follow the common ones and change three things,
each found on a layout of the grade (runs r22 to r24).

- Pins: the floorplan copies each pin shape from a table generated from the
  rebuilt release 1.0 layout, since the pin placer follows the netlist that
  it is given and moved the pins of the new netlist (r22). The grade's pins,
  layers and order are then release 1.0's by construction, and sign-off's
  frozen check holds them.
- ECO hold aim: 5 ps in place of 10 ps. The routed grade fails shift hold
  at FF by a few ps on the sq_* outputs, whose flops stand beside the east
  pins, and an aim of 10 ps put 2,505 buffers there and left 2,717 router
  violations; 5 ps put 718 and routed clean (r23).
- Test control trees: the top buffers of each tree return to their loads'
  centre after timed placement, which had drawn the top of the scan_en
  tree's east half beside its port buffer, where it drove a 383 µm net at
  339 ps of slew in sign-off (r23). The net from the port buffer to the two
  top buffers then reads 208 ps on the placement estimate, over the 160 ps
  target of section 11.4, and at most 97 ps once routed (r24). The grade
  judges that net by its routed figure, which the target exists to protect.

With these settings no macro moved and no group of the skew schedule
moved: on the layout of r24 every macro group keeps at least +84.9 ps of
setup into and out of its macros, above the repair's aim, so section
17.6 leaves each at its start offset.

17.9 Figures that follow the period
-----------------------------------

The figures of the mpd Interface Specification that are counted in core
cycles keep their cycle counts and shorten with the period: the latency
bound, the timeout and the clock table. Section 13 of that document gives
their values at 869 ps. The constraints take 952 ps when nothing sets
MPD_CORE_PERIOD, so every make target of the grade sets it, the grade's
sign-off configuration sets it for each mode, and the hand-off constraints
of the grade set it in their first lines.


18 Clock gating of release 1.3
==============================

Release 1.3 is the function of release 1.1 at the core period of release 1.2
(869 ps), with a clock gate on every macro clock pin, laid out afresh in the
outline and pins of release 1.0. Every target of section 17 stands, and the
workload power at TT must be at most 179.0 mW, 15% below the 210.7 mW of
release 1.2. The gates are a patch of their own, applied to the patched RTL
of release 1.1, and nothing else in the RTL changes.

18.1 Power of release 1.2
-------------------------

The routed layout of release 1.2 was rebuilt from its committed files and
its workload power taken by class (run r28). The macros' Liberty views
charge 1.345 pJ on every edge of every macro clock pin, whether or not the
macro is enabled in that cycle, so the 36 macro clock pins draw 113.3 mW
and most of it in idle cycles. The following table gives the classes, with
the flops' clock-pin share estimated per cell from flops whose output never
toggles.

=================================  =======  =====
Class                              mW       Share
=================================  =======  =====
Macro clock pins                   113.26   53.8%
Macro data and enable pins         0.56     0.3%
Macro leakage                      2.58     1.2%
Fixed macro power of the limits    41.80    19.8%
Flop clock pins                    26.74    12.7%
Flop data                          2.95     1.4%
Clock trees                        13.05    6.2%
Combinational logic                6.28     3.0%
Repair and port buffers            2.68     1.3%
Hold buffers                       0.43     0.2%
Standard-cell leakage              0.13     0.1%
Total                              210.68
=================================  =======  =====

The macro clock pins split by group as the next table shows. The duty is
the share of cycles in which the pin's enable is asserted on the workload,
and the idle power is what a gate on that pin removes.

==========  ======  ==========  =====  =======
Group       Macros  Clock (mW)  Duty   Idle mW
==========  ======  ==========  =====  =======
PT          2       6.18        0.341  4.08
IT          2       6.18        0.340  4.08
RA write    8       24.73       0.680  7.92
RA read     8       24.73       0.339  16.36
SB write    8       24.73       0.339  16.36
SB read     8       26.90       0.311  18.53
Total       36                         67.33
==========  ======  ==========  =====  =======

18.2 Gates
----------

Each macro clock pin gets a gate of its own inside its macro wrapper (36
gates), opened by the enable of its port: ce on PT and IT, wen on the write
clocks and ren on the read clocks of RA and SB. The gate is the kit's
integrated clock gate, whose latch holds the enable while the clock is low,
so the gated clock cannot glitch. It passes the edge of every cycle in
which the macro is accessed, so a macro sees exactly the edges that it
uses and the first access after a gate opens is served in its own cycle.
The gate drives the macro's 25 fF clock pin itself. It is ICGx8DC in LVT,
which does so in about 32 ps with 37 ps of slew at SS, since the 3x gate of
the first layout took 62 ps and 107 ps of slew there (run r29).

The expected power is 210.7 - 67.3 = 143.4 mW plus the gates' own, under
the 179.0 mW target by about 35 mW. The flop banks are not gated in this
release. The next table gives the large banks with their outputs' toggles
per edge, a lower bound of their enable rate.

================================  =====  =====  =======
Bank                              Flops  Mean   Highest
================================  =====  =====  =======
Context tags, masks and fields    5,887  0.004  0.375
RA write stage                    583    0.168  0.338
Ordering rows                     3,080  0.001  0.072
Slot register                     525    0.085  0.153
Beat pipeline                     2,497  0.163  0.175
Slot queue numbers                1,536  0.001  0.001
SB output stages                  1,580  0.077  0.164
Error log                         1,242  0.000  0.002
APB registers                     332    0.002  0.065
================================  =====  =====  =======

A flop's clock pin costs about 1.25 fJ a cycle at 869 ps (26.74 mW over
18,618 flops), so a gate of 8 flops or more on a bank that loads in under
half the cycles pays for its own clock pin. The quiet banks above (12,077
flops) could save up to about 17 mW at their clock pins and a share of the
leaf buffers. Gated register branches would, however, sit in the trees
whose skew is limited to 60 ps, and the tree builder balances gated branches
against free ones only coarsely. Since the macro gates alone reach the target
with margin, the flop banks stay ungated, and their gating is recorded as
the next saving.

18.3 Placement and trees
------------------------

A gate stands beside its macro's clock pin, where its enable arrives with
the macro's own enable pin, and the hub of its group's tap drives the
gate's clock input in place of the buffer that drove the pin in release
1.2. The gate is therefore part of its group's branch, and each offset of
section 11.1 is measured at the macro pin, gate included. The register
trees carry no gate, so the insertion and skew of the unscheduled registers
are built as in release 1.2. The start values of the schedule are those of
section 11.1, and the schedule is derived again from the release's own
layout by the rule of section 17.6, with one addition: a group whose gated
branch cannot reach its start offset within the insertion cap of the
register trees takes the offset that it builds, provided that its inputs
keep their hold at FF.

The hold budget stays at 7% of the standard-cell area. The gates add no
hold path of their own beyond their enables, and release 1.2 used 3.79%
(6,496 buffers, 539 µm²), of which 72% serve the port budgets' minimum
delays.

18.4 Enable timing
------------------

A gate's clock arrives ahead of its macro pin by the gate's delay, about
32 ps at SS, and its enable must settle a setup time before that edge. The
gate's setup at SS is 85 ps for an enable slew of 20 to 40 ps and about
100 ps at 80 ps, which an enable net to 16 pins along a column reaches. The
macro's own enable pin has 50 ps of setup, so a path to a gate has about
32 + 100 - 50 = 82 ps less than the path to the macro's enable pin had.
From a register at the mean arrival, with the 5% derate on the divergent
clock paths (about 28 ps at SS), a core_clk path to a gate has
869 - 26.1 - 100 - 32 - 100 - 28 = 583 ps. The following table gives each
group's enable, where it comes from, and its budget.

==========  =============  ====================================  ======
Group       Enable         From                                  Budget
==========  =============  ====================================  ======
PT          ce             port registers and the table state    583 ps
IT          ce             PT read data and the entry select     443 ps
RA write    wen            merge write register                  583 ps
RA read     ren            the read_valid register of ordering   583 ps
SB write    wen (slot_wr)  slot write register                   583 ps
SB read     ren (issue)    issue pointer, write pointer, stages  516 ps
==========  =============  ====================================  ======

The IT budget counts from the PT clock edge, which carries the same
offset: 869 - 26.1 - 32 - 100 - 28 = 683 ps, less the PT access of 218 ps
with its 10% derate (240 ps). The SB read budget is on qe_clk:
800 - 24 - 100 - 32 - 100 - 28 = 516 ps. The SB read enable is the
tightest in logic, because issue compares the issue pointer with the
synchronized write pointer and counts the output stages before it fans out
to 16 macro pins and the pointer enables. In the first layout it began
setup repair 116 ps short at the gate of SB macro 1, and repair closed it
(run r29). If a layout leaves an enable below the repair's aim, the fixes
are known: for SB read, the group's offset moves later by up to 30 ps, which
leaves about 45 ps of hold at its inputs at FF, and for IT, the gate opens
on the OR of the decode stage's entry select registers and the table
access, which stand for the whole access cycle and cover every IT read, at
a cost of about 2 mW.

The hold check of a gate is met with margin at FF, where its clock leads
the launching registers by about 57 ps plus the gate's delay. The IT gate
is launched by the PT macro on the same offset, so its lead is the gate
delay alone, against a PT access of about 120 ps at FF.

18.5 Test and reset
-------------------

The gate's test enable is scan_en. In shift mode scan_en holds every gate
open, so the macros see scan_clk on every edge as in release 1.2. No scan
flop is behind a gate, so every flop shifts whatever the gates do. In
capture and in functional mode the gates follow the functional enables.
During a reset the enables are deasserted by their reset registers, so the
macros receive no edge, which they did not use before either. Sign-off
times the gates in both modes, and the shift simulation of every chain runs
on the routed netlist with the gates in place.


19 Spare cells and decaps of release 1.4
========================================

Release 1.4 is the production base of the clock-gated 1.15 GHz part. It
carries the function, clocks and netlist of release 1.3 and adds spare-cell
islands, so that a later logic fix can be made in the metal layers alone,
and decap cells in the whitespace. Every target of sections 17 and 18
stands, in the outline, pins and pin order of release 1.0.

19.1 Build
----------

The netlist of release 1.3 is laid out afresh with the flow and settings of
release 1.3, and the two additions are steps of its placement and routing
stages. The flow is deterministic, so every stage up to the timed global
placement gives exactly the placement of release 1.3. The islands then go in
before legalization and the decaps before detailed routing, and the clock
trees, repairs and routes are built around them. This was preferred to
adding both to the routed database of release 1.3 for three reasons. The
decaps carry M1 shapes beyond their rails and must be placed before the
router draws its wires, so a routed database would have to be routed again
in any case. An island dropped into a legal placement pushes its neighbours
aside, which moves cells on timed paths after the tree and the hold repair
were built for them. Last, a fresh layout takes about five minutes, and its
difference from release 1.3 is confined to what follows the global
placement.

19.2 Spare plan
---------------

An island holds the cells of the following table, all in LVT, the flavour of
79,031 of the 87,255 placed cells of release 1.3. The library has no 2:1
multiplexer, so an AO22 stands in, with one of the island's inverters on the
select. The 13 cells stand in two abutting rows of about 3.0 µm (1.59 µm²).

=========  =====================  =====  ==========================================
Kind       Cell                   Count  Typical fix
=========  =====================  =====  ==========================================
nand2      NAND2x1_ASAP7_75t_L    2      a missing qualifier on an enable or a valid
nor2       NOR2x1_ASAP7_75t_L     2      a missing term of a clear or an error
inv        INVx1_ASAP7_75t_L      2      an inverted condition, the mux select
aoi22      AOI22x1_ASAP7_75t_L    1      a two-term select or a set-clear term
xor2       XOR2x1_ASAP7_75t_L     1      a polarity or a compare bit
mux2       AO22x1_ASAP7_75t_L     1      a choice between two sources
buf        BUFx2_ASAP7_75t_L      1      a long or slow net after a reconnection
dff        DFFHQNx1_ASAP7_75t_L   2      a flag delayed by one cycle, a held bit
tielo      TIELOx1_ASAP7_75t_L    1      the tie of the island's inputs
=========  =====================  =====  ==========================================

The mix follows the fixes that this block is likely to need. Its datapaths
are 512 bits wide and a fix there would not fit in spares anyway, while its
control logic (the context, discard and overload lists, the flush and the
admission credit) is where the design review found its faults: a wrong
qualifier, a missing term or a flag one cycle late. Two flops an island
allow a state bit and its pipeline stage.

The islands are placed by the following rule.

1. One island at the centroid of each named register group: the 89 APB
   registers (u_ctrl.u_apb) at the south, on apb_clk, and the 1,640
   registers of the submission buffer's read side (u_sb.u_read) at the east,
   on qe_clk. The core_clk logic fills the rest of the core.
2. One island on each square of a 27 µm grid that holds cells, at the
   centroid of those cells.
3. While any cell is more than 20 µm from an island's centre, one more
   island at the furthest cell. The distances count from where each island
   was placed, and the 5 µm up to the 25 µm reach are left to legalization.

Each island goes to the nearest place where both rows lie inside one row
piece and clear of taps and other islands, and stays FIRM, so that
legalization moves the logic round it. The tie cell drives every input of
its island, the flops' D and CLK included, and the outputs stay open. The
gates and the tie net are dont_touch, so that repair neither resizes the
gates nor buffers the tie net. The flops are left free, since a dont_touch
flop stops the clock tree builder, which never reaches them because their
clock pin is on the tie net. The islands are created after the scan chains
are stitched, and the spare flops are not scan flops, so the 16 chains keep
the lengths of release 1.3.

A spare flop used by a fix is clocked from the nearest leaf net of its
domain's tree: the ECO disconnects its CLK from the tie net and connects it
to a leaf buffer's output within the island's reach. The load of one flop's
clock pin moves that leaf's arrival by well under a picosecond. The flop has
no reset, so a fix that needs one gates D with the domain's synchronized
reset, and the flop stays outside the chains, which the ECO must state.

19.3 Decap plan
---------------

The decap cells are the kit's DECAPx1 to DECAPx10 in LVT. Their capacitance
and leakage were simulated from the kit's extracted netlists and transistor
models (scripts/decap_cells.py, spare/decap_cells.csv), as the following
table shows at TT (0.7 V, 25 C). The capacitance is that of a 20 mV supply
step, and the leakage is almost all gate current. The other flavours are
within 1% in capacitance, and LVT leaks less than SLVT and continues the
implant of most neighbours.

=========  ========  ===========  ===========  ============
Cell       Area µm²  Cap fF (TT)  fF/µm² (TT)  Leakage (TT)
=========  ========  ===========  ===========  ============
DECAPx1    0.058     0.566        9.7          2.3 pW
DECAPx2    0.087     1.146        13.1         4.6 pW
DECAPx4    0.146     2.215        15.2         9.2 pW
DECAPx6    0.204     3.285        16.1         13.4 pW
DECAPx10   0.321     5.420        16.9         23.6 pW
=========  ========  ===========  ===========  ============

The sizing rule takes the charge that a region draws in one core cycle,
Q = P × T / V, from sign-off's power report on the workload at TT (the gated
macro clock pins and arrays with the macro power of the limits, the clock
trees and gates, and the logic), and asks for C = Q / ΔV of decoupling, with
a droop budget ΔV of 35 mV (5% of 0.7 V) on top of the 3% static drop. On
release 1.3's power report (143.1 mW) the whole core draws 178 pC a cycle
and the rule asks for 5.1 nF, while decaps in every µm² of the whitespace
would give about 0.14 nF. The block cannot hold the charge of a cycle, which
must come from the chip's grid and package, and its decaps take the fast
part of the current at the clock edges near where it is drawn. So the rule
sets where the capacitance goes rather than how much, and the amount is a
share of the whitespace that leaves room for later placement repairs.

The decaps are placed after the repairs on the global routes and before
detailed routing. The core is cut into bins of 10.8 µm, the pitch of the M6
and M7 straps, and each bin takes a part of 40% of the whitespace in
proportion to the power of its standard cells in the routing session's
power analysis (its clocks, and the default activity elsewhere), up to the
bin's free area. The clock gates carry the macro clock pins that they
drive, so the gated branches, the leaf buffers and the dense logic weigh
most. Each gap of a bin takes the largest decap that fits first. Narrow gaps
and full bins leave the placed share a little below the aim. The decaps are
FIRM, so that the ECO stage's legalization leaves their M1 where the router
found it, and the rest of the whitespace takes plain fillers. A first
layout placed the decaps by the layout tool's insertion in the order of the
static drop, which follows the grid's geometry more than the current: on
sign-off's workload power its tiles that drew the most charge got the
fewest decaps (run r39).

19.4 Checks
-----------

Two project checks read the final DEF. make spare-island-check measures the
worst distance from any logic cell's centre to the centre of the nearest
island that holds every kind, against 25 µm, the distance from each named
register group's centroid to its nearest island, against 10 µm, and the
contents of every island. make spare-decap-report gives the decap count,
area and share of the whitespace, against one third, and checks that fill
closes the rows. Each fails on its bad input (make spare-island-check-bad,
make spare-decap-report-bad), and sign-off plants both as project faults.
The hand-off adds the spare list (mpd_spares.csv) with every spare cell's
name, island, kind, master, place and orientation.
