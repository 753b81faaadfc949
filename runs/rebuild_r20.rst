..
   ===========================================================================
   rebuild_r20.rst  --  rebuild r20, the first layout of the repaired RTL
   ===========================================================================

Rebuild r20
===========

1. Purpose
----------

Seven defects were mended in the RTL after the layout of r18b2 and r19
(README, RTL freeze). Each has a bench case that fails on the RTL of commit
``eddb1ab`` and passes on the mended one, and the FIFO reset structure has
a script of its own (Sign-off Scripts, section 10). The mends touch the
top's parser, CDC FIFOs, router, power control and the bank's line table
and decoder port, so both levels need a new layout. Run r20 is ``make -j2
signoff`` on a clean clone of commit ``1edc5a6``, started at 19:49 on a
new build machine. Every later commit before this record changed the bench,
documents and views alone.

2. Function
-----------

The bench, mutant and coverage checks ran on the mended RTL in ``make
test`` on a clean clone of ``1edc5a6``, which failed in the top's mutant
check alone (25 of 30 of the all draw), and again on a clean clone of the
commit that extended run ``reset_core``.

=====================================  ===================  ===================
Check                                  RTL of ``eddb1ab``   Mended RTL
=====================================  ===================  ===================
Bench, top (items)                     14 of 17             17 of 17
Bench, bank (items)                    --                   15 of 15
Mutants at the top, all and control    --                   26 of 30, 17 of 20
Mutants at the bank                    --                   pass
Coverage, both levels                  --                   pass
``check-fifo-reset``                   fails, 20 flop bits  pass
``check-four-state-rtl``               pass                 pass
=====================================  ===================  ===================

On the RTL of ``eddb1ab`` the new cases fail in ``collide`` (PPS words 6
and 7 read a chunk header at 24-byte chunks), ``porch`` (line 0 lost and
every line one late after an uncorrectable blank HSS), ``errors`` (the
second line of a burst dropped as no room at 5 of 6 clock phases),
``partial`` and ``idle`` (mode entered with words at decoder 2, and the
counter-gate assertion on a port reset and a BIST) and ``silent`` (a line of
36 words taken in 114 cycles). The first run of the mutant check on the
mended RTL caught 25 of 30 of the all draw. A new survivor, a stuck bit of
bank 1's fourth latency stamp, shows only when the first measured line after
a core reset is released at an odd time, so ``reset_core`` now repeats that
line over further core resets until both parities are seen, and catches it.
Survivors 2, 4, 7 and 22 and 99, 100 and 106 stand (DSIRX Verification
Plan, section 9).

The FIFO's freed entry now follows the SRAM read rather than the router's
pop, so a FIFO whose router stalls holds up to four entries in its read
registers beyond the 256 of its SRAMs. In ``errors`` one of 16 policy
writes into the blocked FIFO A is dropped where five were, and the bench
bound on that split, which the pins do not fix, is now at most 8.

3. Slice bank
-------------

The bank was routed at 20:37 and its ECO (two rounds) ended at 21:08. Its
sign-off ended at 21:36:

::

   FAIL  rebuilt      1 of 13 items passed
   FAIL  slack        61 of 63 items passed
   FAIL  clocks       12 of 15 items passed
         fail setup/func/slow_1p08V_125C: -0.080862 ns (at least 0), clk_enable to u_root_gate.u_cell/GATE; 1 of 7651 endpoints miss
         fail slew/func/typ_1p20V_25C: 152.55 ps (at most 150), u_prefetch.entry[23][44]$_DFF_P_/CLK; 1 of 3637 pins over
   SIGNOFF FAIL slice_bank (not signed off): 26 passed; failed: slack, clocks, rebuilt

Every other check passed, among them ``drc``, ``lvs``, ``ir``, ``equiv``,
``crossings``, ``gatesim``, ``mutants`` and ``coverage``. ``rebuilt``
failed because the committed views were r19's, of the old RTL. The views of
r20 are now committed, and ``signoff run signoff/slice_bank.toml --only
rebuilt -D bank_run=base-eco`` on r20's build then passed 13 of 13.
``runs/signoff.csv`` holds r20's bank figures.

=============================  ================  ================
Bank figure                    r19               r20
=============================  ================  ================
Setup WNS, slow                +0.002 ns         -0.081 ns
Hold WNS, fast                 +0.048 ns         +0.060 ns
Cell area                      442,128 um2       451,435 um2
Synthesized cells              14,143            13,969
Power, workload                13.12 mW          12.99 mW
=============================  ================  ================

The setup miss is the clock-gating check of the root clock gate, as on r19,
whose enable goes from the port's buffer straight to the gate. The port's
4.5 ns budget counts from the register nearest the bank clock's mean
arrival, and after the clock tree of r20 that register's clock arrives at
2.69 ns, later than before, so the gate's check lost 0.08 ns. The tree of
r20 carries a chain of twelve delay buffers ahead of the register branch
(``delaybuf_78`` to ``delaybuf_89``). Why the tree's mean moved has not
been traced. Both misses stand in ``signoff/pending``.

4. Top
------

The top was routed at 21:33 with no overflow and no router violation, and
its ECO began at once. After the clock tree, hold had stood at -0.675 ns on
a scan link into ``u_parser_a.g_refill[1].source[1]`` (+0.05 ns on the RTL
of ``eddb1ab`` on this machine). In the ECO's first round the repair
started from a setup WNS of -1.353 ns over 451 endpoints (with the port
budgets) and ended at -0.173 ns at ``u_bank2/dec_ready``, not yet traced.
Its hold repair began with 1,793 endpoints, among them the A address of
FIFO A's SRAMs, and inserted 794 hold buffers. The round ended at -0.17 ns
setup and +0.08 ns hold on its estimates, with 4,747 nets to route again,
and its routing pass began at 21:41.

The top's ECO of r20 was stopped with its session in the first round's
antenna pass, and was not resumed: run r21 lays out both levels again
with the causes of r20's misses mended (Rebuild r21). The rest of the
top's ECO, its sign-off, the own scripts and the power, IR and BIST
records had not run at this revision, and the top's views and
figures in the README remain those of r18b2 and r15p, on the RTL of
``eddb1ab``.

5. Not run or open
------------------

- The top's ECO rounds, finish, views and sign-off on the mended RTL.
- The own scripts on r20's layout (gating, scan shift, SRAM select, power
  ratios, IR, flat timing, strict antennas).
- The bank's setup at the root clock gate and the clock slew at one leaf.
