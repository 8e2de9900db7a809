R15: release 1.0, both revisions
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 6d8c446 in an empty build
folder, from 01:19 to 03:23 (124 minutes). It built the base (layout run R15), its views, the ECO on the
base's final database and the ECO's views, then ran the whole sign-off of the base (S8), the project's checks on
the base, the whole sign-off of the ECO (S9) and the project's checks on the ECO. Two earlier starts of the same
target were stopped and are not counted: the first rebuilt the base's flow inside the ECO's folder when it came
to the ECO's views (fixed in commit 076c0e1), and the second found its sign-off folder holding files of a
sign-off process left over from the first.

Base: S8 and the project's checks
---------------------------------

The base's layout is that of R12, cell for cell (same netlist, 94,587 placed cells, same figures in every flow
report), and S8 repeats S7::

   SIGNOFF OPEN rds (not signed off): 26 passed; open: crossings, ir; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Setup +17.2 ps at SS, hold +22.3 ps at SS, +13.9 ps at TT and +1.95 ps at FF, coverage 99.3% of lines and
branches, mutants 28 of 30 and control 20 of 20, 0 router violations, DRC and LVS clean, and the drop 2.33% on
VDD and 2.10% on VSS. The project's checks all passed: floorplan (61.21%), SLVT share 10.3%, clock tree (274.0 ps
insertion and 54.7 ps skew at SS), scan shift through all 16 chains, four-state check on RTL and netlist, flow
check, and loop slack (debit 191.2 ps, credit 117.3 ps, reads 59.4 and 53.1 ps).

ECO: S9, the failed check and the fix
-------------------------------------

The ECO stage added 102 cells (98 of the patch, 4 of hold repair) and ended with setup +3.68 ps and hold +5.49 ps,
worst over SS and FF. S9 ended OPEN with 26 checks passing (equiv, crossings and drop open, all pending), but
the project's clock-tree check then failed on the ECO's layout::

   core_clk skew               133.8 ps, limit  60.0 ps at SS: MISS
                 140.3  u_conn_state.underflow_conn[4]$_SDFFE_PP0P_/CLK
                 157.0  u_conn_state.underflow_conn[5]$_SDFFE_PP0P_/CLK

Two connection flops had moved to the nearest leaves of the tree, and those leaves also drive clock gates, which
the tree serves about 90 ps earlier than the flops. The ECO stage now takes only leaves that drive flops alone
(commit ad2a943), and the ECO's views became a file target so that they follow a new ECO layout (commit ad74b41).
The ECO's stages, views, whole sign-off (S10) and checks then ran again at commit ad74b41 in the same checkout,
on the same base database.

ECO: S10 and the project's checks
---------------------------------

With the new leaf choice the ECO stage again added 102 cells (98 of the patch, 4 of hold repair), and its own
timing ended at setup +1.13 ps and hold +5.30 ps, worst over SS and FF. The views of both revisions were written
(``make views``, ``make eco-views``, the ECO's at commit f02ec2b, whose only change is how make reaches that
rule). S10 (``signoff run signoff/rds_eco.toml -j 8 --record``, 53 minutes)::

   SIGNOFF OPEN rds_eco (not signed off): 26 passed; open: equiv, crossings, ir; not applicable: antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, S8
     - ECO, S9
     - ECO, S10
   * - setup at SS
     - +17.2 ps
     - +11.9 ps
     - +9.8 ps
   * - hold at SS, TT, FF
     - +22.3, +13.9, +1.95 ps
     - +22.3, +13.9, +3.2 ps
     - +22.3, +13.9, +2.25 ps
   * - cells added, moved, resized, removed
     - -
     - 102, 0, 93, 0
     - 102, 0, 96, 0
   * - clock skew and insertion at SS (project check)
     - 54.7, 274.0 ps
     - **133.8**, 274.1 ps
     - 54.7, 274.1 ps
   * - drop VDD, VSS
     - 2.33%, 2.10%
     - 2.33%, 2.10%
     - 2.33%, 2.10%
   * - coverage, mutants
     - 99.3%, 28 of 30
     - 99.3%, 28 of 30
     - 99.3%, 28 of 30

Frozen passed (9 of 9), and so did bench (with the run ``underflow``), gatesim, rtl, slack, clocks, electrical,
routing, DRC and LVS. The open items are the base's drop and AHB reset crossing, and the command's equivalence,
which leaves the 32 data digest syndrome registers undecided (see R14); the project's equivalence step proved
the ECO's final netlist equal to the patched RTL again. The project's checks on the ECO all passed
(``make eco-checks``): disturbance 102 added or moved of 200, floorplan (61.38% with the ECO's synthesized
cells), SLVT share 10.4%, clock tree (274.1 ps insertion, 54.7 ps skew at SS), scan shift through all 16 chains
of the ECO's netlist, the four-state check on the patched RTL and the ECO's synthesized netlist, loop slack
(debit 90.3 ps with the clamp, credit 117.3 ps, reads 60.8 and 47.9 ps), and equivalence of the ECO's final
netlist with the patched RTL (25 s).

What was not done: ``make signoff`` was not run again from a clean checkout at the commits that fixed the ECO,
so the ECO's figures come from its stages run again in the release checkout, on the base database that the
clean run built. CI passed at commit f02ec2b in 2523 s (two threads a lane, beside S10).
