==========================================
DSIRX Ports and Registers
==========================================

1 Design
========

``dsirx`` receives two four-lane MIPI DSI-2 links and merges their
compressed slices into four slice banks, one for each DSC decoder. Port A
carries slices 0 and 1, port B slices 2 and 3. Bank k holds slice k and
feeds decoder k. A line is released to the decoders only when every active
bank holds it, either with its data or marked lost, so the four decoders
always see the same line sequence.

A slice line of 960 bytes is one chunk. It is stored as 120 words of 64 bits
and delivered as 160 words of 48 bits. A port line is one compressed pixel
stream packet of 1,920 payload bytes holding two chunks.

Configuration arrives in-band on either port. Status is read through a
register port, the active picture parameter set (PPS) through a second read
port, and the memory BIST is run through a start, done and fail handshake.

2 Ports
=======

2.1 Port list
-------------

The ports of ``dsirx`` are listed in the following table. Widths are in
bits. The decoder ports ``dec1_`` to ``dec3_`` are identical to ``dec0_``.

===================  =====  =====  =============  ===============================================
Port                 Dir    Width  Clock          Meaning
===================  =====  =====  =============  ===============================================
``core_clk``         in     1                     core clock, 133.3 MHz
``core_rst_n``       in     1      async          core domain reset, active low
``ppia_clk``         in     1                     port A word clock, 93.75 MHz
``ppia_rst_n``       in     1      async          port A reset, active low
``ppia_data``        in     64     ``ppia_clk``   PPI data, lane n in bits 16n+15 to 16n
``ppia_valid``       in     8      ``ppia_clk``   byte valid, 2n low byte and 2n+1 high byte of lane n
``ppia_active``      in     4      ``ppia_clk``   lane in an HS burst
``ppia_sync``        in     4      ``ppia_clk``   first word of a burst on the lane
``ppia_ulps_n``      in     4      async          lane in ULPS, active low
``ppia_stop``        in     4      async          lane in LP stop state
``ppib_*``           in            ``ppib_clk``   port B, same as port A
``dec0_data``        out    48     ``core_clk``   decoder data word
``dec0_valid``       out    1      ``core_clk``   data word valid
``dec0_ready``       in     1      ``core_clk``   decoder takes the word
``dec0_last``        out    1      ``core_clk``   last word of the line, with ``dec0_valid``
``dec0_line_ready``  out    1      ``core_clk``   one-cycle pulse, line released
``dec0_sof``         out    1      ``core_clk``   released line is line 0, with ``dec0_line_ready``
``dec0_lost``        out    1      ``core_clk``   released line is lost, with ``dec0_line_ready``
``pps_addr``         in     5      ``core_clk``   PPS word address
``pps_data``         out    32     ``core_clk``   PPS word, two cycles after ``pps_addr``
``pps_seq``          out    4      ``core_clk``   PPS sequence number
``reg_addr``         in     5      ``core_clk``   status register address
``reg_rdata``        out    32     ``core_clk``   status register data, one cycle after ``reg_addr``
``bist_start``       in     1      ``core_clk``   rising edge starts BIST
``bist_done``        out    1      ``core_clk``   BIST finished
``bist_fail``        out    1      ``core_clk``   a BIST compare failed, valid with ``bist_done``
``test_mode``        in     1      static         1 in scan test, 0 in function and BIST
``scan_en``          in     1      static         scan shift enable
``scan_in``          in     52     per chain      scan chain inputs
``scan_out``         out    52     per chain      scan chain outputs, section 2.2
===================  =====  =====  =============  ===============================================

In function and BIST mode ``test_mode`` and ``scan_en`` must be 0.
``ppia_ulps_n``, ``ppia_stop`` and their port B twins are synchronized inside
the block and may change at any time.

2.2 Scan chains
---------------

The 52 scan chains are mapped to the pins as the following table shows. Each
chain stays in one clock domain and holds at most 600 flops.

=========================  ========================================  ===============================
Pins                       Chains                                    Clock
=========================  ========================================  ===============================
``scan_in[8k+7:8k]``       bank k, k = 0 to 3                        ``core_clk``
``scan_in[51:32]``         top: 12 core chains, 4 of port A and 4    ``core_clk``, ``ppia_clk``,
                           of port B                                 ``ppib_clk``
=========================  ========================================  ===============================

