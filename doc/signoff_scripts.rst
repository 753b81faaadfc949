==========================================
DSIRX Sign-off Scripts
==========================================

1 Design
========

``signoff`` checks each level of ``dsirx`` against its locked limits. The
targets of DSIRX Specification, section 12, that it does not measure are
checked by the project's own scripts, which run from ``make`` through
``signoff/own.mk``. Each script prints its figures and ends with a line that
reads ``PASS`` or ``FAIL``. A make target passes only when its script exits
with 0 and that line reads ``PASS``, so a missing tool, file or report
section, a crash or a time-out fails the target.

The scripts are listed in the following table. ``make own-checks`` runs all
of them, and ``make own-bad-inputs`` runs each on its bad input.

========================  ==============================================  ==========================================
Target                    Script                                          Limit
========================  ==============================================  ==========================================
``check-gating``          ``scripts/check_gating.tcl`` (OpenSTA)          at least 92% of flops behind a clock gate
``check-four-state``      ``tests/four_state_tb.sv`` (Icarus)             no control output unknown after reset
``check-scan-shift``      ``scripts/check_scan_shift.py`` (Verilator)     every chain shifts, at most 600 flops each
``check-sram-select``     ``scripts/check_sram_select.py``                no SRAM selected in idle, none of FIFO B
                                                                          or banks 2 and 3 in partial update
``check-power-ratio``     ``scripts/check_power_ratio.py``,               idle at most 15%, partial update at most
                          ``scripts/power_run.tcl`` (OpenSTA)             55% of full-load standard-cell power
``check-ir``              ``scripts/check_ir.py``,                        24 mV per rail at 1.25 times full load,
                          ``scripts/check_ir.tcl`` (OpenROAD)             and at the ``bist`` run
``check-flat-timing``     ``scripts/check_flat_timing.tcl`` (OpenSTA)     no negative setup or hold slack
``check-antenna-strict``  ``scripts/antenna_strict_deck.sh``,             no net above a ratio of 220 on the top
                          ``scripts/antenna_strict.py`` (KLayout)         or bank GDS, no item of another rule
``check-fifo-reset``      ``scripts/check_fifo_reset.py`` (Yosys)         no flop that a port reset clears or sets
                                                                          drives a CDC FIFO SRAM write-side pin or
                                                                          the write clock gate's enable through
                                                                          logic alone
========================  ==============================================  ==========================================

The hand-off checks of section 11 belong to ``make handoff`` and are listed
there.

The inputs come from the flow's runs under ``build/flow/LEVEL/RUN``, with
``BANK_RUN`` and ``TOP_RUN`` naming the runs (``base`` by default). Where a
check reads a netlist of a level, it is written from the level's final
database, or from its latest stage after placement while no final database
exists. The make output names the database that each netlist came from.

2 Clock Gating
==============

The top's netlist and the bank's are linked into one design, so every flop
of the four banks is counted. From the clock pin of every flop
(``sg13g2_s?df*``) the script walks back through buffers and inverters. A
flop is gated when the walk reaches an ``sg13g2_slgcp_1``, which includes the
bank's root gate. The walk stops at a port or at any other cell. The share is
reported for the top's own flops, for each bank and overall, and the limit
applies to the overall share.

3 Four-State Simulation
=======================

``four_state_tb`` instantiates ``dsirx`` with every input at its idle value:
data, valid, active and sync low, ``ulps_n`` and ``stop`` high, decoder
``ready`` high, and the test, BIST, PPS and register inputs low. All three
resets are held low for eight word clocks with the clocks running and are
then released together. From four core cycles after the release, every
control output (``dec*_valid``, ``_sof``, ``_last``, ``_line_ready``,
``_lost``, ``bist_done``, ``bist_fail`` and ``pps_seq``) is sampled at each
falling edge of ``core_clk`` for 400 cycles and must be 0 or 1.

The run is made on the RTL (``check-four-state-rtl``) and on the synthesized
netlists of both levels (``check-four-state-netlist``) with the kit's cell
models and the SRAM models compiled with ``FUNCTIONAL``. The netlist run
fails while either netlist is missing.

4 Scan Shift
============

