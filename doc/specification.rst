Bordeaux-RDS specification
==========================

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port. It takes host read commands of up to
2 MiB from the queue engine, cuts each into segments, issues each segment as a sub-command on the least loaded
connection of the command's path group, and places the C2HData payload that the TCP offload engine returns into
host memory through a 32 KB staging buffer. The data path moves one 256-bit beat in each cycle of ``core_clk``
(640 ps, 1.5625 GHz). Software reaches the block over AHB-Lite on ``ahb_hclk`` (2.0 ns), which is asynchronous
to the core.

The block is one flat level on ASAP7. ``NUM_CONN`` is 80, the size at which trial placement came nearest
85,000 placed cells (84,916 in run R02, against 92,305 at 96 in run R01), and the block then has 40 SRAM macros.
A flat level keeps the whole clock tree in one run, which we need to hold insertion delay to 380 ps and skew to
60 ps. What is seen at the ports and registers is given in *Bordeaux-RDS interface* and is not repeated here.
This document gives the structure behind it, its timing and its physical plan.

Sizes, delays and power below are derived from the ASAP7 kit and are estimates, except where a figure names the
run that measured it. Figures that involve the SRAM macros rest on their typical-only timing models.

Data flow
---------

A command is accepted by the intake, takes one of 256 parent tags, and has its host address written into the
parent address RAM and its handle and byte count into the expected-count RAM. The issue unit cuts the command
into segments in order. For each segment it picks a connection, takes a free slot, writes the sub-command table
entry, credits the connection's outstanding bytes and presents the sub-command.

PDUs arrive whole on the stream, interleaved between connections. The ingress pipeline checks each header, reads
the entry for the connection and slot that the command ID names, checks the data offset against the bytes
already received, debits the connection's window, adds the offsets to the parent's host address, rotates the
payload to the host byte offset and writes it into staging lines with byte masks. The data digest is checked as
the last beat passes.

The drain sends staged lines in arrival order as host writes. Once a PDU's lines have left and its data digest
has been checked, the drain adds the PDU's bytes to its parent's count. A parent whose count reaches its
expected bytes completes, and its tag returns to the intake.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rds_pdu_ingress``
     - skid register on the stream, PDU framing, header fields, ``pdu_tready``
   * - ``rds_crc32c_header``, ``rds_crc32c_data``
     - header digest over bytes 0 to 23, data digest at 32 bytes a cycle with a byte count for the last beat
   * - ``rds_lookup``
     - sub-command table and parent address reads, entry and range checks, entry update with a one-deep
       bypass, debit request, host address
   * - ``rds_conn_state``
     - ``NUM_CONN`` connection rows in flops: outstanding bytes (24), window (24), enable, eight slot bits,
       57 flops a row and 4,560 in all at 80 rows.
       One debit read-modify-write port, one credit read-modify-write port, four issue read ports, a
       configuration write port, slot set and clear enables, abort disable and clear
   * - ``rds_conn_abort``
     - abort queue, disable, drain wait, walk of a connection's eight entries, lost-byte updates
   * - ``rds_subcmd_table``
     - ``NUM_CONN`` x 8 / 128 macros (five at 80). Read port A for the lookup, and read port B for the abort's
       walk, below the lookup. One write port shared by the lookup, the abort and the issue, the scrub after reset
   * - ``rds_cmd_intake``
     - descriptor queue, parent tag allocation, parent address and expected-count writes, ``DESC`` check
   * - ``rds_issue``
     - segmenting, connection choice, slot allocation, credit, sub-command output, ``NOPATH``
   * - ``rds_parent_table``
     - parent address RAM, expected-count RAM and count RAM
   * - ``rds_aligner``
     - byte rotation to the host offset, byte masks, line addresses
   * - ``rds_staging``
     - eight banks, circular line allocation, per-PDU line descriptors, nearly-full flag
   * - ``rds_drain``
     - host write output, the parent counter read-modify-write, completion queue and ``cpl_*`` output
   * - ``rds_regs``
     - AHB-Lite slave, register map, core-in-reset flag, request and acknowledge crossing, core registers
   * - wrappers
     - ``rds_sram_rf_128x64``, ``rds_sram_sp_256x64``, ``rds_clock_gate``, ``rds_sync``, ``rds_reset_sync``

SRAMs, clock gates and synchronizers are only instantiated through their wrappers. Each interface port is
registered at the block edge, and the ``valid`` and ``ready`` outputs are gated by the asynchronously asserted
reset of their domain.

Memories
--------

Both clocks of each two-clock macro are ``core_clk``. The design does not rely on a read and a write of one
address in the same cycle. The shipped simulation models of both macros are wrong or empty, so the project keeps
models of its own with the LEF's pins.

Each macro's clock runs through a clock gate that is enabled in the cycles in which a port reads or writes, with
``scan_en`` forcing it on. The kit's Liberty charges 2.7 pJ at every edge of each macro clock pin, enabled or
not, so a free-running register file would draw 8.4 mW at 1.5625 GHz, while a staging macro reads in only 10% and
writes in 20% of the bench workload's cycles. One gate serves both ports of a register file, so that the clock
tree sees one sink per macro. The gates are ``ICGx8DC`` in the layout, placed at the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
     - Instances
   * - staging
     - fakeregfile_128x64 (1R1W, bit mask)
     - 32
     - 8 banks of 4 lanes. Lane L holds bytes 8L to 8L+7 of a 32-byte line. Line n (0 to 1023) is in bank
       n mod 8, row n div 8
     - ``u_staging.g_bank[B].g_lane[L].u_sram.u_macro``
   * - sub-command table
     - fakeregfile_128x64
     - 5
     - macro M holds connections 16M to 16M+15, row {conn[3:0], slot[2:0]}
     - ``u_subcmd_table.g_ram[M].u_sram.u_macro``
   * - parent host addresses
     - fakeram_256x64 (single port)
     - 1
     - word = ``HADDR`` of the tag
     - ``u_parent_table.u_addr_ram.u_macro``
   * - parent expected counts
     - fakeregfile_128x64
     - 1
     - row tag[6:0], half tag[7] (bits 31:0 or 63:32) holds {handle[9:0], expected[21:0]}
     - ``u_parent_table.u_expect_ram.u_macro``
   * - parent counts
     - fakeregfile_128x64
     - 1
     - same rows and halves, {status[3:0], count[21:0]} in bits 25:0 of the half. Status bits are
       ``DDGST``, ``LOST``, ``NOPATH``, ``DESC`` from bit 0
     - ``u_parent_table.u_count_ram.u_macro``

The staging size is 32 macros of 128 x 64 bits, 32 KB, and 1024 lines. The sub-command table needs
``NUM_CONN`` x 8 / 128 macros, 80 x 8 / 128 = 5, so the block has 40 macros: 32 staging, 5 sub-command, the
parent address RAM and the 2 counter RAMs. The 41 macros of the first plan held at ``NUM_CONN`` = 96 only.

.. list-table:: Sub-command table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 8:1
     - parent tag
   * - 20:9
     - segment index (12 bits, 4096 segments of 512 bytes in 2 MiB), ``SEGLO`` is bits 4:0
   * - 24:21
     - ``SEGSHIFT``, so that the segment offset is index << (9 + ``SEGSHIFT``)
   * - 42:25
     - segment length, 1 to 131,072
   * - 60:43
     - bytes received
   * - 63:61
     - zero

The count row of a parent is written back as zero when the parent completes, so a new parent on the same tag
starts from zero. After a core reset the scrub writes zero into all rows of the sub-command table and of the
count RAM.

Ingress pipeline
----------------

A header beat is accepted into the input register at edge 0. Past the input slice a beat does not stall. While
staging or the descriptor queue is nearly full, the hold keeps beats in the input slice, and the latency limit
of 7 cycles leaves that wait out as contention. The
lookup reads the sub-command table through read port A, which goes ahead of the abort's read port B, and the
table's write port also gives the lookup priority. The parent address read goes ahead of a command's write,
and staging takes one beat a cycle. The only bypass is the one-deep bypass of an entry's received count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - 1
     - header fields, framing and header digest results. Sub-command table and parent address read requests,
       which the macros sample at edge 2. One-hot row select of the connection
   * - 2
     - macro read data valid after this edge
   * - 3
     - entry check (no abort waiting or running on the connection, valid, parent tag, ``SEGLO``) and range
       check. Entry update (received count), and the slot clear request when the segment is complete
   * - 4
     - debit request (one-hot row and complemented DATAL) for a header that passed the lookup. Host address and
       rotation amount
   * - 5
     - window debit, the single-cycle read-modify-write of the connection's outstanding bytes in cycle 4.
       Rotated beat on the bank write bus, with a byte mask, row and write enable for each bank
   * - 6
     - macro writes. The first payload byte is in staging

The first payload byte lies in the header beat (stream bytes 28 to 31) and is written at edge 6, one cycle inside
the limit of 7.

The read in cycle 2 is the tightest step of the pipeline. The kit's Liberty of fakeregfile_128x64 gives 218 ps
from clock to read data, and 240 ps with the 10% derate that our constraints put on typical-only views. That
leaves 640 - 240 - 20 = 380 ps, less the flop's setup, for the entry and range compares beside each macro and
the 5:1 select of their one-bit results.
The write at edge 6 needs 50 ps of setup at the macro (55 ps derated), which leaves 565 ps for the write bus to
reach all eight banks.

