R23 and R24: the metal revision's stage on the underflow ECO
==========================================================

The metal revision clears ``FATAL`` bit 0 with ``UNDERFLOW_INFO`` bit 31 and makes ``ERR_INFO`` bit 31
clearable, by wiring alone, on the underflow ECO's final database. The base and the underflow ECO were built
again from committed files (make on eight threads). The base's final DEF is byte for byte that of release run
R22, and the underflow ECO's stage ran on it unchanged. Every slack below is the metal stage's own, the worst
over SS and FF on its extracted wires, where the underflow ECO itself reads +2.39 ps setup and +5.30 ps hold.

R23: five trials of the stage
-----------------------------

Each trial ran ``make metal-layout`` on the same underflow ECO database, from the working copy ahead of commit
2ebca15. Every trial left 0 router violations and no cell added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Trial
     - Plan and choice of spares
     - Setup WNS
     - Failing path and cause
   * - a
     - ``FATAL`` takes the underflow ECO's own clear of ``UNDERFLOW_INFO``; the new OR2 from the cluster beside
       the connection state; the ``ERR_INFO`` decode beside the register block
     - -49.75
     - ``u_regs.u_ahb.req_addr[3]`` and the write strobe into ``underflow_info_conn[0]`` (the AHB request's
       640 ps crossing and a core path, +29.35 and +15.71 ps before). The clear's AND3x1 went from 10.4 to
       16.3 fF (slew 136 to 208 ps) and the strobe's AND3x1 from 6.4 to 10.4 fF
   * - b
     - both clears decoded anew, nothing on the underflow ECO's clear; each spare taken by distance to its
       readers alone
     - -59.16
     - ``u_regs.u_req_sync.stage2`` to ``fatal_underflow``: the decode of ``FATAL``'s clear went to the other
       cluster, 145 um away, so the shared NAND2x1 of strobe and write data drove 33.9 fF (190.8 ps)
   * - c
     - as b, and a spare's cost also counts the drivers that feed a chain of new gates
     - -9.01
     - ``req_addr[3]`` to ``ack_rdata[21]``: the complement of address bit 3 (``net4995``, 2.4 ps before) took a
       new load, on the crossing's worst path into the read data
   * - d
     - as c, and two gates in two forms, the one whose worst input has the most slack taken
     - -34.65
     - the address decode took its NOR2 form (bit 3 in its true form, 1,732 ps), but the register block's three
       NOR2 were already taken, so the gate came from the connection state's cluster, 130 um away
   * - e
     - as d, with slack counted up to 40 ps and, between forms that reach it, the one that the register block's
       cluster can still supply
     - +2.13
     - none. Hold +5.30 ps, as before

Trial e became commit 2ebca15. It takes 11 of the 20 spare gates beside the register block and connects two
pins again, the inputs of the AOI21 next-state gates of ``fatal_underflow`` and ``err_valid`` that read the
register itself. The stage's record (``metal_spares.txt`` in the flow's reports) lists each spare with its cost
and the next one, each input's net against the other nets of its value with their slack, and the box of every
touched net's wiring:

.. code-block:: text

   fatal_hold_n   OR2x2_ASAP7_75t_L    spare_regs_16      425.5 um to 9 pins; next spare_conn_b_16 at 689.1 um
   upper          NOR2x1_ASAP7_75t_L   A net7364 (37.6 ps); B u_regs.u_ahb._037_ (1732.1 ps) taken
   metal_clear_fatal_hold_n            94.50    46.90   186.07    49.23

R24: the metal layout, its sign-off and checks
----------------------------------------------

R24 is trial e built again at commit bac5fdc: the same 6_final DEF (the stage is deterministic at eight
threads). The sign-off command ran on it in part, as S18 (``--only frozen,equiv,structure,crossings,timing,
layout``, 26 minutes), before the testbench patch existed:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        39 of 39 items passed
   ERROR equiv        0 of 1 items passed
   figures: setup_slack_ns=0.012856 hold_slack_ns=0.001788 power_mw=334.96

Frozen found 0 changes in ports, pins, pin order, outline, clock tree, base layers and M8, V8 and M9 against the
underflow ECO. The drop was 1.03% on VDD and 1.15% on VSS. Equivalence could not start, because the
synthesis-level netlist gave a new cell and its output net one name, which a Verilog reader refuses; the
netlist now names its cells apart (commit 78db70d). The data and control checks, DRC and LVS were not in S18.

The project's checks (``make metal-checks``) passed on R24 but for its equivalence step, which gave up after
760 s (``INCONCLUSIVE: budget-exhausted, no-proof``). The RTL had written each register's next state as the set
term OR the register AND NOT its clear, so synthesis made plain flops (``$_SDFF_PP0_``) of what the layout holds
as enable flops (``$_SDFFE_PP0P_``), and no register of the two netlists was paired by name. Written as an
enable that loads the set term (commit dc2300e), the registers keep the layout's kind and names, and the step
proved the routed netlist in 17 s. The other checks on R24:

.. code-block:: text

   scan         ok   16524 of 16524 scan flops in exactly one chain
   SCAN SHIFT PASS: 16 chains, 1364 steps
   SLVT share: PASS, 12.2%
   core_clk insertion delay    260.2 ps, limit 380.0 ps at SS: ok
   core_clk skew                34.6 ps, limit  60.0 ps at SS: ok
   xcheck: PASS
   loop slack debit            71.4 ps  ok (limit 70 ps)
   loop slack credit          107.4 ps  ok (limit 70 ps)

CI at commit dc2300e, alone on the machine in a fresh clone with an empty HOME and four threads a lane, passed
all 18 steps in 924 s, the metal lane's function checks (532 s) and layout stage (118 s) among them.
