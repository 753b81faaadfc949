..
   ===========================================================================
   rebuild_r21.rst  --  rebuild r21, the bank's budgets and ECO rounds
   ===========================================================================

Rebuild r21
===========

1. Purpose
----------

Run r20, the first layout of the repaired RTL, left the bank with setup
-0.081 ns at its root clock gate and a clock slew of 152.55 ps at one
register, and the top's first ECO round with setup -0.17 ns at
``u_bank2/dec_ready`` (Rebuild r20). Run r21 lays out both levels again
with the causes of these three mended. It is ``make -j2 signoff`` on a
clean clone of commit ``22d80c4``, started at 22:43. Later commits were
pulled into the clone before the stage that each changed had run, as
section 3 gives, so that every result below is one that the final commit
computes from the stage named.

2. Causes and changes
---------------------

=============================  ==========================================  ==========================================
Miss in r20                    Cause                                       Change
=============================  ==========================================  ==========================================
Bank setup -0.081 ns,          The port budgets count from the register    ``clk_enable`` has a budget of its own,
``clk_enable`` to the root     nearest the mean arrival of the bank's      3.8 ns (DSIRX Specification, section
clock gate                     clock, 2.63 ns into r20's tree, while the   11.2). On r20's routed top the path from
                               root gate is clocked at the entry. The      the power control register to the bank's
                               4.5 ns budget left the bank 0.16 ns of      pin met with 2.46 ns to spare.
                               wire for a gate with 0.38 ns of setup and
                               uncertainty.
Bank clock slew 152.55 ps      One net of a gated branch that also         The bank's first ECO round gives clock
at the typical corner          drives registers directly, 0.175 ns at      nets slower than 0.15 ns at the slow
                               the slow corner; the bank's ECO had no      corner repeaters, with the top's script
                               clock slew edit.                            (``eco_clock_slew.tcl``).
Top setup -0.17 ns at          The bank's view gave ``dec_ready`` a setup  ``dec_ready`` has a budget of 3.9 ns:
``u_bank2/dec_ready`` after    of 0.926 ns: a hold delay cell and two      the top's 3.0 ns, 0.4 ns of pin route and
the first ECO round            weak gates ahead of a clock gate's enable.  0.5 ns for the top's tree, which clocks
                               The top's tree clocks a bank's pin for      the bank's pin for the bank's latest
                               the bank's latest register, so its          register.
                               reference stood 1.06 ns after the bank's
                               own.
=============================  ==========================================  ==========================================

The bank's configuration declares both budgets of its SDC. The top's ECO
also leaves antenna repair to its last round (``ECO_ANTENNA_REPAIR=0`` in
the rounds before it), since each repair is one routing call of the whole
die, 12 to 33 minutes for two or three nets in r18b2 and r19; a trial of
the changed step on r20's first round took one minute and counted 36 nets
in violation (``FLW-0963``).

3. Slice bank
-------------

The bank was placed, given its tree and routed from 22:43 to 23:32 with
no overflow and 0 router violations. Its ECO was run three times on that
routed database, each time from the routed database, as sign-off showed
what the previous one missed:

==========  ================================  ==================================================
Run         Bank ECO                          Sign-off
==========  ================================  ==================================================
r21a        first and slew rounds of          SIGNOFF FAIL: setup +0.081 ns and the root gate
            commit ``22d80c4``, 23:32 to      met; port skew 0.718 ns at
            00:03                             ``u_prefetch.write_ptr[0]`` (5 of 489 port
                                              registers over 0.5 ns); the SDC's ``clk_enable``
                                              budget against the configuration's 4.5 ns; the
                                              two r20 rows in ``signoff/pending`` with nothing
                                              under them; views not yet committed
r21b        with ``eco_port_late.tcl``        SIGNOFF FAIL on one item: setup -0.002 ns,
            (commit ``0a34eb0``), 01:21 to    ``packed_two`` to ``u_prefetch.entry[21][0]``;
            02:12                             28 checks passed, among them clocks, sdc, drc,
                                              lvs and rebuilt
r21         with a last round (commit         see below
            ``144b4bd``) on r21b's database,
            from 02:42
==========  ================================  ==================================================