The same indices apply to ``scan_out``. The top's chains are assigned to
pins 32 to 51 in the order of their place from west to east, so the clock
of each of these pins is given by the scan chain report of the layout that
is delivered. The scan shift clock is 20 MHz on all three clocks.

The RTL passes ``scan_in`` to ``scan_out``. The chains and the AND gate with
``scan_en`` at the end of each chain are inserted by the flow, so in the
delivered netlist ``scan_out`` is 0 while ``scan_en`` is 0.

3 Clocks and Resets
===================

The three clocks are asynchronous to each other. Their periods are given in
the following table.

============  =========  =================  ==============
Clock         Period     Reset              Domain
============  =========  =================  ==============
``core_clk``  7.5 ns     ``core_rst_n``     core and banks
``ppia_clk``  10.667 ns  ``ppia_rst_n``     port A
``ppib_clk``  10.667 ns  ``ppib_rst_n``     port B
============  =========  =================  ==============

A word clock may stop while its port is in ULPS. It must then rest low.

Each reset is asserted asynchronously and released through two synchronizer
flops on its own clock. The logic of a domain leaves reset at the second
rising edge of its clock after the reset pin rises. The first rising edge at
which the logic samples its inputs is the third. A reset pin must be held low
for at least four cycles of its own clock, with that clock running, and for
at least four cycles of ``core_clk`` when it is a port reset. In scan test
(``test_mode`` = 1) the internal resets follow the pins directly.

Section 13 gives the effect of each reset on its own.

4 PPI Receive
=============

4.1 Lane mapping
----------------

Packet bytes are spread over the four lanes in order, so byte k of a burst
travels on lane k mod 4. Within a lane the earlier byte is in the low byte of
the 16-bit word. The front end merges the lanes into 64-bit words in which
byte i (bits 8i+7 to 8i) is byte i/4 of lane i mod 4, so byte i of the word is
byte i of the group of eight burst bytes.

``valid[2n]`` and ``valid[2n+1]`` mark the low and high byte of lane n.
Within a burst every lane delivers a full word in every cycle from its
``sync`` cycle to its last word, which may carry one byte only. A byte with
its valid low is not part of the burst.

4.2 Deskew and bursts
---------------------

``sync[n]`` is high with the first word of lane n in a burst and
``active[n]`` is high from that word to the lane's last word. The lanes may
be skewed against each other by up to 3 word-clock cycles. The front end
aligns them on their ``sync`` pulses. A burst whose four ``sync`` pulses do
not all fall within four consecutive cycles is discarded and counted as one
header error, and it acts on line numbering as an uncorrectable header
(section 8). A discarded burst ends once every lane has shown its ``sync``
and all are idle again, or else after all lanes have been idle for four
word clocks, so a lane that starts late does not open a second burst. A
lane that is active without its ``sync`` pulse does not count as started.
The burst ends when ``active`` has fallen on every lane. Between two bursts,
``active`` must be low on all four lanes together for at least four word
clocks.
Each port takes a word in every word-clock cycle and has no backpressure.

``stop`` is not used to frame data. It is shown in the status register only.

5 DSI Packets
=============

5.1 Packet format
-----------------

A burst holds one or more packets back to back, and a packet may start at
any byte of a merged word. The first packet starts at byte 0 of the burst.
Every packet starts with a four-byte header: the data identifier
DI = {VC[1:0], DT[5:0]}, the word count or parameters in two bytes (low byte
first) and the ECC byte. A data type whose low four bits are 0x9 to 0xF is a
long packet, any other a short packet. A long packet carries WC payload bytes
followed by a CRC-16 of two bytes, low byte first.

The header ECC is the Hamming code of the MIPI DSI specification over the 24
header bits. Bits 7 and 6 of the ECC byte are ignored. Some valid headers,
written in transmission order, are ``01 00 00 07`` (VSS), ``21 00 00 12``
(HSS), ``23 01 28 14`` (chunk size register set to 40) and ``0B 80 07 19``
(pixel packet of 1,920 bytes).

The payload CRC is the CRC-16 of the DSI specification: polynomial
x^16 + x^12 + x^5 + 1, initial value 0xFFFF, bits processed LSB first, no
final inversion. The CRC of the bytes of the ASCII string ``123456789`` is
0x6F91, and that of an empty payload is 0xFFFF.

5.2 Data types
--------------

Only virtual channel 0 is received. The data types used are listed in the
following table. Any other data type, and any packet on another virtual
channel, is skipped by its length and counted as ignored.

