..
   ===========================================================================
   top_r09.rst  --  top routed to GDS on the 2.5 to 1 die
   ===========================================================================

Top run r09
===========

1. Purpose
----------

Run r09 took the top from the synthesized netlist of run r08 to GDS, on a
die deepened to 2.5 to 1, with the views of bank run r11e, for the top's
first whole sign-off run. The banks' GDS merged into it is that of bank run
r12e, whose abstract equals r11e's.

2. Cause and fix
----------------

Run r08 had sized the die for 52% of the top's own cells (4,091.52 x
1,391.04 um). After its clock tree and 7,864 hold buffers (70.0%) global
routing stopped with an overflow of 15,542, most of it over bank 0 and in
the north band, where the traffic between the west column and the band's
east end did not fit. The requirements fix the partitions at 52% and the
die at about 2.5 to 1, not the top's own density, so run r09 keeps the
bank row and takes 428 rows (4,091.52 x 1,632.96 um). The north band grows
from 385.56 um to 627.48 um.

Global routing also leaves Metal2 half free and Metal4 and Metal5 a reserve
of 15% (``flow/top/route.tcl``), puts a diode beside each of the 260 gates
that a bank output drives, and leaves timing repair to a later ECO
(``SKIP_INCREMENTAL_REPAIR``).

3. What the tools reported
--------------------------

Placement gave 31.9% of the free core (836,785 um²) and the floorplan rules
passed. The clock tree inserted 306 delay buffers, and hold repair 6,047
buffers (r08: 398 and 7,864)::

   4.52 source latency table_clear$_DFF_PN0_/CLK ^
   3.70 setup skew

Global routing ended without overflow::

  Metal2          349470        127834           36.58%             0 /  0 /  0
  Metal3          585485        223041           38.10%             0 /  0 /  0
  Metal4          599109         48219            8.05%             0 /  0 /  0
  Metal5          727609        113531           15.60%             0 /  0 /  0
  Total          2261673        512625           22.67%             0 /  0 /  0

Detailed routing took 86 minutes on 8 threads, from 16,852 violations
after the first pass to none after the sixth, and three rounds of antenna
repair took 17 violations to none.

4. Figures
----------

The runs compare as follows, at the slow corner with the flow's estimates.

=====  ======================  ===========  ========  ========  ==========  =====================
Run    Die (um)                Stage        Overflow  WNS (ns)  TNS (ns)    Area (um2)
=====  ======================  ===========  ========  ========  ==========  =====================
r08    4,091.52 x 1,391.04     clock tree   --        -3.19     -112.47     1,147,076 (70.0%)
r08    4,091.52 x 1,391.04     global rt.   15,542    --        --          --
r09    4,091.52 x 1,632.96     placement    --        -0.99     -16.37      836,785 (31.9%)
r09    4,091.52 x 1,632.96     clock tree   --        -1.40     --          --
r09    4,091.52 x 1,632.96     global rt.   0         -0.88     -62.48      --
=====  ======================  ===========  ========  ========  ==========  =====================

5. Not checked
--------------

No ECO was run on the routed top, so its timing is that of the clock tree
and global routing. The whole sign-off result and the own scripts' figures
on r09 are in the table of runs and in ``signoff/pending``.
