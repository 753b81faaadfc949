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
is the implementation plan. The outlines of section 9 were derived on the
RTL and fixed at RTL freeze. Figures measured on a layout name their run.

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
every reset. A port reset first passes through ``reset_gate``, which gives
``rst_n && (!hold || test_mode)`` from two instantiated ``sg13g2_nor2b_1``
cells, so that BIST can hold the port domain in reset (section 7.2). The
kit has no single cell for the function, and free logic in that place could
be restructured by synthesis and repair on an asynchronous reset.

A CDC FIFO is one reset domain. The reset of either side is synchronized
into the other side, which blocks its outputs and clears synchronously, and
a handshake holds both sides until both are clear.

Three timing modes are signed off. Their names are fixed by the locked
limits, and their settings are given in the following table.

=========  ============================  ======================================================
Mode       Clocks                        Case analysis
=========  ============================  ======================================================
``func``   all three at their periods    ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 0
``shift``  all three at 50 ns (20 MHz)   ``test_mode`` = 1, ``scan_en`` = 1, resets inactive
``bist``   all three at their periods    ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 1
=========  ============================  ======================================================

The flow leaves ``test_mode`` and ``scan_en`` free, so that the shift paths
are repaired for hold, and bounds them at 20 ns. Only sign-off applies the
case analysis.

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

The router keeps a table of four frames in flight, each with its member
ports, its height H and its slice count. A VSS that would open a fifth frame
waits. The message model, at four lines a frame, never has more than two
frames open.

The parser aligns the current packet byte to byte 0 of a three-word window
fed by an 8-word input buffer, and checks up to two headers a word clock
with one ECC decoder, twelve syndrome trees and one CRC engine. A clean HSS,
HSE, VSE or EoTp is taken together with the header that follows it, and any
other short packet together with a clean short packet behind it. Two short
packets therefore take one word clock, as fast as they arrive, and the
writer puts both into one FIFO entry. The router applies both writes of
such an entry in its decode cycle and reads the next entry in the same
cycle, so entries of configuration writes leave the FIFO one a core cycle,
1.42 times as fast as they can arrive, and a VSS in an entry is decided on
its own. A pixel packet has one chunk record, read again by the router for its
second chunk, so a line costs the writer 241 word clocks against 241.25
input words behind an HSS and 240.75 without one. Four pixel packets
without HSS leave one word behind, which the four idle word clocks before
the next burst take back, so no sequence of the bursts of DSIRX Ports and
Registers, section 6.2, builds a backlog. The buffer holds the lag of
headers taken alone, half a word each, and of headers that need
correction, one word each. Its drop level of 7 words is met only by bursts
beyond those of section 6.2.

The PPS read port registers ``pps_addr`` at the pins. The direct path from
the pins through the 1,024 flops of the active PPS to ``pps_data`` missed by
1.32 ns at the first placement of the top (run ``top/r01``), because the PPS
flops spread over the north band while the pins sit at the south-west corner.

3.2 FIFO crossing
-----------------

A commit moves the FIFO write pointer by a whole packet, up to 241 entries,
so the pointer never crosses in Gray code. The write side holds a binary
committed pointer steady and sends a toggle through ``sync_2ff`` at the edge
that writes the packet's last entry. The core side takes the pointer a cycle
after the toggle arrives, if the write side is still up, and issues the
first SRAM read in that cycle. Commits made during a handshake are merged
into the next one. The read pointer counts the SRAM reads issued, so it
moves by at most one entry a cycle and crosses back in Gray code. An entry
is free for the write side once its read is issued, because the output
register and the three skid slots of the read side hold it until the router
takes it. A FIFO whose router has stalled therefore holds up to four entries
in those registers beyond the 256 in its SRAMs. Every other bus that crosses a clock
domain changes by at most one bit per source clock or crosses by such a
handshake. Configuration values cross from the core to each port by a
handshake and are taken at the port's VSS. The words lost counters cross
into the core by the same handshake, and the other port counters in Gray
code. Short packets taken in pairs give the accepted counter up to four
events in a word clock and the no-room and ignored counters up to two, so
each of these has two Gray lanes, each lane stepping at most once a word
clock, and the status block adds the two.

Every path between a word clock and ``core_clk`` is bounded by one core
period with clock latency ignored, and has no hold check. One period keeps
each Gray pointer and held bus within one cycle of the faster clock, and a
hold check between asynchronous clocks compares edges with no fixed
relation.

Back-to-back packets keep to the room rule of DSIRX Ports and Registers,
section 6.2, only if a freed entry reaches the parser before the next packet
has used the room that the previous one left. A line at the default sizes
leaves 256 - 241 = 15 entries free, and the next packet writes one entry a
word clock, so its first 13 entries find room without a freed entry and the
14th needs one. The round trip is given in the following table for the worst
case, in which both synchronizers take an extra cycle for metastability. It
counts word clocks from the edge at which the parser registers the last
entry of a packet.

