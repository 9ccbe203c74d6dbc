include = "signoff/mpd_fast.limits.toml"
design = "fast/design.json"

# The timing audit searches from each port bit in turn, which takes about
# 85 minutes on the routed layout, past the default time-out.
patience = 3

# Release 1.2 is the function of release 1.1 at a core period of 869 ps,
# synthesized and laid out afresh in the outline and pins of release 1.0.
[files]
synth = "build/fast/synth/mpd_synth.v"
def = "build/fast/flow/final.def"
gds = "build/fast/flow/final.gds"

# ============================================================================
# Outline and pins of release 1.0
# ============================================================================

# The speed grade takes the place of the 1.05 GHz part on the chip, so the
# die, the pins, their layers and their order stay those of the rebuilt
# release 1.0 layout, which release 1.1 keeps. Everything inside is free.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a speed grade that drops into the place of release 1.1 on the chip"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/mpd_func.sdc"]
vars = { MPD_CORE_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/mpd_shift.sdc"]
vars = { MPD_CORE_PERIOD = "869" }

# ============================================================================
# Ports beyond the specification's functional budgets
# ============================================================================

# In shift mode every data pin belongs to the tester on scan_clk. The pads
# and test routing of the chip take 4 ns of the 10 ns cycle on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every pin, as the integration notes give them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the 16 chains after synthesis"

# ============================================================================
# Crossings
# ============================================================================

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled only by the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["qe_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled only by the two-flop reset synchronizer of qe_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled only by the two-flop reset synchronizer of apb_clk"

# Submission buffer pointers and slot queue numbers
[[crossing]]
scheme = "synchroniser"
from = ["u_sb.u_write.wptr_gray"]
to = ["u_sb.u_read.u_wptr_sync.*"]
reason = "write pointer in Gray code, one step at a time in every case, resets included"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb.u_read.rptr_gray"]
to = ["u_sb.u_write.u_rptr_sync.*"]
reason = "committed read pointer in Gray code, one step at a time in every case, resets included"

[[crossing]]
scheme = "qualified"
from = ["u_sb.u_write.queue_slots"]
reason = "a slot's queue number is written before the write pointer that covers it moves, and is read only behind the synchronized write pointer"

# Pointer clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_sb.u_write.clear_req"]
to = ["u_sb.u_read.u_clear_req_sync.*"]
reason = "pointer clear request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb.u_read.clear_ack"]
to = ["u_sb.u_write.u_clear_ack_sync.*"]
reason = "pointer clear acknowledge, a level held until the request falls"

# APB access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_apb.req"]
to = ["u_ctrl.u_regs.u_req_sync.*"]
reason = "APB access request, a four-phase level held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_apb.req_write", "u_ctrl.u_apb.req_addr", "u_ctrl.u_apb.req_wdata"]
reason = "access direction, address and write data, stable while the request is high and taken only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.ack"]
to = ["u_ctrl.u_apb.u_ack_sync.*"]
reason = "APB access acknowledge, a four-phase level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.ack_rdata", "u_ctrl.u_regs.ack_error"]
reason = "read data and error flag, written in the cycle that raises the acknowledge and kept through a core reset, so stable from the acknowledge's rise until the request falls, and taken only behind the synchronized acknowledge"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.irq_level"]
to = ["u_ctrl.u_apb.u_irq_sync.*"]
reason = "error log not empty and enabled, a level that apb_irq follows a few cycles late"

# Reset notices
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.notice"]
to = ["u_ctrl.u_apb.u_core_notice_sync.*"]
reason = "core reset notice, a level raised by each core reset and held until its echo returns, which ends APB accesses with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_apb.notice_ack"]
to = ["u_ctrl.u_regs.u_notice_ack_sync.*"]
reason = "echo of the core reset notice, a level that follows the synchronized notice and is low during an APB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_qe_rst_sync.rst"]
to = ["u_sb.u_write.u_qe_notice_sync.*"]
reason = "qe reset notice, a level held for the whole reset, which starts the pointer clear"

# ============================================================================
# Structure
# ============================================================================

