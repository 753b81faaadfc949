==========================================
DSIRX Specification
==========================================

1 Design
========

``dsirx`` is the dual-port MIPI DSI-2 receive and slice-merge block of the
cluster display driver, on IHP SG13G2 at 133.3 MHz. The panel is 3840 x 1080
at 60 Hz, sent as DSC video at 8 bits per pixel in burst mode, with four
slices of 960 pixels a line. Port A carries slices 0 and 1 and port B slices
2 and 3, so the two ports can run up to two lines apart.

Each port front end takes a four-lane D-PHY PPI on its own word clock,
merges the lanes, checks the packets and cuts each pixel packet into two
slice chunks. A CDC FIFO carries the chunks into the core domain, where a
router steers them to four slice banks. Bank k stores slice k by line and
feeds DSC decoder k. A line is released to the decoders only when every
active bank holds it.

The line sizes follow from the slice format. A slice line is 960 pixels at
8 bits, which is 960 bytes. That is 120 words of 64 bits in a bank SRAM and
160 words of 48 bits at a decoder. A port line is one pixel packet of
2 x 960 = 1,920 payload bytes, or 240 words, which a port delivers in
240 x 10.667 ns = 2.56 us at its full rate.

The design is one top level, ``dsirx``, with four instances of the hardened
partition ``slice_bank`` (``u_bank0`` to ``u_bank3``). The behaviour at the
ports and registers is specified in DSIRX Ports and Registers. This document
is the implementation plan.

2 Clocks, Resets and Modes
==========================

The block has three clocks, each with its own reset, as the following table
shows. The clocks are asynchronous to each other.

============  =========  ===========================  ==============  ==================================================
Clock         Period     Uncertainty (hold, setup)    Reset           Domain contents
============  =========  ===========================  ==============  ==================================================
``core_clk``  7.5 ns     0.05 ns, 0.22 ns             ``core_rst_n``  CDC read sides, router, configuration, release,
                                                                      power control, BIST, status, all banks
``ppia_clk``  10.667 ns  0.3 ns, 0.3 ns               ``ppia_rst_n``  port A front end, CDC FIFO A write side
``ppib_clk``  10.667 ns  0.3 ns, 0.3 ns               ``ppib_rst_n``  port B front end, CDC FIFO B write side
============  =========  ===========================  ==============  ==================================================

The core clock is half the 266.7 MHz pixel clock. Each reset is asserted
asynchronously and released through ``reset_sync`` in its own domain. In
``test_mode`` the synchronizer output follows the pin, so that scan controls
every reset. A CDC FIFO is one reset domain. The reset of either side is
synchronized into the other side, which blocks its outputs and clears
synchronously, and a handshake holds both sides until both are clear.

Three timing modes are signed off. Their names are fixed by the locked
limits, and their settings are given in the following table.

=========  ============================  ======================================================
Mode       Clocks                        Case analysis
=========  ============================  ======================================================
``func``   all three at their periods    ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 0
``shift``  all three at 50 ns (20 MHz)   ``test_mode`` = 1, ``scan_en`` = 1
``bist``   all three at their periods    ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 1
=========  ============================  ======================================================

3 Units and Pipeline
====================

3.1 Top-level units
-------------------

Data flows from the PPI pins through a front end and a CDC FIFO to the
router, and from there into the banks. The units of the top level are listed
in the following table.

=====================  ==========  =================================================================
Unit                   Clock       Function
=====================  ==========  =================================================================
``ppi_lane_merge``     port        deskew on ``sync``, merge of 4 x 16 bits into 64-bit words
``dsi_packet_parser``  port        framing at any byte offset, header ECC, CRC-16, chunk cutting,
                                   line numbering, pending loss, configuration records
``cdc_fifo``           port, core  256 x 64 bits in two 256x32 two-port SRAMs, commit on good CRC
``chunk_router``       core        reads both FIFOs in parallel, frames, lost markers, bank credits,
                                   configuration records to ``config_regs``
``config_regs``        core        pending and active PPS in flops, chunk size, slice count, policy
``line_release``       core        releases a line when every active bank holds it
``power_ctrl``         core        power mode, root clock gate enables, SRAM select policy
``mbist_ctrl``         core        BIST quiesce, passes and exit
``status_regs``        core        counters and the ``reg_`` read port
=====================  ==========  =================================================================

