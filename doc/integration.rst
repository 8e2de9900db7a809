Bordeaux-RDS integration notes
==============================

The chip has one Bordeaux-RDS for each of its two 400GbE ports. Each instance sits between the queue engine and
the capsule builder at its north edge, the TCP offload engine at its west edge, the host DMA engine at its east
edge, and the AHB fabric, clocks and test at its south edge. It is delivered as one hardened block on ASAP7 with
80 connection contexts (``NUM_CONN``) and 40 SRAM macros, in three revisions: the base revision, the underflow
ECO, which differs in its handling of a window underflow, and the metal revision, which is the underflow ECO
with ``FATAL`` bit 0 and ``ERR_INFO`` bit 31 clearable by software and shares its base layers. A fourth level,
the 96-connection derivative, has the metal revision's function at 96 connections with 41 SRAM macros on an
outline of its own. All four levels are released in release 1.4, whose release run is R38. That run lays them
out from a clean checkout and rebuilt the final DEFs of run R37 byte for byte, so the layout figures below are
those of run R37, and the sign-off figures are those of R38's whole sign-offs S40 (base), S41 (underflow ECO),
S42 (metal revision) and S43 (derivative). The README gives the verdicts and what is still open.

The behaviour at the ports and registers is given in *Bordeaux-RDS interface*. The derivations behind the
figures below are in *Bordeaux-RDS specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Notes
   * - ``core_clk``
     - 640 ps (1.5625 GHz)
     - 10 ns
     - enters at the middle of the south edge. Insertion delay inside the block at most 380 ps and skew at most
       60 ps, to match the TCP engine and the DMA engine
   * - ``ahb_hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - the fabric clock, asynchronous to ``core_clk``. All crossings are inside the block

The two clocks have no phase relation, and no port is on a divided or generated clock. The port budgets count
from the mean arrival of the clock at the block's port registers, which lie within 30 ps of that mean. The
chip's tree must therefore deliver ``core_clk`` to the neighbours' registers at the block's mean latency, which
the Liberty views carry, for the budgets to hold as stated.

Resets
------

``core_rst_n`` and ``ahb_hresetn`` are active low and asynchronous, and either may be applied alone. The block
synchronizes their release itself, so the chip needs no reset synchronizer in front of them. The internal reset of
a domain lasts until the second clock edge after its pin rises, so the clock must run for the release.

- A core reset alone clears all core state and drops ``cmd_ready``, ``pdu_tready``, ``sub_valid``, ``hw_valid``
  and ``cpl_valid`` at once. After release the block scrubs its tables for 128 ``core_clk`` cycles with
  ``cmd_ready`` and ``pdu_tready`` low. Sub-commands issued before the reset are lost, and their late PDUs are
  dropped.
- The AHB domain sees a core reset in ``STATUS`` bit 0 from the second ``ahb_hclk`` edge after ``core_rst_n``
  falls. A core-register access ends with an ERROR response when bit 0 is set at its address phase or sets while
  it waits, and an access that the core served before its reset ends OKAY. After the reset, software must
  configure the connections and path groups again.
- An AHB reset alone leaves the traffic running and clears ``IRQ_ENABLE``. The slave drives ``ahb_hreadyout``
  high from the moment ``ahb_hresetn`` falls, as AHB-Lite requires, so a fabric whose data-phase select resets
  to this slave is not stalled by it. An access in the first cycle after the release is held in wait states
  until the slave's internal reset has ended, and is then served.

In test mode (``test_mode`` high) the reset pins drive the block's flops directly. In functional mode
``test_mode`` and ``scan_en`` must be held low.

Outline and pin edges
---------------------

The die is 241.38 x 160.92 um (run R05), a 1.5 to 1 rectangle derived in *Bordeaux-RDS specification*,
Floorplan. The outline is fixed with the RTL freeze at commit 77bd5c8.

Each interface has its pins on one edge, next to the neighbour it connects to. The SRAM macros stand in two rows
along the north and south edges, so the west and east pins lie between the rows. The pin counts are in
*Bordeaux-RDS specification*, Floorplan, and the stretches below are those of run R37.

- West: the PDU stream, on M4 and M6, between about 38 and 115 um from the south end of the die.
- North: command intake and sub-commands, on M5 and M7, between about 4 and 111 um from the west end of the die.
- East: completions and host writes, on M4 and M6, between about 38 and 121 um from the south end of the die.
- South: AHB-Lite with ``ahb_hclk`` and ``ahb_hresetn`` on M5 between about 61 and 108 um from the west end,
  ``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode`` on M5 at the middle, and the scan ports on M7 spread
  along the edge.

