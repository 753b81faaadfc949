..
   ===========================================================================
   top_r02.rst  --  top placement with the fixes of run r01
   ===========================================================================

Top run r02
===========

1. Purpose
----------

The run repeated the top placement with the fixes that run r01 called for,
on the RTL of about an hour later and the views of bank run ``base``. It
decided the outline of the top and the floor under the banks.

2. What the tools reported
--------------------------

Synthesis mapped 37,816 cells with 8,395 flops and 180 inferred clock
gates. The floorplan and power grid steps ran clean, the supply taps were
written, and twenty chains of 407 to 428 flops were stitched. Detailed
placement reported::

  Design area 4590568 um^2 80% utilization.
  tns max -40.54
  wns max -1.02

The floorplan rule script passed every rule but one::

  FAIL utilization                  42.2% of 1927735 um2 (47% to 57%)

The early sign-off run passed lock, sdc, constrained and exceptions.

3. Diagnosis
------------

The top's logic shrank from 46,261 to 39,585 placed cells, so the first die
estimate leaves the top at 42% and must shrink to keep 52%.

The worst paths split three ways. ``u_parser_b.store`` misses by 1.02 ns
at the word clock after about forty logic levels from the byte position,
where the same logic of port A just closes. The PPS read port misses by
0.83 ns as in run r01. ``dec1_lost`` and ``dec1_sof`` miss by 0.89 ns
because the banks stood on the core's south edge, so their port buffers
found no row near the pins and were placed hundreds of microns away::

  u_bank1/dec_lost (slice_bank)   0.27 pF   2.41 ns
  output1870/X (sg13g2_buf_1)     0.27 pF   1.92 ns

4. Fixes for the next run
-------------------------

The table lists each fix.

=============================  =================================================
Cause                          Fix
=============================  =================================================
Utilization 42.2%              die 3,899.52 x 1,440.18 um, 377 rows for 52%
Bank utilization 55.5%         bank 869.76 x 1,028.16 um, 270 rows for 52%
Decoder port buffers           banks placed four rows (15.12 um) above the core
                               edge, which leaves rows for the port buffers
Parser and PPS paths           reported to the RTL
=============================  =================================================

5. Not checked
--------------

The clock tree, routing and sign-off timing of the top were not run, and
the bank views came from a bank with a clock tree but without routing, so
the figures at the bank pins are estimates.
