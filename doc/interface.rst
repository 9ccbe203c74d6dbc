===========================
mpd Interface Specification
===========================

1 Ports
=======

mpd has three functional ports, one per clock domain, and the scan pins. Every
output is driven from a flop, and every input except sq_ready is captured in a
flop. The delays are the external budgets in mode func, counted from the mean
clock arrival at the port registers. The minimum delay of every input and
output is 0.

1.1 West edge
-------------

The TLP ingress port on the west edge has the pins listed in the following
table.

=============  =========  =====  ============  ==========  ================================================
Port           Direction  Width  Clock         Delay       Function
=============  =========  =====  ============  ==========  ================================================
tlp_valid      in         1      core_clk      in 380 ps   a beat is present
tlp_ready      out        1      core_clk      out 430 ps  a beat is accepted at an edge at which it is
                                                           high
tlp_sop        in         1      core_clk      in 380 ps   first beat of a TLP
tlp_eop        in         1      core_clk      in 380 ps   last beat of a TLP
tlp_hdr        in         128    core_clk      in 380 ps   header, DW0 to DW3
tlp_pfx_valid  in         1      core_clk      in 380 ps   a TLP prefix is present
tlp_pfx        in         32     core_clk      in 380 ps   TLP prefix
tlp_data       in         512    core_clk      in 380 ps   payload, DW-aligned
core_clk       in         1      clock                     core clock, 1.05 GHz
core_rst_n     in         1      asynchronous              core reset, active low, asynchronous
=============  =========  =====  ============  ==========  ================================================

1.2 East edge
-------------

The submission port on the east edge has the pins listed in the following
table.

========  =========  =====  ============  ==========  ======================================
Port      Direction  Width  Clock         Delay       Function
========  =========  =====  ============  ==========  ======================================
sq_valid  out        1      qe_clk        out 440 ps  a slot is shown
sq_ready  in         1      qe_clk        in 400 ps   pop the slot shown (not registered)
sq_data   out        512    qe_clk        out 440 ps  line data of the slot
sq_queue  out        12     qe_clk        out 440 ps  global queue of the slot
sq_level  out        8      qe_clk        out 440 ps  slots written and not popped, 0 to 128
qe_clk    in         1      clock                     queue-engine clock, 1.25 GHz
qe_rst_n  in         1      asynchronous              qe reset, active low, asynchronous
========  =========  =====  ============  ==========  ======================================

1.3 South edge
--------------

The APB port and the scan pins on the south edge are listed in the following
table. The scan pins are timed in mode shift only, and in mode func test_mode
and scan_en must be 0.

===========  =========  =====  ============  ============  =========================================
Port         Direction  Width  Clock         Delay         Function
===========  =========  =====  ============  ============  =========================================
apb_psel     in         1      apb_clk       in 2,500 ps   select
apb_penable  in         1      apb_clk       in 2,500 ps   access phase
apb_pwrite   in         1      apb_clk       in 2,500 ps   write
apb_paddr    in         12     apb_clk       in 2,500 ps   byte address
apb_pwdata   in         32     apb_clk       in 2,500 ps   write data
apb_prdata   out        32     apb_clk       out 2,500 ps  read data
apb_pready   out        1      apb_clk       out 2,500 ps  access complete
apb_pslverr  out        1      apb_clk       out 2,500 ps  access failed, valid with apb_pready
apb_irq      out        1      apb_clk       out 2,500 ps  error log holds records and IRQ_EN is set
apb_clk      in         1      clock                       APB clock, 200 MHz
apb_rst_n    in         1      asynchronous                APB reset, active low, asynchronous
scan_clk     in         1      clock                       scan shift clock, 100 MHz
scan_en      in         1      scan_clk                    scan shift enable
test_mode    in         1      static                      selects scan_clk for every register
scan_in      in         16     scan_clk                    chain inputs
scan_out     out        16     scan_clk                    chain outputs
===========  =========  =====  ============  ============  =========================================

2 Ingress beats
===============

2.1 Transfer
------------

A beat is accepted at a rising edge of core_clk at which tlp_valid and tlp_ready
are both high. Each beat carries one TLP with its header on tlp_hdr and its
prefix on tlp_pfx. tlp_ready is a register and may fall while tlp_valid is
high. The controller then holds the beat until it is accepted.

tlp_ready is high only while every beat between the port and the merge stage,
and the beat that may be accepted at the coming edge, would still find a free
context if each of them opened a new one. Under a stream of beats that open
contexts, every one of the NUM_CONTEXTS contexts can be opened. With no beat
in flight, tlp_ready is high only while at least 3 contexts are free, so a
piece that would complete an open doorbell waits at the port while fewer are
free. While at least 7 contexts are free and no table operation runs,
tlp_ready stays high and a beat is accepted every cycle, whether it opens a
context or hits one.

2.2 Header
----------

