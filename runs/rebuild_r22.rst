..
   ===========================================================================
   rebuild_r22.rst  --  rebuilds r22 and r23 of the top, deeper input buffer
   ===========================================================================

Rebuilds r22 and r23
====================

1. Purpose
----------

The packet parser's input buffer grew from 8 to 16 words (commit
``ae8f5a5``), after a line burst sent four idle word clocks behind a burst
of 28 to 30 short packets was lost (README, section RTL freeze), and then
to 32 words (section 5). The change lies in the top alone, so runs r22 (16
words) and r23 (32 words) lay out the top again on the bank of run r21,
whose RTL, scripts and views are unchanged: the bank's views rebuilt from
r21's final database in r22's clone equal the committed ones byte for
byte. Run r22 is a clone of commit ``ae8f5a5`` with ``make top-route`` and
then ``make top-eco``, with the change of section 2 pulled in before
detailed placement ran again.

2. Detailed placement
---------------------

The first placement stopped in detailed placement with one cell that it
could not place::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  u_power.decoder_busy\[3\]$_DFF_PN0_
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left the flop (``sg13g2_sdfrbpq_1``, 16.8 um wide)
at x = 1,249.1 um, y = 38.8 um, inside the channel between banks 0 and 1.
The channel's open rows are 12.6 um wide between the two keep-outs, so no
scan flop fits there, and the nearest rows that take it are the decoder
strip windows, about 350 um away, or the rows above the banks, 975 um up.
The top's configuration now gives detailed placement a search of 480 um
and 1,000 um (commit ``b09b603``), and the flop went to x = 898.1 um,
y = 15.1 um, in the strip window below bank 0 (largest move of the stage
374.6 um, average 2.4 um). Run r21 placed no cell in a channel.

3. Placement and routing
------------------------

The following table compares the top's stages with run r21's on the
same bank.

==========================  ====================  ====================
Figure                      r21                   r22
==========================  ====================  ====================
Synthesized cells           38,832                41,753
Synthesized area            3,582,621 um2         3,655,301 um2
Setup WNS, placed           -0.23 ns              -1.48 ns
Setup TNS, placed           -1.12 ns              -37.06 ns
Setup WNS, global route     -1.23 ns              -0.83 ns
Setup TNS, global route     -79.39 ns             -67.51 ns
Global route overflow       0                     0
Wire length, global route   4,728,621 um          5,253,321 um
Router violations           0                     0
Design area, routed         4,998,888 um2 (76%)   5,120,906 um2 (78%)
==========================  ====================  ====================

The worst path after placement runs from the port A reset synchronizer to
the new store flops of parser A (a recovery check over the reset's fanout
of about 1,000 more flops), which the repair of the later stages buffers.
Placement, the clock tree, global routing (8 minutes 37 seconds) and
detailed routing (1 hour 28 minutes) ran on eight threads from 12:53 to
14:35.

4. ECO and stop
---------------

The ECO started on the routed top at 14:35 on twelve threads. Its first
round repaired the estimate to setup +0.20 ns and hold +0.08 ns and was
routed again (4,928 nets), and the checks of its second round read setup
-0.32 ns and hold -0.33 ns on the extracted wires, against -0.34 ns and
-0.13 ns at the same point of run r21. The run was stopped at 15:45 in the
third round's checks, because the bench had meanwhile shown the 16-word
buffer to be too small (section 5). No figure of r22 stands for the design.

5. The 16-word buffer
---------------------

The burst frames added to the bench sent each limit burst of DSIRX Ports
and Registers, section 6.2 behind each other one at the least gap, on
both ports, at seeds 1 to 40. On the 16-word buffer they lost lines in
four orders, each line counted once in 0x06 or 0x0C with its 240 words:

=============================================  ===============
Frame                                          Seeds that lost
=============================================  ===============
seven lines behind 30 writes                   40 of 40
a line behind two bursts of 30 writes          40 of 40
four pixel packets behind 30 writes            26 of 40
a line behind seven lines and 30 writes        14 of 40
=============================================  ===============

The sum first written for the buffer had counted the four idle word clocks
as draining four words. They handle four short packets, two words, and
the 11 short packets still waiting then take 11 word clocks in which the
next burst brings 11 words, so seven lines behind 30 writes need 17.25
words against a drop level of 15. The buffer now holds 32 words (commit
``657e053``, derived in DSIRX Specification, section 3.1), and a private
build of the bench with 32 words passed the frames at seeds 1 to 40.

6. Run r23
----------

Run r23 is a clone of commit ``657e053`` on the bank of run r21, as r22
was. Its synthesis gave 47,808 cells, 8,976 more than r21, of which the
size check counts 40,380 against its 45,000, buffers and ties aside
(``signoff run --only size`` on r23's synthesized netlist). Each word of
depth costs about 420 cells in the two parsers (41,753 cells at 16 words,
45,145 in a trial synthesis at 24 and 44,188 at 22, against 38,832 at 8).

Global placement ran, and the scan stitching after it stopped the run::

    [ERROR FLW-0913] 21 chains of at most 600 flops need more than 20 scan ports

The top's 20 scan ports are fixed and its chains hold at most 600 flops,
12,000 in all, while 32 words gave 12,252 flops. Each word of depth adds
140 flops in the two parsers to the 8,828 of the 8-word buffer, so 30
words is the most that the chains take. The buffer now holds 24 words
(commit ``e9ff2b1``): 11,114 flops, and 37,050 cells in the size check in
a trial synthesis. It takes a burst of 30 short packets and any burst of
the table behind it (17.25 words against a drop level of 23), but not a
second burst of 30 ahead of the lines, which DSIRX Ports and Registers,
section 6.2 now states.

7. Run r24
----------

Run r24 is a clone of commit ``e9ff2b1`` on the bank of run r21, started
at 16:14 with ``make top-route``. It was stopped in detailed routing at
17:06 to free the machine for the landing, so its figures judge the change
at global routing only. The following table compares them with r22's.

==========================  ====================  ====================
Figure                      r22 (16 words)        r24 (24 words)
==========================  ====================  ====================
Synthesized cells           41,753                45,145
Setup WNS, placed           -1.48 ns              -0.31 ns
Setup TNS, placed           -37.06 ns             -6.61 ns
Setup WNS, global route     -0.83 ns              -1.77 ns
Setup TNS, global route     -67.51 ns             -206.92 ns
Global route overflow       0                     0
Wire length, global route   5,253,321 um          6,009,300 um
Design area, global route   --                    5,277,888 um2 (80%)
==========================  ====================  ====================

The paths behind the global-route figures of r24 were not read before
the stop. The worst hold path at that stage runs from
``ppia_chunk_div24[1]`` into a status counter of parser A (-0.25 ns at
the fast corner), and the worst core path from bank 0 into
``slot_free_seen[0]`` (-0.62 ns). The top's next run starts from this
commit with ``make top-route`` and its ECO rounds, then sign-off of both
levels.
