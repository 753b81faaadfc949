..
   ===========================================================================
   top_r04.rst  --  scan outputs gated, crossings listed
   ===========================================================================

Top run r04
===========

1. Purpose
----------

The crossings check of sign-off, run on the placed top of run r03, failed
on the ends of the scan chains. This run repeated the placement of r03 from
the same netlist with each chain's end gated by ``scan_en``, and decided
the crossing entries of the top's sign-off configuration.

2. What the tools reported
--------------------------

On run r03 the crossings check reported::

  fail unlisted/func: 6 crossings with no [[crossing]] entry: fifo_b_wr_data[3] (ppib_clk)
       to scan_out[46] (core_clk), u_parser_a.chunk_word[1] (ppia_clk) to scan_out[32] ...
  fail synchroniser/port_a_count: port_a_count[80] reaches scan_out[43], which is no flip-flop

On run r04 it reported::

  PASS  crossings    13 of 13 items passed, 47 s

The floorplan rule script passed every rule. Detailed placement reported::

  tns max -395.39
  wns max -1.82

3. Diagnosis
------------

A chain of a word-clock domain ended on a pin that the constraints time
against ``core_clk``, and a chain that ended on the source register of a
synchronizer made that register drive a pin as well as the synchronizer.
An AND gate with ``scan_en`` now sits between each chain's last flop and
its port buffer, so in functional and BIST mode every scan output is held
low and no register reaches it.

The worse slack of this run has two causes that r03 did not show. The
chains of banks 2 and 3 entered at the north-west corner of the die, so
``u_bank3/scan_in`` missed by 1.82 ns: the top's 40% port budget and the
bank's own 40% budget for ``scan_in`` left about 1 ns for 3.5 mm of wire.
The synchronized core reset reached ``reg_rdata`` through a chain of ten
small placement buffers and missed recovery by 1.09 ns.

4. Fixes for the next run
-------------------------

The table lists each fix.

===============================  ================================================
Cause                            Fix
===============================  ================================================
Scan ends on foreign domains     AND gate with ``scan_en`` at each chain's end
Bank scan pins at the far edge   chains of banks 2 and 3 on the free edge east of
                                 FIFO B's SRAMs, those of banks 0 and 1 west
Scan budgets that cannot meet    the bank's ``scan_in`` and ``scan_out`` leave 70%
                                 of the period to the top
Reset recovery to ``reg_rdata``  left to the repair after the clock tree, which
                                 sizes the reset tree
===============================  ================================================

5. Not checked
--------------

The crossings check ran on the placed netlist; the shift mode is not
searched by it. Routing and sign-off timing were not run.
