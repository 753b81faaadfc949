..
   ===========================================================================
   rebuild_r19.rst  --  rebuild r19, the top's ECO of r18b to its end, and
   the rtl check's attempt at its cause
   ===========================================================================

Rebuild r19
===========

1. Purpose
----------

Run r19 is ``make -j2 signoff`` on a clean clone of commit ``4638603``,
started at 02:33 on the machine of r18, with no file of the clone changed
during the run. It is the one rebuild of every level that closure asks for.
Rebuild r18 (section 6) estimated such a run at about six hours, which is
the whole landing window, so the top's ECO of r18b was carried on beside it
from where r18b stopped (run r18b2), to reach the top's sign-off while r19
runs and to show whether r19's stages give the same databases.

2. Slice bank, run r19
----------------------

The bank's sign-off of r19 ended at 04:33, two hours after the start, and
passed: SIGNOFF PASS, 29 checks, with ``lock``, ``frozen``,
``levels``, ``faults`` and ``record`` not applicable (the clone has no
locked limits beside it, the bank freezes nothing, holds no hardened block
and lists no fault, and ``--record`` left ``runs/signoff.csv`` unchanged).
``rebuilt`` passed 13 of 13: the bank's views equal the committed ones of
r18a. The bank's final database (``6_final.odb``) is byte for byte r18a's,
and so is the database of its first ECO round. Its GDS differs from
r18a's in the bytes of its write date only.

3. Top, run r19
---------------

The top's routed database (``5_route.odb``, after 2 hours of r19) is byte
for byte r18's: r18 was a clean clone of ``0968159``, and no commit since
then touches a stage up to routing. The top's ECO of r19 began at 04:34.
Its logs of each step are line for line those of r18b and r18b2 (times,
memory and paths aside) as far as r19 ran:

==============================================  ==============  ==========
Step of the top's ECO, r19 (twelve threads)     Time            Same log
==============================================  ==============  ==========
first round: extraction and repair              04:34 to 04:42  yes
first round: routing pass                       04:42 to 05:02  yes
first round: antenna pass                       05:02 to 05:25  yes
second round: checks and edits (60 nets)        05:26 to 05:30  yes
second round: routing pass                      05:30 to 05:43  yes
second round: antenna pass                      05:43 to 05:56  yes
third round: checks and edits (80 nets)         05:56 to 06:04  yes
third round: routing pass                       06:04 to 06:19  yes
third round: antenna pass                       06:19 to 06:31  yes
fourth round: checks and edits (90 nets)        06:31 to 06:37  yes
fourth round: routing pass                      from 06:37      stopped
==============================================  ==============  ==========

r19 was stopped at 07:00 in its fourth round's routing pass, to give the
machine to the sign-off and own scripts of r18b2 within the landing
window: at its pace, its last round, the finish and the top's sign-off
would have ended after the window. Its top therefore has no final
database and no sign-off of its own, and ``make rtl-floorplan`` (rtl and
equiv on the floorplan netlist: SIGNOFF PARTIAL with both checks passed)
is its only check of the top.

4. Top, run r18b2
-----------------

Run r18b2 is ``make top-eco`` again on r18b's folder (``make top-eco
TOP_RUN=base-eco ECO_FROM=base BANK_RUN=base-eco BANK_ABSTRACT=6_final``,
twelve threads, at a lower priority than r19), which skipped the two rounds
that r18b had written and ran the rest. It is the top's ECO that a clean
clone of ``4638603`` computes, since r19 gave the same routed top, the same
bank and the same logs of each ECO step that both reached.

=============================================  ==============  ==================
Round (``make top-eco``)                       Time            Nets edited, diodes
=============================================  ==============  ==================
``5_4_eco`` (r18b)                             00:59 to 01:44  4,765; 48 and 2
``5_5_eco_last`` (r18b)                        01:45 to 02:15  60; 3
``5_6_eco_mend``                               02:42 to 03:33  80; 2
``5_7_eco_close``                              03:34 to 04:37  90; 3
``5_8_eco_ports``                              04:38 to 05:10  38; none
finish, GDS merge and report                   05:10 to 05:19  --
=============================================  ==============  ==================

Each routing pass ended with 0 violations and each antenna pass clean in
its first routing call. Under the load of r19 beside it, a round's routing
pass took 18 to 26 minutes and its antenna pass, one routing call of the
whole die for two or three nets, 15 to 33 minutes.