Both FIFOs must be read in parallel. The two ports together deliver
2 x 64 bits x 93.75 MHz = 12.0 Gbit/s, while one 64-bit read a core cycle
carries only 64 bits x 133.3 MHz = 8.5 Gbit/s. Each FIFO on its own is read
at 1.42 times its write rate, so it stays near empty while its banks have
free slots.

3.2 FIFO crossing
-----------------

A commit moves the FIFO write pointer by a whole packet, up to 242 entries,
so the pointer never crosses in Gray code. The write side holds a binary
committed pointer steady and sends a toggle through ``sync_2ff``. The core
side takes the pointer once the toggle arrives, and commits made during a
handshake are merged into the next one. The read pointer moves by one entry
a cycle and crosses back in Gray code. Every other bus that crosses a clock
domain changes by at most one bit per source clock or crosses by such a
handshake. Configuration values cross from the core to each port by a
handshake and are taken at the port's VSS.

3.3 Release pipeline
--------------------

The release budget is 10 core cycles, from the last word of a line's final
chunk at the CDC FIFO read data register to ``line_ready`` at all four
decoder pins. The pipeline in the following table takes 9, counting both
end cycles.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
0      last word at the CDC FIFO read data register
1      router stage
2      mid-die repeater register
3      bank write input register
4      write buffer entry, slot marked complete, ``line_done`` register
5      release unit input register
6      all-banks compare, release register
7      bank ``release_line`` input register, slot marked released
8      ``decoder_port`` ``line_ready`` output register at the pin
=====  ===============================================================

The router and the release unit sit near the middle of the north band, so
the path to the far bank (bank 3) is about 1.8 mm. The repeater register at
cycle 2 splits the write path into two hops of about 0.9 mm, and the bank
registers its inputs at cycles 3 and 7. The spare cycle of the budget is
kept for a second repeater stage if the routed path to bank 3 needs it.

3.4 Release protocol check
--------------------------

The release protocol and this pipeline are model-checked in Murphi before
their RTL is written, with ``make model`` outside CI. One model covers the
messages between the ports, the router, the banks and the release unit, and
treats any message a state does not expect as an error. A second model steps
the release pipeline cycle by cycle with its tables and only the stalls and
bypasses stated here. Both run at the smallest size at which requests
collide (two ports, one bank a port, four slots, frames of four lines) and
check slot ownership, data, order and deadlock, including lost lines, port
silence, resets and power-mode changes. The models have not been run yet.
Their results, and what each leaves out, will be recorded with the runs.

4 Slice Bank
============

4.1 Units
---------

A bank stores its slice by line in two 256x64 single-port SRAMs, even lines
in ``u_sram_even`` and odd lines in ``u_sram_odd``. Each SRAM holds two line
slots of 128 addresses, of which 120 are used, so a bank holds four lines.
That covers the two-line skew between the ports, one line being read and
one being written. The units are listed in the following table.

=====================  ===============================================================
Unit                   Function
=====================  ===============================================================
``bank_write_buffer``  16 entries of 64 data bits and an address, in front of both SRAMs
``line_table``         one descriptor a slot: line number, word count, complete,
                       released, lost
``sram_arbiter``       one access a cycle for each SRAM, read or write
``prefetch_fifo``      ``PREFETCH_DEPTH`` entries of 48 bits
``word_packer``        three SRAM words into four decoder words
``decoder_port``       ``valid`` and ``ready``, ``sof``, ``last``, ``line_ready``, ``lost``
``mbist_engine``       March C- on an SRAM through its BIST port
=====================  ===============================================================

Slots are used in turn, 0 to 3. Slot s is in half s[1] of the SRAM of parity
s[0], so its address is {s[1], word[6:0]}. The picture height is even, so a
line's parity always matches its slot's. Lines reach a bank strictly in
order, because the router fills every gap with lost markers. The router
keeps four credits a bank and spends one on each chunk or lost marker, and
the bank returns one with ``slot_free`` when a line has been read out or
released lost.

``PREFETCH_DEPTH`` is a parameter of ``slice_bank`` with its default in the
package. The top instantiates the bank without an override. 32 entries are
planned and 16 to 40 are acceptable after trial synthesis. The depth sets
the longest decoder burst at one word a cycle and moves the bank's size more
than any other choice.