A PDU is at least 33 bytes (24 header, 4 header digest, at least 1 data byte, 4 data digest), so it takes at least
two beats, and two headers are at least two cycles apart anywhere on the stream. For the next header on the same
connection and slot, two cycles later, the macro read happens in the cycle in which the first header's update
is written. The lookup takes the received count from the update register then. A header four cycles later reads
the macro after the write has landed, so one bypass stage is enough. The window debit of the first header is
written at edge 5, and the second header reads it at edge 6, so the window loop stays single-cycle.

Window loops
------------

The outstanding bytes of a connection are changed by two read-modify-write loops of the same depth. The debit
loop subtracts DATAL for a header that passed the lookup, and the credit loop adds the length of an issued
segment. Each loop reads one row through an 80 to 1 one-hot AND-OR mux, adds or subtracts 24 bits, fans the result
out to the 80 rows and writes it into the selected row through a next-state select. The one-hot row select and
the complemented DATAL (or the segment length) are registered one edge earlier, the adders sit at the centre of
the counter array, and both loop cones use SLVT cells. A debit and a credit on the same connection in one cycle
are decided by a compare of the registered connection numbers. The debit is written and the credit waits one
cycle. The compare ends in selects and clock gate enables, off both loops.

In the RTL as built, each loop's 80 to 1 read happens one edge earlier than the write. The debit's row is
registered one-hot at stage 3 and its count into ``debit_current``. The issue keeps ``member_count``, a copy of the
outstanding bytes of each of the four members, loaded when it reads the path group, and loads ``credit_current``
from it when it picks. Every write that lands on a row in the edge at which its copy is taken, a debit, a credit or
an abort's clear, is forwarded into the copy with the rows' own priority, so the copy always equals the row when it
is used. The loop that closes in one cycle is then the register, the shared adder (a prefix network), the fan-out
and the row select. This replaced the plan's read of the row inside the loop, which missed placed timing by 46 ps.
The restructuring was proved cycle-exact by comparing every port at every clock edge over all bench runs, and the
copies were checked against their rows at every use in a simulation with assertions.

Both loops must close with at least 70 ps of setup slack at SS, placed and routed. The reserve pays for the ECO's
clamp (*Bordeaux-RDS design review*, DR-5 and DR-8). Repair alone stops at zero slack, so layout times the paths
from the count registers to the rows 70 ps short of the period (a constraint of the flow only, which sign-off
and the views do not read), and cells of the loops' units on paths with less than 80 ps of slack are moved to
SLVT after each repair and on the routed layout. That target keeps the repair's worst end negative until the
routed layout, and a repair that misses its worst end leaves the others where they are, so every repair is set
to close the other ends within reach as well. Run R07 holds 128 ps on the debit loop and 118 ps on the credit
loop.

We estimate the loop from the kit's SS Liberty (0.63 V, 100 C) of the SLVT sequential, simple, AO and OA cells and
of the SLVT inverters and buffers, interpolated at each stage's input slew and load. Loads are the receivers' pin
capacitances from the same Liberty plus the wire. Wire delay is the Elmore delay of the stage's wire, using the
kit's RC setup: 32.3 ohm/um and 0.173 fF/um for signal wires, 19.3 ohm/um and 0.172 fF/um on M5, and
11.9 ohm/um and 0.176 fF/um on M6. The wire lengths assume a counter array of about 60 by 60 um.

The table was drawn for 96 rows. At 80 rows the read tree keeps its depth, because the last NAND4 still takes
four groups of up to 24 rows, and the array shrinks to about 55 by 55 um, so the estimate stands as a bound.

.. list-table:: Debit loop at SS, SLVT
   :header-rows: 1

   * - Stage
     - Cell
     - Wire
     - Delay (ps)
   * - clock to output, driving the two loop reads and one buffer to the issue ports
     - SDFHx1
     - 4 um
     - 63.0
   * - read, 2 rows
     - AOI22x1
     - 3 um
     - 25.7
   * - read, 8 rows
     - NAND4xp75
     - 8 um
     - 28.3
   * - read, 24 rows
     - NOR3x2
     - 20 um
     - 26.7
   * - read, 96 rows, to the centre
     - NAND4xp75
     - 25 um, M5
     - 44.3
   * - generate and propagate
     - NAND2x1
     - 2 um
     - 37.9
   * - prefix levels 1 to 5
     - OAI21x1, AOI21x1
     - 2 to 12 um
     - 145.3
   * - sum
     - XNOR2x2
     - 2 um
     - 41.8
   * - fan-out to four quarter trunks
     - BUFx12f
     - 40 um, M6
     - 25.0
   * - fan-out to 24 rows
     - BUFx6f
     - 30 um, M5
     - 32.7
   * - next-state select
     - AO22x1
     - 1 um
     - 26.9
   * - setup
     - SDFHx1
     -
     - 18.2
   * - total, 14 gate levels
     -
     -
     - 515.8

.. list-table:: Loop budget at SS
   :header-rows: 1

   * - Item
     - SLVT
     - LVT
     - RVT
   * - path from the table (ps)
     - 516
     - 628
     - 841
   * - with the 5% late derate on cells and wires (ps)
     - 542
     - 660
     - 883
   * - available: 640, less 20 setup uncertainty and 10 local skew between row clock gates (ps)
     - 610
     - 610
     - 610
   * - setup slack (ps)
     - +68
     - -50
     - -273

The credit loop has the same depth with an adder in place of the subtractor, so it gets the same estimate. At
+68 ps both loops sit 2 ps under the 70 ps reserve, which is inside the accuracy of this estimate. The loops
need the SLVT cone, since LVT misses by 50 ps. The first routed layout falls far short of the estimate, with
-10.1 ps on the credit loop and +9.7 ps on the debit loop at SS (run R04), and the loops go back to the RTL.

The ECO clamps the debit result at zero with the subtractor's borrow. The borrow drives 24 AND2 gates through a
buffer, and the AND2 sits between the sum and the fan-out. In series, the buffer (BUFx6f, 24 loads and 15 um)
and the AND2x2 cost 62.9 ps in SLVT at SS, 66 ps derated, and 95 ps in RVT. Where the borrow's buffer runs beside
the sum gate, the added delay falls to about 21 ps. With the serial cost, the ECO loop would keep about +2 ps.

We therefore time the ECO's patch on the routed base (*Bordeaux-RDS design review*, DR-5). If the clamp meets
the clock there, the ECO clamps in the loop. Otherwise the ECO uses the fallback described under ECO readiness,
which puts nothing into the loop. On the base of run R06 the clamp missed by 151 ps. Since run R10 the flow
prepares the base for it (ECO readiness), and on the base of run R12 the clamp meets the clock, so the ECO
clamps.

The eight slot bits of a row are set and clear flops. The issue sets a bit and the ingress clears a bit through
separate enables, both applied to the current value, so an allocation and a release on one connection in the
same cycle both take effect.

Issue path
----------

The issue unit starts at most one segment every two cycles, and only one choice is in flight. A segment of 512
bytes comes back as at least 17 beats (512 data bytes and 32 bytes of header and digests), so this rate is more
than eight times what the stream needs at the smallest segment size.

A choice reads the outstanding bytes, window, enable and slot bits of the up to four members of the path group
through the four issue read ports. The outstanding bytes can only fall
between that read and the credit, through debits and aborts, so a member that had room still has room. The
credit reads the current value again through its loop and does not write back a stored copy. A member at or
above ``NUM_CONN`` counts as disabled.

The command ID of a sub-command is {parent tag, slot, ``SEGLO``}. The parent address read can therefore start at
edge 1 together with the table read, and a stale or corrupt ID fails the entry check because the entry's parent
tag or segment index differs.

Commands and completions
------------------------

The intake holds a small descriptor queue and allocates parent tags from a free list. A command whose
``LENGTH`` is 0 or above 2 MiB takes a tag, issues nothing and completes with ``DESC`` through a zero-byte
update of its count, which still compares the count with the expected bytes.

A command whose path group has no enabled member when one of its segments is due issues nothing more. The issue
sends its unissued bytes to the count with ``NOPATH`` and goes on with the next command. Without this, one path
group whose connections were all disabled would hold the intake, since commands issue one at a time in arrival
order. A member that is enabled but has no free slot or no room makes the issue wait.

The drain's counter pipeline takes one update at a time: a PDU's bytes, an abort's lost bytes or a command's
unissued bytes. It reads the count and expected rows, adds, merges the status, compares, and writes back the sum,
or zero on completion, with a bypass for back-to-back updates of one tag. PDU updates come at most once in two
cycles, because PDUs are at least two beats, so at least half the cycles are free for abort and issue updates. A
completion enters the completion queue, and the tag is freed when it does.

Tags t and t + 128 share a row of both counter RAMs, and the macro returns unknown data for a row that it writes
at the same edge. An update whose partner tag is in the add stage therefore waits a cycle, so that its read never
meets the partner's write-back. A command's parent write waits in any cycle in which the pipeline reads its row,
and updates to that row wait while the write is pending, so the write goes through within a few cycles.

Errors and aborts
-----------------

The PDU checks run in the order of *Bordeaux-RDS interface*, PDU stream. A PDU that fails any of them is
dropped up to its ``pdu_tlast``. A framing, header digest or range error aborts the connection, and a lookup
failure does so only if the connection is enabled, because NVMe/TCP treats these as fatal transport errors and
does not resend the data.
Without the abort, the PDU's slot, window bytes and parent tag would be held for ever.

*Bordeaux-RDS interface* settles these points of the design:

- DATAO must equal the bytes already received for the segment. The range check is therefore also an order check,
  and a repeated or reordered PDU on a segment fails it instead of completing the read with bytes that were
  never written.
- A range failure on a lookup hit debits its DATAL from the window and aborts the connection. Only headers that
  passed the lookup touch the window, so a stale command ID does not debit. Because a placed PDU cannot exceed
  its segment, the debit of a range failure is the only way the count can go below zero. Debiting it keeps a
  duplicate or excess delivery visible as a window underflow, which the ECO needs as its trigger.
- A ``pdu_tlast`` or ``pdu_tkeep`` that disagrees with PLEN is seen only at the end of the PDU, when some of its
  lines may have left. The drain closes the PDU there, counts its DATAL toward the parent with ``LOST`` and the
  connection is aborted. The abort's walk counts only the bytes that the segment has not received, so no byte is
  counted twice.
- A data digest error leaves the PDU placed and the connection running, and marks the parent ``DDGST``.

A window underflow sets ``FATAL`` bit 0 and the count wraps. In the base revision underflow is fatal and
``UNDERFLOW_INFO`` reads zero.

An abort, from an error or from a write of ``ABORT``, runs in four steps:

1. From the request on, the lookup refuses the connection's headers and the issue no longer picks it. A
   request that a refused header raises is merged with the waiting one. When the abort starts, it clears the
   connection's enable, with priority over a configuration write in the same cycle.
2. The abort waits at least 6 cycles after the disable, so that every header that passed its entry check before
   the request has written its entry update and debit, and until no issue choice is in flight.
3. It reads the eight entries through read port B of the table. Read port A of the lookup goes first, so the walk
   reads in cycles without a header. Each valid entry's remaining bytes go to its parent's count with ``LOST``,
   and the entry is cleared through the write port, below the lookup's priority.
4. It sets the outstanding bytes to zero and clears all eight slot bits.

The wait of step 2 is what keeps a byte from being counted both as placed and as lost. The lookup tests the
abort, not the enable, so the segments outstanding on a connection that software disables still complete, and a
late PDU after an abort or a core reset misses the cleared entries and is dropped without a further abort, since
its connection is disabled. One abort runs at a time.
Requests are queued, and a request for a connection that is already waiting or aborting is merged.

Staging and drain
-----------------

Lines are allocated from a circular buffer of 1024 in arrival order. A flop queue holds one descriptor per PDU:
first line, line count, host line address, first and last byte masks, parent tag, byte count and, once known,
the data digest result. This is how each line carries its host address.

Because the header is 28 bytes, almost every beat straddles two host lines. Consecutive lines sit in different
banks, so one beat writes the tail of line n and the head of line n+1 in the same cycle, with one byte mask for
each bank. A line may drain only after its last piece is written.

The drain sends one line a cycle. A PDU of DATAL bytes at host offset h (0 to 31) within its first line covers
floor((h + DATAL - 1) / 32) + 1 lines, at most floor((DATAL + 30) / 32) + 1, and takes
floor((DATAL + 31) / 32) + 1 beats. It needs no more lines than beats, so the drain keeps up with the stream
while ``hw_ready`` stays high. A host line that two PDUs share is sent twice with disjoint strobes, in arrival
order.

``pdu_tready`` falls when staging or the descriptor queue is nearly full. The margin must cover what is already
past the decision: the registered ``pdu_tready``, the skid register and the six pipeline edges, at most 9 beats.
Within a PDU the line count is at most the beat count, so these beats need at most 10 lines, and at most 5
descriptors since PDUs are at least two beats. The thresholds must leave at least that room.

Lines drain as soon as they are written, so a PDU larger than the staging buffer cannot deadlock. The drain adds a
PDU's bytes to its parent's count only when its lines have left and its data digest has been checked. A parent
therefore cannot complete ahead of a digest result, and its completion carries ``DDGST`` when any of its PDUs
failed.

Clocks, resets and test
-----------------------

``core_clk`` and ``ahb_hclk`` are asynchronous. An AHB access to a core register raises a request that crosses
into the core with a synchronizer, and the core's acknowledge crosses back. The transfer is held in wait states
meanwhile, about eight ``ahb_hclk`` cycles. The request's address and data registers are held stable while the
request is up and have no reset. No port is on a divided or generated clock.

Each domain has a reset synchronizer of two non-scan flops that assert asynchronously and release on the second
edge. A third synchronizer on ``ahb_hclk`` takes ``core_rst_n``, and a two-flop synchronizer takes its output into
the core-in-reset flag of the AHB domain, because that output asserts at once and must reach every state bit of
the slave at the same edge. Flops inside use synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In test mode the
synchronizers pass the reset pin straight through.

A core reset alone does the following:

- ``cmd_ready``, ``pdu_tready``, ``sub_valid``, ``hw_valid`` and ``cpl_valid`` fall as soon as ``core_rst_n``
  falls, since each is gated by the asynchronous reset, so no transfer is taken into registers that are being
  cleared.
- All connection, parent, staging and register state of the core is cleared.
- After release, the sub-command table and the count RAM are scrubbed for 128 cycles with ``cmd_ready`` and
  ``pdu_tready`` low, so that no entry from before the reset matches a late PDU.
- The core-in-reset flag sets at the second ``ahb_hclk`` edge after ``core_rst_n`` falls. While it is set, an
  access to a core register ends with an ERROR response and raises no request. The acknowledge's read data has
  no reset, so a read that the core served before its reset still returns its value. An access during the scrub waits in wait states.

An AHB reset alone leaves the traffic running. It clears ``IRQ_ENABLE`` and the slave's own state. A core write
that was already requested completes in the core. After either reset no new request is raised until the
acknowledge of the last one has fallen.

AHB-Lite expects a slave to drive ``HREADYOUT`` high in reset, because a fabric whose data-phase select resets to
this slave passes its ``ahb_hreadyout`` to the master. The pin ``ahb_hresetn`` therefore forces ``ahb_hreadyout``
high directly, through one gate, while it is low. No flop samples the pin outside the synchronizer, whose first
stage feeds only its second. The slave's address-phase registers lie outside the synchronized AHB reset, so an
address phase presented in the first cycle after ``ahb_hresetn`` rises is captured while the internal reset is
still releasing, and is served when it ends, with ``ahb_hreadyout`` low in its data phase until then. Without
that capture the access would be lost and still answered OKAY.

A phase captured in reset is held at a reset edge with ``ahb_hready`` low only if it has not been served, and
only for two such edges. The internal reset ends at the second edge after the pin rises, or at the third when
the first stage went metastable, so a real first-cycle access is never older than that. A phase still held at a
third reset edge with ``ahb_hready`` low was cut by a new reset and is dropped. This keeps two kinds of phase off
the port:

- a phase left from before the reset, or an unknown one from power-up, which the first reset edge with
  ``ahb_hready`` high replaces with the idle phase that the masters drive in reset
- a phase held through a second reset while another slave holds ``ahb_hready`` low, which would otherwise be
  served after it with whatever write data the bus then carried

The design assumes that ``ahb_hresetn``, once asserted, stays low for at least three ``ahb_hclk`` edges, or that
``ahb_hready`` is high at one of its edges in reset, as it is in an AHB-Lite system whose slaves all drive
``HREADYOUT`` high in reset. The masters and the fabric must leave reset no earlier than ``ahb_hresetn`` rises,
because a non-idle phase captured while the pin is still low would pull ``ahb_hreadyout`` low at the pin's rise,
asynchronously to ``ahb_hclk``. The path from the pin to the port is a false path in the SDC for the same reason:
the fabric samples nothing while the pin is low.

Scan is full. Flops are swapped to scan flops after the floorplan and stitched by location after global
placement. There are 16 chains: chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ahb_hclk``. Chains stay in
one clock domain and do not end on a synchronizer's first stage. The reset synchronizers and the SRAM macros are
outside the chains. Of the base layout's 16,511 scan flops (run R37), 112 are in the AHB domain and make up
chain 15. The other 16,399 are shared out so that chains 0 to 14 hold 1,093 or 1,094 flops each. A load takes 1,094
shift cycles, about 10.9 us at the 100 MHz shift clock. The underflow ECO adds its 15 flops to chains 3 and 4,
which then hold 1,101 and 1,100.

Clock gates are ASAP7 ICG cells behind ``rds_clock_gate``, with the test enable driven from ``scan_en``. The
connection state has one gate per row, since only a few rows change in a cycle.

Threshold voltages
------------------

LVT is the default. SLVT is used for the cones below, which the timing above needs. SLVT is limited to 32% of the
cells, 27,200 of 85,000, and a project script counts the share on each layout.

.. list-table:: SLVT estimate
   :header-rows: 1

   * - Cone
     - Cells
   * - both window loops: 1,920 counter flops, their next-state selects, two read trees, adders and fan-out
     - 6,600
   * - header and data CRC32C
     - 7,500
   * - aligner
     - 1,500
   * - address add and range and entry checks
     - 600
   * - clock tree buffers and gates
     - 400
   * - total
     - 16,600 (20%)

That leaves about 10,600 cells for timing repair before the limit. The loop figure scales the first estimate
(7,900 cells at 96 rows) to 80 rows. The first routed layout has 3.7% SLVT (run R04).

Floorplan
---------

The outline is a 1.5 to 1 die at 62% starting utilization of cells and macros over the core. The core sits
2.16 um (8 rows) inside the die on all sides. With die height h, margin m = 2.16 um and the cell and macro areas
from the netlist:

   (1.5 h - 2 m) (h - 2 m) = (A_cells + A_macros) / 0.62