Pins are spread evenly along their stretch, on alternating layers where two are named. Signals inside use M2 to
M7. The supply pins are the M9 straps over the
whole block. The block uses all layers up to M9, so chip signals do not cross it.

Port budgets
------------

A budget is the external share of the period on all ports of the interface, inputs and outputs alike, so a
``ready`` has the same budget as its ``valid``. The chip side of a port (the partner's clock to output, or its
setup, and the wire between the blocks) must fit inside it. The rest of the period is the block's, with the margin
derived in *Bordeaux-RDS specification*, Port budgets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget in and out
   * - PDU stream
     - west
     - ``core_clk``
     - 288 ps
   * - command intake
     - north
     - ``core_clk``
     - 256 ps
   * - sub-commands
     - north
     - ``core_clk``
     - 256 ps
   * - host writes
     - east
     - ``core_clk``
     - 320 ps
   * - completions
     - east
     - ``core_clk``
     - 224 ps
   * - AHB-Lite
     - south
     - ``ahb_hclk``
     - 1.0 ns
   * - scan and test ports, functional mode
     - south
     - their chain's clock
     - 288 ps in, 320 ps out
   * - every port, scan shift
     -
     -
     - 3.0 ns

Hold is timed for an external minimum delay of 0 on every input. The outputs change no earlier than the
clock-to-output of the fast Liberty view, which the partner's hold check must use.

What the integrator provides
----------------------------

- Drivers and loads. The block is timed with ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output.
  Each input needs a driver at least that strong, and each output a load no heavier, counting the wire to the
  partner's first cell. Other drivers or loads must be timed again with the views.
- The clock at the south pin with the neighbours' latency matched, as under Clocks.
- The two resets, asynchronous and glitch free, each with its clock running for the release.
- Supply on the M9 straps. The block's static drop is judged on the feed model of the specification: bumps on a
  19.44 um grid, VDD and VSS alternating, with 16 um pads, and each macro at its own Liberty power at the bench
  workload plus the 5 mW that the specification assumes for it. The macros' assumed share is 200 mW. On that
  model the base draws 334.7 mW at TT and drops 0.98% (6.84 mV) on VDD at an inverter by a staging macro and 0.93%
  (6.51 mV) on VSS at a flop of the abort unit (sign-off S40 of release run R38), and the two ECO revisions draw
  334.8 mW with the same drops (sign-offs S41 and S42). The macros' clocks are gated by their enables, so their
  own power follows their access rate. The
  workload reads a staging macro in about 10% of the cycles and writes it in about 20%.
