..
   ===========================================================================
   bank_r14.rst  --  slice bank rebuilt by make signoff, second ECO round
   ===========================================================================

Slice bank runs r14, r14d, r14e and r14f
========================================

1. Purpose
----------

The build machine was replaced, and no database of an earlier run was left.
These runs rebuild the bank from the checkout with ``make -j2 signoff``
(commit ``6ef5598``, ECO from ``250c2cb``), while the top is laid out beside
it on the bank's views after its clock tree, and close the last miss of
run r13f, the slew of one net that its ECO routed again.

2. Rebuild
----------

Run r14 (``base``) was laid out at 8 threads on the settings of run r12.
Its stages took 3 minutes of placement, 1.5 of clock tree, 6.3 of global
routing and 39 of detailed routing. Run r14e, the ECO of run r13f on it,
started from the same -0.77 ns, repaired to the same +0.11 ns, routed the
same 477 nets again from the same 3,773 violations, and its sign-off
equalled r13f's to the last digit (setup +0.002009 ns, hold +0.026823 ns,
13.123 mW), with the same open slew::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst wire12562/A 3.397 ns (at most 2.507), _11557_/Y 3.393 ns (at most 2.507)

3. Trial r14d
-------------

The first ECO of this rebuild read every net that the repair makes at 1.5
times its estimated length, so that a detour such as r13f's would be
covered. The repair then found 29 slew violations and put 46 buffers on 25
nets, 931 nets were to be routed again against 477, and the incremental
global route stopped with GRT-0232 (congestion). The factor was removed.

4. Second ECO round
-------------------

The driver of the slow net is an ``sg13g2_o21ai_1`` (``_11557_``), which
drives a repair buffer that r13f placed far from it. The ECO now ends with
a second round on the repaired database. The extraction session lists each
driver that is slower than 2.0 ns (80% of the kit's 2.51 ns) on sign-off's
wires, and the round puts a ``sg13g2_buf_4`` beside each of them, which
then drives the whole net. In run r14f the list held three drivers::

   [INFO FLW-0956] _11496_/Y slew 2.056 ns
   [INFO FLW-0956] _11557_/Y slew 3.393 ns
   [INFO FLW-0956] _15237_/Y slew 2.037 ns
   [INFO FLW-0951] nets routed again: 205

The first tries of the round stopped with EST-0104 (inconsistent
parasitics state) at the first buffer. A session that loads a database
written by an ECO and then estimates wires from placement stops so at any
``insert_buffer``, with or without a SPEF, and the same edit without the
estimate passes. The round therefore times nothing and takes its list from
the extraction session.

5. Sign-off
-----------

The whole sign-off run on r14f passed every check, 28 of them, and the bank
is signed off::

   PASS  electrical   28 of 28 items passed, 130 s
   PASS  drc          3 of 3 items passed, 1936 s
   SIGNOFF PASS slice_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup passes by 0.002 ns and hold by 0.030 ns, power at full load is
13.13 mW and the static drop 0.21% (2.49 mV). The row of the slew miss was
removed from ``signoff/pending`` before this run, after a first run on r14f
had failed only on that row's staleness.

6. Figures
----------

The runs compare as follows, as sign-off reads them at the slow corner.

=====  ======================  ==========  ==========  =============  ================
Run    Stage                   Setup (ns)  Hold (ns)   Nets rerouted  Worst slew (ns)
=====  ======================  ==========  ==========  =============  ================
r13f   ECO, sign-off           +0.002      +0.027      477            3.40
r14d   ECO with 1.5 x length   --          --          931            stopped, GRT-0232
r14e   ECO, sign-off           +0.002      +0.027      477            3.40
r14f   second round, sign-off  +0.002      +0.030      205            below 2.51
=====  ======================  ==========  ==========  =============  ================

7. Not checked
--------------

The exact repeat of r12 and r13f was seen only on the figures above, not
by a comparison of the databases.