==========  ==================================================================
Word clock  Step
==========  ==================================================================
1           last entry and its commit in the write stage
2           last entry written, request toggled, committed pointer held
5.5         toggle through ``u_sync_request`` (3 core cycles), pointer staged
            and first SRAM read issued (1), ``read_gray`` advanced (1), in all
            37.5 ns after word clock 2
7           ``read_gray`` in the first flop of ``u_sync_read_gray``, one edge late
8           second flop
9           ``wr_free`` counts the freed entry
10          first entry of the next packet that can use it
==========  ==================================================================

The next packet therefore writes 9 entries before the first freed entry
counts, against the 13 that find room, which leaves a margin of 4 entries.
With both crossing paths at their bound of one core period the freed entry
counts one word clock later, and the margin is 3. After the first, the read
side frees an entry in each of the next three core cycles and then one for
each entry that the router takes, about 1.4 entries a word clock against
one written, so the margin grows. Every packet of a burst sees the same
round trip, because the previous line is read in about 250 core cycles,
well within the 241 word clocks of the next one. A PPS right behind a line
needs 5 freed entries by its 17th entry, which the same rate gives.

The registers that drive the SRAM pins of port A (``A_ADDR``, ``A_MEN``,
``A_WEN`` and ``A_DIN``) and the enable of the write clock gate have no
asynchronous reset. A port reset therefore never changes an SRAM input near
an A clock edge, where the macro could write at an address of mixed old and
cleared bits into a record that the core is still reading. The gate's enable
takes the write side's active flag at each word clock edge and closes at the
first or second edge after a port reset is asserted, at least 20 ns before
BIST can switch ``BIST_EN``. The write and commit pointers and the write
stage run on until a synchronized copy of the flag falls two or three edges
after the reset, so their own inputs never change between edges, and they
are clear within the four word clocks that a port reset lasts. An entry
written after the reset is never committed, because the request toggle is
cleared asynchronously. With the word clock stopped, in ULPS or while BIST
holds the port in reset, these registers keep their values, but the SRAMs
receive no word-clock edge.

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

The compare takes each bank's count of done lines together with its input
register of cycle 5, so the release register is loaded for cycle 6 without
a further cycle. One release a cycle is enough, because a bank completes at
most one line a cycle.

The router and the release unit sit near the middle of the north band, so
the path to the far bank (bank 3) is about 1.8 mm. The repeater register at
cycle 2 splits the write path into two hops of about 0.9 mm, and the bank
registers its inputs at cycles 3 and 7. The spare cycle of the budget is
kept for a second repeater stage if the routed path to bank 3 needs it.

3.4 Release protocol check
--------------------------

The release protocol and this pipeline were model-checked in Murphi before
their RTL was written, with ``make model`` outside CI. A message model
covers the ports, the router, the banks and the release unit and treats any
message that a state does not expect as an error. A pipeline model steps the
release path cycle by cycle with its tables and only the stalls stated here.
DSIRX Protocol Models gives their sizes, their results and what each leaves
out.

The last ``make model`` passed all ten checks. Five runs found no error, the
four runs that put back a rejected rule each found their counterexample
again (CE1 to CE4), and the run with a budget of 8 cycles failed, so the
worst release latency is exactly 9. The models settled the rules in the
following table, which the RTL follows.

=========================================================================  ==========
Rule                                                                       Found by
=========================================================================  ==========
A bank frees its slots strictly in slot order. A lost line is freed in     CE1
its turn, never at its release.
The router fixes a frame's member ports when it opens the frame and        CE2
passes them to the release unit, which takes the frame's banks from that
record and not from the ULPS state at the frame boundary.
A port without traffic has line L marked lost as soon as the other port    CE3
has stored line L, with no hold-back.
A credit returns only through ``slot_free``, after the line has been       CE4
read or the lost line freed in its turn.
=========================================================================  ==========

The message model assumes that decoders drain lines at display pace, so
that no decoder owes more than two released lines when a host line time
passes. DSIRX Ports and Registers, section 10, states this as a condition on
the decoders.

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
order, because the router fills every gap with lost markers. A
``release_line`` pulse marks the oldest complete slot released.

The router keeps four credits a bank and spends one on each chunk or lost
marker. The bank returns one with a ``slot_free`` pulse when the line's last
word leaves the prefetch FIFO for the output registers of the decoder port,
not when it is transferred at the pins. A lost line's slot is freed one
cycle after it becomes the oldest released slot. Slots are freed strictly in
slot order, so a slot whose line is still being read is never written.

``PREFETCH_DEPTH`` is a parameter of ``slice_bank`` with its default of 32 in
the package, and the top instantiates the bank without an override. The
depth sets the longest decoder burst at one word a cycle and moves the
bank's size more than any other choice. Section 8 gives the trial that set
it.

Every bank input goes straight into a boundary register, and ``wr_data`` is
loaded in every cycle without an enable, to meet the input budget of
section 11.2.

4.2 Write buffer priority
-------------------------

