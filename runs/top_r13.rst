..
   ===========================================================================
   top_r13.rst  --  gated counter synchronizers and repeaters, partial power
   ===========================================================================

Top runs r12l and r13 to r13i
=============================

1. Purpose
----------

Partial-update power missed its limit in every run so far (58.0% of full
load against 55% on r12j). Run r13 lays the top out again from synthesis
after an RTL change for that miss (commits ``b336c2b`` and ``9beba8b``),
and r13e is its ECO and sign-off. Run r12l is ``make -j2 signoff`` on a
clean clone of the RTL before the change (commit ``982a2bf``), the first
with the last ECO round inside ``make top-eco``. Run r13g lays the change
out again with the mending round, and r13h and r13i add a closing ECO
round for the misses of r13g.

2. Where partial-update power goes
----------------------------------

The power script's runs were repeated on the netlists of r12l after the
clock tree (the top's ``4_cts`` and the bank's), without parasitics, and
power was summed by instance name. These figures are estimates, and the
ratio came out at 58.2% against 58.0% on the final netlists of r12j. The
standard-cell power of the two runs, in mW, is given in the following
table.

====================================  ========  =======  =====
Registers                             Workload  Partial  Flops
====================================  ========  =======  =====
bank repeater stages, data            1.44      1.46     256
port B counter synchronizer, stage 1  0.55      0.55     96
port B counter synchronizer, stage 2  0.55      0.55     96
port B split registers                0.28      0.28     48
bank repeater stages, line            0.25      0.24     44
all top and bank cells                94.24     54.81    --
====================================  ========  =======  =====

These registers load in every cycle, so their clock pins draw the same
power whether or not their data moves. In partial update, port B is in
ULPS and banks 2 and 3 are stopped, yet port B's counter synchronizers and
the repeater stages of banks 2 and 3 were clocked on. Together they are
about 3 mW of the 54.8 mW, with their clock branches on top.

3. RTL change
-------------

Two root gates, ``u_gate_count_a`` and ``u_gate_count_b``, now clock each
port's counter synchronizers and split registers. They take the enables of
the port's FIFO read side, which close only while the port is in ULPS and
its Gray counters are still. The bank repeater stages load a beat and the
cycle after it and otherwise hold, so that synthesis puts them behind
inferred gates (192 against 186). The RTL carries two assertions for these
registers, described in DSIRX Verification Plan, section 3, each seen to
fail on a broken copy. The bench, coverage and mutants checks pass (27 of
30 and 17 of 20 mutants caught, the same survivors as before). The
synthesized netlist of ``9beba8b`` is identical to that of ``b336c2b``,
on which r13 was laid out, because the assertions are not synthesized.

On the netlists of r13 after the clock tree, by the same method, the ratio
came to 54.75% (50.90 of 92.97 mW, idle 4.7%): the repeater data registers
save 1.12 mW in partial update and 0.77 mW at full load, port B's
synchronizer and split registers 1.66 mW, and the clock buffers 1.34 mW.

4. Runs r13 and r13e
--------------------

The top was laid out from synthesis on commit ``b336c2b`` with bank r14f's
views (the bank of r12l, whose sources did not change), and its ECO ran
with the last round (r13e). Sign-off of r13e, on commit ``9beba8b``, gave
SIGNOFF FAIL with 24 checks passed::

   fail hold/func/fast_1p32V_m40C: -0.12151 ns (at least 0), u_parser_a.bytes1[1]$_DFF_PN0_/Q to u_parser_a.bytes0[1]$_DFF_PN0_/D; 4 of 18063 endpoints miss
   fail slew/func/typ_1p20V_25C: 363.58 ps (at most 150), pps_data[18]$_DFF_PN0_/CLK; 9 of 8776 pins over
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__28185_/X 16 (at most 8)
   fail registers: 3372 of 8655 registers' next states differ from the RTL
   fail slice_bank: build/signoff/slice_bank/report.json says PASS, but changed since: rtl/top/repeater_stage.sv, rtl/top/status_regs.sv, rtl/top/dsirx.sv

Setup passes at +0.065 ns. The levels miss only asks for the bank's
sign-off to run again on the new sources. The rtl miss is not explained:
the equivalence check of the same netlist against its synthesized netlist
passes, the gate-level bench runs pass, and the differing registers lie
mostly in units that the change does not touch (1,023 in the configuration,
128 of FIFO write data, 22 in the release unit). The same check on the
same database with the assertions written as concurrent properties gave
the same result. Other figures: power 105.9 mW, IR 0.88%, port skew
0.48 ns, 363,215 vias.

The own scripts on r13e: gating, scan shift, SRAM select and IR (VDD
21.78 mV at 1.25 times full load) pass. Partial-update power came to
55.2% (64.2 of 116.2 mW, idle 5.7%), against 58.0% before the change.
Flat timing missed (setup -0.155 ns and hold -0.198 ns at the slow corner,
hold -0.135 ns at the fast one). The four-state check did not run on the
RTL, because Icarus rejects the assertion block's function
(``byte_binary``), and the concurrent form of the assertions does not parse
in Icarus either.

5. The rtl check on netlists before layout
------------------------------------------