The top's sign-off of r18b2 (``make handoff``, then ``signoff run
signoff/dsirx.toml -j 8 -D top_run=base-eco -D bank_run=base-eco
--record``, from 06:48) had passed 30 checks and left ``rtl`` open on its
'tool:' row when this revision landed; its ``faults`` check had caught four
of its five faults (line release stretched to eleven cycles, credit
returned at release and a decoder word lost in ``bench``, a port reset
synchronizer cut to one stage in ``crossings``) and was building the fifth
(a FIFO SRAM selected in idle), and ``record`` had not run, so the run has
no verdict line and ``runs/signoff.csv`` keeps r15p's top figures. A first
sign-off run on the same databases, before the hand-off views were
committed, failed only ``rebuilt`` on the twelve top views of r15p (Liberty
values and the SDCs' reference register) up to its ``levels`` and ``goals``
checks, and was stopped there for the second run. The views of r18b2 are
committed, and ``rebuilt`` passed 14 of 14 in the second run.

===============  ======  =================================
Check            Status  Items
===============  ======  =================================
``frozen``       N/A     the configuration freezes nothing
``lock``         PASS    2 of 2 items passed
``rebuilt``      PASS    14 of 14 items passed
``design``       PASS    14 of 14 items passed
``size``         PASS    2 of 2 items passed
``placement``    PASS    3 of 3 items passed
``structure``    PASS    7 of 7 items passed
``antenna``      PASS    1 of 1 items passed
``grid``         PASS    7 of 7 items passed
``crossings``    PASS    13 of 13 items passed
``equiv``        PASS    6 of 6 items passed
``bench``        PASS    17 of 17 items passed
``parasitics``   PASS    3 of 3 items passed
``electrical``   PASS    28 of 28 items passed
``slack``        PASS    57 of 57 items passed
``corners``      PASS    15 of 15 items passed
``routing``      PASS    6 of 6 items passed
``coverage``     PASS    3 of 3 items passed
``power``        PASS    5 of 5 items passed
``macros``       PASS    11 of 11 items passed
``clocks``       PASS    33 of 33 items passed
``exceptions``   PASS    3 of 3 items passed
``constrained``  PASS    26 of 26 items passed
``sdc``          PASS    31 of 31 items passed
``gatesim``      PASS    24 of 24 items passed
``lvs``          PASS    11 of 11 items passed
``ir``           PASS    2 of 2 items passed
``drc``          PASS    3 of 3 items passed
``mutants``      PASS    2 of 2 items passed
``rtl``          OPEN    2 of 6 items passed
``levels``       PASS    1 of 1 items passed
``goals``        PASS    5 of 5 items passed
===============  ======  =================================

5. The rtl check's attempt at its cause
---------------------------------------

The row ``dsirx:rtl`` stands in ``signoff/pending`` with a reason that
starts with 'tool:'. Sign-off 1.6d was asked for the rtl check alone
(``signoff run signoff/dsirx.toml --only rtl``) on databases of the top's
flow of r18, each copied in as the final database of a run folder of its
own, with the synthesized netlist beside it, to find the stage at which
the check's outcome changes.

=====================================================  ========  =========
Database                                               Verdict   Seconds
=====================================================  ========  =========
global placement (``3_3_place_gp``)                    PASS      1,074
placement after repair (``3_4_place_resized``)         PASS      1,122
clock tree alone: trial on ``3_place``, no repair      PASS      1,632
clock tree and the SRAM clock taps, no repair          PASS      822
clock tree stage of the flow (``4_cts``)               fails     1,269
global route (``5_1_grt``)                             fails     1,280
first ECO round, routed (r18b, ``5_4_eco_droute``)     fails     548
``4_cts`` without its 4,850 hold cells                 fails     1,054
``4_cts`` with its 14 ``sdfrbpq_2`` flops back at      fails     1,055
``sdfrbpq_1``
``4_cts`` without the 10 buffers of the repair         fails     674
``4_cts`` without the 4 buffers of the repair on       fails     666
the reset and ``scan_en`` nets
``4_cts`` without hold cells, repair buffers and       fails     1,243
flop sizes
=====================================================  ========  =========

Each failing run reads the same items as on r15 (3 outputs, 3,331 of
8,619 registers' next states, the resets of the 4 port reset synchronizer
flops and 18 or 30 SRAM inputs), and passes the clocks item (8,583 of
8,583 registers' clocks and edges). The trials are made by the flow's own
clock tree step with ``SKIP_CTS_REPAIR_TIMING`` and without the top's
post-clock-tree script, or with that script less its last line, which
sources the common timing repair; the removals are made by a script on a
copy of ``4_cts``.

The check's outcome changes at the timing repair after the clock tree
(``flow/common/post_cts.tcl``): the clock tree itself, the cloned clock
gate and the moved SRAM clock pins leave it passing. The repair inserted
4,850 hold cells and 10 buffers, removed 1 buffer and resized 30 cells,
and taking out the hold cells, the buffers and the flop sizes, alone or
together, does not bring the pass back. What is left of the repair's
changes is the size of 26 gates and buffers, one buffer removed and the
order of like pins; none of them changes a function, and the full run's
equiv check proves the final netlist equal to the synthesized one. The
registers that the check leaves without a partner are those of Closure
Rebuild r15, section 2 (the merged ``port_hold``, ``router_stop``,
``fifo_enable[0]``, ``bank_enable[1]`` and ``[3]`` and ``reg_rdata[22]``,
``[26]`` and ``[30]``, and the same-named registers that read them).

The attempt found the stage and took out the repair's larger edits
without a change in the outcome. It did not find an edit whose removal
passes the check, so the row keeps its 'tool:' reason, now with the stage.
The stand-in is unchanged: ``make rtl-floorplan`` (rtl and equiv on the
floorplan netlist, passed in r19) and equiv on the final netlist.

6. Own scripts and records on r18b2
-----------------------------------

``make floorplan-check`` and ``make own-checks`` (``TOP_RUN=base-eco
BANK_RUN=base-eco``) ran on r18b2's top and r18a's bank. Seven scripts
passed: clock gating 94.7% (at least 92%), four-state, scan shift (20 top
chains, longest 455 flops), SRAM select, power ratios (partial update
54.2% and idle 5.4% of 114.4 mW of cell power), static IR at 1.25 times
full load (20.78 mV VDD, 18.26 mV VSS against 24 mV) and at ``bist``
(14.21 mV), and flat timing (``func``: setup +0.107 ns slow, hold +0.025 ns
fast; ``shift`` and ``bist`` met). The loop's own strict antenna step was
stopped, since the same check ran beside it on the same GDS with four
threads (``make check-antenna-strict OWN_WORK=build/own-ant``): on the top, with
the 349 SRAM input diodes, no net above 220 and 8 nets from 200 to 220,
the highest 206.0 into an input of FIFO B's SRAM (r15p, without those
diodes: 238.8 into ``u_fifo_b.u_sram_hi``); on the bank one net at 200.1
(allowed up to 220), as on r18a. The check passed (``PASS``); the top's
part took 55 minutes on four threads and the bank's 9. The row of the strict check in
``signoff/pending`` is removed.

``make power-reports`` and ``make bist-netlist`` wrote the records in
``runs/r18b2_reports``: power of the three runs by part (132.3 mW at full
load with the SRAMs, 51.6 mW of it in the clock network), IR per rail and
supply tap, and BIST on the final netlists: ``bist_start`` to
``bist_done`` in 5,162 core cycles, ``bist_fail`` low, the twelve SRAMs in
two passes of 2,569 BIST clock cycles each, and both port domains held in
reset from one core cycle after ``bist_start`` to after ``bist_done``.
``make bad-bist-netlist`` planted bit 17 of ``u_bank2.u_sram_odd`` stuck at
0, and ``bist_fail`` rose at cycle 5,153 of the BIST
(``runs/r18b2_reports/bist_fault.txt``).

7. Open
-------

- The one rebuild of every level from a clean clone to sign-off: r19
  signed the bank and reproduced the top up to its fourth ECO round, and
  r18b2 completed the top from r19's equal databases. A ``make -j2
  signoff`` that runs the top to its sign-off does not fit the landing
  window at these rates: the top's five ECO rounds took 3 hours 41 minutes
  in r18b and r18b2, the last three beside r19, and each round's antenna
  pass is one routing call of the whole die, 12 to 33 minutes for 2 or 3
  nets.
- Release 1.0, which needs that clean-clone sign-off of the top.
- The rtl check on the final netlist ('tool:' row, section 5).
- The documents that still quote r15p beyond README, the run tables and
  the review table: the specification, the integration notes and the
  verification plan were not brought to r18b2 in this revision.