Writes win an SRAM whenever the write buffer holds 8 or more entries, and
otherwise reads win. Under write priority one entry drains each cycle and at
most one write beat arrives, so the buffer never holds more than 8 entries
and a bank takes a write every core cycle. A read must not pass a buffered
write to the same address, so the prefetch engine stalls on an address hit.
This happens when the prefetch starts on a slot that is complete while its
last words are still buffered.

The word packer writes up to two 48-bit words a cycle into the prefetch
FIFO, so the SRAM reads run at 4/3 of the decoder rate and refill the FIFO
while the decoder takes words. FIFO space is reserved when a read is
granted, and a read is issued only while two or more entries are free.

4.3 Worst-case SRAM conflict
----------------------------

The decoder must receive a line at no more than two cycles a word. A line of
W decoder words (chunk_size / 6, from 4 to 160) fills 3W/4 SRAM words. Of
the three other slots only the one two lines later shares the line's SRAM,
so at most one chunk is written into that SRAM while the line is read. That
chunk holds N SRAM words, chunk_size / 8 of the size in force when its port
took it, up to 120, and arrives at one word a cycle once its packet is
committed. The chunk sizes of the two lines differ when the size changes at
a frame boundary.

A streamed chunk keeps the write buffer at its high-water mark, so it shuts
the reads of its SRAM out for its N cycles, and for up to 8 more while its
buffered tail drains ahead of a following chunk. The buffer can defer no
more than 16 writes, so no share of the SRAM within the bank can carry a
read through a chunk of up to 120 words. Two rules bound the conflict
instead:

- The first word of a line waits until the prefetch FIFO has no room for
  another read (31 or more words queued or reserved), holds the whole line,
  or the slot two ahead is complete. A line of up to 32 words therefore runs
  at one word a cycle, and a chunk that starts after the first word finds at
  least 31 words queued. Once the slot two ahead is complete, no further
  chunk can enter the SRAM until the line has been read.
- The router paces a chunk that is longer than the chunk two slots back in
  the same bank, with a free cycle after every three beats. The buffer then
  drains one entry a cycle against three arrivals in four, so the read wins
  at least one SRAM cycle in four. A paced chunk still drains its FIFO at
  0.75 x 133.3 = 100 M entries a second, above the port's 93.75 M words a
  second. Chunks of one size, as at full load, are never paced.

The read latency from grant to the decoder pins is L = 8 cycles. With an
unpaced chunk, N is at most 3W/4, and the decoder stalls for at most
N + 8 + L - 31 cycles after the first word. The worst line therefore takes

   W + 3W/4 + 8 + 8 - 31 = 1.75 W - 15 cycles,

which is below 2W for every W. At the default size (W = 160, N = 120) that
is 265 cycles, or 1.66 cycles a word.

A paced chunk lasts 4N/3 cycles, at most 160, and each read in it brings
4/3 decoder words, so by cycle t after the first word at least
31 + (t - L) / 3 words have arrived. A line of up to 85 words ends within
2W cycles, because 31 + (2W - 8) / 3 is at least W for W up to 85. A longer
line outlasts the chunk. By cycle 160 + L = 168 at least 31 + 160 / 3 = 84
of its words have arrived, and from then on the reads outpace the decoder,
so the line takes at most

   168 + (W - 84) = W + 84 cycles,

which is within 2W for W of 84 or more.

The same conflict delays the first word. A chunk streaming into the slot two
ahead at the line's release holds its reads for at most N + 8 = 128 cycles,
and the first word follows within L + 2 cycles after the chunk is complete,
inside the 160 cycles of DSIRX Ports and Registers, section 10. Without a
conflict the first word follows once the prefetch FIFO is full, within
about 30 cycles of ``line_ready``.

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

of slack. Input hold at the slow corner is up to 1.05 ns (``A_DIN``). Each
SRAM clock pin is therefore taken from an early tap of its tree, about
0.7 ns ahead of the registers that drive it, which leaves about 0.4 ns of
hold for the clock-to-output time and wire to cover. The macros' input setup
is negative, so the inputs can give up that time, and the read path gains
it.

BIST uses each macro's own BIST port, selected by its ``BIST_EN`` pin, so the
functional paths carry no test multiplexer. Clock gates, synchronizers and
the port reset hold are wrapper modules too: ``clock_gate`` on
``sg13g2_slgcp_1``, ``sync_2ff``, ``reset_sync`` and ``reset_gate``. The
flow and both sign-off configurations read the kit's own Liberty of the
SRAMs, because the platform's copy gives ``max_capacitance`` in farads
under a picofarad unit.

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

The router marks a port absent once the port is in ULPS with a policy that
lets its banks stop, its FIFO is empty, and its lines of every frame it
belongs to are delivered or marked lost. A mode is entered at a release-side
frame boundary, once the ports it leaves out are absent, the banks to be
stopped hold no line and no word waits at their decoder ports. A bank
returns its last credit while the line's last one or two words can still
wait in the output and skid registers of its decoder port, so
``power_ctrl`` also registers each bank's ``dec_valid`` and requires it
low. A mode is left on ULPS exit, and the port's banks are
clocked again before its first record can reach them, within the time that
DSIRX Ports and Registers, section 11, gives. The D-PHY HS entry sequence
alone puts at least 195 ns between the ULPS exit and the first HS burst.
The chunk size is taken at each port's own VSS, and only the PPS switch
happens at the ``sof`` of line 0.

