R26: the 96-connection derivative's first synthesis and first full layout
========================================================================

The derivative's RTL (``make rds96-rtl``: ``rtl/`` with the underflow and metal patches and ``NUM_CONN`` 96) was
synthesized as the base is, and laid out with the base's flow scripts unchanged, on the derivative's own work
folder, at commit 7780227 with the working copy's first derivative rules (eight threads). It was a trial of the
outline and of the base's plan at 41 macros before the derivative's plan was reviewed.

Synthesis gave 80,425 cells, 17,573 of them registers, with the clock met by 1 ps on synthesis's layout estimate.
Run R02 had 80,992 cells and 16,910 registers at 96 connections with the plan's RTL, and the metal revision at 80
has 74,639 and 16,532. The count is recorded and was not tuned.

The floorplan derived the outline from the netlist: 11,913.1 um2 of cells after the scan swap and 11,938.1 um2 of
macros give a die of 246.24 x 164.16 um and a core of 241.92 x 159.84 um at 61.7%. It placed legally at the first
attempt, with placed timing at SS of +12.69 ps setup (scan flops, clock gates, OCV and uncertainty), so no long
path went back to the RTL. **The outline was fixed at this floorplan** (``OUTLINE_UM`` in
``flow/rds96/config.mk``), and the derivative's RTL was frozen with it: the sources of commit 7780227 with the
patches of ``eco/``. The locked limits do not hold the outline yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cells
   * - placement
     - +12.69
     - -12.14 (before the tree)
     - 89,977
   * - clock tree
     - +1.16
     - +3.35
     - 99,028
   * - global route
     - +7.15
     - +3.85
     - 101,772
   * - final
     - +8.49
     - +6.02
     - 101,811

The router left 0 violations and global route no overflow. The base's plan split the 32 staging macros in whole
pairs, which left north channels of 5.18 um (review row RV-1), and the spare gates had no grid or flops yet.

Sign-off S22
------------

``signoff run signoff/rds96.toml -j 4`` ran on this layout, on a copy of the derivative's build folder taken when
the layout finished. ::

   SIGNOFF FAIL rds96 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rds96: run once with --record, and commit it
   figures: ... setup_slack_ns=0.015475 hold_slack_ns=0.004875 ... power_mw=340.7 ...

Every design check passed, among them bench (16 items), coverage, mutants (survivors 22 and 26, as in the
released revisions), equivalence, slack, clocks, drop (1.27%, 8.90 mV) and DRC on its 85 windows. The one miss
was the record: a new level has no row in ``runs/signoff.csv`` until a run with ``--record`` writes it. The
next whole run (S23) was given ``--record``.

Hold at FF was +4.875 ps, on an AHB-side scan input. On the SRAM inputs the project's check (``make
rds96-macro-hold``, with S22's FF parasitics) read 4.70 ps at ``u_staging.g_bank[6].g_lane[1].u_sram.u_macro``
``wdata_in[3]``, under the 5 ps that the review table asks for (CR-14). The flow got a hold margin at the SRAM clock
pins for the next run (RV-3).
