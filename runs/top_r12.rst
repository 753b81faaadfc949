..
   ===========================================================================
   top_r12.rst  --  top laid out with the SRAM clock taps, and the new ECO
   ===========================================================================

Top runs r11f, r12 and r12e
===========================

1. Purpose
----------

Run r12 lays the top out again from synthesis (commit ``cb430fa``, with
``make top-route`` on the views of bank run r14 after its clock tree), the
first run with the CDC SRAMs' clock pins on an early tap of their branch
(``flow/top/post_cts.tcl``). Its ECO (r12e) and the repeat of r11's ECO on
r11's routed database (r11f) both use the ECO of commit ``8b81165``: clock
leaf repeaters halfway to a far driver, placed before the port-skew delay
cells, and delay cells on any endpoint that hold repair leaves.

2. Why the ECO changed
----------------------

Run r11e's estimate had left hold at -0.26 ns on ``pps_data[8]``. Timing
r11's routed database with the ECO's edits alone, in a session of its own,
showed the cause: the clock repeater on ``net22999`` stood at the centre of
its seven loads, far from the wire buffer that drives the net (1.1 mm on
the like net ``net23000``), so its input sat at the end of the long wire,
with a 0.57 ns edge at the slow corner, and the leaf came 0.47 ns later at the
fast corner (capture clock 1.94 -> 2.33 ns), against a launch from
``u_config.active[872]`` on the config clock at 1.47 ns. Before the ECO the
same path met hold by 0.085 ns. A repeater whose driver stands more than
100 um from its loads now goes halfway between them; the leaf then moves
from 4.48 to 4.80 ns at the slow corner at worst (``net22999``), and 0.07 to
0.22 ns on the others. Because the repeaters move port registers later, the
port-skew delays are now placed after them, on the tree as it will stand
(mean 4.52 ns against 4.40 before). The repair on r11's database then ended
at hold +0.08 ns (its margin) and setup -0.07 ns, at the enable of
``u_gate_config``, where r11e had -0.26 and -0.08 ns.

The hold-cell pass found no endpoint left in either run, so it added no
cell there. Tried before repair on r11's database on the 20 worst of 697
endpoints, it mended all 20 with 51 cells.

3. Run r11f: r11's layout, the new ECO and sign-off
---------------------------------------------------

On six threads the ECO took two hours, most of it in four passes of
detailed routing with antenna repair between them. Its repair, as the ECO
estimates it with sign-off's capacitance::

   worst slack max -1.01   ->  -0.07   (u_gate_config.u_cell/GATE)
   worst slack min -0.78   ->  +0.08   (199 hold buffers)
   [INFO FLW-0962] clock leaf repeaters: 23
   [INFO FLW-0984] port registers delayed: 4
   [INFO FLW-0951] nets routed again: 53129

The sign-off command on r11f (``signoff run signoff/dsirx.toml``, every
check, 35 minutes at 7 threads) passed 26 checks, among them drc, lvs,
levels, ir, power, routing, antenna, crossings, equiv, gatesim and the port
skew of every clock, and gave SIGNOFF FAIL on these:

============  ================================================================
Check         Miss
============  ================================================================
slack         setup -0.357 ns at the slow corner in func and bist on 3 of
              18,490 endpoints: ``u_core_reset.sync_stage2`` to the enable
              of ``u_gate_config``, whose ``nand4_1`` drives 107 fF of
              re-routed wire at a 1.9 ns edge, and whose launch clock an ECO
              repeater made 0.27 ns later (358 fF on its leaf)
slack         output hold -0.168 ns at the slow corner (99 of 305 outputs)
              and -0.017 ns at the typical one (20), ``u_bank3/dec_data`` to
              ``dec3_data`` and the other banks' decoder outputs: the bank's
              clock pin is reached at 1.31 ns and its output at 3.90 ns,
              while the port budgets count from the port registers' mean
              clock, near 4.1 ns. The bank's views give the same
              clock-to-output as r13f's, and r10f met these outputs, so the
              difference lies in r11's tree and ECO
slack         hold -0.086 ns at the fast corner on 4 scan links
              (``port_a_count[95]`` to ``u_fifo_a.commit_pointer[7]/SCD``),
              and -0.050 ns at the slow corner on ``u_bank3/bist_done`` to
              ``u_mbist.bank_done_in[3]``
clocks        slew 208 ps at the typical corner (limit 150 ps) on 10 of
              8,770 clock pins, the worst ``u_cfg_sync_b.acknowledge_sync``
electrical    capacitance 324.7 fF (limit 300 fF) on 4 pins at the slow
              corner, ``port_a_count[77]/Q`` and hold buffer ``hold24860``
              among them: nets that the ECO made, estimated from placement
macros        ``lef/slice_bank``: the bank master in the top's database was
              that of the abstract after the clock tree, with obstructions
              widened to the outline, not the routed bank's LEF