The header fields that the block uses are listed in the following table. DW0 is
tlp_hdr[31:0], DW1 is tlp_hdr[63:32], DW2 is tlp_hdr[95:64] and DW3 is
tlp_hdr[127:96]. Other header bits are ignored.

==============  ======================  ==================================================
Field           tlp_hdr bits            Use
==============  ======================  ==================================================
Fmt             [31:29]                 3'b010 for a 3-DW header with data, 3'b011 for a
                                        4-DW header with data
Type            [28:24]                 5'b00000 for a memory request
EP              [14]                    poisoned
Length          [9:0]                   payload length in DW, 0 means 1024
First DW BE     [35:32]                 byte enables of payload DW 0
Last DW BE      [39:36]                 byte enables of the last payload DW
Tag             [47:40]                 ignored
Requester ID    [63:48]                 checked against the interface entry
Address[63:32]  [95:64]                 4-DW header, and 0 for a 3-DW header
Address[31:2]   [127:98] (4-DW) or      DW3 is ignored for a 3-DW header
                [95:66] (3-DW)
==============  ======================  ==================================================

A memory write has Fmt 3'b010 or 3'b011 and Type 5'b00000. For a record of any
other TLP, the address is taken as for a 4-DW header when Fmt[0] is 1 and as
for a 3-DW header when it is 0.

2.3 Prefix
----------

A PASID prefix is present when tlp_pfx_valid is 1 and tlp_pfx[31:24] is 8'h91.
Its fields are PASID (tlp_pfx[19:0]), Execute Requested (tlp_pfx[20], ignored)
and Privileged Mode Requested, PMR (tlp_pfx[21]). Any other prefix is ignored,
and the TLP then counts as having no PASID and PMR 0.

2.4 Payload and line address
----------------------------

The payload is DW-aligned from tlp_data[31:0]. Payload DW j is
tlp_data[32j+31:32j], for j from 0 to Length - 1, and byte b of a DW is bits
[8b+7:8b]. With s = address[5:2], payload DW j goes to line DW s + j, which is
line bytes 4(s + j) to 4(s + j) + 3. First DW BE applies to payload DW 0, Last
DW BE to payload DW Length - 1, and every other DW has all 4 bytes enabled. The
enabled bytes form the beat's byte-valid mask over the 64 bytes of the line. A
zero-length write (Length 1 with First DW BE and Last DW BE both 0000b) enables
no byte, and its mask is empty.

The line address is address[63:6]. The page index is address[22:12], the line
within the page is address[11:6], and the line tag is {page index, line}, which
is address[22:6] (17 bits).

3 Checks and drops
==================

Every accepted beat is checked, and a beat that fails is dropped and logged with
the reason code listed in the following table. Where several reasons apply, the
lowest code is logged. Codes 1 to 12 are decided in the lookup, and codes 13 to
16 at the merge stage.

====  ==============  ==================================================================
Code  Name            Drop when
====  ==============  ==================================================================
1     MULTI_BEAT      tlp_sop is 1 and tlp_eop is 0, the first beat of a TLP longer than
                      one beat. Every beat with tlp_sop at 0, inside such a TLP or not,
                      is dropped without a record, and a beat with tlp_sop at 1 always
                      starts a new TLP.
2     NOT_MWR         the TLP is not a memory write
3     MALFORMED       EP is 1, or Length is 0 or above 16, or Length is 1 and Last DW
                      BE is not 0, or Length is above 1 and First DW BE or Last DW BE
                      is 0
4     CROSS_LINE      address[5:2] + Length is above 16
5     PORTAL_OFF      CTRL.PORTAL_EN is 0
6     OUT_OF_WINDOW   address[63:23] differs from {WIN_HI, WIN_LO[31:23]}
7     PAGE_INVALID    the page entry's valid bit is 0
8     PERMISSION      not (perm[0] and (perm[2] if PMR is 1, else perm[1]))
9     IFACE_DISABLED  the interface entry's enable bit is 0
10    RID_MISMATCH    the Requester ID differs from the interface entry's requester ID
11    PASID_MISMATCH  the interface entry requires a PASID, and the TLP has no PASID
                      prefix or its PASID differs from the entry's
12    QUEUE_RANGE     the page entry's queue is not below the interface entry's queue
                      count
13    TIMEOUT         an open context was flushed by the timeout
14    DISCARD         a late piece of a flushed doorbell was dropped by the discard list
15    TABLE_FLUSH     open contexts were dropped because a table entry they depend on
                      was written
16    OVERLOAD        the beat does not enable all 64 bytes, hits no open context, has
                      the line tag of no discard entry, and has the line tag of an
                      overload-list entry or meets the OVERLOAD flag (section 5.3)
====  ==============  ==================================================================

A beat that passes all checks carries the global queue (queue base + page
queue) mod 4096. A PASID that is present but not required is ignored.

