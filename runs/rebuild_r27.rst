..
   ===========================================================================
   rebuild_r27.rst  --  rebuild r27 of the top on the mended packet parser
   ===========================================================================

Rebuild r27
===========

1. Purpose
----------

Run r27 lays out the top on the RTL of commit ``79ad6c3``, in which the
packet parser keeps pace with every sequence of the bursts of DSIRX Ports
and Registers, section 6.2, sent at the least gap, and the router reads
entries of configuration writes one a core cycle. The slice bank's RTL,
constraints and scripts are unchanged, so the bank of run r26 stands for
r27 (``build/flow/bank/base`` and ``base-eco``, with its committed views),
and the top was started with ``make top-grt`` and ``make top-route``
(``TOP_RUN=base BANK_RUN=base BANK_ABSTRACT=4_cts``), the stages of ``make
signoff`` up to the top's detailed routing. The build folder held r26's
databases; the repository's unchanged files were dated before them, so
that make redid only what the RTL change reaches. Commit ``2c1feda`` then
rewrote two groups of assignments in ``chunk_router`` and ``config_regs``
with constant indices, the same logic in a form that Icarus reads, and
r27 was not synthesized again for it.

2. Defect and mend
------------------

On the RTL of commit ``6c945b2`` (run r26), bursts of the table sent one
after another four idle word clocks apart lost lines, and the bench frames
added for them fail there as follows.

===========================================  ==============================================
Port A before lines 1 to 7                   RTL of ``6c945b2``
===========================================  ==============================================
3 bursts of 30 writes                        line 1 a CRC error, 240 words lost
2 bursts of 30 writes                        line 1 no room, one header error
3 bursts of 24, 4 bursts of 20               as 3 bursts of 30
2 of 27, 3 of 20, 1 of 30                    every line whole
twenty bursts of seven lines (both ports)    lines 68 and 138 no room on both ports
writes and lines in turn                     line 7 no room
===========================================  ==============================================

Register 0x02 showed the last write of those frames 34 to 68 core cycles
after its last word at the pins, against the 32 of section 15. The parser
took one short packet other than HSS, HSE, VSE and EoTp a word clock while
two arrive in each word, and wrote 242 entries a line (two chunk headers)
for 241.25 input words, so each burst left a backlog that the next burst
added to, and the 24-word input buffer only moved the limit.

The mend (commits ``593ddc1`` and ``79ad6c3``) takes a short packet
together with a clean short packet behind it, writes both into one FIFO
entry, writes one chunk record a pixel packet, which the router reads for
both chunks, and brings the input buffer back to eight words. With two
writes in one entry the router still took five core cycles for it, and
three bursts of 30 writes then filled FIFO A, so the router now applies
both writes in its decode cycle and reads the next entry in the same
cycle. The accepted, no-room and ignored counters take up to four and two
events a word clock and have two Gray lanes each. All twelve bench runs
pass on this RTL, and the frames of writes show their count 13 to 14 core
cycles after the last word.

3. Top layout
-------------

The following table compares the stages of r27 with those of r26. The
placement and global routing figures are ORFS's own reports
(``3_detailed_place.rpt``, ``5_global_route.rpt``), with ideal clocks at
placement.

==============================  =================  =================
Figure                          r26                r27
==============================  =================  =================
Cells synthesized               45,145             41,473
Setup WNS, placement            -0.31 ns           -0.11 ns
Setup TNS, placement            -6.61 ns           -0.97 ns
Hold buffers of the tree        8,178              516
Setup WNS, global routing       -1.75 ns           -0.76 ns
Setup TNS, global routing       -203.33 ns         -35.31 ns
Overflow, global routing        0                  0
==============================  =================  =================

Global routing's worst paths of each clock, read with propagated clocks
and the global routes' parasitics, are given in the following table.

==========  ======================================================  ========
Clock       Worst endpoint                                          Slack
==========  ======================================================  ========
core_clk    ``latency[2]`` (release latency measurement)            -0.68 ns
ppia_clk    ``u_parser_a.s2_line[9]``                               -0.18 ns
ppib_clk    ``u_parser_b.s2_line[2]``                               -0.72 ns
==========  ======================================================  ========

The first placement of the mend read -0.73 ns at ``u_parser_b.last_count``
and -0.33 ns at ``reg_rdata[14]``. The parser's held count of burst ends
then took the step's consumption through its adder, and the status block
added the two Gray lanes of a counter in front of the read multiplexer.
Commit ``79ad6c3`` takes a burst end off the count a cycle late, forms both
outcomes of the store refill ahead, registers the lane sums and keeps the
start line of a packet off the check for a VSS taken ahead, which gave the
figures of the table.

The diodes of ``flow/common/diodes.tcl`` went in before global routing
(519 behind macro outputs, 384 at bank inputs and 384 at SRAM inputs, one
fewer macro-output diode than r26's 520). Global routing ended with no
overflow, after its antenna repair had put in 164 jumpers and 71 diodes.
Detailed routing ran from 02:55 to 03:57 (48 minutes on eight threads)
and ended, after its antenna rounds had put in 28 more diodes, with 0
violations, 3,861,214 um of wire and 375,383 vias,
against r26's 4,739,676 um and 458,058 vias, and with no antenna
violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3861214 um.
   [INFO ANT-0002] Found 0 net violations.

The routed database was not timed on extracted wires, which the ECO's
first round does.

4. Not done
-----------

The top's ECO (``make top-eco TOP_RUN=base-eco ECO_FROM=base
BANK_RUN=base-eco BANK_ABSTRACT=6_final``, six rounds that took 2 hours
23 minutes on r26), hand-off and sign-off, the own scripts, the three
power reports, IR and the BIST log were not run on r27, so the
top's sign-off figures, ``runs/signoff.csv`` and the hand-off views remain
those of r26 on the RTL before the mend, and the top is not signed off.
The own scripts' two misses of r26 (partial-update power 55.5% and flat
timing) have not been measured on this RTL.