============  ================================================================

Sign-off's power figure (107.9 mW) now counts the four banks at 13.13 mW
each and the FIFO SRAMs (58.2 mW of macros in all); the top's own cells
draw 55.4 mW (internal 39.1, switching 16.3), as in r10f.

The ECO's estimate and sign-off part on the nets that the ECO routed again:
the repair read them at their placement estimate, and detailed placement
after the repair moved 53,000 cells by 1.3 um on average, so that nearly
every net was routed anew. The enable of ``u_gate_config`` came out 0.29 ns
later than estimated, and the four capacitance misses are on such nets.

For the macros miss, ``flow/top/final_masters.tcl`` reads the final DEF
again on the routed bank's LEF (editing a master's obstructions in the
database had no effect). On a copy of r11f, the sign-off command's macros,
grid and routing checks then passed (``signoff run --only
macros,grid,routing``, 11 of 11, 7 of 7 and 6 of 6). The step is now the
last of ``make top-eco``.

4. Run r12: layout with the SRAM clock taps
-------------------------------------------

At 8 threads synthesis took 1.2 minutes, placement 12, the clock tree 11,
global routing 10 without overflow and detailed routing 77 (0 violations
after 17,065 in its first pass)::

   Metal2          352234        127261           36.13%             0 /  0 /  0
   Metal3          576388        219417           38.07%             0 /  0 /  0

The taps after the tree moved nine SRAM clock pins. FIFO A's write clock
pins stand at 2.54 ns, FIFO B's at 3.13 ns, as in the trial on r11, and the
repair after the tree put in 6,827 hold buffers against r11's 6,978; it
ended at setup -0.20 ns and hold +0.05 ns with placement wires, as r11 did.

5. Run r12e: the ECO and sign-off
---------------------------------

The ECO's repair, as estimated with sign-off's capacitance::

   worst slack max -1.00   ->  -0.02
   worst slack min -0.67   ->  +0.08   (227 hold buffers)
   [INFO FLW-0962] clock leaf repeaters: 24
   [INFO FLW-0984] port registers delayed: 6
   [INFO FLW-0951] nets routed again: 52837

It ran before the final-masters step joined ``make top-eco``, so that step
ran on its own (``make top-final-masters``) before sign-off.

The sign-off command on r12e (every check, 29 minutes at 8 threads) passed
27 checks, macros among them after the final-masters step, as well as drc,
lvs, levels, ir (0.83%, 9.9 mV), power and the port skew of every clock
(0.46 ns, limit 0.5 ns), and gave SIGNOFF FAIL on these:

============  ================================================================
Check         Miss
============  ================================================================
slack         setup -0.520 ns at the slow corner in func and bist on 2 of
              18,490 endpoints, ``merge_b_bytes[4]`` to
              ``u_parser_b.bytes1[3]``: a path through six of the tree's
              hold buffers, whose routed nets came out at up to 216 fF, and
              whose capture clock passes two ECO repeaters (467 fF on the
              first)
slack         output hold -0.194 ns at the slow corner (98 of 305 outputs)
              and -0.068 ns at the typical one (49), the banks'
              ``dec_data`` to the ``decN_data`` ports, as in r11f
slack         hold -0.070 ns at the fast corner on 14 endpoints
              (``port_a_count[2]`` to ``port_a_count[3]`` and other links of
              the port A counters), -0.062 ns at the slow corner on
              ``u_bank3/bist_done`` to ``u_mbist.bank_done_in[3]``
clocks        slew 307 ps at the typical corner (limit 150 ps) on 23 of
              8,770 clock pins, the worst ``u_power.reset_n_seen[1]``
electrical    capacitance 329 fF (limit 300 fF) on 5 pins at the slow
              corner, ``port_a_count[77]/Q`` the worst; FIFO B's
              ``u_sram_hi`` output ``B_DOUT[2]`` drives 86.5 fF (limit
              64 fF) at the slow corner and over its limit at every corner;
              slew 2.73 ns (limit 2.51 ns) on 2 pins at the slow corner,
              ``hold31299/A`` and ``_54907_/Y``
============  ================================================================

The top's own cells draw 55.3 mW at full load (internal 38.9, switching
16.4, clock 21.4 mW), with 58.2 mW of macros, 107.8 mW in all.

6. Why the ECO's estimate failed: every net was routed again
------------------------------------------------------------

Both ECOs routed 53,000 nets again, every signal net of the top, against
16,500 in r11e. The ECO script keeps a table of each net's pins before the
repair in a variable ``before``, and routes again only the nets whose pins
changed. The clock slew script, sourced in the same scope, now logged each
repeater's arrival in a variable of the same name, so that the table was
lost and every net's wires were destroyed. The router then laid out the
whole top again against the repair's estimates: in r12e the path above
gained at least 0.5 ns, in r11f the enable of ``u_gate_config`` 0.29 ns, and the
capacitance and slew misses are on such nets.