A zero-length write (section 2.4) is legal under the PCI Express Base
Specification (Transaction Layer, First/Last DW Byte Enables rules). Release
1.0 logged it as MALFORMED. From release 1.1 it is checked against codes 1 to
12 as every write is, and one that fails is dropped and logged under the lowest
code that applies. One that passes every check is dropped in the lookup without
a record, so codes 13 to 16 never apply to it. It opens, merges into, completes
or flushes no context and restarts no timeout count. It makes, restarts or
clears no discard or overload-list entry and does not set or restart the
OVERLOAD flag. It changes no counter, register field or apb_irq, and writes no
slot. Every other beat is handled as in release 1.0. The admission credit
counts a zero-length write in flight as any other beat, so tlp_ready,
throughput and latency do not change.

4 Tables
========

4.1 Page entry
--------------

The page table holds 2,048 entries of 32 bits, indexed by the page index, in the
format given in the following table.

=======  =========  ========================================================
Bits     Field      Use
=======  =========  ========================================================
[0]      valid      the page is a portal page
[4:1]    perm       perm[0] allows the write, perm[1] allows it with PMR 0,
                    perm[2] allows it with PMR 1, perm[3] is not checked
[13:5]   interface  interface number, 0 to 511
[25:14]  queue      queue number within the interface
[31:26]  reserved   stored and ignored
=======  =========  ========================================================

4.2 Interface entry
-------------------

The interface table holds 512 entries of 64 bits in the format given in the
following table.

=======  ==============  ===================================
Bits     Field           Use
=======  ==============  ===================================
[0]      enable          the interface accepts doorbells
[1]      PASID required  a matching PASID prefix is needed
[21:2]   PASID           PASID of the interface
[37:22]  requester ID    Requester ID of the interface
[49:38]  queue base      first global queue of the interface
[61:50]  queue count     number of queues of the interface
[63:62]  reserved        stored and ignored
=======  ==============  ===================================

4.3 Access
----------

The tables are SRAM, and no reset clears them. Software must write every entry
that it uses, and a testbench must program every entry that a test uses before
using it, because the macros start unknown in gate simulation.

An entry is written by setting TBL_INDEX, then TBL_DATA_LO (and TBL_DATA_HI for
the interface table), and then writing 1 to TBL_CMD. It is read by setting
TBL_INDEX and writing 2 to TBL_CMD, after which TBL_DATA_LO and TBL_DATA_HI
hold the entry. The TBL_CMD write completes when the operation is done. While
it runs, tlp_ready is held low for at least its macro cycles, two for a page
write and one for an interface write or any read.

5 Doorbells
===========

5.1 Reassembly
--------------

Beats that pass the checks are reassembled into 64-byte lines in NUM_CONTEXTS
contexts. A beat hits when an open (valid and incomplete) context holds its line
tag. It then ORs its byte-valid mask into the context, and each byte it carries
replaces any value already held. A beat that misses opens a new context with
its own bytes, its global queue and its interface. The queue of a beat takes no
part in matching. A context is complete when all 64 bytes are valid, and a
complete context no longer matches, so the next beat to that line opens a new
context. A zero-length write never reaches the contexts (section 3).

A doorbell is delivered when its line is complete. Its data is the last value
written to each byte, and its queue is the global queue of the beat that
opened its context.

5.2 Timeout
-----------

A tick occurs every PRESCALE + 1 core cycles. Each open context counts ticks
from its opening and from each hit, and is expired when its count reaches
LIMIT. LIMIT 0 disables the timeout, and a doorbell that is never completed
then holds its context until a table write drops it. The tick does not advance
while an eligible complete context waits for a submission slot. Complete
contexts never expire. A TIMEOUT write restarts neither the tick nor the
discard tick of section 5.3, so the next of each comes within the new
PRESCALE + 1 of the cycles it counts, and open contexts keep their counts
against the new LIMIT.

An expired context is flushed when one of the 4 discard-list entries is free,
or when every entry is in use and tlp_ready is held low because too few
contexts are free (section 2.1). At most one context is flushed per cycle, the
lowest-numbered expired context first. A flush also waits in a cycle in which
a beat is dropped as DISCARD or OVERLOAD or a table write reaches the merge
stage. The other expired contexts stay open and can still match. A hit in the
cycle of expiry wins, and the count restarts. A flushed doorbell is logged as
TIMEOUT and never delivered, and the younger doorbells of its queue then
leave.

From the ports, a context whose pieces are accepted less than
(LIMIT - 1) × (PRESCALE + 1) core cycles apart never expires, and one that
receives no piece for LIMIT × (PRESCALE + 1) cycles is expired, counting only
cycles in which the tick runs. At the reset values these are 14,336 and 15,360
core cycles, or 13.6 µs and 14.6 µs.

