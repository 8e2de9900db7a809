R37: layouts with the core-in-reset flag behind the synchronizer wrapper
=======================================================================

The core-in-reset flag of the AHB slave now comes through an ``rds_sync`` instance (review row CR-34). The RTL
change is two flops renamed, but every level is laid out again from it, and the new placement moved the base's
critical paths, the ECO's debit loop and the metal revision's crossing paths. All runs used eight threads in
one working build.

Base
----

The first base from the new RTL (commit a3cf6a6) ended at -7.77 ps of setup at SS in the flow (TNS -64.0 ps),
against +13.97 ps for run R35. The misses were the intake's ``reserve_tag`` and ``taken_index`` registers and
the parent table's write data. The first two are captured behind the intake's clock gates, whose branch arrives
24 to 28 ps before the launching flops' leaves, so they need a repair that reaches them. The clock-tree stage's
repair log showed why none did: with about 9,400 um2 of room left, the repair stopped because further steps gained
less than they cost, and a miss of over 4% of the period is not closed at a higher price.

The worst ends of every repair are the window loops' rows and the clamp's bits, under the flow's own targets
(570 ps and less), which stay negative until the routed layout's threshold policy. Repair stops on its worst
end and leaves the other ends as they are. Two changes followed:

- Every repair is set to close the ends within reach as well (``flow/sizing.tcl``). Alone, this took the base
  to -0.44 ps and TNS -0.60 ps.
- The post-route setup repair aims at 10 ps instead of 0, since routing the resized cells' nets took a few
  picoseconds back (-0.44 ps after a repair that ended at 0). Trials on the routed database of the first base
  gave -5.15 ps with buffers allowed, and -5.48 ps with a higher area price. On the second base, sizes alone at
  10 ps gave +3.54 ps, and buffers added nothing.

The derivative's figures at every stage equal those of its layout before the two changes: its repairs did not
stop on a missed worst end, and its routed slack lay above 10 ps.

Underflow ECO and metal revision
--------------------------------

With the repair's loop target raised from 80 to 95 ps, the ECO on the new base kept 40.4 ps on the debit loop
with the clamp, and ended at -8.82 ps. The loop path ran from ``debit_current[1]`` through the subtractor's last
gate at x = 134 um, then 57 um west to the condition's OAI21 beside the underflow register, then through the
condition buffer 55 um back east to the clamp's OR gates. Neither a higher area price for the ECO's repair nor
cell moves in that repair changed anything: the repair resized 39 cells and stopped.

The ECO stage now moves the condition's gate to the centre of the gates that drive it, with the condition buffer
beside it. Moved alone, the OAI21x1 then drove the wire back to the underflow register (20.8 fF, 215 ps slew) and
the loop kept 39.8 ps. With a buffer of its own for that far load, the loop kept 93.8 ps and the ECO ended at
+3.62 ps.

The metal revision on that ECO ended at -3.11 ps, on the crossing path from ``req_addr[2]`` to
``ack_rdata[6]``: the metal plan's new load on a decode net cost 47.6 ps, because the ECO's repair had sized its
driver down to INVxp33. The ECO kept those paths 40 ps inside their bound. With 60 ps (review row CR-35), the
metal revision ended at the ECO's slacks.

Result
------

Commit 7715b57 holds the layouts below, whose final DEFs are in ``runs/release-1.4-def.sha256``. Every router
report listed no violation. Figures are from the flow's reports and the project's loop script.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cells
     - Other
   * - base
     - +3.62 ps
     - +5.29 ps
     - 94,883
     - loops 177.7 and 104.9 ps
   * - underflow ECO
     - +3.62 ps
     - +5.29 ps
     - 94,981
     - 98 cells added, 103 instances added or moved; debit loop 88.6 ps with the clamp, credit 104.5 ps
   * - metal revision
     - +3.62 ps
     - +5.29 ps
     - 94,981
     - 12 spare gates, none added, removed, moved or resized; loops as the ECO
   * - derivative
     - +12.97 ps
     - +5.63 ps
     - 102,328
     -

A partial sign-off of the base (S39, slack and electrical) read +9.6 ps of setup and +4.2 ps of hold. The ECO
revisions were not signed off before the release run.
