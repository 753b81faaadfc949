==========================================
DSIRX Integration Notes
==========================================

1 Design
========

``dsirx`` is a hard macro of 3,899.52 x 1,440.18 um that sits between the
north pad ring and the row that holds the D-PHY macros and the DSC decoder cluster. It takes two four-lane D-PHY PPI
links on the south edge at the west end and drives four decoder ports on the
south edge further east. Status, BIST, scan and the core clock are on the
north edge. The outline is derived on the current RTL and is fixed at RTL
freeze. The behaviour at the ports and registers is specified in DSIRX
Ports and Registers, and the implementation in DSIRX Specification.

2 Pins
======

Every wide interface is on the south edge, in the order of its neighbour's
port list. All pins are on Metal2, and signals use Metal2 to Metal5. The
pins are placed as the following table shows, each edge from west to east.

==============  ================================================================  ==========================
Edge, place     Pins, west to east                                                Neighbour
==============  ================================================================  ==========================
south, west     ``ppia_*``, then ``ppib_*``, each in the PHY macro's order: word  D-PHY macros of ports A
end             clock, reset, then for lanes 0 to 3 the lane's 16 data bits,      and B
                byte valids, ``active``, ``sync``, ``ulps_n`` and ``stop``
south, west     ``pps_addr``, ``pps_data``, ``pps_seq``                           decoder cluster, west end
end
south, below    ``dec0_*`` to ``dec3_*`` in the decoder cluster's order           decoders 0 to 3
the banks       (``line_ready``, ``lost``, ``sof``, ``last``, ``valid``,
                ``ready``, ``data[0:47]``)
