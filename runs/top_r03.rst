..
   ===========================================================================
   top_r03.rst  --  top placement at the derived outline
   ===========================================================================

Top run r03
===========

1. Purpose
----------

The run placed the top at the outline derived from run r02
(3,899.52 x 1,440.18 um) with the banks of run r03
(869.76 x 1,028.16 um) raised four rows above the core edge. It is the
placed top that the early sign-off run and the layout picture of the
documents use.

2. What the tools reported
--------------------------

The first attempt, on RTL that synthesized to 38,021 cells, stopped in
detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 12 instances:
  [INFO DPL-0035]  u_status.u_sync_count_b.sync_stage1\[5\]$_DFF_PN0_
  [ERROR DPL-0036] Detailed placement failed.

All twelve lay in the 16 um of rows between bank 3 and the east edge of
the core, where the global placer had packed them and no legal site was
within reach. Rows narrower than a channel (20.16 um) are now removed with
the rows around the macros. The repeated run, on a later RTL that
synthesized to 31,481 cells with 180 inferred clock gates, stitched twenty
chains of 407 to 430 flops and placed cleanly::

  Design area 4766723 um^2 86% utilization.
  tns max -5.44
  wns max -0.99
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The floorplan rule script passed every rule, with 51.3% utilization, and
the early sign-off run passed lock, sdc, constrained and exceptions.

3. Diagnosis
------------

The decoder outputs of run r02 now close, since their port buffers sit in
the rows below the banks. The worst paths that remain are in the logic of
the port front ends, against the word clock:

=========================================  ==========
Endpoint                                   Slack (ns)
=========================================  ==========
``u_parser_a.s2_crc_good``                 -0.99
``u_parser_a.bubble``                      -0.97
``fifo_b_wr_data[39]``                     -0.36
``u_status.count_a[16]`` (core_clk)        -0.32
=========================================  ==========

These are paths of the RTL at placement with ideal clocks, before any
repair after the clock tree, and they are reported to the RTL.

4. Not checked
--------------

The clock tree, routing and sign-off timing of the top were not run. The
bank views came from a bank after its clock tree and before routing, so the
figures at the bank pins are estimates.