- For the chip's budget, the same layouts fed from bumps on a 40 um grid with 16 um pads give 3.23% (22.6 mV) on
  VDD at the expect RAM in the south-east corner (234.9, 18.8 um) and 3.36% (23.5 mV) on VSS at a staging macro in
  the south-west corner (6.3, 19.2 um) in the base, and the same to 0.01% in the underflow ECO (``make ir-grid``,
  one run of the sign-off command's drop check on each layout of run R37). Both miss the 2% target there. The
  metal revision has the same grid and is not run on this feed. The chip's own drop down to the M9 pins comes on top.
- An AHB-Lite fabric that makes 32-bit word accesses (``hsize`` 2) and accepts wait states. A core-register
  access takes about eight ``ahb_hclk`` cycles, and longer during the scrub after a core reset. A read of
  ``IRQ_ENABLE`` whose address phase falls in the data phase of a write to it returns the written value.
- A capsule builder that does not hold ``sub_ready`` low while it waits for an abort to end. An abort waits until
  the sub-commands already chosen for its connection have been taken with ``sub_ready``, and aborts of other
  connections wait behind it (*Bordeaux-RDS interface*, Connection abort).
- A level-sensitive interrupt input for ``ahb_irq``, which is on ``ahb_hclk``.
- For test, 16 scan chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``ahb_hclk``, with ``scan_en`` and
  ``test_mode`` high and both clocks at 10 ns. In the base, chains 0 to 14 hold 1,093 or 1,094 flops and chain 15
  holds 112, so a load takes 1,094 shift cycles, about 10.9 us. In both ECO revisions, chains 3 and 4 hold 1,101
  and 1,100 flops, so a load takes 1,101 cycles, about 11.0 us (run R37).

Revisions
---------

All three revisions have the same ports, pins, outline, power grid and clock tree. The underflow ECO is the
base's final layout with 98 cells added, 5 moved, 105 resized and none removed, not counting fill (run R37).
The moved cells include the underflow condition's gate, which the ECO takes next to the subtractor.
The metal revision is the underflow ECO's final layout with its wiring changed and every cell where it was, so it
shares the underflow ECO's base layers (the cells, taps, end caps and fill) and differs only in signal wiring on
M2 to M7. It takes 12 spare gates into use, all in the cluster beside the register block (run R37). One of them is an AO22 whose B inputs stay on the low tie, so that it acts as an AND.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Underflow ECO
     - Metal revision
   * - outstanding count after a window underflow
     - wraps modulo 2^24. The underflow is fatal and software must reset the core
     - saturates at zero. The connection can be enabled again once its abort has ended
     - as in the underflow ECO
   * - ``UNDERFLOW_INFO`` (0x014)
     - reads zero
     - [31] sticky flag, cleared by writing 1 to it, [6:0] connection of the first underflow since the flag was
       last clear
     - as in the underflow ECO
   * - ``FATAL`` bit 0, ``STATUS`` bit 1, ``ahb_irq``
     - set by an underflow, cleared only by a core reset
     - set by an underflow, cleared only by a core reset
     - follow ``UNDERFLOW_INFO`` bit 31, so its clear also lowers ``ahb_irq``
   * - ``ERR_INFO`` (0x01C) bit 31
     - cleared only by a core reset
     - cleared only by a core reset
     - also cleared by a write with bit 31 set
   * - flops (run R37)
     - 16,511 in the scan chains
     - 16,526: the flag, its connection and the connection register behind it join chains 3 and 4 and
       existing clock leaves
     - 16,526, as in the underflow ECO

What software does after an underflow and after a dropped PDU differs between the revisions:

- After an underflow in the base, software resets the core. In the underflow ECO it clears
  ``UNDERFLOW_INFO`` bit 31 and enables the connection again after its abort, and must clear ``IRQ_ENABLE`` bit 0
  to stop a level interrupt, since ``ahb_irq`` stays high until a core reset. In the metal revision the same
  clear also lowers ``ahb_irq``, within the edges that *Bordeaux-RDS interface* gives, and the next underflow
  raises it again.
- After a dropped PDU, ``ERR_INFO`` holds its cause and connection in every revision. In the base and the
  underflow ECO bit 31 stays set until a core reset, so new drops show only in the error counters. In the metal
  revision software writes 1 to bit 31 after reading the register and reads it again, since a drop between the
  read and the clear leaves bit 31 clear with the new drop's fields.

The register details are in *Bordeaux-RDS interface*, Window underflow and Error information.

96-connection derivative
------------------------

The derivative (level ``rds96``) is for a port that needs 96 connections. It is the metal revision's function
with ``NUM_CONN`` set to 96, so ``PARAM`` bits 7:0 read 96 and software handles an underflow and a dropped PDU as
in the metal revision. Its RTL is ``rtl/`` with the underflow and metal patches of ``eco/`` applied and the top's
``NUM_CONN`` default set to 96 (``make rds96-rtl``). It has its own synthesis and layout. Its outline was fixed
at run R26, and it is released with the other levels in release 1.4.

Ports and registers are those of the released revisions. No port width depends on ``NUM_CONN``, because
``pdu_tuser`` and the connection fields of ``sub_data`` and the registers are 7 bits wide for up to 128
connections. The derivative therefore has the same 1,039 signal pins on the same edges and layers, spread over
the longer edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Released revisions
     - Derivative
   * - connections (``NUM_CONN``, ``PARAM`` bits 7:0)
     - 80
     - 96
   * - SRAM macros
     - 40: 32 staging, 5 sub-command, the address RAM and 2 counter RAMs
     - 41: 32 staging, 6 sub-command, the address RAM and 2 counter RAMs
   * - die
     - 241.38 x 160.92 um (run R05)
     - 246.24 x 164.16 um (run R26)
   * - core, 2.16 um inside the die
     - 237.06 x 156.60 um, 580 rows
     - 241.92 x 159.84 um, 592 rows
   * - starting utilization
     - 61.3% (run R37)
     - 61.8% (run R37)
   * - placed cells, without fill, taps and macros
     - 94,883 in the base, 94,981 in the ECO revisions (run R37)
     - 102,328 (run R37)
   * - scan flops in 16 chains
     - 16,511 in the base, 16,526 in the ECO revisions (run R37)
     - 17,597, the 30 spare flops among them (run R37)
   * - spare cells
     - 60 gates in three clusters, no flop
     - 15 clusters, each of 20 gates and two scan flops (``SDFHx1``)
   * - supply pins, M9 straps 1.6 um wide at 6.48 um per net
     - 36 VDD and 37 VSS (run R37)
     - 37 VDD and 38 VSS (run R37)

Clocks, resets, port budgets, drivers and loads are as for the released revisions, and the budgets count from the
derivative's own mean clock arrival, which its Liberty views carry.

Outline and pins
~~~~~~~~~~~~~~~~

The outline follows the base's rule, derived in *Bordeaux-RDS specification*, 96-connection derivative. Each
interface keeps its edge, and the west and east pins still lie between the macro rows, which leave the middle of
the core from y = 35.78 to 127.44 um. The table gives the pin centres of run R37 in um from the south end of the
west and east edges and from the west end of the north and south edges. It was written from the final DEF by
``scripts/outline_tables.py``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layers
     - Centres (um)
   * - west
     - PDU stream
     - 298
     - M4 and M6
     - 37.9 to 116.7
   * - north
     - command intake
     - 130
     - M5 and M7
     - 4.5 to 95.1
   * - north
     - sub-commands
     - 98
     - M5 and M7
     - 95.7 to 151.1
   * - east
     - completions
     - 34
     - M4 and M6
     - 37.9 to 45.3
   * - east
     - host writes
     - 354
     - M4 and M6
     - 45.6 to 125.3
   * - south
     - ``scan_in`` and ``scan_out``
     - 32
     - M7
     - 9.7 to 236.5
   * - south
     - AHB-Lite with ``ahb_hclk`` and ``ahb_hresetn``
     - 89
     - M5
     - 62.9 to 110.7
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 4
     - M5
     - 120.1 to 126.1

The west stretch ends 2.1 um below the address RAM. ``core_clk`` is at 124.1 um, at the middle of the south edge.
Each core chain has its pair of scan pins under its own fifteenth of the core (16.13 um), and chain 15 has its
pair at 86.4 and 87.3 um, in the middle of the AHB stretch. Compared with the released revisions, the north
stretches grow most, because they follow the head of the north row, which now holds six sub-command macros.

Macros
~~~~~~

The macros stand in the base's two rows. The north row starts with the address RAM and the six sub-command
macros, followed by 13 staging macros, and the south row holds the other 19 staging macros and the two counter
RAMs at the south-east corner. The table gives the lower-left corners from the components of run R37's final
DEF, written by the same script.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Row
     - Orientation
     - x (um)
     - y (um)
   * - parent address RAM (``fakeram_256x64``)
     - 1
     - north
     - MY
     - 2.160
     - 118.800
   * - sub-command table (``fakeregfile_128x64``)
     - 6
     - north
     - 3 MY, 3 R0
     - 25.416 to 80.514
     - 127.440
   * - staging (``fakeregfile_128x64``)
     - 13
     - north
     - 6 MY, 7 R0
     - 95.400 to 235.368
     - 127.440
   * - staging (``fakeregfile_128x64``)
     - 19
     - south
     - 9 MX, 10 R180
     - 2.160 to 206.766
     - 2.184
   * - count RAM (``fakeregfile_128x64``)
     - 1
     - south
     - MX
     - 221.064
     - 2.184
   * - expected-count RAM (``fakeregfile_128x64``)
     - 1
     - south
     - MX
     - 235.416
     - 2.184

In each row the orientations alternate, so that the macros stand in pairs that face each other across a pin
channel. The sixth sub-command macro faces the first north staging macro, and the last north staging macro (lane 3, bank 7)
and the expected-count RAM stand alone at the east end of their rows. West to east, the north row holds lanes 1
to 3 of banks 1, 2, 5 and 6 and then lane 3 of bank 7, and the south row holds lane 0 of all eight banks, then
lanes 1 and 2 of banks 0, 3, 4 and 7 and lane 3 of banks 0, 3 and 4.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's, laid over the derivative's outline by the same script with the same layers, widths and
pitches, and with end straps at every channel row between two macros. The supply is taken on the M9 straps as for
the released revisions. The 41 macros account for 205 mW at the 5 mW a macro that the specification assumes.

The core tree has the base's structure from ``core_clk`` at the middle of the south edge and reaches 17,489 flop
clock pins and 81 SRAM clock pins (run R37). Two settings of the derivative's layout act at the SRAM clock pins:

- Each SRAM clock buffer stands a third of the way from its tap towards the macro's clock gate, so that the
  buffers do not stack at one channel row end.
- Every tree buffer that feeds SRAM clock buffers is at least a BUFx12f, as such taps are in the base's tree. The
  tree builder sizes them before the SRAM clock buffers join them, and a weaker tap would raise the skew.

Figures at sign-off
~~~~~~~~~~~~~~~~~~~

The figures are those of whole sign-off S43 of release run R38 and the project's checks on the layout of run R37,
which R38 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R37, sign-off S43
   * - setup WNS at SS
     - +20.4 ps, from ``u_cmd_intake.taken_pending`` to ``u_cmd_intake.taken_index[13]``
   * - hold WNS at SS, TT and FF
     - +20.6, +11.3 and +5.13 ps
   * - hold at the SRAM input pins at FF, with sign-off's FF parasitics
     - 14.52 ps at ``u_staging.g_bank[5].g_lane[3].u_sram.u_macro/wmask_in[11]``. 436 of the 5,915 pins have no
       hold check: 40 ``wclk`` pins, and 384 ``wmask_in`` and 12 ``wdata_in`` pins that constants drive
   * - core clock insertion delay and skew at SS and FF
     - 264.7 and 35.7 ps at SS, 176.9 and 31.6 ps at FF (clock-tree script)
   * - port registers' spread from the mean clock arrival at SS
     - within 15.4 ps of the mean (limit 32 ps)
   * - static drop on the specification's feed, and power at TT with 5 mW a macro
     - 1.57% (11.0 mV) on VDD and 1.28% (8.95 mV) on VSS, 340.9 mW
   * - static drop on a 40 um bump grid with 16 um pads
     - 4.20% (29.4 mV) on VDD at an SRAM clock buffer near the south-east corner (231.1, 7.8 um) and 3.90% (27.3
       mV) on VSS at a staging macro in the north-east corner (239.5, 144.0 um) (``make rds96-ir-grid`` in release
       run R38). It is not a limit

The chip must time the SRAM inputs with the real macros' fast views, as for the released revisions (Known
limits). The hold figure above rests on the kit's typical-only estimate of the macros.

