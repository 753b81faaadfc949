..
   ===========================================================================
   top_r07.rst  --  top placement with the FIFO write repeater
   ===========================================================================

Top run r07
===========

1. Purpose
----------

The run placed the top on the RTL with one word-clock register stage on
each CDC FIFO's write side, beside its SRAMs, the fix that run r06 called
for. Settings and bank views are those of run r06.

2. What the tools reported
--------------------------

Synthesis mapped 37,996 cells. Detailed placement reported::

  tns max -0.11
  wns max -0.11

The floorplan rule script passed every rule at 54.0% utilization.

3. Diagnosis
------------

The wire across the die now has a whole word clock, and port B's parser
stays in the west column beside its pins. The before-and-after figures are
given in the following table.

==========================================  ==========  ==========
Figure (slow corner, ideal clocks)          Run r06     Run r07
==========================================  ==========  ==========
Setup WNS                                   -1.21 ns    -0.11 ns
Setup TNS                                   -4.85 ns    -0.11 ns
Port B parser, worst endpoint               -1.21 ns    met
FIFO write data into the SRAMs              -0.89 ns    met
Utilization                                 53.4%       54.0%
==========================================  ==========  ==========

The one setup miss left is ``u_router.frame[0]`` to ``stall_event`` at
-0.11 ns, within the placement goal of -0.375 ns. The hold report shows the
SRAM data inputs at -0.74 to -0.87 ns against an ideal clock. These close
only with the SRAM clock pins on an early tap of the tree and with hold
repair after the clock tree, which this run did not reach.

4. Not checked
--------------

The top's clock tree, routing and sign-off timing were not run.
