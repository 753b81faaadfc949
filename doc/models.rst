==========================================
DSIRX Protocol Models
==========================================

1 Design
========

The line release protocol is model-checked with two Murphi models in
``model/``. The message model ``release_protocol.m`` covers the records of
both ports, the router, the four banks, the release unit and the decoders,
one message at a time. The pipeline model ``release_pipeline.m`` steps the
release path of DSIRX Specification, section 3.3, one core clock edge at a
time, with the line tables and the router's credits. Both run at the
smallest size at which requests collide.

``make model`` generates a C verifier from each model with Rumur, compiles
it with ``cc -O2 -mcx16`` and runs it on 4 threads, outside CI. Builds and
logs go to ``build/model/``. A run fails when it takes more than 300 s,
crashes, or ends with another verdict than the expected one. Each
counterexample found while the protocol was settled is kept as a run that
puts the rejected rule back, and that run passes only when the checker finds
the fault again.

Section 6 gives the rules that the models settled for the RTL of the
router, the line table and the release unit. What they mean at the pins is
stated in DSIRX Ports and Registers, sections 9 to 11, and the testbench
reproduces every counterexample (DSIRX Verification Plan, section 6).

2 Message Model
===============

2.1 Units
---------

The message model contains the units in the following table. A unit acts on
whole records, lost markers and lines. A record that a unit does not expect
in its state stops the check with an error.

======================  ====================================================================
Unit                    Model
======================  ====================================================================
host, one a port        One video timing for both ports. A host frame is a VSS line, H
                        active lines and one front porch line. Either port may run up to two
                        lines ahead. The host can send a line with a CRC error, fall silent
                        until its next VSS, or enter ULPS and leave it with a VSS.
port write side         Pending-loss register that merges consecutive dropped lines, and a
                        CDC FIFO with room for one pixel packet and a few small records. A
                        packet needs two entries beyond its own, so a loss or VSS record
                        always finds room while the router drains the FIFO.
router, one lane a      Expected line, frame number, frame membership, mode (waiting for a
port                    VSS, active, ULPS) and a flag for a line whose chunk 0 has been sent.
                        Four credits a bank. Frame pairing, lost markers and frame members
                        as in section 6.1.
bank                    Four slots used in turn, each free, held or released, with the line
                        number, the frame, the lost flag and the host frame of its data.
release unit            Frame queue from the router, next line, member banks of the frame.
decoder                 Reads its oldest released line and frees the slot.
resets and modes        Port reset (FIFO cleared on both sides, lane waits for a VSS), core
                        reset (everything in the core cleared), power policy write. Both
                        power policies are explored from power-on.
======================  ====================================================================

2.2 Timing assumptions
----------------------

The message model has no clock, so two assumptions order its events. A line
time is long against the work of the core, so a host moves on to its next
line only when the write sides, the router and the release unit are idle or
wait for a credit. A decoder consumes lines on display timing, so a host
line time never passes while a decoder owes more than two released lines.
The second assumption bounds how far the router's view of a port can fall
behind that port's host, which the frame pairing depends on.

A decoder that stops reading for about a frame breaks this assumption. The
router then stops, the FIFO fills with loss records and the next VSS finds
no room, which the model showed with a decoder allowed to hold all four
slots. The models therefore say nothing about a decoder that holds
``ready`` low for longer than about one line time.

2.3 Sizes
---------

The sizes in the following table are the smallest at which the requests of
the two ports collide. Four lines fill a bank, so the router can run a
whole frame ahead of the release, and a two-line skew with a one-line front
porch puts one port's VSS inside the other port's last lines.

=====================  =====================  ==============================================
Constant               Value                  Reason
=====================  =====================  ==============================================
``LINES``              4                      even height, as the slot parity needs
``PERIOD``             6 line times           VSS line, 4 lines, one front porch line
``SKEW``               2 lines, either port   largest skew of the ports
``SLOTS``              4                      slots a bank
``FIFO_UNITS``         6                      a packet takes 3, a small record 1
``RESERVED_UNITS``     2                      room kept against packets
``DECODER_BACKLOG``    2 lines                section 2.2
``FAULTS``             1                      disruptive events a run (section 2.4)
frame numbers          modulo 4               at most two frames are ever open
host frame tags        modulo 4               enough to tell frames apart under the skew
=====================  =====================  ==============================================

