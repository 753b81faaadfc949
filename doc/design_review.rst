==========================================
DSIRX Design Review
==========================================

1 Result
========

The architecture plan was reviewed twice, independently of its design and
from the requirements and the plan alone. Each finding was worked through as
a concrete case and checked against the plan and the PDK's files. The plan
was changed as each fix states, and no requirement was eased. Section 4
adds the faults found while the specification was written, section 5 those
found while the design was built and its protocol model-checked, and
section 6 those of the closure review of the routed runs.

The Status column gives what has been run on the signed layouts, top run
r15p and bank run r15, which hold the fixes of section 6. The runs behind
the column are listed in the following table.

========================  ====================================  =====================================================
Check                     Where run                             Result
========================  ====================================  =====================================================
testbench, twelve runs    sign-off bench on the RTL, run r15p   12 of 12 pass. The ``workload`` run gives
                                                                ``dec_cycles_per_word`` 1.000, ``release_cycles`` 9,
                                                                ``port_words_lost`` 0, ``bank_write_stalls`` 0.
gate-level testbench      sign-off on the synthesized and       24 of 24 pass, each from four initial states
                          final netlists, run r15p
Murphi models             ``make model``                        all ten checks pass. The four runs that put back a
                                                                rejected rule find CE1 to CE4 again.