=======  ==========================  =============================================
DT       Packet                      Action
=======  ==========================  =============================================
0x01     VSS                         starts a frame on this port
0x21     HSS                         line numbering, section 8
0x0B     compressed pixel stream     one port line, cut into chunks
0x23     generic short write, 2 par  configuration write, section 7
0x0A     PPS long write              128-byte picture parameter set
0x11     VSE                         none
0x31     HSE                         none
0x08     EoTp                        none
0x09     null                        none
0x19     blanking                    none
=======  ==========================  =============================================

5.3 Header and payload errors
-----------------------------

A header with a single-bit error, in the data or in the ECC bits, is
corrected and counted. A header with an uncorrectable error cannot be
framed, so the rest of the burst is discarded and counted as one header
error. A header cut by the end of its burst, with fewer than its four bytes,
counts as uncorrectable. Its effect on line numbering is given in section 8.

A long packet whose CRC does not match is dropped. A packet cut short by the
end of its burst is also dropped as a CRC error. Blanking and null packets
are accepted on their header alone, and their CRC is not checked. A
blanking or null packet cut by the end of its burst is accepted. A pixel
packet whose WC is not the number of slices per port times the chunk size,
or a PPS whose WC is not 128, is dropped as malformed. A dropped pixel packet is recorded as a
lost line (section 6.3).

Every packet is counted exactly once, in the first matching class of the
following table. A packet with a corrected header is counted in its class as
well as in the ECC corrected counter.

======  ===================================================  ======================
Order   Class                                                Counter
======  ===================================================  ======================
1       uncorrectable header (rest of burst not counted)     header errors
2       other virtual channel or unused data type            ignored or malformed
3       malformed pixel packet or PPS                        ignored or malformed
4       no room in the CDC FIFO                              dropped no room
5       CRC error, or PPS or pixel packet cut short          CRC errors
6       all other packets                                    accepted
======  ===================================================  ======================

6 Chunks and the CDC FIFO
=========================

6.1 Chunks
----------

A pixel packet is cut into ``slices_per_port`` chunks of ``chunk_size``
bytes, where ``slices_per_port`` is half the slice count. Chunk c (payload
bytes c x chunk_size onward) of port p goes to bank 2p + c. With a slice
count of 4 both chunks are used. With a slice count of 2 each packet carries
one chunk, banks 1 and 3 are inactive and decoders 1 and 3 see no lines.

The chunk size is a multiple of 24 bytes from 24 to 960 (960 after reset).
A chunk is chunk_size / 8 words in the bank and chunk_size / 6 words at its
decoder.

6.2 FIFO room
-------------

Each port has a CDC FIFO of 256 entries of 64 bits. A pixel packet needs one
entry plus chunk_size / 8 entries per chunk (241 entries at the default
sizes). A PPS needs 17 entries, a configuration write or VSS one, and two of
these taken together share one.
Two entries are held in reserve for loss and VSS records. Every entry of a
pixel packet, PPS or configuration write is written only while at least
three entries are free. An entry that finds less room drops its packet,
the entries already written are rewound, the packet is counted once as no
room, and a pixel packet is recorded as a lost line with its words. A
room check at the header alone would not do, because the previous line's
241 entries are still in the FIFO when the next header arrives. A packet is
committed to the FIFO only when its CRC is good.

A line costs the writer 241 word clocks, one chunk record and 240 words,
for 241.25 input words when its pixel packet follows an HSS and 240.75
when it does not. A clean HSS, HSE, VSE or EoTp costs nothing, because it
is taken together with the header that follows it. Any other short packet
(VSS, configuration write, or one that is ignored) is taken together with
a clean short packet right behind it, so short packets are handled two a
word clock, as fast as they arrive, and the two share one FIFO entry. A
header that needs correction costs the parser one extra word clock and is
taken alone. The port's 8-word input buffer absorbs these differences.
Every sequence of the bursts of the following table is received whole when
its headers are clean, also when each burst starts four idle word clocks
after the previous one.

==============================================================  ================
Burst content                                                   Received whole
==============================================================  ================
pixel packets back to back, each behind its own HSS             at most 7
pixel packets back to back, with no HSS between them            at most 4
short packets other than HSS, HSE, VSE and EoTp, back to back   at most 30
==============================================================  ================

A pixel packet whose header finds 7 words in the buffer (the drop level)
is dropped as no room, and its words are skipped, so the buffer drains and
the next line is received. When the buffer overflows, which headers that
need correction can cause, the stored part of the burst is processed and
the rest is discarded and counted as one header error, with the line rule
of an uncorrectable header. A packet cut there also counts as a CRC error.
Bursts of burst-mode video hold one line each, so no limit is reached in
normal operation.