The port skew of r21a came from the margin repeaters, which
``post_cts.tcl`` builds after the tree on every net that crosses the SRAM
band. A gated branch of the prefetch FIFO crossed it three times, and
the tree had balanced it, before those repeaters, with a chain of delay
buffers ahead of its clock gate; its registers, reset from ``core_rst_n``,
stood 0.72 ns after the mean. The ECO's first round now takes delay
buffers that drive one load off the clock path of each port register
later than 0.30 ns after the mean, nearest first (``eco_port_late.tcl``):
on r21b it took five off ``u_prefetch.write_ptr[0]`` (3.324 to 2.620 ns
against a mean of 2.410 ns) and one off ``u_decoder_port.skid_valid``.
The buffers are taken out by moving their one sink to their input net:
``remove_buffers`` stopped the ECO's incremental global route with
GRT-0703, and a mean taken without naming a corner stopped the first
attempt, both before any database was written.

The setup miss of r21b lies on a path that the first round's repair had
left at +0.27 ns on its estimate: ``packed_two`` drives 211 fF with a
1.33 ns edge, and a nand3 on the path 1.23 ns. A last round of the bank
now times every mode on the extracted wires, as the top's last round
does and with its margins. On r21b's database it listed no hold endpoint
in any mode and no overloaded driver, and resized two cells on that path
(``_18534_`` to nand2_2 and ``margin_repeater_45`` to buf_8, -0.002 to
+0.127 ns on its extraction); 4 nets were routed again with 0 violations.
Commit ``144b4bd`` also gave the round's extraction a slew bound of 1.2 ns,
which listed 17 drivers, but the mode checks write the list of drivers to
buffer themselves, so none was buffered; commit ``91a639a`` takes the
bound out, which changes no result.

The last round, finish and views ended at 02:57. The bank's sign-off
then failed only ``rebuilt``, since its views reached the clone's
``views`` folder seconds after that check had read it; with the views
committed, ``signoff run signoff/slice_bank.toml -j 8 -D bank_run=base-eco
--record`` on the same databases ended at 03:55:

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  rebuilt      13 of 13 items passed
   SIGNOFF PASS slice_bank: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone outside the project's home, as in
the earlier bank runs. ``runs/signoff.csv`` holds the run's figures.

=============================  ================  ================
Bank figure                    r20               r21
=============================  ================  ================
Setup WNS, slow                -0.081 ns         +0.091 ns
Hold WNS, fast                 +0.060 ns         +0.058 ns
Port skew, slow                --                0.202 ns
Clock slew, typical            152.55 ps         108.37 ps
Cell area                      451,435 um2       440,705 um2
Synthesized cells              13,969            13,969
Power, workload                12.99 mW          12.77 mW
Static IR drop                 --                0.17%
=============================  ================  ================

4. Top
------

The top was synthesized, placed and given its tree on the bank's views
after its clock tree, and routed from 23:18 to 00:50 with no overflow and
0 router violations (37 minutes of detailed routing). Its ECO ran first
on r21b's bank views: its first round's repair ended at setup +0.06 ns
and hold +0.08 ns on its estimates, with 183 hold buffers (r20: 794) and
4,491 nets to route again, so the two budgets took away the setup miss at
``dec_ready``. That ECO was stopped in its routing pass when the bank
needed its last round, since the top's ECO reads the bank's final views,
and its folder was set aside.

The top's ECO began again at 02:57 on the bank's final views. Its first
round's repair gave the same figures (setup +0.06 ns and hold +0.08 ns
on its estimates), its routing pass ended with 0 violations, and its
antenna step left 33 nets in violation to the last round. The second
round's checks on the extracted wires then found setup at -0.34 ns
(``u_router.fill_limit[4]``, ``reg_rdata`` bits, and ``dec_ready`` of all
four banks at -0.15 to -0.16 ns) and hold at -0.42 ns, with 57 hold
endpoints in each mode. Its func check stopped at 03:26 with STA-0511:
among the setup endpoints under the target was the output port
``scan_out[51]``, which the check took as a pin. The check now takes such
an endpoint as a port.

The ECO was resumed at 05:10 from the second round's checks. Three faults
of the last rounds came to light on the way, and each was mended before
the round that it concerns, as the following table gives.