The script takes the scan ports from the top module of the netlist and
writes a small bench for it. Every clock runs at 20 MHz, every reset is
held inactive, ``scan_en`` and ``test_mode`` are 1 and every other input is
0. A random pattern of 800 bits is shifted into every ``scan_in`` and each
``scan_out`` is sampled once a cycle. Each chain must shift, hold at most
600 flops, and the chains together must hold every scan flop of the
netlist.

The bench runs in Verilator on the cell models of section 5. Icarus with
the kit's models lets a bit race through a zero-delay clock tree into the
next flop, which shortened the chains of the routed bank by 63 flops in all.
The simulation has two states, so the length of a chain is the one lag at
which ``scan_out`` repeats the random input bit for bit. A chain that
repeats it at no lag up to 700 cycles is broken.

5 SRAM Selects
==============

The committed testbench is built with Verilator as it stands, and
``scripts/sram_select_probe.sv`` is bound into its top. The probe prints
every change of the select pins of the twelve macros: ``A_MEN`` and
``A_BIST_MEN`` of the bank SRAMs, and ``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` and
``B_BIST_MEN`` of the FIFO SRAMs. The ``idle`` and ``partial`` runs bound the
low-power time with the figures ``idle_start_ns`` to ``idle_end_ns`` and
``partial_start_ns`` to ``partial_end_ns``. The script judges only runs whose
bench passed. The rules are given in the following table.

===========  ============================================  ===============================
Run          Window                                        Pins that must stay low
===========  ============================================  ===============================
``idle``     ``idle_start_ns`` to ``idle_end_ns``          all 32
``partial``  ``partial_start_ns`` to ``partial_end_ns``    the 16 of FIFO B and banks 2, 3
===========  ============================================  ===============================

The bench runs on the final netlists of both levels once they exist, and on
the RTL until then. ``SIM_NETLISTS`` names other netlists for a trial, the
top's first.

The netlist bench differs from the RTL bench in three ways, each the answer
to a fault of Verilator 5.046:

* The kit's cell models take their data through the delayed signals of
  ``$setuphold``, which Verilator ignores, so their flops never load. Yosys
  writes models of every cell from the typical Liberty instead
  (``read_liberty``, ``write_verilog``), and ``scripts/clock_gate_cells.v``
  adds the two clock gates, whose Liberty holds a statetable.
* Tracing a bench variable beside a netlist, or a netlist port that
  aliases one, stops Verilator with an internal error in V3Localize.
  ``scripts/netlist_trace.vlt`` turns tracing off for the bench and the
  probes. The top's netlist is renamed ``dsirx_netlist`` and placed as
  ``u_netlist`` in a generated wrapper named ``dsirx``, whose ports are
  kept as variables of their own (``public_flat_rw``). The netlist module
  is not inlined, so the design is traced from ``u_netlist`` down.
* Most cells are named ``_N_``, which Verilator leaves out of a trace unless
  it is built with ``--trace-underscore``.

The netlist bench is compiled at ``-O1``, because a netlist gives over
100 MB of C++. Built from the top's netlist after clock tree synthesis and
the routed bank, it took 23 minutes, 17.5 of them in Verilator. On the
top's placed netlist the ``workload`` run with its SAIF file took 41 s. A
list of the netlists is kept beside the bench, so that a change of run
builds it again.

6 Power Ratios
==============

The ``workload``, ``partial`` and ``idle`` runs are made on the final
netlist, and each is measured over its steady part. Every run prints
``<run>_start_ns`` once reset, the reset frame of 1,080 lines and any change
of power mode are behind it, and ``<run>_end_ns`` 400 core cycles after its
last line has reached the decoders (``idle`` 3,000 core cycles after its
start). The SAIF window opens 1,000 ns after the start figure and closes at
the end figure. The settle time is far longer than the few cycles that the
clock gates and synchronizers take. The windows on top run r15p with bank
run r15 are given in the following table.

============  =================  ===========  ==============================
Run           Window (ns)        Length (us)  Clocks defined
============  =================  ===========  ==============================
``workload``  26,663 to 78,613   52.0         ``core_clk``, ``ppia_clk``,
                                              ``ppib_clk``
``partial``   61,260 to 113,278  52.0         ``core_clk``, ``ppia_clk``
``idle``      1,253 to 22,753    21.5         ``core_clk``
============  =================  ===========  ==============================

A run is made twice with the same seed, once to find its window and once
with ``scripts/activity_probe.sv`` writing a SAIF file of that window.
Verilator counts the SAIF duration from the start of the run, so the script
sets it to the window's length, and it keeps only the bench's own tree,
because OpenSTA reads one top instance. The runs are kept in
``build/own/activity`` and shared with the IR check. A run is made again
when the bench is newer or its window has moved. A run that prints no
window, such as ``bist`` for the IR check, is traced whole.

``power_run.tcl`` links both levels' netlists and reads the functional
constraints once, to write them flat. OpenSTA gives a clock net the activity
of its clock definition and not that of the SAIF, so a word clock that the
bench stops in ULPS would still be charged at its full rate. A clock whose
source has no toggle in the run's SAIF is therefore left undefined, and
every command that names it is dropped from the flat constraints, which are
then read again. ``delete_clock`` is not used, because ``report_power``
crashes after it. The check prints each clock that it left out. The session
reads the top's SPEF and the bank's on each of ``u_bank0`` to ``u_bank3``
and reports power at the typical corner. Standard-cell power is the total
less the macros. As in the power check of ``signoff``, the SAIF file must
give the activity of at least 95% of the pins. The script fails while the
final netlists, their SPEF or the netlist bench are missing, when a run
prints no window, when the SAIF gives no activity for a clock source, and
when no clock toggles.

7 IR Drop
=========

Static drop is linear in the load current, so the drop at 1.25 times
full-load power is taken as 1.25 times the drop at the ``workload`` run's
power. This is an estimate, because leakage does not scale with activity.
``analyze_power_grid`` runs on each level's routed database at the typical
corner, with the level's SPEF, the mode's constraints (``func`` for
``workload``, ``bist`` for ``bist``) and the run's activity. Each SAIF file
must give the activity of at least 95% of the pins.

The bank is analyzed first. Its session computes the power of each of
``u_bank0`` to ``u_bank3`` from the SAIF and analyzes the grid at the
highest. The banks are abstracts at the top, whose Liberty holds no power,
so the top's session sets each bank instance to the power that the bank's
session gave it (``set_pdnsim_inst_power``). The feed points are given in
the following table.

=====  ===========================================================================
Level  Feed points
=====  ===========================================================================
top    the five TopMetal2 taps a rail that the flow lists in
       ``reports/supply_taps.txt``. The grid's other pins, where the straps meet
       the die's east and west edges, are removed in the session.
bank   its supply pins, the TopMetal1 straps
=====  ===========================================================================

The drops of the two levels are added on each rail, as in DSIRX
Specification, section 8, and judged against 24 mV: the ``workload`` sum
after scaling by 1.25 and the ``bist`` sum as it stands. The script fails
while either routed database or the netlist bench is missing, and when the
grid analysis carries less than 99% of the power that the timer gives the
level, because a cell whose supply pins are on no net draws no current.

While the top is not routed, ``check-ir-bank`` judges the bank alone against
its share of the limit, 0.6 / 1.6 x 24 mV = 9.0 mV, with the same scaling.

8 Flat Timing
=============

Each mode (``func``, ``shift``, ``bist``) is timed in its own OpenSTA session.
The session reads both levels' final netlists from the runs that ``TOP_RUN``
and ``BANK_RUN`` name, links ``dsirx``, and reads the top's SPEF and the
bank's SPEF once for each instance with ``-path u_bankN``. It applies the
mode's sign-off constraints with propagated clocks and a 5% derate. The
worst setup and hold slack at the slow and fast corners must not be
negative. A missing netlist or SPEF fails the mode.

Each SPEF is read without ``-corner``, so that both corners share one set of
parasitics. The OpenSTA in use keeps a separate set for each corner that is
named with ``-corner``, and each such read replaces that set, so only the
last bank instance read would be annotated.

The final netlists leave out the antenna diodes (``sg13g2_antennanp``), while
each SPEF keeps them as nodes of their nets. A diode on the trunk of a net
would cut the loads beyond it off the driver, so the session adds every
diode that a SPEF names to its net before the SPEF is read.

Every driver that has a load must be annotated, and every load of an
annotated driver must be on its network. Only a driver with no load may go
without parasitics, because nothing is routed from it. On the routed levels
these are the open outputs of the clock tree's dummy loads (``clkload*``),
528 at the top and 150 in each bank. The session prints the figures of
``report_parasitic_annotation``, the drivers with no load by level, and the
first drivers that break the rule.

Each failing path is put in a class by where its start and end points lie
(a port, the top's own logic or a bank). For every class the session prints
the number of paths and the worst path with its clock trees expanded, so
that a miss across the bank's edge shows the top's and the bank's clock
latencies side by side. Note that the port budgets refer to the register
nearest the mean clock arrival of the linked design, which in a flat session
includes the banks' registers. The budgets then lie earlier than at the
top's own sign-off, which times the bank from its views.

The bank alone is timed with its own netlist, SPEF and mode constraints:

.. code-block:: text

   make check-flat-timing FLAT_TOP=slice_bank FLAT_NETLISTS=BANK/6_final.v \
     FLAT_SPEF=BANK/6_final.spef FLAT_BLOCKS= FLAT_SDC=flow/bank/slice_bank_%.sdc

9 Strict Antennas
=================

The kit's antenna deck takes any diffusion on a gate's whole net as that
gate's diode. A gate that a driver or diode reaches only through a higher
metal therefore passes on its lower metals, although those metals are
etched before the higher metal joins the diode. This happens on nets that
cross a partition edge, where the bank's input diode stands behind its pin
row and the top reaches the pin on a long wire (DSIRX Design Review,
section 6, F3).

``antenna_strict_deck.sh`` writes a copy of the kit's deck at every run. It
changes four lines: no gate is marked as having a diode, each metal and via
layer is evaluated with the diodes that its net joins up to that layer, a
diode of more than 0.16 um² joined there sets the ratio to 0 and otherwise
the full ratio stands, and the copy is pointed at the kit's folder for its
rule values. The script refuses the copy unless exactly these four lines
changed into the expected text, so a kit version that no longer matches
one of the edits cannot hand back the stock deck under the strict name.

KLayout runs the copy on the top's GDS (cell ``dsirx``) and the bank's
(cell ``slice_bank``), with two threads and a time-out of two hours. The
check fails on KLayout's exit status, a time-out, a missing or unreadable
report, a report of another cell, an unknown or missing rule category
(every rule registers its category, so a missing one shows that the deck
stopped early) and a metal rule whose stated limit is not 200. An item that
stands in a child cell holds at every placement of that cell, and the
placements are read from the GDS. Gates flagged by the metal rules with
equal ratios within 5 um of each other are taken as one net. A net above a
ratio of 220 fails the check, and one from 200 to 220 is listed as allowed.
An item of any other rule fails the check. The listing gives each net's
position, gate count and area, the layers flagged, the ratio by layer and
the block or macro that it lies in.

10 FIFO Reset Structure
=======================

A port reset is asserted asynchronously and can fall inside the setup or
hold window of an SRAM clock edge. A register that it clears and that drives
an SRAM input could then make the macro write at an address of mixed old and
cleared bits, and simulation cannot show this. ``check-fifo-reset`` reads
the RTL of ``design.json`` into Yosys, keeps the hierarchy to find each
``cdc_fifo`` instance with its two-port SRAMs and the clock gate on their A
clock, and flattens it. It follows the port reset of that word clock through
logic and the domain's reset synchronizer to every flop that it clears or
sets asynchronously, and fails when such a flop reaches any ``A_`` input of
the FIFO's SRAMs or the gate's enable through logic alone. It also fails when
it finds no FIFO, no SRAM pin, no write clock or not exactly one port reset.
On the RTL of commit ``eddb1ab`` it named 20 flop bits in the two FIFOs
(the write pointer, the stage valid flag and the clock enable), and its bad
input ``tests/cases/fifo_reset_async_address.sv`` fails on its write pointer.

11 Hand-off Checks
==================

``make handoff`` ends with three checks of the views that it built, which
``flow/handoff.mk`` defines. Each passes only when it exits with 0 and its
last line reads ``PASS``. ``make handoff-bad-inputs`` runs each on its bad
input, which must fail for the reason that it was made for. The checks are
listed in the following table.

=====================  =====================================  ============================================================
Target                 Script                                 Requirement
=====================  =====================================  ============================================================
``check-handoff-gds``  ``scripts/check_handoff_gds.py``       the top GDS has the one top cell ``dsirx`` and exactly four
                       (KLayout)                              placements of ``slice_bank``, and every cell under
                                                              ``slice_bank`` holds the same placements and the same
                                                              shapes on every layer as in the bank's own GDS
``check-handoff-sdc``  ``scripts/check_sdc_standalone.sh``    every SDC is present, holds a ``create_clock``, and sources
                                                              no file and calls no procedure of the sign-off installation
``check-pin-order``    ``scripts/check_pin_order.py``         the pin table holds every port of the two neighbour port
                                                              lists on the south edge, the PPI ports from the west end
                                                              in the PHY macro's order, port A first, and the decoder
                                                              ports to the east end in the decoder cluster's order,
                                                              decoder 0 first
=====================  =====================================  ============================================================

The GDS check compares shapes and placements as sets. Merging the bank's
GDS over the kit's cells can leave a library cell with each of its shapes
twice, which is the same geometry, so such repeats are counted and printed
as a note. The flat shape count of every layer under ``slice_bank`` must
then be the same in both files.

Each SDC of the hand-off is written by ``write_sdc`` in the timing session
of its mode and corner, where the sign-off installation's procedures turn
each port budget's reference into a ``-reference_pin`` of a named register.
A second session without those procedures reads the written file alone and
must time the design to the same worst and total slack and violation counts,
or the file is not written. The SDC check then scans each file outside its
comment lines for ``source``, ``proc``, the reference procedures and
``sdc.tcl``.

The pin order check reads the port lists in the grammar of the pin
placement and fails on any line that it cannot read. In the table, every
edge's order must count up from 1 with the position growing along the
edge, no port may be listed twice, and every port with one of the lists'
prefixes must be in a list. The ports between the two lists (the PPS read
port) are printed.

12 Bad Inputs
=============

Each script has a committed bad input in ``tests/cases``, and the target
``bad-NAME`` passes only when the check fails on it. The inputs are listed
in the following table.

========================  =====================================================  ========================================
Target                    Input                                                  Failure shown
========================  =====================================================  ========================================
``bad-gating``            ``gating_ungated.v``                                   two of ten flops off their gate, 80%
``bad-four-state``        ``four_state_x_bist_done.sv``, a stand-in top          ``bist_done`` unknown in every cycle
``bad-scan-shift``        ``scan_broken_link.v``                                 chain 1 loses its pattern at a tie cell
``bad-sram-select``       ``sram_select_idle.txt``, ``sram_select_partial.txt``  a bank 1 select in idle, a bank 2
                                                                                 select in partial update
``bad-power-ratio``       ``power_idle_high.txt``                                idle at 30% of full load
``bad-ir``                ``ir_vdd_high.txt``                                    VDD at 25.0 mV after scaling
``bad-flat-timing``       ``flat_timing_case.v`` with its SDC and SPEF           setup slack of -0.28 ns
``bad-antenna-strict``    GDS from ``antenna_long_wire.py``                      both gates above 220 (616.1), where the
                                                                                 kit's deck flags only the one without
                                                                                 any diffusion
``bad-fifo-reset``        ``fifo_reset_async_address.sv``, a FIFO with one       the write pointer, cleared by
                          SRAM                                                   ``port_rst_n``, drives ``A_ADDR``
``bad-handoff-gds``       the top GDS with ``slice_bank`` cut to its outline     no placement under ``slice_bank``
                          by ``gds_abstract_bank.py``
``bad-handoff-sdc``       the mode SDCs of the repository                        ``source`` and ``at_mean_arrival``
                                                                                 found
``bad-pin-order``         the pin table with ``ppia_data[15]`` and               position 18 holds ``ppia_valid[0]``
                          ``ppia_valid[0]`` swapped                              where the list has ``ppia_data[15]``
========================  =====================================================  ========================================

The power and IR scripts judge saved tool output in their bad-input mode
(``--reports``), which is parsed by the same code as a live run. The
antenna case holds two gates, each on a Metal2 wire of 400 x 0.2 um, one
with no diffusion on its net and one that reaches an n+ diffusion only
through Metal3. Its target also runs the kit's own deck on the case, which
must flag exactly the gate without a diffusion, so the case is shown to be
a real antenna that the kit's deck passes in part.

13 Status
=========

``make own-checks TOP_RUN=base-eco BANK_RUN=base-eco`` ran on the repaired
top of run r15p and the repaired bank of run r15, with the results in the
following table.

========================  ==============================================================
Target                    Result on top r15p and bank r15
========================  ==============================================================
``check-gating``          PASS, 94.7% of flops behind a clock gate (top 85.9%, each bank
                          100%)
``check-four-state``      PASS, 23 control outputs known for 400 cycles after reset, on
                          the RTL and on the synthesized netlists
``check-scan-shift``      PASS, 52 chains with 23,324 flops, none above 600 flops (the
                          longest 455)
``check-sram-select``     PASS, none of 32 select pins high in idle, none of the 16 of
                          FIFO B and banks 2 and 3 in partial update
``check-power-ratio``     PASS, partial update 54.3% and idle 5.5% of 114.8 mW
``check-ir``              PASS, 20.78 mV on VDD and 18.26 mV on VSS at 1.25 x
                          ``workload`` (top 11.90 and 11.50 mV, bank 4.72 and
                          3.11 mV), 14.22 mV and 12.34 mV at ``bist``
``check-flat-timing``     PASS, setup +0.007 ns (slow) in ``func`` and ``bist``, hold
                          +0.099 ns (slow) and +0.025 ns (fast)
``check-antenna-strict``  FAIL on the top, one net into ``u_fifo_b.u_sram_hi`` above
                          220 (238.8) and seven from 200 to 220. PASS on the bank, one
                          net at 200.1.
========================  ==============================================================

Two scripts that failed on the top of run r12e have passed since the
gating change and the closing ECO round. Their figures on r12e and on the
signed runs are given in the following table.

=====================  ===================================  ===================================
Target                 Top r12e, bank r14f                  Top r15p, bank r15
=====================  ===================================  ===================================
``check-power-ratio``  FAIL, partial update 58.0%, idle     PASS, partial update 54.3%, idle
                       6.0% of 118.3 mW                     5.5% of 114.8 mW
``check-flat-timing``  FAIL, setup -0.140 ns, hold          PASS, setup +0.007 ns, hold
                       -0.117 ns slow and -0.101 ns fast    +0.099 ns slow and +0.025 ns fast
=====================  ===================================  ===================================

The bank's own drops at its ``workload`` and ``bist`` activity on run r15
are listed in the following table. Each bank draws 16.5 mW at ``workload``
and 14.2 mW at ``bist``, SRAMs included. The grid is fed over its 36 VDD
and 37 VSS TopMetal1 pins.

=============  ======  =========  =====  ==========
Run            Rail    Drop (mV)  Scale  Scaled (mV)
=============  ======  =========  =====  ==========
``workload``   VDD     4.72       1.25   5.90
``workload``   VSS     3.11       1.25   3.89
``bist``       VDD     4.67       1.00   4.67
``bist``       VSS     3.08       1.00   3.08
=============  ======  =========  =====  ==========

At the top the drop grows from the taps on the north edge towards the
south edge. The worst node that sign-off finds on r15p lies at
(1,248.92, 10.89) um, in the strip below the banks where the channel
between banks 0 and 1 meets it.

The hand-off checks of section 11 passed on the views of r15p and r15. The
top GDS holds ``slice_bank`` at x = 330.24, 1,268.16, 2,206.08 and
3,144.00 um with the bank's 8,677,874 shapes (86 library cells carry
repeated shapes from the merge), the 18 SDC files stand alone, and the
south edge holds the 180 PPI ports at orders 1 to 180, the 41 PPS ports
and the 216 decoder ports at orders 222 to 437. Each of the three checks
failed on its bad input.