and h is rounded up to a step of 1.08 um (4 rows and 30 sites). The macro area follows from the kit's LEF sizes,
8.36 x 33.6 um (280.9 um2) for fakeregfile_128x64 and 16.72 x 42.0 um (702.2 um2) for fakeram_256x64, so
39 x 280.9 + 702.2 = 11,657 um2. The frozen netlist (commit 77bd5c8, run R05) has 11,060 um2 of cells, against
our first estimate of 12,500 um2. The core then needs 22,717 / 0.62 = 36,641 um2, which gives h = 159.9 um,
rounded to 160.92 um. The die is 241.38 x 160.92 um and the core 237.06 x 156.60 um (580 rows of the kit's
0.27 um site height), at 61.2% after the rounding.

**This outline is fixed with the RTL freeze.** The flow still derives it from the netlist, and gives exactly
these figures for the frozen netlist.

The plan follows the nets between the units. Run R04 counted them in the netlist for each pair of unit groups,
and the heaviest pairs are these:

.. list-table::
   :header-rows: 1

   * - Groups
     - Nets
   * - connection state and issue
     - 5,342
   * - staging macros and drain
     - 2,049
   * - staging logic and drain
     - 1,842
   * - issue and register block
     - 1,029
   * - aligner and staging
     - 621

The connection state and the issue exchange the most nets and sit together. The other heavy pairs are the
datapath, which runs from the PDU pins at the west through the aligner and staging to the drain and the host
write pins at the east, and the issue's configuration from the register block. None of them needs to pass a
macro. The macros therefore stand in two rows along the north and south edges, and the middle of the core is left
to the logic and the datapath, on every routing layer. The placer is not held to regions, so the pins and the
macros set where the units go. In R04 the connection-state array lies across the middle of the core.

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - Pairs, west to east
     - Pin channel
     - Orientation
   * - north, at the top of the core
     - parent address RAM and sub-command macro 0, sub-command macros 1 and 2, 3 and 4, then 7 staging pairs
     - 6.05 um
     - R0 and MY, read pins at the bottom
   * - south, at the bottom of the core
     - 9 staging pairs, then the count and expected-count RAMs at the south-east corner beside the drain
     - 6.91 um
     - MX and R180, read pins at the top

- Each row holds ten face-to-face pairs, whose pins face each other across a shared channel. Neighbouring pairs
  stand back to back.
- The address RAM and the sub-command table sit at the north-west above the lookup and the intake, so that the
  lookup's reads and the intake's address writes stay short.
- Each staging lane (one 64-bit slice of all eight banks) takes eight staging slots of its own, counted west to
  east over both rows, with the banks in order. Lane 0 is at the west end and lane 3 at the east end, so a lane's
  write bus and its 8 to 1 read select stay within about a quarter of the core's width.
- Macros keep R0, MY, MX or R180, so that their M4 supply bars stay horizontal under the M5 straps. A
  fakeregfile has its signal pins on M4 at its west edge in R0.
- Macros have halos of 1 um, and the rows are cut 1 um around them, which leaves 4.05 and 4.91 um of rows in the
  north and south channels.

Macros stand on the site grid, so a fakeregfile takes 8.37 um and the address RAM 16.74 um. With n staging pairs
in the north row, that row has 3 + n channels and the south row 17 - n. The staging pairs are shared out so that
the narrower of the two channels is as wide as it can be:

   north channel = (237.06 - 16.74 - (5 + 2n) x 8.37 - (3 + n) x 0.054) / (3 + n)

   south channel = (237.06 - (34 - 2n) x 8.37 - (17 - n) x 0.054) / (17 - n)

where 0.054 um is the site between the backs of neighbouring pairs. n = 7 gives 6.08 and 6.91 um, 6.05 and
6.91 um on the site grid (run R05). With n = 6 the south channel would fall to about 4.8 um, and with n = 8 the
north one to about 4.0 um. The north row is set on the 2.16 um grid below the top of the core and the south row at the lowest
height at which its mirrored M4 pins lie on M4 tracks. That leaves the middle from y = 35.78 to 123.12 um,
87.34 um high, and 78.70 um beside the taller address RAM. Across it M4 and M6 give about 3,000 west-to-east
tracks after the M6 straps, against about 950 wires of the datapath (the write bus with its masks and enables,
the read bus, and the bank addresses).

The router needed three rules at the macros' pin edges (run R04), because the macros' M4 supply bars start 24 nm
behind their signal pins:

- A macro whose pins face west (R0 and MX) is moved west by less than one M5 pitch, so that its pins lie midway
  between two M5 tracks. With a track inside a pin, the router drops its via there and the via's M4 end comes too
  close to a supply bar.
- An M5 obstruction 0.1 um wide covers the strip behind each pin edge, from 24 nm inside the macro and over its
  full height, so that the vias stay in the channel.
- The backs of neighbouring pairs keep one site apart, because their M1 to M3 obstructions may not touch.

These took the router from 3,420 violations to 139, 27 and none. In global route, M2 and M3 keep a fifth of their
tracks and M4 to M7 a tenth, and every connection-state and issue cell keeps a free site on each side. That
cleared the congestion that remained in a band through the connection-state array at y = 77 um (R04).

The first plan stood the macros in columns from west to east: the sub-command pair, four staging pairs and the
counter RAMs. Each stack was then a wall across nearly the whole core height. In run R03 the sub-command pair
with the address RAM covered 154.8 of 159.8 um, and each staging column 134.4 um. The macros block M1 to M4, and
of the layers above them only M6 runs west to east, so the 2,600 to 3,200 nets that crossed each wall had M6
alone. Global route overflowed by 14,294 tracks, 10,822 of them on M6, and with a later netlist failed with
21,729 tracks over, 16,553 of them on M6 (R03). Columns repaired with split stacks, channels through them and
soft blockages still left 5,218 tracks over (R04), which only channels wider than the core allows could fix. The
bands leave no overflow in global route and no violation in detailed routing (R04). In the bands no macro stands
above another, so the height conflict of *Bordeaux-RDS design review*, DR-9, does not arise. The change is
AC-1 there.

Pins are spread evenly along the stretch of edge in front of the logic that serves them, on alternating layers
where they are dense. Byte lanes keep each strobe next to its data byte. Positions below are measured from the
south end of the west and east edges and from the west end of the north and south edges.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Stretch and layers
     - Pitch on one layer
   * - west
     - PDU stream between the macro rows, controls in the middle of the data bytes
     - 298
     - 37.8 to 112.5 um (74.7 um), M4 and M6
     - 0.50 um
   * - north
     - command intake over the address RAM and the sub-command table, sub-commands east of it
     - 130 and 98
     - 4.2 to 70.1 um (66.0 um) and 70.1 to 110.9 um (40.8 um), M5 and M7
     - 1.02 and 0.83 um
   * - east
     - completions and host writes between the macro rows
     - 388
     - 37.8 to 121.1 um (83.3 um), M4 and M6
     - 0.43 um
   * - south
     - AHB-Lite with ``ahb_hclk`` and ``ahb_hresetn`` at its west end, ``core_clk``, ``core_rst_n``, ``scan_en`` and
       ``test_mode`` at the middle, the scan ports spread along the edge
     - 89, 4 and 32
     - 61.0 to 108.1 um (47.1 um) on M5, 115.9 to 123.9 um on M5, M7
     - 0.53 um on M5

The west and east stretches end 2 um inside the middle, and the west one stops below the address RAM. The north
and south pins cross the macro rows on M5 and M7, above the macros' M1 to M4. ``core_clk`` enters at the middle of
the south edge. Each core scan chain has its pins under a strip of the core one fifteenth of its width (15.70 um),
and chain 15 has its pins at the middle of the AHB stretch. Signals route on M2 to M7, inside the limit of M7.

Clock tree
----------

The core tree is a balanced tree from the middle of the south edge. The farthest sink sits near the north-east
or north-west corner of the core, at most 117.7 + 157.7 = 275.4 um from the pin. The path below was drawn for
the first outline of 249.48 x 166.32 um and covers 286 um of wire, so it is a bound. Clock buffers and clock
gates are SLVT. The SRAM clock pins (25 fF each in the kit's Liberty of the macros) hang on leaves of the
register tree, not on a separate macro tree, so that the macros are clocked within the same skew as the flops.
Each SRAM's clock gate stands at the SRAM's pins. It is ``ICGx8DC``, which drives the two 25 fF pins in 39 ps
at SS, against 68 ps for ``ICGx4``. With the wire to the pins it is still about 35 ps slower than a leaf buffer,
so it is fed from one level above the nearest leaf, through a ``BUFx12f`` beside that level's buffer, which drives
the wire to the gate. A gate fed from the leaf's input net left the SRAM pins 35 ps later than the flops on
average, and the tree's spread at 65 ps (run R16).

The delays are from the kit's SS Liberty of the SLVT and LVT inverters and buffers and of the sequential cells
(for ``ICGx8DC``), with the port's driver from the specification's limits (``BUFx2_ASAP7_75t_L``) setting the
slew at the pin. Wire delay is the Elmore delay of each branch on M5 with the kit's RC setup (19.3 ohm/um,
0.172 fF/um). A level that splits drives both branches.