A context expires at the edge that ends the tick bringing its count to LIMIT,
and is flushed at the earliest in the next cycle. If the flush does not wait, a
piece accepted LIMIT × (PRESCALE + 1) + 2 or more cycles in which the tick runs
after the last one finds the context flushed.

5.3 Discard and overload lists
------------------------------

A flush that finds a free discard entry moves the line tag and the missing
bytes of the doorbell to it. A later beat with that line tag whose enabled
bytes all lie in the missing bytes is dropped and logged as DISCARD, and its
bytes are removed from the entry. The entry clears when no missing byte is
left. A beat with that line tag that enables a byte outside the missing bytes
left in the entry clears the entry and is handled as usual.

Entries age on a discard tick, which occurs once in every PRESCALE + 1 core
cycles in which tlp_ready is high. An entry also clears between one and two
discard tick periods after it was made. Cycles in which tlp_ready is low do
not count. A second piece that follows the first within PRESCALE + 1 such
cycles (mpd Specification, section 6.6) therefore finds the entry of its
doorbell, however long the port holds it.

A flush that finds no free discard entry lists the line tag of the doorbell in
the overload list, which holds up to 8 line tags, and OVERLOAD.LISTED gives
their number. A line is listed at most once, and a flush of a listed line
restarts its entry. A beat that does not enable all 64 bytes, hits no open
context, has the line tag of no discard entry and has a listed line tag is
dropped, logged as OVERLOAD and counted in OVERLOAD.DROPS. The drop restarts
the entry, and any other beat to the line leaves it as it is. A listed line
clears at the second discard tick after the flush that listed it or after its
last restart. A beat that reaches the merge stage in the cycle after the flush
already sees the line, and OVERLOAD.LISTED counts it two core cycles after the
flush.

A flush that finds the overload list full as well, for a line not yet listed,
sets the OVERLOAD flag one cycle after the flush, and OVERLOAD.ACTIVE shows
the flag. While it is set, every beat that does not enable all 64 bytes, hits
no open context and has the line tag of no discard entry is dropped as
OVERLOAD, listed or not, and each such drop restarts the flag. The flag
clears at the second discard tick after its last restart.

A beat that enables all 64 bytes, a beat that hits an open context and a beat
with the line tag of a discard entry are never dropped as OVERLOAD. A good
split doorbell is dropped as OVERLOAD only after an expired context was
flushed while every discard entry was in use and tlp_ready was held low for
lack of contexts, and then only if it goes to a listed line or meets the
OVERLOAD flag.

Unlike the discard tick, the timeout counts the cycles in which tlp_ready is
held low for lack of contexts, so a doorbell whose later pieces wait at the
port can be flushed as TIMEOUT. With LIMIT 0 a port held in this way stays
held until a table write drops the open contexts (section 5.4). Delivery of
every good split doorbell is therefore assured only while at most
NUM_CONTEXTS - 3 doorbells are in progress at once (section 2.1), each counted
from its first piece until it leaves, and LIMIT is 0 or at least 2.

A zero-length write that passes the checks is dropped before it reaches either
list (section 3). Its empty mask lies inside any missing bytes, but it is never
dropped as DISCARD or OVERLOAD and leaves every entry and the flag as they
were.

5.4 Table writes
----------------

A table write is ordered with the beats. Beats accepted before it are checked
against the old entry, and beats accepted after it against the new one. When
the write reaches the merge stage, every open context whose page (page-table
write) or interface (interface-table write) equals the written index is
dropped, every discard entry and overload-list entry of that page or interface
is cleared, and one TABLE_FLUSH record is logged if any context was dropped. No
list entry is made, the OVERLOAD flag does not change, and complete contexts
leave normally. Pieces that arrive after the write are checked against the new
entry and, if they pass, open a new context, so software must stop the
doorbells of a page or interface before it rewrites the entry.

6 Submission port
=================

The submission port is a show-ahead FIFO of 128 slots. While sq_valid is high,
sq_data and sq_queue show the oldest slot not yet popped. Byte k of the line is
sq_data[8k+7:8k]. A slot is popped at a rising edge of qe_clk at which sq_valid
and sq_ready are both high. sq_data and sq_queue are stable while sq_valid is
high and the slot is not popped, and sq_valid stays high until the pop, except
through a qe reset or a pointer clear. One slot can be popped on every qe_clk
cycle.

sq_level is the number of slots written and not popped, as seen on qe_clk, from
0 to 128. The write pointer reaches it through a synchronizer, so it lags the
slot writes by 2 to 3 qe_clk cycles.

Doorbells of one global queue are delivered in the order in which the beats
that opened their contexts were accepted. Across queues the order is free, and
the block gives the oldest eligible doorbell first. Doorbells dropped by a
timeout, a table write or a reset are never delivered.

7 Registers
===========

7.1 Register map
----------------

