..
   ===========================================================================
   bank_r03.rst  --  slice bank outline for 52% utilization
   ===========================================================================

Slice bank run r03
==================

1. Purpose
----------

Run r02 placed the bank RTL of 17:12 at the plan's outline of
869.76 x 975.24 um and reported 55.5% utilization after placement, three
points over the 52% that the outline is sized for. This run set the outline
from that area and confirmed it.

2. Derivation
-------------

The width stays fixed by the SRAMs and their 43 um margins. Run r02 placed
358,602 um2 of standard cells, which needs 689,619 um2 of free core at 52%.
With the two SRAMs (186,361 um2) the core needs 875,980 um2, or 1,018.4 um
at the core width of 860.16 um. That is 270 rows of 3.78 um:

===================  ==================  ==================
Figure               Run r02             Run r03
===================  ==================  ==================
Die (um)             869.76 x 975.24     869.76 x 1,028.16
Core rows            256                 270
Free core (um2)      645,999             691,518
Utilization, placed  55.5%               51.8%
WNS after placement  +0.70 ns            +0.45 ns
WNS after CTS        +0.15 ns            +0.08 ns
Hold after CTS       +0.05 ns            +0.05 ns
===================  ==================  ==================

3. What the tools reported
--------------------------

The floorplan rule script passed every rule::

  PASS utilization                  51.8% of 691518 um2 (47% to 57%)
  PASS scan_chains                  8 chains, longest 455 flops, 3637 flops

The new supply check after detailed placement reported::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The early sign-off run passed lock, sdc, constrained and exceptions.

4. Not checked
--------------

Routing and sign-off timing were not run. The outline moves again at RTL
freeze, by the same derivation.
