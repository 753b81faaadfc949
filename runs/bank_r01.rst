..
   ===========================================================================
   bank_r01.rst  --  first placement of the slice bank
   ===========================================================================

Slice bank run r01
==================

1. Purpose
----------

The run took the first complete slice bank RTL through synthesis, floorplan,
power grid, placement and clock tree at the outline of the plan
(869.76 x 975.24 um). It decided whether that outline and the SRAM
arrangement hold the bank, and whether the scan and clock-gate steps of the
flow work on the real netlist.

2. What the tools reported
--------------------------

Synthesis mapped 13,810 cells, 1,368 of them buffers that ABC adds and the
floorplan step removes, with 3,637 flops and 78 inferred clock gates beside
the bank's root gate. The scan step swapped every flop and stitched eight
chains of 454 to 455 flops. Detailed placement reported::

  Design area 540657 um^2 65% utilization.
  worst slack max 0.54
  tns max 0.00

The clock tree step, after the constraints were read again and timing was
repaired in the post-CTS hook, reported::

  [INFO RSZ-0046] Found 344 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 448 hold buffers.
  worst slack max 0.02
  worst slack min 0.05

3. Diagnosis
------------

Standard cells take 54.8% of the core less the SRAMs, against the 52% for
which the outline is sized. The bank fits at this outline, with no RTL timing
problem at the slow corner. The 448 hold buffers sit mostly on the SRAM data
and address inputs, whose hold time reaches 1.05 ns, and on scan paths.
The register clock arrivals spread over 0.6 ns (1.8 to 2.4 ns insertion).
Sign-off holds port registers within 500 ps of the mean arrival, so the
spread at the port registers must be checked once the bank is routed.

Before this run, a bring-up run of the flow stopped in global placement with
``RSZ-0169`` on the SRAM read data pins: the platform's copy of the SRAM
Liberty gives ``max_capacitance`` in farads under a picofarad unit. The flow
and both sign-off configurations read the kit's own Liberty of that SRAM.

4. Before and after
-------------------

The table compares the plan's estimate with the run.

=====================  ==============  ==============
Figure                 Plan            Run r01
=====================  ==============  ==============
Cells (synthesis)      14,000          13,810
Utilization, placed    52%             54.8%
WNS after placement    --              +0.54 ns
WNS after CTS          --              +0.02 ns
Hold WNS after CTS     --              +0.05 ns
=====================  ==============  ==============

5. Not checked
--------------

Global and detailed routing, extraction and sign-off timing were not run.
The outline stays at 869.76 x 975.24 um until RTL freeze, when it is set
again from the placed area for 52%.