2.4 Disruptive events
---------------------

Every run allows one of the following events at any point, on either port
where it applies: a CRC error on one line, a port that falls silent until
its next VSS, ULPS entry (the exit is free, with the next VSS), a port
reset, a core reset, or a write of the power policy. One event multiplies
the states by about 100 (section 4), so two events in one run would exceed
the time limit and are not checked.

2.5 Checks
----------

The model reports the errors in the following table.

=====================================  =============================================================
Error                                  Meaning
=====================================  =============================================================
slot written while still held          the router writes a slot that is held, or released and not
                                       yet read
banks disagree on the released line    a member bank's oldest held slot has another line or frame
                                       than the release unit's next line
released line mixes host frames        the data slices of one released frame come from different
                                       host frames
decoder sees lines out of order,       a decoder gets a line twice, skips one, or gets line 0
decoder sees start of frame inside a   before the last line of its frame
frame
line stored in a bank outside its      a bank that is not a member of the frame in release holds a
frame                                  line of that frame
record ahead of the expected line      the router gets a record above the lane's expected line
VSS blocked behind a pending loss,     a VSS cannot be written in order
VSS dropped for lack of room
release makes no progress over two     a frame is open while the hosts send four VSS without any
host frames                            release
at most two frames open                invariant, so the release unit needs a queue of two frames
=====================================  =============================================================

Deadlock freedom is checked in two ways. With the disruptive events, the
release must make progress within two host frames whenever a frame is open.
Without them, Rumur's liveness check proves that from every reachable state
both frame-boundary parities can still be reached.

2.6 Left out
------------

The message model leaves out the words of a chunk, the SRAMs and the write
buffer, configuration and PPS records, and the line numbering inside the
port, which it takes as correct. A silent port stays silent until its next
VSS. A chunk cut in the middle by a FIFO reset does not occur, because the
model moves whole records. BIST, ``table_clear`` and a slice count of 2 are
not modelled, and neither are two disruptive events in one run.

3 Pipeline Model
================

3.1 Registers
-------------

The pipeline model holds the registers in the following table, one clock
edge a rule firing. It keeps only the stalls that DSIRX Specification
states. The router holds a
chunk header or loss record in the FIFO read data register until the target
banks have a credit, the FIFO may be empty in any cycle, and a decoder may
hold ``ready`` low for any time. A bank never stalls a write.

=====  ============================================================================
Cycle  Registers
=====  ============================================================================
0      FIFO read data register, one entry a port: chunk header, data word or loss
       record
1      router stage, one write beat a bank, credits taken at the header or loss
       record
2      mid-die repeater register
3      bank write input register
4      line table (counts of held and of released slots), ``line_done`` register
5      release input register, done count a bank
6      release register, set when every active bank's done count plus its input
       register is at least 1
7      bank ``release_line`` input register, slot marked released
8      ``line_ready`` register, then the slot is freed once the decoder has read
       the line (a lost line at once, in its turn)
\-     ``slot_free`` register back to the router, which adds the credit one edge
       later
=====  ============================================================================

A chunk is one header and one data word. Longer chunks only add cycles in
which the data words pass through registers that hold no release state.

3.2 Configurations
------------------

Four banks fed by two independent ports give too many states, so the
pipeline model runs in the two configurations of the following table.

======================  ===========================================================
Configuration           Contents
======================  ===========================================================
``pipeline_two_ports``  both ports with one bank each, in full load and in
                        partial update
``pipeline_one_port``   port A with banks 0 and 1, in partial update, so that
                        chunk 0 and chunk 1 of one line follow each other
======================  ===========================================================

3.3 Checks
----------