4.2 Write buffer priority
-------------------------

Writes win an SRAM whenever the write buffer holds 8 or more entries, and
otherwise reads win. Under write priority one entry drains each cycle, and
at most one write beat arrives, so the buffer never holds more than 9
entries and a bank takes a write every core cycle. A read must not pass a
buffered write to the same address, so the prefetch engine stalls on an
address hit. This happens when the prefetch starts on a slot that is
complete while its last words are still buffered.

4.3 Worst-case SRAM conflict
----------------------------

The decoder must receive a line at no more than two cycles a word. The worst
case is a committed 120-word chunk written at one word a cycle into the SRAM
that the decoder is reading. With one arrival and one drain a cycle the
buffer stays at 8 entries, so reads are shut out for at most the length of
the chunk, B = 120 cycles. Only one such chunk can fall into one line's
read: of the three other slots, only the one two lines later has the same
parity, and the slot four lines later is the one being read.

Without the SRAM conflict a line takes 160 cycles, because the reads supply
4/3 decoder words a cycle against the decoder's one. A blocked read adds at
most B cycles less what the prefetch FIFO holds, and the read pipeline adds
at most L = 8 cycles. The worst line therefore takes

   160 + 120 + 8 = 288 cycles, or 1.8 cycles a word,

when the chunk arrives before the prefetch FIFO has filled. With the FIFO
full at the chunk's arrival, the delay shrinks by the depth, giving
160 + 120 - 32 + 8 = 256 cycles (1.6 cycles a word) at the planned depth, and
1.5 to 1.7 cycles a word over the range of 16 to 40. The margin to the limit
of 2.0 is 32 cycles a line in the worst case.

5 Memories
==========

There are twelve SRAMs, each behind a wrapper, as the following table shows.
Their ``A_DLY`` and ``B_DLY`` pins are tied to 1.

==================================================  ===================================  ==================  =======================================
Instances                                           PDK macro                            Wrapper             Clocks
==================================================  ===================================  ==================  =======================================
``u_fifo_a.u_sram_lo``, ``u_sram_hi``, same in B    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  ``sram_2p_256x32``  A port on the word clock, B port and
                                                                                                             both BIST clocks on ``core_clk``
``u_bank*.u_sram_even``, ``u_sram_odd``             ``RM_IHPSG13_1P_256x64_c2_bm_bist``  ``sram_sp_256x64``  ``core_clk`` behind the bank's root gate
==================================================  ===================================  ==================  =======================================

The 1P 256x64 macro is 784.48 x 118.78 um and the 2P 256x32 macro
702.83 x 136.97 um. Their pins are all on one long edge.

Read data is valid 5.2 to 5.4 ns after the clock at the slow corner, so
every SRAM output goes straight into a register beside its pins, with no
logic between. After the setup uncertainty, the access time with its 5%
derate, the register setup and the wire, the read path keeps

   7.5 - 0.22 - 1.05 x 5.4 - 0.15 - 0.15 = 1.3 ns

of slack. Input
hold at the slow corner is up to 1.05 ns (``A_DIN``). Each SRAM clock pin is
therefore taken from an early tap of its tree, about 0.7 ns ahead of the
registers that drive it, which leaves about 0.4 ns of hold for the
clock-to-output time and wire to cover. The macros' input setup is negative,
so the inputs can give up that time, and the read path gains it.

BIST uses each macro's own BIST port, selected by its ``BIST_EN`` pin, so the
functional paths carry no test multiplexer. Clock gates and synchronizers are
wrapper modules too: ``clock_gate`` on ``sg13g2_slgcp_1``, ``sync_2ff`` and
``reset_sync``.

6 Power Modes and Clock Gating
==============================

There are three power modes. The power policy register allows them, and
ULPS on the lanes, synchronized into ``core_clk``, enters and leaves them.
The modes are given in the following table.

==============  ==========  =========  =============  ====================================
Mode            Port A      Port B     Banks clocked  SRAMs selected
==============  ==========  =========  =============  ====================================
full load       streaming   streaming  all            as traffic needs
partial update  streaming   ULPS       0 and 1        none in FIFO B or banks 2 and 3
idle            ULPS        ULPS       none           none
==============  ==========  =========  =============  ====================================

