..
   ===========================================================================
   top_r05.rst  --  top placement with the scan pins beside their banks
   ===========================================================================

Top run r05
===========

1. Purpose
----------

The run placed the top with the fixes of run r04: the chains of banks 2
and 3 on the north-east pins, the bank's scan data budgets at 70% for the
top, and the bank of run ``base`` with those budgets. It is the placed top
of the layout picture in the documents.

2. What the tools reported
--------------------------

Synthesis of the RTL of this hour mapped 37,534 cells. Twenty chains of up
to 429 flops were stitched, and detailed placement reported::

  tns max -36.02
  wns max -1.14
  [INFO PSM-0040] All shapes on net VDD are connected.

The floorplan rule script passed every rule at 53.0% utilization. The early
sign-off run passed lock, sdc, constrained and exceptions, and the
crossings check passed 13 of 13 items.

3. Diagnosis
------------

The scan and reset paths of run r04 now close. What remains lies in the
logic of the RTL:

================================================  ==========  =====================================
Endpoint                                          Slack (ns)  Path
================================================  ==========  =====================================
``u_parser_b.slot[31]`` (ppib_clk)                -1.14       ``store_read`` select, long nets
``beat_line[24]`` (core_clk)                      -0.91       ``u_router.hdr_config``, 25 levels
``u_parser_b.data0[60]`` (ppib_clk)               -0.72       same select as ``slot``
================================================  ==========  =====================================

Port A's parser, which missed by 0.99 ns in run r03, now meets with
+0.74 ns on the RTL of this hour.

4. Not checked
--------------

The clock tree, routing and sign-off timing of the top were not run, and
the bank views came from a bank after its clock tree and before routing, so
the figures at the bank pins are estimates.