For test, chains 0 to 14 hold 1,163 to 1,172 flops and chain 15 holds 112 (run R37), so a load takes 1,172 shift
cycles, about 11.7 us at 10 ns.

Views
~~~~~

``make rds96-views`` writes the derivative's views from its final layout in ``build/flow96`` into
``build/views96``. They are made by the same rule and scripts as the released revisions' views (Hand-off views),
with the derivative's netlist and flow configuration, and the constraints are the block's own SDC. The file
names, the cell name ``rds`` and the library names are those of the released revisions, so the derivative's
views must be kept in their own folder and never mixed with a released revision's.

.. list-table::
   :header-rows: 1

   * - Corner or mode
     - Files in ``build/views96``
   * - all corners
     - ``rds.gds`` (the routed block with the kit's cells merged), ``rds.lef`` (abstract with signal pins on M4
       to M7 and supply pins on M9), ``rds.v`` (final netlist with the scan chains stitched)
   * - SS
     - ``rds_ss.lib``, ``rds_ss.spef``, ``timing/rds_func_ss.txt``, ``timing/rds_shift_ss.txt``
   * - TT
     - ``rds_tt.lib``, ``rds_tt.spef``, ``timing/rds_func_tt.txt``, ``timing/rds_shift_tt.txt``
   * - FF
     - ``rds_ff.lib``, ``rds_ff.spef``, ``timing/rds_func_ff.txt``, ``timing/rds_shift_ff.txt``
   * - functional mode, scan shift
     - ``rds_func.sdc``, ``rds_shift.sdc``, written at SS with the port budgets resolved against the
       derivative's clock tree