The ECO's variables now have names of their own (``eco_nets_before`` and
so on), and cells that the repair left alone are locked while detailed
placement legalizes the rest (commit ``0a821cc``). Run on r11's routed
database up to the global route, the same repair (-0.07 ns setup, +0.08 ns
hold) then legalized 2,537 cells, 0.8 um on average, and routed 5,074 nets
again. Its runs on r12 are in section 7.

The output hold misses at the banks' decoder ports may have a second
cause: the ECO reads the SDC once, before its repeaters and delay cells
move the port registers' mean (4.39 to 4.51 ns at the slow corner in r11f),
while sign-off reads it on the final tree. Sourcing the SDC again inside
the ECO crashed OpenSTA in an earlier run (see the ECO script), so the next
ECO needs another way to take the new reference.

7. Runs r12f and r12g: the fixed ECO on r12
--------------------------------------------

The fixed ECO (commit ``0a821cc``) ran on r12's routed database twice,
with the same repair to the last digit, as estimated with sign-off's
capacitance::

   worst slack max -1.00   ->  -0.02   (u_gate_config.u_cell/GATE)
   worst slack min -0.67   ->  +0.08   (227 hold buffers)
   [INFO FLW-0962] clock leaf repeaters: 24
   [INFO FLW-0984] port registers delayed: 6
   [INFO FLW-0957] cells locked during legalization: 50524
   [INFO FLW-0951] nets routed again: 4919

The first detailed routing pass went from 15,278 violations in its first
iteration to none in its seventh. The antenna check then found 52 nets,
and the repair put in 84 diodes. In run r12f the pass after the diodes went
from 1,363 violations to 102 and 55, and its first guide-tile iteration
then spent over an hour initializing one worker (``initMazeCost_connFig``
in the stack of the one busy thread) while the other threads waited. The
run was stopped. The ECO of the ``make signoff`` run (section 8) stopped
the same way, with 46 violations at 80% of that iteration.

The ECO is now two steps. The repair writes its database after the
incremental global route (``5_4_eco_groute.odb``, FLW-0958), and
``eco_route.tcl`` routes it, so that routing restarts without the repair.
Run r12g is the routing of r12f's repair from that database. Its first
attempt repeated r12f's first pass to the same counts. A second attempt
put the diodes in on the global route before detailed routing, as the
flow's own global route stage does. It inserted 83 diodes for 45 nets, and
the router then stopped with DRT-1231 on the scan inputs of seven flops
(``u_config.pending[463]`` among them) that had no access point, so that
order was dropped. In a third attempt the pass after the diodes stopped
after its third iteration, with the same 55 violations, and a second call
routed on from there. That call did not stall, but its 64 iterations left
the same 55 violations (45 shorts and 10 spacing, Metal2 to Metal5), nine
of them on ``net18084``, one of the nets that had a diode. The run was
stopped before its fill.

The nets that get a diode are now routed again whole. Tried on r12g's
database after its first pass (``5_4_eco_droute.odb``), the antenna pass
then destroyed the wires of the 52 nets with new diodes and went from 2,760
violations to 1,983, 1,958, 27 and none in its fifth iteration, in 13
minutes at 8 threads, with 2 nets still over the antenna ratio for the
loop's next round. The ECO's routing script now does this. No run of it
has been finished or signed off.

8. ``make signoff`` from a clean clone
--------------------------------------

``make -j2 signoff`` ran on a clean clone of commit ``bb7dbe6`` from its
start. The bank's layout came out equal to r14's (1,368,371 um of wire),
its ECO, the first bank ECO with the fixed script, routed 148 nets again,
and the bank's sign-off gave SIGNOFF PASS (27 checks; setup +0.003 ns,
hold +0.031 ns, 13.12 mW), 2 hours 6 minutes after the start. The top's
layout on the bank's views after its clock tree came out equal to r12's
(3,627,521 um of wire, 355,235 vias). Its ECO repaired to the same -0.02 ns
and +0.08 ns on the new bank's views (4,920 nets routed again), and its
routing pass after the antenna diodes stopped as r12f's did. The run was
stopped after 3 hours 7 minutes, so that the top's sign-off and the
project's own scripts did not run in it.

