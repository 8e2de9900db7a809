R17: release candidate at 34618dd, base signed off, ECO equivalence reference changed
=====================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 34618dd in an empty build
folder from 07:31. It built the base, its views, the ECO and the ECO's views, ran the whole sign-off of the base
(S11) and the project's checks on the base, and had begun the whole sign-off of the ECO when it was stopped at
08:48, because the ECO's equivalence reference had changed in the meantime (below). Release run R18 repeats all
of it at commit a420d2d.

Base layout
-----------

The base's flow gave the figures of run R16's trial 11 again (setup +6.28 ps at SS, hold +19.18 ps at SS and
+5.59 ps at FF in the flow's reports, 94,515 placed cells, 0 router violations). Chain 15 now holds 110 flops,
two more than in run R12, since the AHB ready's third design (commit 70f3a7a) adds the two flops of the held
phase's age.

S11: whole sign-off of the base
-------------------------------

::

   SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, the base's first ``SIGNOFF PASS``. From its report: setup +10.6 ps at SS (``reserve_valid``
to ``taken_index[13]`` in the command intake), hold +18.8 ps at SS, +10.5 ps at TT and +3.46 ps at FF (an
aligner row flop to a staging macro's write address), power 134.8 mW at TT on the bench workload (87.5 mW of it
in the macros), drop 1.64% (11.5 mV) on VDD at an SRAM clock buffer and 1.08% (7.56 mV) on VSS, core clock
port skew 18.1 ps against 32, coverage 99.3% of lines and branches, mutants 28 of 30 with control 20 of 20. The
two surviving mutants are the base's known ones (``rds_conn_state.sv`` line 267, ``rds_lookup.sv`` line 362).

Project checks on the base
--------------------------

All passed on the final layout: floorplan (61.27% starting utilization), SLVT share 11.5%, clock tree at SS
(insertion 271.3 ps, skew 41.6 ps) and at FF (186.4 ps, 41.0 ps), scan shift through all 16 chains (chains 0 to
14 of 1,093 or 1,094 flops on ``core_clk``, chain 15 of 110 on ``ahb_hclk``, 16,509 scan flops), four-state
check on the RTL and the netlist, flow check, and loop slack (debit 169.4 ps, credit 105.6 ps, reads 45.0 and
32.3 ps).

Feed model on a 40 um grid
--------------------------

``make ir-grid`` on this base's layout (run from the main checkout with ``FLOW_WORK`` set to this checkout's
flow folder, three threads, 24 minutes): with bumps on a 40 um grid and 16 um pads the drop check gave 2.28%
(16.0 mV) on VDD at ``sram_clock_buffer15402`` (134.35, 26.73 um) and 1.52% (10.7 mV) on VSS at a core clock
leaf buffer, so on that grid VDD misses 2%. The integration notes carry these figures for the chip's budget.

The ECO and its equivalence reference
-------------------------------------

The ECO stage added 98 cells and ended with setup +5.96 ps and hold +5.59 ps, worst over SS and FF. CI ran in a
fresh clone of 34618dd with an empty HOME on four threads and passed in 1350 s, the ECO's equivalence step
(``make eco-equiv-route``) included, so the reset gate fix of commit 4be2d49 holds.

In that CI clone the ECO was taken through its final stage and the sign-off command's equivalence was run alone
on it (``--only equiv``)::

   OPEN  equiv        5 of 6 items passed, 548 s
           error registers: 32 of 16572 registers' next states are undecided: u_pdu_ingress.s1_syndrome[0], ...

The registers item compares the final netlist with the configured synthesis netlist, which was a fresh synthesis
of the patched RTL whose data digest XOR trees differ from the base's. The ECO's final netlist descends from the
base's synthesis netlist through the base's flow and the ECO's patch, so commit a420d2d plans the same patch on
the base's synthesis netlist and gives that netlist to sign-off. With it, on the same CI clone's ECO layout
(``--only equiv,rtl,size,gatesim``)::

   PASS  size         2 of 2 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  gatesim      22 of 22 items passed, 1208 s

The rtl check, here and on the base, rests 75 compare points (the 32 syndrome registers among them) on 20,000
random cycles instead of a proof, and says so in a note.

Not run
-------

The whole sign-off of the ECO and the project's checks on the ECO were not run in this checkout; R18 runs them.