Each bank has a root clock gate at its clock entry, driven by ``clk_enable``
from a register of ``power_ctrl`` on the ungated clock. The enable is high
unless the mode stops the bank, and always while BIST runs. The top gates
its own units at their roots as the following table shows. Synthesis maps
register enables to further clock gates, so that at least 92% of flops sit
behind a clock gate. An SRAM's ``MEN`` is low in every cycle without an
access.

==========================================  ==============================================================
Gated units                                 Enable
==========================================  ==============================================================
router, release unit, status counters       not idle, BIST running, or a port reset within the last
                                            64 core cycles
FIFO A read side, port A counter            as above
synchronizers
FIFO B read side, port B counter            full load, BIST running, or a port reset within the last
synchronizers                               64 core cycles
configuration and PPS                       a configuration or PPS write, the PPS switch, or core reset
BIST controller                             ``bist_start`` high or BIST running
==========================================  ==============================================================

A port's counter synchronizers stop only while the port is in ULPS, when
its Gray counters are still. They have settled long before the gate
closes, because the escape-mode entry command alone takes at least 800 ns
and the mode changes only at a release boundary after the ULPS flag is
seen. On ULPS exit the gate opens a cycle after the flag falls, well within
the 195 ns before the first HS burst. A port reset, including the one that
BIST holds, clears the port's Gray counters asynchronously, so in partial
update or idle they change behind a closed gate. The reset opens the gate
within four cycles, through ``u_sync_port_reset`` and ``wake_count`` or
through ``bist_busy``, and keeps it open for at least 64 cycles, so the
copies settle to zero. The design asserts in every gated cycle that the
synchronizer holds its source's value, except in those first four cycles
of a port reset.

The bank repeater stages load a beat and the cycle after it, and otherwise
hold their last beat with valid low, so that the stage of an idle bank
sits behind a clock gate that synthesis infers.

The configuration gate is open during core reset so that simulators that
start every flop at zero still load the reset values. The enables come from
registers on the ungated clock, except those of the configuration and BIST
gates, which come from router, release and BIST flops.

Standard-cell power in idle must be at most 15% of full load, and in partial
update at most 55%. Power is taken from three testbench runs on the final
netlist: ``workload`` (full load), ``partial`` and ``idle``. In idle the core
clock still runs to the root gates, the ULPS synchronizers, power control
and the ``reg_rdata`` register, which is what the 15% must cover.

7 Test
======

7.1 Scan
--------

All flops are scan flops. Chains hold at most 600 flops and each stays in one
clock domain, so no lock-up latch is needed. The flow stitches the chains
after global placement, domain by domain in columns from west to east, and
keeps the two stages of a synchronizer together so that no chain ends on a
first stage. A bank's chains leave it on its own ``scan_in`` and ``scan_out``
ports, and the top brings every chain out to its own pins. The RTL passes
``scan_in`` straight to ``scan_out`` at both levels until the flow stitches
the chains. Clock gates take ``scan_en`` on their test enable. In
``test_mode`` every SRAM's ``MEN`` and ``BIST_EN`` are held off.

Each chain ends in an AND gate with ``scan_en`` ahead of its ``scan_out``
port buffer, at both levels, so ``scan_out`` is 0 whenever ``scan_en`` is 0.
Without the gate, a chain ending on a word-clock flop would drive a pin
timed against ``core_clk``, and a chain ending on the source flop of a
synchronizer would break the synchronizer structure that the crossings
check requires.

The chains as stitched are given in the following table. The top's 20
chains are assigned to ``scan_in[51:32]`` in the order of their place from
west to east, so the domain of each pin is written in the scan chain report
of each flow run.

================  ======  =====  ===============  ========
Domain            Chains  Flops  Flops a chain    Run
================  ======  =====  ===============  ========
each bank         8       3,637  454 to 455       r21
top, core         12      5,186  431 to 433       r21
top, port A       4       1,821  455 to 456       r21
top, port B       4       1,821  455 to 456       r21
================  ======  =====  ===============  ========

A bank's flops are mostly the write buffer (16 x 72 = 1,152) and the
prefetch FIFO (32 x 48 = 1,536). The core's are mostly the two PPS copies
(2 x 1,024 = 2,048). The longest chain holds 456 flops, so every domain can
still grow by almost a third before a chain reaches 600.

7.2 Memory BIST
---------------

