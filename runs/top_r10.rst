..
   ===========================================================================
   top_r10.rst  --  top laid out again on the routed bank's views
   ===========================================================================

Top runs r10 and r10f
=====================

1. Purpose
----------

Run r09 had been laid out with the placed bank's abstract, whose
obstructions stop 4.8 um inside the bank's side edges, and its LVS found a
top wire on the bank's own Metal2 at ``u_bank0``'s east edge. Run r10 takes
the top from synthesis again on the views of bank run r12e (routed
abstract, one timing view a corner), with a stronger grid and a smaller
clock tree, and r10f repairs the routed top in the ECO stage.

2. Changes against r09
----------------------

* Grid. TopMetal1 is the only layer that carries the supply south from the
  five taps on the north edge, and r09's 2.2 um straps at 75.6 um dropped
  1.49% at the south edge. r10 has 8 um pairs at a twelfth of the bank
  pitch, with the Metal1 stacks held to four via columns so that the
  signal layers lose no more tracks than before, and TopMetal2 in 6 um
  pairs at 25.2 um, which give the decoder strip one strap of each rail.
  The taps are snapped to the 5 nm grid (r09's DRC: topmetal2_pin_Offgrid)
  and are the only supply pins.
* Clock tree. The tree builder took ``buf_16`` for every stage and delay
  when given no list. r10 builds it from ``buf_4`` and ``buf_8``: 295 delay
  buffers of ``buf_8`` and a source latency of 4.06 ns (r09: 306 of
  ``buf_16``, 4.52 ns).

Placement gave 31.9% of the free core, as in r09. Global routing ended
without overflow and detailed routing took 85 minutes on 8 threads, with
three rounds of antenna repair (60 and 1 diodes)::

  Metal2          353319        127733           36.15%             0 /  0 /  0
  Metal3          576480        221059           38.35%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

3. What r10 showed
------------------

The sign-off command's drc, lvs, macros and grid checks passed on r10:
the routed abstract removed the touch at the bank's edge, and the taps on
grid removed the off-grid markers. IR passed on VDD (0.85%) and missed on
VSS (1.73%, 20.7 mV beside channel 1 in the decoder strip). The grid
generator keeps core straps off a band beside each macro, and the channel
pair stood 1 to 4 um from a bank, so the VSS strap of each channel was cut
over the bank row and the strip was fed along its TopMetal2 alone. The grid
script now gives each channel a 5 um pair of its own 4 um from each bank,
checked at the floorplan, for the next top run.

Timing on r10 in sign-off's functional mode missed by 1.04 ns at
``scan_in[48]``. Every scan port was timed against core_clk's mean arrival,
4.5 ns into the cycle, and a chain of the word clock ppib_clk then met a
7.5 ns crossing bound from that late start. The constraints now time each
scan port against the clock of the flop that it meets, which passes that
path by 4.68 ns.

4. ECO
------

The first ECO (r10e) stopped inside repair_timing with GRT-0703 (a pin
without a wire in the incremental global route). Two trials from the same
database showed that it passed without the clock leaf repeaters, and also
with them when buffer removal and gate cloning are left out, so the top's
ECO leaves those out. A second try (r10f) on the new constraints aborted in
OpenSTA (ORD-2018) when the scan ports' input delays were set again against
other reference pins, so the ECO now loads the database with no
constraints and reads only the current ones.

Run r10f put a repeater on 11 clock leaf nets, and repair_design 181
buffers on 184 nets. Setup went from -0.70 ns to -0.10 ns and hold from
-0.58 ns to +0.03 ns, as the repair estimates them with sign-off's
capacitance. 9,093 nets were routed again.

5. Sign-off
-----------

Run r10f was signed off as several runs of the sign-off command side by
side, against the views and the GDS of bank run r13f, which were merged into
the top's GDS again for the purpose. Against r09, electrical, ir, macros and
lvs now pass, and power at full load fell from 67.4 to 55.4 mW with the
smaller clock buffers. DRC (main rules) is clean, and LVS compared 175,013
instances, 52,833 nets and 587 ports. Slack and clocks stay open::

   fail setup/func/slow_1p08V_125C: -0.13366 ns, u_config.pps_addr_pin[0]$_DFF_PN0_/Q to pps_data[3]$_DFF_PN0_/D; 1 of 18489 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.031938 ns, port_a_count[45]$_DFFE_PN0P_/Q to u_fifo_a.commit_pointer[7]$_DFF_PN0_/SCD; 3 of 18043 endpoints miss
   fail slew/func/typ_1p20V_25C: 273.69 ps (at most 150), merge_b_error$_DFF_PN0_/CLK; 15 of 8770 pins over
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.66788 ns (at most 0.5), pps_seq[2]$_DFF_PN0_/CLK at 3.592, mean 4.26

The levels check stays open as long as the bank's own run does. The first
DRC run of r10f started while the bank's own run was being made again, so
it did not take the bank as a checked black box and checked the kit's SRAMs
inside it, where it found 8,192 off-grid pin markers (metal1_pin_Offgrid)
and nothing else. Run again with the bank's run in place, the DRC of r10f
found nothing (17 minutes on 6 threads).

IR at sign-off passed at 0.57% on VSS and 0.39% on VDD with the workload's
activity. The 1.73% of section 3 came from a run of the ir check alone,
without the power check's activity.

6. Figures
----------

The runs compare as follows at the slow corner.

=====  ==================  ==========  ==========  ========  ==========================
Run    Stage               Setup (ns)  Hold (ns)   Overflow  Source
=====  ==================  ==========  ==========  ========  ==========================
r09    sign-off            -2.09       -0.25       0         sign-off
r10    global route        -1.07       -0.38       0         sta, sign-off constraints
r10    final               -0.36       -0.60       0         sta, sign-off constraints
r10f   ECO, before repair  -0.70       -0.58       --        ECO, sign-off capacitance
r10f   ECO, after repair   -0.10       +0.03       --        ECO, sign-off capacitance
r10f   sign-off            -0.13       -0.03       0         sign-off
=====  ==================  ==========  ==========  ========  ==========================

7. Not checked
--------------

The ECO was timed against bank run r12e's views, the views the top was laid
out with, and signed off against r13f's, whose abstract is the same. The
r10 figures at global routing came from a timing session with the
constraints of sign-off before the scan ports were referenced to their own
clocks; the final r10 figure uses the new ones. A change of the
constraints makes the flow synthesize the top again, so r10f was finished
with the flow's own finishing steps and not its ``finish`` target. The
grid change of section 3 for the channels has not yet been laid out.
