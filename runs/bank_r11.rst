..
   ===========================================================================
   bank_r11.rst  --  slice bank routed to GDS and signed off whole
   ===========================================================================

Slice bank runs r10 to r12
==========================

1. Purpose
----------

These runs took the slice bank on its new outline (917.76 x 975.24 um, SRAM
margins of 61.84 um kept free of cells) from its RTL to GDS with the
configuration as committed, and gave the bank its first whole sign-off run.

2. What changed against the route runs
--------------------------------------

The outline and the keep-outs of the route runs entered the configuration.
Two changes came from the cause found in run route9, where 41 clock nets
crossed the SRAM band and the hold repair at global routing stalled:

* The margin repeaters are placed right after the clock tree, before the
  post-tree repair, and clock nets get one too (``sg13g2_buf_16``). The
  estimate of each net into a repeater then follows the margin, so the
  post-tree repair sees the detour. Run r10 placed 360 repeaters and
  global routing ended without overflow and with 63 hold buffers, where
  route9 had found 503 hold endpoints.
* The SRAM clock pins move to a tap of the ungated tree about 0.7 ns ahead
  of the registers' mean arrival (run r11)::

    [INFO FLW-0943] u_sram_even.u_macro/A_CLK arrives at 1.714 ns, registers at 2.473 ns on average
    [INFO FLW-0943] u_sram_odd.u_macro/A_CLK arrives at 1.743 ns, registers at 2.473 ns on average

  In run r10 the tree builder had balanced them with the registers, and the
  even SRAM was clocked 0.48 ns after the registers' mean.

Run r10 was stopped in detailed routing once r11 was judged better at
global routing (setup -0.24 ns against -0.38 ns).

3. Routing and the ECO
----------------------

Run r11 routed in 48 minutes on 8 threads, from 12,988 violations after the
first pass to none after the sixth, and 13 antenna violations were repaired
in a second routing. Its final report gave setup -0.77 ns at the slow
corner (TNS -17.53 ns), on a path that crosses the SRAM band three times::

   1.66    4.24 ^ packed_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.96    5.20 ^ margin_repeater_122/X (sg13g2_buf_4)
   ...
   1.12    7.75 v place9684/X (sg13g2_buf_1)
   0.54    8.30 v margin_repeater_28/X (sg13g2_buf_4)
   ...
   0.43    9.43 v margin_repeater_30/X (sg13g2_buf_4)

The ECO stage (r11e) repaired the routed database on its own extracted
parasitics: 6 cells resized, 3 pin swaps and 8 hold buffers, 159 nets routed
again, no router violation. A first version extracted inside the repair
session, which dropped the router's patches and stopped the ECO's routing
(DRT-1010, non-orthogonal wires); extraction now runs in a session of its
own.

4. Sign-off of r11e
-------------------

The whole sign-off run on r11e took 22 minutes. It failed these checks:

===========  =====================================================================
Check        Figure and cause
===========  =====================================================================
slack        setup -0.64 ns at the slow corner in ``func`` and ``bist``, 18 of
             7,651 endpoints. Sign-off reads the slow corner with 1.12 times
             the extracted capacitance, where the flow's report had +0.01 ns.
electrical   27 slew and 21 load misses at the slow corner, 8 SRAM read data
             pins over 64 fF at the fast corner, on the same long wires
clocks       port skew 0.56 ns (limit 0.5), 5 of 490 port registers clocked
             late behind the margin repeaters of the south band
drc          260 markers of NW.b1 (p-well between n-wells under 1.8 um) in the
             1.68 um gap between the two SRAMs
bench        the first version of the ``errors`` frame 4 check (register 0x10),
             since corrected in the interface and the bench; coverage,
             mutants and gate-level simulation failed on the same run
record       no row yet in runs/signoff.csv
===========  =====================================================================

Placement, routing (no violation), antennas, equivalence, crossings, LVS,
macros, power (13.2 mW) and IR (2.45 mV, 0.20%) passed. Hold was +0.01 ns
at the fast corner.

5. Fix (run r12)
----------------

Run r12 repeats r11 with the SRAM gap at 2.52 um, slew and load margins of
30% in every repair, a setup margin of 0.3 ns in the flow's repairs and
0.7 ns in the ECO, and ``repair_design`` at the start of the ECO. The
sign-off run is recorded with ``--record``.

6. Figures
----------

The runs compare as follows, at the slow corner.

=======  ====================  ========  =========  ========  ==========  =====
Run      Stage                 Overflow  WNS (ns)   TNS (ns)  Hold (ns)   DRC
=======  ====================  ========  =========  ========  ==========  =====
r10      global route          0         -0.38      -0.70     --          --
r11      global route          0         -0.24      -0.53     --          --
r11      final report          --        -0.77      -17.53    +0.01       0
r11e     final report (ECO)    --        +0.01      0.00      +0.03       0
r11e     sign-off              --        -0.64      -3.38     +0.01       260
r12      global route          0         +0.05      0.00      --          --
r12      final report          --        -0.30      -0.30     +0.01       0
r12e     final report (ECO)    --        +0.10      0.00      +0.03       0
r12e     sign-off              --        -0.35      -0.72     -0.04       0
=======  ====================  ========  =========  ========  ==========  =====

The ECO of r12e resized 4 cells and inserted 17 buffers for 21 slew and 5
load misses, resized 21 more and inserted 47 hold buffers, and left 2
endpoints short of its 0.7 ns margin (+0.14 ns on nominal wires).

7. Sign-off of r12e
-------------------

The whole sign-off run on r12e passed 26 checks, among them DRC (no
marker), LVS, routing, antennas, equivalence, crossings, clocks (port skew
0.21 ns), bench, coverage, mutants, gate-level simulation, power (13.1 mW)
and IR (2.53 mV, 0.21%). It failed two, which stand in ``signoff/pending``:

===========  =====================================================================
Check        Figure and cause
===========  =====================================================================
slack        setup -0.35 ns at the slow corner in ``func`` and ``bist``, 4 of
             7,651 endpoints (``u_prefetch.read_ptr[0]`` to ``dec_data[0]``),
             on 1.12 times the extracted capacitance; hold -0.04 ns in
             ``shift`` at the fast corner from input ``bist_run`` straight
             into ``bist_run_q``
electrical   two repair buffers drive 303 and 317 fF (limit 300 fF) at the
             slow corner, and input ``bist_run`` has no buffer
===========  =====================================================================

8. Not checked
--------------

No second ECO round was run on r12e. The top was routed with the views of
r11e, whose abstract equals r12e's, and merges r12e's GDS.
