==========================================
DSIRX Verification Plan
==========================================

1 Testbench
===========

The top-level testbench ``dsirx_tb`` checks ``dsirx`` at its pins against a
reference model written from DSIRX Ports and Registers. It does not look
inside the design, overrides no parameter and writes no file, so the same
runs apply to the RTL and to every netlist. The bench is built from the
files in the following table.

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``tb/dsirx_model.sv``      packet builder (header ECC, CRC-16), reference model, state
                           shared with the monitors
``tb/ppi_lane_driver.sv``  one four-lane PPI driver per port, with lane skew and ULPS
``tb/decoder_monitor.sv``  one sink per decoder port with its protocol checks
``tb/dsirx_tb.sv``         clocks, resets, register and PPS ports, the twelve runs
                           and ``bist_fault``
``tb/dsirx_fault_tb.sv``   fault bench: the testbench with a coupling fault bound to
                           each SRAM model of the kit
=========================  ==========================================================

The SRAM models of the kit never fail, so a BIST compare that is broken or
shortened does not change a pin. The fault bench ``dsirx_fault_tb``
instantiates the testbench and binds a fault module to every instance of
the two SRAM models, which the mutant check keeps as instances when it
flattens the design. It runs only ``bist_fault`` and only on the RTL, as an
extra bench of the sign-off's coverage and mutant checks in both
configurations. The design file's bench keeps the twelve runs at the pins,
which is as many as the sign-off accepts, and its runs never reach inside
the design. The fault is a coupling fault. A write that takes bit B of the
aggressor address (200 plus the SRAM's number) from 0 to 1 also sets bit B
of the victim address (17 plus the SRAM's number). Of the March C-
elements only the downward r0,w1 element reads the victim after such a
write, so the fault is found only by an engine that compares its reads and
walks every downward element to address 0.

The PPI drivers spread each burst over the four lanes as section 4.1 of
DSIRX Ports and Registers describes. Every burst gets a random skew of 0 to
3 word clocks on each lane, and the bytes that are not valid carry random
values. The model receives each burst as a list of packets with the errors
injected into them, and from it predicts the line numbering of section 8,
the port counters of section 5.3, the configuration, the PPS switches and
the line stream of every decoder.

All inputs change at a falling clock edge and all outputs are sampled at
the falling edge, so the bench runs unchanged on a zero-delay netlist. The
core clock period comes from ``+period_ns``. Both word clocks run at
10.667 ns with phase offsets of 2.7183 ns and 3.2919 ns against the start.
Port B therefore trails port A by 0.574 ns, and two bursts started on the
same word-clock count reach the core in the same cycle or port B's later.

The packet builder is checked at the start of every run against values
taken from the DSI definitions: the header ECC of ``05 11 00`` is 0x36, of
``05 29 00`` is 0x1C, of ``08 0F 0F`` is 0x01, of ``01 00 00`` is 0x07 and
of ``21 00 00`` is 0x12, and the CRC-16 of the ASCII string ``123456789``
is 0x6F91. A mismatch fails the run.

2 Start of a Run
================

Every run asserts the three resets together for eight word clocks and
judges outputs only after that, because gate-level simulations start from
random states. The FIFO write sides take nothing before a VSS, so the first
frame after reset always has the reset height of 1,080 lines. Each run
therefore sends a VSS on both ports, then a PPS that sets the picture height
H and the chunk size, and 2.5 us later a second VSS. The first frame is
released as 1,080 lost lines, which the bench checks like any other frame,
and the run's own traffic starts in the second frame.

The picture height is 8 lines in most runs and 6 in ``porch``. The chunk
size is 960 bytes in ``workload`` and ``partial``, 24 bytes in ``porch`` and
240 bytes elsewhere, which keeps a line at about 98 core cycles.

3 Checks in Every Cycle
=======================

The following checks run in every core cycle of every run, from the end of
the first reset on.

========================================  ===============================================  ========
Signal                                    Check                                            Section
========================================  ===============================================  ========
``decN_valid``, ``decN_line_ready``       low while the core is in reset, never unknown    13.1
``decN_valid``, ``decN_data``,            a word waiting for ``ready`` holds until its     10
``decN_last``                             transfer
``decN_valid``                            high only for a released line that is not lost   10
``decN_valid``                            first word within 160 cycles of ``line_ready``   10
                                          or of the previous line's last transfer
``decN_line_ready``                       at most four released lines wait, and a fifth    10
                                          only behind a line already started
``decN_*``                                all low while the bank is stopped                11
``reg_rdata``                             zero in reset, ID at 0x00, zero at unused        15
                                          addresses, counters below 0x10000 and never
                                          falling between resets, 0x10 zero while the
                                          decoders keep up, 0x11 either 0 or 9, 0x12
                                          equal to the model
``pps_data``, ``pps_seq``                 zero in reset, the model's active PPS word and   7.3
                                          sequence number, switch at the ``sof`` pulse
``bist_done``, ``bist_fail``              low in reset and without BIST, ``bist_done``     12
                                          within 10,000 cycles, ``bist_fail`` low during
                                          a BIST of fault-free SRAMs and from
                                          ``bist_done`` to the next start equal to
                                          whether the BIST met a faulted SRAM
========================================  ===============================================  ========

The register addresses sweep all 32 values while no run reads a register
on purpose, and the PPS address takes a random value in every cycle.
``pps_data`` is predicted exactly, two cycles after its address and from
the copy of the cycle before, also across a switch. The longest first-word
wait of the run, over all lines and decoders, is printed at its end as
``FIGURE first_word_cycles``.

The RTL of ``dsirx`` carries two assertions of its own for the registers
that the partial-update gating of DSIRX Specification, section 6, stops.
Synthesis and the mutant check leave them out, so they run in every RTL run
of the bench. At every rising edge after core reset at which
``u_gate_count_a`` or ``u_gate_count_b`` stays closed, the port's counter
synchronizer must equal its Gray counters, and its split registers must
hold the value that the next pulse would load. In every cycle after one in
which a bank had neither ``beat_valid`` nor ``bank_wr_valid``, its repeater
stage must hold every field. On a copy of the RTL whose repeaters load in
every cycle, every run fails the hold assertion, and on a copy whose count
gate B also closes while port A is in ULPS, ``ulps`` fails the
synchronizer assertion.

4 Checks at the End of a Run
============================

Each decoder's line stream is compared with the model in order: the
``sof`` and ``lost`` flags of every ``line_ready`` pulse, the number of
words and every data bit. The lines of one release must reach every active
decoder in the same cycle. Where a specification rule leaves a boundary
open, as for the last line delivered before a port reset, the model marks
the line as either complete or lost, and a lost line must not be followed
by a delivered one.

After the traffic the bench reads all 32 status registers and compares
them with the model: the port counters and ignored-packet counters, the
configuration readback, and the lines, lost lines and frames seen at the
decoder pins. The release latency maximum must be exactly 9 once a line
with data has been released, because section 9.3 gives 9 cycles for every
line whose release is not held, and register 0x11 measures no other line.
The budget of 10 is the limit for the design, not a second allowed value.
Register 0x10 must read 0 in ``workload``, where
every decoder keeps ``ready`` high. In the other runs the decoders take
words at random, and 0x10 is checked for its range, except that it must
rise over frame 4 of ``errors`` and stay unchanged over frames 3 to 5 of
the port reset runs.

In ``errors`` the number of the 16 policy writes that find room in the
blocked FIFO A depends on how far the router has read it, which the pins do
not fix. The bench takes that number from register 0x06, requires at most
8 of the writes to be dropped, and then checks the other counters exactly.
Lines 6 and 7 must then be lost for want of room.

In the overflow frames of ``errors`` the interface fixes that the stored
part of a burst is processed, but not how many packets it holds. The bench
takes the number of short packets counted as ignored from registers 0x14
and 0x15, requires 14 to 32 of the 64 sent on each port and the same rise
of the ECC corrected counter (0x03 and 0x09), and then checks the other
counters exactly. Each of those packets needs correction and takes two
word clocks while two arrive in one, so the backlog passes the 8-word
buffer near the 11th word of the 32-word burst, and the bounds leave room
for the words held in the stages around the buffer.

In the frames of writes behind line 0, the bench reads register 0x02 in
every core cycle from the last word of the last burst of writes at the
pins, and the count of every write must be shown within the 32 core cycles
of DSIRX Ports and Registers, section 15.

5 Runs
======

The runs are listed in the following table. Each is selected by
``+test=NAME`` and takes less than 1 ms of simulated time on the RTL,
except ``errors``, which takes 1.44 ms. The
design file lists the first twelve, and the fault bench runs
``bist_fault``.

===============  ============================================================  ====================
Run              Scenario and checks                                           Covers
===============  ============================================================  ====================
``workload``     Both ports at full rate with 960-byte chunks, port A two      A1, B4
                 lines ahead, decoders always ready, two frames of 8 lines.
                 Prints the four figures of section 7.
``partial``      Frame 1 in full load while decoder 2 holds ``ready`` low      B3, C3
                 over its last line and port B enters ULPS. Partial update
                 must wait for that line, then two frames run on port A
                 alone with port B's word clock stopped and decoders 2 and 3
                 low.
                 Decoder 2 then holds the last one or two words of a line
                 while port B enters ULPS, and decoder 0 the last words of a
                 line while port A enters ULPS after port B. The mode must
                 stay full load until each word has been taken once, and the
                 stopped decoders' outputs must be low after entry. Port B is
                 reset in partial update for 4 word clocks with its clock
                 running, and once released with its clock stopped. The mode
                 must stay partial update and port B's counters must read 0.
``idle``         Both ports in ULPS with their word clocks stopped for 3,000   B3
                 core cycles, all decoder outputs low, mode 2. Port A then
                 leaves ULPS and the mode must become partial update.
                 A BIST then runs in partial update with port B's word clock
                 stopped, and another in idle with port A's clock stopped.
                 Each must end with every port counter at 0 and the mode
                 restored, and reception must resume at the next VSS.
``bist``         Port B enters ULPS in mid-frame and stops its word clock,     A7, B6, C8
                 ``bist_start`` rises while port A streams, a second edge
                 during BIST is ignored. Lines before the start are checked,
                 decoders must stay silent, ``bist_done`` within 10,000
                 cycles, both port counters cleared, and the next frame is
                 received from line 0 with port A one line behind and its
                 last line lost, which must be counted once in 0x0F.
                 Decoder 0 holds line 0 of that frame until port A has sent
                 six lines, so bank 0 must take no fifth line.
``reset_core``   ``core_rst_n`` pulsed in mid-frame. ID read at the first      A6
                 sampling edge, PPS copies and ``pps_seq`` zero, port
                 counters kept, reception resumes at the next VSS with the
                 reset configuration. Lines 0 to 2 of the new epoch are
                 lost to CRC errors on both ports, so line 3, with port A's
                 second chunk arriving last, is the first line measured.
                 0x11 is read right after its release and must read 9.
                 The core is then reset again, for 7 cycles and then one
                 cycle longer each time, with lines 0 to 2 lost as
                 malformed packets, until line 3 has been released both an
                 odd and an even number of cycles after a reset. The run
                 fails if four more resets do not cover both.
``reset_porta``  ``ppia_rst_n`` pulsed right after line 0 while decoder 0      A5, B2, B5, C4, CE1
                 holds that line for four line times, with port B one line
                 ahead. A one-word EoTp burst at the second rising edge after
                 the reset pin rises must not be counted, and a VSS at the
                 third edge must be received. Line 0 of port A is delivered
                 intact, lines 1 to 7 lost, the next frame is complete, port
                 A's counters restart. Frames 3 to 5 then run with every
                 decoder ready. Port A runs two lines ahead into frame 4
                 and is reset after its line 1 there, and register 0x10
                 must not change.
``reset_portb``  ``ppib_rst_n`` pulsed in the middle of line 4 with port A     A5, B2, B5, C4
                 one line ahead, otherwise as ``reset_porta``. Lines 0 to 3
                 of port B are delivered and lines 4 to 7 lost.
``errors``       Corrected and uncorrectable headers, an ignored ECC bit,      A4, C7, CE4
                 an unused data type, another virtual channel, CRC errors, a
                 cut packet, a malformed packet, lanes more than three
                 cycles apart, 26 writes to unused addresses back to back
                 with every other header at byte 2 of a word, which must
                 all be counted, a line above H, and an uncorrectable HSS
                 sharing its burst with the pixel packet. In frame 2 decoder
                 0 holds ``ready`` low while a burst of 16 policy writes
                 fills FIFO A, so the headers of lines 6 and 7 find no room
                 and both lines are lost with their words. In frame 3 port
                 A's line 0 is cut two bytes after its header. In frame 4
                 decoder 1 holds line 0 while port A loses lines 1 to 4 to
                 CRC errors, so their loss records must wait for the slot
                 being read. Line numbers, lost flags and counters are
                 checked at every decoder.
                 Then, at default sizes with every decoder ready, seven pixel
                 packets in one burst, a burst of two lines at six phases of
                 ppia_clk against core_clk, and a PPS right behind a pixel
                 packet at three phases must all be received, with registers
                 0x06 and 0x0C unchanged.
                 Last come 26 frames at default sizes with every decoder
                 ready, in which the limit bursts of section 6.2 of DSIRX
                 Ports and Registers follow each other four idle word clocks
                 apart. In three frames each port sends 28, 29 or 30 writes
                 to unused addresses right before line 3. Line 3 comes as
                 one burst with its HSS on one port and as an uncorrectable
                 HSS alone followed by its pixel packet on the other. Nine
                 frames send every order of two limit bursts on port A and
                 the opposite order on port B. Three frames send two bursts
                 of 30 writes ahead of each limit burst, a different one on
                 each port. In two frames each port sends a null packet of
                 4 bytes and 29 writes, which puts every other header at
                 byte 2 of a word, and then seven lines. In seven frames
                 port A sends, between lines 0 and 1, one to four bursts of
                 20 to 30 writes (3 x 30, 2 x 30, 3 x 24, 4 x 20, 2 x 27,
                 3 x 20 and 1 x 30), and register 0x02 must show every write
                 within 32 core cycles of the last word. One frame of
                 height 140 sends twenty bursts of seven lines on both
                 ports, and one sends on port A bursts of 27 writes, 7
                 lines, 29 writes, 6 lines, 18 writes, 1 line, 18 writes and
                 7 lines. In a frame of 56 lines every line's burst holds a
                 null packet of 0 to 7 bytes, a write, and an ignored long
                 packet on virtual channel 1 of each long data type, whose
                 header falls at every byte of a word. Two frames send a
                 VSS and a write to an unused address in one burst, in both
                 orders, each behind a burst of two chunk size writes (480,
                 then the value in force), after which register 0x12 must
                 show the second. Each frame
                 starts at one of five phases of ppia_clk against core_clk,
                 with the lanes aligned, drawn or spread, chosen from the
                 frame and the seed. Every line must be received whole, and
                 in each frame every port counter must rise as the model's
                 does.
                 Two frames at the same sizes end the run. In each, both
                 ports send one burst of 64 short packets of an unused data
                 type, each header with one bit flipped, which overruns the
                 8-word input buffer, and the 64 idle word clocks behind it
                 drain the buffer. In the first,
                 port A's burst carries the HSS of line 3 ahead of the short
                 packets and that line's pixel packet behind them, so line 3
                 must be lost by the line rule of an uncorrectable header,
                 and port B's burst falls between lines 4 and 5. In the
                 second, port A's burst comes ahead of its VSS and port B's
                 right behind it, and seven lines in one burst follow. The
                 header errors of each port must rise by exactly one for each
                 overflow, its CRC errors, drops for want of room and words
                 lost must stay unchanged, the ignored packets must lie
                 within the bounds of section 4, and every other line must be
                 received whole.
``ulps``         Port B enters ULPS after line 3 and frame 2 runs in partial   A3, B2, B3, C5, CE2, CE3
                 update. Port B leaves ULPS in mid-frame and sends a line
                 that must be discarded. Port A enters ULPS after line 4 of
                 frame 3, frame 4 runs without port A in full load, and port
                 A leaves ULPS in mid-frame while decoders 0 and 1 hold
                 ``ready`` low for a line. Frame 5 runs on both ports, and
                 every line's data must come from one host frame.
``porch``        One-line vertical front porch and two blank HSS lines         A2, B4, C6
                 before line 0, port A two lines ahead for two frames and
                 port B two lines ahead for two more. Lines carry four
                 words and decoder 0 takes words at 10 %, so bank 0 reads
                 every waiting line ahead and refills a freed slot while
                 the next slots still wait to drain.
                 At H = 6 an uncorrectable HSS in a blank line between the
                 VSS and line 0 must leave every line in place with register
                 0x16 unchanged, and the same error on the HSS of line 0's
                 own burst must give the one-lower numbering of section 8 of
                 DSIRX Ports and Registers.
``collide``      Configuration writes from both ports in the same cycle,       C1, C2
                 with port B three word clocks later and with port A three
                 word clocks later, writes to different registers together,
                 and a PPS from each port together. The PPS of port B must
                 be the one switched in at the next ``sof``, with one
                 ``pps_seq`` increment, and its height must apply. A PPS
                 sent in the blanking after frame 2 waits for line 0 of
                 frame 3. Port A's line 0 of frame 3 arrives last, with a
                 second PPS behind it in the same burst, so that PPS is
                 being written when line 0 is released. The switch must
                 wait for frame 4 and then take the second PPS.
                 A 128-byte PPS is then sent at chunk sizes of 24, 120 and
                 144 bytes, and all 32 words of pps_data must equal the bytes
                 sent.
``silent``       Port B stops after line 3 of frame 1 without ULPS and sends   B1, O1
                 its next VSS. Port A then stops after line 5 of frame 2.
                 Both ports recover at the next frame, and the other port
                 loses no packet. From frame 4 on H is 2. Port B sends no
                 line of frame 6 and its next VSS only after port A has
                 finished frame 7, so it opens frame 8 and must mark its
                 lines of frames 6 and 7 lost.
                 Frames 9 and 10 run with slice count 2 and 216-byte chunks,
                 port B raising its chunk size to 744 bytes for frame 10
                 while port A's last line of frame 9 waits, and every line
                 taken with ready high must average at most two cycles a
                 word.
                 Frames 11 to 26 run at 216-byte chunks and H = 4 with
                 slice count 2. Line 1 is cut on both ports, port B's line
                 0 releases line 0 while port A's line 2 streams into the
                 same SRAM of bank 0, and port A's line 3 follows 150 word
                 clocks later. Each frame starts at one phase of the word
                 clocks with unskewed lanes. Bank 0 reads line 2 right
                 after line 0 and reaches words 22, 23 and 26 while they
                 still wait in its write buffer below the high-water mark,
                 and it must return their new data. The frames move these
                 words through all 16 buffer entries.
``bist_fault``   Run by the fault bench alone (section 1). A BIST of
                 fault-free SRAMs comes first, then one BIST for each of the
                 twelve SRAMs with that SRAM faulted, bank 0 even first and
                 FIFO B high last, then one more without a fault. Each
                 faulted BIST must end with ``bist_fail`` high, kept after
                 ``bist_done`` falls until the next start, and the first and
                 last must end with it low.
===============  ============================================================  ====================

6 Review Findings
=================

The following table gives the run or check that covers each finding of
DSIRX Design Review that the testbench can reach, and each counterexample
(CE) and observation (O) of the release protocol models.

=======  ====================================================================
Finding  Covered by
=======  ====================================================================
A1       ``workload``: back-to-back packets on both ports at full rate with
         ``port_words_lost`` = 0
A2       ``porch``: one-line front porch with a two-line skew each way
A3       ``ulps``: ULPS entry in mid-frame on each port
A4       ``errors``: double-bit error on a configuration write in blanking,
         two pixel headers in a row that find FIFO A full, both recorded
         as lost lines with their words
A5       ``reset_porta``, ``reset_portb``
A6       ``reset_core``
A7       ``bist``
B1       ``silent``
B2       ``ulps``, ``reset_porta``, ``reset_portb`` (frame pairing afterwards)
B3       ``partial``, ``idle``, ``ulps``
B4       ``porch`` (blank HSS lines before line 0), ``workload``
B5       ``reset_porta``, ``reset_portb``
B6       ``bist`` with port B's word clock stopped
C1       ``collide``
C2       ``collide`` frame 3 (PPS written while line 0 is released)
C3       ``partial`` with decoder 2 holding ``ready`` low at the frame end
C4       ``reset_porta``, ``reset_portb`` (reset in the middle of a chunk)
C5       ``ulps`` (line sent after ULPS exit without a VSS)
C6       ``porch``, ``errors`` (chunk size changed by a PPS 2.5 us ahead)
C7       ``errors`` (port B's lines numbered one lower, last line lost)
C8       ``bist``
CE1      ``reset_porta`` (lost lines behind a line that decoder 0 still holds)
CE2      ``ulps`` (partial update entered and left, line alignment of decoders
         2 and 3 against 0 and 1)
CE3      ``ulps`` (port A leaves ULPS while decoders 0 and 1 hold ``ready``
         low, pixel data tagged with its host frame)
CE4      ``errors`` frame 4 (loss records behind a line that decoder 1 still
         holds), also ``errors`` frame 2, ``partial``, ``bist``, ``porch``
         and the port reset runs, which all fail with the credit returned at
         release (section 11)
O1       ``silent`` (port words lost stay 0)
G1       ``collide`` (PPS received at 24-byte chunks)
G2       ``porch`` (uncorrectable blank HSS between the VSS and line 0)
G3       ``errors`` (two lines in one burst, at six phases of the clocks)
G4       ``partial``, ``idle`` (words waiting at a decoder port to be
         stopped)
G5       ``silent`` (chunk size grown at a frame boundary)
G6       ``partial``, ``idle`` (port reset and BIST in partial update and
         idle)
=======  ====================================================================

Findings A8 to A11 concern the floorplan, IR drop, the clock tree and hold
timing, F1 to F3 the structure of the port resets, the chain of
netlist checks and antennas, and G7 the reset structure of the CDC FIFO's
SRAM controls. They are covered outside the testbench. The ``ulps`` run keeps port B
in ULPS for one frame, not the two or more that CE2 describes.

For C2 the collision is placed from the pins. The PPS follows the last
chunk of line 0 in FIFO A, so the core writes its 16 words in the cycles
right after that chunk, and the release of line 0 falls among them. A
complete PPS already waits in the pending copy, so a PPS that arrived too
late would let that one switch in at frame 3, and one that arrived too
early would switch in itself. Either fails the run, which therefore also
shows that the collision took place.

7 Figures
=========

The ``workload`` run prints the figures in the following table, taken from
the decoder pins and the status registers. The measured values come from
the run of section 8.1.

=========================  ========================================================  ======  ========
Figure                     Definition                                                Limit   Measured
=========================  ========================================================  ======  ========
``dec_cycles_per_word``    worst over lines and decoders of the cycles from a        2.0     1.000
                           line's first to last word transfer with ``ready`` high,
                           divided by 160
``release_cycles``         register 0x11                                             10      9
``port_words_lost``        registers 0x07 and 0x0D together                          0       0
``bank_write_stalls``      register 0x10                                             0       0
``first_word_cycles``      worst over lines and decoders of the cycles from          160     7
                           ``line_ready``, or from the previous line's last
                           transfer, to the first valid word
=========================  ========================================================  ======  ========

Every run prints ``first_word_cycles`` for its own lines, and in the run of
section 8.1 every run with lines gave 7. On the RTL of this revision, whose
banks hold a line's first word until the prefetch FIFO is full, the bench
gives 26 in ``workload``, 7 in ``porch``, 29 in ``reset_porta`` and 68 in
``silent``, where a chunk is written into the line's SRAM. The ``idle`` run
also prints ``idle_start_ns`` and ``idle_end_ns``, and the ``partial`` run
``partial_start_ns`` and ``partial_end_ns``, which bound the steady
low-power time for the power analysis.

8 Status
========

8.1 Runs
--------

The status of each run is given in the following table. A run is marked
passed only when its last line was ``BENCH PASS``. The results come from
the sign-off of top run r15p, whose bench ran the twelve runs on the RTL in
1.4 s of simulation. The third column names the failures that the runs
showed on earlier RTL.

===============  ========  ==========================================================
Run              Status    Failure on earlier RTL, now fixed
===============  ========  ==========================================================
``workload``     passed
``partial``      passed    decoder outputs of a stopped bank not low
``idle``         passed
``bist``         passed    decoders raised ``valid`` between the two BIST passes
``reset_core``   passed    a packet sent while the core reset held its FIFO was
                           counted as dropped for lack of room
``reset_porta``  passed    port A's VSS after the reset joined frame 1, which already
                           held port A's VSS
``reset_portb``  passed
``errors``       passed    a burst with its lanes five cycles apart counted two
                           header errors; bursts of the table of section 6.2
                           chained at the least gap lost lines, and register
                           0x02 showed writes up to 68 core cycles late
``ulps``         passed    port B's lines lost after VSS packets sent on both ports
                           in the same cycle
``porch``        passed
``collide``      passed    of two writes to different registers in one cycle only
                           port B's was applied
``silent``       passed
``bist_fault``   passed
===============  ========  ==========================================================

On this revision the sign-off's bench check passed the twelve runs on the
RTL at both levels (output folders ``build/signoff/mut`` and
``build/signoff/mut_bank``). Its mutant check ran ``bist_fault`` with no
mutant on the flattened RTL at both levels, and it passed. ``silent`` now
takes 189 us of simulation (0.65 s) against 88 us before, and
``bist_fault`` 549 us (1.5 to 2.4 s), so the bench stays within its 40 s.
The sign-off of top run r21 ran the twelve runs on the synthesized and the
final netlist, each from four initial states, and all passed (``gatesim``,
24 of 24 items), after the change to the compare of section 8.2.

The local runs gave the same results with ``+seed=1`` and ``+seed=2`` and
random initial states. With another random start a bank assertion in the
RTL fires before the first clock edge, which stops the simulation before
the bench judges anything. Every run fails against a ``dsirx`` with an
empty body, which shows that the checks can fail.

The same sign-off ran the twelve runs on the synthesized netlist and on the
final netlist of r15p, each from four initial states (three random seeds
and all ones), and all 96 simulations passed. The bank's sign-off of run
r15 gave the same on its own netlists. The mutant results are given in
section 9, the coverage in section 10, the bad inputs of the latest checks
in section 11 and the weaknesses of the plan in section 12.

8.2 Listed Misses
-----------------

No check fails on the RTL of this revision.

The gate-level runs of the first sign-off of top run r21 failed ``errors``
on the synthesized and the final netlist from two of their four initial
states (seed 1 random, and all ones with seed 1), with "decoder 3 frame 2
line 7: 79 words, expected 80". The cause is in the bench. In frame 2
decoder 0 holds ``ready`` low, so banks 2 and 3 queue three of port B's
lines, and the bench compared the decoders a fixed 300 cycles after the
last release. Bank 3 sent the line's last word 301 cycles after its
release, at the decoders' 70% random ``ready``, in the cycle of the
compare. The netlist does the same work as the RTL (the same beats into
every bank), but the random draws of the stimulus fall in another order,
and the RTL fails in the same way at seed 20. DSIRX Ports and Registers
fixes no time in which a decoder at 70% ``ready`` drains such a backlog,
so a full compare now waits up to 4,000 cycles for every released line
that is not lost to close, and a line that never closes is still
reported.

The first version of the frame 4 check of ``errors`` expected register 0x10
to rise, because section 15 of DSIRX Ports and Registers then counted a
cycle in which "a chunk or lost marker waits". It failed on the RTL, which
counts waiting chunks only (0x10 read 1,211 before frame 4 and after it).
A copy of the RTL that also counted a waiting lost marker passed that check
(0x10 rose from 3,132 to 3,403 over frame 4) but read 1,885 in
``workload``, where the lost lines of the 1,080-line frame that every run
starts with (section 2) wait for slots. The same section also states that
0x10 is 0 in the workload, so its two sentences could not both hold.
Register 0x10 is the bank write stall count of the specification, and a
lost marker is no bank write, so section 15 was corrected to count waiting
chunks alone. The check now expects 0x10 unchanged over frame 4, where only
lost markers wait, and it fails on that RTL copy
(``stalls_count_markers.patch``).

9 Mutants
=========

9.1 Results
-----------

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. Each is one inverted or stuck bit, or a lost
reset, in the RTL, and it is caught when a run fails or hangs. The check
requires every run to pass with no mutant, and it runs the fault bench of
section 1 besides the twelve runs. On this revision it ran in the CI check
of a clean clone of commit ``c29ab7c`` (``signoff run signoff/dsirx.toml
--only lock,design,bench,mutants``), and its results are given in the
following table. The draw is that of the mended parser. A run before the
frames of long packets behind writes and of a VSS and a write in one
entry, on the RTL before commit ``2c1feda``, whose draw differs only in
its numbering, caught 23 and 16.

=========  ==========  ==============  ==============
Draw       Bar         Before frames   Caught now
=========  ==========  ==============  ==============
all        26 of 30    23              23
control    14 of 20    16              18
=========  ==========  ==============  ==============

Three mutants were proved equivalent and replaced. The whole draw misses
its bar, which stands in ``signoff/pending`` with its survivors. The new
frames caught the control draw's mutant of the router's second decode of
an entry and one of the pacing of a growing chunk. Section 9.2 gives the
reason that no run catches each survivor.

9.2 Surviving mutants
---------------------

The mutants that no run catches are listed in the following table. None
of them changes a port behaviour that the specification fixes. Mutants 3,
22, 29 and 32 change no output for any input that the design can reach,
mutant 17 changes only how many word clocks a header takes, mutant 99
changes when the router issues lost markers, which no run shows at a pin,
and mutants 0, 9 and 100 change outputs only where the specification
leaves them open or where no run reaches.

======  ==============================  ================================  ==========================================================
Number  Place                           Change                            Reason no test catches it
======  ==============================  ================================  ==========================================================
0       ``dsi_packet_parser.sv:1025``   no loss merge for a pixel packet  No run brings the input buffer to its drop level of 7
        (port A)                        dropped at the drop level         words at a pixel header. The bursts of section 6.2 of
                                                                          DSIRX Ports and Registers keep it lower, and the overflow
                                                                          frames overrun it before their pixel packet. The line jump
                                                                          of section 9.2 would still mark the line lost.
3       ``sram_arbiter.sv:62``          ``hold`` stuck at 0 in            The write buffer can drain into an SRAM during BIST. The
        (bank 3)                        ``write_grant``                   macro under test ignores its functional pins while
                                                                          ``BIST_EN`` is high, the buffer is cleared at the end of
                                                                          BIST, and every later read address is written first.
9       ``handshake_sync.sv:30``        held count loaded while a         The words lost count reaches register 0x07 a few cycles
        (port A words lost)             transfer is in flight             sooner, always as a value the counter had. Section 15
                                                                          bounds a port counter's delay only from above, at 32
                                                                          cycles after the packet's last byte, and sets no
                                                                          earliest cycle. The fault lies in the crossing itself,
                                                                          a held bus that changes while its toggle is in flight,
                                                                          and a zero-delay simulation cannot show the torn value
                                                                          that it would give.
17      ``dsi_header_ecc.sv:29``        syndrome bit stuck at 1 in the    A clean header at byte 2 of a word goes through the ECC
        (port A, header at byte 2)      clean check at byte 2             decoder and takes one word clock more, after which the
                                                                          headers behind it pair at byte 6. Once in a burst, this
                                                                          costs less than the four idle word clocks between bursts
                                                                          give back, so every packet is received as before.
22      ``slice_bank.sv:76``            ``wr_lost_q`` never reset         Every use of ``wr_lost_q`` is qualified by ``wr_valid_q``,
        (bank 0)                                                          which is reset and loads in the same cycle.
29      ``dsi_packet_parser.sv:426``    bit 2 of the data type behind a   Only data types with low nibble 0xC change class, and none
        (port A, byte 0)                short packet seen as 0            of them is written. A long packet of such a type behind a
                                                                          write is taken in the write's step and then skipped by its
                                                                          word count, as it is when taken alone. The frame of long
                                                                          packets behind writes sends every long type at every byte
                                                                          and passes with it.
32      ``dsi_packet_parser.sv:273``    burst ends taken off the held     The held count only decides whether a word inside a
        (port A)                        count at the wrong cycles         skipped packet is dropped on arrival or stored and skipped
                                                                          from the buffer. A wrong count stores such words, which
                                                                          the skip consumes at up to two words a step, or drops
                                                                          words of the packet being skipped, so the same packets are
                                                                          received.
99      ``chunk_router.sv:255``         ``follow_behind[0]`` stuck at 1   Port A's lost markers are issued early while port B has
                                        in the fill limit                 no current frame or trails by a frame. The decoders see
                                                                          the same lines in the same order. The early markers can
                                                                          wait for slots, which only register 0x10 could show, and
                                                                          it counts no waiting marker (section 8.2). Frames 3 to 5
                                                                          of ``reset_porta`` did not catch it even with a copy of
                                                                          the RTL that counts them.
100     ``decoder_port.sv:106``         ``dec_sof`` never reset           ``sof`` can stay high from the assertion of the core reset
        (bank 0)                                                          to the next clock edge, which clears it, since the bank
                                                                          clocks run in reset. Section 10 bounds ``sof`` only
                                                                          outside reset, and section 13.1 names only ``valid`` and
                                                                          ``line_ready`` of the decoder ports in reset, so the
                                                                          specification supports no check of ``sof`` there.
======  ==============================  ================================  ==========================================================

9.3 Bank level
--------------

The slice bank is tested where it stands, as ``u_bank0`` to ``u_bank3``
under the top-level testbench, with the same twelve runs and the fault
bench. Its mutant check draws 30 mutants over the bank and 20 more in its
control logic, and it mutates ``u_bank0``. It was run on this revision with
``signoff run signoff/slice_bank.toml --only design,bench,mutants -j 3``
(output folder ``build/signoff/mut_bank``), and on the same draw with the
bench of the previous revision (output folder
``build/signoff/mut_bank_base``). The results are given in the following
table.

=========  ==========  ==============  ==============  ======================
Draw       Bar         Previous bench  Caught now      Design bench alone
=========  ==========  ==============  ==============  ======================
all        26 of 30    26              29              27
control    14 of 20    18              18              18
=========  ==========  ==============  ==============  ======================

The last column leaves out the fault bench, as the sign-off does at a
release. Mutants 16, 21, 25, 27 and 28 of the whole draw and 95 of the
control draw were proved equivalent and replaced by others. The number of
mutants that each run stopped is given in the following table.

=================  =========  ============
Run                All draw   Control draw
=================  =========  ============
``ulps``           19         12
``idle``           4          4
``silent``         3          0
``bist_fault``     2          0
``porch``          1          0
``errors``         0          1
``reset_porta``    0          1
=================  =========  ============

The mutants that survived the previous bench and are caught now are listed
in the following table with the run that stops each and its first failing
check.

======  ==============================  ================================  ===============  ==========================================
Number  Place                           Change                            Run              Failing check
======  ==============================  ================================  ===============  ==========================================
1       ``bank_write_buffer.sv:101``    SRAM select bit of the read       ``silent``       decoder 0 frame 17 line 2, word 34 reads
                                        address stuck at 1 in the probe                    f9855bcbc6e6 where d87b5bcbc6e6 is
                                        of buffer entry 0                                  expected
12      ``mbist_engine.sv:140``         first read stage never valid,     ``bist_fault``   ``bist_fail`` low after ``bist_done`` in
                                        so no read is compared                             the BIST with bank 0's even SRAM faulted
34      ``mbist_engine.sv:54``          end of a downward March element   ``bist_fault``   ``bist_fail`` low after ``bist_done`` in
                                        taken at its first address                         the BIST with bank 0's even SRAM faulted
======  ==============================  ================================  ===============  ==========================================

Mutant 1 needs a read that reaches a word of its own line while that word
still waits in buffer entry 0 below the high-water mark, since at the mark
the write wins the SRAM anyway. A first version of the new frames of
``silent`` swept port A's lead over 32 frames and reached buffered words
in all 16 entries, but it met entry 0 only at the mark, and the mutant
survived it. Frames 11 to 26 of ``silent`` now repeat one timing at one
clock phase and reach words 22, 23 and 26 of line 2 in every frame, each
once in every entry.

Mutant 7 of an earlier draw, which cleared the read flag of every slot
whenever a slot was freed, is caught only by ``porch``, whose four-word
lines and a decoder 0 at 10 % leave every slot of bank 0 read ahead when
the freed slot is filled again.

The mutants that no run catches are listed in the following table.

======  ==============================  ================================  ==========================================================
Number  Place                           Change                            Reason no test catches it
======  ==============================  ================================  ==========================================================
20      ``line_table.sv:125``           prefetch skips a lost slot        A slot is marked lost only once its loss record is
                                        whether or not it is released     complete, lines are released in slot order, and the
                                                                          prefetch waits at the next slot until that line is
                                                                          released. A lost line has no words, so the decoder sees
                                                                          the same lines and words in the same order.
105     ``line_table.sv:167``           ``slot_free`` pulsed by a table   The pulses come with the table clears of BIST. The
                                        clear                             router's own clear follows the last table clear by seven
                                                                          cycles and sets every credit back to four, so no
                                                                          surplus credit is left. The ``bist`` run holds decoder 0
                                                                          after BIST until port A has sent six lines, which would
                                                                          show one, and ``bist_fault`` runs 14 BISTs in a row.
108     ``prefetch_fifo.sv:100``        second word of a double push      Every line holds a multiple of four words (chunk_size / 6
                                        not stored in one entry           with chunk sizes in steps of 24 bytes), and the pointers
                                                                          start at 0 after every clear, so the second word of a
                                                                          double push falls only in entries 3, 7 and so on. The
                                                                          drawn entry is not one of them.
======  ==============================  ================================  ==========================================================

10 Coverage
===========

Line and branch coverage of the RTL are measured over all twelve runs by
``signoff run signoff/NAME.toml --only coverage`` at each level, on that
level's own RTL, and CI runs both on every landing. The coverage check
passes at both levels, with the figures of the following table. Both levels
pass the bar of 90% without any exclusion.

==============  ======================  ======================  ======
Level           Lines                   Branches                Run
==============  ======================  ======================  ======
``dsirx``       98.2% (2,026 of 2,064)  96.7% (817 of 845)      CI
``slice_bank``  99.6% (457 of 459)      98.4% (181 of 184)      r15
==============  ======================  ======================  ======

The top's figures, from the CI check of a clean clone of commit
``c29ab7c`` on this RTL, count the fault bench of section 1 with the
twelve runs, as the coverage check does. The twelve runs alone reach 98.1%
of the lines and 96.6% of the branches. The branches that no run reaches fall into the
groups of the following table.

=================================================  ==================================================
Code                                               Reason
=================================================  ==================================================
BIST compare failure (``mbist_engine``)            the SRAM models of the testbench never fail;
                                                   reached since by the fault bench
``test_mode`` arm of ``reset_sync``                ``test_mode`` is 0 in every functional run
counter saturation and backlog overflow            no run reaches 65,535 events
(``status_counter``, words lost counter)
chunk size or slice count written from port B      port B writes only the power policy and a PPS
(``config_regs``, ``dsi_packet_parser``)
records that ``chunk_router`` discards while its   no run sends such a record in that state
port waits for a VSS, loss records at H or above,
an empty or unknown record, a VSS still pending
at a reset or ULPS
some drop and hold paths of                        no run cuts a header at the end of its burst or
``dsi_packet_parser``                              finds the input buffer at its drop level,
                                                   and few packets start while a loss or VSS
                                                   record waits. The input buffer overflow is
                                                   reached by the last two frames of ``errors``
=================================================  ==================================================

11 Bad Inputs of the Latest Checks
==================================

Each check added in this revision and the previous one, but one, was seen
to fail once on a bad input, as the following table shows. A patch in
``tests/cases`` applies with ``patch -p1`` to a copy of the repository,
and the bench built from that copy must fail the named run. The runs were
made with Verilator builds of the patched copies. The credit and PPS
patches were built with the RTL assertions left out, as in the mutant
check. The last three patches were built with the fault bench as top, at
``-O0``, and run once each with ``+verilator+seed+1``.

===================================  ===================================  ===============  ==========================================
Check                                Bad input                            Run              Failure shown
===================================  ===================================  ===============  ==========================================
first word within 160 cycles         ``first_word_limit_6.patch``, the    ``reset_porta``  first word later than 6 cycles at all
(section 3)                          bound set below the measured 7                        four decoders
PPS switch deferred while a PPS is   ``pps_switch_while_writing.patch``   ``collide``      ``pps_seq`` 3 where 2 is expected at the
written (C2)                                                                               ``sof`` of frame 3, ``pps_data`` of a
                                                                                           mixed PPS
no fifth line into a bank whose      ``credit_at_release.patch``          ``errors`` and   wrong words at decoder 0 in frame 2,
slots are in use (CE4)               in ``tests/faults``                  five others      missing lines at every decoder
register 0x10 unchanged after a      ``stalls_counted_always.patch``      ``reset_porta``  0x10 rose from 5,588 to 8,666 over frames
port reset with every decoder ready                                                        3 to 5
register 0x10 unchanged while only   ``stalls_count_markers.patch``       ``errors``       0x10 rose from 3,132 to 3,403 over frame 4
lost markers wait (frame 4)                                                                (section 8.2)
``bist_fail`` high after a BIST      ``bist_down_one_address.patch``,     ``bist_fault``   every BIST takes 2,612 cycles instead of
that met a faulted SRAM (section 3)  downward elements end at their                        5,162, and ``bist_fail`` is 0 after
                                     first address                                         ``bist_done`` in all twelve faulted BISTs
``bist_fail`` low in and after a     ``bist_fail_kept.patch``, an engine  ``bist_fault``   ``bist_fail`` set during the last BIST,
BIST of fault-free SRAMs that        keeps its failure into the next                       which has no fault, and 1 after its
follows a failed one (section 3)     pass                                                  ``bist_done``
data of a read that meets a          ``read_probe_odd_only.patch``, the   ``silent``       a wrong word 29 of line 2 at decoder 0 in
buffered write to its address        read hazard probe sees odd-SRAM                       each of frames 11 to 26
(``silent`` frames 11 to 26)         writes only
one header error for an overflow of  ``overflow_end_unmarked.patch`` in   ``errors``       decoder 0 sees 7 of the 8 lines of the
the input buffer, the next burst     ``tests/faults``, the stored part                     first overflow frame, port A's lines 4 to
received whole (``errors``, last     of an overflowing burst not ended                     6 arrive as lines 3 to 5, and registers
two frames)                          at its newest word                                    0x04 and 0x0A rise by 0, expected 1
bursts of the table chained at the   the RTL of commit ``6c945b2``        ``errors``       3 x 30 writes: line 1 lost, 0x05 rises by
least gap received whole                                                                   1 and 0x07 by 240; twenty bursts of seven
                                                                                           lines: lines 68 and 138 lost
0x02 within 32 core cycles of the    the RTL of commit ``6c945b2``        ``errors``       "held every write 68 core cycles after the
last word of writes                                                                        last word of writes, limit 32"
VSS and write in one entry           router that never decodes the        ``errors``       decoder 0 saw 0 lines, expected 8, in the
                                     second packet of an entry,                            frame of a write and its VSS in one burst
                                     planted by hand in a copy
===================================  ===================================  ===============  ==========================================

The frame of long packets behind writes was written for a mutant that
changes no packet's outcome (section 9.2), and it has not been seen to
fail on a bad input.

The credit patch makes ``errors``, ``partial``, ``bist``, ``porch``,
``reset_porta`` and ``reset_portb`` fail. In ``bist`` it fails the hold of
decoder 0 after BIST, where decoder 0 sees 4 of its 8 lines.

The overflow patch was run through the sign-off's bench check on a patched
copy, and ``errors`` is the only run that fails. The burst that overflows
counts no header error, so port A's line 3 is not lost and its later lines
arrive one line early. In the second overflow frame every decoder sees 9
lines, with ``sof`` on the second.

12 Weaknesses
=============

The plan had five known weaknesses. The following table gives for each
whether a run covers it now, with the run, or why it stays open. Every run
named passed in the sign-off of run r15p on the RTL and on the synthesized
and final netlists.

====================================  =======  ==================================================================
Weakness                              Covered  Run, or reason it stays open
====================================  =======  ==================================================================
First-word bound. The bench checked   in part  The bench now checks the first word of every line against the
the first word of a line within 16             interface's 160 cycles in every cycle of every run, and
cycles, while DSIRX Ports and                  ``first_word_limit_6.patch`` shows that the check can fail. The
Registers, section 10, allows 160.             worst wait in any run is 68 cycles (``first_word_cycles`` of
                                               ``silent``), so no run comes near the bound. The case that the
                                               bound is for, a line whose read starts while a chunk streams into
                                               the same SRAM, depends on the cycle alignment of the read and the
                                               write inside the bank. Frames 11 to 26 of ``silent`` place one
                                               such alignment from the pins, a read of line 0 held while line 2
                                               streams in, and stay within the run's 68 cycles. The worst
                                               alignment rests on the derivation of DSIRX Specification,
                                               section 4.3.
Counterexample CE4 of the models      yes      ``errors`` frame 4, in which decoder 1 holds line 0 while port A
had no run.                                    loses lines 1 to 4 to CRC errors. ``credit_at_release.patch``
                                               fails it and five other runs (section 11).
Finding C2, a PPS written while       yes      ``collide`` frames 3 and 4, in which a second PPS follows port
line 0 is released, had no run.                A's line 0 of frame 3 in the same burst and the switch must wait
                                               for frame 4. ``pps_switch_while_writing.patch`` fails it.
Register 0x16 counts at most one      no       The reference model does not count the records that the core
discarded record a cycle, so                   discards. The bench compares 0x16 with 0 in the runs that
discards of both ports in one core             discard nothing, requires it to be above 0 in ``errors``, and
cycle count once.                              leaves it unchecked elsewhere. No run places discards of both
                                               ports in the same core cycle, which would also need the model
                                               to count them.
Rule R4 of the message model marks    no       The RTL follows DSIRX Ports and Registers, section 9.2, in which
a silent active port's line L lost             a port that falls silent in mid-frame holds the release until
once the other port has stored line            its next VSS or a later line, and has no such rule. The message
L+2.                                           model passes with and without R4, the run without it made once
                                               by hand and not in ``make model``. The ``silent`` run covers the
                                               specified behaviour, but its silences end before the other
                                               port's FIFO fills, which is where R4 would change the outcome.
====================================  =======  ==================================================================

The fault runs of this revision leave two weaknesses of their own, given in
the following table.

====================================  ==================================================================
Weakness                              Reason it stays open
====================================  ==================================================================
BIST result per SRAM                  ``bist_fail`` is one pin and no register gives an engine's result,
                                      so ``bist_fault`` shows only that a BIST with one faulted SRAM
                                      fails and that the next fault-free one passes. An engine that
                                      reported another engine's fault would pass it. The fault bench
                                      does not read the engines' outputs, because the mutant check
                                      flattens the design around its macros and such a path does not
                                      compile there.
Fault bench outside a release and     The sign-off counts an extra bench for coverage and mutants but
the netlists                          not at a release, and the netlist simulations run only the
                                      design's twelve runs. At a release the bank draw falls back to
                                      the 27 of 30 that the design's bench catches (90.0%), with
                                      mutants 12 and 34 alive, which still meets the bar of 26.
====================================  ==================================================================

Runs of ``errors`` outside the sign-off's seeds, with seeds 1 to 40 on the
RTL and 1 to 20 on the synthesized netlist of run r21, showed two more
weaknesses. Seeds 16 and 32 lost port A's line 6 of frame 1, the pixel
packet sent alone after an uncorrectable HSS behind a burst of 26 writes.
That was the input buffer defect that the parser now mends by keeping
pace with the input (DSIRX Specification, section 3.1), and both seeds
passed on the RTL with the 24-word buffer. They have not been run again on
this RTL. The other is given in the following table. It has
not been traced to the design or to the bench.

====================================  ==================================================================
Weakness                              Reason it stays open
====================================  ==================================================================
BIST status during the core reset     Seed 27 with a random initial state fails on the RTL only, with
from a random initial state           "bist_done or bist_fail high during core reset" at 110 ns, before
                                      the reset has reached every register.
====================================  ==================================================================

One more weakness was seen while the burst frames were written. It is
given in the following table.

====================================  ==================================================================
Weakness                              Reason it stays open
====================================  ==================================================================
Gap between bursts one word clock     ``send`` idles one word clock more than its gap, because the edge
longer than asked                     that closes a burst already drives the lanes idle. The burst
                                      frames of ``errors`` pass a gap of three to get the least gap of
                                      four. The other runs keep five idle word clocks between bursts.
====================================  ==================================================================

The overflow frames of ``errors`` leave two weaknesses, given in the
following table.

====================================  ==================================================================
Weakness                              Reason it stays open
====================================  ==================================================================
Packet cut at an overflow             The short packets of the overflow bursts fill whole words, so no
                                      packet is cut where the buffer overflows, and the rule that a cut
                                      packet also counts as a CRC error has no run. Long packets behind
                                      a full buffer are dropped or skipped rather than stored, and the
                                      interface does not fix where the cut falls.
Number of stored short packets        The bench accepts 14 to 32 ignored packets of the 64 sent, all
                                      that the interface fixes. The RTL counts 19 or 20, and a design
                                      that stored somewhat more or fewer would pass.
====================================  ==================================================================

``silent`` had failed in Verilator builds made outside the sign-off
command, with "configuration readback 00040903, expected 00020903" at
71.3 us. Its PPS and slice-count write share one burst and reach register
0x12 three core cycles apart, as DSIRX Ports and Registers, section 14
allows, and the register sweep, which reads 0x12 every 25 core cycles,
accepted only the old and the new value. The sweep's samples fall on that
window at Verilator seeds 19, 41 and 55 of 1 to 60, and the private builds
had run without a Verilator seed. The run now leaves 0x12 to the settling
rule for 1.5 us after that burst, and passes at Verilator seeds 1 to 60
and in the sign-off's bench.