==========================================  ==============================================  =============================================
Seen                                        Cause                                           Change
==========================================  ==============================================  =============================================
``dec_ready`` -0.10 ns, ``reg_rdata[15]``   The check read the mode's SDC before the        The wires are read before the SDC and again
-0.25 ns, hold -0.42 ns at an output, on    extracted wires, so the port budgets counted    after it, as sign-off reads them
the extracted wires                         from a register whose late arrival is 4.73 ns   (``ba246ec``). ``dec_ready`` then reads
                                            on the wires, where the register nearest the    +0.32 ns and ``reg_rdata[15]`` +0.23 ns.
                                            mean has 4.31 ns.
``u_router.fill_limit[4]`` -0.12 ns after   24 one-load ``rebuffer`` cells within 20 um     Chains of four or more such cells on a path
two rounds of resizes                       of each other, 2.85 ns, left by the first       under the setup target are taken out where
                                            round's repair                                  the worst hold path through them keeps the
                                                                                            margin at each corner (``8876d81``). The
                                                                                            closing round took out 3 chains, 45 cells.
Clock slew 0.272 ns (slow) at               The register hangs on a net of leaf buffers     Far register groups are split off any clock
``u_merge_a.read_index[7]`` and 0.218 ns    965 um from their repeater, and a dummy load    net, and a clock round after the port round
at ``pps_data[29]`` after the closing       beside a driver kept a leaf from the split.     splits them (``db0eed4``). The hold margin
round                                       The split's hold margin also took each path's   reads the startpoint (``217be09``).
                                            endpoint for its start and passed every path.
==========================================  ==============================================  =============================================

After the closing round the checks read setup +0.12 ns and hold +0.04 ns
in every mode. The port round added 6 hold cells, and the clock round
split two groups and repaired the antennas of every round (79 diodes on
38 nets, then 3 and 1, with 0 nets left). Every routing pass ended with 0
violations. Each starts from about 1,100 to 3,100 Metal1 spacing
violations around the cells that it placed and clears them in its later
iterations. A routing pass of the port round was stopped by hand in its
third iteration at 1,381 violations, taken for one that did not converge,
and ran again from its global route to 0 violations.

The first sign-off of the top (folder ``base-eco``, started at 08:04 and
stopped once it had judged what the next round needed) passed ``slack``
(57 of 57), ``drc``, ``lvs``, ``ir``, ``antenna``, ``mutants`` and
``bench``, and failed four checks:

::

   FAIL  crossings    11 of 13 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_fifo_a.issue_pointer[8] (core_clk) to u_fifo_a.u_sync_read_gray.sync_stage1[8] (ppia_clk), ...
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fifo_a.write_pointer[8]$_SDFF_PN0_/Q 313.5 fF (at most 300)
   FAIL  clocks       30 of 33 items passed
           fail slew/func/typ_1p20V_25C: 205.22 ps (at most 150), u_power.decoder_busy[0]$_DFF_PN0_/CLK; 6 of 8828 pins over
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=errors: fails from seed1, ones: BENCH FAIL: 2 errors, first: decoder 3 frame 2 line 7: line not finished

The crossing is the Gray read pointer's top bit, which equals the issue
count's and which synthesis merged into ``issue_pointer[8]``. The Gray
entry now names it. The loaded driver had been listed by the port and
clock rounds' checks, whose edits buffer no driver, so a driver over the
load limit is now taken one size up where that size carries the load
(``f5ec0dd``). The far clock pins' edge hardly changes with the corner
(0.218 ns slow against 205.22 ps typical), so the last rounds read the
150 ps limit as 0.155 ns at the slow corner. They also split a group that
keeps 0.09 ns of hold, one repeater's delay at the fast corner above the
last round's margin, where three groups with 0.097 to 0.227 ns had been
kept (``3922ce0``). The clock round was run again with these changes on a
copy of the run folder (``base-eco2``), so the signed top has the clock
round applied twice, where a rebuild from the final commit applies it
once. That second pass resized the loaded flop to ``sg13g2_sdfrbpq_2``,
gave five clock repeaters a larger size, added 4 hold cells and split six
groups. The views of ``base-eco2`` differ from those of ``base-eco`` in
their Liberty and SDC content, and the LEF and pin order only in the
run's name.