The credits of every active bank are checked in every state. A credit count
stays between 0 and 4, and it equals 4 minus the slots in the table, the
writes on their way and the ``slot_free`` pulses on their way. A write into
a table whose four slots are in use, and a ``release_line`` that finds no
held slot, are errors. The release latency is measured on a probe line. The
probe starts when the line's last entry leaves the FIFO read data register
and is dropped unless that word completes the line in the last of its
banks. The latency counts both end cycles, as DSIRX Ports and Registers,
section 9.3, defines it, and must not exceed 10. A liveness check proves that a release can always be reached.

3.4 Left out
------------

The pipeline model leaves out line numbers and frames, which the message
model covers. Order inside a bank follows from the slot counts. SRAM
arbitration, the write buffer and the prefetch FIFO act after
``line_ready`` and are not modelled, and neither are resets.

4 Results
=========

The final runs of ``make model`` gave the results in the following table,
on 4 threads of the project machine. The times vary by about a fifth with
the load of the machine.

======================  ===============================================  ==========  =====  ================
Run                     Configuration                                    States      Time   Result
======================  ===============================================  ==========  =====  ================
``protocol_faults``     message model, section 2.3                       15,998,487  159 s  no error
``protocol_liveness``   message model, no disruptive event, liveness        155,046   11 s  no error
``pipeline_two_ports``  section 3.2                                       2,979,123  113 s  no error
``pipeline_one_port``   section 3.2                                          38,872    1 s  no error
``pipeline_liveness``   ``pipeline_one_port`` with liveness                  38,872    3 s  no error
``free_order``          rule L1 reversed                                         \-    1 s  CE1 found
``frame_members``       rule R5 reversed                                         \-    4 s  CE2 found
``pace_window``         rule R3 reversed (lost lines held back 2 lines)          \-    1 s  CE3 found
``credit_at_release``   rule P2 reversed                                         \-    1 s  CE4 found
``latency_nine``        latency budget set to 8                                  \-    1 s  9 cycles reached
======================  ===============================================  ==========  =====  ================

The worst release latency is exactly 9 cycles, because the run with a
budget of 9 passes and the run with 8 fails. The further runs in the
following table were made once by hand and are not part of ``make model``.

========================================================  ==========  ======  ======================
Change against the standard run                           States      Time    Result
========================================================  ==========  ======  ======================
message model, decoders owe up to 3 lines, port A ahead   27,627,885  253 s   no error
only
message model without rule R4                             15,442,439  144 s   no error
``pipeline_one_port`` with two ``slot_free`` registers        82,142    2 s   no error
``pipeline_one_port``, compare on the counters only           57,652    1 s   latency 10 cycles
========================================================  ==========  ======  ======================

5 Counterexamples
=================

Each counterexample in the following table broke a rule of an earlier
version of the protocol. The testbench must reproduce its scenario.

====  ===================================================================  =====================================
CE    Scenario                                                             Fault
====  ===================================================================  =====================================
CE1   Port A is reset right after its line 0 is stored, while decoder 0    slot 0 overwritten while decoder 0
      holds that line. Lines 1 to 3 of port A are marked lost at port B's  still reads it
      pace and released. Their slots are freed at once, so the router
      has three credits, and at the next VSS port A's line 0 goes to slot
      0 in turn.
CE2   Port B enters ULPS in mid-frame with partial update allowed. Its     banks 2 and 3 one line off from
      lines are marked lost at port A's pace. The release unit drops       banks 0 and 1 once port B returns
      banks 2 and 3 at the next frame boundary, but the router has
      already stored port B's lost marker for line 0 of that frame.
CE3   Port A enters ULPS after the last line of a frame, so the block      port A's next host frame released
      stays in full load. Its lost lines are marked two lines behind       with port B's previous one
      port B. Port B's lane stalls at line 2, with two slots waiting for
      those markers and two lines not yet read by decoders 2 and 3. Port
      A leaves ULPS with its next VSS while port B's lane still shows
      line 2, so the VSS joins the wrong frame.
CE4   Decoder 1 holds line 0 while port A's next four lines arrive as      fifth write into a bank whose four
      loss records back to back. With the credit returned at release the   slots are in use
      router counts the released but unread line as free.
====  ===================================================================  =====================================

