..
   ===========================================================================
   top_r11.rst  --  top rebuilt by make signoff beside the bank
   ===========================================================================

Top runs r11, r11d and r11e
===========================

1. Purpose
----------

The build machine was replaced, and no database of an earlier run was left.
Run r11 lays the top out again from synthesis with ``make -j2 signoff``
(commit ``6ef5598``) on the views of bank run r14 after its clock tree,
while the bank itself is routed. It is the first run with the channel
straps of the grid clear of the banks' keep-out, and its ECO (r11e) adds
delay cells on early ``core_clk`` port registers and splits slow clock
leaf nets into groups of eight.

2. Layout
---------

The bank's abstract after its clock tree has obstructions that stop 4.8 um
inside its side edges, where the routed bank has wires (run r09's LVS), so
the flow widens each of them to the whole outline before the top reads it.
At 8 threads synthesis took 1.3 minutes, placement 12, the clock tree 9,
global routing 10 without overflow and detailed routing 69::

   Metal2          352234        127366           36.16%             0 /  0 /  0
   Metal3          576388        219511           38.08%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 18410.

Antenna repair added 260 diodes at the bank outputs and 114 in global
routing.

3. Clock tree
-------------

The register clock arrivals after the tree, at the slow corner with
placement wires, are given in the following table.

==============  =====  =======  =======  =======
Clock           Flops  Min      Mean     Max
==============  =====  =======  =======  =======
``core_clk``    5,144  1.60 ns  4.66 ns  5.46 ns
``ppia_clk``    1,823  2.81 ns  3.09 ns  4.90 ns
``ppib_clk``    1,823  3.02 ns  3.44 ns  4.85 ns
==============  =====  =======  =======  =======

Before repair 7,838 endpoints missed hold, the worst by 0.94 ns at
``u_fifo_a.u_sram_lo.u_macro/A_DIN[9]``, and the repair put in 6,978 hold
buffers (r09: 6,047). Within ``core_clk`` the gated branches are balanced
by chains of ``buf_8`` delay buffers. The clock of
``u_cfg_sync_a.held_data[1]`` passes 33 of them and arrives at 5.22 ns,
while ``chunk_div24[1]``, which drives it, is clocked at 3.43 ns.

The port clocks were built by the tree builder over their sinks. These do
not lie in the west column alone: port A's parser registers stand along
the north band as far as x = 1,600 um, and port B's parser lies wholly in
the band, because the column of 320 um cannot hold both front ends at the
top's size (about 38,000 cells against the plan's 15,000). A tree built
inside the west column, as the plan has it, would first need the front
ends fenced into a wider column.

A trial of the tree on r11's placement with the FIFO SRAMs' clock pins on
an early tap (``flow/top/post_cts.tcl``) moved FIFO A's write clock gate
to an earlier net and its SRAM clock pins from 3.14 to 2.54 ns, against
write registers at 2.93 ns. FIFO B's gate found no earlier net within
250 um. Hold buffers fell from 6,978 to 6,827. The script is in the flow
for the next top run; r11 was built without it.

4. ECO
------

The first ECO (r11d) read each net that it makes at 1.5 times its
estimated length. Its setup repair ended at -0.97 ns on the clock enable
of ``u_gate_config`` and re-routed 16,801 nets, and it was stopped in
detailed routing. The second (r11e) uses the plain estimate, on six
threads beside the bank's sign-off, as the committed flow now does::

   [INFO FLW-0983] pps_seq[0]$_DFF_PN0_ clock from 3.768 to 4.369 ns by sg13g2_dlygate4sd3_1
   [INFO FLW-0984] port registers delayed: 4
   [INFO FLW-0962] clock leaf repeaters: 23
   [INFO FLW-0951] nets routed again: 16547

It repaired setup from -1.01 to -0.08 ns and hold from -0.78 to -0.26 ns,
as the repair estimates them with sign-off's capacitance. Hold repair
stopped at ``pps_data[8]``, whose only path with room for delay is the PPS
read multiplexer that also sets its setup.

5. Sign-off
-----------

The ECO took over two hours on six threads, most of it in four passes of
detailed routing with three rounds of antenna repair between them (90, 8
and 2 diodes). Its routing ended without violations and the fill was
placed, but the run then stopped with STA-0341 (incomplete command at end
of file) before it wrote its database. The ECO script had been changed on
disk while the run was going, for the bank's second round, and OpenROAD
reads a script as it runs it. No database of r11e exists, so the sign-off
command and the project's own scripts were not run on it, and no sign-off
figure of r11 exists. Run r10f remains the last top sign-off, and its
misses stand in ``signoff/pending``. The committed ECO script is the one
that the next run of ``make signoff`` will read from its start.

The ECO was later repeated on r11's routed database with a changed ECO
(run r11f), and r11f was signed off; see ``runs/top_r12.rst``.

6. Figures
----------

The runs compare as follows at the slow corner.

=====  ==================  ==========  ==========  ========  ==========================
Run    Stage               Setup (ns)  Hold (ns)   Overflow  Source
=====  ==================  ==========  ==========  ========  ==========================
r10f   sign-off            -0.13       -0.03       0         sign-off
r11    clock tree          -0.20       +0.05       --        flow, placement wires
r11e   ECO, before repair  -1.01       -0.78       --        ECO, sign-off capacitance
r11d   ECO, after repair   -0.97       -0.21       --        ECO, 1.5 x new nets
r11e   ECO, after repair   -0.08       -0.26       --        ECO, sign-off capacitance
=====  ==================  ==========  ==========  ========  ==========================

7. Not checked
--------------

No database of r11e was written, so neither sign-off nor the own scripts
ran on it, and the channel straps' effect on IR, the port registers' skew
and the clock leaf slews are not measured. The top was placed, given its tree and routed on the bank's views after
its tree, and only its ECO and sign-off read the routed bank's views. The
port clock structure of the plan was not built. The ECO r11e ran at six
threads, and make signoff now runs the top's ECO at six.
