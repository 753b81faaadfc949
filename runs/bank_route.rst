..
   ===========================================================================
   bank_route.rst  --  slice bank routed, the margins made channels
   ===========================================================================

Slice bank route runs
=====================

1. Purpose
----------

These runs took the slice bank from its RTL through detailed routing, fill
and GDS in ``build/flow/bank/route``, for its first whole sign-off run. The
bank was synthesized once (13,810 cells before the tree). Every run after
r1 started from that netlist, and every run was judged at global routing
before it went on. Runs r1 to r9 stand as route1 to route9 in the table of
runs.

2. What the tools reported
--------------------------

On the outline of run r03 (869.76 x 1028.16 um) global routing stopped::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          126374         64087           50.71%             1 /  6 / 4013
  Metal3          148033         79813           53.92%             3 /  1 / 941
  Metal4          125682         11638            9.26%             1 /  6 / 1327
  Metal5          145740         12778            8.77%             3 /  1 / 61
  Total           545829        168316           30.84%             8 / 14 / 6342
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 94% of that overflow over the two SRAMs, almost
all of it in cells of zero capacity, and the rest in the margins beside
them, whose cells of nonzero capacity were full. The placement density map
showed the margin rows 55% full of standard cells (552 cells).

3. Diagnosis
------------

The SRAMs obstruct Metal1 to Metal4 and carry their supply pins upright on
Metal4, so no vertical routing layer crosses them. Every net between the
north band (write side) and the south band (read side and decoder port)
must run through one of the two margins. On the placed bank 254 nets
cross: the write data, address and controls of ``u_sram_odd``, the read
data of ``u_sram_even``, the BIST address and compare, scan links and the
clock tree. Each 38 um margin offers some 110 tracks on Metal2 and Metal4
after the router's reserve, and its own cells take part of them.

Derating Metal4 less (0.05 instead of 0.30, since no cell pin reaches it in
the margins) lowered the overflow only to 4,948 (r2), and 100 congestion
rounds instead of 30 made it worse (r4). On a wider outline the margins held
their traffic, and what overflowed was a few dozen nets routed straight
across the SRAMs, whose pins lay near the middle of the band, and the cells
that global placement put into the margins at the SRAM corners.

4. Fix
------

Three changes took the overflow to zero (run r8):

* The outline grows to 917.76 x 975.24 um. Each margin gains 24 um (50
  sites), and 256 rows keep 52% utilization after placement on the same
  cell area. This is a floorplan change, given on the command line for
  these runs and proposed for the bank's configuration.
* The keep-outs beside the SRAMs span the core's width, so the margins are
  routing channels without cells. This is a change of the macro placement
  script, given as a copy for these runs and proposed likewise.
* Before global routing, every signal net with pins on both sides of the
  SRAM band gets a ``sg13g2_buf_4`` just beyond the mouth of the nearer
  margin, in the band of its far pins (319 repeaters). Clock nets are left
  as the tree built them, because a repeater on a branch skews it.

Run r7, which let r6's overflow through to detailed routing, was stopped
once r8 routed globally without overflow. The timing repair at global
routing of r8 then found 503 hold endpoints (worst
-0.35 ns, TNS -31.6 ns) and inserted about one buffer every ten seconds, so
run r9 repeated r8 without that repair to reach a routed database for
sign-off. The hold misses come from the clock tree, 41 of whose nets cross
the SRAM band and now run the long way through a margin.

5. Figures
----------

The runs compare as follows. Timing is at the slow corner with the flow's
estimates: after the clock tree for r1 to r8 and at global routing for r9.
Area is standard-cell area after the clock tree over the core less the
SRAMs.

=====  ==================  ===================================  =========  =========  ==========  ==============
Run    Outline (um)        Change                               Overflow   WNS (ns)   Hold (ns)   Area (um2)
=====  ==================  ===================================  =========  =========  ==========  ==============
r1     869.76 x 1028.16    none                                 6,342      +0.07      +0.05       424,345 (61%)
r2     869.76 x 1028.16    Metal4 reserve 0.05                  4,948      +0.07      +0.05       424,345 (61%)
r3     917.76 x 975.24     outline                              640        +0.14      +0.05       424,493 (61%)
r4     917.76 x 975.24     100 congestion rounds                815        +0.14      +0.05       424,493 (61%)
r5     917.76 x 975.24     230 repeaters in the margins         474        +0.14      +0.05       424,493 (61%)
r6     917.76 x 975.24     repeaters at the margin ends         604        +0.14      +0.05       424,493 (61%)
r8     917.76 x 975.24     margins without cells, 319           0          +0.03      +0.05       422,392 (61%)
                           repeaters beyond the margin mouths
r9     917.76 x 975.24     r8 without repair at global route    0          -0.55      -0.34       441,600 (64%)
=====  ==================  ===================================  =========  =========  ==========  ==============

Antenna repair at global routing on r9 took the violations from 143 to 0
with 151 diodes and 64 jumpers, besides the 97 diodes at the bank's
inputs. Detailed routing of r9 reported after its first pass::

  [INFO DRT-0199]   Number of violations = 11730.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0   2305      0    183      0     28      0      3
  Short                0     24   4400     34   1445      5    152      1     36

and was still reducing them in its second pass (about 6,600) when this
record was written. Global routing had left 155 signal pins of each SRAM
off the routing grid (DRT-0418), since the macro's pins do not follow the
0.48 um pitch.

6. Not checked
--------------

Run r9 has not finished detailed routing, so it has no GDS yet, and the
whole sign-off run and the bank's hand-off views were not made from it.
The outline and the keep-outs of runs r3 to r9 were given on the command
line and by a copy of the macro placement script; the bank's configuration
still holds the outline of run r03. Hold at run r9 is not repaired, so its
sign-off is expected to miss hold until the clock tree is built one band at
a time.

On a sign-off configuration that lists the FIFO SRAM, the function checks
gave these results on the bank's RTL, which the top's workload test drives:

==========  =====================================  ==========
Check       Figure                                 Limit
==========  =====================================  ==========
bench       4 of 4 bank instances pass             all
coverage    85.0% of lines, 82.6% of branches      90%
mutants     70% of all, 60% of control caught      85%, 70%
==========  =====================================  ==========

The lines and branches left uncovered are the table clear of each unit,
the BIST engine and the test-mode reset bypass, which the workload test
never drives.