# The header fields that the block does not use (TC, TD, TH, LN, attributes,
# AT, Tag and the two low bits of DW3) and the Execute Requested bit and two
# reserved bits of the PASID prefix are ignored, as the interface
# specification states. The APB
# slave starts an access in its setup phase and holds pready low until the
# core domain answers, which is always later than the access phase begins, so
# apb_penable carries no information it needs.
[[allow]]
what = "unread_input"
names = [
    "tlp_hdr[96]",
    "tlp_hdr[97]",
    "tlp_hdr[40]",
    "tlp_hdr[41]",
    "tlp_hdr[42]",
    "tlp_hdr[43]",
    "tlp_hdr[44]",
    "tlp_hdr[45]",
    "tlp_hdr[46]",
    "tlp_hdr[47]",
    "tlp_hdr[15]",
    "tlp_hdr[16]",
    "tlp_hdr[17]",
    "tlp_hdr[18]",
    "tlp_hdr[19]",
    "tlp_hdr[20]",
    "tlp_hdr[21]",
    "tlp_hdr[22]",
    "tlp_hdr[23]",
    "tlp_hdr[10]",
    "tlp_hdr[11]",
    "tlp_hdr[12]",
    "tlp_hdr[13]",
    "tlp_pfx[20]",
    "tlp_pfx[22]",
    "tlp_pfx[23]",
    "apb_penable"
]
reason = "ignored TLP header and prefix fields, and apb_penable, which the slave does not need"

# ============================================================================
# Hand-off views
# ============================================================================

# The abstract and the timing models of release 1.2 are committed. make
# fast-handoff writes them from the grade's routed database, and make
# fast-handoff-commit copies them here.
[[rebuilt]]
committed = "handoff/1.2/mpd.lef"
built = "build/fast/handoff/mpd.lef"

[[rebuilt]]
committed = "handoff/1.2/mpd_*.lib"
built = "build/fast/handoff/mpd_*.lib"

# ============================================================================
# Faults
# ============================================================================

# The faults of release 1.0 patch rtl/, and make eco-src then makes the
# patched copy of release 1.1 from it, which the bench runs. Each undoes the
# fix of one high finding of the design review. Only the two flush rules and
# the fault of release 1.1 run by default, and the rest at a release. R8 has
# no entry, because its clock offsets and hold at FF are judged by timing
# and the clock report, which no simulation sees.

# R1 offer register
[[fault]]
patch = "tests/faults/offer_taken_context.patch"
fails = "bench"
build = "make eco-src"
release = true

# R2 unregistered sq_ready
[[fault]]
patch = "tests/faults/sq_ready_registered.patch"
fails = "bench"
build = "make eco-src"
release = true

# R3 page entry read-modify-write
[[fault]]
patch = "tests/faults/page_write_whole_word.patch"
fails = "bench"
build = "make eco-src"
release = true

# R4 slot credit
[[fault]]
patch = "tests/faults/slot_credit_in_flight.patch"
fails = "bench"
build = "make eco-src"
release = true

# R5 write pointer kept through a core reset
[[fault]]
patch = "tests/faults/core_reset_clears_wptr.patch"
fails = "bench"
build = "make eco-src"
release = true

# R6 discard list
[[fault]]
patch = "tests/faults/no_discard_drop.patch"
fails = "bench"
build = "make eco-src"
release = true

# R7 core reset notice on apb_clk
[[fault]]
patch = "tests/faults/eco_no_core_reset_notice.patch"
fails = "bench"
release = true

# R11 tick frozen behind a full buffer
[[fault]]
patch = "tests/faults/tick_not_frozen.patch"
fails = "bench"
build = "make eco-src"
release = true

# R12 table flush token
[[fault]]
patch = "tests/faults/no_table_flush.patch"
fails = "bench"
build = "make eco-src"
release = true

# R13 pointer clear handshake
[[fault]]
patch = "tests/faults/qe_clear_in_reset_only.patch"
fails = "bench"
build = "make eco-src"
release = true

# R14 flush into a free discard entry
[[fault]]
patch = "tests/faults/flush_without_entry.patch"
fails = "bench"
build = "make eco-src"

# R15 portal enable cleared by a core reset
[[fault]]
patch = "tests/faults/portal_kept_on_reset.patch"
fails = "bench"
build = "make eco-src"
release = true

# R16 number of contexts
[[fault]]
patch = "tests/faults/contexts_48.patch"
fails = "bench"
build = "make eco-src"
release = true

# R17 discard tick and overload flush, both taken back
[[fault]]
patch = "tests/faults/no_overload_rule.patch"
fails = "bench"
build = "make eco-src"

# R17 part (a), discard entries on the shared tick with the overload flush kept
[[fault]]
patch = "tests/faults/shared_discard_tick.patch"
fails = "bench"
build = "make eco-src"
release = true

# Release 1.1: the patched copy with the release 1.0 MALFORMED rule back
[[fault]]
patch = "tests/faults/eco_zero_length_malformed.patch"
fails = "bench"
