..
   ===========================================================================
   top_r08.rst  --  top on the wider slice bank, first clock tree
   ===========================================================================

Top run r08
===========

1. Purpose
----------

The slice bank grew to 917.76 x 975.24 um, with SRAM margins of 61.84 um
that carry the nets between its bands and take no cells. The run placed
the top at the die derived again for that bank (4,091.52 x 1,391.04 um,
bank pitch 937.92 um) and took it through its first clock tree. The banks
are those of run ``bank/r10``. Placement read the bank's views after its
placement, and the clock tree read views written from its clock tree
database in one session a corner. Synthesis mapped 37,996 cells, as in
run r07.

2. What the tools reported
--------------------------

The first placement passed the floorplan rule script at 51.7%, but the
clock tree step stopped in its legalization::

  [INFO DPL-0034] Detailed placement failed on the following 38 instances:
  [INFO DPL-0035]  clkbuf_3_6_0__28425_
  [INFO DPL-0035]  u_parser_b.g_refill\[62\].source\[3\]$_DFF_PN0_
  [ERROR DPL-0036] Detailed placement failed.

All 38 lay in the three rows below banks 0 and 1, between x = 680 and
1,310 um. The placement was repeated with the strip blocked outside the
decoder windows (section 4) and reported::

  tns max -174.99
  wns max -1.47
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The floorplan rule script passed every rule at both levels, among them::

  PASS utilization                  51.6% of 1637975 um2 (47% to 57%)
  PASS bank_outline                 abstract 917.76 x 975.24 um, bank settings 917.76 x 975.24 um
  PASS die_outline                  4091.52 x 1391.04 um (2.94 to 1), 364.00 rows, as set, on the grid
  PASS bank_row                     R0 at most 15.12 um above the core edge, pitch 937.92 um, ...
  PASS sram_margins                 61.34 um a side, no cell inside, 355 tracks for 333 crossing nets

The rules for the bank outline, the die and the SRAM margins are new. They
were seen to fail on run r07 against the new settings (``bank_outline``
and ``die_outline``) and on bank run ``base``, whose margins read::

  FAIL sram_margins                 37.34 um a side, not kept free of cells, 215 tracks for 336 crossing nets

With the strip opened again before the tree (section 4), the clock tree
legalized without a failure. Setup repair after the tree ended at::

  final |  2 |  184 |  90 |  0 |  50 |  +0.0% |  -2.332 |  -94.1 |  -17.9 |  25 | u_fifo_b.stage_data\[11\]$_DFF_P_/SCD
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 7091 endpoints with hold violations.

Hold repair inserted 7,864 buffers, which took the standard-cell area
from 845,373 um² after placement to 1,147,076 um² (70.0%), and the step
ended at::

  worst slack max -3.19
  worst slack min 0.05

3. Diagnosis
------------

The bank pins dominate the placement report, but only through the bank's
placed views. Those are written with an ideal clock inside the bank, yet
they still give the unbuffered clock net of the bank as a clock tree path
of 3.90 ns (5.95 ns late) at the slow corner. The top subtracts it from
every bank input's required time and from every bank output's
clock-to-output time, so ``u_bank0/scan_in[5]`` missed by 1.38 ns and
every ``dec_ready`` by 1.21 ns, while hold at the bank outputs read
-3.38 ns. With the views of the bank after its clock tree (2.29 to
3.31 ns of clock tree path), no bank pin misses, and the same placement
reads -0.87 ns (TNS -137.44 ns). What remains is the recovery check of the
synchronized ``core_rst_n`` tree at ``u_config``, ``u_power`` and
``u_status``, which runs through up to fifteen ``sg13g2_buf_1`` placed in
a chain, and ``u_parser_b.last_count`` at -0.52 ns. On the first placement
a trial ``repair_timing`` closed the same kind of misses (-0.64 ns) with 14
resized cells and one buffer, so the placement was taken on to the clock
tree although it misses the goal of -0.375 ns before repair. The bank's
placed views are not fit for a top clock tree or hold repair, because the
tree would balance against their clock tree path.

The clock tree is the first of the top, and it decides the timing after
it. The tree builder inserted 286, 35 and 99 delay buffers on
``core_clk``, ``ppia_clk`` and ``ppib_clk``, and the scan flops' clock
arrivals came out as the following table shows.

