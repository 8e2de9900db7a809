Cell classes of the final layouts
=================================

The base's release layout (release run R25) places 83,122 cells and ends with 93,709, and the derivative's
run R32 places 89,311 and ends with 102,620 (cells without taps, fill and macros). No record said what the
difference is made of. We counted every component of both layouts by class at placement, clock tree, global
route and final, so that a later area and power recovery knows where to look. Nothing in the design or the flow
was changed. The figures come from ``scripts/cell_classes.py``, run on each level as follows::

   python3 scripts/cell_classes.py --label base --synth build/synth/rds.v \
       --def build/flow/results/asap7/rds/base/3_place.def --def build/flow/results/asap7/rds/base/4_cts.def \
       --def build/flow/results/asap7/rds/base/5_1_grt.def --def build/flow/results/asap7/rds/base/5_route.def \
       --def build/flow/results/asap7/rds/base/6_final.def --hold-endpoints
   python3 scripts/cell_classes.py --label rds96 --synth build/rds96/synth/rds.v \
       --def build/flow96/results/asap7/rds/base/3_place.def --def build/flow96/results/asap7/rds/base/4_cts.def \
       --def build/flow96/results/asap7/rds/base/5_1_grt.def --def build/flow96/results/asap7/rds/base/5_route.def \
       --def build/flow96/results/asap7/rds/base/6_final.def --hold-endpoints

Each run takes about 25 s on one thread. The script exits 1 and prints the cell's name when a cell fits no class
or carries a master that its name does not allow, and 2 when a file is missing or cannot be parsed. We checked
this on a copy of R32's final DEF with one flop renamed::

   cell classes: UNCLASSIFIED in build/cellclass/bad_6_final.def: mystery_cell_1 (SDFHx1_ASAP7_75t_L) fits no class
   cell classes: FAIL, cells that fit no class

``tests/test_cell_classes.py`` keeps that case, a wrong master and a missing file, on a small layout of its own.

Classes
-------

Cells are recognized by the names that the flow's scripts and the layout tool give them, read from the scripts
and confirmed in the databases. A synthesized cell keeps its name through resizing, threshold swaps and the scan
swap, so "logic" is every standard cell whose name is in the level's synthesized netlist (``build/synth/rds.v``
and ``build/rds96/synth/rds.v``, identical to the ``1_2_yosys.v`` in each results folder).