It ran again on a clean clone of commit ``fa5867c``. The bank came out to
the same sign-off figures (SIGNOFF PASS, setup +0.003 ns, hold +0.031 ns)
and the top's layout to the same routed database as r12 (355,235 vias).
Before the top's ECO began, the clone was brought to commit ``7ee312a``,
so that its ECO read the port budgets after its edits and routed in two
sessions: its repair gave -0.02 and +0.08 ns and routed 5,178 nets again
(r12i: 5,176, on r14f's bank views), and its first routing pass ended
clean. It was stopped in its antenna step to free the machine for r12i's
sign-off, so that ``make signoff`` has still not run to its end.

9. Runs r12h and r12i: port budgets after the edits, antenna routing in rounds
------------------------------------------------------------------------------

**Why the decoder outputs missed hold.** A session of its own on r12's
routed database, with the ECO's parasitics and edits, showed the cause
given at the end of section 6. Each port budget counts from the register
that ``at_mean_arrival`` picks, the one nearest the clock's mean arrival.
The ECO read the SDC before its parasitics and before its edits, and its
pick for ``core_clk`` was ``slice_count[0]`` (4.27 ns at the slow corner,
late arrival, with the routed wires). On the tree after the edits the pick
was ``u_core_reset.sync_stage1`` (4.55 ns) and the mean 4.40 ns, with
``port_ulps[0]``, sign-off's pick in r12e, at 4.40 ns. The repair saw
``dec3_data`` meet output hold by 0.11 ns where r12e's sign-off found the
decoder outputs 0.19 ns short. The mode SDCs now leave the interface file
to the ECO, which reads it once, after its edit scripts and with the
parasitics loaded (commit ``676ccf5``, FLW-0960).

**Run r12h** routed r12g's repaired database with the flow of commit
``fa5867c`` and was stopped in its first routing pass to free its threads,
since the same commit's ``make signoff`` run (section 8) carried the same
work.

**Run r12i** is the ECO of commit ``676ccf5`` on r12's routed database,
with the bank views of r14f, on six threads. Its repair::

   worst slack max -0.02   (u_gate_config.u_cell/GATE)
   worst slack min +0.08   (260 hold buffers)
   [INFO FLW-0962] clock leaf repeaters: 24
   [INFO FLW-0984] port registers delayed: 4
   [INFO FLW-0960] port budgets read after the edits: flow/top/dsirx_interface.sdc
   [INFO FLW-0951] nets routed again: 5176

The figures that the ECO prints before its repair (-5.39 and -2.08 ns)
are now taken without the port budgets and the crossings' bounds and are
not comparable with those of r12e. The edits now run before the
interface's derates and driving cells are read, so the port registers'
mean came out at 4.19 ns instead of 4.51 ns, and two of r12f's six
port-register delay cells (``u_power.u_sync_port_reset``) were not placed.

The first routing pass went from 12,777 violations to none in seven
iterations. The antenna check found 43 nets and the repair put in their
diodes; the pass after them went 1,142, 126 and 77 violations, and its
first guide-tile iteration then sat at 70% with 29 violations for 17
minutes in one thread (``initNet_pins_polygonCorners_helper`` in the
stack), as r12f's had. It was stopped, and the antenna step became a
session of its own (``flow/common/eco_antenna.tcl``, commit ``7ee312a``)
that routes in calls of the router's first iterations only and routes the
nets that a call leaves with a violation again whole. Run on r12i's
first-pass database with the commands that ``make top-eco`` runs from that
step on, it went::

   round 1 (after the diodes)  2,484 -> 1,950 -> 1,936 -> 24 violations
   rounds 2 to 4               109 -> 26 -> 24 -> 24, the same 24 each time
   whole schedule              24 violations after 60 iterations
   antenna check after it      0 nets

The 24 violations lie on 22 clock nets that have no diode: nine gated-clock
nets from a clock gate's ``GCLK`` to its first buffer, twelve first-level
nets of the gated and port trees, and FIFO A's write clock net at
``u_fifo_a.u_sram_lo`` (23 same-net Metal2 spacing violations at pins, and
one Metal2 short with that SRAM). None was flagged by the first pass; the
new session's first call flagged them, and routing them again whole did
not clear them. The routing rounds should not take clock nets that the
ECO did not change; that is not yet done. Finish, the final masters and
GDS then ran as ``make top-eco`` runs them.

**Sign-off of r12i** (``signoff run signoff/dsirx.toml`` with every check,
at 14 threads): 27 of 30 checks passed, drc, lvs, levels, ir (0.83%,
9.9 mV), power, routing, antenna, macros and the port skew of every clock
(0.44 ns, limit 0.5 ns) among them; the router's 24 violations are not in
the layout that the drc check reads. It gave SIGNOFF OPEN on these, each on
the pending list:

============  ================================================================
Check         Miss
============  ================================================================
slack         setup -0.016 ns at the slow corner in ``func`` and ``bist`` on
              1 of 18,490 endpoints, ``merge_b_bytes[4]`` to
              ``u_parser_b.bytes1[3]`` (-0.520 ns in r12e)
slack         hold -0.047 ns at the slow corner and -0.040 ns at the typical
              one, ``u_bank3/bist_done`` to ``u_mbist.bank_done_in[3]``, and
              -0.108 ns at the fast corner on 16 endpoints, scan links such
              as ``port_a_count[63]`` to the scan input of
              ``u_lost_sync_a.held_data[8]``, in every mode; no decoder
              output misses hold
clocks        slew 203 ps at the typical corner (limit 150 ps) on 6 of 8,770
              clock pins, ``u_core_reset.sync_stage1`` the worst (307 ps on
              23 pins in r12e)
electrical    capacitance 326.8 fF (limit 300 fF) at the slow corner on
              ``port_a_count[77]/Q``, one pin (five pins and an SRAM output
              in r12e)
============  ================================================================

Sign-off's power is 107.5 mW, the top's own cells 55.0 mW (internal 38.9,
switching 16.1, clock 21.2 mW), with 58.2 mW of macros. The layout has
3,721,521 um of wire and 370,921 vias, and its standard cells cover
1,070,933 um2.


10. Runs r12j and r12k: ``make signoff`` to its end, and a last ECO round
-------------------------------------------------------------------------

``make -j2 signoff`` ran from its start to its end on a clean clone of
commit ``6c852d5``, in 2 hours 59 minutes on this machine. The bank came out
to r14f's sign-off figures (SIGNOFF PASS, 27 checks, setup +0.002 ns, hold
+0.030 ns, 13.12 mW, 154,014 vias). The top's layout came out equal to r12's
(355,235 vias), and its ECO (run r12j) repaired and routed as r12i did, but
its antenna step left 26 router violations on 24 nets against r12i's 24 on
22, so that the routed database differs from r12i's. Its sign-off gave
SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open::

   fail setup/func/slow_1p08V_125C: -0.15639 ns (at least 0), merge_b_bytes[4]$_DFF_PN0_/Q to u_parser_b.bytes1[3]$_DFF_PN0_/D
   fail hold/func/fast_1p32V_m40C: -0.10784 ns (at least 0), port_a_count[63]$_DFF_PN0_/Q to u_lost_sync_a.held_data[8]$_DFF_PN0_/SCD
   fail slew/func/typ_1p20V_25C: 203.14 ps (at most 150), u_core_reset.sync_stage1$_DFF_PN0_/CLK; 6 of 8770 pins over
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst port_a_count[77]$_DFF_PN0_/Q 326.9 fF (at most 300)
   SIGNOFF OPEN dsirx (not signed off): 26 passed; open: slack, clocks, electrical

