Runs
====

Each row is a layout run that decided something. Slacks are at SS for setup and at the stated corner for
hold, in ps, from the flow's own timing reports (one corner a session, the committed SDC). Area is standard
cell area without taps, fill and macros. A dash means the stage was not reached or the figure not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Record
   * - R01
     - 2fe8954
     - placement, no repair
     - -490
     - -38,743
     - -9.4 (FF)
     - -
     - -
     - 92,305
     - trial netlist at ``NUM_CONN`` 96
   * - R02
     - de98883 with ``NUM_CONN`` 80
     - placement, no repair
     - -86.6
     - -14,158
     - +7.2 (SS)
     - -
     - -
     - 84,916
     - :doc:`r02-num-conn`
   * - R03
     - c582853
     - global route, failed
     - -123.7
     - -47,037
     - -0.4 (FF)
     - 14,294 tracks (10,822 on M6)
     - -
     - 103,768
     - :doc:`r03-macro-walls`
   * - R04
     - 9bd176d with ``NUM_CONN`` 80
     - GDS and views
     - -10.05
     - -86.4
     - +2.41 (FF)
     - 0
     - 0
     - 94,673
     - :doc:`r04-band-floorplan`
   * - R05
     - aeebada
     - GDS and views, whole sign-off S1
     - +9.03 (flow), +12.7 (sign-off)
     - 0
     - -1.31 (flow, FF), -0.8 (sign-off, FF)
     - 0
     - 0
     - 92,616
     - :doc:`r05-first-signoff`
   * - R06
     - 94c59f6 (flow), 77bd5c8 (RTL)
     - GDS and views, whole sign-off S2
     - +11.99 (flow), +16.9 (sign-off)
     - 0
     - +5.81 (flow, FF), +3.8 (sign-off, FF)
     - 0
     - 0
     - 93,136
     - :doc:`r06-grid-loops-eco`
   * - R07
     - d6b3648 (flow), 77bd5c8 (RTL)
     - GDS and views, whole sign-off S3
     - +11.99 (flow), +16.9 (sign-off)
     - 0
     - +3.13 (flow, FF), +2.8 (sign-off, FF)
     - 0
     - 0
     - 93,224
     - :doc:`r06-grid-loops-eco`
   * - R08
     - b553c32 (flow), 77bd5c8 (RTL)
     - GDS
     - +11.99 (flow)
     - 0
     - +3.13 (flow, FF)
     - 0
     - 0
     - 93,224
     - :doc:`r08-clock-skew`
   * - R09
     - 2ef7199 (flow), first version of the CR-1 RTL change (not committed)
     - global route, failed (congestion gate)
     - -
     - -
     - -
     - 3 gcell edges, one track each
     - -
     - 93,377
     - :doc:`r09-clamp-ready-base`
   * - R10
     - c221f0e (flow, tree balance in the flow's session), bbc8525 (RTL)
     - GDS and views; clamp timed with ``make eco-layout``
     - +17.38 (flow)
     - 0
     - +6.12 (flow, FF)
     - 0
     - 0
     - 94,050
     - :doc:`r09-clamp-ready-base`
   * - R11
     - c221f0e (flow), bbc8525 (RTL)
     - GDS and views, whole sign-off S6
     - +9.87 (flow), +17.2 (sign-off)
     - 0
     - +1.31 (flow, FF), +1.95 (sign-off, FF)
     - 0
     - 0
     - 94,587
     - :doc:`r11-release-base`
   * - R12
     - ff65e3e, ``make signoff`` from a clean checkout (release run)
     - GDS and views, whole sign-off S7, project checks, clamp timed
     - +9.87 (flow), +17.2 (sign-off)
     - 0
     - +1.31 (flow, FF), +1.95 (sign-off, FF)
     - 0
     - 0
     - 94,587
     - :doc:`r11-release-base`
   * - R13
     - 53257e3 with M8 and M9 straps of 2.0 um (not committed)
     - GDS; drop check alone
     - -11.14 (flow)
     - -13.98
     - +2.80 (flow, FF)
     - 0
     - 0
     - 94,285
     - :doc:`r13-top-straps`
   * - R14
     - 9ee2e50 (ECO on the final database of R12)
     - ECO GDS, whole sign-off of ``rds_eco``
     - +1.19 (flow), +8.9 (sign-off)
     - 0
     - +6.26 (flow, worst of SS and FF), +3.9 (sign-off, FF)
     - 0
     - 0
     - 94,690
     - :doc:`r14-eco-trial`
   * - R15
     - 6d8c446, ``make signoff`` from a clean checkout (release run); ECO again at ad74b41
     - base and ECO: GDS and views, whole sign-off S8 (base), S9 and S10 (ECO), project checks
     - base +9.87 (flow), +17.2 (sign-off); ECO +1.13 (flow), +9.8 (sign-off)
     - 0
     - base +1.31 (flow, FF), +1.95 (sign-off, FF); ECO +5.30 (flow, worst of SS and FF), +2.25 (sign-off, FF)
     - 0
     - 0
     - base 94,587; ECO 94,689
     - :doc:`r15-release`
   * - R16
     - 2ff263f; trials 1 to 10 before it at c5c74ba, 70f3a7a and bd4fb6d
     - base GDS, drop check alone on trials 1 and 10, fast sign-off checks; ECO GDS
     - base +6.28 (flow); ECO +5.96 (flow, worst of SS and FF, with the reset gate fix of the ECO plan)
     - 0
     - base +5.59 (flow, FF); ECO +5.59 (flow, worst of SS and FF)
     - 0
     - 0
     - base 94,515; ECO 94,613
     - :doc:`r16-sram-clock-gates`
   * - R17
     - 34618dd, ``make signoff`` from a clean checkout, stopped in the ECO's sign-off
     - base and ECO: GDS and views, whole sign-off S11 (base, PASS), project checks on the base; drop on a 40 um
       grid; ECO equivalence alone in a CI clone
     - base +6.28 (flow), +10.6 (sign-off); ECO +5.96 (flow)
     - 0
     - base +5.59 (flow, FF), +3.46 (sign-off, FF); ECO +5.59 (flow)
     - 0
     - 0
     - base 94,515; ECO 94,613
     - :doc:`r17-release-candidate`
   * - R18
     - a420d2d, ``make signoff`` from a clean checkout (release run)
     - base and ECO: GDS and views, whole sign-off S12 (base, PASS) and S13 (ECO, PASS), project checks on both
     - base +6.28 (flow), +10.6 (sign-off); ECO +5.96 (flow), +10.6 (sign-off)
     - 0
     - base +5.59 (flow, FF), +3.46 (sign-off, FF); ECO +5.59 (flow), +3.32 (sign-off, FF)
     - 0
     - 0
     - base 94,515; ECO 94,613
     - :doc:`r18-release`
   * - R19
     - 83ae746, flow run again; drop check alone at 5 mW a macro
     - GDS; drop check alone, and on the 40 um grid
     - +6.28 (flow)
     - 0
     - +5.59 (flow, FF)
     - 0
     - 0
     - 94,515
     - :doc:`r19-channel-ends`
   * - R20
     - f23fdf0 (flow), 319e7fe for the ECO's sign-off
     - base and ECO: GDS and views, whole sign-off S14 (base); the ECO's S15 stopped by the machine's memory
       limit; drop on the 40 um grid
     - base +14.34 (flow), +21.0 (sign-off); ECO +2.39 (flow)
     - 0
     - base +4.38 (flow, FF), +0.36 (sign-off, FF); ECO +3.98 (flow, worst of SS and FF)
     - 0
     - 0
     - base 93,709; ECO 93,809
     - :doc:`r19-channel-ends`
   * - R21
     - bba56d7, three grids built again on R20's routed database (``make grid-trial``)
     - drop check alone, specification's feed and 40 um grid
     - -
     - -
     - -
     - -
     - -
     - 93,709
     - :doc:`r19-channel-ends`
   * - R22
     - 319e7fe, ``make signoff`` from a clean checkout (release run)
     - base and ECO: GDS and views, whole sign-off S16 (base) and S17 (ECO), project checks on both
     - base +14.34 (flow), +21.0 (sign-off); ECO +2.39 (flow), +13.1 (sign-off)
     - 0
     - base +4.38 (flow, FF), +0.36 (sign-off, FF); ECO +3.98 (flow), +1.79 (sign-off, FF)
     - 0
     - 0
     - base 93,709; ECO 93,809
     - :doc:`r22-release`
   * - R23
     - working copy ahead of 2ebca15, five trials of the metal stage on the underflow ECO's final database
     - metal stage: spare gates connected, touched nets routed (no cell changed)
     - a -49.75, b -59.16, c -9.01, d -34.65, e +2.13 (flow, worst of SS and FF)
     - -
     - +5.30 (flow, worst of SS and FF) in every trial
     - 0
     - 0
     - 93,809
     - :doc:`r23-metal-stage`
   * - R24
     - bac5fdc (layout), dc2300e (RTL form for the equivalence step)
     - metal revision: GDS, partial sign-off S18, project checks
     - +2.13 (flow), +12.9 (sign-off)
     - 0
     - +5.30 (flow), +1.79 (sign-off, FF)
     - 0
     - 0
     - 93,809
     - :doc:`r23-metal-stage`
   * - R25
     - f2f96c7, ``make signoff`` from a clean checkout (release run)
     - base, underflow ECO and metal revision: GDS and views, whole sign-off S19, S20 and S21, project checks on
       all three
     - base +21.0, underflow ECO +13.1, metal +12.9 (sign-off)
     - 0
     - base +0.36, underflow ECO +1.79, metal +1.79 (sign-off, FF)
     - 0
     - 0
     - base 93,709; ECO and metal 93,809
     - :doc:`r25-release`
   * - R26
     - 7780227 with the first derivative rules
     - derivative: first synthesis (80,425 cells), outline fixed, GDS, whole sign-off S22
     - +8.49 (flow), +15.5 (sign-off)
     - 0
     - +6.02 (flow, FF), +4.88 (sign-off, FF)
     - 0
     - 0
     - 101,811
     - :doc:`r26-rds96-first-layout`
   * - R27
     - release 1.2 metal layout
     - metal revision: twelve sign-off DRC draws (seeds 34 to 45), all clean
     - -
     - -
     - -
     - -
     - 0
     - 93,809
     - :doc:`r27-metal-drc-draws`
   * - R28
     - 0eef2fd
     - derivative: reviewed plan, spare flops, macro hold margin; GDS
     - -0.10 (flow)
     - -0.10
     - +7.82 (flow, FF)
     - 0
     - 0
     - 102,608
     - :doc:`r28-rds96-layouts`
   * - R29
     - 52c2329
     - derivative: GDS, project checks, whole sign-off S23 (drop 2.055%, one slew at 320.3 ps)
     - +9.32 (flow), +15.1 (sign-off)
     - 0
     - +7.21 (flow, FF), +6.52 (sign-off, FF)
     - 0
     - 0
     - 102,385
     - :doc:`r28-rds96-layouts`
   * - R30
     - 7571c19
     - derivative: R29's post-route repair again with held nets repaired
     - +9.32 (flow)
     - 0
     - +7.21 (flow, FF)
     - 0
     - 0
     - 102,385
     - :doc:`r28-rds96-layouts`
   * - R31
     - 4bd6419
     - derivative: SRAM clock buffers spread; GDS, project checks (skew 60.1 ps)
     - +3.01 (flow)
     - 0
     - +5.46 (flow, FF)
     - 0
     - 0
     - 102,619
     - :doc:`r28-rds96-layouts`
   * - R32
     - 8a01eb9
     - derivative: R31's post-route repair with a 50 ps balancing target; GDS, clock-tree script
     - +5.01 (flow)
     - 0
     - +4.99 (flow, FF)
     - 0
     - 0
     - 102,620
     - :doc:`r28-rds96-layouts`
   * - R33
     - 2e397d8
     - derivative: SRAM clock taps sized to BUFx12f at the tree stage; GDS, project checks (skew 36.1 ps),
       partial sign-off of timing, slew, power and drop
     - +4.98 (flow)
     - 0
     - +6.34 (flow, FF)
     - 0
     - 0
     - 102,157
     - :doc:`r33-rds96-clock-taps`
   * - R34
     - 976b869, ``make signoff`` from a clean checkout (release run, exit 2 on the derivative's 40 um grid step)
     - all four levels: GDS and views, whole sign-off S26 to S29 (all SIGNOFF PASS), project checks on all four
     - base +21.0, ECO +13.1, metal +12.9, derivative +6.58 (sign-off)
     - 0
     - base +0.36, ECO and metal +1.79, derivative +5.67 (sign-off, FF)
     - 0
     - 0
     - base 93,709; ECO and metal 93,809; derivative 102,157
     - :doc:`r34-release`
   * - R35
     - e108dac, then 348f1e4 for the base
     - all four levels of the repaired RTL to GDS and views; whole sign-off S30 of the first base (electrical and record failed)
     - base +13.97, ECO and metal +5.76, derivative +18.41 (flow)
     - 0
     - base +5.10, ECO and metal +5.09, derivative +7.00 (flow, FF)
     - 0
     - 0
     - base 95,372; ECO and metal 95,469; derivative 101,192
     - :doc:`r35-repair-layouts`
   * - R36
     - 5add64b, ``make signoff`` from a clean checkout (release run, stopped after the ECO)
     - all four levels to GDS and views, byte for byte as R35; S31 base SIGNOFF PASS, S32 ECO failed its rtl check
     - base +19.9, ECO +19.3 (sign-off)
     - 0
     - base and ECO +2.37 (sign-off, FF)
     - 0
     - 0
     - as R35 before the ECO plan's fix
     - :doc:`r36-release`
   * - R37
     - a3cf6a6 to 7715b57
     - all four levels with the wrapped core-in-reset flag to GDS and views: first base -7.77, then the repair of
       reachable ends and a 10 ps post-route aim; the ECO's condition gate moved and its 60 ps crossing guard
     - base +3.62, ECO and metal +3.62, derivative +12.97 (flow)
     - 0
     - base, ECO and metal +5.29, derivative +5.63 (flow, FF)
     - 0
     - 0
     - base 94,883; ECO and metal 94,981; derivative 102,328
     - :doc:`r37-layouts`
   * - R38
     - 7715b57, ``make signoff`` from a clean checkout (release run)
     - all four levels to GDS and views, byte for byte as R37; SIGNOFF PASS in S40 to S43 and every project check
     - base +9.6, ECO and metal +9.6, derivative +20.4 (sign-off)
     - 0
     - base, ECO and metal +4.20, derivative +5.13 (sign-off, FF)
     - 0
     - 0
     - as R37
     - :doc:`r38-release`
