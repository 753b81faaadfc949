..
   ===========================================================================
   closure_r15.rst  --  closure rebuild of both levels, run r15
   ===========================================================================

Closure Rebuild r15
===================

1. Purpose
----------

Run r15 is ``make -j2 signoff`` on a clean clone, which rebuilds the slice
bank and the top from synthesis to GDS with every ECO round, signs off both
levels and runs the project's own scripts. It follows four changes, each
made for a finding on the previous runs (r13i for the top, r14f for the
bank):

- the port reset hold moved behind a wrapper of kit cells (section 2);
- the stand-in for the rtl check closed into one chain of checks (section 3);
- diodes on the top's side of every bank input, for antennas that the
  sign-off command does not see (section 4);
- ECO targets that keep the difference between the flow's extraction and
  sign-off's as margin (section 5).

The clone was made at commit ``f3a8bfc`` and brought forward before each
stage that the later commits touch: to ``3a44b3d`` (the top's bank input
diodes) before the top's placement ended, to ``ca61b05`` (the strict
antenna script, the hand-off and the fault entries) during the top's
routing, and to ``4b9732a`` (the flat timing report) during its first ECO
round. No stage that had already run reads a file that these commits
changed, so the run is that of ``4b9732a``. Run r15p is a clean clone of
``d226c24`` (the port round) with r15's bank and routed top copied in.

2. Port reset hold
------------------

The port resets were gated by free logic in the top,
``ppia_rst_held_n = ppia_rst_n && (!port_hold[0] || test_mode)`` and port B
alike. An asynchronous reset built from free logic can be restructured by
synthesis and repair, so its freedom from glitches rested on the mapping of
the day, and the rtl check's failing items on r13i began at these resets.
The gating is now the module ``reset_gate`` in ``rtl/lib``, two
instantiated ``sg13g2_nor2b_1`` cells, since the kit has no single cell for
the function. Synthesis keeps both cells with their names
(``u_ppia_hold.u_hold``, ``u_ppia_hold.u_gate`` and port B alike). The
bench (17 of 17), mutants, coverage and the four-state script passed on the
change, and the rtl and equivalence checks passed on its floorplan netlist.

The registers that the rtl check left without a partner on r13j were read
from its ``points.txt`` and logs, and traced in both netlists. The table
below gives, for the registers that keep their name in both designs, what
the check reads differently.

==============================  =======  =======  =====================================================
Register                        Clock    Reset    Cause
==============================  =======  =======  =====================================================
``u_fifo_a.bist_addr[7:0]``     differs  same     the root gate's enable register is ``fifo_enable[0]``
                                                  in the RTL and ``core_enable`` in the netlist, which
                                                  synthesis merged
``port_hold[1:0]``,             same     same     merged into ``bist_busy``, with the same clock and
``router_stop``                                   reset; no flop of their own
``fifo_enable[0]``              same     same     merged into ``core_enable`` (an inverted flop whose
                                                  clear implements the set)
``u_ppia_reset.sync_stage1/2``  same     differs  the reset reads ``port_hold[0]`` in the RTL and
and port B                                        ``bist_busy`` in the netlist, through the hold gating
==============================  =======  =======  =====================================================

No set differs. The 127 netlist registers left without a partner each have
an RTL twin of the same name (FIFO A core side and BIST 61, FIFO B core
side 22, router 22, router outputs 14, release 8), and 34 further RTL
registers have no flop of their own after merging. The same registers and
merges stand in the floorplan netlist, on which the check passes, and the
two netlists reach the same logic from every flop, SRAM and bank input,
so the check's outcome does not follow a difference in logic. On r13j the
proof left 5,729 AND nodes undecided, against none on the floorplan
netlist. Section 6 gives the outcome on r15's final netlist.

3. Stand-in chain for the rtl check
-----------------------------------

While the rtl check on the final netlist stands in ``signoff/pending``,
``make rtl-floorplan`` stands in for it. It used to run the rtl check on
the top's floorplan database while the full run's equiv check compared the
final netlist with the synthesized one, which left the floorplan netlist
and the synthesized netlist unlinked. The target now runs the rtl and
equiv checks together on the floorplan database, with the synthesized
netlist of the same run as ``files.synth``. Each link is then a check of
the command on the same files:

=================================  ==========================  ==============================
Link                               Check                       Run
=================================  ==========================  ==============================
RTL to floorplan netlist           rtl                         ``make rtl-floorplan``
floorplan netlist to synthesized   equiv                       ``make rtl-floorplan``
synthesized to final netlist       equiv                       full sign-off of the top
=================================  ==========================  ==============================

4. Antennas that sign-off does not see
--------------------------------------

The kit's antenna deck takes any diffusion on a whole net as the gate's
diode, so a gate that its driver or diode reaches only through a higher
metal passes on the lower ones. The own script ``check-antenna-strict``
writes a stricter copy of the deck at run time, in which a diode counts
only where the layer under test joins it, and fails above a ratio of 220
against the limit of 200. It failed as it must on a generated case of two
gates on 400 um Metal2 wires (616.1 each), one of which the kit's deck
flags. On r13i it found three top nets into bank 3 above 220:

