..
   ===========================================================================
   top_r01.rst  --  first placement of the dsirx top
   ===========================================================================

Top run r01
===========

1. Purpose
----------

The run placed the top with the four slice banks as hard macros, from the
abstract of bank run r01 after its clock tree, in the first die estimate of
3,899.52 x 1,485.54 um. It decided the macro and keep-out steps of the
floorplan and showed where the top's timing stands.

2. What the tools reported
--------------------------

The first floorplan attempts stopped twice::

  [ERROR MPL-0065] The movable cells do not fit in the macro placement area.
  [WARNING PDN-0178] Remaining channel (1219.2000, 1334.1200) - (1224.9600, 1478.2000) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Synthesis mapped 55,236 cells, of which 46,261 remain once the ABC buffers
are removed, with 10,215 flops and 197 inferred clock gates. Detailed
placement then reported::

  Design area 4828641 um^2 85% utilization.
  tns max -4751.23
  wns max -2.74

The floorplan rule script failed on the chains::

  FAIL scan_chains  chain 49 ends on the first stage u_fifo_b.u_sync_read_gray.sync_stage1\[5\]$_DFF_PN0_; ...

3. Diagnosis
------------

The macro placer counts placement blockages that already lie in the
database as taken space, so the keep-outs written with the macro placement
left it no room. The 10 um gap between the two SRAMs of a FIFO kept rows
too short for a power strap.

The worst paths all start at ``scan_en`` and ``test_mode``. The flow leaves
both free, so that the scan shift paths are repaired for hold, and times
them like functional inputs at 40% of the core period. Their trees reach
all 10,215 flops across the 3.9 mm die and cannot settle in 4.5 ns. With
both held at 0, as sign-off holds them in functional mode, the worst slack
was -1.32 ns and the total -20.4 ns, all on the PPS read port
(``pps_addr`` through the 1,024-bit PPS read multiplexer to ``pps_data``).

The chain stitcher paired a synchronizer's first stage with its second by
name, but synthesis named some second stages after the net they drive
(``read_gray_at_write``), so two chains ended on a first stage.

The top's own logic is three times the plan's 15,000 cells. Utilization of
the area outside the macros is 54.5%, so the die estimate holds this RTL.

4. Fixes for the next run
-------------------------

The table lists each fix.

==========================  ===================================================
Cause                       Fix
==========================  ===================================================
MPL-0065                    keep-outs written after the macro placer
                            (``flow/top/keepouts.tcl``, POST_MACRO_PLACE_TCL)
PDN-0179                    rows shorter than 15.36 um removed with the rows
                            around macros (``flow/common/tapcell.tcl``)
Chains on a first stage     second stage found by connectivity (Q to D)
Test-control paths          the flow bounds ``scan_en`` and ``test_mode`` at
                            20 ns; sign-off still holds them by case analysis
PPS read port, -1.32 ns     reported to the RTL; budget of the port to be
                            settled in the specification
==========================  ===================================================

5. Not checked
--------------

The clock tree, routing and sign-off timing of the top were not run, and the
bank views came from a bank with a clock tree but without routing, so the
top's figures at the bank pins are estimates.
