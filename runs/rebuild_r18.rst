..
   ===========================================================================
   rebuild_r18.rst  --  rebuild r18 and the ECO antenna pass
   ===========================================================================

Rebuild r18
===========

1. Purpose
----------

Run r18 is ``make -j2 signoff`` on a clean clone of commit ``0968159``, on
a new build machine with no earlier build, started at 20:55. It was to be
the one rebuild of every level that closure asks for. The ECO's antenna
pass of r17 had left violations that the rounds of that pass did not clear
(Rebuild r17, section 4), so r18 was also watched for that pass at each
level. The bank's pass met the same kind of violations, their cause was
found on a trial copy, and the pass was changed (commit ``845c4d5``). The
bank's ECO was then run again with the change (run r18a), and the top's ECO
of r18 ran its antenna passes with it. The whole run does not fit one
landing window: section 5 gives the times.

2. Slice bank, run r18
----------------------

The bank's flow of r18 is that of r15 and r17. It gave r17's figures: its
sign-off passed (SIGNOFF PASS, 29 checks; ``lock`` is not applicable in a
clone without the locked limits' source), ``--record`` left
``runs/signoff.csv`` unchanged, and ``make handoff-bank`` built 13 views
byte for byte equal to the committed ones. This is the third machine on
which the bank's flow repeats exactly at eight threads.

Its first ECO round's antenna pass (``5_4_eco_antenna``) put 31 diodes on
14 nets and left 3 violations, the same 3 after each of four rounds that
routed their nets again whole, and after the router's whole schedule that
followed (64 iterations). The pass took 66 minutes of the bank's 92-minute
ECO. The pass wrote its database with the 3 violations, since it stops
repairing once the antenna check is clean, and the next round's routing
pass cleared them (0 violations).

3. Cause of the antenna pass's violations
-----------------------------------------

The router's violation report of the bank's pass, read from a copy taken
while the pass ran, gave a Metal2 short between ``net12549`` and
``net12388`` over the pin of the new diode ``ANTENNA_150``, twice, and a
Metal1 spacing between the output ``GCLK`` of the clock gate ``_20685_``
and VSS, beside the leaf buffer ``clkbuf_leaf_0_bank_clk``, where no diode
went. Trial copies of the pass on the bank's database of r18, each at four
threads, gave the following numbers of violations after each iteration of
the router.

=================================================  ===================  ====
Trial                                              Violations after     Last
                                                   each iteration
=================================================  ===================  ====
as the flow: diode nets unrouted, capped at three  602, 346, 342        3
diode nets kept, whole schedule                    602, 346, 342, 3, 0  0
diode nets unrouted, incremental global route      602, 346, 342, 3, 0  0
=================================================  ===================  ====

The router's fourth iteration clears what the first three leave. The pass
had capped each routing call at three iterations since r12, when the fourth
stalled in one worker after the diodes, and then repeated the capped call
after taking the wires of the nets that it named. Each repeat gave the same
3 violations, and the uncapped call that came after those repeats did not
clear them. A first routing call of a new session on this routed database,
without any change, also reported 323 violations after its first iteration
and ended clean after five, so the first iterations of each session change
wires well away from the nets that lost theirs.

Commit ``845c4d5`` runs each routing call of the antenna pass uncapped, and
takes the wires of the nets that a call leaves with a violation for at most
two more calls; a violation left after that is reported (FLW-0936) and left
to sign-off's DRC. The risk of a stalled fourth iteration, as in r12, comes
back with it; no stall was seen at either level in r18 and r18a.

Commit ``e539709`` skips the routing pass of an ECO round whose edits
changed no net (every net still has its wires), since a routing call takes
the whole die again (33 minutes at the top's first round on six threads).
It was tried on a routed bank database, which the pass wrote without a
routing call. No round of r18 had reached that case when this record was
written.

4. Slice bank, run r18a
-----------------------

Run r18a is the bank's ECO, views and sign-off made again with commit
``845c4d5`` on r18's routed bank (``make bank-eco``, ``make bank-views``,
``make handoff-bank``, ``make bank-signoff``). Its first round's antenna
pass ended clean in one call at eight threads (602, 346, 342, 3, 0), its
second repair (2 nets) too (276, 65, 65, 0), and the pass took 16 minutes.
The ECO took 44 minutes to its final report, against r18's 92.

The routed bank differs from r18's in a few nets, so its hand-off views
differ: three values in each Liberty corner (for example 0.05240 against
0.05223 ns in one table of the slow view) and the reference register of
the port budgets in the slow SDCs (the register nearest the clock's mean
arrival). The LEF and the typical and fast SDCs are unchanged. The
committed views are now r18a's, and the bank's sign-off of r18a passed with
them (SIGNOFF PASS, 30 checks, ``rebuilt`` 13 of 13).

==================================  ================  ================
Figure                              r18 (as r17)      r18a
==================================  ================  ================
Verdict                             PASS, 29 checks   PASS, 30 checks
Setup, slow corner                  +0.002 ns         +0.002 ns
Hold, fast corner                   +0.048 ns         +0.048 ns
Power (sign-off)                    13.12 mW          13.12 mW
Wire length                         1,367,510 um      1,367,500 um
Mutants, all and control            26/30, 18/20      26/30, 18/20
Coverage, lines and branches        99.6%, 98.4%      99.6%, 98.4%
Static IR drop (sign-off)           0.21%             0.21%
==================================  ================  ================

``runs/signoff.csv`` holds r18a's bank figures (setup 0.002128 ns against
r17's 0.002249 ns, hold 0.047593 ns against 0.04758 ns). The strict
antenna check (``make check-antenna-strict`` on the bank's GDS alone, four
threads, 12 minutes) passed r18a's bank with one net at 200.1, allowed up
to 220, as on r15. The bank's other own scripts were not run on r18a.

5. Top, run r18
---------------

The top's synthesis, placement, clock tree and global routing ran from
21:02 to 21:36, and its detailed routing to 22:53 (77 minutes, 0
violations, beside the bank). Its first ECO round began at 23:20, once
r18's bank ECO was done. The antenna pass of commit ``845c4d5`` was pulled
into r18's clone before that round's antenna pass began, so the top's ECO
rounds run the changed pass; no earlier stage reads it.

==========================================  ==============  =========
Step of the first ECO round (``5_4_eco``)   Time            Minutes
==========================================  ==============  =========
extraction and repair (4,765 nets changed)  23:20 to 23:26  6
routing pass (0 violations)                 23:26 to 23:59  33
antenna pass, two repairs (48 and 2 nets)   23:59 to 00:40  41
==========================================  ==============  =========

The first repair's routing went 2,350, 1,864, 1,853, 26 and 0: the 26
violations that r17's capped calls kept through all their rounds are the
ones that the fourth iteration clears. The second round (``5_5_eco_last``)
began at 00:41 and routed 60 nets again. The top's later rounds, sign-off,
own scripts and hand-off had not run when this record was written, and
the top of r18 reads r18's bank, not r18a's.

The top's ECO of r18 was stopped at 00:59, 14 minutes into the second
round's routing pass (2,104 violations after its first iteration), to make
room for run r18b.

Run r18b is ``make top-eco`` with commit ``b87469f`` (twelve threads) on a
copy of r18's routed top, reading r18a's bank: the top's ECO as a rebuild
of that commit makes it. Its first round's routing pass gave the same
violation counts after each iteration as r18's on six threads.

==========================================  ==============  =========
Step (r18b, twelve threads)                 Time            Minutes
==========================================  ==============  =========
first round: extraction and repair          00:59 to 01:05  6
first round: routing pass (0 violations)    01:05 to 01:20  15
first round: antenna pass (48 and 2 nets)   01:20 to 01:44  24
second round: checks and edits (60 nets)    01:45 to 01:49  4
second round: routing pass (0 violations)   01:49 to 02:00  11
second round: antenna pass (3 nets)         from 02:00      --
==========================================  ==============  =========

r18b was still in its second round's antenna pass when this record was
written, and ends with the landing of this revision.

6. Time of a whole rebuild
--------------------------

From r18: the bank takes 53 minutes to its routed database and, with the
changed pass, 44 minutes of ECO; its sign-off 21 minutes. The top
reaches its routed database 2 hours after the start, and its first ECO
round took 80 minutes on six threads and 45 on twelve (r18b), its second
round's checks and routing 15 minutes on twelve. With three more rounds
after the second, the top's sign-off and the own scripts, ``make -j2
signoff`` takes about six hours at these rates. Three changes shorten it:
the top's ECO on twelve threads (``b87469f``), no routing call in a round
that changes no net (``e539709``), and the rtl stand-in and the own
scripts run beside the top's ECO and sign-off (``733ca52``).

7. Open
-------

- The top's rebuild to sign-off, on r18a's bank, and the records that
  depend on it: the top's figures elsewhere still name r15p.
- The strict antenna figure of the top with the SRAM input diodes.
- The open items of Closure Rebuild r15, section 9.