The FIFO drains at one entry per core cycle while its banks have free
slots, so at the full port rate it never fills in normal operation.

6.3 Loss records
----------------

A dropped pixel packet (uncorrectable header as defined in section 8, CRC
error, malformed or no room) is added to a pending loss, which holds a first
line and a count. Losses of consecutive lines are merged. The pending loss is
written as one loss record as soon as an entry is free, ahead of any later
record, and VSS records are never dropped. At most one loss record and one
VSS record wait at a time. A further loss that cannot be merged while a loss
record waits is not recorded, and the lines it covers are marked lost by the
line-jump rule of section 9.2 instead. A pixel packet, PPS or
configuration write that starts while a loss or VSS record still waits is
dropped and counted as no room, so the waiting record keeps its place. This
can happen only after the FIFO was completely full, or in the cycle in which
the FIFO starts to accept again while a VSS waits.

Each dropped pixel packet with a usable header adds WC / 8, rounded up, to
the port's words lost counter.

7 Configuration
===============

7.1 Configuration registers
---------------------------

A generic short write (DT 0x23) on either port writes its second byte (the
value) into the register addressed by its first byte. The registers are
listed in the following table. A value outside the range given, or a write
to another address, is ignored.

=======  ===============  =====================  =======  ==============================
Address  Register         Range                  Reset    Meaning
=======  ===============  =====================  =======  ==============================
0x01     chunk size / 24  1 to 40                40       chunk size in units of 24 bytes
0x02     slice count      2 or 4                 4        slices per line
0x03     power policy     any, bits 7:2 ignored  0x3      bit 0 allows partial update, bit 1 allows idle
=======  ===============  =====================  =======  ==============================

A received PPS also loads two values, both big endian. Bytes 6 and 7
(pic_height) set the picture height H if the value is even and from 2 to
2,046. Bytes 20 and 21 (slice_chunk_size) set the chunk size if the value is
a multiple of 24 from 24 to 960. Values outside these ranges leave the
register unchanged. H is 1,080 after reset.

When both ports write the same register in the same core cycle, port A's
write is applied in that cycle and port B's in the next, so port B's value
stands. Writes to different registers in one cycle are all applied.

7.2 When configuration applies
------------------------------

Each port takes the chunk size and slice count at its own VSS and keeps
them for that frame. The core takes the slice count, H and the power mode
when it opens a frame (section 9.1). A configuration write or PPS is in the
registers within 1 us after its last byte at the PPI pins when its FIFO
holds no earlier records, and it is used at every VSS that reaches the pins
at least 1 us after that. Register 0x12 shows the values in force. The host
must therefore send configuration in vertical blanking, at least 2 us before
the VSS of the first frame that uses it. A value that arrives later may or
may not apply to that frame.

7.3 PPS read port
-----------------

A received PPS is written into a pending copy. The pending copy becomes the
active copy when line 0 of a frame is released (section 9.3), and
``pps_seq`` then increments by one, modulo 16. If no PPS has been received
since the previous switch, or a PPS is being written into the pending copy
at that moment, the active copy and ``pps_seq`` are unchanged and the switch
waits for line 0 of the next frame. PPS records from the two ports are
written one at a time. When both arrive together, port A's is written first,
so port B's stands.

``pps_addr`` selects word a of the active copy, which holds PPS bytes 4a to
4a+3 with byte 4a in bits 7 to 0. The address is registered at the pins, so
``pps_data`` in each cycle holds the word addressed by ``pps_addr`` two
cycles earlier, read from the copy that was active in the previous cycle.
The active copy and ``pps_seq`` change at the rising edge that starts the
``line_ready`` pulse carrying ``sof``, so an address presented in the cycle
before that pulse or later reads the new PPS. After a core reset both copies are zero and ``pps_seq`` is 0.

8 Line Numbering
================

Each port numbers its lines from its own VSS with a line counter and two
flags, ``first`` and ``open``. The rules are given in the following table.
They are applied in packet order, also to pixel packets that are dropped.