Hold, clock slew and capacitance are r12i's figures to the picosecond,
setup is 0.14 ns worse on the same endpoint. The lock check was not
applicable in the clone, which holds no copy of the locked limits beside
it. The project's own scripts then ran on r12j and bank base-eco: gating
94.7%, four-state, scan shift (52 chains, 23,318 flops, the longest 455)
and SRAM select passed, static IR at 1.25 times full load passed (VDD
21.02 mV, VSS 18.26 mV; ``bist`` 14.32 and 12.26 mV), partial-update power
missed at 58.0% (68.4 of 118.0 mW; idle 5.9%), and flat timing missed in
every mode (setup +0.057 ns, hold -0.317 ns at the slow corner and
-0.134 ns at the fast one). ``make signoff`` exits with an error, as it
must while these misses stand.

The ECO times func alone, and its repair reads the nets that it changes
from their placement. A last round (``5_5_eco_last`` in ``make top-eco``)
was added. It extracts the routed database, times each mode (shift, bist,
func) in a session of its own on the extracted wires, and lists the
endpoints under 0.04 ns of hold, the cells that speed up a path under
0.02 ns of setup, the clock drivers whose pins are slower than 0.19 ns at
the slow corner, and the drivers over 0.27 pF a unit of drive. A session
of its own then makes the edits and times nothing, since an edit after a
SPEF was read stopped with EST-0104 (bank run r14). On a copy of r12j (run
r12k) the check sessions found::

   [INFO FLW-1002] shift: endpoints under the hold margin: 37
   [INFO FLW-1002] bist: endpoints under the hold margin: 41
   [INFO FLW-1002] func: endpoints under the hold margin: 42
   [INFO FLW-1006] u_fifo_a.u_mbist.capture[58]$_DFF_P_/SCD (shift) short 0.192 ns: sg13g2_dlygate4sd3_1, setup left 1.443 ns
   [INFO FLW-1006] u_mbist.bank_done_in[3]$_DFF_PN0_/D (shift) short 0.088 ns: sg13g2_dlygate4sd3_1, setup left 4.592 ns
   [INFO FLW-1010] place17648 sg13g2_buf_2 -> sg13g2_buf_4: u_parser_b.bytes1[3]$_DFF_PN0_/D -0.136 -> 0.242 ns
   [INFO FLW-1013] clock_repeater_229896 sg13g2_buf_8 -> sg13g2_buf_16: pin slew 0.319 -> 0.204 ns
   [INFO FLW-1014] port_a_count[77]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) drives 0.327 pF
   [INFO FLW-1007] pins that get hold cells: 41

