R05: first routed layout from committed files, and the first whole sign-off (S1)
==============================================================================

The RTL of commit 77bd5c8 (``NUM_CONN`` 80, the cycle-exact timing restructuring) went through the committed
flow of commit aeebada on eight threads, from synthesis to GDS and views, in ``build/flow``. Global route left no
overflow, and the router reported no violation. The sign-off command then ran every check on that layout
(run S1, ``signoff run signoff/rds.toml -j 8``, 31 minutes) before ``signoff/pending`` existed, so its verdict
was FAIL rather than OPEN. The key lines are in ``runs/excerpts/s1-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's own report
     - Sign-off S1
   * - setup WNS at SS (func)
     - +9.03 ps
     - +12.7 ps
   * - hold WNS at SS, TT, FF (func)
     - +22.5, -, -1.31 ps
     - +21.1, +13.1, -0.8 ps
   * - core_clk insertion delay and skew at SS
     - 273.8 ps, 44.4 ps (flops and SRAM clock pins)
     - 219.7 ps mean arrival, 28.5 ps skew (registers)
   * - placed cells, utilization
     - 92,616, 70%
     - 92,616, 69.6%
   * - die, core
     - 241.38 x 160.92 um, 237.06 x 156.60 um
     - the same
   * - power at TT on the workload
     -
     - 585.8 mW, of which 537.9 mW macros
   * - static drop, VDD and VSS
     -
     - 4.80% and 4.38% (limit 2%)
   * - window loops at SS (``make loop-slack``)
     - debit 63.8 ps, credit 77.5 ps (limit 70 ps)
     -
   * - SLVT share
     - 7.2%
     -

S1 passed lock, placement, size, structure, grid, design, bench, macros, coverage (99.3% of lines, 99.3% of
branches), crossings, LVS, electrical, parasitics, corners, equivalence, RTL against the final netlist
(75 of 55,834 points rest on 20,000 random cycles), power, routing, SDC, gate-level simulation, DRC, mutants
(28 of 30, and 20 of 20 in control logic), clocks, constrained, exceptions and the throughput goal (1000 beats
per 1000 cycles). Frozen, antenna, rebuilt, levels and faults had nothing to judge.

Three checks failed:

- **slack**: hold at FF misses by 0.8 ps on two of 38,477 endpoints, both from the aligner's bus registers to
  staging macro data inputs (``u_staging.g_bank[7].g_lane[1]``), in both modes. Hold was repaired to 10 ps after
  the tree, and these paths lost 11 ps by sign-off's extraction. A run that repaired to 20 ps instead left three
  congested gcells in global route, which stops our flow, so the next fix is a post-route hold ECO on the routed
  database as a scripted stage.
- **ir**: the worst drop is at the buffers that clock the SRAMs, in the pin channels of the south macro row. The
  rows under a macro row are cut, and the channel cells reach the straps only through their short rail pieces.
  The run counts each macro's Liberty power (8.4 mW on average) plus the specification's 5 mW, 537.9 mW for the
  40 macros, against the 200 mW that 5 mW a macro would give. The next fix is denser M5 straps over the channels
  and a look at which macro power the specification means.
- **record**: ``runs/signoff.csv`` does not exist yet; it is written by a run with ``--record``.

The debit loop also falls 6.2 ps short of the 70 ps that the ECO's clamp needs. The reads that load the loop
registers an edge earlier have 40.7 and 46.9 ps. The flow's promotion to SLVT runs after each repair but not after
detailed routing, where the loop lost its margin.

Two mutants of the 30 survive, in S1 and again with the directed tests added afterwards. One holds row 61's
credit enable at 1 in a debit cycle: the row holds a wrong value for one cycle, the repeated credit then writes
the right one, and no read port reads the row in that cycle. The other holds ``lk_hit`` at 0 in a cycle in which
nothing reads it. By our reading neither changes a port; the command's proof did not finish within its
time, so both count as survivors, within the bar.

All open items stand in ``signoff/pending`` with these figures.