================================  =======  =======  =========================================
Net, top to bank 3                Ratio    Layer    Wiring
================================  =======  =======  =========================================
``bank_wr_data[246]``, wr_data    455.9    Metal3   232 um Metal3 and 460 um Metal5 from a
[54]                                                register 700 um west of the pin
``bank_wr_data[231]``, wr_data    296.7    Metal3   205 um Metal3, 572 um Metal5
[39]
``net1883``, scan_in[7]           271.5    Metal2   625 um Metal2 from the top's scan input
================================  =======  =======  =========================================

Each bank input has a diode of its own, but the bank's clock tree hold
cells fill the pin's row, so the diode lies 20 to 33 um from the pin and
the bank's router joins it on Metal3 or Metal4. The first gate at the pin,
a hold cell, then carried the top's wire on Metal2 and Metal3 with no
diffusion. The top now places a diode on its own side of every bank input
pin before global routing (384 diodes, besides the 260 at the bank
outputs). Six further nets stood from 200 to 220 on r13i, none across a
bank edge: two FIFO SRAM inputs (210.4, 203.4), a hold cell on a FIFO data
net (203.7), and ``net10715`` inside every bank (200.1, between margin
repeaters).

5. Margins that a rebuild keeps
-------------------------------

The flow's extraction and sign-off's differed by up to 0.047 ns on one path
(r12m). The ECO's repair targets now stand above sign-off's bars by that
much: the bank's hold margin rose from 0.03 to 0.06 ns, and the top's last
round targets 0.05 ns of setup and of hold (0.02 and 0.04 before). The
top's mending and closing rounds already kept 0.07 ns of hold and 0.15 ns
of setup, and its first repair 0.3 ns of setup.

The bank's setup margin could not be raised this way. Its worst setup path
is the clock-gating check of the root clock gate, ``clk_enable`` to
``u_root_gate.u_cell/GATE``. The port's budget of 4.5 ns counts from the
bank's mean register clock at 2.53 ns (slow corner), while the gate is
checked against its own clock at 0.09 ns, so the tree's insertion below the
gate is spent on this path. The path holds only the port buffer
(0.129 ns) and the wire to the gate, 343 um south of the pin, and the
repair found nothing to change on it (RSZ-0062, its target of 0.3 ns left
unmet). The flow's final report read the path at +0.14 ns and sign-off at
+0.002 ns. A trial in one session with the slow corner alone and with
both corners loaded gave 0.00 ns either way, so the difference does not
come from the choice of reference register. The margin needs a change of
the structure, such as the enable registered inside the bank or a shorter
tree below the root gate, and stays listed.

6. Results
----------

The bank's sign-off in r15 passed every check (SIGNOFF PASS, 28 checks).
The top's first sign-off in r15 failed on output hold at the fast corner
in every mode: ``pps_seq[3]`` at -0.032 ns, with ``pps_seq[2]`` and
``pps_seq[0]``, three of 317 endpoints. The ECO rounds time output ports
but left them, since their hold cells went only on register and macro
pins, and the closing round had passed over 36 such endpoints in its three
modes. A port round (``5_8_eco_ports``) now gives a port that is short of
hold its cells ahead of the port buffer that drives it. It ran on r15's
routed top inside ``make top-eco``, after the four rounds that r15 had
already made, and added 13 hold cells and 2 resizes, rerouting 32 nets
(run r15p). A rebuild from a clean clone runs the same rounds and then this
one. The top's sign-off of r15p gave SIGNOFF OPEN with 29 checks passed,
the faults check among them (5 of 5), and the rtl check open on its
'tool:' row alone.

The figures of the signed runs are given in the following table, against
r13i and r14f before the changes.

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
Bank verdict                        PASS (r14f)       PASS (r15)
Bank setup, slow corner             +0.002 ns         +0.002 ns
Bank hold, fast corner              +0.030 ns         +0.048 ns
Bank power (sign-off)               13.12 mW          13.12 mW
Top verdict                         OPEN, rtl (r13i)  OPEN, rtl (r15p)
Top setup, slow corner              +0.057 ns         +0.043 ns
Top hold, fast corner               +0.036 ns         +0.060 ns
Port skew, core_clk, slow corner    0.485 ns          0.386 ns
Port skew, ppib_clk, slow corner    0.401 ns          0.378 ns
Clock slew, typical corner          138.4 ps          114.9 ps
Top power (sign-off)                104.6 mW          104.5 mW
Static IR, sign-off, top            0.86%             0.81%
Top cells synthesized               38,333            37,741
Top cell area                       1,038,035 um2     1,040,003 um2
Top wire length                     3,641,076 um      3,608,041 um
Mutants caught at the top           27/30, 17/20      26/30, 17/20
Flat timing, setup, slow            +0.027 ns         +0.007 ns
Flat timing, hold, fast             +0.003 ns         +0.025 ns
IR at 1.25 x full load, VDD         21.65 mV          20.78 mV
Partial update against full load    54.5%             54.3%
Idle against full load              5.7%              5.5%
==================================  ================  ================