==============================================  =========================================
Event                                           Action
==============================================  =========================================
VSS                                             line = 0, first = 1, open = 0
HSS with open = 1                               line = line + 1, open = 0
HSS with open = 0                               none
pixel packet with first = 1                     it is line 0, first = 0, open = 1
pixel packet with first = 0 and open = 1        line = line + 1, it is that line
pixel packet with first = 0 and open = 0        it is line ``line``, open = 1
uncorrectable header, first = 0 and open = 0    loss of line ``line``, open = 1
uncorrectable header, other cases               none
==============================================  =========================================

The HSS packets of vertical blanking before line 0 and after the last line
therefore leave the count unchanged, and the first pixel packet after a VSS
is line 0. Records for lines of H or above are discarded in the core and
counted (register 0x16).

An uncorrectable header between a VSS and the first pixel packet cannot be
told from an HSS of vertical blanking. If it hid the pixel packet of line 0,
the port numbers its lines of that frame one lower than sent, and its last
line is released lost at the end of the frame. The same happens after an
uncorrectable header on an HSS that shares its burst with the line's pixel
packet. The next VSS restores the count.

9 Frames and Release
====================

9.1 Frames
----------

Frames are numbered in the core. The ports send no frame number or parity.
When the core reads a VSS record from a port, that port joins the other
port's current frame if all of the following hold:

- it is the newest frame, and this port's banks are active in it,
- the other port's next expected line in it is 2 or less and below H,
- it has no VSS from this port yet.

Otherwise this port opens a new frame, numbered one above the newest. The
limit of H matters only at a small H, where the other port may already have
finished its frame. A port's current frame is the one its own VSS opened or
joined. A port that has been reset or has entered ULPS since that VSS has no
current frame. A port reset does not take back the port's VSS, so after a
reset its next VSS opens a new frame if its previous VSS is already in the
newest one. When VSS records of both ports are read together, port A's is
decided first. A VSS record that is still waiting for its decision when its
port enters reset or ULPS is dropped.

The slice count, H and the set of active banks of a frame are fixed when it
is opened. A bank outside that set receives no ``line_ready`` in that frame.

The ports may run up to two lines apart, and fewer than H lines, and no line
is lost at that skew.
After a disturbance, normal pairing resumes at the first frame whose two VSS
records are read within two lines of each other.

9.2 Lost lines
--------------

The core keeps each port's next expected line. A line of an active bank
that will not arrive is marked lost in that bank, in line order, by these
rules:

- A loss record marks its lines lost in both of the port's banks.
- A chunk or loss record for a line above the expected line first marks the
  skipped lines lost.
- A VSS from a port whose frame is unfinished first marks its remaining
  lines (expected line to H-1) lost, and also every line of an earlier open
  frame that the port has not delivered.
- After a port reset or ULPS entry, that port's records are discarded
  until its next VSS, and its lines of the current frame are marked lost at
  the pace of the other port. Line L is marked as soon as the other port's
  record for line L, with all its chunks, or a later record has been read,
  and at once up to line H-1 when the other port has moved on to a later
  frame.
- When both ports have begun frame F+1, every line of frame F still missing
  is marked lost.

A chunk or loss record for a line below the expected line is discarded and
counted (register 0x16).

Lines marked lost are released at about one line every three to five core
cycles, so the 1,080 lines of an unfinished frame take up to about 5,000 core
cycles. Meanwhile the port that runs ahead can drop the first lines of its
next frame as no room.

A port that stops sending in mid-frame without entering ULPS holds the
release until its next VSS or a later line arrives. The other port's FIFO
can fill meanwhile, and the lines it then drops are marked lost. A VSS
record finds a reserve entry as long as the decoders keep pace (section 10),
so the release resumes once the silent port sends again.

9.3 Release
-----------

Lines are released strictly in order, 0 to H-1 for each frame, and frame
F+1 is released only after the last line of frame F. A line is released when
every active bank holds it, complete or lost. All active decoders see its
``line_ready`` pulse in the same cycle, and every line of a frame reaches
every active decoder exactly once. A line can be complete at some decoders
and lost at others, for example when only one port lost it.

The release latency is counted from the cycle in which the last word of the
line's final chunk is in the CDC FIFO read data register (cycle 0) to the
cycle in which ``line_ready`` is high at the decoder pins, counting both
cycles. It must never exceed 10.

Register 0x11 holds the largest latency measured. A line is measured only
when the chunk that completed it in some bank is what released it: that
bank held no earlier unreleased line, and the line was released in the
cycle the chunk's completion reached the release unit, not held by an
earlier line, a frame boundary or another bank. A line completed by a lost
marker in such a bank is not measured. Every measured line takes exactly 9
cycles, so register 0x11 reads 0 until the first measured line and 9 from
then on.