north, west     ``core_rst_n``, ``test_mode``, ``scan_en``, then ``scan_in`` and  chip reset and test logic
of FIFO A       ``scan_out`` of chains 0 to 15 (banks 0 and 1) and 32 to 51
                (the top's own chains) in pairs
north, middle   ``core_clk``                                                      chip clock
north, east     ``scan_in`` and ``scan_out`` of chains 16 to 31 (banks 2 and      chip test logic
of FIFO B       3) in pairs, ``bist_start``, ``bist_done``, ``bist_fail``,
                ``reg_addr``, ``reg_rdata``
==============  ================================================================  ==========================

The north pins are split by data flow, so that the chains of each bank
reach the edge on the side nearest to it. The PPI and PPS pins are placed
at a pitch of 1.44 um and take the first 324 um of the south edge, and the
north pins at a pitch of 3.84 um. Each decoder pin lies straight below the
bank pin that drives it.

The pin order is generated from the neighbours' port lists, which the flow
reads. A change in a neighbour's order must be fed back before the outline
is frozen, because the PPI pins are packed into the west end.

3 Clocks and Resets
===================

The chip must supply the clocks and resets in the following table. The
three clocks are asynchronous to each other, and no phase relation is
assumed.

================  ======================  ===========================================
Signal            Source                  Requirement
================  ======================  ===========================================
``core_clk``      chip clock, north       133.3 MHz, half the pixel clock, running
                                          whenever the block is powered
``ppia_clk``      PHY A word clock        93.75 MHz, may stop in ULPS and must then
                                          rest low, with no runt pulse at stop or
                                          restart
``ppib_clk``      PHY B word clock        as ``ppia_clk``
``core_rst_n``    chip reset              asynchronous assertion, held low at least
                                          4 ``core_clk`` cycles
``ppia_rst_n``    PHY A reset, south      asynchronous assertion, held low at least
                                          4 cycles of its word clock (running) and
                                          4 ``core_clk`` cycles
``ppib_rst_n``    PHY B reset, south      as ``ppia_rst_n``
================  ======================  ===========================================

The three resets can be asserted and released in any order, and each can be
used alone. The effect of each is given in DSIRX Ports and Registers,
section 13. The chip-level clock tree must deliver ``core_clk`` with a
setup uncertainty of 0.22 ns and a hold uncertainty of 50 ps, and each word
clock with 0.3 ns.

4 PHY Neighbour
===============

Each port maps onto the receive side of a four-lane D-PHY PPI with 16 bits a
lane, as the following table shows.

=================  ==========================================
Port               PPI signal
=================  ==========================================
``ppia_clk``       word clock (RxWordClkHS)
``ppia_data``      RxDataHS of lanes 0 to 3, lane n in bits
                   16n+15 to 16n
``ppia_valid``     RxValidHS of each lane, one bit a byte
``ppia_active``    RxActiveHS
``ppia_sync``      RxSyncHS
``ppia_ulps_n``    RxUlpsActiveNot
``ppia_stop``      Stopstate
=================  ==========================================

The PHY outputs must be valid no later than 4.3 ns after the word-clock
edge, counted from the mean clock arrival at the block's port registers, and the lanes of one port may be skewed by at most
3 word-clock cycles. Each port takes a word every word-clock cycle and has
no backpressure. The host must send video on virtual channel 0, with an even
picture height, and keep the two ports within two lines of each other.
Configuration must be sent in vertical blanking at least 2 us before the VSS
of the first frame that uses it.

5 Decoder Neighbour
===================

Each decoder port carries 48-bit words over ``valid`` and ``ready``, with a
one-cycle ``line_ready`` pulse for each released line. The decoder must
capture outputs that are valid 3.4 ns before the next ``core_clk`` edge at
its inputs, and must drive ``ready`` no later than 3.0 ns after the edge. It
must accept a ``line_ready`` pulse in any cycle, including while a line is
still being transferred, with up to four lines waiting and the last words
of one more line still in the port's output registers. A line with ``lost``
set carries no words. Each decoder must finish a released line within
about one line time, as DSIRX Ports and Registers, section 10, requires,
or the ports start to drop lines. The decoder cluster reads the active PPS through the
``pps_`` port and detects a new one by the change of ``pps_seq`` at the
``sof`` of line 0. ``pps_addr`` is registered at the pins, so ``pps_data``
holds the word addressed two cycles earlier. Both have a budget of 3.0 ns
against ``core_clk``, as the status and BIST pins have.

A BIST run abandons the lines in release. Each decoder must take the rise of
``bist_start`` as the end of its current line and wait for the next ``sof``.

6 Power
=======

The block is powered from five TopMetal2 taps a rail (VDD and VSS) on the
north edge, which are the feed points at which its IR drop is signed off.
The chip grid must join every tap. The block's limit is 2% (24 mV) a rail at
1.25 times full-load power, measured from the taps, so the chip's own drop
to the taps is outside it. The block uses every layer up to TopMetal2, so
no chip wiring may cross it.

The power mode follows ULPS on the links and the power policy register.
Port B in ULPS gives partial update, and both ports in ULPS give idle. No
other pin is involved.

7 Test
======

In function and BIST mode ``test_mode`` and ``scan_en`` must be tied to 0 by
the chip test logic. The 52 scan chains, at most 600 flops each, are shifted
at 20 MHz on all three clocks. Each chain ends in an AND gate with
``scan_en``, so ``scan_out`` reads 0 whenever ``scan_en`` is low and shows
the chain only in shift. The clock domain of each of the top's chains on
pins 32 to 51 is given in the scan chain report of the delivered layout. ``bist_start`` starts the memory BIST of all
twelve SRAMs. The result is ``bist_fail`` when ``bist_done`` is high, and
``bist_done`` rises within 10,000 ``core_clk`` cycles. A port whose word
clock is stopped is held in reset through the BIST and does not hold it up.

8 Hand-off Views
================

The Makefile builds the hand-off views from a clean checkout. They are
listed in the following table.

==================  ========================================================
View                Contents
==================  ========================================================
GDS                 top layout with its four ``slice_bank`` instances
LEF                 abstract with pins, obstructions and supply taps
Liberty             timing model of the top at the slow and fast corners
netlist             Verilog netlists of the top and of ``slice_bank``
SPEF                extracted parasitics of each level
SDC                 constraints for the ``func``, ``shift`` and ``bist`` modes
pin order           the order of every pin along each edge
power reports       full load, partial update and idle
BIST log            BIST simulation on the final netlist
==================  ========================================================

Figures that rest on an abstract or typical-only SRAM model are marked as
estimates in the reports.
