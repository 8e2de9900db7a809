R16: SRAM clock gates against the static drop, and the AHB ready's third design
==============================================================================

Cause
-----

The drop check of S8 read 385 mW for the block, of which the 40 macros drew 340 mW. The kit's Liberty of
``fakeregfile_128x64`` charges 1.345 pJ at each edge of each of its two clock pins, whether or not the port is
enabled, so a macro on the free-running ``core_clk`` drew 8.4 mW although the bench workload reads a staging
macro in 10% of the cycles and writes it in 20% (the ``ren_in`` and ``wen_in`` duty cycles of the sign-off
command's activity file). No grid change had moved the figure much (run R13). The fix is at the cause: the
macros' clocks now run only in the cycles with an access (commit c5c74ba, then bd4fb6d).

The first trial, with a gate for each port, gave 93.4 mW for the block and a drop of 0.91% on VDD and 0.80% on
VSS (``signoff run --only ir`` on its final layout)::

   Total power      : 9.34e-02 W
   Percentage drop  : 0.91 %

Clock tree
----------

The gates then had to be hung on the register tree so that the SRAM pins stay within the 60 ps skew of the
flops. The trials ran in ``build/flow`` on eight threads, each from the stage that changed, and each was judged
at the tree stage from the late arrivals at SS (flop clock pins and SRAM clock pins, placement parasitics).
Commit 70f3a7a (the AHB ready, below) came in from trial 3 on.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clocking
     - Spread at the tree stage, flops / all (ps)
     - Outcome
   * - 1
     - two ICGx4 gates a register file, on the nearest leaf's input net
     - final 55.5 / 86.1
     - SRAM pins 42 ps later than the flops on average, since a gate is 25 ps slower than a leaf buffer;
       setup -13.8 ps on the final layout
   * - 2
     - the same gates one level higher
     - 80.3 / 81.7
     - the wires to the gates slowed the upper nets' own leaves; stopped
   * - 3
     - two ICGx8DC gates at the SRAM pins, on the leaf's input net
     - final 92.0 / 98.3
     - 5.9 fF of clock pin each, up to 14 gates on one feed net; setup -62.9 ps
   * - 4
     - a BUFx6f at the pins in front of the two gates
     - 33.4 / 60.9
     - SRAM pins 36 ps late; stopped
   * - 5, 6, 7
     - buffer and gates by the leaf, by the level above without a driver for the wire, or a BUFx12f at the pins
     - 25.7 / 78.1, 29.0 / 71.2, 41.4 / 65.7
     - the wire to the pins (up to 85 ps) or the feed load moved the SRAM pins or the flops; stopped
   * - 8
     - one ICGx8DC a register file, enabled by a read or a write, at the pins on the leaf's input net
     - 47.5 / 65.5
     - SRAM pins 35 ps late; stopped
   * - 9
     - the same gate fed from one level above the leaf, through a BUFx12f beside that level's buffer
     - 32.7 / 41.4
     - final 34.1 / 37.4; setup -61.2 ps on one net, see below

The gate of trial 9 together with its wire to the pins takes about as long as a leaf buffer and the level above
it, so the SRAM pins land among the flops (214 to 249 ps against 208 to 240 ps at the tree stage). One gate for
both ports of a register file runs the macro's clock in the cycles with a read or a write, about 30% of them
for a staging macro, which is more power than two gates but keeps one clock sink a macro.

Setup after routing
-------------------

Trial 9 met setup at global route (-4.5 ps, repaired later) but ended at -61.2 ps on the two pins of one
expect RAM write data bit, which the post-route repair had buffered against slew with two buffers in filler
gaps 100 um off the path::

   rebuffer27428/Y (BUFx3_ASAP7_75t_L)    50.4 fF  226 ps slew   67.9 ps
   load_slew32426/Y (BUFx3_ASAP7_75t_L)   16.8 fF   83 ps slew  166.9 ps
   load_slew32422/Y (BUFx2_ASAP7_75t_L)   28.7 fF  190 ps slew  108.3 ps

Before that repair the path met with +6 ps. A setup repair ahead of the stage's routing (trial 10) saw
estimated wires and left -55.5 ps. The post-route repair now ends with a second round (commit 7d1f0ef): the
routed wires are extracted, setup is repaired by sizes alone, and the nets of the four resized cells are routed
again. Trial 11 is run R16.

.. list-table::
   :header-rows: 1

   * - Figure, flow reports at SS unless stated
     - R15 (base)
     - R16
   * - setup WNS
     - +9.87 ps
     - +6.28 ps
   * - hold WNS at FF
     - +1.31 ps
     - +5.59 ps
   * - core_clk skew over flops and SRAM pins, tree stage
     - 47.9 ps after the leaf balance
     - 41.4 ps, no leaf resized
   * - core_clk skew, final
     - 54.7 ps
     - 37.4 ps
   * - latest sink, final
     - 274.0 ps
     - 271.3 ps
   * - cells, SLVT share
     - 94,587, 10.3%
     - 94,515, 11.5%
   * - router violations
     - 0
     - 0

AHB ready
---------

Commit 70f3a7a is the third design for review case CR-1. The pin ``ahb_hresetn`` forces ``ahb_hreadyout`` high
directly, no flop samples it outside the synchronizer, and a phase held in reset is dropped at its third reset
edge with ``ahb_hready`` low. On the floorplan of this RTL the sign-off crossing check passed
``reset/ahb_hresetn`` with its two crossings, both into the synchronizer, and the bench passed all ten runs,
``ahb_reset_ready`` among them. The bench holds ``ahb_hready`` low in reset for exactly three edges in one case,
so the design's bound has no margin there, and a mutant that drops the phase one edge earlier would pass every
bench run (the first stage never goes metastable in simulation). Neither was run as a mutant here.

Not run on R16 itself
---------------------

The whole sign-off, the project's checks and the ECO on this layout came with runs R17 and R18, which rebuilt it
cell for cell.