10 Decoder Port
===============

A released line is announced by a one-cycle ``line_ready`` pulse, in the
cycle that section 9.3 counts, whatever the state of the decoder's word
transfers. ``sof`` marks line 0 of a frame and ``lost`` a line that carries
no data. Outside reset both are high only in the cycle of a ``line_ready``
pulse. A line that is not lost then delivers chunk_size / 6 words (160 at
the default size) over ``valid`` and ``ready``, in order, with ``last`` on
the final word. A word is transferred at a rising edge at which ``valid``
and ``ready`` are both high. Once ``valid`` is high, it and ``data`` and
``last`` hold until the transfer. While ``valid`` is low, ``data`` and
``last`` are 0.
``ready`` may be held low for any time without loss of data already
released. For the release to keep pace with the ports, every decoder must
finish a released line within about one line time, so that it never owes
more than two released lines when the next line arrives. A decoder that
stalls for a large part of a frame lets both FIFOs fill, the ports then drop
packets (marked lost), and frame pairing can be lost until both ports send
VSS records that are read within two lines of each other.

Byte j of the chunk is in word j / 6, bits 8(j mod 6)+7 to 8(j mod 6), so the
bytes are little endian in the word, as in the bank.

The ``line_ready`` of the next line may come before the current line's last
word has been transferred. Its words follow the current line's last word.
Up to four released lines can wait at a decoder. A line's place in its bank
is freed once its last word has entered the decoder port's two output
registers, so one more line, whose last one or two words are still waiting
for ``ready``, can wait besides the four.

The first word of a line is valid no later than 160 cycles after its
``line_ready`` pulse or after the previous line's last transfer, whichever
is later. The bank holds it back until its prefetch FIFO is full or holds
the whole line, or until no further chunk can be written into the SRAM that
holds the line, so that a chunk written meanwhile cannot slow the line down.
With ``ready``
held high, a line takes at most two cycles a word on average from its first
to its last transfer, and bursts of up to 32 words (the prefetch depth) run
at one word a cycle.

11 Power Modes
==============

The power mode follows the ULPS state of the ports and the power policy. A
port is in ULPS when all four of its ``ulps_n`` are low, and leaves it when
any of them rises. The modes are given in the following table.

==============  ======  =========  ===============  ==================  ===============
Mode            Code    Condition  Active banks     Clocked banks       SRAMs selected
==============  ======  =========  ===============  ==================  ===============
full load       0       default    all              all                 as traffic needs
partial update  1       B in ULPS  0 and 1          0 and 1             none in FIFO B or banks 2, 3
idle            2       both ULPS  none             none                none
==============  ======  =========  ===============  ==================  ===============

Partial update needs policy bit 0 and idle policy bit 1. With port A in
ULPS and port B streaming, or with a policy that forbids the mode, the block
stays in full load and the silent port's lines are marked lost at the pace
of the other port. With a slice count of 2, banks 1 and 3 are never active.

A mode is entered once its ULPS condition holds, the last line of the frame
in release has been released and the banks to be stopped hold no line and
have no word waiting at their decoder. A mode is left as soon as a port
leaves ULPS. Its banks are clocked again within 8 core cycles, before any
record of that port can reach them. The set of active banks changes only at
the next frame opened. The decoder outputs of a stopped bank are low.

12 Memory BIST
==============

A rising edge of ``bist_start`` starts the BIST. It runs in these steps:

1. The datapath is quiesced. The router stops, and both port domains are
   held in reset for the whole BIST. The reset is asserted asynchronously,
   so it also takes hold with a stopped word clock. A port's reset state
   keeps its FIFO SRAMs' A clock gated off with the macro select low, and
   the FIFO's read side acknowledges once it has seen the write side in
   reset and cleared. A port whose word clock is stopped acknowledges too,
   because its reset takes hold without the clock and the read side sees it
   on ``core_clk``. A port that does not acknowledge within 64 core cycles
   counts as acknowledged, and its bit in register 0x01 is set. In function
   mode every port acknowledges within a few cycles, so the bit is set only
   by a fault in the FIFO's reset handshake.
2. Once the writes and releases in flight have landed, a few cycles after
   the start, every line table is cleared, so the decoders stay silent for
   the rest of the BIST.
3. Pass 1 runs March C- on the even SRAM of every bank and both SRAMs of
   FIFO A.
