R14: the underflow ECO on the base of run R12
============================================

R14 is the first whole ECO: the patch of commit 9ee2e50 on the final database of the release run R12, through
the ECO's layout stage, the final stage and the GDS (``build/flow_eco`` of that checkout), and a whole sign-off of
level ``rds_eco`` on it (``signoff run signoff/rds_eco.toml -j 6``, 60 minutes). The ECO's RTL and bench are the
base's with the patches of ``eco/`` applied, including the new bench run ``underflow``.

ECO stage
---------

::

   eco: 98 cells added, 161 nets touched
   eco: final, worst over SS and FF
   worst slack max 1.19
   worst slack min 6.26
   eco: 103 cells added in all

The disturbance count against the base's final DEF gave 103 added, 0 moved, 79 resized (threshold-voltage swaps
in place) and 0 removed, and the project's checks passed on the ECO's layout: floorplan, SLVT share 10.4%, clock
tree (274.1 ps insertion and 54.6 ps skew at SS), scan shift through all 16 chains of the ECO's netlist, the
four-state check on the patched RTL and the ECO's synthesized netlist, and loop slack (debit 88.7 ps, credit
117.5 ps). The project's equivalence step proved the ECO's final netlist equal to the patched RTL in 32 s.

Sign-off of the ECO
-------------------

Checks that passed include frozen (9 of 9, after the connection register's seven flops were added to the
exceptions), bench, gatesim, coverage, structure, rtl, slack (39 of 39), routing, power, LVS and sdc. Three
items failed:

- Clock slew at TT, in both modes::

     fail slew/func/TT: 65.901 ps (at most 60), u_conn_state.underflow_conn[3]$_SDFFE_PP0P_/CLK; 6 of 16530 pins over

  The seven flops of the connection register had joined the leaf of ``underflow_valid``, as the patch's chain
  position asked, but were placed by their data about 50 um from that leaf's buffer. The ECO stage now moves
  each new flop to the nearest leaf of its clock tree after placement, at most two to a leaf. On the same base
  the flops then lie 4 to 23 um from their leaf buffers, and the stage ends with setup +3.68 ps and hold +5.49 ps
  worst over SS and FF, with 102 cells added. Sign-off's frozen check still passes on that layout, and the timing
tables of a partial run of the command (``--only clocks,frozen``, stopped once they were written) read 10 to 31 ps
of slew at TT on the new flops' clock pins, and 32.4 ps at most on any clock pin.

- The equivalence check of the command left 32 registers undecided::

     error registers: 32 of 16530 registers' next states are undecided: u_pdu_ingress.s1_syndrome[0], ...

  These are the first stage of the data digest, wide XOR trees. The ECO patches the base netlist, while the
  reference is the patched RTL synthesized anew, and that synthesis built those trees differently. The command's
  proof gives up on them, although no logic of the digest changed. The project's equivalence step proves the
  whole final netlist equal to the patched RTL, so the item is listed as a limit of the tool, with that step
  standing in.

- The drop and the AHB reset crossing, as in the base and with the same figures.