The synthesized top is 592 cells smaller than r13i's. The top's setup is
0.014 ns thinner, and port skew has 0.1 ns more room.

7. Worst paths
--------------

The worst paths of the signed runs are given in the following table, each
at the corner that binds it.

=====  ======  =======  =========  ===================================================================
Level  Check   Corner   Slack      Path
=====  ======  =======  =========  ===================================================================
bank   setup   slow     +0.002 ns  ``clk_enable`` to ``u_root_gate.u_cell/GATE``, a clock-gating check
bank   hold    fast     +0.048 ns  ``packed_second[22]`` to ``u_packer.hold_q[9]/SCD`` (scan link)
top    setup   slow     +0.043 ns  ``u_router.frame[1]`` to ``u_router.fill_limit[5]/D``
top    hold    fast     +0.060 ns  ``u_parser_a.data2_low[3]`` to ``u_parser_a.data1[3]/D``
top    output  fast     +0.106 ns  ``pps_data[20]`` register to its port
flat   setup   slow     +0.007 ns  ``u_router.frame[0]`` to ``u_router.fill_limit[5]/D``
flat   hold    fast     +0.025 ns  ``u_bank0/packed_second[22]`` to ``u_bank0/u_packer.hold_q[9]/SCD``
=====  ======  =======  =========  ===================================================================

The top's worst setup path starts at the router's frame registers behind
``u_gate_router`` (clock at 4.37 ns) and runs through 25 levels of logic to
``fill_limit[5]``, whose clock the closing round had delayed by a buffer for
0.15 ns of flow margin. Sign-off reads it at +0.043 ns and flat timing,
which reads the flow's own parasitics, at +0.007 ns. Flat hold inside a
bank is 0.023 ns worse than in the bank's own sign-off, since the top's
tree reaches the bank's clock pin with its own slew.

8. Own scripts, stand-in and hand-off
-------------------------------------

``make own-checks`` on r15p and r15 passed every script but one: gating
(94.7%), four-state, scan shift (52 chains, 23,324 flops, the longest 455),
SRAM select, power ratios (partial 54.3%, idle 5.5% of 114.8 mW), IR
(20.78 mV VDD and 18.26 mV VSS at 1.25 times full load, 14.22 mV at
``bist``) and flat timing in all three modes. The strict antenna check
passed the bank (one net at 200.1, inside every bank between margin
repeaters) and failed the top:

=========================================  =======  =================================================
Net                                        Ratio    Verdict
=========================================  =======  =================================================
input of FIFO B's SRAM ``u_sram_hi``       238.8    over 220: Metal3 130.5, Metal2 89.2, Metal4 18.3
second input of the same SRAM              205.3    allowed
two top nets at (1868, 1011), (534, 1143)  201.1    allowed (200.2 for the second)
``net10715`` in each of the four banks     200.1    allowed
=========================================  =======  =================================================

The three nets into bank 3 that failed on r13i are below 200 with the
diodes on the top's side. The SRAM's LEF gives its inputs antenna area,
and the top's antenna repair and sign-off's antenna check passed the net,
so the diffusion that the kit's deck counts on it is not joined at Metal3
or below. Where it is joined was not traced. The fix at the cause is the one made at the banks, a diode on the
top's side of each SRAM input before global routing, and it needs another
layout. The item stands in ``signoff/pending``.

``make power-reports`` on r15p and r15 wrote the power of the
``workload``, ``partial`` and ``idle`` runs by level and part, and static IR
per rail with the worst instance and each tap's current, kept in
``runs/r15p_reports``. At full load the block draws 132.6 mW with its
SRAMs (17.9 mW), of which the clock network is 51.9 mW, and each rail's
five taps carry 110.6 mA, from 16.1 to 27.0 mA a tap.

``make rtl-floorplan`` passed rtl and equiv on the floorplan netlist,
the floorplan rule script passed on r15p and r15, and ``make handoff``
built its 37 views from r15p and r15 with its three checks passing (the
bank's cell placed four times in the top GDS with all 8,677,874 shapes,
18 stand-alone SDCs, the pin order of 585 ports). The rtl check on r15p's
final netlist fails as it did on r13i (3,351 of 8,634 registers' next
states, the port reset synchronizers' resets, 18 FIFO A SRAM inputs), so
the wrapper did not change its outcome, and its 'tool:' row stays with the
attempt recorded in section 2.

9. Open
-------

- The top's rtl check, a 'tool:' row in ``signoff/pending``.
- The strict antenna check on the top (238.8 at a FIFO B SRAM input).
- The bank's setup margin (+0.002 ns) and the top's flat setup margin
  (+0.007 ns), both below the 0.047 ns of extraction difference.
- Top mutants caught fell from 27 to 26 of 30, over the bar of 26: mutant
  4 in ``cdc_fifo.sv``, set aside on r13i, was drawn on r15p and survives.
- r15p is r15's routed top with the port round, not a second clean
  rebuild. A clean clone of ``d226c24`` runs the same stages in the same
  order, and the flow has repeated exactly at its pinned thread counts
  (r13j against r13i), but that rebuild was not run.