crossings check           sign-off, run r15p                    passes, 454 crossings
floorplan rule script     runs ``bank/base`` and ``top/r05``    pass. It failed on ``top/r01`` (a chain ending on a
                                                                synchronizer's first stage) and on ``top/r02``
                                                                (utilization 42.2%).
mutants check             sign-off, runs r15p and r15           top 26 of 30 and 17 of 20, bank 26 of 30 and 18 of 20
clock tree report         sign-off clocks check, run r15p       passes, ``core_clk`` mean insertion 4.08 ns at the
                                                                slow corner
hold slack, both corners  sign-off of the routed databases,     top +0.190 ns slow and +0.060 ns fast, bank
                          runs r15p and r15                     +0.194 ns slow and +0.048 ns fast
own IR script             run r15p with bank run r15            20.78 mV on VDD at 1.25 times ``workload``,
                                                                14.22 mV on VDD at ``bist``, against 24 mV
BIST run on the final     sign-off on the final netlist,        passes from four initial states, ``bist_done``
netlist                   run r15p                              after 5,162 core cycles
strict antenna check      own script, runs r15p and r15         top 1 net above 220, bank none (section 6)
========================  ====================================  =====================================================

The testbench runs are named ``workload``, ``partial``, ``idle``,
``bist``, ``reset_core``, ``reset_porta``, ``reset_portb``, ``errors``,
``ulps``, ``porch``, ``collide`` and ``silent`` (a port silent in
mid-frame).

2 First Review
==============

The first review covered ordinary operation, limits with errors and mode
changes, and budgets. Its findings are listed in the following table.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| A1   | A packet commit moves the CDC FIFO write | serious  | The write side holds a binary committed  | crossings check on       | passed       |
|      | pointer by up to 242 entries at one      |          | pointer steady and signals it by a       | top/r05, workload run    |              |
|      | word-clock edge. Sent in Gray code,      |          | toggle through a synchronizer. Every     |                          |              |
|      | several bits change at once and the core |          | crossing bus changes by one bit per      |                          |              |
|      | can take a pointer beyond the committed  |          | source clock or crosses by handshake.    |                          |              |
|      | data.                                    |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A2   | Port A two lines ahead with a one-line   | serious  | A VSS realigns only its own port. Frames | Murphi release models,   | passed       |
|      | vertical front porch. A's VSS resets the |          | are released one at a time, and the PPS  | porch run                |              |
|      | common line count while B's line 1079 is |          | switch and power-mode changes move to    |                          |              |
|      | in flight, so it is stored as line 0 of  |          | the release-side frame boundary.         |                          |              |
|      | the next frame and a slot in banks 0 and |          |                                          |                          |              |
|      | 1 is never freed.                        |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A3   | Port B enters ULPS after line 500 in     | serious  | Loss and VSS records use two reserved    | Murphi release models,   | passed       |
|      | full load. The release waits for banks 2 |          | FIFO entries. Lines still missing when   | ulps run                 |              |
|      | and 3, banks 0 and 1 fill, FIFO A drops  |          | both ports have begun the next frame are |                          |              |
|      | everything including the next VSS, and   |          | released lost, and a port entering ULPS  |                          |              |
|      | the decoders wait for a core reset.      |          | has its remaining lines marked lost at   |                          |              |
|      |                                          |          | the other port's pace.                   |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A4   | A generic short write with a double-bit  | serious  | The line count advances only at an HSS   | errors run               | passed       |
|      | header error in blanking advances port   |          | or at a second pixel packet without an   |                          |              |
|      | A's line count, so slices 0 and 1 show   |          | HSS between. Losses are merged in one    |                          |              |
|      | the line above slices 2 and 3 for the    |          | pending-loss register that is written as |                          |              |
|      | rest of the frame. Two drops in a row    |          | one record.                              |                          |              |
|      | with a full FIFO lose the second loss    |          |                                          |                          |              |
|      | record.                                  |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A5   | ``ppia_rst_n`` pulsed between lines 400  | serious  | The router keeps each port's expected    | reset_porta and          | passed       |
|      | and 401. Port A restarts its count at 0  |          | line, discards the port's records until  | reset_portb runs         |              |
|      | and the uncommitted line 401 vanishes    |          | its next VSS and marks its lines lost    |                          |              |
|      | without a marker, so the release stalls. |          | meanwhile.                               |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A6   | Core reset with both FIFO A pointers at  | serious  | Each CDC FIFO is one reset domain.       | reset_core run,          | passed       |
|      | 137. The read pointer clears and the     |          | Either reset clears both pointers and    | crossings check          |              |
|      | write pointer does not, so the router    |          | their synchronizers, a handshake holds   |                          |              |
|      | parses 137 stale entries and writes      |          | both sides, and writing resumes at the   |                          |              |
|      | random configuration.                    |          | port's next VSS.                         |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A7   | ``bist_start`` during full load. The     | serious  | BIST holds both port domains in reset,   | bist run, also on the    | passed, r15p |
|      | router takes March C- data as records,   |          | whose state keeps the A clock gated with | final netlist            |              |
|      | live line tables are overwritten, and    |          | ``MEN`` low, before ``BIST_EN``          |                          |              |
|      | ``BIST_EN`` switches each two-port       |          | switches. Leaving BIST clears the FIFOs  |                          |              |
|      | macro's A clock between two running      |          | and line tables, and reception resumes   |                          |              |
|      | clocks, which its Liberty does not time. |          | at each VSS.                             |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A8   | The ``pps_`` pins at the east end of the | serious  | The PPS pins move to the south edge of   | floorplan rule script on | passed       |
|      | south edge lie under bank 3, which       |          | the west column, at the west end of the  | bank/base and top/r05    |              |
|      | reaches the east edge, so the top cannot |          | decoder group. A 20 um strip is kept     |                          |              |
|      | reach them.                              |          | east of bank 3.                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A9   | At-speed BIST of all twelve SRAMs draws  | serious  | BIST runs in two passes. The IR script   | own IR script, bist case | passed, r15p |
|      | about 2.8 times a bank's full-load SRAM  |          | also runs the bist activity against the  |                          |              |
|      | power, beyond the 1.25 times at which IR |          | same 24 mV.                              |                          |              |
|      | drop is signed off.                      |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A10  | With the CDC SRAMs in one row from the   | minor    | FIFO A's SRAMs sit west of the middle    | clock tree report at the | passed, r15p |
|      | west edge, ``core_clk`` entering just    |          | and FIFO B's east of it. ``core_clk``    | top                      |              |
|      | east of them is 880 um east of the       |          | enters in the gap between them.          |                          |              |
|      | middle and adds about 0.9 mm to the      |          |                                          |                          |              |
|      | longest top clock branch.                |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| A11  | SRAM input hold reaches 1.05 ns at the   | minor    | Each SRAM clock pin is taken from an     | hold slack at both       | passed, r15p |
|      | slow corner, so on the register tree     |          | early tap about 0.7 ns ahead of the      | corners after routing,   |              |
|      | every data, mask and address pin needs a |          | registers that drive it. The negative    | cell count after CTS     |              |
|      | delay cell, up to 544 in a bank.         |          | input setup gives that time.             |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

The entries A7 and A9 to A11 rest on the figures in the following table.

=======  ====================================================================  ==========
Finding  Figure                                                                Run
=======  ====================================================================  ==========
A7       ``bist`` run passes on the RTL and, from four initial states each,    r15p
         on the synthesized and the final netlist, ``bist_done`` after
         5,162 core cycles
A9       own IR script at the ``bist`` run, with the drops of top and bank     r15p, r15
         added, 14.22 mV on VDD and 12.34 mV on VSS against 24 mV
A10      ``core_clk`` enters at x = 2,045.76 um, the die's middle. Its mean    r15p
         insertion is 4.08 ns at the slow corner, and the port registers
         lie within 0.386 ns of it against a limit of 0.5 ns.
A11      sign-off hold slack of the routed top, +0.190 ns slow and +0.060 ns   r15p, r15
         fast, and of the routed bank, +0.194 ns slow and +0.048 ns fast.
         The bank's clock tree step inserted 300 hold buffers for all of
         its endpoints together.
=======  ====================================================================  ==========

3 Second Review
===============

The second review was made after the first fixes and worked through port
silence, low power, resets and BIST. Its findings are listed in the
following table.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| B1   | Port B falls silent in mid-frame without | serious  | A port's own VSS, or a jump in its line  | silent run, Murphi       | passed       |
|      | ULPS. Banks 0 and 1 fill, FIFO A blocks, |          | number, marks that port's skipped lines  | release models           |              |
|      | and the VSS that would free both ports   |          | lost. VSS records always pass through    |                          |              |
|      | is stuck behind a blocked line in FIFO   |          | the reserve entries.                     |                          |              |
|      | A. Both ports deadlock.                  |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| B2   | Frame parity derived in each port is     | serious  | Frame numbers are assigned in the core.  | ulps, reset_porta and    | passed       |
|      | permanently out of step after ULPS or a  |          | A port's VSS joins the other port's      | reset_portb runs, Murphi |              |
|      | port reset, so the release pairs lines   |          | frame when that port began it within the | release models           |              |
|      | of different frames.                     |          | last two lines, otherwise it opens the   |                          |              |
|      |                                          |          | next frame.                              |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| B3   | The power mode and chunk size change at  | serious  | Each port takes the chunk size at its    | partial, idle and ulps   | passed       |
|      | the release of line 0, which already     |          | own VSS. Banks are clocked on ULPS exit  | runs, Murphi release     |              |
|      | depends on them, so line 0 is cut with   |          | before the port's first record. Low-     | models                   |              |
|      | the old size and its banks may be        |          | power entry waits for the frame's last   |                          |              |
|      | unclocked.                               |          | release. Only the PPS switch stays at    |                          |              |
|      |                                          |          | sof.                                     |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| B4   | The line count advances at every HSS,    | serious  | The first pixel packet after a VSS is    | porch and workload runs  | passed       |
|      | including those of vertical blanking, so |          | line 0. HSS packets before it and after  |                          |              |
|      | line 0 never arrives and every line is   |          | the last line leave the count unchanged. |                          |              |
|      | numbered by the back porch length.       |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| B5   | A port reset asynchronously clears FIFO  | serious  | The foreign reset is synchronized into   | crossings check,         | passed       |
|      | registers that the running router        |          | the running side, which blocks its       | reset_porta and          |              |
|      | samples, so the router can read a        |          | outputs and then clears synchronously. A | reset_portb runs         |              |
|      | metastable pointer.                      |          | handshake holds both sides until both    |                          |              |
|      |                                          |          | are cleared.                             |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| B6   | BIST never finishes when a port's word   | serious  | Every BIST holds both port domains in    | bist run with a stopped  | passed       |
|      | clock is stopped, because the quiesce    |          | reset, asserted asynchronously, so a     | word clock               |              |
|      | acknowledge from that port never comes.  |          | stopped word clock cannot hold it up. A  |                          |              |
|      |                                          |          | port that gives no acknowledge within 64 |                          |              |
|      |                                          |          | core cycles counts as acknowledged.      |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

4 Faults Found in the Specification
===================================

Writing the specification at the ports and registers showed the faults in
the following table.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| C1   | Port B's PPS and port A's PPS are read   | serious  | PPS records are written one at a time,   | collide run              | passed       |
|      | from the two FIFOs at once and           |          | port A's first, so port B's stands.      |                          |              |
|      | interleave in the pending copy, so the   |          |                                          |                          |              |
|      | decoders receive a PPS made of both.     |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C2   | Line 0 is released while a PPS is being  | serious  | The switch takes only a complete PPS and | ``collide`` frames 3 and | passed       |
|      | written into the pending copy. The       |          | is otherwise deferred to the next        | 4, a PPS sent in the     |              |
|      | switch copies half a PPS and increments  |          | frame's line 0.                          | burst right behind port  |              |
|      | ``pps_seq``.                             |          |                                          | A's line 0               |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C3   | Port B enters ULPS at the end of a frame | serious  | Low-power entry also waits until the     | partial run with ready   | passed       |
|      | while decoder 2 holds ready low on the   |          | banks to be stopped hold no line and     | held low at the frame    |              |
|      | last line. Partial update gates bank 2's |          | have no word waiting at their decoder.   | end                      |              |
|      | clock with ``dec2_valid`` high, and the  |          |                                          |                          |              |
|      | decoder waits for ever.                  |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C4   | ``ppia_rst_n`` arrives while the router  | serious  | The core side reads the record in        | reset_porta and          | passed       |
|      | is in the middle of a chunk from FIFO A. |          | progress to its end before it clears.    | reset_portb runs         |              |
|      | The FIFO outputs are blocked, bank 0     |          |                                          |                          |              |
|      | receives a chunk without its last beat,  |          |                                          |                          |              |
|      | the slot never completes and the release |          |                                          |                          |              |
|      | stalls.                                  |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C5   | Port A leaves ULPS in mid-frame and      | serious  | After ULPS exit, as after a port reset,  | ulps run                 | passed       |
|      | sends line 700 without a VSS while the   |          | a port's records are discarded until its |                          |              |
|      | core marks port A's line 700 lost at     |          | next VSS.                                |                          |              |
|      | port B's pace. The bank receives two     |          |                                          |                          |              |
|      | entries for one line.                    |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C6   | A chunk size write arrives less than the | minor    | None in logic. The host must send        | porch and errors runs    | passed       |
|      | crossing time before a VSS. The port     |          | configuration at least 2 us before the   |                          |              |
|      | cuts packets with the old size while the |          | VSS that uses it, and register 0x12      |                          |              |
|      | core opens the frame with the new one.   |          | shows the values in force. A one-line    |                          |              |
|      |                                          |          | front porch gives seven times that.      |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C7   | An uncorrectable header hits an HSS that | minor    | None. A header that cannot be decoded    | errors run               | passed       |
|      | shares its burst with the line's pixel   |          | hides the length and type of everything  |                          |              |
|      | packet, or hits line 0's pixel packet    |          | behind it in the burst, and no rule on   |                          |              |
|      | before any line was counted. The port    |          | the packet stream alone suits hosts that |                          |              |
|      | numbers its remaining lines of the frame |          | send the HSS with the pixel packet and   |                          |              |
|      | one too low.                             |          | hosts that send it alone. The error is   |                          |              |
|      |                                          |          | counted, confined to one frame, and the  |                          |              |
|      |                                          |          | frame's last line is released lost, so   |                          |              |
|      |                                          |          | the release never stalls.                |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| C8   | ``bist_start`` while a decoder is in the | minor    | None. BIST is a test-time operation, and | bist run                 | passed       |
|      | middle of a line. The line is abandoned  |          | the decoder takes the start of BIST as   |                          |              |
|      | and the decoder sees valid fall without  |          | the end of its line, as DSIRX            |                          |              |
|      | last.                                    |          | Integration Notes, section 5, requires.  |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

Finding C2 needs a PPS write and the release of line 0 to meet within a few
core cycles. Run ``collide`` places them from the pins by sending the PPS
in the same burst right behind port A's line 0, with an earlier complete
PPS already pending, so that a switch during the write shows as a mixed PPS
or a wrong ``pps_seq``.

5 Faults Found While Building
=============================

The netlist checks, the first placements of the top and the protocol
models showed the faults in the following table. Each counterexample (CE)
is kept in ``make model`` as a run that puts its rejected rule back and
must find the fault again.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| E1   | With no mutant inserted, 11 of the 12    | serious  | Each of the three writes loops over the  | mutants check, run with  | passed       |
|      | testbench runs failed on the netlist     |          | fixed slots with an index compare, which | no mutant                |              |
|      | that Yosys makes from the RTL, which     |          | leaves no negative-offset part-select in |                          |              |
|      | released no line. Yosys read a variable- |          | the netlist.                             |                          |              |
|      | offset part-select on the left of three  |          |                                          |                          |              |
|      | array writes as a read at a negative     |          |                                          |                          |              |
|      | offset, so only slot 0 of the frame      |          |                                          |                          |              |
|      | heights, the pending PPS and the release |          |                                          |                          |              |
|      | stamps could be written.                 |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| E2   | ``pps_addr`` reaches ``pps_data``        | serious  | ``pps_addr`` is registered at the pins,  | top placement from run   | passed at    |
|      | through the 1,024 flops of the active    |          | and ``pps_data`` follows its address by  | r03 on, ``pps_data``     | placement    |
|      | PPS and a 32-to-1 word multiplexer. At   |          | two cycles (DSIRX Ports and Registers,   | checked in every cycle   |              |
|      | the first placement of the top the path  |          | section 7.3).                            | of every testbench run   |              |
|      | missed by 1.32 ns, because the PPS flops |          |                                          |                          |              |
|      | spread over the north band and the pins  |          |                                          |                          |              |
|      | sit at the south-west corner.            |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| CE1  | Port A is reset right after its line 0   | serious  | Slots are freed strictly in slot order.  | ``make model`` run       | passed       |
|      | is stored, while decoder 0 still reads   |          | A lost line is freed in its turn, never  | free_order, reset_porta  |              |
|      | that line. Port A's lines 1 to 3 are     |          | at its release.                          | run                      |              |
|      | marked lost and their slots freed at     |          |                                          |                          |              |
|      | their release, so at the next VSS port   |          |                                          |                          |              |
|      | A's line 0 is written into the slot that |          |                                          |                          |              |
|      | decoder 0 is reading.                    |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| CE2  | Port B enters ULPS in mid-frame with     | serious  | The router fixes a frame's members when  | ``make model`` run       | passed       |
|      | partial update allowed. The release unit |          | it opens the frame and passes them to    | frame_members, ulps run  |              |
|      | drops banks 2 and 3 at the next frame    |          | the release unit.                        |                          |              |
|      | boundary, but the router has already     |          |                                          |                          |              |
|      | stored port B's lost marker for line 0   |          |                                          |                          |              |
|      | of that frame, so banks 2 and 3 run one  |          |                                          |                          |              |
|      | line off once port B returns.            |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| CE3  | Port A's lost lines in ULPS are marked   | serious  | The lines of a port without traffic are  | ``make model`` run       | passed       |
|      | two lines behind port B. Port B's lane   |          | marked lost as soon as the other port    | pace_window, ulps run    |              |
|      | stalls at line 2, and port A's next VSS  |          | has stored them, with no hold-back.      |                          |              |
|      | joins port B's previous frame, so one    |          |                                          |                          |              |
|      | released line holds slices of two host   |          |                                          |                          |              |
|      | frames.                                  |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| CE4  | Decoder 1 holds line 0 while port A's    | serious  | A credit returns only through            | ``make model`` run       | passed       |
|      | next four lines arrive as loss records.  |          | ``slot_free``, after the line has been   | credit_at_release,       |              |
|      | With the credit returned at release, the |          | read or the lost line freed in its turn. | ``errors`` frame 4       |              |
|      | router counts the released but unread    |          |                                          |                          |              |
|      | line as free, and the fifth write goes   |          |                                          |                          |              |
|      | into the slot being read.                |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

6 Findings of the Closure Review
================================

The closure review of runs r13i and r14f found the faults in the following
table. Their fixes are laid out in runs r15 and r15p and carried into
runs r18a, r18b2 and r19 (Rebuild r19), and the Status column gives the
result on the latest of those runs.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| F1   | The port resets were gated by free logic | serious  | A ``reset_gate`` wrapper of two          | r15, r15p, r18b2;        | done; the    |
|      | in the top (``ppia_rst_held_n =          |          | instantiated ``sg13g2_nor2b_1`` cells,   | Rebuild r19, section 5   | rtl check    |
|      | ppia_rst_n && (!port_hold[0] ||          |          | since the kit has no single cell for the |                          | still fails  |
|      | test_mode)``, port B alike), outside any |          | function.                                |                          | on the final |
|      | wrapper. Synthesis and repair can        |          |                                          |                          | netlist      |
|      | restructure an asynchronous reset built  |          |                                          |                          | (tool row),  |
|      | from free logic, and the rtl check's     |          |                                          |                          | from the     |
|      | failing items on r13i began at these     |          |                                          |                          | repair after |
|      | resets.                                  |          |                                          |                          | the clock    |
|      |                                          |          |                                          |                          | tree on      |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| F2   | The stand-in for the rtl check ran it on | serious  | ``make rtl-floorplan`` runs the rtl and  | r15, r15p, r19           | passed, r19  |
|      | the floorplan database, while the        |          | equivalence checks on the same floorplan | (floorplan), r18b2       | and r18b2    |
|      | equivalence check compared the final     |          | netlist, so the RTL, the floorplan       | (equiv)                  |              |
|      | netlist with the synthesized one.        |          | netlist, the synthesized netlist and the |                          |              |
|      | Nothing tied the floorplan netlist to    |          | final netlist are each tied to the next  |                          |              |
|      | the synthesized netlist, so the chain    |          | by the command's own checks.             |                          |              |
|      | from the RTL to the final netlist had a  |          |                                          |                          |              |
|      | gap.                                     |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| F3   | The kit's antenna deck counts a diode or | serious  | A diode at each input of a bank or SRAM, | r15, r15p, r18a, r18b2,  | passed,      |
|      | driver that joins a gate only through a  |          | at both levels, and beside each gate     | r26                      | r18b2: top   |
|      | higher metal, so nets across the         |          | behind a bank or SRAM pin, placed before |                          | at most      |
|      | partition edge pass sign-off. A stricter |          | global routing, and an own check of      |                          | 206.0, bank  |
|      | deck applied at run time found three top |          | strict antennas on the top and bank GDS. |                          | 200.1; r26:  |
|      | nets into bank 3 above a ratio of 220 on |          |                                          |                          | top 202.2,   |
|      | r13i (456, 297 and 272).                 |          |                                          |                          | bank 200.0   |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

In finding F3 the bank's own input diodes lie 20 to 33 um from the pin,
behind the hold cells of its pin row, and its router joins them on Metal3
or Metal4. A long top wire into the pin therefore reached the hold cell's
gate with no diffusion on Metal2 or Metal3. The kit's deck, which takes any
diffusion on the whole net as the gate's diode, passed these nets, and the
antenna check of sign-off cannot look into the bank, whose abstract states
no antenna area. On run r15p the three nets stay below 200, but the strict
check finds one top net into FIFO B's SRAM ``u_fifo_b.u_sram_hi`` at 238.8,
which the diodes at the bank pins do not cover. With a diode below each
FIFO SRAM input whose net spanned more than 80 um, the strict check passed
on the top of run r18b2: no net above 220, and 8 nets from 200 to 220, the
highest 206.0 into an input of FIFO B's SRAM (Rebuild r19, section 6). On
r21 it found an address input of a bank's SRAM at 250.9 in each bank of the
top, since the SRAM's own wire behind its pin takes up to 41% of the limit
and the bank had no diodes at its SRAM pins. The flow now places a diode at
every input of a bank or SRAM, at both levels, and beside each gate behind
a bank or SRAM pin, and the top and bank of run r26 pass the strict check
at worst ratios of 202.2 and 200.0 (Rebuild r26).

7 Checks That Closed
====================

These checks were recomputed and closed without a change: the packet and
line arithmetic, the worst SRAM conflict (1.5 to 1.7 cycles a word for any
prefetch depth from 16 to 40), four slots for a skew of two lines, the
9-cycle release pipeline, an SRAM read data slack of about 1.3 ns, 356
tracks in the SRAM margins, and the port budgets. The review also found a
bank utilization of about 49% in 870 x 975 um. Placement later gave 55.5%
in that outline, and the outline was derived again from the placed area
(DSIRX Specification, section 9.1).

8 Defects Found After RTL Freeze
================================

The defects in the following table were found on the RTL of commit
``eddb1ab`` after the layouts of r18b2 and r19, and mended in one change of
the RTL (README, RTL freeze). Each bench case named in the Covered by column
fails on the RTL of ``eddb1ab`` and passes on the mended RTL, as Rebuild
r20, section 2, records. Finding G7 cannot be shown in simulation, and its
check is a script of the project (DSIRX Sign-off Scripts, section 10),
which fails on the FIFO of ``eddb1ab`` with 20 flop bits.

+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| No.  | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status       |
+======+==========================================+==========+==========================================+==========================+==============+
| G1   | A PPS received with a chunk size below   | serious  | The parser inserts chunk records into    | ``collide`` (PPS at      | bench passes |
|      | 128 bytes met a chunk boundary and was   |          | pixel packets alone.                     | 24-byte chunks)          |              |
|      | stored with a chunk record header inside |          |                                          |                          |              |
|      | it; its last 8 bytes were lost.          |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G2   | An uncorrectable header between a VSS    | serious  | The parser opens no line on a broken     | ``porch``                | bench passes |
|      | and the first pixel packet opened a      |          | event before line 0, so numbering        |                          |              |
|      | line, so every line of the frame came    |          | follows the table of DSIRX Ports and     |                          |              |
|      | one late and the last was discarded.     |          | Registers, section 8.                    |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G3   | The second pixel packet of a burst, or a | serious  | The CDC FIFO frees an entry at its SRAM  | ``errors`` (two lines in | bench passes |
|      | PPS right behind a line, was dropped as  |          | read and shortens the commit's way to    | one burst at six clock   |              |
|      | no room: the round trip from a commit to |          | the read side, so the round trip fits    | phases)                  |              |
|      | a freed entry was as long as the FIFO's  |          | the headroom with 3 entries to spare     |                          |              |
|      | headroom after a line.                   |          | (DSIRX Specification, section 3.2).      |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G4   | Partial update or idle was entered with  | serious  | The power control enters a mode only     | ``partial``, ``idle``    | bench passes |
|      | a word waiting at a stopped bank's       |          | with each stopped bank's ``dec_valid``   |                          |              |
|      | decoder port, which then repeated it.    |          | low.                                     |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G5   | A line read while a longer chunk         | serious  | The first word of a line waits for a     | ``silent`` (chunk size   | bench passes |
|      | streamed into the same SRAM took up to   |          | full prefetch FIFO, and the router paces | grown at a frame         |              |
|      | 3.3 cycles a word.                       |          | a chunk that is longer than the line     | boundary)                |              |
|      |                                          |          | read (DSIRX Specification, section 4.3). |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G6   | The counter-gate assertion fired on a    | minor    | The assertion skips the four cycles in   | ``partial``, ``idle``    | bench passes |
|      | port reset or a BIST in partial update   |          | which a port reset or a BIST opens the   |                          |              |
|      | or idle, which are legal.                |          | gate; the counters read right.           |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| G7   | Registers cleared by the asynchronous    | serious  | These controls clear on the word clock,  | FIFO reset script        | script       |
|      | port reset drove the FIFO SRAMs' write   |          | and the reset still takes hold with the  | (``make                  | passes; it   |
|      | pins and the write clock gate's enable,  |          | word clock stopped.                      | check-fifo-reset``)      | fails on     |
|      | so a reset could write a foreign word    |          |                                          |                          | ``eddb1ab``  |
|      | into a committed record.                 |          |                                          |                          |              |
+------+------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