Each corner is extracted and timed in sessions of its own. The Liberty views are written in functional mode from
the SDC without its port driving cells, and the timing reports of both modes use the view's parasitics at that
corner. As for the released revisions, the figures that count for sign-off are those of the sign-off command,
not of these reports.

Hand-off views
--------------

The Makefile builds the views of all three revisions from a clean checkout: ``make views`` writes the base's
into ``build/views``, ``make eco-views`` the underflow ECO's into ``build/views_eco`` and ``make metal-views`` the
metal revision's into ``build/views_metal``. The file names are the same in every folder, and a view must never
be mixed with another revision's. The metal revision's GDS holds the underflow ECO's cells in the same places,
so a mask set for it reuses the underflow ECO's base-layer masks.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``rds.gds``
     - the routed block with the kit's cells merged
   * - ``rds.lef``
     - abstract with the outline, signal pins on M4 to M7, supply pins on M9 and obstructions
   * - ``rds_ss.lib``, ``rds_tt.lib``, ``rds_ff.lib``
     - timing model at each corner, one corner for each session, written from the constraints without the port
       driving cells, so that the chip's drivers are timed
   * - ``rds.v``
     - the final Verilog netlist with the scan chains stitched
   * - ``rds_ss.spef``, ``rds_tt.spef``, ``rds_ff.spef``
     - parasitics extracted from the routed block at each corner
   * - ``rds_func.sdc``, ``rds_shift.sdc``
     - the constraints of each mode as applied to the final layout at SS, with the port budgets resolved against
       its clock tree, so that they read without the project's scripts
   * - ``timing/rds_MODE_CORNER.txt``
     - setup and hold in each mode at SS, TT and FF on the view's parasitics: worst slack, total negative slack,
       slew and load limits, and the worst endpoints of each clock group

