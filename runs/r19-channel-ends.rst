R19 to R21: the static drop at 5 mW a macro, and the grid at the channel ends
============================================================================

The specification's limits now count every SRAM macro at 5 mW on top of what its abstract Liberty charges,
since the macros' clock gates (run R16) brought them down to about 2.2 mW each at the bench workload. Release
1.0's drop of 1.64% rested on the lower figure.

R19: the release 1.0 layout at the new macro power
--------------------------------------------------

The flow of commit 83ae746 was run again, and its final layout (the same as release run R18: 94,515 cells,
setup +6.28 ps at SS) was given the drop check alone (``signoff run --only ir``) with the new limits. The
block then draws 335 mW at TT, 134.8 mW of its own and 200 mW for the macros::

   pass drop/VDD: 1.9306 % (at most 2), 13.5 mV at sram_clock_buffer15402 (134.352, 26.73)
   pass drop/VSS: 1.3056 % (at most 2), 9.14 mV at sram_clock_buffer15414 (159.894, 131.76)

On the 40 um bump grid (``make ir-grid``) the same layout dropped 3.62% (25.3 mV) on VDD at the same buffer
and 3.36% (23.5 mV) on VSS at the bank 0 lane 0 staging macro (6.34, 19.224).

Cause
-----

We read the voltage maps of the check (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) around the worst nodes.
Both lie at the end of a row in a pin channel between two macros of a row. The rows of such a channel stop
1 um short of each macro, and the channel at the VDD node runs from x 130.05 to 134.96 um between macros at
129.05 and 135.96 um. Its rows were fed by one VDD M5 strap, at x 132.19. The next VDD strap of the 2.7 um
pattern, at x 134.89, falls inside the macro grid's 1 um halo and was cut there, so the row end was fed along
about 2.7 um of M1 and M2 rail (0.018 um wide, 27.9 ohm/um for the pair) through a single-cut stack from M2 to
M5 (about 46 ohm). The heaviest clock buffers of the block sit at those row ends: the BUFx12f drivers of the
SRAM clock gates (about 26 uW each) and a core clock leaf. The strap was cut by the halo, not by the macros'
M4 bars, which lie inside the macro outlines. M5 carried 22.9% of its tracks in global route, so there was
room for more straps there.

Fix: run R20
------------

Commit f23fdf0 puts a VDD and a VSS M5 strap, 0.12 um wide on tracks 0.192 um apart, at both ends of every
channel row between two macros of a row, 0.05 um inside the row (40 pairs). The rest of the grid and the flow
are unchanged. R20 is that flow from synthesis to GDS and views on eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.0 layout)
     - R20
   * - drop VDD, specification's feed
     - 1.93% (13.5 mV) at ``sram_clock_buffer15402`` (134.35, 26.73)
     - 1.03% (7.18 mV) at ``clkbuf_leaf_13_u_drain__02287_`` (228.15, 134.19)
   * - drop VSS, specification's feed
     - 1.31% (9.14 mV) at ``sram_clock_buffer15414`` (159.89, 131.76)
     - 1.15% (8.08 mV) at ``clkbuf_4_2_0_core_clk`` (114.64, 151.20)
   * - drop VDD, 40 um grid
     - 3.62% (25.3 mV) at ``sram_clock_buffer15402``
     - 3.27% (22.9 mV) at ``clkbuf_leaf_332_core_clk`` (225.61, 9.99)
   * - drop VSS, 40 um grid
     - 3.36% (23.5 mV) at the bank 0 lane 0 macro (6.34, 19.22)
     - 3.35% (23.5 mV) at the bank 0 lane 0 macro (6.34, 19.22)
   * - setup at SS, flow report
     - +6.28 ps
     - +14.34 ps
   * - hold at FF, flow report
     - +5.59 ps
     - +4.38 ps
   * - cells
     - 94,515
     - 93,709
   * - router violations
     - 0
     - 0

The ECO stage on R20's final database added 100 cells (98 of the patch, 2 of hold repair) and ended at setup
+2.39 ps and hold +3.98 ps, worst over SS and FF.

The whole sign-off of the base (S14, ``signoff run signoff/rds.toml -j 6``) passed every check but the record
check, whose recorded power of 134.76 mW predates the 5 mW a macro::

   fail power_mw: 334.91, recorded as 134.76 (within 2.7)
   slack setup/func/SS 0.021024 ns (at least 0), u_cmd_intake.reserve_valid$_SDFF_PP0_/QN to u_cmd_intake.reserve_tag[3]$_SDFF_PP0_/D
   slack hold/func/FF 0.000359 ns (at least 0), u_subcmd_table.pending_data[38]$_DFFE_PP_/QN to u_subcmd_table.g_ram[2].u_sram.u_macro/wdata_in[38]

