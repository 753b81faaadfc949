..
   ===========================================================================
   rebuild_r25.rst  --  rebuild r25 of the top on the 24-word input buffer
   ===========================================================================

Rebuild r25
===========

1. Purpose
----------

Run r25 lays out the top on the RTL of this revision, whose packet parsers
hold a 24-word input buffer (commit ``e9ff2b1``), on the bank of run r21,
whose RTL, layout and views are unchanged. It is a clone of commit
``6ca1da1`` whose build folder starts from run r24's databases: r24 was a
clone of commit ``e9ff2b1``, and no file of the RTL, the constraints or the
flow changed between the two commits (``git diff --stat e9ff2b1 6ca1da1``
lists only documents, records and the testbench). Every file of the copied
build was dated after the clone, so that ``make top-route`` restarted at
detailed routing, the stage that r24 had not ended, and ``make top-eco``
followed on the routed database. The bank's sign-off ran again on r21's
bank databases with this revision's bench (section 5).

2. Global routing
-----------------

r24's global routing ended with no overflow and setup -1.77 ns, against
-1.23 ns at the same stage of run r21, whose ECO closed the same kind of
path. The worst paths of each clock at that stage are listed in the
following table.

==========  ===========================================  ========
Clock       Path                                         Slack
==========  ===========================================  ========
ppib_clk    ``u_parser_b.last1`` to ``pick[6]``          -1.77 ns
ppia_clk    ``u_parser_a.position[0]`` to ``data0[43]``  -1.04 ns
core_clk    ``u_release.head[0]`` to ``latency[3]``      -0.85 ns
core_clk    ``u_bank0`` to ``slot_free_seen[0]``         -0.62 ns
==========  ===========================================  ========

The worst path runs through about 45 gates of the parser's store count
and pick logic, which grows with the buffer's depth, and through two hold
delay cells (``sg13g2_dlygate4sd3_1``, 0.83 ns and 0.76 ns at the slow
corner). The first sits on the output of ``last1`` and drives the scan
input of ``bytes1[0]`` (0.255 ns of hold slack at the fast corner) as well
as the two functional loads, so the functional path carries the delay
that only the scan link needs. The clock tree's hold repair inserted
8,178 hold buffers on r24, against 401 on r21 and 1,723 on r22. The 9,140
hold cells of r24's clock tree database have 6,329 scan inputs among their
loads, and 4,356 of their loads lie in the two parsers. The word clocks' hold uncertainty of
0.30 ns makes every scan link of those domains need a delay cell. A later
run can give such cells to the scan input alone, which this run does not.

3. Detailed routing
-------------------

Detailed routing ran on eight threads from 19:14 to 21:10: the first
pass took 1 hour 22 minutes (24,884 violations after the first
iteration, 0 after the ninth), and the flow's antenna repair then found
15 violations, inserted 26 diodes and routed again (23 minutes) to 0
violations. The routed wire length is 4,739,233 um with 457,111 vias.

4. ECO rounds
-------------

The ECO started on the routed top at 21:11 on twelve threads. The
following table gives each round's worst slacks as its func check read
them on the extracted wires, at the slow corner for setup, before the
round's own edits.

=============  =====  =============  ===========  ===================================
Round          Start  Setup          Hold         Edits
=============  =====  =============  ===========  ===================================
1, repair      21:11  -1.46 (est.)   --           170 resized, 12 buffers, 419 hold
                                                  buffers; estimate after: setup
                                                  -0.49 ns, hold +0.08 ns
2, last        21:54  -1.59          -1.45        95 resized, 97 hold cells, 1 driver
                                                  buffered
3, mend        22:28  -1.41          -0.09        21 resized, 108 hold cells, 9 clock
                                                  groups split
4, close       23:01  -1.33          -0.09        stopped in its check (see below)
4, close       23:26  -1.33          -0.09        again with the mended scripts: 20
                                                  resized, 54 hold cells, 9 later
                                                  clocks, 1 enable tap, 4 bank
                                                  output buffers
5, ports       23:59  -0.24          -0.08        7 resized, 15 hold cells
6, clock       00:20  -0.22          +0.06        routing at the landing
=============  =====  =============  ===========  ===================================