A mode is entered after the last release of the frame in progress, once the
ULPS condition holds and the banks to be stopped are empty. It is left on
ULPS exit, and the port's banks are clocked again before its first record can
reach them. That takes 8 core cycles (60 ns), while the D-PHY HS entry
sequence alone puts at least 195 ns between the ULPS exit and the first HS
burst. The chunk size is taken at each port's own VSS,
and only the PPS switch happens at the ``sof`` of line 0.

Each bank has a root clock gate at its clock entry, driven by ``clk_enable``
from a register of ``power_ctrl`` on the ungated clock. The top gates each of
its own units at its root as well, and synthesis maps register enables to
clock gates, so that at least 92% of flops sit behind a clock gate. An SRAM's
``MEN`` is low in every cycle without an access.

Standard-cell power in idle must be at most 15% of full load, and in partial
update at most 55%. Power is taken from three testbench runs on the final
netlist: ``workload`` (full load), ``partial`` and ``idle``. In idle the core
clock still runs to the root gates, the ULPS synchronizers, power control and
the status port, which is what the 15% must cover.

7 Test
======

7.1 Scan
--------

All flops are scan flops. Chains hold at most 600 flops and each stays in one
clock domain, so no lock-up latch is needed. A bank's chains leave it on its
own ``scan_in`` and ``scan_out`` ports, and the top brings every chain out to
its own pins. Clock gates take ``scan_en`` on their test enable. In
``test_mode`` every SRAM's ``MEN`` and ``BIST_EN`` are held off. The chains
are sized from the flop estimates in the following table.

================  ======  ===============  ================
Domain            Chains  Flops, estimate  Flops a chain
================  ======  ===============  ================
each bank         8       3,100            about 390
top, core         12      3,500            about 290
top, port A       4       900              about 225
top, port B       4       900              about 225
================  ======  ===============  ================

A bank's flops are mostly the write buffer (16 x 72 = 1,152) and the prefetch
FIFO (32 x 48 = 1,536). The core's are mostly the two PPS copies
(2 x 1,024 = 2,048). The 52 chains leave room for each domain to grow by half
before a chain reaches 600.

7.2 Memory BIST
---------------

BIST first quiesces the datapath. Both FIFO write sides go to discard, the
router stops, and each two-port macro's A clock is gated off with ``MEN`` low,
by a request and acknowledge in the port domain. A port that does not
acknowledge within 64 core cycles has a stopped word clock. It is held in
reset through the BIST, its reset state keeps the A clock gated and ``MEN``
low, and it counts as acknowledged. Only then do the ``BIST_EN`` pins switch,
because each two-port macro switches its A clock between the word clock and
``core_clk`` on that pin and its Liberty has no arc for the switch.

BIST runs at 133.3 MHz in two passes: the banks' even SRAMs with FIFO A, then
the odd SRAMs with FIFO B. March C- takes 10 x 256 = 2,560 operations an
SRAM, so the two passes take at least 5,120 cycles. Running all twelve SRAMs
at once would draw about 2.8 times a bank's full-load SRAM power, and IR drop
is signed off at 1.25 times. Leaving BIST reverses the sequence and clears
both FIFOs and every line table, and reception resumes at each port's next
VSS.

8 Levels and Sizes
==================

The two levels are sized as the following table shows. The ceilings are
locked and are twice the estimates.

=========  ================  ==============================  ===================  ========
Level      Module            Estimate                        ``cells`` ceiling    IR share
=========  ================  ==============================  ===================  ========
top        ``dsirx``         15,000 cells of its own         30,000               1.0%
partition  ``slice_bank``    14,000 cells                    28,000               0.6%
=========  ================  ==============================  ===================  ========

The block holds about 4 x 14,000 + 15,000 = 71,000 placed cells and twelve
SRAMs. The estimates assume an average cell of about 23 um² with scan, which
a bank's mix of scan flops (69 um² for ``sg13g2_sdfrbp_1``) and small gates
(7 to 18 um²) gives.

The IR-drop limit is 2% (24 mV) at 1.25 times full-load power. Static drop
scales with current, so at the workload's power the limit is
2% / 1.25 = 1.6%. The drops of the two levels add, so the limit is split
as 1.0% to the top and 0.6% to a bank. The bank gets less because its
grid ends at TopMetal1 under the top's TopMetal2, and its SRAMs draw their
current locally.