Hold at FF keeps only 0.36 ps on a write data pin of a sub-command table macro, whose timing is the kit's
typical-only estimate; the flow's own report read +4.38 ps there. The ECO's whole sign-off (S15) started while
the release run's base sign-off ran beside it, and the machine's out-of-memory killer stopped it after 46
minutes, with every check up to the RTL check passed. The ECO's whole sign-off is therefore the release run's.

The new pairs took the worst nodes off the channel ends. What is left on the specification's feed is spread
over the logic between the macro rows, and both rails are well inside the limit.

R21: trials for the 40 um grid
------------------------------

On the 40 um grid the drop stays over 2%. We tried two further changes, each aimed at a part of the path, and
their sum. The drop check needs routed signal nets for its power, so each trial's grid was built again on the
routed database of R20 (``make grid-trial`` with a patch of the grid script, kept in ``runs/r21``) and judged
there with the feed points of both bump grids. The trials' new straps were not routed against the signals.

.. list-table:: Drop in % (mV), worst node of each rail
   :header-rows: 1

   * - Grid
     - VDD, specification's feed
     - VSS, specification's feed
     - VDD, 40 um grid
     - VSS, 40 um grid
   * - R20: channel-end pairs (adopted)
     - 1.03 (7.18)
     - 1.15 (8.08)
     - 3.27 (22.9)
     - 3.35 (23.5)
   * - macro straps: M6 and M7 straps of 0.288 um at 1.35 um over each macro, joined to M5 and M8
     - 0.78 (5.45)
     - 0.91 (6.39)
     - 3.09 (21.6)
     - 3.02 (21.1)
   * - top straps: M8 and M9 of 2.0 um at 6.0 um, 67% of each layer instead of 49%
     - 0.79 (5.50)
     - 1.10 (7.72)
     - 2.35 (16.4)
     - 2.99 (20.9)
   * - macro and top straps together
     - 0.69 (4.85)
     - 0.83 (5.78)
     - 2.21 (15.5)
     - 2.31 (16.2)

The R20 row is from the whole sign-off of R20 (S14) and from ``make ir-grid`` on it. The 40 um figures of the trials
are, from the check's report::

   macro straps  fail drop/VDD: 3.0924 % (at most 2), 21.6 mV at clkbuf_leaf_332_core_clk (225.612, 9.99)
                 fail drop/VSS: 3.0171 % (at most 2), 21.1 mV at u_staging.g_bank[0].g_lane[0].u_sram.u_macro (6.34, 19.224)
   top straps    fail drop/VDD: 2.3489 % (at most 2), 16.4 mV at clkbuf_leaf_332_core_clk (225.612, 9.99)
                 fail drop/VSS: 2.9903 % (at most 2), 20.9 mV at u_staging.g_bank[7].g_lane[3].u_sram.u_macro (234.7, 139.68)
   both          fail drop/VDD: 2.2124 % (at most 2), 15.5 mV at clkbuf_leaf_332_core_clk (225.612, 9.99)
                 fail drop/VSS: 2.3094 % (at most 2), 16.2 mV at u_staging.g_bank[7].g_lane[3].u_sram.u_gate.u_cell (228.096, 154.98)

On the 40 um grid the worst nodes stay near the die's corners in every trial. The bumps stand on a centred
checkerboard, so a corner of the die has a bump of one net next to it and the other net's bumps about 40 um
away. R20's worst VDD node (225.6, 10.0) is 44 um from the nearest VDD feed point and 4 um from a VSS one, and
its worst VSS node (6.3, 19.2) 35 um from the nearest VSS feed point and 7 um from a VDD one. More metal below M8 took off about 0.2 points. Wider top straps took off 0.9 points on VDD and
0.4 on VSS, and both together still missed on both rails, so the drop on that grid is the spread through M8
and M9 over the distance to the bump. The top straps of the trial are already at the 2.0 um that the kit's LEF
allows on those layers.

Neither change went into the flow. Neither reaches 2% on the 40 um grid, the top straps of run R13 moved the
placement through their new via arrays and lost setup, and the macro straps take M6 and M7 tracks over the
macro rows, where the pin channels' signals cross; the trial did not route against them. Release 1.1 keeps
R20's grid, and the integration notes give the 40 um figures and their cause.

What was not checked
--------------------

- The trial grids were judged by the drop check alone, on R20's routing. Their DRC, routing and timing were not
  run.
- The drop check could not judge a grid at placement: it extracts the signal nets for its power, and failed at
  placement with "extraction found no routed net". Every trial was therefore built on the routed database.
- The whole sign-off of R20 (S14) ran with the testbench of a working copy in the middle of a change, so its
  function checks are superseded by the release run. Its layout checks stand: everything passed except the
  record check, whose recorded power (134.76 mW) predates the 5 mW a macro.
