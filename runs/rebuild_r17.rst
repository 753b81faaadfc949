..
   ===========================================================================
   rebuild_r17.rst  --  rebuild r17 with diodes at the FIFO SRAM inputs
   ===========================================================================

Rebuild r17
===========

1. Purpose
----------

Run r17 is ``make -j2 signoff`` on a clean clone of commit ``8b8c682``, on a
new build machine with no earlier build. It follows one flow change made
for the strict antenna check's miss on r15p: a diode on the top's side of
each FIFO SRAM input whose net spans more than 80 um. The bank's flow has
no change, so the bank part of the run is a second clean rebuild of r15's
bank. The hand-off views and a release run of the bank were made from a
clean clone of commit ``92b8683`` reading r17's build folder, since the
commits between the two change no flow stage.

The top's ECO rounds were still running when this record was written, so
r17 has no sign-off of the top yet. Section 4 gives how far it went.

2. Diodes at the FIFO SRAM inputs
---------------------------------

An input of the kit's two-port SRAM has a gate area of 0.2 um2, so about
200 um of one layer joined to it below the driver's diffusion exceeds the
strict deck's ratio. On r15p one net into FIFO B's ``u_sram_hi`` reached
238.8 on Metal3, with its driver joined only on Metal4. The top's
``route.tcl`` now places a ``sg13g2_antennanp`` below the macro's south
pin edge for every SRAM input on a net with a half perimeter over 80 um,
before global routing, as it does at the bank inputs. The following table
gives the diodes that r17 placed.

===================================  =====
Diodes before global routing         r17
===================================  =====
at bank outputs (FLW-0961)           260
at bank inputs (FLW-0962)            384
at FIFO SRAM inputs (FLW-0963)       349
===================================  =====

A trial on the clock tree database of the same placement legalized the 349
diodes with a largest move of 25.7 um. Global routing ended with no
overflow (Metal2 35.7% and Metal3 37.9% used, 4,518,950 um estimated), and
detailed routing with 0 violations and 3,555,639 um of wire.

3. Slice bank
-------------

The bank's sign-off in r17 passed every check (SIGNOFF PASS, 28 checks).
Its ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded
figure equals r15's. The bank's hand-off views (``make handoff-bank``) are
byte for byte the committed ones from r15, which were built on another
machine. ``signoff run --release`` on the bank then passed 30 checks, with
``rebuilt`` (13 of 13 views equal) and ``record`` among them. The strict
antenna check passed the bank as on r15 (one net at 200.1, allowed).

The figures of the bank are given in the following table.

==================================  ================  ================
Figure                              r15               r17
==================================  ================  ================
Verdict, full run                   PASS, 28 checks   PASS, 28 checks
Verdict, release run                not run           PASS, 30 checks
Setup, slow corner                  +0.002 ns         +0.002 ns
Hold, fast corner                   +0.048 ns         +0.048 ns
Power (sign-off)                    13.12 mW          13.12 mW
Cells synthesized                   14,143            14,143
Wire length                         1,367,510 um      1,367,510 um
Mutants, all and control            26/30, 18/20      26/30, 18/20
Strict antenna, worst net           200.1             200.1
==================================  ================  ================

The bank's hand-off files of r17 are listed in the following table with
their SHA-256 sums, from the manifest of ``make handoff-bank``.

=================================  ==========  ================================================================
File                               Bytes       SHA-256
=================================  ==========  ================================================================
``gds/slice_bank.gds``             25,496,118  f6177413988bd39b11e97e4d66813b8798753324b89c8420150645b8a67a88b8
``lef/slice_bank.lef``             28,676      e930d455cc6b32dfe1e587aedb97c2d15976b2fd8002509c89a99effd968b0d8
``lib/slice_bank_slow.lib``        131,790     98d346292f4525b943c59f993df682358be7c8c4fd2b8c9c7e616701bdeb59e4
``lib/slice_bank_typ.lib``         131,787     b8c47dd98fdd9aba6f11db0575cee3e5e4e72444fd5e952345ac300b77789d0a
``lib/slice_bank_fast.lib``        131,793     92b697fe3f5ba0d8e34b39df8251ad02e32eaa9b9ba9ce048c76b12edefa4cd8
``netlist/slice_bank.v``           2,790,730   050c14b36e7dd3a4fbe6af6735a17d1b1827f2f676ac9c8fa153acbf8c498d08
``spef/slice_bank_slow.spef``      23,344,343  4a21447c00e522caf4ce044c4b16e8cb6785615eb66f0104d792c67533fd87bb
``spef/slice_bank_typ.spef``       23,344,340  ee7b880bffe6e4de169bab4983d5c94da52da7fe339d8f35b163bf85c6574368
``spef/slice_bank_fast.spef``      23,344,343  cc7531326a3ff8f45eacee553367e9f7292cf6d0e356e75478c1f1d75d02c974
=================================  ==========  ================================================================

4. Top
------

The top's synthesis gave 37,749 cells, and its routed database before the
ECO had 0 violations. The first ECO round (``5_4_eco``) delayed the clocks
of 16 core_clk port registers toward their mean of 3.789 ns, left no
endpoint short of hold on its estimate (worst setup +0.27 ns and hold
+0.08 ns on the estimate), routed 4,765 nets again, and put 66 diodes on
48 nets in its antenna pass. The antenna pass routed the 48 nets whole and
left 26 violations on 25 nets, which four rounds of routing those nets
again whole left unchanged (about 8 minutes a round), and the router's
whole schedule that follows ended with the same 26. Each violation is a
Metal2 spacing of one net, about 1.06 um inside the west edge of a
``sg13g2_buf_8`` clock buffer that it drives (``clkbuf_2_0_0__28174_``,
``clkbuf_0__28170_``, ``clkbuf_0_u_fifo_a.sram_write_clk`` among them), as
read from a copy of the router's report. Of the 25 nets, 24 are clock nets
that carry a non-default rule of the clock tree (``CTS_NDR_126`` and
others), and one is a signal net. The first ECO routing pass had ended
with 0 violations on the same nets, and the violations appear at the first
routing call of the antenna session. A trial copy of that session that
kept the wires of every net with a non-default rule when its diode went in
gave the same 26 after its first round, so the violations do not come from
routing these clock nets again whole. The cause was not found. After the
whole schedule the antenna check still found violations, and the pass
began its second repair, whose first routing call left 71 violations.

The rounds ``5_5`` to ``5_8``, the top's sign-off and the own scripts on
the top had not run when this record was written, and the strict antenna
figure of the top with the new diodes is not known. r15's records do not
say whether its antenna pass met the same violations, and its top passed
DRC at sign-off.

5. Open
-------

- The 26 Metal2 spacing violations at clock buffer pins in the top's
  antenna pass (section 4), whose cause was not found. They would fail the
  top's DRC at sign-off if no later round removes them.
- The top of r17: its ECO rounds, sign-off, own scripts, strict antenna
  check, power and BIST records and hand-off views. The top's figures
  elsewhere still name r15p.
- Release 1.0, which needs the top's sign-off from the same rebuild. The
  bank's release run passed.
- The open items of Closure Rebuild r15, section 9, stand unchanged.