To see whether the rtl miss follows the RTL change, five RTL versions were
synthesized and floorplanned (``make top-floorplan``, bank r14f's views),
and sign-off's rtl check (``--only rtl``) ran on each floorplan database
(``2_floorplan.odb``, with its tie cells) in place of the final one:

=======  ============================================  ==========================
Version  RTL                                           rtl check
=======  ============================================  ==========================
V0       the frozen RTL (laid out by r12l)             FAIL, 2,746 registers
V1       commit ``b336c2b`` (the RTL of r13e)          PASS, 6 of 6
V2       frozen RTL and the repeater load only         PASS, 6 of 6
V3       frozen RTL and the counter gates only         PASS, 6 of 6
V4       V1 with the counters on the FIFO clocks       FAIL
=======  ============================================  ==========================

V0       the frozen RTL (laid out by r12l)             V0 fails with the same signature as r13e (the port reset synchronizers'
resets, ``port_hold`` and ``fifo_enable`` without a partner, FIFO A's read
side), although r12l's final netlist of the same RTL passes; V1 passes,
although r13e's final netlist of the same RTL fails. The equivalence check
of r12l and of r13e against their own synthesized netlists passes. The
outcome thus follows the netlist's structure, not the RTL: neither change
makes the final netlist differ from its RTL. On r13e the item would stand
in a pending row whose reason starts with 'tool:', with the equivalence
check and the floorplan netlist's rtl check as the stand-in.

6. Run r13g: the gating change with the mending round
------------------------------------------------------

The assertions were rewritten in immediate form with the split counters'
expected values as generate assigns, which Icarus compiles (the four-state
check of the RTL passes), and each was seen to fail again on its broken
copy. The router's beat line and frame position registers now load only
when their value changes, so that synthesis gates them (197 inferred
gates, from 192). With the mending ECO round merged in, ``make -j2
signoff`` ran on a clone of the change with the bank's routed runs copied
in: the bank's sign-off on the new sources gave SIGNOFF PASS (27 checks),
and the top was laid out from synthesis and repaired in all three ECO
rounds (run r13g). Its routing and antenna steps ended without a violation.

The top's sign-off of r13g gave SIGNOFF FAIL with 25 checks passed::

   fail setup/func/slow_1p08V_125C: -0.036218 ns (at least 0), u_release.head[2]$_DFFE_PN0P_/Q to latency[3]$_DFF_PN0_/D; 5 of 18514 endpoints miss
   fail port_skew/func/slow_1p08V_125C/ppib_clk: 0.52482 ns (at most 0.5), u_parser_b.g_refill[48].source[5]$_DFF_PN0_/CLK at 3.097, mean 2.572
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__28590_/X 16 (at most 8)
   fail registers: 3358 of 8641 registers' next states differ from the RTL

The record check failed only because the run was compared with the main
line's figures. Hold passes (+0.083 ns slow, +0.039 ns fast), clock slew
138.3 ps at the typical corner, power 104.6 mW, IR 0.86%. The rtl miss has
the signature of section 5. The fanout miss is a clock buffer that the
tree builder put under one of the inferred gates, as in r13e; the setup
miss is on the release latency registers, which the mending round's
resizes took from -0.043 to -0.038 ns on its own wires.

The own scripts on r13g: partial-update power **passes** at 54.5% of full
load (62.5 of 114.8 mW, limit 55%), idle at 5.7%; gating (94.7%),
four-state (RTL and netlist), scan shift, SRAM select and static IR
(21.65 mV on VDD) pass. Flat timing misses: setup -0.070 ns
(``u_parser_a.position[2]`` to ``u_parser_a.data1[9]``) and hold -0.141 ns
at the slow corner (``scan_in[49]`` to the scan input of
``u_fifo_b.capture_data[37]``).

7. Runs r13h and r13i: the closing round
----------------------------------------

Each miss of r13g was traced on its routed database, and a closing ECO
round (``5_7_eco_close``) now follows the mending round in ``make
top-eco``. Like the mending round, it times the last routed result in
every mode on the extracted wires, each mode in a session of its own, and
the func session lists the edits, which the round's own session applies
without timing them. It adds four kinds of edit, one for each miss:

- The release latency registers end a path of about 45 cells from
  ``u_release.head``, while the paths that they start keep over 4.7 ns of
  setup slack. A register whose data input stays under 0.15 ns of setup
  slack after the resizes gets a ``sg13g2_buf_1`` on its clock pin
  (0.126 ns at the slow corner, the lower quartile of this layout's
  ``sg13g2_buf_1`` cells with one short load), where its other inputs keep
  0.07 ns of hold beyond the cell's 0.208 ns and the paths from it keep
  0.10 ns of setup. Its scan link gets a cell of the same kind when it
  would lose its hold margin. Nine registers qualified (the six latency
  registers and three parser registers under 0.15 ns).
- Flat timing counts core_clk's port budgets from a bank register
  (``u_bank1/u_prefetch.read_ptr[1]``, 3.32 ns at the slow corner), about
  0.22 ns earlier than the register that the top's sign-off picks, so
  ``scan_in[49]`` met hold at the top and missed it flat. The scan inputs
  now keep 0.35 ns of hold slack in this round, which gave
  ``u_fifo_b.capture_data[37]`` a ``sg13g2_dlygate4sd3_1``.
- The fanout miss is the root buffer of an inferred gate's tree of 70
  registers, which the tree builder left driving the sixteen buffers of its
  last level directly. A clock driver with more than eight loads (antenna
  diodes aside) gets a copy beside it, fed from the same net, for each
  further group of loads in order along x, so that no load changes depth.
- Sign-off takes port skew against the mean over all registers of the
  clock, and counts the head of a scan chain as a port register:
  ``u_parser_b.g_refill[48].source[5]``, fed by ``scan_in[36]``, sits
  below an inferred gate 0.55 ns after port B's mean on this round's
  wires. A port register later than its clock's mean by more than 0.40 ns
  moves its clock pin to the input net of the buffer that drives it, where
  that net's driver lies within 150 um and the paths into the register keep
  the setup margin. Each endpoint of a path from it that would lose the
  hold margin gets a hold cell: here the scan link to
  ``g_refill[48].source[0]`` (0.107 ns) got a ``sg13g2_dlygate4sd2_1``.

The round ran on a copy of r13g's routed database with ``make top-eco``,
which skipped the three rounds already written. Run r13h was its first
complete run, before a late port register could move (the register above
was found and kept for its scan link's hold). Its sign-off was stopped
once the timing checks had run: slack (57 of 57), electrical (the fanout
now passes) and 31 of 33 clock items passed, and port B's skew missed as
before (0.525 ns). Flat timing passed in every mode (setup +0.027 ns, hold
+0.025 ns slow and +0.003 ns fast).

Run r13i is the round as committed, again on a copy of r13g's routed
database. It resized 3 cells and added 20 hold cells, 9 clock pin cells,
8 hold cells for those and for the moved register, 1 moved clock pin and
1 driver copy; 83 nets were routed again with no violation, and the
antenna step added 9 diodes. The top's sign-off of r13i, with the rtl
check in ``signoff/pending`` as a 'tool:' row (section 5), gave SIGNOFF
OPEN with 29 checks passed and rtl open::

   fail registers: 3358 of 8641 registers' next states differ from the RTL: at_boundary, fifo_a_wr_data[0], ...
   SIGNOFF OPEN dsirx (not signed off): 29 passed; open: rtl; not applicable: lock, frozen, rebuilt, faults

The rtl miss has the signature of r13e and r13g, and ``make rtl-floorplan``
passes on the same RTL's floorplan netlist (6 of 6). The first sign-off
run of r13i, before the row was written, gave SIGNOFF FAIL on rtl alone
and wrote the run's figures to ``runs/signoff.csv`` (``--record``). The
own scripts on r13i and its bank all pass. The figures of both runs, from
their sign-off and own scripts, are given in the following table.

=====================================  ==================  ==================
Figure                                 r13g                r13i
=====================================  ==================  ==================
Setup WNS, slow corner                 -0.036 ns           +0.057 ns
Hold WNS, fast corner                  +0.039 ns           +0.036 ns
Port skew, worst clock                 0.525 ns (ppib)     0.485 ns (core)
Port B skew                            0.525 ns            0.401 ns
Clock fanout over 8                    1 pin (16)          none
Clock slew, typical corner             138.3 ps            138.4 ps
Power at full load (sign-off)          104.6 mW            104.6 mW
IR drop, sign-off                      0.86%               0.86% (10.4 mV)
Checks passed, sign-off                25                  29, rtl open
Flat timing, setup                     -0.070 ns           +0.027 ns
Flat timing, hold slow and fast        -0.141, +0.001 ns   +0.025, +0.003 ns
Partial update against full load       54.5%               54.5%
Idle against full load                 5.7%                5.7%
Static IR at 1.25 x full load, VDD     21.65 mV            21.65 mV
=====================================  ==================  ==================

The core_clk port skew of r13i (0.485 ns at ``pps_data[17]``) is within
0.015 ns of the limit. The closing round saw these PPS registers 0.51 ns
late on its own wires and left them, because the buffer above their leaf
stands more than 150 um away.

``make -j2 signoff`` then ran on a clean clone of commit ``77850cf``, the
landing of the change (run r13j). The bank's sign-off gave SIGNOFF PASS
(27 checks) on a database, DEF and netlist equal byte for byte to those
of r14f. The top's databases equalled r13g's at every stage through
routing, and its final database, DEF and netlist after all four ECO rounds
equalled r13i's byte for byte. The SPEF differs in its date line alone,
and the GDS files, which carry dates, were not compared shape by shape. The top's sign-off of r13j gave SIGNOFF OPEN with 28 checks passed
and rtl open, its record check writing the run's figures (the same as
r13i's) rather than comparing them. ``make rtl-floorplan`` and the own
scripts of r13j had not finished when the session ended; those of r13i
stand for the same database.

8. Open
-------

The rtl check on the final netlist stays open as a 'tool:' row, with
``make rtl-floorplan`` and the equivalence check standing in. The core_clk
port skew has 0.015 ns to spare.