BIST first quiesces the datapath. The router stops, and both port domains
are held in reset for the whole BIST. A register of ``mbist_ctrl`` drives
the ``hold`` input of each port's ``reset_gate`` ahead of the port's
``reset_sync``, so the reset is asserted asynchronously and takes hold even
with a stopped word clock. A port's reset state keeps its FIFO's A clock
gated off with ``MEN`` low, and the FIFO's read side acknowledges once it
has seen the write side in reset and cleared itself. A port that gives no
acknowledge within 64 core cycles counts as acknowledged. Five cycles into
the quiesce, once every write beat and release in flight has landed,
``table_clear`` empties every line table, so no decoder reads from an SRAM
under test. Only then do the ``BIST_EN`` pins switch, because each two-port
macro switches its A clock between the word clock and ``core_clk`` on that
pin and its Liberty has no arc for the switch.

BIST runs at 133.3 MHz in two passes: the banks' even SRAMs with FIFO A,
then the odd SRAMs with FIFO B. Running all twelve SRAMs at once would draw
about 2.8 times a bank's full-load SRAM power (an estimate), and IR drop
is signed off at 1.25 times. March C- runs
with solid backgrounds of 0 and 1 only, 10 x 256 = 2,560 operations an
SRAM. The engine compares read data three cycles after the read, behind the
capture register beside each macro and the register behind the SRAM select,
and a bank pass takes 2,567 cycles from ``bist_run`` at the bank pin to
``bist_done`` at the pin. The whole BIST, from ``bist_start`` to
``bist_done`` at the top's pins, takes 5,162 core cycles in the ``bist``
run on the RTL and on both netlists (run r15p). A checkerboard pass would
double each pass and break the bound on ``bist_done`` in DSIRX Ports and
Registers, section 12. A macro's ``BIST_EN`` follows ``bist_run`` two
cycles late in both directions and is held at 0 in ``test_mode``.

Leaving BIST clears both FIFOs and every line table again, releases the
port resets and raises ``bist_done``. Reception resumes at each port's next
VSS.

8 Levels and Sizes
==================

The two levels are sized as the following table shows. The ceilings are
locked at twice the plan's estimates, and the size check of sign-off, which
leaves buffers and ties aside, allows 1.5 times the ceiling.

=========  ==============  =======================  ================  ==============  ==========  ========
Level      Module          Estimate                 Synthesized       Size check      Ceiling     IR share
=========  ==============  =======================  ================  ==============  ==========  ========
top        ``dsirx``       15,000 cells of its own  37,741 (r15p)     31,222 (r15p)   30,000      1.0%
partition  ``slice_bank``  14,000 cells             13,969 (r21)      12,566 (r21)    28,000      0.6%
=========  ==============  =======================  ================  ==============  ==========  ========

The bank synthesizes to 13,969 cells at a ``PREFETCH_DEPTH`` of 32 (run
r21), and its first synthesis (run ``bank/r01``) gave 13,810. The depth
was kept at 32 after a trial synthesis of the bank before the flow's
clock-gate mapping, which gave the counts in the following table. 32 is the
depth nearest the plan's 14,000 cells.

=====  ======
Depth  Cells
=====  ======
16     10,832
32     14,964
40     16,530
=====  ======

The top's own logic is 37,741 cells (run r15p), 2.5 times the estimate and
above the locked ceiling, although the size check counts 31,222 of them
against the 45,000 that it allows. The synthesized netlist is flat, and
only its registers keep the names of their instances. Each other cell is
therefore counted with the unit whose registers, clock gates or macro pins
it feeds, and a cell that feeds several units is shared among them equally
(332 cells). The result on the netlist of run r15p is given in the
following table.

==========================================  ============  ======  ===========
Unit                                        Cells         Flops   Clock gates
==========================================  ============  ======  ===========
packet parser A with its counters           8,669         1,177   22
packet parser B with its counters           8,574         1,177   23
router and the bank repeater stages         5,046         1,030   33
configuration and both PPS copies           4,609         2,113   20
CDC FIFO A, SRAMs aside                     2,291         621     17
CDC FIFO B, SRAMs aside                     2,290         621     17
status registers and counter synchronizers  1,775         683     9
lane merge A                                1,375         480     18
lane merge B                                1,369         480     18
line release                                1,311         185     18
handshakes of configuration and lost words  151           124     8
BIST controller                             134           32      2
power control                               109           51      1
core reset and output gates                 38            2       0
total                                       37,741        8,776   206
==========================================  ============  ======  ===========

The two packet parsers hold 46% of the top's cells. Each frames packets at
any byte offset of an eight-byte word in every word clock, with a
three-word window, header ECC, CRC-16 and chunk cutting, and each keeps six
status counters. The double-buffered PPS holds 2,048 of the configuration's
flops, and the router tracks frames, credits and lost markers for two ports
and drives the repeater stages of four banks. Nothing was padded or cut to
reach a size. With four banks the block holds 4 x 14,143 + 37,741 = 94,313
synthesized cells and twelve SRAMs.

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
outline is sized for 52% after placement. It was derived on the RTL before
freeze and fixed at RTL freeze. The utilizations and slacks of the
derivation come from placement or the clock tree of the runs named, not
from a routed run, and are estimates. After routing and repair the bank's
cells take 440,705 um², 63.6% of its free core (run r21).