.. list-table:: Insertion delay to the farthest register at SS
   :header-rows: 1

   * - Level
     - Cell
     - Branch wire
     - SLVT cell (ps)
     - LVT cell (ps)
     - Wire (ps)
     - SLVT total (ps)
     - LVT total (ps)
   * - 1 root, north to the centre
     - BUFx16f
     - 83 um
     - 25.8
     - 30.7
     - 15.2
     - 40.9
     - 45.7
   * - 2 centre, east and west
     - BUFx16f
     - 2 x 62 um
     - 31.7
     - 38.1
     - 9.2
     - 81.8
     - 92.8
   * - 3 north and south
     - BUFx12f
     - 2 x 41 um
     - 26.5
     - 32.2
     - 4.6
     - 113.0
     - 129.6
   * - 4 east and west
     - BUFx12f
     - 2 x 30 um
     - 23.6
     - 28.7
     - 2.8
     - 139.4
     - 161.1
   * - 5 north and south
     - BUFx12f
     - 2 x 20 um
     - 21.4
     - 26.0
     - 1.6
     - 162.3
     - 188.7
   * - 6 east and west
     - BUFx12f
     - 2 x 20 um
     - 20.4
     - 24.9
     - 1.6
     - 184.3
     - 215.1
   * - 7 leaf spine, 4 gates a branch
     - BUFx12f
     - 2 x 15 um
     - 35.4
     - 41.7
     - 7.2
     - 226.9
     - 263.8
   * - 8 clock gate to 48 flops
     - ICGx8DC
     - 15 um
     - 32.5
     - 39.1
     - 7.0
     - 266.4
     - 309.7

Levels 1 to 7 hold 64 buffers, and level 8 has 256 gates or leaf buffers, which reach about 12,300 clock pins.
With the 5% late derate the insertion delay is 280 ps in SLVT against the cap of 380 ps, a margin of 100 ps. LVT
would give 325 ps (55 ps margin) and RVT 408 ps, over the cap. We keep SLVT because the margin has to absorb the
levels and detours that the tree builder adds and the heavier macro leaves (*Bordeaux-RDS design review*,
DR-10). The clock slew at the flops is 32 ps at SS and 27 ps at TT, against the limit of 60 ps at TT.

At ``NUM_CONN`` = 80 the core tree reaches about 15,900 flops and 79 SRAM clock pins over a shorter path, which
needs about a third more leaves at the same depth. The first routed layout has 272.9 ps of insertion delay and
42.0 ps of skew at SS (run R04).

A clock gate is itself a leaf driver and must be sized for its flops. In the kit's TT Liberty of the SLVT
sequential cells, ICGx2 passes the 60 ps slew limit at about 32 flops and ICGx4 at about 64. A connection row has 57
flops, so its gate must be ICGx4 or larger, and the estimate above uses ICGx8DC.

.. list-table:: Skew budget
   :header-rows: 1

   * - Source
     - Allowance (ps)
   * - levels 1 and 2, common to all paths
     - 0
   * - levels 3 to 6, residual imbalance after balancing, 4 ps each
     - 16
   * - level 7, position of a gate along its spine (7 ps of wire)
     - 8
   * - level 8, leaf load and wire (7 ps of wire)
     - 10
   * - SRAM clock pins on separate leaves
     - 10
   * - gated against ungated leaves
     - 6
   * - total, against 60
     - 50
   * - derivative, measured at SS on its final layout (run R33): the flops' own spread, and the SRAM clock pins
       beyond it
     - 30.9 + 5.2 = 36.1

Registers on port paths must also lie within 30 ps of the mean clock arrival, since the port budgets count from
that mean. They sit on leaves of levels 6 to 8 near the pins, which the tree builder balances to the mean.

The AHB tree is small, about 110 registers near the AHB pins (chain 15 holds 110), and has no insertion cap.

Power grid
----------

Power is estimated at TT, the corner of the sign-off power check, with 5 mW assumed for each SRAM macro.

.. list-table:: Power estimate
   :header-rows: 1

   * - Part
     - Power (mW)
     - Basis
   * - 40 SRAM macros
     - 200
     - 5 mW each, from the specification's limits
   * - clock
     - 21
     - about 11,500 flops clocked in a cycle (16,000 less the 4,560 connection-state flops, which are mostly
       gated), each 0.59 fJ of internal clock energy from the kit's TT Liberty of the LVT scan flop plus 0.49 fF
       of clock pin at 0.7 V, about 4 pF of tree wire, and the tree's buffers and gates
   * - data path and control
     - 25
     - activity assumed from the workload, with half the data bits toggling in a cycle
   * - leakage
     - 1
     - kit's TT Liberty, 2.6 nW for an LVT and 26 nW for an SLVT scan flop
   * - margin
     - 20
     -
   * - total
     - 267
     - 381 mA per rail at 0.7 V, 10.4 uA/um2 over the core

The macros dominate. Over one fakeregfile_128x64 the draw is 7.14 mA on 280.9 um2, 25.4 uA/um2. Logic averages
3.8 uA/um2 over its 24,960 um2, and we take twice that, 7.7 uA/um2, for the dense SLVT cones.

The limit is 2% of 0.7 V, 14 mV, on each rail. The grid is a mesh from the M9 block pins down to the cell rails
and the macros' M4 bars. M7 carries straps only to pass the current between M6 and M8. The macros have a grid of
their own, M5 straps at 1.08 um with vias down to their M4 bars, which covers the four orientations of the two
macro rows (R0, MY, MX and R180). Widths and pitches are per net (a VDD and a VSS strap in each pitch).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Share of the layer
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, on the cell rails
     -
   * - M5
     - vertical
     - 0.12
     - 2.7, 1.08 over the macros, and a pair at both ends of every channel row between two macros
     - 7%, 22% over the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 11%
   * - M7
     - vertical
     - 0.288
     - 5.4
     - 11%
   * - M8
     - horizontal
     - 1.6
     - 6.48
     - 49%
   * - M9
     - vertical
     - 1.6
     - 6.48, the block pins
     - 49%

Sheet resistances come from the kit's RC setup for M1 to M7, as its resistance per um at minimum width times that
width, and from the kit's extraction rules for M8 and M9, which the RC setup leaves out:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance at minimum width
     - Sheet resistance (ohm/sq)
     - At the strap width (ohm/um)
   * - M1
     - 70.4 ohm/um at 0.018 um
     - 1.27
     - 27.9 for M1 and M2 in parallel
   * - M2
     - 46.2 ohm/um at 0.018 um
     - 0.83
     -
   * - M5
     - 19.3 ohm/um at 0.024 um
     - 0.46
     - 3.86
   * - M6
     - 11.9 ohm/um at 0.032 um
     - 0.38
     - 1.32
   * - M7
     - 12.5 ohm/um at 0.032 um
     - 0.40
     - 1.39
   * - M8
     - 8.4 ohm/um at 0.040 um
     - 0.34
     - 0.21
   * - M9
     - 8.9 ohm/um at 0.040 um
     - 0.36
     - 0.22

Via resistances are also the RC setup's: 17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and
6.3 for V8. For each crossing we count half the cuts that its overlap holds at the connection's cut pitch: 98 for
V8, 42 for V7, 8 for V6, 4 for V5, and 2 for V4 and for the stack from M5 down to a rail.

The block is fed over its M9 pins, so M9 adds no drop inside the block. Each strap between two feeding straps is a
line loaded by current density J over its band b (its pitch) and fed at both ends a span s apart, whose largest
drop is J b r s^2 / 8, with r its resistance per um. A via array at a crossing carries the current of one pitch
by one pitch. We use the macro density (25.4 uA/um2) along the whole path over a macro row, which overstates the
drop in the pin channels.

.. list-table:: Static drop on one rail (estimate)
   :header-rows: 1

   * - Step
     - Over a macro row (mV)
     - In dense logic (mV)
   * - M8 between M9 straps (band 6.48, span 6.48)
     - 0.18
     - 0.05
   * - V8 and V7 at the M9 and M8, and M8 and M7 crossings
     - 0.24
     - 0.07
   * - M7 between M8 straps (band 5.4, span 6.48)
     - 1.00
     - 0.30
   * - V6 at the M7 and M6 crossing, 0.74 mA over the macros
     - 0.76
     - 0.23
   * - M6 between M7 straps (band 5.4, span 5.4)
     - 0.66
     - 0.20
   * - V5 at the M6 and M5 crossing
     - 0.44
     - 0.66
   * - M5 between M6 straps (band 1.08 over macros and 5.4 over logic, span 5.4)
     - 0.39
     - 0.59
   * - V4 to the macro's M4 bars (0.768 um apart)
     - 0.12
     -
   * - V2 to V4 stack from M5 to the rail
     -
     - 0.52
   * - M1 and M2 rails (band 0.54, span 5.4)
     -
     - 0.42
   * - total, against 14
     - 3.8
     - 3.0

The macro rows set the grid, with 10.2 mV of margin. The M7 straps at the 5.4 um pitch of M6 cut the M6 step to a
quarter and the M7 step to half of what a 10.8 um pitch gives, at the cost of another 5% of M7. In dense logic
the M5 straps and the vias below them are the largest steps. The stacks from M2 to M5 keep M3 and M4 on their
tracks at minimum width, since one stands on each rail under each M5 strap.

These are estimates, made for 5 mW a macro.

The 2% target is judged on the feed model of the sign-off analysis, which measures the layout at the workload's
power and feeds the grid at the chip's bumps: a square grid of 19.44 um over the die, VDD and VSS alternating,
each bump a 16 um pad that lands on the M9 straps of its net along its whole height. The requirements give no
bump pitch. We chose three M9 strap pitches (6.48 um), which is finer than a usual flip-chip bump pitch. The
analysis counts each macro at its own Liberty power at the bench workload plus the 5 mW that the specification's
limits assume for it, since the kit's SRAM Liberty is abstract.

