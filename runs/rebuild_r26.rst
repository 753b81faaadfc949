..
   ===========================================================================
   rebuild_r26.rst  --  rebuild r26 with diodes at every macro pin
   ===========================================================================

Rebuild r26
===========

1. Purpose
----------

The strict antenna deck (the kit's deck that counts a diode or driver only
from the metal that joins it, ``make check-antenna-strict``) finds input
``A_ADDR[7]`` of the bank's ``u_sram_odd`` (net ``margin_repeater_276_out``)
at a ratio of 252 on Metal4 in the bank's GDS as the previous flow builds
it, against the technology LEF's 200, and at 250.9 in each bank of the top
of run r21. The SRAM's own wire behind a pin takes up to 41% of the limit,
which the flow's antenna repair does not see, and the bank had no diode at
its SRAM pins. Run r26 lays out both levels again with a diode at every
macro input and beside every gate behind a macro pin. It runs on a new
machine from commit ``7b14b49`` in ``/work/main``, whose ``build`` folder
is empty at the start, with the stages of ``make -j2 signoff`` started one
at a time, so that the bank's views could be committed between its ECO and
its sign-off.

2. Changes
----------

The diodes are placed before global routing and legalized with the other
cells (``flow/common/diodes.tcl``). The following table gives them by
level, with their count in r26.

=====  ================================================  =====
Level  Diode                                             r26
=====  ================================================  =====
bank   at each input pin                                 96
bank   beside each gate that a bank input drives         96
bank   at each SRAM input, outside the nearest SRAM      302
       edge (clock and tied pins excepted)
bank   beside each gate that an SRAM output drives       128
top    beside each gate that a bank or SRAM output       520
       drives
top    at each bank input, on the top's side             384
top    at each FIFO SRAM input (before: only nets        384
       spanning more than 80 um, 349 in r17 and r18)
=====  ================================================  =====

The bank's first ECO round stopped with EST-0104 (inconsistent
parasitics state) when ``eco_edits.tcl`` put the port buffer on
``bist_run`` in after ``eco_port_late.tcl`` had moved six clock sinks::

   [INFO FLW-0988] delay buffers taken off late port registers' clocks: 6
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state

The same edits passed on a copy of the routed bank with the port buffers
first, and ``BANK_ECO_EDITS`` now lists them in that order. Both edits are
the same as in r21, so the machine's OpenROAD build differs from the one
that laid out r21.

3. Slice bank
-------------

The bank was synthesized, placed and given its tree from 17:11 and
routed by 17:47 with no overflow and 0 router violations; global routing
found 120 nets over the antenna limit before its repair and none after.
Its ECO, started again at 17:55 after the stop of section 2, ran its two rounds,
finish, views and hand-off by 18:12. Its views
were copied into ``views`` from the hand-off, and ``make bank-signoff
BANK_RUN=base-eco FLOW_CORES=5`` (that is, ``signoff run
signoff/slice_bank.toml -j 5 -D bank_run=base-eco --record``) gave::

   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS slice_bank: 30 passed; not applicable: frozen, levels, faults, record

The strict deck on the bank's GDS (``make check-antenna-strict
BANK_RUN=base-eco OWN_WORK=build/own-bank-antenna
ANTENNA_LAYOUTS=bank:build/flow/bank/base-eco/results/6_final.gds:slice_bank``)
passes, with no net above 220 and one at the limit::

            x         y gates area um2  flagged on           ratio  verdict
      904.355   353.285     3   0.3146  Metal4..TopMetal2    200.0  allowed, at most 220
   nets over the metal limit of 200: 0 above 220 and 1 from 200 to 220
   PASS

The following table compares the bank with r21.

=============================  ================  ================
Bank figure                    r21               r26
=============================  ================  ================
Setup WNS, slow                +0.091 ns         +0.150 ns
Hold WNS, fast                 +0.058 ns         +0.059 ns
Port skew, slow                0.202 ns          0.194 ns
Clock slew, typical            108.37 ps         110.61 ps
Cell area                      440,705 um2       442,891 um2
Power, workload                12.77 mW          12.76 mW
Static IR drop, VDD            0.17%             0.16%
Strict antenna, worst ratio    250.9 (top GDS)   200.0 (bank GDS)
Mutants caught                 29/30, 18/20      29/30, 18/20
=============================  ================  ================

4. Top
------