The second sign-off of the top (folder ``base-eco2``, ``signoff run
signoff/dsirx.toml -j 10 -D top_run=base-eco2 -D bank_run=base-eco --record``,
started at 09:18 on commit ``14befe4``) passed 29 checks by 10:40:

::

   PASS  crossings    13 of 13 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          2 of 6 items passed
   PASS  drc          3 of 3 items passed

Its ``faults`` check had found four of its five faults and was still
building the fifth, and ``record`` had not run, when this record was
written, so the run has no verdict line yet. Setup is +0.058 ns at the
slow corner (``u_parser_a.pick[4]``) and hold +0.040 ns at the fast
corner, in every mode. The rtl check fails as on every top since r13i
(3,411 of 8,731 registers' next states, ``reg_rdata[22]``, ``[26]`` and
``[30]``, the port reset synchronizers' resets and 16 SRAM inputs of FIFO
A), and the 'tool:' row in ``signoff/pending`` gives r21's figures. The
bank, signed again with this revision's bench (folder
``slice_bank-tb``), gave SIGNOFF PASS with 30 checks, mutants 29 of 30 and
18 of 20, and coverage of 100% of lines and 98.9% of branches.

``make rtl-floorplan``, the rtl check's stand-in, failed on r21 in the same
way on the floorplan netlist (3,410 of 8,697 registers, the same outputs,
resets and FIFO A SRAM inputs), where on the RTL before the repairs it
passed (Rebuild r19). Its equiv check passed. The cause has not been
traced.

The own scripts ran on the final databases (``make own-checks
TOP_RUN=base-eco2 BANK_RUN=base-eco``). Clock gating (94.6%), scan shift,
SRAM selects, IR drop (20.53 mV VDD and 17.61 mV VSS at 1.25 times
``workload``), four-state simulation and the FIFO reset structure pass.
Three miss and stand in ``signoff/pending``. The strict antenna deck found
one net of the bank at a ratio of 250.9 (limit 220) in each of the four
bank instances of the top GDS (bank frame 441.5, 412.0 um; Metal3 131.3,
Metal2 66.2, Metal4 52.6), not traced to its cells. The other two are:

==================================  ===================================  ==========================================
Script                              Figure                               Cause as read
==================================  ===================================  ==========================================
Power ratio, partial update         55.6% of 116.1 mW, limit 55%         Not traced. The clock network keeps 58.2%
                                                                         of its full-load power and the top's own
                                                                         logic 56.3% (``make power-reports``).
Flat timing                         setup -0.167 ns, hold -0.156 ns      Hold: ``pps_addr[0]`` into ``u_config``,
                                    (slow), -0.087 ns (fast)             whose budget counts in the flat design
                                                                         from a bank register about 1 ns earlier in
                                                                         the tree than the top's reference. Setup:
                                                                         ``u_parser_a.pick[4]`` on the flow's
                                                                         extraction, after the clock round gave a
                                                                         repeater on its clock a larger size.
==================================  ===================================  ==========================================

The strict antenna check's run on the bank's own GDS and the BIST record
on the final netlist were stopped before they ended, to give the top's
sign-off the machine. The power and IR records are in ``runs/r21_reports``.
CI (``.ci/run`` on a clean clone, empty HOME) passed on commit ``5fd6cc7``
in 20 minutes (4 passed, 0 failed).

5. Not run or open
------------------

- The top's ``faults`` and ``record`` checks and its verdict line, which
  were still running at this record, and the strict antenna check on the
  bank's own GDS and the BIST record on the final netlist, which were
  stopped.
- The cause of the bank net at an antenna ratio of 250.9 on the strict
  deck.
- The cause of the rtl check's failure on the floorplan netlist of r21,
  which leaves ``make rtl-floorplan`` failing.
- The causes of the partial-update power miss and of the flat timing setup
  miss.
- A rebuild of the top from the final commit, which applies the clock
  round once.
- The causes of the bench failures at seeds 16, 27 and 32 of ``errors``
  (DSIRX Verification Plan, section 12).