The two SRAMs sit back to back across the middle of the bank, 2.52 um apart,
which keeps the p-well between their n-wells at the 1.8 um of rule NW.b1
(1.68 um gave 260 markers in run ``bank/r11e``).
``u_sram_even`` is mirrored about x with its pins facing north and
``u_sram_odd`` is unrotated with its pins facing south. The north band holds
the write side and the south band the read side and the decoder port.
Macros are never rotated by 90 degrees. The keep-outs reach 7.56 um beyond
each SRAM's pin edge, cover the gap between the two and span the core's
width, so the margins beside the SRAMs take no cells. Rows are cut 3.78 um
around the macros.

The SRAMs block Metal1 to Metal4 and carry their supply pins upright on
Metal4, so no vertical routing layer crosses them. Every net between the
north and south bands runs through one of the two margins, on Metal2 and
Metal4. In the placed bank of run ``bank/route1`` about 254 signal nets
cross. The floorplan rule script counts every net with pins on both sides
of the band, the clock and test nets included, and finds 333 in the
placement of run ``bank/route8``. Margins of 37.84 um
(the outline of run ``bank/r03``) give 2 x 2 x 78 = 312 tracks at the
0.48 um pitch, 218 after the router's reserve of 30%, and global routing
overflowed by 6,342 (run ``bank/route1``). Each margin is therefore
61.84 um, which gives 2 x 2 x 128 = 512 tracks and 358 after the reserve.
The margins take no cells, because cells there took part of those tracks.
The core is 784.48 + 2 x 61.84 = 908.16 um wide, and with insets of 4.80 um
the outline is 917.76 um wide. The SRAMs sit on the 0.48 um grid 0.50 um
off the middle, so the floorplan rule script requires the narrower
margin's 2 x 2 x 127 x 0.7 = 355 tracks to hold the crossing nets.

The depth follows from the placed cell area. Run ``bank/r03`` placed
358,502 um² of standard cells. At 52% those need 689,427 um² of free core,
and with the two SRAMs (186,361 um²) the core needs 875,788 um². At the
core width of 908.16 um that is 964.35 um, which rounds up to 256 rows of
3.78 um (967.68 um). With the core inset of 3.78 um the outline is
917.76 x 975.24 um, and the same cells fill 51.8% of its free core of
692,447 um². The band of SRAMs and keep-outs takes 254.36 um of the depth
across the whole core, so the cells stand at about 55% in the rows that
remain. Runs ``bank/route8`` and ``bank/route9`` placed this outline at
51.8%, and run ``bank/route8`` routed globally without overflow. Run
``bank/r10`` places it at
51.8% with the bank's own settings.

9.2 Die
-------

The banks sit in one row along the south edge, bank 0 at the west, with
channels of 20.16 um between them and a strip of 20.16 um east of bank 3.
The top's own logic takes a column at the west end and a band along the
north. The die is 4,091.52 x 1,632.96 um, with a core inset of 9.60 um at
the sides and 7.56 um at the top and bottom.

The width is fixed by the banks: a west column of 320.64 um, four banks of
917.76 um with three channels, the strip east of bank 3 and the two insets,
so 9.60 + 320.64 + 3,671.04 + 60.48 + 20.16 + 9.60 = 4,091.52 um. Bank k is
placed unrotated at x = 330.24 + 937.92 k um, a pitch of 917.76 + 20.16 um.

The banks stand four rows (15.12 um) above the core's south edge. In run
``top/r02`` they stood on the edge, and the 216 buffers of the decoder
ports found no row near their pins, so ``dec1_lost`` and ``dec1_sof``
missed by 0.89 ns. The strip below the banks is blocked for placement
except for a window below each bank's decoder pins, 24 um wider on each
side, so that it holds the decoder port buffers. Without the blockage, port
B's parser spread along the strip under banks 0 and 1 in run ``top/r08``,
and the clock tree step could not legalize 38 of its cells there. The
blockage is removed before the clock tree is built, so that the tree's
buffers can use the strip. The north band takes the rest of the depth. The width is fixed by the
banks, and the depth makes the die 2.5 times as wide as it is deep, which
gives 4,091.52 / 2.5 = 1,636.6 um. With the insets of 7.56 um the core
holds 428 rows (1,617.84 um), so the die is 4,091.52 x 1,632.96 um (2.51 to
1), with a core of 4,072.32 x 1,617.84 um and a north band 627.48 um deep.
The top's own cells, 836,785 um² after placement, fill 31.9% of its
free core of 2,623,151 um² (run ``top/r09``). After routing and repair,
with the clock trees and hold cells, they take 1,040,003 um², or 39.6%
(run r15p).

