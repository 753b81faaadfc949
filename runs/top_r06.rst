..
   ===========================================================================
   top_r06.rst  --  top placement on the retimed router and parser
   ===========================================================================

Top run r06
===========

1. Purpose
----------

The run placed the top on the RTL with the router's registered FIFO busy
flag and the parser's one-hot store select, the fixes for the two worst
paths of run r05. The bank views are those of run ``base`` after its clock
tree.

2. What the tools reported
--------------------------

Synthesis mapped 37,760 cells. Detailed placement reported::

  tns max -4.85
  wns max -1.21

The floorplan rule script passed every rule at 53.4% utilization, and the
own scan-shift script passed on this top with the bank of run ``scanfix``:
52 chains, 23,184 flops, the longest 455.

3. Diagnosis
------------

The router's path is gone and the total negative slack fell from -36.0 ns
to -4.85 ns, but the worst slack did not improve. The paths left are given
in the following table.

================================================  ==========  =========================================
Endpoint                                          Slack (ns)  Cause
================================================  ==========  =========================================
``u_parser_b.data0[9]`` (ppib_clk)                -1.21       port B's parser stretched across the die
``u_fifo_a.u_sram_hi`` A_DIN (ppia_clk)           -0.89       write data wired from the west column
``u_fifo_b.u_sram_hi`` A_DIN (ppib_clk)           -0.85       write data wired from the west column
``dec1_data[43]`` (core_clk)                      -0.82       bank clock insertion, ideal top clock
``pps_data[31]`` (core_clk)                       -0.05       PPS word select
================================================  ==========  =========================================

The PPI pins sit at the south-west corner, but FIFO B's SRAMs sit east of
the die's middle, about 2 mm away, as the floorplan places them around the
core clock entry. The placer spreads port B's parser along that distance.
The cure is a register stage on each FIFO's write side beside its SRAMs, so
that the wire across the die has a whole word clock and the parser stays
by its pins. The decoder outputs are judged here against an ideal top
clock while the bank's arcs include its own insertion delay of about 2 ns.
They count from the mean arrival at the port registers only after the top's
clock tree, so that figure is pessimistic.

4. Not checked
--------------

The top's clock tree, routing and sign-off timing were not run.