The models also showed three behaviours that are correct but worth a test.
A port that falls silent in mid-frame holds the release until its next VSS,
and without rule R4 the other port loses every line beyond its four slots
and its FIFO for the rest of the frame. After a reset or at power-on a port
joins the other port's frame one or two lines late, and its first packets
are discarded because those lines are already marked lost, so no line
reaches a decoder twice. If the port that opened a frame enters ULPS or is
reset right after its VSS, the other port still joins that frame.

6 Rules
=======

6.1 Router
----------

The following rules hold for ``chunk_router``.

====  ===================================================================================
Rule  Statement
====  ===================================================================================
R1    Each port's lane keeps its expected line, its frame number, whether the port is a
      member of that frame, its mode (waiting for a VSS, active or ULPS), and whether
      chunk 0 of the current line has been sent.
R2    At a VSS record the join is tested first. The port joins the newest frame if the
      other port's VSS opened it, the other port's lane is a member of it with an
      expected line of 2 or less, and this port has no VSS in it yet. The other lane
      need not be active. A lane that is already in that frame keeps its expected line.
      A port that does not join first has its missing lines of its current frame marked
      lost, then those of the newest frame if it is a member and not yet in it, and then
      opens a new frame.
R3    A lane that is a member of its frame but has no traffic (waiting for a VSS after a
      reset or at power-on, or in ULPS) has line L marked lost as soon as the other lane
      has stored line L of the same frame or has moved on to the next frame. The markers
      are never held back (CE3). A record below the expected line is discarded and
      counted, and a record above it does not occur.
R4    An active lane with an empty FIFO and no pending loss has line L marked lost once
      the other lane has stored line L+2 of the same frame, which the two-line skew
      cannot explain. A record for line L that arrives later is discarded. The rule
      only keeps the other port's lines (section 5), and the model also passes
      without it.
R5    The members of a frame are fixed when the router opens it. They are the opening
      port and the other port, except that port B is left out when the router sees it in
      ULPS and the power policy allows partial update. Nothing is written for a port that
      is not a member, its records are discarded until its next VSS, and the router
      passes each frame with its members to ``line_release`` in order (CE2).
R6    A lane without traffic whose frame is complete moves on to the newest frame.
R7    A port reset after chunk 0 of a line marks the line lost in the second bank only.
R8    A port counts as in ULPS only once its FIFO is empty and no commit is on its way,
      so that every record written before ULPS is routed first. A loss record read in
      ULPS mode is stale and discarded, and a VSS ends ULPS mode.
R9    A lost marker takes a credit in both of the port's banks in the same cycle.
====  ===================================================================================

6.2 Line table and release unit
-------------------------------

The following rules hold for ``line_table`` in the bank and for
``line_release``.

====  ===================================================================================
Rule  Statement
====  ===================================================================================
L1    Slots are freed strictly in slot order. A lost line is freed in its turn, without
      reading, and never at its release (CE1).
L2    ``release_line`` marks the oldest held slot released. A ``release_line`` with no
      held slot is an error.
D1    The member banks of a frame come from the router's frame record, not from the ULPS
      state at the frame boundary. A bank that is not a member gets no ``release_line``
      and no ``line_ready`` in that frame.
D2    Frame F+1 is released only after line H-1 of frame F. Power-mode changes happen at
      the release of line 0, and a port's banks are stopped only once all their slots are
      free.
====  ===================================================================================

6.3 Release pipeline
--------------------

The following rules hold for the release path of DSIRX Specification,
section 3.3.

====  ===================================================================================
Rule  Statement
====  ===================================================================================
P1    The compare in cycle 5 takes each bank's done count together with its input
      register, and the release register is loaded in cycle 6. One release a cycle is
      enough, because a bank completes at most one line a cycle, so the cycles in which
      lines become releasable strictly increase.
P2    The router takes a credit at the chunk header or loss record in the router stage.
      The credit comes back only through ``slot_free`` after the decoder has read the
      line, or after a lost line is freed in its turn (CE4). One or two return
      registers both work.
P3    ``line_ready`` is given in cycle 8 even while the decoder is still reading an
      earlier line.
====  ===================================================================================