The edit session added 41 hold cells, resized 11 cells (two on the setup
path, nine clock repeaters to ``sg13g2_buf_16``) and buffered three loaded
drivers, and 111 nets were routed again. The setup and capacitance figures
of the check sessions agree with sign-off's on r12j (-0.156 ns, 326.9 fF).
One clock repeater stays slow after its resize (0.303 ns at the slow
corner at ``u_fifo_a.u_write_clock_gate``), and one endpoint
(``u_parser_a.data0[41]``, 0.028 ns short of the margin) gets no cell,
because even the smallest would take its setup below 0.10 ns. Run r12k
was in its routing pass when the session ended, so that its routing,
sign-off and the last round's effect are not known, and ``make signoff``
has not run with the round.

11. Run r12l: ``make signoff`` with the last ECO round
------------------------------------------------------

``make -j2 signoff`` ran again on a clean clone of commit ``982a2bf``, now
with the last ECO round inside ``make top-eco``, on a replaced machine from
empty caches. The bank came out at r14f's figures again (SIGNOFF PASS, 27
checks). The top's layout and ECO repair repeated r12j's, and the round's
check sessions and edits repeated r12k's exactly (41 hold cells, the same
11 resizes and 3 driver buffers). Its first routing pass ended with no
violation, and its antenna step left 3 router violations on 2 nets, where
the ECO's own antenna step had left 26 on 24. The top's sign-off, run r12l,
gave::

   fail hold/func/fast_1p32V_m40C: -0.17716 ns (at least 0), u_fifo_a.sent_pointer[2]$_DFF_PN0_/Q to port_a_count[45]$_DFFE_PN0P_/SCD; 5 of 18043 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.086518 ns (at least 0), u_fifo_a.sent_pointer[2]$_DFF_PN0_/Q to port_a_count[45]$_DFFE_PN0P_/SCD; 1 of 18043 endpoints miss
   fail slew/func/typ_1p20V_25C: 221.53 ps (at most 150), u_cfg_sync_b.acknowledge_sync$_DFF_PN0_/CLK; 2 of 8770 pins over
   fail pending/*: nothing fails under the pending row dsirx:electrical: remove the row

Setup now passes at +0.045 ns (r12j -0.156 ns) and hold at the slow corner
at +0.038 ns (r12j -0.048 ns on bank 3's BIST done), and the electrical
check passes, so that the capacitance row of ``signoff/pending`` had
nothing left under it. Because a stale pending row fails the run,
``make signoff`` stopped there with an error and did not reach the own
scripts, which were then run on their own with ``make own-checks``. Two
misses are new or worse: hold at the fast corner on 5 scan links from
``u_fifo_a.sent_pointer[2]``, one of the three drivers that the round
buffered after its check sessions had timed the database, and the clock
slew of two leaves that the round's check, which reads the slow corner
against 0.19 ns, did not list. The round has no second pass to time its
own edits. Other figures: power 107.6 mW (the top's own cells 55.1 mW), static IR 9.90 mV (0.83%), port
skew 0.40 ns, 371,389 vias, 3,722,048 um of wire.

12. Runs r12m and r12n: a mending ECO round on r12l
---------------------------------------------------

Both of r12l's misses came from edits that the last round made without
timing them again. A mending round (``5_6_eco_mend``, commits ``e452fe8`` and ``246b0ec``)
now follows the last round inside ``make top-eco``: it extracts the routed
result, times every mode in a session of its own as the last round does,
and adds hold cells and resizes from those lists. It buffers no loaded
driver, since a buffer beside a driver makes every path behind it quicker,
which is how r12l's scan links lost 0.2 ns. For clock slew it adds one
step: a leaf whose pins are still over the limit after the trial resizes is
split into groups of loads within 100 um of each other, and each group
farther than that from the driver gets a ``sg13g2_buf_8`` at its centre,
if every timed path into its registers from outside the group keeps
0.25 ns of hold slack and every path out of them 0.50 ns of setup slack.
Only leaves whose loads are registers and antenna diodes are split; a net
that feeds clock buffers or clock gates carries a subtree whose skew a
repeater would change, and is left alone.

The round ran on r12l's routed database with ``make top-eco`` (r12l's
rounds skipped, being written). Its check sessions listed 16 hold
endpoints in ``func`` and ``bist`` and 14 in ``shift``; 15 pins got hold
cells, the largest on ``port_a_count[45]/SCD`` (short 0.217 ns at the
fast corner), and one pin (``u_parser_a.data0[41]/D``, 0.010 ns under the
0.04 ns margin) got none for want of setup slack. No cell was resized,
since the slow clock drivers were at ``sg13g2_buf_16`` already. The leaf
of ``clock_repeater_229896`` (two registers 720 um west of its driver, two
390 um away, and ``u_cfg_sync_b``'s pair with eight antenna diodes 970 um
east) had its east group split (no timed path into it from outside,
setup 5.4 ns out); its west group was kept on the driver for setup
(0.170 ns against 0.50 ns). 32 nets were routed again, with no router
violation after the first pass and no antenna violation. The round took
about 20 minutes at six threads.

Sign-off of r12m (``-j 14``, with the slack and clocks rows taken out of
``signoff/pending``) gave **SIGNOFF PASS**, 29 checks passed and lock,
frozen, rebuilt, faults and record not applicable. Setup +0.043 ns at the
slow corner (``merge_b_bytes[4]`` to ``u_parser_b.bytes1[3]``), hold
+0.045 ns slow, +0.048 ns typical and +0.030 ns fast
(``u_parser_a.slot[47]`` to ``u_parser_a.data0[41]``, the pin that got no
hold cell), in every mode. The clock slew at the typical corner is
145.5 ps on its worst pin (limit 150 ps, ``u_core_reset.sync_stage1``, in
the west group that was kept), port skew 0.40 ns, no pin over its slew,
capacitance or fanout. Power 107.6 mW, static IR 9.90 mV (0.83%), 371,516
vias, 3,722,382 um of wire, cell area 1,071,969 um2, no DRC violation, LVS
clean. The own scripts on r12m (``make own-checks``) gave flat timing
-0.002 ns hold at the slow corner on one scan link
(``u_power.stop_a[0]`` to the scan input of ``bank_wr_data[43]``, +0.045 ns
at sign-off, whose extraction scales the capacitance where flat timing
reads the flow's SPEF), partial-update power 58.0% and IR 21.02 mV; the
other scripts passed.

The mending round therefore keeps a hold margin of 0.07 ns, against the
last round's 0.04 ns, and ran again from r12l's routed database as run
r12n. Its check sessions listed 77 endpoints in ``func``, 76 in ``bist``
and 69 in ``shift``; 73 pins got 74 hold cells, and four pins (the worst
``u_parser_b.bytes0[1]/D``, 0.042 ns short of the margin) got none for
want of setup slack. The same clock leaf group was split, 149 nets were
routed again, and the router and antenna steps ended without a violation.

Sign-off of r12n gave **SIGNOFF PASS**, 29 checks passed. Setup +0.046 ns
at the slow corner (``merge_b_bytes[4]`` to ``u_parser_b.bytes1[3]``), hold
+0.073 ns slow and +0.083 ns typical (``u_config.pending[422]`` to the scan
input of ``u_config.pending[454]``) and +0.026 ns fast
(``u_fifo_a.stage_data[53]`` to FIFO A's SRAM data input), in every mode.
Clock slew at the typical corner 145.7 ps (``u_core_reset.sync_stage1``),
port skew 0.40 ns, no pin over its slew, capacitance or fanout. Power
107.6 mW, static IR 9.90 mV (0.83%), 371,776 vias, 3,723,171 um of wire,
cell area 1,072,457 um2, no DRC violation, LVS clean, rtl and equiv proved,
mutants 26 of 30 and 17 of 20.

13. Figures
-----------

Figures at the slow corner; hold is the worst of every corner.

=====  ==================  ==========  ==========  =========================
Run    Stage               Setup (ns)  Hold (ns)   Source
=====  ==================  ==========  ==========  =========================
r10f   sign-off            -0.13       -0.03       sign-off
r11f   ECO, after repair   -0.07       +0.08       ECO, sign-off capacitance
r11f   sign-off            -0.357      -0.168      sign-off
r12    clock tree          -0.20       +0.05       flow, placement wires
r12e   ECO, before repair  -1.00       -0.67       ECO, sign-off capacitance
r12e   ECO, after repair   -0.02       +0.08       ECO, sign-off capacitance
r12e   sign-off            -0.520      -0.194      sign-off
r12f   ECO, after repair   -0.02       +0.08       ECO, sign-off capacitance
r12i   ECO, after repair   -0.02       +0.08       ECO, sign-off capacitance
r12i   sign-off            -0.016      -0.108      sign-off
r12j   sign-off            -0.156      -0.108      sign-off, ``make signoff``
r12k   last round checks   -0.156      -0.152      check sessions, extracted wires
r12l   sign-off            +0.045      -0.177      sign-off, ``make signoff``
r12m   sign-off            +0.043      +0.030      sign-off, mending round
r12n   sign-off            +0.046      +0.026      sign-off, mending round
=====  ==================  ==========  ==========  =========================

14. The project's own scripts
-----------------------------

``make own-checks TOP_RUN=base-eco BANK_RUN=base-eco`` ran on r11f with
bank r14f. Gating (94.7% of flops behind a clock gate), four-state (23
control outputs known after reset, RTL and netlist), scan shift (52 chains,
23,318 flops) and SRAM select passed. Static IR at 1.25 times full load
passes for the first time, on the channel straps that r11 first carried:

=========  ====  ========  =========  =====  =========  =====
Run        Rail  Top (mV)  Bank (mV)  Scale  Drop (mV)  Limit
=========  ====  ========  =========  =====  =========  =====
workload   VDD   11.10     4.72       1.25   19.77      24.0
workload   VSS   11.40     2.97       1.25   17.96      24.0
bist       VDD   9.14      4.67       1.00   13.81      24.0
bist       VSS   9.60      2.94       1.00   12.54      24.0
=========  ====  ========  =========  =====  =========  =====

Partial-update power missed at 58.0% of full load (68.7 of 118.5 mW, limit
55%); idle passed at 5.9%. Flat timing missed in every mode: setup -0.151
ns and hold -0.176 ns at the slow corner, hold -0.079 ns at the fast one.

The same scripts on r12e with bank r14f gave the same results for gating,
four-state, scan shift (52 chains, the longest 455 flops) and SRAM select.
Static IR at 1.25 times full load passed there too (VDD 21.02 mV, VSS
18.59 mV; ``bist`` 14.33 and 12.56 mV), and partial-update power missed at
58.0% (68.6 of 118.3 mW; idle 6.0%).
Flat timing missed in every mode, on the paths that sign-off names: setup
-0.140 ns at the slow corner in ``func`` and ``bist`` (``merge_b_bytes[4]``
to ``u_parser_b.bytes1[3]``, -0.520 ns at sign-off, which extracts the
wires afresh with its capacitance factor where flat timing reads the
flow's SPEF), hold -0.117 ns at the slow corner (``u_bank3/bist_done``
through the bank's netlist) and -0.101 ns at the fast one
(``port_a_count[2]`` to ``port_a_count[3]``).

On r12l with its bank, ``make own-checks`` gave the same results for
gating (94.7%), four-state, scan shift (52 chains, the longest 455 flops)
and SRAM select. Static IR at 1.25 times full load passed (VDD 21.02 mV,
VSS 18.39 mV; ``bist`` 14.32 and 12.26 mV), partial-update power missed at
58.0% (68.5 of 118.1 mW; idle 5.9%), and flat timing missed in every mode
with setup +0.055 ns and hold -0.015 ns at the slow corner and -0.186 ns at
the fast one, its worst path being sign-off's
(``u_fifo_a.sent_pointer[2]`` to the scan input of ``port_a_count[45]``).

On r12n with its bank, ``make own-checks`` gave the same results for
gating (94.7%), four-state, scan shift (52 chains, the longest 455 flops),
SRAM select and static IR at 1.25 times full load (VDD 21.02 mV, VSS
18.39 mV; ``bist`` 14.32 and 12.26 mV). Flat timing passes in every mode
for the first time: setup +0.054 ns at the slow corner, hold +0.019 ns at
the slow corner and +0.003 ns at the fast one. Partial-update power missed
at 58.0% (68.5 of 118.1 mW; idle 5.9%), the only miss left.

Partial-update power was summed by instance on r12l's netlists after the
clock tree, with the power script's runs and no parasitics (an estimate,
58.2% against 58.0% on the final netlists). Registers that load in every
cycle draw the same clock power whether or not their data moves, and the
largest of them in partial update, in mW, are given in the following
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

Port B is in ULPS and banks 2 and 3 are stopped in partial update, yet
these registers run on. An RTL change that stops them (port counter
synchronizers on gates with their FIFO's enable, repeater stages loading
only around a beat) was laid out and signed off in a run of its own. Its
final netlists gave 55.2% (64.2 of 116.2 mW), but its sign-off's rtl check
found the final netlist differing from the RTL in 3,372 registers, most of
them in units that the change does not touch, so the change has not
landed.

15. Not checked
---------------

The mending round has run only on r12l's routed database (r12m, r12n), not
inside ``make signoff`` from a clean clone. The round was run a second time
from another copy of r12l's routed database with ``make top-eco``: its final
database, DEF and netlist came out byte for byte the same as r12n's (the
SPEF differs only in its date line; the GDS was not compared by content). The clock slew at the typical corner passes with
4.3 ps to spare on the west group of the leaf that was split, which was
kept on its driver for setup (0.170 ns against the 0.50 ns that a split
asks for). The round's edits are not timed again before sign-off.


The fixed ECO (commit ``0a821cc``) reached sign-off in r12i, with the
antenna step run on its own with ``make top-eco``'s commands after the old
step was stopped; ``make top-eco`` itself has not run r12i's steps from
start to end. The worker on which the router stalled was not identified,
because the router writes its violations only at the end of a call. The
24 router violations that r12i's antenna step left were read from the
router's report, and sign-off's drc found none in the layout; whether
they were there before the step routed those clock nets again is not
known. The remaining hold misses (bank 3's BIST done, the port A counters'
scan links at the fast corner) and the slow clock pins were not traced
against the ECO's estimate. The port clock structure of the plan was not
built.