A first derivation sized the die for 52% of the top's own cells, which
gave 364 rows and a die of 4,091.52 x 1,391.04 um (2.94 to 1). Run
``top/r08`` placed on it at 51.6%, but after its clock tree (7,864 hold
buffers, 70.0%) global routing stopped with an overflow of 15,542, most of
it the traffic between the west column and the band's east end, which the
385.56 um band could not carry and the router pushed over bank 0. The
deeper band of the 2.5 to 1 die carries that traffic. The partitions keep
their 52%, and only the top's own area is less dense.

The west column holds both port front ends beside the PPI pins and the PPS
pins below it. The north band holds the four two-port SRAMs flush with the
core's north edge, pins facing south, FIFO A's pair west of the die's middle
and FIFO B's east of it, 10.08 um apart within a pair and 40.32 um apart at
the middle for ``core_clk``. The router, configuration, release, power
control, BIST and status logic fill the band south of their pins. The write
buses enter each bank on its north edge from the band, and each decoder bus
leaves its bank on the south edge straight to its pins, so no wide bus needs
a channel between banks.

9.3 Pin order
-------------

The pins are placed as the following table shows, each edge from west to
east, all on Metal2. Signals use Metal2 to Metal5.

================  ==========================================================================
Edge, place       Pins, west to east
================  ==========================================================================
south, west       ``ppia_*`` and then ``ppib_*``, each in the PHY macro's order (word
column            clock, reset, then lanes 0 to 3), then ``pps_addr``, ``pps_data`` and
                  ``pps_seq``, at a pitch of 1.44 um from the core's west edge
south, banks      ``dec0_*`` to ``dec3_*`` in the decoder cluster's order, each pin
                  straight below the bank pin that drives it
north, west       ``core_rst_n``, ``test_mode``, ``scan_en``, then ``scan_in`` and
                  ``scan_out`` of chains 0 to 15 and 32 to 51 in pairs, at a pitch of
                  3.84 um from the core's west edge
north, middle     ``core_clk``, in the gap between the two FIFO SRAM pairs
north, east       ``scan_in`` and ``scan_out`` of chains 16 to 31 in pairs, ``bist_start``,
                  ``bist_done``, ``bist_fail``, ``reg_addr``, ``reg_rdata``, at a pitch of
                  3.84 um, ending at the core's east edge
================  ==========================================================================

The north pins are split by data flow. The chains of banks 0 and 1 and the
top's own chains leave west of FIFO A, and those of banks 2 and 3 east of
FIFO B, so that each bank's chains stay short. In run ``top/r04`` the
chains of banks 2 and 3 entered at the north-west corner, and
``u_bank3/scan_in`` missed by 1.82 ns.

The south edge holds 2 x 90 PPI signals, 41 PPS signals and 4 x 54 decoder
signals, 437 pins in all. The 221 PPI and PPS pins run from x = 11.04 um to
327.84 um, below the west column. The pin order is written from the
neighbours' port lists, which the flow reads, so a change in a neighbour's
order is made in those lists. The pin table of the hand-off gives every
pin's position (DSIRX Integration Notes, section 2).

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

The built trees give the figures in the following table at the slow
corner, as sign-off measures them. The mean arrival is taken over every
register of the clock, and the port skew is the largest distance of a port
register from that mean, against a limit of 0.5 ns.

=====  ============  ============  ==========  ==========  ======
Level  Clock         Mean arrival  Clock skew  Port skew   Run
=====  ============  ============  ==========  ==========  ======
bank   ``core_clk``  2.41 ns       0.60 ns     0.202 ns    r21
top    ``core_clk``  4.08 ns       1.04 ns     0.386 ns    r15p
top    ``ppia_clk``  2.58 ns                   0.238 ns    r15p
top    ``ppib_clk``  2.62 ns                   0.378 ns    r15p
=====  ============  ============  ==========  ==========  ======

Sign-off gives one clock skew figure for each level.

At the top the port clocks are so far built by the tree builder over their
sinks. At the top's size the west column cannot hold both front ends, and
in run ``top/r11`` port A's parser registers stand along the north band as
far as x = 1,600 um and port B's parser lies wholly in the band, so a tree
inside the column would first need the front ends fenced into a wider
column. The FIFO SRAMs' clock pins, or the write clock gate that serves
only a FIFO's SRAMs, move after the tree to the net of their branch that
arrives closest to 0.7 ns ahead of the registers that drive them.

11 Port Budgets
===============

11.1 Top level
--------------

Every top port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. Budgets
count from the clock edge at the register whose arrival lies nearest the
mean arrival over all registers of the clock, at every corner. The budgets
are given in the following table.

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

=========================================  =========  ===========  ==========================================
Bank ports                                 Direction  Delay        Basis
=========================================  =========  ===========  ==========================================
``dec_*`` outputs                          output     3.8 ns       top's 3.4 ns plus 0.4 ns pin route
``dec_ready``                              input      3.9 ns       top's 3.0 ns, 0.4 ns pin route, 0.5 ns
                                                                   for the top's tree
``clk_enable``                             input      3.8 ns       the crossing from the top to a gate at
                                                                   the clock entry