.. list-table::
   :header-rows: 1

   * - Class
     - Names and masters
     - Added by
   * - logic
     - synthesized name
     - synthesis
   * - clock gates
     - synthesized name, ``ICG*`` master
     - synthesis (layout may not use ``ICG*``)
   * - clock buffers and inverters
     - ``clkbuf_*``, ``sram_clock_buffer*``
     - tree builder, ``flow/sram_clocks.tcl``
   * - hold buffers
     - ``hold<n>``
     - every hold repair
   * - repair buffers
     - ``rebuffer<n>``, ``load_slew<n>``
     - setup repair, slew and load repair
   * - rebuilt logic
     - ``remap<n>``, logic masters
     - setup repair where it rebuilds a cone ("r rebuilds logic" in its log)
   * - port buffers
     - ``input<n>``, ``output<n>``, ``port_buffer<n>``
     - port buffering before global placement, ``flow/post_route_repair.tcl``
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1`` not in synthesis
     - tie fanout repair in the floorplan, one per load, named after the load
   * - spare cells
     - ``spare_*``
     - ``flow/spares.tcl`` (gates, ties and the derivative's spare flops)
   * - taps and end caps
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
     - ``flow/tapcell.tcl``
   * - fill and decap
     - ``FILLER_*``
     - filler placement
   * - SRAM macros
     - synthesized name, ``fakeregfile_*`` or ``fakeram_*``
     - synthesis

The flow adds no scan cell. ``flow/scan_swap.tcl`` replaces each flop by its scan twin under the same name, and
``flow/scan_stitch.tcl`` adds nets only. Repair names that no layout of either level contains (``split``,
``wire``, ``clone`` and the like) are left out of the rules on purpose, so that their first appearance stops the
script.

Counts by stage
---------------

``5_route.def`` and ``6_final.def`` hold the same cells, so only the final column is shown.

.. list-table:: Base, release run R25
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route
     - Final
   * - logic
     - 73,146
     - 72,504
     - 72,504
     - 72,504
   * - clock gates
     - 143
     - 143
     - 143
     - 143
   * - clock buffers and inverters
     - 0
     - 1,419
     - 1,419
     - 1,419
   * - hold buffers
     - 22
     - 6,652
     - 8,913
     - 8,923
   * - repair buffers
     - 8,013
     - 7,924
     - 7,930
     - 7,981
   * - rebuilt logic
     - 400
     - 1,338
     - 1,338
     - 1,338
   * - port buffers
     - 970
     - 969
     - 969
     - 973
   * - tie cells
     - 365
     - 365
     - 365
     - 365
   * - spare cells
     - 63
     - 63
     - 63
     - 63
   * - **cells**
     - **83,122**
     - **91,377**
     - **93,644**
     - **93,709**
   * - taps and end caps
     - 7,349
     - 7,349
     - 7,349
     - 7,349
   * - fill and decap
     - 0
     - 0
     - 0
     - 108,503
   * - SRAM macros
     - 40
     - 40
     - 40
     - 40

.. list-table:: Derivative, run R32
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route
     - Final
   * - logic
     - 78,847
     - 78,599
     - 78,585
     - 78,585
   * - clock gates
     - 160
     - 160
     - 160
     - 160
   * - clock buffers and inverters
     - 0
     - 1,638
     - 1,638
     - 1,638
   * - hold buffers
     - 34
     - 8,914
     - 11,411
     - 11,414
   * - repair buffers
     - 7,762
     - 7,660
     - 7,976
     - 8,027
   * - rebuilt logic
     - 742
     - 1,031
     - 1,028
     - 1,028
   * - port buffers
     - 993
     - 992
     - 992
     - 995
   * - tie cells
     - 428
     - 428
     - 428
     - 428
   * - spare cells
     - 345
     - 345
     - 345
     - 345
   * - **cells**
     - **89,311**
     - **99,767**
     - **102,563**
     - **102,620**
   * - taps and end caps
     - 7,627
     - 7,627
     - 7,627
     - 7,627
   * - fill and decap
     - 0
     - 0
     - 0
     - 115,010
   * - SRAM macros
     - 41
     - 41
     - 41
     - 41

Growth from placement to final
------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Derivative
   * - hold buffers
     - +8,901
     - +11,380
   * - clock buffers and inverters
     - +1,419
     - +1,638
   * - rebuilt logic
     - +938
     - +286
   * - repair buffers
     - -32
     - +265
   * - port buffers
     - +3
     - +2
   * - logic
     - -642
     - -262
   * - **cells**
     - **+10,587**
     - **+13,309**

Hold buffers make up the growth. They are 9.5% of the base's final cells and 11.1% of the derivative's. The clock
tree stage alone adds 8,255 cells to the base and 10,456 to the derivative: hold buffers (+6,630 and +8,880), the
tree (1,379 and 1,597 buffers from the tree builder, 40 and 41 SRAM clock buffers), and the cones that setup
repair rebuilds, less the buffers and gates that it takes out. Global route adds 2,261 and 2,497 hold buffers
more, and post-route repair a few slew and hold buffers.

Synthesized cells
-----------------

.. list-table::
   :header-rows: 1

   * - Synthesized cells in the final layout
     - Base
     - Derivative
   * - synthesized
     - 74,301
     - 80,425
   * - unchanged
     - 44,070
     - 47,188
   * - threshold voltage changed only
     - 5,587
     - 6,730
   * - resized (including INV to CKINVDC)
     - 6,521
     - 7,303
   * - swapped to a scan flop (``DFFHQN`` to ``SDFH``)
     - 16,509
     - 17,565
   * - removed
     - 1,614
     - 1,639

The removed cells are mostly inverters (767 and 863) and buffers (125 and 111). Buffers are removed by the
floorplan's repair (81 and 130) and before global placement (99 and 94), and later by setup repair. The two
synthesized tie cells give way to the per-load ties, and most of the other gates go where setup repair rebuilds
their cones as ``remap`` cells.

Hold buffers
------------

Hold is repaired at every stage from placement on, always with the functional constraints
(``constraints/rds.sdc`` with ``SIGNOFF_MODE`` func, so ``scan_en`` and ``test_mode`` are held at 0). No repair
reads shift mode or leaves ``scan_en`` free. The scan inputs are timed all the same, since the case value on
``scan_en`` does not switch off the SI hold checks, and the repair tables name SI endpoints
(``u_aligner.bus_mask\[71\]$_DFF_P_/SI`` leads the base's tree-stage repair). The clock tree and global route
stages load the slow and fast libraries together (12 ``read_liberty -corner slow`` and 12 ``-corner fast`` lines
in ``4_1_cts.log``), and post-route repair defines SS and FF with extracted parasitics for each, so every repair
works to the worse of SS and FF at each endpoint. The margins are:

- ``HOLD_SLACK_MARGIN`` 10 ps (``flow/config.mk``) in the tree stage and global route (``-hold_margin 10`` on the
  logged command lines). Setup repair in placement runs without it.
- ``REPAIR_HOLD_MARGIN`` 5 ps in post-route repair, for missed endpoints only (``flow/flow.mk``).
- ``MACRO_HOLD_MARGIN`` 10 ps in the derivative only (``flow/rds96/config.mk``), which raises the hold
  uncertainty at the SRAM clock pins from 8 to 18 ps in the tree stage and post-route repair. The base's logs have
  no ``macro hold`` line.

.. list-table::
   :header-rows: 1

   * - Step (log)
     - Base: endpoints, buffers
     - Derivative: endpoints, buffers
   * - setup repair in placement (``3_4_place_resized.log``)
     - 10, 22
     - 16, 34
   * - setup repair behind the tree (``4_1_cts.log``)
     - 122 and 25, 149
     - 278, 56, 8, 2,692, 4 and 1, 3,311
   * - hold repair behind the tree (``4_1_cts.log``)
     - 5,823, 6,481
     - 5,193, 5,572
   * - repair on global-route parasitics (``5_1_grt.log``)
     - 617, 2,261
     - 687, 2,501
   * - post-route repair (``5_4_repair.log``)
     - 17, 10
     - 5, 3

The base's log total is exactly its 8,923 hold buffers. The derivative's is 11,421 against 11,414 in its final
DEF, since later repair took out a few. In the derivative's clock-tree stage, with 10 ps more hold uncertainty at
its 81 macro clock pins, the setup repair's own hold step found 2,692 endpoints with hold violations and stopped
at its buffer limit after 2,973 buffers, and the hold repair then found 5,193 and inserted 5,572 buffers, ending
at +10.0 ps.

To find what the buffers serve, the script follows each hold buffer's output through further hold, repair and port
buffers to the first other cell or port, and groups those sink pins. A buffer whose chain ends in more than one
group is counted once, as several groups.

.. list-table:: Hold buffers of the final layouts by sink
   :header-rows: 1

   * - Sink group
     - Base: sink pins
     - Base: buffers
     - Derivative: sink pins
     - Derivative: buffers
   * - flop SI (scan chain links)
     - 5,266
     - 6,074
     - 6,859
     - 7,636
   * - flop D
     - 624
     - 958
     - 647
     - 1,044
   * - logic gate inputs
     - 778
     - 893
     - 578
     - 927
   * - staging ``wmask_in``
     - 1,599
     - 394
     - 1,232
     - 437
   * - staging ``wdata_in``
     - 240
     - 165
     - 913
     - 713
   * - staging ``waddr_in``
     - 81
     - 175
     - 114
     - 188
   * - staging ``raddr_in``
     - 137
     - 21
     - 186
     - 25
   * - staging ``wen_in`` and ``ren_in``
     - 10
     - 17
     - 16
     - 27
   * - sub-command table, all pins
     - 30
     - 34
     - 70
     - 73
   * - parent table, all pins
     - 53
     - 148
     - 50
     - 198
   * - several groups
     - 0
     - 44
     - 0
     - 146
   * - **all**
     - **8,818**
     - **8,923**
     - **10,665**
     - **11,414**

No hold buffer ends at an output port, a scan enable or a clock-gate enable in either level. Two thirds of the
hold buffers (68.1% in the base, 66.9% in the derivative) lengthen scan chain links from one flop's QN to the
next flop's SI. The SRAM inputs take 954 buffers in the base and 1,661 in the derivative, where the 10 ps macro
margin applies. The staging macros' write masks share their buffers (1,599 mask pins on 394 buffers in the base,
1,232 on 437 in the derivative).

Not counted or unclear
----------------------

- The corner that set each buffer is not known. Each repair works to the worse corner, and its log names the worst
  endpoint but not the corner.
- Chains that end at a logic gate input (893 and 927 buffers) were not followed past the gate, so their timing
  endpoints are not grouped.
- The derivative's placement, clock tree and global route DEFs are those of run R31, since run R32 repeated only its
  post-route repair.
- The base has 40 SRAM macros (5 sub-command tables at 80 connections), the derivative 41.
- The 84,916 placed cells often quoted for the base are run R02's, before any repair. The 9,051 cells that came in
  at the clock tree are run R26's (89,977 to 99,028), not run R32's.
- The base's figures were read from a copy of its stage DEFs whose final DEF has the checksum that release 1.2
  records for the base. When we counted, the base's own work folder held another layout, an 80-connection netlist
  on the derivative's outline with its spare grid and macro margin (94,012 cells), which is not run R25.

Release layout of the derivative
--------------------------------

The derivative's signed-off layout is that of run R33, whose final DEF release run R34 reproduced byte for byte.
R33 sizes two SRAM clock taps at the tree stage and changes nothing else, and its counts follow from R33's stage
DEFs (``make rds96-cell-classes`` on run R33's folder):

.. list-table:: Derivative, runs R33 and R34
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route
     - Final
   * - logic
     - 78,847
     - 78,668
     - 78,658
     - 78,658
   * - clock gates
     - 160
     - 160
     - 160
     - 160
   * - clock buffers and inverters
     - 0
     - 1,638
     - 1,638
     - 1,638
   * - hold buffers
     - 34
     - 8,811
     - 11,067
     - 11,077
   * - repair buffers
     - 7,762
     - 7,570
     - 7,855
     - 7,900
   * - rebuilt logic
     - 742
     - 956
     - 955
     - 955
   * - port buffers
     - 993
     - 993
     - 993
     - 996
   * - tie cells
     - 428
     - 428
     - 428
     - 428
   * - spare cells
     - 345
     - 345
     - 345
     - 345
   * - **cells**
     - **89,311**
     - **99,569**
     - **102,099**
     - **102,157**

The hold buffers end at flop SI pins (7,511 buffers, 67.8%), flop D pins (1,054), SRAM inputs (1,733, of which
678 on the staging write data and 429 on the staging write masks), logic gate inputs (668) and several groups
(111). With its tree fixed the derivative has 337 fewer hold buffers than R32, and 463 fewer cells.
