R09 and R10: a base ready for the clamp, and the tree balanced against the SRAM clock pins
==========================================================================================

The clamp of the underflow ECO missed setup by 151 ps on the routed base of R06 (:doc:`r06-grid-loops-eco`),
and the clock-tree check met its 60 ps only after post-route repair resized early leaves. Runs R09 and R10
rebuilt the base from synthesis on eight threads, with the AHB ready change of review case CR-1 in the RTL.
R09 (``build/flow``) carried the first version of that change and the flow of commit 2ef7199. R10
(``build/flowB``) carried the committed version of the change and the flow of commit c221f0e, except that
its tree stage balanced the leaves in the flow's own session and without the take-back of a widening round,
which came in the same commit after its tree stage.

R09: the tree's latest sinks
----------------------------

R09 stopped at the global-route gate with three gcell edges a track over their adjusted capacity after the
final 400-round route. Its tree stage served for the diagnosis. The clock-tree check read it at SS with
placement parasitics::

   core_clk  flops      16403     238.2     256.8     285.6      47.5     203.6
   core_clk  staging       64     265.7     284.0     294.5      28.7     230.5
   core_clk  macros        15     269.2     278.4     284.5      15.3     232.6
   core_clk  all        16482     238.2     257.0     294.5      56.3     203.6

The staging macros were the latest sinks. Each SRAM hangs from a leaf's feed net through a BUFx12f of its
own, which drives two 25 fF clock pins. From the feed's driver to the macro pin took 53 ps on average, against
about 40 ps to the flops of the sibling leaves. A larger buffer gave the same (BUFx16f 52.8 ps, BUFx8 67.9
ps), and a buffer placed at the leaf instead of the macro made the wire to the macro the slow part (up to
46 ps more). Feeding late SRAMs from nets one level up made them earlier but slowed the trunks' other loads
by about 10 ps in the mean. So the flop leaves are balanced against the macros instead: at the tree stage,
before repair, a leaf whose earliest sink lies more than 45 ps below the latest sink is taken one size
down, for up to four rounds, and a round that widens the spread is taken back. Post-route repair does the
same to 57 ps on extracted parasitics. Both measure in a session of their own with the SS Liberty alone,
as the check does.

The check reads the tree stage from its database. Read from the DEF alone with placement parasitics, the
same layout gives wire delays about half as large again on the clock nets (for example 19.1 ps against
12.4 ps from ``clkbuf_2_0__f_core_clk`` to the next buffer), and R10's tree stage reads 60.4 ps that way
against 45.4 ps from its database. The figures that judge the target come from the final layout with its
extracted parasitics, where both read the same parasitics.

R10: the clamp target
---------------------

The clamp gates each of the 24 result bits with the underflow condition. The low bits come up to 290 ps
before the condition, so repair had built their fan-out to 80 rows and four count copies for their own
arrival. The flow now sets a maximum delay on the paths from the count and amount registers through each
bit's root to the count registers, 570 ps less the bit's lead on the condition, read at the underflow
register. The roots are found by function in the synthesized netlist (``eco_plan.py --points``) and kept
out of repair, which had rebuilt one of them under another name in R09. R10's place stage gave::

   clamp target: condition at 448.5 ps, bits tightened by their lead in ps: 0:293 1:292 2:226 3:225 4:202
   5:198 6:192 7:195 8:178 9:137 10:147 11:158 12:156 13:144 14:134 15:163 16:141 17:141 18:128 19:119
   20:108 21:112 22:110 23:124

``make eco-layout`` on R10's final database then missed by 12.6 ps, on 12 paths into ``credit_current``
that start at ``debit_valid``. The patch had hung 14 new inputs on that flop's output, whose slew went to
167 ps. The patch now drives them from an inverter of its own. With that, the clamp meets setup on R10::

   eco: 98 cells added, 161 nets touched
   eco: final, worst over SS and FF
   worst slack max 6.15
   worst slack min 6.14

The worst ECO path is the new read term into ``ack_rdata[31]``. The debit loop keeps 103.0 ps with the clamp
in place (loop-slack script on the ECO's routed database).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - setup WNS at SS, final
     - +11.99 ps
     - +17.38 ps
   * - hold WNS at SS and FF, final
     - +3.13 ps (FF)
     - +23.49 ps (SS), +6.12 ps (FF)
   * - clamp on the routed base (``make eco-layout``)
     - -151 ps (R06)
     - +6.15 ps, 98 cells
   * - window loops, debit and credit
     - 128.2, 117.2 ps
     - 195.0, 119.6 ps
   * - debit loop with the clamp in place
     - -
     - 103.0 ps
   * - core_clk skew, tree stage (database, placement parasitics)
     - 71.0 ps (R07, DEF)
     - 44.6 ps (flow report), 45.4 ps (check)
   * - core_clk skew and insertion delay, final, SS
     - 56.9, 286.5 ps
     - 54.1, 274.4 ps
   * - cells, SLVT share
     - 93,224, 8.0%
     - 94,050, 10.6%

The stale congestion report of an earlier route round failed R10's global-route gate once, before the fix
in commit c221f0e. Sign-off was not run on R09 or R10.