``core_rst_n``, write, release and BIST    input      4.5 ns       60% for the mid-die repeater hop
inputs
``line_done``, ``slot_free``, BIST         output     4.5 ns       60% for the hop to the release unit
``scan_in``                                input      70%          top carries the chain to its own pins
``scan_out``                               output     70%          as ``scan_in``
``scan_en``, ``test_mode``                 input      40%
=========================================  =========  ===========  ==========================================

Every bank budget counts from the bank register nearest the mean arrival
of the bank's clock, about 2.6 ns into the bank's tree at the slow corner.
The root clock gate is clocked at the clock entry, ahead of that register,
so the ``clk_enable`` budget leaves the bank 7.5 - 3.8 - 2.6 - 0.22 =
0.88 ns to reach the gate, against a setup of about 0.16 ns and a wire
from the pin of about 0.15 ns, and leaves the top 3.8 - 0.4 = 3.4 ns after
the clock-to-output time to cross up to 2 mm of die from ``power_ctrl``.
The top's tree clocks a bank's pin for the bank's latest register, which
the bank's timing view gives, so the top's registers, from which its
decoder pin budgets count, are clocked after the bank's mean arrival; the
``dec_ready`` budget allows 0.5 ns of that difference on top of the pin
route.

The scan data budgets are 5.25 ns in ``func`` and ``bist`` and 35 ns in
``shift``. The top carries a bank's chains up to about 1 mm to its north
pins and keeps 40% at those pins, so the bank keeps only the short remainder
from its pin to the first flop and from the last flop through the
``scan_en`` gate to its pin.

12 Sign-off Targets
===================

``signoff`` checks each level with its own configuration, which includes
the locked limits. The bank is run whole first, then the top. The targets
and the latest figures, with the run that gave each, are listed in the
following table. Run r26 (top and bank folders ``base-eco``) is on the RTL
before the parser's mend of section 3.1 (commit ``6c945b2``), run r27 on
this RTL.

=====================================================  ===================================  =======================================  ==============
Target                                                 Value                                Measured                                 Run
=====================================================  ===================================  =======================================  ==============
setup at slow (1.08 V, 125 C), every mode, 5% OCV,     at least 0                           top -0.216 ns, missed, bank +0.150 ns    r26
extracted parasitics
hold at slow and fast, every mode                      at least 0                           top +0.071 ns slow, +0.024 ns fast,      r26
                                                                                            bank +0.059 ns fast
``FIGURE dec_cycles_per_word`` (``workload`` run)      at most 2.0                          1.000                                    this RTL
``FIGURE release_cycles`` (``workload`` run)           at most 10                           9                                        this RTL
``FIGURE port_words_lost`` (``workload`` run)          0                                    0                                        this RTL
``FIGURE bank_write_stalls`` (``workload`` run)        0                                    0                                        this RTL
standard-cell power, idle against full load            at most 15%                          7.6%                                     r26
standard-cell power, partial update against full load  at most 55%                          55.5%, missed                            r26
flops behind clock gates                               at least 92%                         94.7%                                    r26
SRAMs selected                                         none in idle, none in FIFO B or      none, none                               r26
                                                       banks 2 and 3 in partial update
static IR drop at 1.25 times full-load power           at most 2% (24 mV) per rail          20.89 mV VDD, 18.62 mV VSS               r26
static IR drop at the ``bist`` run                     at most 24 mV per rail               13.77 mV VDD, 11.71 mV VSS               r21
partition utilization after placement                  52%                                  51.8%                                    ``bank/r10``
cells                                                  at most 30,000 top, 28,000 bank      41,473 top, 13,969 bank synthesized      r27, r26
=====================================================  ===================================  =======================================  ==============

The ``workload`` run streams both ports at full rate with port A two lines
ahead. ``dec_cycles_per_word`` is the worst over lines and decoders of the
cycles from a line's first to its last word transfer, with ``ready`` held
high, divided by 160. The project's own scripts measure utilization, clock
gating, SRAM selects, the power ratios, IR drop at 1.25 times, flat timing,
the scan chains and the floorplan rules. The IR script also runs the
``bist`` run's activity against the same 24 mV, because March C- accesses
an SRAM every cycle.

The bank's sign-off of run r26 gives SIGNOFF PASS, and the bank's RTL and
scripts are unchanged since. The top's sign-off of run r26 fails on setup
(-0.216 ns at the slow corner, on the refill select of port B's 24-word
input buffer) and on port skew (0.838 ns at the ``pps_data`` registers),
and two of the own scripts miss on r26, the partial-update power ratio
(55.5%) and flat timing across the hierarchy (setup -0.328 ns, hold
-0.094 ns). All four stand in the pending list. The strict antenna deck
passes on the top and bank GDS of r26 (worst ratios 202.2 and 200.0). The
bench figures of the table are those of this RTL, measured by the bench
check. Run r27 lays out the top on this RTL and has not reached its
sign-off (Rebuild r27).
The top's synthesized size stays above its ceiling, as section 8 explains.