With free-running macro clocks the macros' own power was 8.5 mW each on average, and the drop reached 2.33% on
VDD and 2.10% on VSS at the die-edge ends of the pin channels (sign-off S8 on run R15). Wider M8 and M9 straps
took VDD only to 2.23% (run R13). The macros' clock gates (Memories) cut the block's own power to 135 mW. Run
R05, with M5 at 5.4 um, had fed some channel rails from one end only and dropped 33.6 mV there, and M5 at 2.7 um
reaches both ends of most channel rows.

With the 5 mW added, the block draws 335 mW at TT and the release 1.0 layout dropped 1.93% (13.5 mV) on VDD
(run R19). The worst nodes were SRAM clock buffers at the ends of channel rows between two macros of a row,
where the macro halo cuts the M5 strap nearest the row end. Each such row end is therefore given a VDD and a VSS
M5 strap, 0.12 um wide and 0.192 um apart, 0.05 um inside the row, at both ends of every channel between two
macros of a row (40 pairs). The drop fell to 1.03% (7.18 mV) on VDD and 1.15% (8.08 mV) on VSS (run R20).

A coarser bump grid sees more drop, which the integration notes give for the chip's budget. On a 40 um grid the
worst nodes lie near the die's corners, 35 to 44 um from the nearest feed point of their net, and the drop is
set more by the spread in M8 and M9 over that distance than by the grid below M8 (run R21). The chip's drop down to the M9 pins comes on top of this
block's share.

Port budgets
------------

A port budget is the external share of the cycle, counted from the mean clock arrival at the block's registers,
and it applies to all ports of its interface, ``ready`` included. Inside, a path has the period less the budget,
the 20 ps setup uncertainty and up to 30 ps by which its port register may sit off the mean. Paths are LVT at SS,
from the kit's SS Liberty of the LVT cells, with the specification's port driver (``BUFx2_ASAP7_75t_L``) and
5 fF load, a port buffer on each port and the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Inside (ps)
     - Worst path inside
     - Path (ps)
     - Margin (ps)
   * - PDU stream
     - 288
     - 302
     - register, reset gate and buffer to ``pdu_tready``
     - 131
     - 164
   * - command intake
     - 256
     - 334
     - register, reset gate and buffer to ``cmd_ready``
     - 131
     - 196
   * - sub-commands
     - 256
     - 334
     - ``sub_ready`` to the enables of 97 output registers
     - 213
     - 111
   * - host writes
     - 320
     - 270
     - ``hw_ready`` to the enables of 353 output registers
     - 239
     - 19
   * - completions
     - 224
     - 366
     - ``cpl_ready`` to the enables of 33 output registers
     - 206
     - 150
   * - AHB-Lite
     - 1000 of 2000
     - 950
     - input to register
     - 83
     - 860

Data inputs take 83 ps and registered outputs 109 ps on all interfaces. The fan-out of a ``ready`` input is the
limit. ``hw_ready`` fanned out to all 353 host write registers leaves only 19 ps, so the host write output is a
two-entry stage in which ``hw_ready`` drives the valid and select flops only, about ten loads, which leaves about
150 ps like the completions. In scan shift the budget is 3.0 ns of the 10 ns period on all ports.

Hold at FF needs the input's data to arrive after the hold time of its register plus 8 ps of uncertainty and up to
30 ps of register offset. With an external minimum delay of 0, an input can need up to about 40 ps of hold delay.
The SRAM inputs need 50 ps of hold in the kit's Liberty of the macros, 55 ps derated, at all corners.

ECO revision
------------

The underflow ECO makes the outstanding count saturate at zero on underflow instead of wrapping, and sets a sticky
flag with the offending connection in ``UNDERFLOW_INFO``. Both revisions ship. What each shows at the ports and
registers is given in *Bordeaux-RDS interface*, Window underflow. After netlist freeze, floorplan, macros, pins,
power grid and clock tree stay frozen. At most 200 instances may be added or moved, and new flops join existing
clock leaves and scan chains.

The base revision prepares it:

- Underflow is already detected. It sets ``FATAL`` bit 0 and ``ahb_irq``, and ``rds_conn_state`` already reports
  the connection with it.
- ``UNDERFLOW_INFO`` is reserved and reads zero. Core registers reach the AHB side through one read path, so the
  ECO adds only core-domain flops and read terms.
- 60 spare gates (inverters, buffers, NAND, NOR, AND, OR, XOR, AO22, AOI22 and OA22) stand in three clusters of
  20, two beside the connection state and one beside the register block, each with a tie cell that holds the
  inputs low. They are placed after the first full global placement and are dont_touch. There is no spare flop.
- The window loops keep the reserve that the clamp needs (see Window loops).

The RTL change and the testbench change are patches in ``eco/``, which make applies to copies of ``rtl/`` and
``tb/``, so that the base's RTL, scripts and database stay as they are and make still rebuilds the base. The
patched RTL is synthesized as the base was, and that netlist is the reference of the project's equivalence step
for the ECO (``make eco-equiv``).

Sign-off's equivalence compares a final netlist with the netlist that it descends from. The ECO's final netlist
descends from the base's synthesis netlist through the base's flow and the ECO's patch, so its reference is the
ECO's synthesis-level netlist: the base's synthesis netlist with the same patch, planned on it by the same script
with plain flops for the new registers and no scan (``make eco-netlist``). Against the fresh synthesis of the
patched RTL, whose data digest XOR trees are built differently, sign-off's proof left the 32 syndrome registers
undecided. Sign-off's RTL check compares the ECO's final netlist with the patched RTL itself.

The ECO itself is a script on the base's final database (``make eco-layout``). The nets that it needs are found
in the base netlist by their function, by a bit-parallel simulation from random register values, since only the
registers keep their names: the underflow condition (borrow or excess) and, for each of the 24 result bits, the
net where the subtractor makes it. The patch has 97 cells on the base of run R37: an OR with the condition on each result bit, whose
net carries the complement, a buffer for the condition, the 15 flops of ``underflow_conn``, the flag and
``underflow_info_conn`` with their next-state gates, the address decode, the clear and the read terms. The new
flops take the scan enable and chain position of a register of their unit that has no enable. The
stage places the new cells with every standing cell locked, routes only the touched nets, sets the threshold
voltage of the changed cones by the base's policy, repairs setup by sizes and buffers on the extracted wires,
and repairs hold at SS and FF with a margin of 5 ps. The setup repair came in when the patch's new gates, placed
in filler gaps, missed the 640 ps bound of the AHB request's crossing into ``underflow_info_conn`` by 97 ps on
the base of run R16. After
placement each new flop takes the nearest leaf of its clock tree that drives flops alone, at most two new flops
to a leaf, since a flop placed by its data can lie far from the leaf of the register whose chain it joins, and
leaves that drive clock gates arrive about 90 ps early (run R15).
The base can place the underflow condition's gate by the underflow register, far from the subtractor (57 um
on the base of run R37, which left the debit loop 40.4 ps with the clamp). The stage therefore moves that gate
next to the gates that drive it, puts the condition buffer beside it and gives the gate's other loads a buffer
of their own, so that the clamp's condition makes no round trip.
The final stage, the GDS and the views then follow as for the base.

What stays frozen is listed in the ECO's sign-off configuration: ports, pin shapes and order, the outline, the
clock tree's cells and sinks (the 15 new flops aside) and the M8 and M9 grid, against the base's final layout.
``scripts/eco_disturbance.py`` counts the instances added, moved, resized and removed against the base's final
DEF, with fill counted apart, and fails above 200 added or moved.

Timed on the routed base of run R06, the clamp missed setup by 151 ps at SS, though the loops held 118 and 128
ps there. The condition arrives about 45 ps after the last sum bit and then drives 24 gates, and every result
bit waits for it. The low bits' fan-out trees, which the base had sized for sums that arrive up to 290 ps
earlier, then lay on the worst paths. The loop reserve measures the slowest bit only, so it did not show this
cost.

The flow therefore times the paths through each result bit to the count registers as if the bit arrived with the
condition: a maximum delay of 570 ps less the bit's lead on the condition, read at the underflow register, on the
paths from the count and amount registers through the cell that makes the bit. The flow finds those cells by
function in the synthesized netlist and keeps them out of repair, so that they keep their names. Like the loop
target, this constraint is the flow's own, and sign-off reads the committed SDC. The patch drives its new inputs
from ``debit_valid`` through an inverter of its own, since that flop already drives the credit loop's paths.
On the base of run R12 the clamp met setup by 1.19 ps with 103 cells, 98 of the patch and 5 of hold repair, and
the debit loop kept 88.7 ps with it in place. On the base of release 1.4 (run R37) the ECO ends at +3.62 ps in
the flow with 98 cells added, and the debit loop keeps 88.6 ps with the clamp in place. The figures of the released
ECO are in the README.

Because the range failure behind every underflow also aborts the connection, and the abort zeroes the count
before anything reads it, the clamp cannot be seen at the ports. The testbench checks the flag, its connection
and its clear, and the count after the abort. The clamp itself rests on the equivalence of the ECO's netlist
with the patched RTL and on the reference model's unit tests.