==============  =====  =======  =======  =======
Clock           Flops  Min      Mean     Max
==============  =====  =======  =======  =======
``core_clk``    5,132  3.92 ns  4.90 ns  6.00 ns
``ppia_clk``    1,819  3.75 ns  4.14 ns  4.63 ns
``ppib_clk``    1,819  4.17 ns  4.80 ns  5.84 ns
==============  =====  =======  =======  =======

Before hold repair 7,091 endpoints missed hold, by up to 1.04 ns (TNS
-1,027 ns), which the spread of up to 2.1 ns within one clock explains.
The repair then cost setup. The worst path after it,
``u_merge_b.started[3]`` to ``u_merge_b.lane_count[2]`` (-3.19 ns),
carries six ``sg13g2_dlygate4sd3_1`` (3.7 ns) on a segment that it shares
with hold-critical endpoints. The next are ``scan_in[49]`` into FIFO B's
write repeater (``u_fifo_b.stage_data[11]``, -2.33 ns), a path from a
north-west pin to the north band east of the middle, and the recovery of
the PPS registers (``u_config.active[934]``, -0.60 ns).

Global routing, run on the database after the tree without its timing
repair, did not converge. After 25 rounds of congestion repair its report
still held an overflow of 15,542, and 11,163 of it lay in gcells of no
capacity over the macros. The router then took the non-default rules off
the clock nets and began further sets of rounds, and after the first five
of its third set the overflow stood at 17,037. Over bank 0 alone the horizontal overflow was
6,706, with 3,921 more in the north band, where the capacity is real, and
2,056 over the FIFO SRAMs. The nets between the west column and the north
band do not fit through the band's north-west end and are pushed across
bank 0. Long two-pin nets between the placement's repair buffers in the
west column and in the band, such as ``net18948`` from (276, 1043) to
(1496, 1198) um, are typical of them. The 7,864 hold buffers add to that
traffic.

The before-and-after figures are given in the following table.

==========================================  ====================  ====================
Figure (slow corner)                        Run r07               Run r08
==========================================  ====================  ====================
Bank outline                                869.76 x 1,028.16 um  917.76 x 975.24 um
Die                                         3,899.52 x 1,440.18   4,091.52 x 1,391.04
Bank pitch                                  889.92 um             937.92 um
Utilization after placement                 54.0%                 51.6%
Standard-cell area after placement          846,570 um²           845,373 um²
Placement WNS / TNS, flow report            -0.11 / -0.11 ns      -1.47 / -174.99 ns
Placement WNS / TNS, bank views after tree  -0.11 / -0.11 ns      -0.87 / -137.44 ns
Setup WNS / TNS after the tree and repair   not run               -3.19 / -112.47 ns
Hold before / after repair                  not run               -1.04 / +0.05 ns
Hold buffers                                not run               7,864
Utilization after the tree and repair       not run               70.0%
Global route overflow                       not run               over 15,000
==========================================  ====================  ====================

Run r07 read the views of bank run ``base`` after its clock tree, so its
two placement rows are the same figure.

4. Fix
------

The strip below the banks is now blocked for placement outside a window
below each bank's decoder pins, widened by 24 um on each side
(663 to 915, 1,601 to 1,853, 2,539 to 2,791 and 3,477 to 3,729 um). In
the first placement port B's parser had spread along the strip, and its
gated clock trees, with sinks on both sides of bank 0, put their buffers
into three crowded rows. In the repeated placement a latency buffer of
``ppia_clk`` was still dropped at y = 3.78 um under bank 0, beyond the
legalizer's reach, so the blockage is removed again before the tree is
built. Both steps are scripts of the top's floorplan and clock tree
stages.

5. Not checked
--------------

Global routing was still in its third set of congestion rounds when this
record was written. Detailed routing was not started, because global
routing overflowed, and no timing after global routing exists. The clock
trees spread by up to 2.1 ns and need a structure of their own, for the
port clocks from the west column to the FIFO write repeaters and for
``core_clk`` against the banks' insertion delay, before the top can close
after the tree. The placement figures rest on the views of a placed bank
and the clock tree figures on those of a bank after its tree, so every
figure at a bank pin is an estimate. The die is 2.94 times as wide as it
is deep, against about 2.5 in the requirements, because the wider bank
lengthens the row of banks at the same utilization.
