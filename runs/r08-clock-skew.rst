R08: clock skew on the routed layout
====================================

The project's clock-tree check, run on the final layout of R07 with its extracted parasitics at SS, read
61.2 ps of skew against the 60 ps target. The spread runs from the drain queue flops on one leaf
(``clkbuf_leaf_14_u_drain__02290_``, eight sinks at 225.2 to 226.5 ps) to the staging macro of bank 6,
lane 3 (286.5 ps). Every other leaf started at 227.0 ps or later, so one small leaf set the figure.

Post-route repair (named the routed ECO stage until run R09) now takes each leaf buffer whose earliest sink lies more than 57 ps below the latest
sink one size down (BUFx6f to BUFx5, BUFx12f to BUFx12, BUFx4f to BUFx4). The resized buffers join the
stage's changed cells, so they are legalized and their nets routed again with the hold buffers. The latest
arrival, at a staging macro, is left as it was. R08 reran only this stage and the ones after it, from the
routed database of R07 (``build/flow8``, six threads).

.. list-table::
   :header-rows: 1

   * - Figure, final layout, SS
     - R07
     - R08
   * - core_clk skew, clock-tree check
     - 61.2 ps (FAIL)
     - 56.9 ps
   * - earliest sink
     - 225.2 ps
     - 229.6 ps
   * - insertion delay (latest sink)
     - 286.5 ps
     - 286.5 ps
   * - setup WNS, flow report
     - +11.99 ps
     - +11.99 ps
   * - hold WNS at FF, flow report
     - +3.13 ps
     - +3.13 ps
   * - cells resized or added by the stage
     - 170
     - 187
   * - router violations after the stage
     - 0
     - 0

Seventeen leaves were resized in the first round and none in the next. The flow check, floorplan check,
SLVT share (8.0%) and loop slack (debit 128.2 ps, credit 117.2 ps) pass on R08. The check on the tree's
own database (``make checks`` at the clock-tree stage, placement parasitics) was not rerun, since this
stage changes only the routed layout.

A whole sign-off (S5) was started on R08 and stopped at the end of the session, before its last checks
(mutants, clocks, constraints, exceptions, SDC, goals). Of the checks that had finished, all passed but the
static IR drop, which read 2.44% on VSS as in S3. S5 is therefore not a complete sign-off record, and
``runs/signoff.csv`` still holds S3.