Had the base not held the clamp, the ECO would instead have cleared the row one cycle after the
underflow through the configuration write port, and its specification would state that for one cycle the count reads
the wrapped value. The issue sees no room on that connection in that cycle, which is safe. The clear can meet a
credit that waited one cycle behind the underflowing debit. The fallback would therefore follow two rules:

- Issue credits to the underflowed connection are held one more cycle, so that they apply after the clear, to
  zero.
- The clear has priority over a configuration write in the same cycle, which waits one cycle.

Metal revision
--------------

In the underflow ECO an underflow still sets ``FATAL`` bit 0, which only a core reset clears, so ``STATUS`` bit 1
and a level-sensitive ``ahb_irq`` stay high from the first underflow on, and ``ERR_INFO`` bit 31 never clears.
The metal revision (level ``rds_eco_metal``) clears ``FATAL`` bit 0 with ``UNDERFLOW_INFO`` bit 31 and makes
``ERR_INFO`` bit 31 clearable, as *Bordeaux-RDS interface* gives under Window underflow and Error information.
The base layers of the underflow ECO are taken as made, so the change is in the metal layers alone. The base and
the underflow ECO stay as they are, and all three revisions ship.

In the RTL (``eco/metal_clear.patch``, applied after the underflow patches) each of ``fatal_underflow`` and
``err_valid`` loads its set term (the underflow or the drop) when that or its clear comes, and holds otherwise, so
a set in the clearing cycle wins. The clear of ``FATAL`` is the underflow ECO's ``underflow_clear``, and
``err_clear`` decodes word 7 in the same way. Written so, the registers stay enable flops, as in the underflow
ECO's netlist and under the same names, and the project's equivalence step pairs them. Written as the set term OR
the register AND NOT its clear, they became plain flops under other names, and the step gave up after 760 s
without pairing the registers. No flop is added.

Interrupt timing
~~~~~~~~~~~~~~~~

The core serves the clearing write and clears ``FATAL`` at the same ``core_clk`` edge at which it raises ``ack``.
Both cross to ``ahb_hclk`` in one two-flop synchronizer, and ``ahb_irq`` is registered from the synchronized
``FATAL`` and ``IRQ_ENABLE``. When both bits resolve at the same edge E, the slave sees the acknowledge after E,
sets ``ahb_hreadyout`` at E+1, and the write completes at E+2, while ``ahb_irq`` falls after E+1. When ``FATAL``
resolves one edge late, its synchronized value falls after E+1, which a read addressed at E+2 already sees, and
``ahb_irq`` falls at E+2, the completing edge. After an underflow sets ``FATAL`` at a ``core_clk`` edge, the
synchronized value rises after the second ``ahb_hclk`` edge (the third if late) and ``ahb_irq`` one edge after
that. These are the bounds of the interface, and the testbench checks them at every clear and underflow of its
``clear`` run.

Spare gates
~~~~~~~~~~~

The change is a scripted stage on the underflow ECO's final database (``make metal-layout``). No cell is added,
removed, moved or resized, and taps, end caps and fill stay. It takes 11 of the 20 spare gates beside the register
block and connects two existing pins again: the inputs of the two registers' next-state gates (AOI21) that read
the register itself now read the register OR its clear.

``scripts/metal_plan.py`` finds the nets that it needs by function in the underflow ECO's final netlist, as the
ECO's planner does, with register writes to the low words made common in the simulation so that one-word decodes
are seen. It writes each new gate with every net that carries each input's value, and two gates in two forms (an
AND of the complements, or a NOR of the true values). The stage takes for each input the net with the most
setup slack before the change, for a gate with two forms the form whose worst input has the most slack, counted
up to 40 ps, and then the free spare with the least wire to its sources and readers. It routes only the touched
nets again (incremental global route and detailed route on M2 to M7) and fails if any cell changed.

Both clears are decoded anew from the address, write data and strobe registers. The underflow ECO's own clear of
``UNDERFLOW_INFO`` ends the AHB request's crossing into ``underflow_info_conn`` and a core path there with 29 and
16 ps at SS, and a stage that took it as the clear of ``FATAL`` missed those paths by 50 ps. The complement of
address bit 3 lies on the crossing's worst path into ``ack_rdata`` with 2.4 ps, so the decode takes bit 3 in its
true form from the AHB side instead. Run R23 records the trials.

Sign-off's equivalence compares the metal revision's final netlist with the underflow ECO's synthesis-level
netlist with the same gates added (``make metal-netlist``), and the project's equivalence step compares it with
the synthesis of the patched RTL (``make metal-equiv``). The level's sign-off configuration keeps ports, pins, pin
order, outline, clock tree, base layers and the M8 and M9 supply layers of the underflow ECO's final layout, with
no exception.

96-connection derivative
------------------------

The released block serves 80 connections. A port that serves 96 needs the size that the first plan had, so the
derivative (level ``rds96``) sets ``NUM_CONN`` to 96 on an outline of its own. Ports and registers are those of the
released block, and ``PARAM`` reads 96 connections. Because it is a new tape-out, it carries the metal revision's
error handling from its first synthesis: the count saturates at zero, ``UNDERFLOW_INFO`` reports the first
offending connection, and both clears of the metal revision are in its RTL.

Its RTL is built by make (``make rds96-rtl``) from ``rtl/`` with the underflow patches and the metal patches of
``eco/`` applied and the top's ``NUM_CONN`` default set to 96. There is no other copy of the sources. The
testbench is built in the same way and runs every run of the metal revision.

Size
~~~~

.. list-table:: Synthesis at 96 connections
   :header-rows: 1

   * - RTL
     - Synthesized cells
     - Registers
   * - plan's RTL at 96 (run R02)
     - 80,992
     - 16,910
   * - metal revision at 80 (release 1.2)
     - 74,639
     - 16,532
   * - derivative at 96, first synthesis (run R26)
     - 80,425
     - 17,573

The count is recorded, not tuned. The 16 added rows account for 16 x 57 = 912 of the 1,041 added registers, and
the sixth sub-command macro's wrapper and the wider one-hot selects for most of the rest.

Outline
~~~~~~~

The outline follows the base's rule (Floorplan): a 1.5 to 1 die, the core 2.16 um inside it, 62% of cells and
macros over the core, and the die height rounded up to 1.08 um. The macro area is 40 x 280.9 + 702.2 =
11,938.1 um2. The floorplan's netlist, after the scan flops are swapped in, has 11,913.1 um2 of cells. The core
then needs 23,851.2 / 0.62 = 38,469.7 um2, which gives h = 163.75 um, rounded to 164.16 um.

**The die is 246.24 x 164.16 um and the core 241.92 x 159.84 um (592 rows), at 61.7% starting utilization.**
The outline was fixed at the derivative's first floorplan that placed legally (run R26) and is set in the
derivative's flow configuration (``OUTLINE_UM``). The derivative's RTL was frozen with it.

Macro rows
~~~~~~~~~~

The derivative keeps the band plan of the base, and the plan script lays out the 41 macros from the netlist. The
north row starts with the address RAM and the six sub-command macros, so the lookup's seven macro reads stay
above the lookup at the north-west. Seven head macros make an odd count, so the sixth sub-command macro faces the
first staging macro across a shared channel.

Staging macros are shared out between the rows one at a time instead of in pairs, so that the narrower of the two
rows' channels is as wide as it can be. With k staging macros in the north row, the north row has
ceil((7 + k) / 2) channels and the south row ceil((34 - k) / 2):

.. list-table:: Channels of the derivative's rows (core 241.92 um wide)
   :header-rows: 1

   * - North staging macros
     - North channel (um)
     - South channel (um)
   * - 12
     - 7.40
     - 5.20
   * - 13
     - 6.56
     - 5.96
   * - 14
     - 5.20
     - 7.40

k = 13 gives channels of 6.53 and 5.94 um on the site grid, against 5.20 um for either split in whole pairs
(*Bordeaux-RDS design review*, RV-1). Splits whose narrower channels tie go by the wider one. For the base the
same rule keeps 7 pairs (k = 14), since an odd split there narrows one row to 4.76 or 5.52 um, and the base's
layout is unchanged. The south row
then ends with a staging macro and the count RAM as a pair and the expected-count RAM facing west alone at the
south-east corner, beside the drain.

The connection state's 96 rows lie in the middle band between the lookup at the west, whose debit enters them,
and the issue under the ``sub_*`` pins at the north, whose four read ports and credit read them. The middle band
is 91.66 um high (83.02 um beside the address RAM), 4.3 um more than the base's.

Window loops
~~~~~~~~~~~~

The loop that closes in one cycle is the count register, the shared prefix adder, the fan-out to the rows and
the row select (Window loops). At 96 rows the fan-out drives 96 row selects instead of 80, and the array grows
from about 55 by 55 um to about 60 by 60 um, which the estimate table was drawn for. In the derivative the clamp
is part of the debit loop from the first synthesis, and the loop must keep 70 ps at SS, placed and routed, as in
the base. The flow's loop target covers it, and the clamp target of the base, which makes room for an ECO's
clamp, is left out (``CLAMP_IN_RTL``).

Power grid
~~~~~~~~~~

The grid is the base's (Power grid), laid over the derivative's outline by the same script, with the end straps at
every channel row between two macros. The 41 macros draw 205 mW at the specification's 5 mW. We expect the worst
nodes again at channel row ends and over the macro rows, with the derivative's narrower channels.

