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