9 Floorplan
===========

9.1 Partition
-------------

Utilization in a partition is standard-cell area (with scan, clock gates,
taps and buffers, without fill) over the core area less the macros. The
partition outline is fixed at RTL freeze for 52% after placement.

The two SRAMs sit back to back across the middle of the bank.
``u_sram_even`` is mirrored about x with its pins facing north and
``u_sram_odd`` is unrotated with its pins facing south. The north band holds
the write side and the south band the read side and the decoder port.
Macros are never rotated by 90 degrees.

The width is 784.48 um of SRAM plus a margin of about 43 um on each side,
which gives 870 um. The margins carry the 150 or so signals between the
bands on Metal2 and Metal4, with 2 x 2 x 43 / 0.48 = about 356 tracks.

The depth follows from the cell area. 14,000 cells of 23 um² are
322,000 um², which need 619,000 um² at 52%. The two SRAMs with 10 um halos
take (2 x 118.78 + 20) x 804 = 207,000 um². The sum over a width of 870 um
is 950 um, and the row grid and boundary rows bring it to 975 um. As a
check, 870 x 975 = 848,250 um² less 207,000 um² leaves 641,000 um², so the
estimate places at about 50% before the placer adds its buffers.

9.2 Die
-------

The banks sit in one row along the south edge, bank 0 at the west, with
channels of 20 um between them. The top's own logic takes a column at the
west end and a band along the north. The first die estimate is
3,900 x 1,480 um (2.6 to 1).

The width is a west column of 320 um, a 20 um channel, four banks of 870 um
with three 20 um channels between them, and a 20 um strip east of bank 3,
so 320 + 20 + 3,480 + 60 + 20 = 3,900 um. The depth is a bank of 975 um, a
20 um channel and a north band of 485 um, so 1,480 um. The band holds the
four two-port SRAMs (137 um deep) with the router, configuration, release,
power control, BIST and status logic south of their pins. Its depth is set
by the outline's aspect ratio rather than by its cell area, and the spare
area eases the routing of the four write buses.

The west column holds both port front ends beside the PPI pins and the PPS
pins east of them. The north band holds FIFO A's SRAM pair west of the die's
middle and FIFO B's east of it, with their pins facing south. The write
buses enter each bank on its north edge from the band, and each decoder bus
leaves its bank on the south edge straight to its pins, so no wide bus needs
a channel between banks. The outline is fixed at RTL freeze from the banks'
placed area, the 20 um channels and the top's needs.

9.3 Pin order
-------------

The pins are placed as the following table shows, each edge from west to
east. Signals use Metal2 to Metal5.

======  ==========================================================================
Edge    Pins, west to east
======  ==========================================================================
south   ``ppia_*`` in the PHY macro's order, ``ppib_*`` in the PHY macro's order,
        ``pps_*``, then ``dec0_*`` to ``dec3_*`` in the decoder cluster's order,
        each decoder group below its bank
north   ``scan_*`` and ``test_mode`` west, ``core_rst_n`` and ``core_clk`` at the
        middle, ``reg_*`` and ``bist_*`` east, supply taps spread along the edge
======  ==========================================================================

The south edge holds 2 x 90 PPI signals, 41 PPS signals and 4 x 54 decoder
signals. The PPI and PPS pins share the 340 um at the west end, which is
about 700 Metal2 tracks for 221 pins. The pin order is written from the
neighbours' port lists.

10 Power Grid and Clock Tree
============================

A bank carries its grid on Metal1 rails, Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps, which are its supply pins.
The top adds TopMetal2 straps over the whole die, joined to the banks'
TopMetal1 pins, and TopMetal1 feeders in its own areas and the channels.
Supply enters through five TopMetal2 taps a rail on the north edge, which are
the sign-off feed points.

``core_clk`` enters on the north edge at the die's middle, in the gap between
the two FIFOs' SRAMs. The top's tree drives its own gated units, the CDC
SRAMs' core-side clock pins and the four bank clock pins. Each bank builds
its own tree below its root gate, with its SRAM clock pins on the early tap
of section 5. The port clocks enter with their PHY at the south-west and are
built inside the west column and out to their FIFOs' A clock pins. IHP's
fanout limit of 8 applies to the trees too.