A 40 um bump grid has 6 columns and 4 rows over this die, moved so that each pad sits between a VDD and a VSS
strap. The east corners then lie 36 um from the nearest bump and 68 um from the nearest bump of the other net,
against 31 and 65 um on the base. Since the drop on that grid is set by the spread through M8 and M9 over that
distance, we first expected about 10% more than the base's 3.3%. ``make rds96-ir-grid`` measured 3.74% on VDD and
3.91% on VSS on the signed-off layout (release run R34), 14% and 17% more than the base's 3.27% and 3.35%. The
estimate took the corners alone. The worst nodes lie instead on the south edge on VDD (216.6, 5.1 um) and at the
north-east corner on VSS (239.5, 144.0 um), 42 and 48 um from the centre of the nearest bump of their net, and the
derivative draws 1.8% more power (340.9 against 334.9 mW at TT). We now expect the derivative's drop on that grid
to lie 15 to 20% over the base's, which is no limit of the specification.

Clock tree
~~~~~~~~~~

The derivative's tree is built as the base's, and the SRAM clock gates are hung on the register tree above the
nearest ungated leaf. Every tree buffer that then feeds SRAM clock buffers must be at least a BUFx12f
(``SRAM_TAP_CELL``), as each such tap of the base's release layout is. The tree builder sizes a buffer for the
loads that it sees before the SRAM clock buffers join them, and in the derivative it had left a BUFx4f that
later fed six of them and a BUFx6f that fed nine. Those two stages took 60 and 46 ps at SS and made the subtrees
under them the latest, so skew came to 56.7 ps (run R32, *Bordeaux-RDS design review*, CR-18). With the taps
sized, the skew is 37.1 ps at the tree stage and 36.1 ps on the final layout, with 259.8 ps of insertion delay,
and post-route balancing resizes no leaf (run R33). The 23.9 ps left under the limit are held for a metal change.

Spare cells
~~~~~~~~~~~

The metal revision found its nearest usable spares 130 to 145 um from the logic that they joined, and no flop
(run R23). The derivative therefore spreads its spares over the die in 15 clusters: 12 on a grid of 4 columns and
3 rows over the middle band, and the three of the base beside the connection state and the register block. Each
cluster holds the base's 20 gates on a tie cell, and two spare scan flops (``SDFHx1``). Their clock pins join the
core clock before the tree is built, their D inputs are tied low and their scan enables are on ``scan_en``, and
each follows the nearest flop of a core chain in that chain (*Bordeaux-RDS design review*, RV-2). A metal change
can then use a clocked, scanned register without a new clock route. The flow writes each cluster's place and
contents into ``3_spares.txt``.

No point of the middle band lies more than 53 um from a cluster. The pin channels of the macro rows hold only
3.9 to 4.5 um of rows, taken by the macros' clock gates and the lookup's compares, and get no cluster, so their
logic lies up to 84 um from the nearest one (RV-4).

Hold at the macros
~~~~~~~~~~~~~~~~~~

The SRAM inputs must keep at least 5 ps of hold slack at FF (review row CR-14). Sign-off reads the macros'
typical-only views with a 10% derate that the flow's corners leave out, and the released flow ended 4 to 5 ps
more optimistic than sign-off there. The derivative's layout therefore raises the hold uncertainty at the SRAM
clock pins by 10 ps in every hold repair, a constraint of the flow only (RV-3). The figure is taken from
sign-off's hold report.

Verification
------------

The specification and the Python reference model come before the RTL. The self-checking testbench (top module
``rds_tb``) is written from this specification and *Bordeaux-RDS interface* by an engineer other than the RTL's
author. It checks all ports against a scoreboard that follows the reference model, on RTL and on netlists. A run
is selected with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it does and checks
   * - ``workload``
     - sustained traffic with a beat offered every cycle and every sink ready, host offsets 0 to 31, PDO 28 and
       segment sizes from 512 bytes. Measures ``beats_per_kcycle`` (at least 1000) and gives the activity for
       the power check
   * - ``b2b``
     - back-to-back headers on one connection and on one slot, and two-beat PDUs that straddle host lines
   * - ``resets``
     - each reset alone in mid-traffic and in mid-access, and a beat, a command and an AHB access in the first
       cycle after each reset ends
   * - ``errors``
     - each PDU check, late framing errors, data digest errors, aborts from errors and from ``ABORT``, a path
       group with no enabled member, ``DESC``, the error counters and ``ERR_INFO``
   * - ``backpressure``
     - random ``hw_ready``, ``sub_ready`` and ``cpl_ready``, staging and descriptor queue filled to the
       nearly-full point, no beat lost or repeated
   * - ``dr2``
     - a segment completes on a connection in the cycle of an allocation on it
   * - ``dr3``
     - a stale command ID and a range failure followed by the real data, with no underflow
   * - ``dr6``
     - core reset alone in mid-traffic, a late PDU after it, a descriptor offered in the first cycle after the
       scrub
   * - ``dr7``
     - eight segments outstanding on one connection and one header digest error. Every parent completes with
       ``LOST`` and every tag returns
   * - ``late_digest``
     - a parent whose last PDU's data digest fails after its other bytes have drained completes after the
       digest, with ``DDGST``
   * - ``abort_inflight``
     - an abort while PDUs of the connection are in the ingress pipeline and an issue choice is in flight. No
       byte is counted both placed and lost
   * - ``repeat_pdu``
     - a repeated and an excess PDU on a partly received segment. Range failure, debit, abort and no completion
       with unwritten bytes
   * - ``ahb_post_reset``
     - an AHB access in the first cycle after ``ahb_hresetn`` rises is captured and served
   * - ``ahb_reset_exit``
     - AHB accesses in each of the first four cycles after an AHB reset, another slave's wait states across the
       reset's end, and a core read after a reset that cut one
   * - ``ahb_reset_ready``
     - an access in the first cycle after an AHB reset with ``ahb_hready`` looped from ``ahb_hreadyout``, and with
       another slave's wait states at the reset's last edges and its first edges after, and a second reset in
       the held data phase of a core write. The access is served with the right data, the cut write lands whole
       or not at all, and nothing of it is served after the second reset
   * - ``connections``
     - every connection through every issue read port, each with its own window, a read that fills the window
       exactly, configuration writes while bytes are outstanding, and a header digest error on each
   * - ``empty_group``
     - a read whose path group loses its last enabled member, by ``ABORT``, by an error with a software
       disable, and while it waits for room; it ends with ``NOPATH`` and the next read goes ahead
   * - ``abort_issue``
     - ``ABORT`` writes and header errors moved one cycle at a time around an issue choice on the only member
   * - ``bypass_write``
     - PDUs back to back on one slot while another requester writes the sub-command table in the edge after the
       first one's write-back
   * - ``top_rows``
     - the sixteen connections of the last sub-command macro (64 to 79 at 80 connections, 80 to 95 at 96): shared
       groups with small windows, all 128 entries of the macro held with a read waiting behind them, framing,
       lookup and range errors beside traffic, ``ABORT`` writes with eight segments outstanding, and PDUs on the
       connection IDs ``NUM_CONN`` and 127
   * - ``debit_credit``
     - a debit and a credit on the same connection in one cycle, about five times on every connection
   * - ``underflow`` (ECO revision only)
     - the flag and connection of the first underflow, held through later ones and cleared by a write of 1 to
       bit 31, underflows on two connections, credits after the clamp, and two sweeps of an underflow one core
       cycle at a time across a clear, each of which must change its outcome exactly once
   * - ``clear`` (metal revision only)
     - the failing case of an underflow, its clear, the abort's end and the connection enabled again, with
       ``ahb_irq`` low and raised again by a second underflow; ``STATUS`` bit 1 and ``ahb_irq`` at each edge
       against the bounds of *Bordeaux-RDS interface*; writes with bit 31 clear and writes to the neighbouring
       words; a clear of ``UNDERFLOW_INFO`` and of ``ERR_INFO`` swept one core cycle at a time across an underflow
       and a drop; each reset alone in mid-traffic with a clearing write among the first accesses after it

Two Murphi models check the protocol before its RTL, each at the smallest size at which requests collide:

- The protocol model covers sub-commands and parents: commands, segments, slots, entries, PDUs (placed,
  repeated, stale, late), aborts, host writes and completions, as messages. A message that a state does not
  expect is an error. It checks ownership (a tag, slot or entry has one owner and is freed once), data (a
  completed parent's bytes were written once or counted lost or not issued, and success means every byte was
  written with good digests), order (a completion follows its parent's last host write) and freedom from
  deadlock, including a path group with no enabled member.
- The pipeline model covers the ingress pipeline cycle by cycle, edges 0 to 4, with the sub-command entries, the
  outstanding counts, the slot bits and the abort, and only the stalls and bypasses stated above: the one-deep
  received-count bypass and the credit that waits one cycle behind a debit. It leaves out the rotation and the
  staging writes, which hold no protocol state. It checks that the next header sees the previous
  header's update, that no slot set or clear is lost, that no byte debits before its checks, that no byte is
  counted both placed and lost across an abort, and that on a connection without a range failure or abort the
  outstanding count equals the remaining bytes of its valid entries. Deadlock is checked by the protocol model
  only.

Each counterexample becomes a directed testbench run. ``make model`` runs both models outside CI.

**Model results: see the run records.**

Project scripts cover what the sign-off command does not measure: a scan shift simulation through every chain,
a four-state simulation in which no control output is unknown after reset and ``ahb_hreadyout`` is high in and
right after each reset, the SLVT share, the clock tree's
insertion delay and skew, and a floorplan check of utilization, keep-outs, pin edges, macro orientation, scan
chains and routing layers.