The top was synthesized, placed and given its tree on the bank's views
after its clock tree from 17:19 (``make signoff-top-route``). Its tree's
hold repair put in 8,178 hold buffers, as in r25. Global routing ended at
17:47 with no overflow and setup -1.75 ns (``u_ppib_reset`` into
``u_parser_b``'s refill registers), and found 191 nets over the antenna
limit before its repair and none after. Detailed routing ended at 19:05
with 0 violations, 4,739,676 um of wire and 458,058 vias, after one
antenna round of its own.

The ECO (``make top-eco TOP_RUN=base-eco ECO_FROM=base BANK_RUN=base-eco
BANK_ABSTRACT=6_final``) ran from 19:06 to 21:29 on twelve threads. The
following table gives each round's worst slacks as its func check read
them on the extracted wires, at the slow corner for setup, before the
round's own edits.

=============  =====  =============  ===========
Round          Start  Setup          Hold
=============  =====  =============  ===========
1, repair      19:06  -1.64 (est.)   --
2, last        19:27  -1.03          -1.30
3, mend        19:50  -0.30          -0.14
4, close       20:12  -0.23          -0.18
5, ports       20:31  -0.22          -0.18
6, clock       20:48  -0.22          +0.05
=============  =====  =============  ===========

The closing round's clock plan found the registers ``pps_data[11]`` to
``[31]`` 0.40 to 0.87 ns after the mean of the port registers and left
them, since their leaf nets are driven from too far::

   [WARNING FLW-1051] pps_data[31]$_DFF_PN0_: 0.871 ns late, clknet_5_6_1_core_clk_regs is driven from too far

5. Sign-off of the top
----------------------

``make handoff`` and ``make handoff-views`` built the hand-off from the
top's and the bank's final runs, and ``signoff run signoff/dsirx.toml -j 14
-D top_run=base-eco -D bank_run=base-eco --record`` started at 21:35. It
failed two checks::

   fail setup/func/slow_1p08V_125C: -0.21554 ns (at least 0), u_parser_b.bytes1[0]$_DFF_PN0_/Q to u_parser_b.pick[6]$_DFF_PN0_/D; 20 of 23222 endpoints miss, by 1.732 ns in all
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.83819 ns (at most 0.5), pps_data[31]$_DFF_PN0_/CLK at 5.54, mean 4.702; 19 of 79 port registers over

The same two fail in ``bist`` mode, and port skew also at the typical
corner (0.573 ns, 2 registers over). Both stand in ``signoff/pending`` with
their figures. The other checks that had ended passed, 29 of them, among
them ``rtl`` (6 of 6 items, no point left unproved), ``drc``, ``lvs``,
``antenna``, ``gatesim``, ``mutants``, ``ir`` and ``rebuilt``. The rtl check
had failed on every final top since r13i and stood in ``signoff/pending``
as a 'tool:' row, which is removed. ``make rtl-floorplan`` on r26's
floorplan netlist still fails with the signature of r21 and r25 (3,524 of
10,977 registers' next states), with its equiv check passing.

Its ``faults`` check had run five of the six planted faults at the time of
this record, and each failed where ``signoff/faults.toml`` says it must, the
new overflow fault among them::

   fail run/test=errors: BENCH FAIL: 56 errors, first: overflow after port A's HSS of line 3 and between port B's lines 4 and 5: decoder 0 saw 7 lines, expected 8

The sixth, the SRAM select held in idle, runs ``make check-sram-select`` on
the patched RTL and was still running, as were the ``record`` check and
the verdict line.

6. Own scripts
--------------

The strict antenna deck ran on the top's GDS on its own, beside the top's
sign-off (``make check-antenna-strict TOP_RUN=base-eco BANK_RUN=base-eco
OWN_WORK=build/own-top-antenna ANTENNA_THREADS=4
ANTENNA_LAYOUTS=top:build/flow/top/base-eco/results/6_final.gds:dsirx``, 36
minutes). It passes, with no net above 220 and seven from 200 to 220, four
of them the bank net of section 3 in each bank instance::

         x         y gates area um2  flagged on           ratio  verdict
  2741.485  1351.457     2   0.1092  Metal3..TopMetal2    202.2  allowed, at most 220
  3080.365  1158.463     2   0.1092  Metal3..TopMetal2    202.2  allowed, at most 220
   226.928   115.225     2   0.2262  Metal2..TopMetal2    201.2  allowed, at most 220
  nets over the metal limit of 200: 0 above 220 and 7 from 200 to 220

With the bank's result of section 3, the strict deck passes on both
levels, and its row in ``signoff/pending`` is removed. ``make
floorplan-check`` passes on r26 (20 chains, the longest 593 flops).
``make own-checks TOP_RUN=base-eco BANK_RUN=base-eco`` gave the results of
the following table, and was still running its own strict antenna and
FIFO reset scripts at this revision.

=========================  ==================================  ==========
Script                     r26                                 Verdict
=========================  ==================================  ==========
clock gating               94.7% of flops behind a gate        pass
four-state                 23 control outputs known            pass
scan shift                 every chain shifts                  pass
SRAM select                none in idle, none of port B's in   pass
                           partial update
power ratio                partial 55.5% (69.0 of 124.2 mW),   fail
                           idle 7.6%
IR at 1.25 times           20.89 mV VDD, 18.62 mV VSS          pass
flat timing                setup -0.328 ns, hold -0.094 ns     fail
                           (slow), -0.037 ns (fast)
=========================  ==================================  ==========

The two misses stand in ``signoff/pending`` with r26's figures.
