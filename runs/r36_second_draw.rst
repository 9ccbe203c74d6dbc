=========================================
r36 Second draw of mutants, seed 2
=========================================

The bench was answered on sign-off's default draw, so a second draw measured
it again: ``signoff run CONFIG --only mutants --seed 2`` on release 1.1
(``signoff/mpd_eco.toml``) and release 1.3 (``signoff/mpd_lp.toml``), first
with the bench of 6873768 and then with the bench of 422a9b4. The RTL is the
same in both. The caught counts are given in the following table, against the
bars of 26 of 30 over all modules and 14 of 20 in control logic.

==================================  ==============  ==============  ==============
Draw                                Bench           All (bar 26)    Control (14)
==================================  ==============  ==============  ==============
default, release 1.1                6873768         29 of 30        19 of 20
default, release 1.1                422a9b4         29 of 30        19 of 20
default, release 1.3 (r33)          72e1427         27 of 30        19 of 20
default, release 1.3                422a9b4         28 of 30        19 of 20
seed 2, release 1.1                 6873768         26 of 30        20 of 20
seed 2, release 1.1                 422a9b4         29 of 30        20 of 20
seed 2, release 1.3                 6873768         25 of 30, FAIL  20 of 20
seed 2, release 1.3                 422a9b4         28 of 30        20 of 20
==================================  ==============  ==============  ==============

In the default draw of release 1.1 with the new bench, survivor 106 was set
aside in one run of the check alone and kept in the sign-off run r37, whose
count the table gives.

With the old bench the second draw on release 1.3 fell below the bar. Its
survivors and their answers are given in the following table. The numbers
are those of release 1.3's draw; release 1.1's draw numbers the same mutants
2, 16, 19 and 29.

========  ===================================================  ============================
Survivor  Change                                               Answer
========  ===================================================  ============================
2         ``overload_aged`` held at 1 (reset value stuck)      overload_flag
30        the OVERLOAD flag's hold value forced to 0           overload_flag
19        write enable of SB macro 0 held at 1                 full_buffer_reset (1.1);
                                                               unreachable on 1.3
15        bit 109 of the lane rotation inverted for a shift    unreachable
          of 4 to 7 or 12 to 15 DWs
20        scan clock inverted at the core_clk test clock mux   test_mode (r35)
========  ===================================================  ============================

No bench run set the OVERLOAD flag on purpose, and the model only takes it
as possible, so survivors 2 and 30 went unseen. With survivor 2 the flag
clears at the first discard tick after a set or restart instead of the
second; with survivor 30 it stays high for one cycle. The step overload_flag
sets the flag right after a reset and checks ACTIVE at the ticks around its
clear::

  survivor 2:  OVERLOAD.ACTIVE 0 with 8 lines listed after it was set
               restart by a drop: OVERLOAD.ACTIVE 0 127 un-held cycles before
               the second discard tick after the last restart
  survivor 30: OVERLOAD.ACTIVE 0 LISTED 8 DROPS 0 after nine overload
               flushes, expected 1, 8 and 0

Survivor 19 rewrites the slot at the write address in every cycle. With the
buffer full that slot is the head, which the output stage already holds, so
only a qe reset alone, which makes the stage read the head again, shows it.
The resets run did that with 20 slots. full_buffer_reset fills all 128 and
fails the mutant on release 1.1::

  MODEL MISMATCH ... delivered wrong data for doorbell 0 tag 0eb00: byte 0
  expected 4b got cc

On release 1.3 the macro's write clock passes a gate that only the real
``slot_wr`` opens, and the mutant sits on the macro's enable pin behind it,
so the macro sees no edge in the cycles it changes. Only ``scan_en`` at 1
opens the gate otherwise, and the interface specification holds it at 0 in
mode func (section 1.3). It stays a survivor.

Survivor 15 flips bit 109 of the middle stage of the lane rotation when
shift bit 2 is set, that is for a start DW s of 4 to 7 or 12 to 15. The bit
lands in line DW 3 or DW 11, which for these s is payload DW 12 to 15. A
beat may not cross its line (s + Length is at most 16), so its Length is at
most 12 and payload DWs 12 to 15 do not exist, and the reassembly RAM writes
enabled bytes only. A loop over every s and Length with the rotation modelled
bit by bit found no legal beat that covers the bit. It stays a survivor.

The remaining survivors of the new bench on the second draw are 16 on
release 1.1 and 15 and 19 on release 1.3, all of them unreachable as above.
