..
   ===========================================================================
   bank_r13.rst  --  slice bank ECO on sign-off's capacitance
   ===========================================================================

Slice bank runs r13e and r13f
=============================

1. Purpose
----------

Run r12e, the first ECO on the routed bank, left the bank's sign-off open
with setup -0.35 ns on four endpoints, hold -0.04 ns in shift at
``bist_run`` and two loads just over 300 fF. These runs repeat the ECO from
the routed run r12 with the causes removed, so that ``make signoff`` still
needs one ECO round.

2. Causes
---------

A timing session that reads r12e's SPEF with the capacitance scaled as
sign-off scales it gave sign-off's figures exactly, and showed three
causes:

* The ``dec_data[0]`` miss was made by the ECO itself. In r12 the path
  passed by 0.76 ns. The ECO's ``repair_design`` put a ``buf_1`` on a net
  of nine pins, one of them an antenna diode, and then read the new
  213 fF net with no wire at all (EST-0027), because the repair had only
  the SPEF and no estimate for new nets.
* The repair stopped at +0.14 ns against a margin of 0.7 ns, because its
  worst endpoint was the root clock gate's enable from input
  ``clk_enable``, which has 0.11 ns at the slow corner on its 4.5 ns
  budget and cannot gain. About 80 passes then changed nothing.
* ``bist_run`` is held at 0 by the functional constraints, so
  ``buffer_ports`` skipped it and hold repair never saw its path into
  ``bist_run_q``.

3. Fix
------

The extraction writes a SPEF a corner with the capacitance scaled by
sign-off's factors (1.12 slow, 0.88 fast), nets that the repair changes get
a placement estimate, and the setup margin falls to 0.3 ns. A bank hook
buffers every port whose net meets logic directly (only ``bist_run``) and
lifts its case analysis for the hold repair.

Run r13e also split the 13 nets whose load exceeded 85% of 300 fF with a
buffer halfway to the farthest load. This re-routed 64 of the 372 nets that
cross the SRAM margins. Incremental global routing stopped with GRT-0232,
and a second try with overflow allowed stalled in detailed routing near 200
violations (170 Metal4 shorts). The splits were left out.

Run r13f, without the splits, repaired from -0.77 ns to +0.11 ns (estimate,
sign-off's capacitance), with 1 port buffer, 23 repair buffers, 12 resized
cells and 39 hold buffers, and routed 477 nets again (r12e: 525). Detailed
routing went from 3,773 violations to none in seven passes, and one round
of antenna repair (25 diodes) to none in five more::

   [INFO FLW-0951] nets routed again: 477
   [INFO DRT-0199]   Number of violations = 0.

The abstract of r13f equals r12e's line for line, so the top, laid out on
r12e's views, reads r13f's views without a change of pins or obstructions.

4. Sign-off
-----------

The whole sign-off run on r13f passed 26 checks, slack among them (setup
+0.002 ns, hold +0.027 ns), with DRC and LVS clean and power 13.1 mW. The
bank stands open on one check, electrical, where one net that the ECO
routed again is slow at the slow corner::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst wire12562/A 3.397 ns (at most 2.507), _11557_/Y 3.393 ns

The repair had read that net from its placement estimate, since it was new,
and the routed wire is longer. A second ECO round on r13f's own wires
(r13g) was tried to repair it and stopped in repair_design with EST-0104
(inconsistent parasitics state), and was not pursued in this session.

5. Figures
----------

The runs compare as follows at the slow corner, as sign-off reads them.

=====  ===============  ==========  ==========  =============  ===================
Run    Stage            Setup (ns)  Hold (ns)   Nets rerouted  Router violations
=====  ===============  ==========  ==========  =============  ===================
r12e   sign-off         -0.35       -0.04       525            0
r13e   ECO              --          --          579            about 200, stopped
r13f   sign-off         +0.002      +0.027      477            0
=====  ===============  ==========  ==========  =============  ===================

6. Not done
-----------

The splits of the long nets into the margin repeaters were left out, for
the reason in section 3, and the slew miss of section 4 stands in
``signoff/pending``.