The APB registers are listed in the following table. Addresses are byte
addresses, and data is 32 bits wide. Every register is held in the core domain.
The reset values are those after a core reset.

=======  ===========  ======  ===========  =================================
Address  Name         Access  Reset        Content
=======  ===========  ======  ===========  =================================
0x000    ID           RO      0x4D50_4401  block identifier
0x004    CTRL         RW      0x0000_0000  portal and interrupt enables
0x008    STATUS       RO      live         contexts, slots and pointer clear
0x010    WIN_LO       RW      0x0000_0000  portal window base, bits 31:23
0x014    WIN_HI       RW      0x0000_0000  portal window base, bits 63:32
0x018    TIMEOUT      RW      0x000F_03FF  tick prescaler and expiry limit
0x020    TBL_INDEX    RW      0x0000_0000  table and entry index
0x024    TBL_DATA_LO  RW      0x0000_0000  entry bits 31:0
0x028    TBL_DATA_HI  RW      0x0000_0000  entry bits 63:32
0x02C    TBL_CMD      WO      reads 0      table command
0x030    ERR_STATUS   RW      0x0000_0000  records held and overflow count
0x034    ERR_INFO0    RO      0x0000_0000  head record, reason and line
0x038    ERR_INFO1    RO      0x0000_0000  head record, requester and queue
0x03C    ERR_INFO2    RO      0x0000_0000  head record, PASID
0x040    ERR_POP      WO      reads 0      removes the head record
0x044    OVERLOAD     RW      0x0000_0000  overload drops, flag and lines
=======  ===========  ======  ===========  =================================

A read of any other address, including one not aligned to 4 bytes, returns 0
with apb_pslverr, and a write to it is ignored with apb_pslverr. A write to a
read-only register or field is ignored without an error. A write-only register
reads 0. Bits not listed in section 7.2 read 0 and ignore writes.

7.2 Fields
----------

The register fields are given in the following table.

===========  =======  =============  ======  ======  ================================================
Register     Bits     Field          Access  Reset   Meaning
===========  =======  =============  ======  ======  ================================================
CTRL         [0]      PORTAL_EN      RW      0       accept doorbells, and when 0 drop every write as
                                                     PORTAL_OFF
CTRL         [1]      IRQ_EN         RW      0       drive apb_irq while the error log holds records
STATUS       [6:0]    CONTEXTS       RO      0       valid contexts, open or complete
STATUS       [15:8]   SLOTS          RO      live    slots written and not popped, as seen on
                                                     core_clk, 0 to 128
STATUS       [16]     PTR_CLEAR      RO      live    pointer clear in progress
WIN_LO       [31:23]  BASE_LO        RW      0       window base address bits 31:23
WIN_HI       [31:0]   BASE_HI        RW      0       window base address bits 63:32
TIMEOUT      [15:0]   PRESCALE       RW      0x03FF  a tick every PRESCALE + 1 core cycles
TIMEOUT      [19:16]  LIMIT          RW      0xF     ticks from the last piece to expiry, 0 for never
TBL_INDEX    [11]     TABLE          RW      0       0 for the page table, 1 for the interface table
TBL_INDEX    [10:0]   INDEX          RW      0       page 0 to 2047, or interface 0 to 511 in bits
                                                     8:0 with bits 10:9 ignored
TBL_DATA_LO  [31:0]   DATA_LO        RW      0       entry bits 31:0
TBL_DATA_HI  [31:0]   DATA_HI        RW      0       entry bits 63:32 of an interface entry, 0 after
                                                     a page read
TBL_CMD      [31:0]   CMD            WO              1 writes the entry from TBL_DATA_LO and
                                                     TBL_DATA_HI, 2 reads it into them, any other
                                                     value has no effect
ERR_STATUS   [4:0]    HELD           RO      0       records held, 0 to 16
ERR_STATUS   [15:8]   OVERFLOW       RO      0       records lost to a full log, saturating at 255
ERR_STATUS   [31]     CLEAR          WO              writing 1 clears OVERFLOW
ERR_INFO0    [4:0]    REASON         RO      0       reason code of section 3
ERR_INFO0    [21:5]   LINE           RO      0       line tag
ERR_INFO1    [15:0]   REQUESTER      RO      0       Requester ID
ERR_INFO1    [27:16]  QUEUE          RO      0       global queue
ERR_INFO1    [31]     IFACE_FLUSH    RO      0       1 for a flush by an interface-table write
ERR_INFO2    [19:0]   PASID          RO      0       PASID
ERR_INFO2    [20]     PASID_PRESENT  RO      0       the TLP had a PASID prefix
ERR_POP      [31:0]   POP            WO              any write removes the head record, and has no
                                                     effect on an empty log