4. Pass 2 runs March C- on the odd SRAM of every bank and both SRAMs of
   FIFO B.
5. Both FIFOs and every line table are cleared again, the port resets are
   released, and ``bist_done`` rises, with ``bist_fail`` high if any compare
   failed.

``bist_done`` rises at the end of the BIST, is high for at least one cycle,
and falls at the first rising edge after that at which ``bist_start`` is
low. ``bist_fail`` keeps its value until the next start. ``bist_done``
rises within 10,000 core cycles of the start. An edge of ``bist_start``
while the BIST runs is ignored. Every bank is clocked during BIST,
whatever the power mode, and the power mode applies again afterwards.

Lines in release are abandoned. A decoder may see ``valid`` fall without
``last`` and must treat the start of BIST as the end of the current line.
The PPS, ``pps_seq`` and the configuration registers are kept. The port
counters are cleared, since every BIST resets both port domains. After
``bist_done`` rises, reception resumes at each port's next VSS, which opens
a new frame, and the first line released is line 0 with ``sof``.

13 Resets
=========

13.1 Effect of each reset
-------------------------

While the logic behind a port is in reset that port accepts no transfer.
PPI words are ignored, the decoder ports hold ``valid`` and ``line_ready``
low and ignore ``ready``, and the read ports return zero. The following
table gives the effect of each reset on its own.

==============  ========================================================================
Reset           Effect
==============  ========================================================================
``core_rst_n``  Clears the whole core domain: banks, router, frames, release, PPS
                copies, ``pps_seq``, configuration registers (to their reset values),
                core counters and BIST. Both CDC FIFOs are cleared on both sides.
                The ports keep running and keep their line counts and counters.
                Each FIFO write side resumes at its port's next VSS after the
                FIFO handshake has ended, and the first line released is
                line 0 of a new frame.
``ppia_rst_n``  Clears the port A front end, its counters and FIFO A on both sides.
                The port's chunk size and slice count return to their reset
                values until its next VSS, so a pixel packet before that VSS
                whose WC does not match them counts as malformed.
                The core keeps port A's expected line, discards port A's records
                until its next VSS and marks its lines lost at port B's pace.
                Banks 0 and 1 keep the lines they hold. Configuration and
                PPS are unchanged.
``ppib_rst_n``  As ``ppia_rst_n`` for port B, banks 2 and 3.
==============  ========================================================================

A record that the core is reading when a port reset arrives is read to its
end before the FIFO is cleared, so no bank receives a cut chunk. For each of
the port's decoders, the lines of that frame up to some line are delivered
with data and the lines after it are lost.

When a FIFO's two sides are in different resets, the reset of one side is
synchronized into the other, which blocks its outputs and then clears
itself. Both sides wait until both are cleared. A FIFO whose port clock is
stopped stays held until that clock runs.

While its FIFO does not accept entries, because of a reset of either side or
the handshake that follows it, a port parses and counts packets as usual but
writes nothing, and counts no drop or loss for them. A packet that is being
written when the FIFO stops accepting goes on in the same way to its end,
even if the FIFO accepts again meanwhile, and a loss still pending at that
moment is dropped. A VSS seen while the FIFO does not accept is held and
written as soon as it accepts. Other records are written once the FIFO
accepts again and a VSS, the held one included, has been seen since it
stopped accepting.

13.2 First cycle after reset
----------------------------

After ``core_rst_n`` the first sampling edge (section 3) already takes
``reg_addr``, ``pps_addr`` and ``bist_start``. A register read in that cycle
returns the reset values, for example 0x44535258 at address 0x00. A port
counter read whose address is taken at the first sampling edge or up to 4
cycles after it can return 0, while its synchronizers, lane sums and the
words-lost handshake refill. Later reads return the counts that the ports kept. A
``bist_start`` that is high at that edge counts as a rising edge.

After ``core_rst_n``, a VSS whose first byte reaches a port's pins at
least 16 word-clock cycles after the core's first sampling edge starts
reception on that port. An earlier VSS may be discarded, and reception then
starts at the following one.

After a port reset, a burst whose first word is at the pins at the first
sampling edge is received in full. Its VSS record is held in the write side
until the FIFO handshake has ended and is then written. A burst whose first
word is at the pins before the first sampling edge is discarded, and counted
as one header error if a ``sync`` pulse of it is sampled.

14 Requests on One Resource
===========================

Where two requests meet on one register, address or resource, the outcome is
as the following table gives.