The timing reports come from the views' own timing run. The figures that count for sign-off come from the sign-off
command, whose own extraction and settings read a different worst setup slack at SS. For the base, release run R38
gives +9.6 ps (S40), against +3.6 ps in the views' report of the same layout.

Known limits
------------

- In the base revision a window underflow is fatal. The block keeps running, but software must reset the core.
  The underflow ECO saturates the count at zero and reports the connection in ``UNDERFLOW_INFO``, and the metal
  revision also lets software clear ``FATAL`` and ``ERR_INFO``.
- Every level of release 1.4 must keep at least 5 ps of hold at FF on every macro pin, because the macros'
  views are estimates without a fast corner of their own. The hold repair of the base and of the derivative works
  to 10 ps more at the SRAM clock pins, and the project's macro hold check holds the base, the underflow ECO and
  the metal revision to 5 ps on sign-off's FF parasitics. Release run R38 gives
  15.15 ps at ``u_subcmd_table.g_ram[4].u_sram.u_macro/wdata_in[14]`` in all three, on the FF parasitics of
  S40, S41 and S42. 371 of the 5,769 macro input pins have no hold check there: 39 ``wclk`` pins, and 320
  ``wmask_in`` and 12 ``wdata_in`` pins that constants drive.
  The macro's hold figure is the kit's typical-only estimate with the 10% derate of our
  constraints, so the real macro's fast view, or a clock that reaches the macro later than our extraction says,
  can still turn such a pin into a hold violation. The chip must time the SRAM inputs with the real macros' fast
  views before tape-out.
- The floorplan and the 40 macros of the released revisions hold for ``NUM_CONN`` = 80 only, and the
  derivative's outline and 41 macros for 96 only. Another value changes the sub-command macro count and the
  outline.
- The block expects header and data digests on each PDU, no padding, HLEN 24 and PDO 28. It does not check the
  reserved header bytes.
- A late framing error and a data digest error are seen after some of the PDU's data have been written to host
  memory. The parent completes with ``LOST`` or ``DDGST``, and the buffer must be treated as invalid.
- One connection abort runs at a time. Further requests wait and are merged by connection.
- The SRAMs are the kit's fakeregfile_128x64 and fakeram_256x64. They have abstract views and typical-only timing,
  no layout in the GDS, no built-in self-test, and they are outside the scan chains. Each figure that involves
  them is an estimate, and the chip must replace them with real macros of the same pins and size.
- In every revision the range failure behind an underflow aborts the connection, and the abort zeroes the count
  before anything reads it, so the ECO's clamp is not seen at the ports.
- Each ECO revision's final netlist is checked against its patched RTL by the project's equivalence step, and by
  the sign-off command against its synthesis-level netlist (the base's synthesis netlist with the underflow
  patch, and for the metal revision also the metal gates). The sign-off command's RTL check can rest compare
  points on random cycles instead of a proof: it rests the next states of 76, 74, 77 and 76 registers in the
  base, the underflow ECO, the metal revision and the derivative on them, the data digest syndrome registers of
  the ingress among them (sign-offs S40 to S43).
- ``ahb_hresetn`` drives ``ahb_hreadyout`` high directly while it is low. It must stay low for at least three
  ``ahb_hclk`` edges, or see ``ahb_hready`` high at one of them, and the masters and the fabric must leave reset
  no earlier than it (*Bordeaux-RDS interface*, Resets).