11 Port Budgets
===============

11.1 Top level
--------------

Every top port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. Budgets
count from the mean clock arrival at the port registers. The budgets are
given in the following table.

============================================  ============  =========  ===========  ============
Ports                                         Clock         Direction  Delay        Share
============================================  ============  =========  ===========  ============
``ppia_data``, ``_valid``, ``_active``,       port clock    input      4.3 ns       40%
``_sync``, same for port B
``dec*_data``, ``_valid``, ``_sof``,          ``core_clk``  output     3.4 ns       45%
``_last``, ``_line_ready``, ``_lost``
``dec*_ready``                                ``core_clk``  input      3.0 ns       40%
``pps_addr``, ``reg_addr``, ``bist_start``    ``core_clk``  input      3.0 ns       40%
``pps_data``, ``pps_seq``, ``reg_rdata``,     ``core_clk``  output     3.0 ns       40%
``bist_done``, ``bist_fail``
``scan_in``, ``scan_en``                      shift, 50 ns  input      20 ns        40%
``scan_out``                                  shift, 50 ns  output     20 ns        40%
============================================  ============  =========  ===========  ============

The minimum input and output delay is 0 ns on every port. ``test_mode`` is a
constant of each mode. The resets, ``ulps_n`` and ``stop`` are asynchronous.
They are bounded by a maximum delay of one period of the clock that
synchronizes them, with no hold check.

11.2 Partition
--------------

A bank registers every input and output at its boundary. Its budgets are set
so that the top's part of each path fits, as the following table shows.

=====================================  =========  ===========  ====================================
Bank ports                             Direction  Delay        Basis
=====================================  =========  ===========  ====================================
``dec_*`` outputs                      output     3.8 ns       top's 3.4 ns plus 0.4 ns pin route
``dec_ready``                          input      3.4 ns       top's 3.0 ns plus 0.4 ns pin route
``clk_enable``                         input      4.5 ns       60% for the crossing from the top
write, release and BIST inputs         input      4.5 ns       60% for the mid-die repeater hop
``line_done``, ``slot_free``, BIST     output     4.5 ns       60% for the hop to the release unit
=====================================  =========  ===========  ====================================

The ``clk_enable`` budget leaves the top 4.5 - 0.4 = 4.1 ns after the
clock-to-output time to cross up to 2 mm of die from ``power_ctrl``, and leaves the bank
7.5 - 4.5 - 0.22 = 2.8 ns to reach the gate at its clock entry, against a
setup of about 0.3 ns.

12 Sign-off Targets
===================

``signoff`` checks each level with its own configuration, which includes
the locked limits. The bank is run whole first, then the top. The targets
are listed in the following table. None has been measured yet.

======================================================  ======================================
Target                                                  Value
======================================================  ======================================
setup at slow (1.08 V, 125 C), hold at slow and fast    every mode, 5% OCV, extracted parasitics
``FIGURE dec_cycles_per_word`` (``workload`` run)       at most 2.0
``FIGURE release_cycles`` (``workload`` run)            at most 10
``FIGURE port_words_lost`` (``workload`` run)           0
``FIGURE bank_write_stalls`` (``workload`` run)         0
standard-cell power, idle against full load             at most 15%
standard-cell power, partial update against full load   at most 55%
flops behind clock gates                                at least 92%
SRAMs selected                                          none in idle, none in FIFO B or banks
                                                        2 and 3 in partial update
static IR drop at 1.25 times full-load power            at most 2% (24 mV) per rail, also in BIST
partition utilization after placement                   52%
cells                                                   at most 30,000 top, 28,000 bank
======================================================  ======================================

The ``workload`` run streams both ports at full rate with port A two lines
ahead. ``dec_cycles_per_word`` is the worst over lines and decoders of the
cycles from a line's first to its last word transfer, with ``ready`` held
high, divided by 160. The project's own scripts measure utilization, clock
gating, SRAM selects, the power ratios, IR drop at 1.25 times, flat timing,
the scan chains and the floorplan rules. The IR script also runs the
``bist`` run's activity against the same 24 mV, because March C- accesses
an SRAM every cycle.
