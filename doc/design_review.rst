==========================================
DSIRX Design Review
==========================================

1 Result
========

The architecture plan was reviewed twice, independently of its design and
from the requirements and the plan alone. Each finding was worked through as
a concrete case and checked against the plan and the PDK's files. The plan
was changed as each fix states, and no requirement was eased. The
specification adds the faults found while it was written.

None of the covering tests and runs has been run yet, so every entry is
marked planned. The testbench runs are named ``workload``, ``partial``,
``idle``, ``bist``, ``reset_core``, ``reset_porta``, ``reset_portb``,
``errors``, ``ulps``, ``porch``, ``collide`` and ``silent`` (a port silent
in mid-frame).

2 First Review
==============

The first review covered ordinary operation, limits with errors and mode
changes, and budgets. Its findings are listed in the following table.

+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by             | Status  |
+======+============================================+==========+============================================+========================+=========+
| A1   | A packet commit moves the CDC FIFO write   | serious  | The write side holds a binary committed    | crossings check,       | planned |
|      | pointer by up to 242 entries at one        |          | pointer steady and signals it by a toggle  | workload run           |         |
|      | word-clock edge. Sent in Gray code,        |          | through a synchronizer. Every crossing bus |                        |         |
|      | several bits change at once and the core   |          | changes by one bit per source clock or     |                        |         |
|      | can take a pointer beyond the committed    |          | crosses by handshake.                      |                        |         |
|      | data.                                      |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A2   | Port A two lines ahead with a one-line     | serious  | A VSS realigns only its own port. Frames   | Murphi release models, | planned |
|      | vertical front porch. A's VSS resets the   |          | are released one at a time, and the PPS    | porch run              |         |
|      | common line count while B's line 1079 is   |          | switch and power-mode changes move to the  |                        |         |
|      | in flight, so it is stored as line 0 of    |          | release-side frame boundary.               |                        |         |
|      | the next frame and a slot in banks 0 and 1 |          |                                            |                        |         |
|      | is never freed.                            |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A3   | Port B enters ULPS after line 500 in full  | serious  | Loss and VSS records use two reserved FIFO | Murphi release models, | planned |
|      | load. The release waits for banks 2 and 3, |          | entries. Lines still missing when both     | ulps run               |         |
|      | banks 0 and 1 fill, FIFO A drops           |          | ports have begun the next frame are        |                        |         |
|      | everything including the next VSS, and the |          | released lost, and a port entering ULPS    |                        |         |
|      | decoders wait for a core reset.            |          | has its remaining lines marked lost at the |                        |         |
|      |                                            |          | other port's pace.                         |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A4   | A generic short write with a double-bit    | serious  | The line count advances only at an HSS or  | errors run             | planned |
|      | header error in blanking advances port A's |          | at a second pixel packet without an HSS    |                        |         |
|      | line count, so slices 0 and 1 show the     |          | between. Losses are merged in one          |                        |         |
|      | line above slices 2 and 3 for the rest of  |          | pending-loss register that is written as   |                        |         |
|      | the frame. Two drops in a row with a full  |          | one record.                                |                        |         |
|      | FIFO lose the second loss record.          |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A5   | ``ppia_rst_n`` pulsed between lines 400    | serious  | The router keeps each port's expected      | reset_porta and        | planned |
|      | and 401. Port A restarts its count at 0    |          | line, discards the port's records until    | reset_portb runs       |         |
|      | and the uncommitted line 401 vanishes      |          | its next VSS and marks its lines lost      |                        |         |
|      | without a marker, so the release stalls.   |          | meanwhile.                                 |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A6   | Core reset with both FIFO A pointers at    | serious  | Each CDC FIFO is one reset domain. Either  | reset_core run,        | planned |
|      | 137. The read pointer clears and the write |          | reset clears both pointers and their       | crossings check        |         |
|      | pointer does not, so the router parses 137 |          | synchronizers, a handshake holds both      |                        |         |
|      | stale entries and writes random            |          | sides, and writing resumes at the port's   |                        |         |
|      | configuration.                             |          | next VSS.                                  |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A7   | ``bist_start`` during full load. The       | serious  | BIST quiesces the datapath and stops the A | bist run, also on the  | planned |
|      | router takes March C- data as records,     |          | clock with ``MEN`` low by request and      | final netlist          |         |
|      | live line tables are overwritten, and      |          | acknowledge before ``BIST_EN`` switches.   |                        |         |
|      | ``BIST_EN`` switches each two-port macro's |          | Leaving BIST clears the FIFOs and line     |                        |         |
|      | A clock between two running clocks, which  |          | tables, and reception resumes at each VSS. |                        |         |
|      | its Liberty does not time.                 |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A8   | The ``pps_`` pins at the east end of the   | serious  | The PPS pins move to the south edge of the | floorplan rule script  | planned |
|      | south edge lie under bank 3, which reaches |          | west column, at the west end of the        |                        |         |
|      | the east edge, so the top cannot reach     |          | decoder group. A 20 um strip is kept east  |                        |         |
|      | them.                                      |          | of bank 3.                                 |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A9   | At-speed BIST of all twelve SRAMs draws    | serious  | BIST runs in two passes. The IR script     | own IR script, bist    | planned |
|      | about 2.8 times a bank's full-load SRAM    |          | also runs the bist activity against the    | case                   |         |
|      | power, beyond the 1.25 times at which IR   |          | same 24 mV.                                |                        |         |
|      | drop is signed off.                        |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A10  | With the CDC SRAMs in one row from the     | minor    | FIFO A's SRAMs sit west of the middle and  | clock tree report at   | planned |
|      | west edge, ``core_clk`` entering just east |          | FIFO B's east of it. ``core_clk`` enters   | the top                |         |
|      | of them is 880 um east of the middle and   |          | in the gap between them.                   |                        |         |
|      | adds about 0.9 mm to the longest top clock |          |                                            |                        |         |
|      | branch.                                    |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| A11  | SRAM input hold reaches 1.05 ns at the     | minor    | Each SRAM clock pin is taken from an early | hold slack at both     | planned |
|      | slow corner, so on the register tree every |          | tap about 0.7 ns ahead of the registers    | corners, cell count    |         |
|      | data, mask and address pin needs a delay   |          | that drive it. The negative input setup    | after CTS              |         |
|      | cell, up to 544 in a bank.                 |          | gives that time.                           |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+

