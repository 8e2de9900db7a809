R04: band floorplan, first routed layout
========================================

After R03 we counted the nets between unit groups in the netlist. The heaviest pairs are connection state to
issue (5,342 nets), staging macros to drain (2,049), staging logic to drain (1,842), issue to registers
(1,029) and aligner to staging (621). With the macros in full-height columns all of this west-to-east traffic
had to cross over the macros on M6 alone. We compared two floorplans at 80 connections, at placement and
global route, on the RTL of commit 9bd176d with ``NUM_CONN`` set to 80:

- (a) the plan's columns repaired: the sub-command macros split 2 + 3 with a channel, each staging column split
  into halves with a 21 um channel, 10 um channels, logic columns near 68%, and soft blockages in the staging
  channels;
- (b) bands: the macros in two rows of face-to-face pairs along the north and south edges, the address RAM and
  the five sub-command macros at the north-west, the counter RAMs at the south-east beside the drain, and the
  middle 87.3 um of the core left to the logic and the datapath.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03 columns (96 connections)
     - (a) columns repaired
     - (b) bands
   * - global route overflow, tracks
     - 21,729 (16,553 on M6)
     - 5,218 (4,524 on M6)
     - 0
   * - placed WNS / TNS at SS, ps
     - -
     - +9.1 / 0
     - -26.0 / -977
   * - after the tree, WNS / TNS / hold at SS, ps
     - -8 / - / -
     - -4.2 / -22.7 / +22.1
     - -54.9 / -15,313 / +22.9

We chose (b) on overflow, the figure that (a) could not fix without wider channels than the core has. In
(b) the remaining congestion sat in a horizontal band at y = 77 um through the connection-state array.
Global-route reserves of 0.20 on M2 and M3 and 0.10 on M4 to M7, and one free site beside each
connection-state and issue cell, cleared it. A placement region that held the array under the north row
made it worse (2,096 tracks over) and was dropped.

The detailed router first reported 3,420 violations, all at macro pins: the macros' M4 supply bars start
24 nm behind the pins, so vias onto pins that faced west on an M5 track shorted against them. Setting those
macros so that their pins lie between M5 tracks left 139, an M5 obstruction strip behind each pin edge left
27, and one site between the backs of neighbouring pairs, whose M1 to M3 obstructions touched, left none.

Final figures of the chosen layout, flow of commit 0d0d14d, eight threads, 6 min 35 s from floorplan to views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (without taps, fill and macros)
     - 94,673
   * - utilization at the outline, placed
     - 61.5%, 70%
   * - die
     - 239.76 x 159.84 um
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - setup WNS / TNS at SS
     - -10.05 / -86.4 ps
   * - hold WNS at SS, FF
     - +20.8, +2.41 ps
   * - insertion delay, skew at SS
     - 272.9 ps, 42.0 ps
   * - insertion delay, skew at FF
     - 174.8 ps, 28.9 ps
   * - SLVT share
     - 3.7%
   * - credit loop (``credit_current``), debit loop (``debit_current``) at SS
     - -10.1 ps, +9.7 ps

Setup misses at ``credit_current[7]``, ``u_drain.out_addr[35]`` and ``u_lookup.slot_clr_valid``, and both
window loops are far from the 70 ps that the ECO's clamp needs. Those paths go to the RTL. IR drop and the
sign-off command were not run on this layout.