==============================================  ====================================================
Requests                                        Outcome
==============================================  ====================================================
configuration writes from both ports,           port A applied first, port B in the next cycle,
same register, same cycle                       port B stands
two configuration writes of one port to the     applied in the same core cycle in packet order,
same register, taken in one word clock          the later stands
PPS records from both ports at once             port A written first, port B stands
SRAM read and a buffered write, same address    read waits until the write is done and
                                                returns the new data
release of frame F and a VSS of frame F+1       F is released to its last line first, the VSS
                                                only marks its port's missing lines of F lost
PPS received while a frame is released          written to the pending copy, active at the
                                                next line 0 released
PPS being written at a line 0 release           switch deferred to the next frame
chunk for a line that is being marked lost      markers are issued in line order before the chunk,
                                                a chunk below the expected line is discarded
configuration write and PPS loading the         treated as two writes in FIFO order, the later
chunk size                                      one stands
port reset during a record read                 record completed, then the FIFO cleared
==============================================  ====================================================

15 Status Registers
===================

The status registers are read through ``reg_addr`` and ``reg_rdata``.
``reg_rdata`` in each cycle holds the register addressed in the previous
cycle. Counters are 16 bits in bits 15 to 0, saturate at 0xFFFF and read
zero above bit 15. Port counters are cleared by their port reset and show an
event in ``reg_rdata`` within 32 core cycles of the packet's last byte at
the pins. Core counters are cleared by ``core_rst_n``. Unused addresses read
zero. The registers are listed in the following table.

=======  ===========================================  ==========  ==========
Address  Register                                     Reset       Cleared by
=======  ===========================================  ==========  ==========
0x00     ID                                           0x44535258  none
0x01     status (bits below)                          live        core
0x02     port A packets accepted                      0           port A
0x03     port A ECC corrected                         0           port A
0x04     port A header errors                         0           port A
0x05     port A CRC errors                            0           port A
0x06     port A packets dropped no room               0           port A
0x07     port A words lost                            0           port A
0x08     port B packets accepted                      0           port B
0x09     port B ECC corrected                         0           port B
0x0A     port B header errors                         0           port B
0x0B     port B CRC errors                            0           port B
0x0C     port B packets dropped no room               0           port B
0x0D     port B words lost                            0           port B
0x0E     lines released                               0           core
0x0F     lines released lost at one decoder or more   0           core
0x10     bank write stalls                            0           core
0x11     release latency maximum (core cycles)        0           core
0x12     configuration readback (bits below)          0x00042803  core
0x13     frames released                              0           core
0x14     port A packets ignored or malformed          0           port A
0x15     port B packets ignored or malformed          0           port B
0x16     records discarded by the core                0           core
=======  ===========================================  ==========  ==========

A line is counted in 0x0E once, not once per decoder. Registers 0x0E,
0x0F, 0x11 and 0x13 include a released line in a read whose address is
presented in the cycle of its ``line_ready`` pulse or later. Register 0x13
counts frames whose last line has been released. The ULPS and stop bits of
register 0x01 follow the pins through their synchronizers.

Register 0x10 counts cycles in which a chunk waits because a bank it goes
to has no free line slot. A lost marker that waits for a slot is not a bank
write and is not counted. The register is 0 in the workload. With every
decoder ready it can also count while the ports run apart at the full port
rate, because the leading port's chunks then find no free line slot, and no
line is lost for it.

Register 0x16 counts the records that the core discards, a chunk or a
configuration write each as one record:

- chunks of a line of H or above, or below the expected line,
- loss records whose first line is H or above, or whose lines are all
  below the expected line,
- chunks, loss records, configuration writes and PPS records of a port
  that waits for its next VSS.

It counts at most one record a cycle, so discards of both ports in the same
core cycle count once.

The bits of register 0x01 are given in the following table.

======  ====================================================
Bits    Meaning
======  ====================================================
0       BIST busy, from the start to ``bist_done``
1       port A in ULPS
2       port B in ULPS
4:3     power mode (0 full load, 1 partial update, 2 idle)
5       port A in stop state on all lanes
6       port B in stop state on all lanes
7       port A gave no BIST acknowledge within 64 cycles
8       port B gave no BIST acknowledge within 64 cycles
======  ====================================================

The fields of register 0x12 are given in the following table.

======  ================================
Bits    Field
======  ================================
7:0     power policy
15:8    chunk size / 24
23:16   slice count
======  ================================