3 Second Review
===============

The second review was made after the first fixes and worked through port
silence, low power, resets and BIST. Its findings are listed in the
following table.

+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by             | Status  |
+======+============================================+==========+============================================+========================+=========+
| B1   | Port B falls silent in mid-frame without   | serious  | A port's own VSS, or a jump in its line    | silent run, Murphi     | planned |
|      | ULPS. Banks 0 and 1 fill, FIFO A blocks,   |          | number, marks that port's skipped lines    | release models         |         |
|      | and the VSS that would free both ports is  |          | lost. VSS records always pass through the  |                        |         |
|      | stuck behind a blocked line in FIFO A.     |          | reserve entries.                           |                        |         |
|      | Both ports deadlock.                       |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| B2   | Frame parity derived in each port is       | serious  | Frame numbers are assigned in the core. A  | ulps, reset_porta and  | planned |
|      | permanently out of step after ULPS or a    |          | port's VSS joins the other port's frame    | reset_portb runs,      |         |
|      | port reset, so the release pairs lines of  |          | when that port began it within the last    | Murphi release models  |         |
|      | different frames.                          |          | two lines, otherwise it opens the next     |                        |         |
|      |                                            |          | frame.                                     |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| B3   | The power mode and chunk size change at    | serious  | Each port takes the chunk size at its own  | partial, idle and ulps | planned |
|      | the release of line 0, which already       |          | VSS. Banks are clocked on ULPS exit before | runs, Murphi release   |         |
|      | depends on them, so line 0 is cut with the |          | the port's first record. Low-power entry   | models                 |         |
|      | old size and its banks may be unclocked.   |          | waits for the frame's last release. Only   |                        |         |
|      |                                            |          | the PPS switch stays at sof.               |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| B4   | The line count advances at every HSS,      | serious  | The first pixel packet after a VSS is line | porch and workload     | planned |
|      | including those of vertical blanking, so   |          | 0. HSS packets before it and after the     | runs                   |         |
|      | line 0 never arrives and every line is     |          | last line leave the count unchanged.       |                        |         |
|      | numbered by the back porch length.         |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| B5   | A port reset asynchronously clears FIFO    | serious  | The foreign reset is synchronized into the | crossings check,       | planned |
|      | registers that the running router samples, |          | running side, which blocks its outputs and | reset_porta and        |         |
|      | so the router can read a metastable        |          | then clears synchronously. A handshake     | reset_portb runs       |         |
|      | pointer.                                   |          | holds both sides until both are cleared.   |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| B6   | BIST never finishes when a port's word     | serious  | After 64 core cycles without acknowledge   | bist run with a        | planned |
|      | clock is stopped, because the quiesce      |          | the port is held in reset through BIST.    | stopped word clock     |         |
|      | acknowledge from that port never comes.    |          | Its reset state keeps the A clock gated    |                        |         |
|      |                                            |          | and ``MEN`` low, and it counts as          |                        |         |
|      |                                            |          | acknowledged.                              |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+

