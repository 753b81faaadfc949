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

=====================  ==============================================  ==========================================
Target                 Script                                          Limit
=====================  ==============================================  ==========================================
``check-gating``       ``scripts/check_gating.tcl`` (OpenSTA)          at least 92% of flops behind a clock gate
``check-four-state``   ``tests/four_state_tb.sv`` (Icarus)             no control output unknown after reset
``check-scan-shift``   ``scripts/check_scan_shift.py`` (Icarus)        every chain shifts, at most 600 flops each
``check-sram-select``  ``scripts/check_sram_select.py``                no SRAM selected in idle, none of FIFO B
                                                                       or banks 2 and 3 in partial update
``check-power-ratio``  ``scripts/check_power_ratio.py``,               idle at most 15%, partial update at most
                       ``scripts/power_run.tcl`` (OpenSTA)             55% of full-load standard-cell power
``check-ir``           ``scripts/check_ir.py``,                        24 mV per rail at 1.25 times full load,
                       ``scripts/check_ir.tcl`` (OpenROAD)             and at the ``bist`` run
``check-flat-timing``  ``scripts/check_flat_timing.tcl`` (OpenSTA)     no negative setup or hold slack
=====================  ==============================================  ==========================================

The inputs come from the flow's runs under ``build/flow/LEVEL/RUN``, with
``BANK_RUN`` and ``TOP_RUN`` naming the runs (``base`` by default). Where a
check reads a netlist of a level, it is written from the level's final
database, or from its placement while no final database exists.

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
writes a small Icarus bench for it. Every clock runs at 20 MHz, every reset
is held inactive, ``scan_en`` and ``test_mode`` are 1 and every other input
is 0. A random pattern of 800 bits is shifted into every ``scan_in`` and
each ``scan_out`` is sampled once a cycle. A chain of L flops shows its input
L cycles later, so L is the first cycle with a known output, and every later
bit must match. Each chain must shift, hold at most 600 flops, and the
chains together must hold every scan flop of the netlist.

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
the RTL until then.

6 Power Ratios
==============

The ``workload``, ``partial`` and ``idle`` runs are made on the final
netlist. Each is made twice with the same seed, once to find its window and
once with ``scripts/activity_probe.sv`` writing a SAIF file of that window
(the whole run for ``workload``). Verilator counts the SAIF duration from the
start of the run, so the script sets it to the window's length, and it keeps
only the bench's own tree, because OpenSTA reads one top instance.

``power_run.tcl`` links both levels' netlists, reads the top's SPEF and the
bank's on each of ``u_bank0`` to ``u_bank3``, the functional constraints and
the SAIF, and reports power at the typical corner. Standard-cell power is the
total less the macros. The script fails while the final netlists, their SPEF
or the netlist bench are missing.

7 IR Drop
=========

Static drop is linear in the load current, so the drop at 1.25 times
full-load power is taken as 1.25 times the drop at the ``workload`` run's
power. This is an estimate, because leakage does not scale with activity.
``analyze_power_grid`` runs on each level's routed database, fed at the
level's own supply pins (the five TopMetal2 taps a rail at the top, the
TopMetal1 straps of a bank), with the activity of the ``workload`` run and of
the whole ``bist`` run. The bank is analyzed with the activity of
``u_bank0``. The drops of the two levels are added on each rail, as in
DSIRX Specification, section 8, and judged against 24 mV: the ``workload``
sum after scaling by 1.25 and the ``bist`` sum as it stands. The script fails
while either routed database or the netlist bench is missing.

8 Flat Timing
=============

Each mode (``func``, ``shift``, ``bist``) is timed in its own OpenSTA session.
The session reads both levels' final netlists, links ``dsirx``, reads the
top's SPEF and the bank's with ``-path u_bankN`` at the slow and fast
corners, and applies the mode's sign-off constraints with propagated clocks
and a 5% derate. The worst setup slack at slow and hold slack at slow and
fast must not be negative. A missing netlist or SPEF fails the mode.

9 Bad Inputs
============

Each script has a committed bad input in ``tests/cases``, and the target
``bad-NAME`` passes only when the check fails on it. The inputs are listed
in the following table.

=====================  =====================================================  ========================================
Target                 Input                                                  Failure shown
=====================  =====================================================  ========================================
``bad-gating``         ``gating_ungated.v``                                   two of ten flops off their gate, 80%
``bad-four-state``     ``four_state_x_bist_done.sv``, a stand-in top          ``bist_done`` unknown in every cycle
``bad-scan-shift``     ``scan_broken_link.v``                                 chain 1 loses its pattern at a tie cell
``bad-sram-select``    ``sram_select_idle.txt``, ``sram_select_partial.txt``  a bank 1 select in idle, a bank 2
                                                                              select in partial update
``bad-power-ratio``    ``power_idle_high.txt``                                idle at 30% of full load
``bad-ir``             ``ir_vdd_high.txt``                                    VDD at 25.0 mV after scaling
``bad-flat-timing``    ``flat_timing_case.v`` with its SDC and SPEF           setup slack of -0.27 ns
=====================  =====================================================  ========================================

The power and IR scripts judge saved tool output in their bad-input mode
(``--reports``), which is parsed by the same code as a live run.

10 Status
=========

The scripts were run on the bank's placement, on the top's placements of
runs ``r02`` and ``r04`` and on the synthesized netlists of both levels, as
the following table shows. The power, IR and flat timing scripts have not
measured anything yet, because no routed database exists.

=====================  ================================================================
Target                 Result
=====================  ================================================================
``check-gating``       ``r04``: 94.9% overall (top's own flops 86.1%, each bank 100%)
``check-four-state``   RTL and synthesized netlists: all 23 control outputs known
``check-scan-shift``   fails on the written netlist, because ``write_verilog``
                       leaves each ``scan_in`` port unconnected from its renamed
                       net. With the ports joined, all 52 chains of ``r02`` shift
                       (407 to 455 flops) and hold all 22,943 scan flops.
``check-sram-select``  RTL: no select in idle, none of FIFO B or banks 2 and 3
                       in partial update
``check-power-ratio``  fails, no routed netlist
``check-ir``           fails, no routed database
``check-flat-timing``  fails, no routed views
=====================  ================================================================