OVERLOAD     [15:0]   DROPS          RO      0       beats dropped as OVERLOAD, saturating at 65535
OVERLOAD     [16]     ACTIVE         RO      0       the OVERLOAD flag of section 5.3
OVERLOAD     [20:17]  LISTED         RO      0       lines in the overload list, 0 to 8
OVERLOAD     [31]     CLEAR          WO              writing 1 clears DROPS
===========  =======  =============  ======  ======  ================================================

8 Error log
===========

The error log is a FIFO of 16 records, read through ERR_INFO0 to ERR_INFO2 and
removed with ERR_POP. Up to two records enter per cycle, the lookup's first and
then the reassembly's. A record that finds the log full is lost and counted in
OVERFLOW, and a clear of OVERFLOW in the cycle of a loss leaves it at 0.
OVERLOAD.DROPS counts a drop in the cycle in which its record reaches the log,
whether or not the log has room, and a clear in that cycle leaves it at 0.
ERR_INFO0 to ERR_INFO2 read 0 while the log is empty. The contents of a record
depend on its reason, as given in the following table.

====================  ======================  ====================  ========================  ==========================
Field                 Codes 1 to 12           TIMEOUT               DISCARD, OVERLOAD         TABLE_FLUSH
====================  ======================  ====================  ========================  ==========================
LINE                  address[22:6]           line tag of the       line tag of the beat      {page, 6'b0} or {2'b0,
                                              context                                         interface, 6'b0}
REQUESTER             Requester ID of the     0                     Requester ID of the beat  0
                      TLP
QUEUE                 0                       global queue of the   global queue of the beat  0
                                              context
IFACE_FLUSH           0                       0                     0                         1 for an interface-table
                                                                                              write
PASID, PASID_PRESENT  from the prefix         0, 0                  from the prefix           0, 0
====================  ======================  ====================  ========================  ==========================

apb_irq is high while IRQ_EN is 1 and the log holds records. The condition is
passed through a synchronizer into apb_clk, so apb_irq follows the log within
4 apb_clk cycles and may stay high for as long after the last pop.

9 APB
=====

The APB port follows APB3 with apb_pready and apb_pslverr. An access starts with
a setup cycle (apb_psel high, apb_penable low) and completes at the first edge
of its access phase at which apb_pready is high. apb_prdata and apb_pslverr are
valid at that edge. Every access is passed to the core domain through a
four-phase handshake, so every access has wait states. A register access takes
about 3 core_clk cycles and 3 apb_clk cycles, and a TBL_CMD write also waits for
its table operation. The number of wait states is not fixed.

apb_pready rises only for an access whose access phase the APB side's port
registers hold. A master that leaves the access phase early, as under
apb_rst_n, can therefore see it high at the first two edges after it leaves,
and at no later edge. It is low while the APB domain is in reset.

The core domain raises a reset notice at each core reset and holds it until
the APB side has answered it, so the APB side sees a core reset of any legal
length. An APB access that meets a core reset ends as given in the following
table, in which times are counted from the edges of core_rst_n to the start of
the access's setup cycle or to its completing edge, in cycles of the clock
that the APB side runs on (scan_clk in capture mode). The bounds cover the
synchronizers in both directions.

===============================================  ===================================================
Core reset                                       Outcome of the access
===============================================  ===================================================
core_rst_n low at a core_clk edge between the    apb_pslverr and read data 0. The access may or may
setup cycle and 6 apb_clk cycles before the      not have taken effect.
completing edge
core_rst_n falls fewer than 6 apb_clk cycles     as in the row above, or a normal completion with
before the completing edge                       the effect and read data of an access completed
                                                 before the reset
core_rst_n rises fewer than 10 apb_clk cycles    apb_pslverr, read data 0 and no effect, or a normal
before the setup cycle starts                    completion
core_rst_n rises 10 or more apb_clk cycles       normal completion
before the setup cycle starts, with apb_rst_n
high in those cycles and no core reset since
===============================================  ===================================================

An APB reset that holds apb_rst_n low in the 10 cycles after a core reset
delays the answer to the notice, and the 10 cycles are then counted from the
rise of apb_rst_n. The core domain never carries out after its reset a
request raised before or during it. A cut TBL_CMD write leaves the entry that it names with its old or
its new value and changes no other entry. Registers are cleared by the core
reset in any case, so a table write cut in this way must be written again,
from TBL_INDEX on.

10 Latency and throughput
=========================

10.1 Latency
------------

The latency of a doorbell is counted from the core_clk edge that accepts the
beat completing it (edge 0) to the edge that writes its slot (edge 8), without
contention. The limit is 10 core cycles. The slot write is not seen at a port,
so the testbench measures port to port, from the accepting edge to the qe_clk
edge at which sq_valid first shows the doorbell, with the buffer empty, sq_ready
high and no other traffic. It asserts that this time is at most
10 × 952 + 5 × 800 = 13,520 ps. The 5 qe_clk cycles cover the two synchronizer
stages of the write pointer, the pointer register, the slot read and the output
register. The two spare core cycles cover the phase between the clocks, which
is below one qe_clk period.

10.2 Throughput
---------------

The throughput figure is the number of beats accepted per 1000 core cycles over
a window of at least 10,000 core cycles in which tlp_valid is held high and
sq_ready is high. The testbench prints it as FIGURE beats_per_kcycle N in its
sustained workload run, and the goal is at least 1000. The workload sends
whole and split doorbells with no table operation running, and the same run
gives the activity for power. A second run (open_rate) holds NUM_CONTEXTS - 7
doorbells open, and also the 48 that the requirements name, and asserts that
beats which each hit a different open context are accepted one per cycle.

11 Resets
=========

11.1 Reset of one domain
------------------------

Each reset must be held low for at least 4 cycles of its clock with the clock
running. The pins are synchronized in their own domains, so a reset takes
effect two or three clock edges after its pin falls. Until then the port
behind it still works: a beat accepted by tlp_ready in those edges is lost with
the pipeline, and a slot popped in them is committed and not shown again. A
reset of one domain alone has the effects given in the following table, and
the first access after it ends is handled as shown.

================  ======================================  ======================================  ========================================
Reset             During reset                            After it ends                           First access
================  ======================================  ======================================  ========================================
core_rst_n alone  tlp_ready low (and for one cycle        Pipeline, contexts, discard and         A beat accepted at the first edge with
                  after). APB accesses end with           overload lists, OVERLOAD flag and       tlp_ready high is handled normally under
                  apb_pslverr.                            count, error log and configuration      the cleared configuration. An APB access
                                                          registers are cleared, and the tables   whose setup cycle starts 10 or more
                                                          keep their contents. Slots already      apb_clk cycles after the reset ends
                                                          written are delivered. Every write is   completes normally. One that starts
                                                          dropped as PORTAL_OFF until PORTAL_EN   earlier may end with apb_pslverr and
                                                          is set.                                 no effect (section 9).
qe_rst_n alone    sq_valid low, and no pop.               The output stage is cleared and the     A pop at the first qe_clk edge at which
                                                          committed read pointer kept, so         sq_valid is high completes normally.
                                                          delivery restarts at the oldest slot
                                                          not popped. A slot shown and not
                                                          popped before the reset is shown
                                                          again. sq_level reads 0 during the
                                                          reset and is valid again a few qe_clk
                                                          cycles after it ends.
apb_rst_n alone   apb_pready low from the third edge      The APB side and its half of the        An access whose setup cycle is the first
                  after the master leaves the access      handshake are idle. An access cut by    apb_clk cycle after the reset ends
                  phase (section 9). Doorbell traffic     the reset may or may not have taken     completes normally, with added wait
                  goes on.                                effect.                                 states while the core side finishes the
                                                                                                  cut access.
================  ======================================  ======================================  ========================================

11.2 Power-on and pointer clear
-------------------------------

At power-on all three resets are asserted together, each for at least 4 cycles
of its clock with all clocks running. The submission pointers are then cleared
by the pointer clear, and tlp_ready, sq_valid and apb_pready stay low until
their domains leave reset.

The pointer clear runs when the core domain sees the qe reset while it is in
reset itself, as at power-on or when the two resets overlap. While it runs,
STATUS.PTR_CLEAR is 1, no slot is written and sq_valid is low, and beats that
are accepted wait in their contexts. The qe side answers the pointer clear in
reset too, so PTR_CLEAR falls whether or not qe_rst_n is still low. Slots not
delivered when it starts are lost. No slot is ever delivered twice. Resets
that overlap briefly may or may not start the clear, and in either case the
two pointers stay consistent.

12 Requests that meet
=====================

Where requests meet on one address or resource, the outcome is as given in the
following table, or the order is stated to be free.

=================================================  ======================================================================
Requests                                           Outcome
=================================================  ======================================================================
Beats to one line                                  The pieces merge into the line's one open context in the order
                                                   accepted, and a byte carried twice keeps the later value. Back-to-back
                                                   beats to one line merge.
Beat to a line whose context is complete           The beat opens a new context. Both doorbells are delivered, in order
                                                   when they share a queue.
Whole doorbell to a line with an open context      It completes the open context with all its own bytes. One line is
                                                   delivered, in the queue of the context.
Hit and expiry of one context in one cycle         The hit wins, the count restarts, and no flush happens.
Flush and a beat to the same context in one cycle  The beat sees the context open and hits it, so the hit wins and no
                                                   flush happens. A beat to the line after a flush is checked against the
                                                   discard list.
Expired contexts and a full discard list           Each expired context waits for a free entry, stays open and can still
                                                   complete. While tlp_ready is held low for lack of contexts, the lowest
                                                   is flushed without an entry. Its line enters the overload list, or the
                                                   flush sets the OVERLOAD flag when that list is full and the line is
                                                   not listed.
Allocation and free in one cycle                   The freed context's column is cleared in both matrices, including its
                                                   bit in the new context's row.
Doorbells of one queue                             They are delivered in the order in which the beats that opened their
                                                   contexts were accepted. An older open doorbell holds back the younger
                                                   complete ones of its queue until it completes or is dropped.
Doorbells of different queues                      The order is free. The block gives the oldest eligible first.
Discard entry and a beat                           A beat inside the missing bytes is dropped as DISCARD. A beat that
                                                   enables a held byte clears the entry and is handled as usual. A beat
                                                   at the merge stage in the cycle of the discard tick that ages the
                                                   entry out still sees the entry.
Overload-list entry and a beat                     A beat to the listed line that does not enable all 64 bytes, hits no
                                                   open context and matches no discard entry is dropped as OVERLOAD and
                                                   restarts the entry. A drop in the cycle of the discard tick that would
                                                   age the entry out restarts it instead. A beat in the cycle after the
                                                   overload flush already sees the line.
Zero-length write and beats to its line            A zero-length write that passes the checks touches neither the open
                                                   context of its line nor a discard or overload-list entry, wherever it
                                                   falls (between the pieces of a split doorbell, beside a whole line or
                                                   inside the missing bytes of a flushed doorbell). The other beats are
                                                   handled as if it were absent, except that the admission credit counts
                                                   it in flight as every beat. One that fails a check is logged
                                                   (section 3).
Table write and beats to its entry                 Beats accepted before the write are checked against the old entry, and
                                                   the open contexts, discard entries and overload-list entries of the
                                                   page or interface are then dropped. Beats accepted after it are
                                                   checked against the new entry. The write takes effect while tlp_ready
                                                   is low during the APB access, so a beat accepted during the access may
                                                   fall on either side.
Table read and beats                               The order is free. The read returns the entry held when the macro is
                                                   read, and traffic is affected only while tlp_ready is held low for it.
Register write and beats                           For CTRL, WIN_LO, WIN_HI and TIMEOUT, beats accepted before the APB
                                                   access starts see the old value, and beats accepted after apb_pready
                                                   rises see the new value. Beats accepted in between may see either.
Register read and traffic                          STATUS and the error log are sampled at one moment inside the access,
                                                   which is free.
Error-log pop and a new record                     Records keep their order. When the log is full, a pop makes room
                                                   before the records of its own cycle enter. That cycle is not visible
                                                   at the ports, so a testbench accepts a record kept or counted in
                                                   OVERFLOW.
Two records in one cycle                           The lookup's record enters before the reassembly's.
One slot                                           A slot is written once per pass of the write pointer and popped once.
                                                   While the buffer is full, ordering waits and complete contexts stay in
                                                   place.
Core reset alone and traffic                       Beats in the pipeline and all contexts are lost, and slots already
                                                   written are delivered. The first beat accepted after it, at the first
                                                   edge with tlp_ready high, is handled normally and so dropped as
                                                   PORTAL_OFF (or for a lower code) until PORTAL_EN is set again.
Core reset and an APB access                       The access ends as section 9 gives. A request raised before or during
                                                   the reset is never carried out after it, and no table entry changes
                                                   but the one named by a completed or cut TBL_CMD write.
qe reset alone and traffic                         Nothing is lost. Delivery restarts at the oldest slot not popped, and
                                                   a slot shown but not popped is shown again. A pop at the first edge
                                                   with sq_valid high completes normally.
APB reset alone and traffic                        Traffic is not affected. An access cut by the reset may or may not
                                                   have taken effect, and apb_pready stays low from the third edge after
                                                   the master leaves its access phase (section 9). An access that starts
                                                   in the first apb_clk cycle after the reset completes normally.
Core and qe resets that overlap                    The pointer clear runs, or both pointers are kept. Slots may be lost,
                                                   and none is delivered twice.
=================================================  ======================================================================

13 Release 1.2
==============

Release 1.2 is the 1.15 GHz speed grade of release 1.1. Its ports, pins,
function and register map are those of release 1.1. Only core_clk runs
faster, at 869 ps, and the figures above that are counted in core cycles
keep their counts, as the following table gives them at both periods.

==========================================  ================  ================
Figure                                      Release 1.1       Release 1.2
==========================================  ================  ================
core_clk                                    1.05 GHz, 952 ps  1.15 GHz, 869 ps
Latency bound, port to port (section 10.1)  13,520 ps         12,690 ps
Timeout at reset values (section 5.2),      13.6 µs           12.5 µs
never expired
Timeout at reset values, always expired     14.6 µs           13.3 µs
==========================================  ================  ================

The latency bound of release 1.2 is 10 × 869 + 5 × 800 = 12,690 ps. The
testbench takes the core period from its run and asserts the bound at that
period.