After the first round the worst setup path on the estimate was the
clock-gating check of ``u_gate_config``, whose enable reads the core
reset (``config_enable`` holds ``!core_rst_sync``). The synchronizer's
clock arrives 5.25 ns into the core clock's tree, and the enable took the
reset from the tenth ``sg13g2_buf_16`` of that net's buffer tree, 1.78 ns
after the synchronizer's multiplexer, while the gate is clocked 1.02 ns
into the tree. Run r21 had +0.328 ns on the same check at sign-off. The
repair could only resize along it and stopped at -0.495 ns.

On the extracted wires of the first round, bank 0's outputs
``dec_data[10]``, ``[11]``, ``[15]`` and ``[21]`` drove 0.63 to 0.78 pF
(0.006 pF on the same bit of bank 1): the nets to the hold cells that the
first round had put ahead of their output buffers, 85 to 116 um from the
pins, came out of the router long. The bank's outputs then took 5.7 ns at
a 4.8 ns edge, and ``dec0_data[21]`` read -1.59 ns. The last round's
check lists no buffer for a partition's output, and the later rounds
buffer nothing, so the rounds 2 and 3 left them.

The closing round's clock plan then stopped the run at 23:09 with
``STA-2204``, since ``dec0_data[21]`` was the first output port under
its setup target and the plan took every endpoint as a pin. Commit
``2094b3c`` mends all three: the plan passes over output ports, a clock
gate enable under the setup target that reads a net through four or more
buffers in a row takes it from the first buffer's output through a
buffer of its own halfway along, where its hold paths keep the margin,
and a partition or SRAM output over 0.27 pF gets a buffer at its pin.
The bank's rounds leave both edits out. A trial of the new check and
edits on the first round's database listed one tap (1.478 ns taken out,
2.602 ns of hold left) and the four bank outputs, and the edits gave each
its new net. The run was restarted at 23:26 from the closing round, whose
check ran again with these scripts. The port round's check then read
setup -0.245 ns at ``discard_event`` (-0.220 ns after its resizes) and
hold -0.08 ns, so the closing round's edits took the top from -1.33 ns to
-0.24 ns.

5. Sign-off of the bank
-----------------------

The bank's sign-off ran again on r21's bank databases with this
revision's bench (``make handoff-bank``, then ``make bank-signoff
BANK_RUN=base-eco`` with four jobs, from 19:18 to 20:12). Its hand-off
views were rebuilt equal to the committed ones, and its record of 23
figures equals the committed one.

=================================  ======================================
Figure                             Bank, this revision's bench
=================================  ======================================
Verdict                            SIGNOFF PASS, 30 checks, lock included
Setup WNS, slow corner             +0.091 ns
Hold WNS, fast corner              +0.058 ns
Mutants, all and control           29 of 30, 18 of 20
Lines and branches                 100%, 98.9%
Static IR drop                     0.17% (2.0 mV)
Power, sign-off's workload         12.8 mW
=================================  ======================================

6. The rtl stand-in
-------------------

``make rtl-floorplan`` on r25's floorplan database (the synthesized
netlist with its tie cells) passed the equiv check and left the rtl
check open, as on r21: 3 of 282 outputs (``reg_rdata[22]``, ``[26]`` and
``[30]``), 3,524 of 10,977 registers' next states, the resets of the four
port reset synchronizer stages and 30 macro inputs of FIFO B. The
stand-in therefore still does not cover the rtl check.

7. Not done
-----------

At the landing the clock round, the last, was being routed. Its check read
setup -0.22 ns at ``discard_event`` (-0.218 ns after its resizes) and hold
+0.06 ns in every mode. The round's antenna repair, the final database,
the hand-off of the top, the top's sign-off, the project's own scripts,
the power and IR records and the BIST log on the final netlist were not
run on r25, so no figure of the top's layout stands for this revision.
``make top-eco`` continues the ECO from the round that it left.
``discard_event`` stays short of setup, since no round after the closing
one repairs setup but by resizes, and needs a mend of its own before
sign-off. The hold cells of the clock tree stage on scan links that share
a driver with a functional path (section 2) are left as they are.