4 Faults Found in the Specification
===================================

Writing the specification at the ports and registers showed the faults in
the following table.

+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by             | Status  |
+======+============================================+==========+============================================+========================+=========+
| C1   | Port B's PPS and port A's PPS are read     | serious  | PPS records are written one at a time,     | collide run            | planned |
|      | from the two FIFOs at once and interleave  |          | port A's first, so port B's stands.        |                        |         |
|      | in the pending copy, so the decoders       |          |                                            |                        |         |
|      | receive a PPS made of both.                |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C2   | Line 0 is released while a PPS is being    | serious  | The switch takes only a complete PPS and   | collide run            | planned |
|      | written into the pending copy. The switch  |          | is otherwise deferred to the next frame's  |                        |         |
|      | copies half a PPS and increments           |          | line 0.                                    |                        |         |
|      | ``pps_seq``.                               |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C3   | Port B enters ULPS at the end of a frame   | serious  | Low-power entry also waits until the banks | partial run with ready | planned |
|      | while decoder 2 holds ready low on the     |          | to be stopped hold no line and have no     | held low at the frame  |         |
|      | last line. Partial update gates bank 2's   |          | word waiting at their decoder.             | end                    |         |
|      | clock with ``dec2_valid`` high, and the    |          |                                            |                        |         |
|      | decoder waits for ever.                    |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C4   | ``ppia_rst_n`` arrives while the router is | serious  | The core side reads the record in progress | reset_porta and        | planned |
|      | in the middle of a chunk from FIFO A. The  |          | to its end before it clears.               | reset_portb runs       |         |
|      | FIFO outputs are blocked, bank 0 receives  |          |                                            |                        |         |
|      | a chunk without its last beat, the slot    |          |                                            |                        |         |
|      | never completes and the release stalls.    |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C5   | Port A leaves ULPS in mid-frame and sends  | serious  | After ULPS exit, as after a port reset, a  | ulps run               | planned |
|      | line 700 without a VSS while the core      |          | port's records are discarded until its     |                        |         |
|      | marks port A's line 700 lost at port B's   |          | next VSS.                                  |                        |         |
|      | pace. The bank receives two entries for    |          |                                            |                        |         |
|      | one line.                                  |          |                                            |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C6   | A chunk size write arrives less than the   | minor    | None in logic. The host must send          | porch run              | planned |
|      | crossing time before a VSS. The port cuts  |          | configuration at least 2 us before the VSS |                        |         |
|      | packets with the old size while the core   |          | that uses it, and register 0x12 shows the  |                        |         |
|      | opens the frame with the new one.          |          | values in force. A one-line front porch    |                        |         |
|      |                                            |          | gives seven times that.                    |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C7   | An uncorrectable header hits an HSS that   | minor    | None. A header that cannot be decoded      | errors run             | planned |
|      | shares its burst with the line's pixel     |          | hides the length and type of everything    |                        |         |
|      | packet, or hits line 0's pixel packet      |          | behind it in the burst, and no rule on the |                        |         |
|      | before any line was counted. The port      |          | packet stream alone suits hosts that send  |                        |         |
|      | numbers its remaining lines of the frame   |          | the HSS with the pixel packet and hosts    |                        |         |
|      | one too low.                               |          | that send it alone. The error is counted,  |                        |         |
|      |                                            |          | confined to one frame, and the frame's     |                        |         |
|      |                                            |          | last line is released lost, so the release |                        |         |
|      |                                            |          | never stalls.                              |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+
| C8   | ``bist_start`` while a decoder is in the   | minor    | None. BIST is a test-time operation, and   | bist run               | planned |
|      | middle of a line. The line is abandoned    |          | the decoder takes the start of BIST as the |                        |         |
|      | and the decoder sees valid fall without    |          | end of its line, as DSIRX Integration      |                        |         |
|      | last.                                      |          | Notes, section 5, requires.                |                        |         |
+------+--------------------------------------------+----------+--------------------------------------------+------------------------+---------+

5 Checks That Closed
====================

These checks were recomputed and closed without a change: the packet and
line arithmetic, the worst SRAM conflict (1.5 to 1.7 cycles a word for any
prefetch depth from 16 to 40), four slots for a skew of two lines, the
9-cycle release pipeline, an SRAM read data slack of about 1.3 ns, 356
tracks in the SRAM margins, the port budgets, and a bank utilization of
about 49% in 870 x 975 um.
