Bordeaux-RDS interface
======================

Bordeaux-RDS sits between the queue engine, the capsule builder, the TCP offload engine and the host DMA
engine of one 400GbE port. It takes host read commands, splits them into segments, issues each segment on a
connection of the command's path group, and writes the C2HData payload that returns into host memory. This
note gives everything that is seen at the ports and registers. It is the reference for the testbench and for
integration.

All interfaces but AHB-Lite run on ``core_clk`` (640 ps). Every valid/ready interface follows the AXI rule: a
transfer happens on a rising edge at which both are high, a source never waits for ``ready`` before raising
``valid``, and it holds ``valid`` and its data until the transfer. Multi-byte fields are little-endian, and byte
``i`` of a bus is bits ``8*i+7:8*i``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_CONN``
     - 80 (a multiple of 16 from 16 to 128)
     - connection contexts
   * - queues
     - 32
     - each with a path group and a segment size
   * - parent tags
     - 256
     - host reads in flight
   * - slots
     - 8 per connection
     - segments outstanding on one connection

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.5625 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``ahb_hclk``
     - in
     - 1
     -
     - AHB fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     -
     - AHB reset, active low, asynchronous
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - command intake handshake
   * - ``cmd_data``
     - in
     - 128
     - core
     - read command descriptor
   * - ``sub_valid``, ``sub_ready``
     - out, in
     - 1, 1
     - core
     - sub-command handshake
   * - ``sub_data``
     - out
     - 96
     - core
     - sub-command to the capsule builder
   * - ``pdu_tvalid``, ``pdu_tready``
     - in, out
     - 1, 1
     - core
     - AXI4-Stream handshake of the PDU stream
   * - ``pdu_tdata``
     - in
     - 256
     - core
     - PDU bytes, first stream byte in byte 0
   * - ``pdu_tkeep``
     - in
     - 32
     - core
     - byte qualifiers
   * - ``pdu_tlast``
     - in
     - 1
     - core
     - last beat of a PDU
   * - ``pdu_tuser``
     - in
     - 7
     - core
     - connection ID, read on the first beat of each PDU
   * - ``hw_valid``, ``hw_ready``
     - out, in
     - 1, 1
     - core
     - host write handshake
   * - ``hw_addr``
     - out
     - 64
     - core
     - host byte address of a 32-byte line, bits 4:0 zero
   * - ``hw_data``
     - out
     - 256
     - core
     - line data, byte ``i`` goes to ``hw_addr + i``
   * - ``hw_strb``
     - out
     - 32
     - core
     - byte enables
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - core
     - completion handshake
   * - ``cpl_data``
     - out
     - 32
     - core
     - completion of one host read
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     -
     - AHB
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hrdata[31:0]``, ``hresp`` out
   * - ``ahb_irq``
     - out
     - 1
     - AHB
     - interrupt, level, high while ``FATAL`` is non-zero and enabled
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains 0 to 14 on ``core_clk``, chain 15 on ``ahb_hclk``

Every port of an interface is registered at the block edge. An output comes straight from a register, gated
by the reset of its domain where it is a valid or a ready. An input enters a register, or a register enable in
the case of a ready.

Command intake
--------------

A command asks for ``LENGTH`` bytes to be read into host memory at ``HADDR``.

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``HADDR``
     - host byte address of the buffer, any alignment
   * - 85:64
     - ``LENGTH``
     - bytes to read, 1 to 2,097,152
   * - 90:86
     - ``QUEUE``
     - queue, which selects the path group and segment size
   * - 100:91
     - ``HANDLE``
     - the queue engine's handle, returned in the completion
   * - 127:101
     -
     - ignored

Each accepted command takes one of the 256 parent tags. ``cmd_ready`` is low while no tag is free, while the
descriptor queue is full, and during reset and the scrub that follows it.

A command with ``LENGTH`` of 0 or over 2,097,152 issues nothing and completes with ``DESC`` set. A command whose
path group has no enabled member when one of its segments is due issues nothing more: its unissued bytes count
as lost, it completes with ``NOPATH`` set once its issued segments are done, and the next command goes ahead.

Sub-commands
------------

Command ``k`` is cut into segments of ``S = 512 << SEGSHIFT`` bytes, taken from its queue's ``QUEUE_SEG``
register when the command is accepted. Segment ``i`` covers bytes ``i*S`` to ``min((i+1)*S, LENGTH) - 1`` of
the read. Segments are issued in order, one command at a time in arrival order, at most one every two cycles.

Each segment goes to the member of the path group that is enabled, has a free slot and has room, with the fewest
outstanding bytes. Ties go to the lowest member index (0 to 3). A connection has room when its outstanding
bytes are zero, or when they plus the segment's length do not exceed its ``WINDOW``. If no member can take the
segment yet, the issue waits. Issuing a segment adds its length to the connection's outstanding bytes, takes a
slot and writes a sub-command table entry.

.. list-table:: ``sub_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``CID``
     - command ID for the capsule: ``{PTAG[7:0], SLOT[2:0], SEGLO[4:0]}``, where ``SEGLO`` is the segment
       index modulo 32
   * - 22:16
     - ``CONN``
     - connection chosen
   * - 27:23
     - ``QUEUE``
     - the command's queue
   * - 48:28
     - ``OFFSET``
     - byte offset of the segment in the read
   * - 66:49
     - ``SEGLEN``
     - bytes in the segment, 1 to 131,072
   * - 76:67
     - ``HANDLE``
     - the command's handle
   * - 95:77
     -
     - zero

The capsule builder is expected to build an NVMe read of ``SEGLEN`` bytes at ``OFFSET`` of the command that
``HANDLE`` names, with ``CID`` as its command ID, and to send it on connection ``CONN``.

PDU stream
----------

The TCP offload engine delivers each C2HData PDU whole, as consecutive beats ending with ``pdu_tlast``, and
``pdu_tvalid`` may fall between the beats of a PDU. PDUs of
different connections may follow each other in any order. The block accepts one beat a cycle, also when headers
of one connection come back to back.

The block expects header and data digests on every PDU and no padding. A PDU is laid out in the stream as
follows.

.. list-table:: C2HData PDU
   :header-rows: 1

   * - Stream bytes
     - Field
     - Required value
   * - 0
     - PDU-type
     - 0x07
   * - 1
     - FLAGS
     - bits 0 (HDGSTF) and 1 (DDGSTF) set, others ignored
   * - 2
     - HLEN
     - 24
   * - 3
     - PDO
     - 28
   * - 4 to 7
     - PLEN
     - ``DATAL + 32``
   * - 8 to 9
     - CCCID
     - the sub-command's ``CID``
   * - 12 to 15
     - DATAO
     - byte offset in the segment, equal to the bytes already received for it
   * - 16 to 19
     - DATAL
     - data bytes, at least 1
   * - 24 to 27
     - HDGST
     - CRC32C of bytes 0 to 23
   * - 28 to ``28 + DATAL - 1``
     - DATA
     -
   * - next 4
     - DDGST
     - CRC32C of the data bytes

The digests are CRC32C (polynomial 0x1EDC6F41, reflected, initial value and final XOR 0xFFFFFFFF), stored
least significant byte first. A PDU takes ``ceil(PLEN / 32)`` beats. ``pdu_tkeep`` is all ones on every beat
but the last, whose bytes ``0`` to ``(PLEN - 1) mod 32`` are kept. ``pdu_tuser`` of the first beat names the
connection.

A PDU is placed when it passes every check below, in this order. Otherwise it is dropped whole (up to its
``pdu_tlast``), and the action in the table follows. A ``pdu_tlast`` or ``pdu_tkeep`` that disagrees with PLEN
is seen only at the end of the PDU, after some of its data may have left as host writes. Such a PDU still counts
DATAL toward its parent, which completes with ``LOST`` set, and its connection is aborted.

.. list-table:: PDU checks
   :header-rows: 1

   * - Check
     - Fails when
     - Action
   * - connection
     - ``pdu_tuser >= NUM_CONN``
     - drop, count in ``FRAME_ERRORS``
   * - framing
     - a field above differs, or ``pdu_tlast`` or ``pdu_tkeep`` disagree with PLEN
     - drop, count in ``FRAME_ERRORS``, abort the connection
   * - header digest
     - HDGST is wrong
     - drop, count in ``HDGST_ERRORS``, abort the connection
   * - lookup
     - the connection's abort is running, or no valid entry for (connection, ``SLOT``) has the CCCID's
       ``PTAG`` and ``SEGLO``
     - drop, count in ``CHECK_ERRORS``, abort the connection if it is enabled
   * - range
     - DATAO differs from the bytes received for the segment, or ``DATAO + DATAL > SEGLEN``
     - drop, debit DATAL from the window, count in ``CHECK_ERRORS``, abort the connection

A PDU that fails a header check (header digest, lookup or range) and whose ``pdu_tlast`` or ``pdu_tkeep`` also
disagrees with PLEN is counted and reported for the header check alone, with one abort at most.

A placed PDU debits DATAL from its connection's outstanding bytes, adds DATAL to the bytes received for its
segment, and writes its data to host memory at the parent's ``HADDR + OFFSET + DATAO``. When a segment has
received all its bytes, its entry is cleared and its slot is free again at the fourth edge after the header beat
of the PDU that completes the segment (edge 4 of the ingress pipeline), whatever the length of that PDU.

The data digest is checked after the last data byte. A wrong data digest leaves the PDU placed and the
connection running. It is counted in ``DDGST_ERRORS`` and the parent completes with ``DDGST`` set. A PDU's
bytes count toward its parent's completion only once its data digest has been checked.

The block does not check the reserved bytes 10, 11 and 20 to 23, or FLAGS bits 2 to 7.

Window underflow
----------------

A debit larger than the connection's outstanding bytes is a window underflow, and a debit of 2^24 bytes or more
always is one. An underflow can only follow a range failure, because a placed PDU never exceeds its segment. In
every revision of the block it sets ``FATAL`` bit 0, and ``ahb_irq`` rises if enabled. In the base and the
underflow ECO, ``FATAL`` is cleared only by a core reset. The metal revision is the underflow ECO in which
software can also clear ``FATAL`` bit 0 and ``ERR_INFO`` bit 31. The 96-connection derivative has the metal
revision's error handling at 96 connections (``PARAM`` reads 96), and everything said of the metal revision below
holds for it.

The revisions differ as follows:

.. list-table::
   :header-rows: 1

   * -
     - Base revision
     - Underflow ECO
     - Metal revision
     - 96-connection derivative
   * - connections (``NUM_CONN``)
     - 80
     - 80
     - 80
     - 96
   * - outstanding bytes after the underflowing debit
     - the difference modulo 2^24
     - zero
     - zero
     - zero
   * - ``UNDERFLOW_INFO``
     - reads zero, and writes are ignored
     - flag and connection of the first underflow, as below
     - as in the underflow ECO
     - as in the underflow ECO
   * - ``FATAL`` bit 0, ``STATUS`` bit 1 and ``ahb_irq``
     - set by an underflow, cleared only by a core reset
     - set by an underflow, cleared only by a core reset
     - ``FATAL`` bit 0 follows ``UNDERFLOW_INFO`` bit 31, and ``STATUS`` bit 1 and ``ahb_irq`` follow it
     - as in the metal revision
   * - ``ERR_INFO`` bit 31
     - set by a drop, cleared only by a core reset
     - set by a drop, cleared only by a core reset
     - also cleared by a write with bit 31 set
     - as in the metal revision
   * - after an underflow
     - fatal. The block goes on running, but the connection's window count is no longer trusted and software must
       reset the core
     - the block goes on running, and the connection can be enabled again once its abort has ended, without a
       core reset. ``ahb_irq`` stays high until a core reset
     - as in the underflow ECO, and clearing ``UNDERFLOW_INFO`` bit 31 also lowers ``ahb_irq``
     - as in the metal revision

The range failure that causes an underflow also aborts the connection. From then on the connection's headers are
dropped as lookup failures and the issue does not pick it, and the abort sets the count to zero once any issue
choice in flight has written its credit. No issue choice or debit reads the count in between, so at the ports and
registers the base and the underflow ECO differ only in ``UNDERFLOW_INFO``, and the metal revision differs from the
underflow ECO only in how ``FATAL`` bit 0 and ``ERR_INFO`` bit 31 are cleared.

In the underflow ECO and the metal revision, ``UNDERFLOW_INFO`` works as follows:

- An underflow sets bit 31. If bit 31 was clear, bits 6:0 take the connection of that underflow. If it was set,
  bits 6:0 are left, so they keep the first underflow since bit 31 was last cleared.
- A write with bit 31 set clears bit 31 and leaves bits 6:0. A write with bit 31 clear changes nothing, and bits
  30:0 of a write are ignored. Software cannot set the flag.
- An underflow in the same core cycle as the write that clears bit 31 acts as if the clear came first, so bit 31
  is set again and bits 6:0 hold the connection of that underflow. Because the write reaches the core through the
  register crossing, software cannot tell which core cycle it lands in. A clear that races an underflow therefore
  ends as if the two had happened in one order or the other. With bit 31 set before the clear, the register ends
  either with bit 31 clear and the old connection, or with bit 31 set and the new one. With bit 31 clear before,
  bits 6:0 end with the new connection in either case.
- In the underflow ECO, clearing the flag leaves ``FATAL``, ``STATUS`` bit 1 and ``ahb_irq`` as they are. In the
  metal revision it clears ``FATAL`` bit 0 too, and an underflow in the clearing cycle leaves both set.
- The reset value is zero. A core reset clears bit 31 and bits 6:0, and an AHB reset alone leaves them.

In the metal revision ``FATAL`` bit 0 and ``UNDERFLOW_INFO`` bit 31 hold the same value in every core cycle,
though an underflow that lands between two reads can make them read differently. ``STATUS`` bit 1 and
``ahb_irq`` follow ``FATAL`` through the register crossing's synchronizer. Counted in ``ahb_hclk`` edges:

- After a clearing write, unless an underflow lands in or after the clearing core cycle, ``STATUS`` bit 1 reads 0
  in any read whose address phase is at or after the edge that completes the write, and ``ahb_irq`` is low after
  that edge.
- After an underflow, unless a clear lands in between, ``STATUS`` bit 1 is set after the third edge that follows
  the ``core_clk`` edge that sets ``FATAL`` bit 0, so a read whose address phase is at the fourth edge or later
  reads 1. ``ahb_irq`` is high after the fourth edge, if enabled.

Each count allows one edge for a synchronizer that resolves late. Because ``FATAL`` can now fall, an underflow
that a clear follows within a core cycle or two can leave ``STATUS`` bit 1 and ``ahb_irq`` high for one
``ahb_hclk`` cycle, or not at all. An interrupt that finds ``UNDERFLOW_INFO`` bit 31 clear has already been
handled.

After an underflow, software does the following:

- Base revision: reset the core. Until then ``ahb_irq`` stays high, so clear ``IRQ_ENABLE`` bit 0 if the interrupt
  is taken as a level.
- Underflow ECO: read ``UNDERFLOW_INFO``, write 1 to its bit 31, wait for the connection's abort to end (``ABORT``
  bit 31 or ``STATUS`` bit 2) and enable the connection again by writing ``CONN_CONFIG``. ``FATAL`` and
  ``ahb_irq`` stay high until a core reset, so clear ``IRQ_ENABLE`` bit 0 to stop a level interrupt. Later
  underflows are seen only by polling ``UNDERFLOW_INFO``.
- Metal revision: as in the underflow ECO, and the clear of ``UNDERFLOW_INFO`` bit 31 also lowers ``FATAL`` and
  ``ahb_irq``, so ``IRQ_ENABLE`` stays set and the next underflow raises ``ahb_irq`` again.

``UNDERFLOW_INFO`` keeps only the first connection since the flag was last cleared. An underflow on another
connection between the read and the clear leaves no flag after the clear, and that connection stays disabled
after its abort. Software finds such connections by the ``LOST`` completions and the ``ABORTS`` and
``CHECK_ERRORS`` counts, and enables them again.

Error information
-----------------

``ERR_INFO`` holds the cause and connection of the last dropped PDU. A drop sets bit 31 and writes bits 10:8 and
6:0 in every revision. In the base and the underflow ECO the register is read-only and only a core reset clears
bit 31, so software learns of new drops from the error counters. In the metal revision a write with bit 31 set
clears bit 31 and leaves bits 10:0, and a write with bit 31 clear changes nothing. A core reset clears the
register, and an AHB reset alone leaves it.

A drop in the same core cycle as the clearing write leaves bit 31 set, with that drop's cause and connection.
Because software cannot tell which core cycle the write lands in, bits 10:0 always end with the last drop, and bit
31 ends clear if that drop landed in an earlier core cycle than the clear, or set if it landed in the same or a
later one. A drop between software's read and its clear therefore leaves bit 31 clear. Software that must see
every drop reads the fields again after the clear, or compares the error counters.

Host writes
-----------

Each host write carries one 32-byte host line and the bytes of one PDU in it. A PDU writes the lines from the
one holding ``HADDR + OFFSET + DATAO`` to the one holding its last byte, with ``hw_strb`` marking its own
bytes. A host line that two PDUs share is written twice, with disjoint strobes. Lines leave in the order of
the PDUs' arrival and in address order within a PDU. They start to leave before the PDU's last beat has
arrived. With ``hw_ready`` held high, the host writes keep up with the stream.

Completions
-----------

A parent completes when all of its bytes have left as host writes, or have been counted as lost or not issued.
Its completion follows its last host write, and its tag is then free.

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``HANDLE``
     - the command's handle
   * - 17:10
     - ``PTAG``
     - the parent tag that the command used
   * - 18
     - ``DDGST``
     - a data digest error in at least one of its PDUs
   * - 19
     - ``LOST``
     - bytes lost to a connection abort
   * - 20
     - ``NOPATH``
     - bytes not issued because the path group had no enabled member
   * - 21
     - ``DESC``
     - ``LENGTH`` out of range, nothing issued
   * - 31:22
     -
     - zero

A completion with bits 21 to 18 clear is a success. Completions leave in the order in which parents finish.

Connection abort
----------------

An abort starts after a framing, header digest or range error, after a lookup failure on an enabled
connection, or when software writes ``ABORT``. It runs as follows:

1. The connection is disabled, and its new headers are dropped as lookup failures without a further abort.
2. The abort waits until the connection's headers already in the ingress pipeline, and any issue choice in
   flight, have written their results. It also waits until every sub-command already chosen for the connection
   (the one presented on ``sub_data`` and the one that the issue holds behind it) has been taken with
   ``sub_ready``. Their segments are then counted as lost in step 3, so a completion never leaves before the last
   sub-command of its parent.
3. It reads the connection's eight entries in cycles without a header. Each valid entry's remaining bytes are
   counted as lost in its parent, which then completes with ``LOST`` set, and the entry is cleared.
4. The connection's outstanding bytes are set to zero and all its slots are freed.

While such a sub-command waits, the abort, ``ABORT`` bit 31 and ``STATUS`` bit 2 stay set, and aborts requested
for other connections wait behind it. A sub-command of another connection holds an abort only while a
sub-command of the aborted connection waits behind it. The capsule builder must therefore not hold
``sub_ready`` low while it waits for an abort to end.

A ``CONN_CONFIG`` write that enables the connection before its abort has started is undone when the abort
starts. One written after the start takes effect when the abort ends.

One abort runs at a time, and waiting requests run lowest connection first. A request that arrives while one
runs waits for it, and a second request for a connection that is already waiting or aborting is merged. Step 1
takes effect when the request is taken, so a waiting connection is already disabled and drops its new headers.
``STATUS`` bit 2 shows that an abort is running or waiting. Software enables the connection again by writing
``CONN_CONFIG``.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``hsize`` 2) at word addresses. Any other size gets an ERROR
response. Addresses that the table leaves out read zero and ignore writes, bits outside the listed fields read
as zero and are ignored on write, and a write to a read-only register
is ignored with an OKAY response. Registers in the core domain are reached through a request and acknowledge
handshake across the clock domains, with the transfer held in wait states, which takes about eight ``ahb_hclk``
cycles.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - AHB
     - 0x52445301
   * - 0x004
     - ``PARAM``
     - RO
     - AHB
     - [7:0] ``NUM_CONN``, [15:8] queues (32)
   * - 0x008
     - ``STATUS``
     - RO
     - AHB
     - [0] core in reset, [1] ``FATAL`` non-zero, [2] abort running or waiting
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - AHB
     - [0] enables ``ahb_irq`` for ``FATAL``
   * - 0x010
     - ``FATAL``
     - RO
     - core
     - [0] window underflow. Cleared only by a core reset, and in the metal revision also with ``UNDERFLOW_INFO``
       bit 31. See Window underflow
   * - 0x014
     - ``UNDERFLOW_INFO``
     - RO in the base, RW in the underflow ECO and the metal revision
     - core
     - base: reads zero. Underflow ECO and metal revision: [6:0] connection of the first underflow since bit 31 was
       last cleared, [31] underflow flag, cleared by writing 1 to it. Reset value zero. See Window underflow
   * - 0x018
     - ``ABORT``
     - RW
     - core
     - write: [6:0] connection to abort. Read: [6:0] connection of the last write, also of one at or above
       ``NUM_CONN`` (error aborts leave it), [31] abort running or
       waiting. A write of a connection at or above ``NUM_CONN`` starts no abort
   * - 0x01C
     - ``ERR_INFO``
     - RO in the base and the underflow ECO, RW in the metal revision
     - core
     - last dropped PDU: [6:0] ``pdu_tuser``, [10:8] cause (1 connection, 2 framing, 3 header digest,
       4 lookup, 5 range), [31] valid. In the metal revision, writing 1 to bit 31 clears it. See Error
       information
   * - 0x020
     - ``HDGST_ERRORS``
     - RO
     - core
     - header digest errors, wraps
   * - 0x024
     - ``DDGST_ERRORS``
     - RO
     - core
     - data digest errors, wraps
   * - 0x028
     - ``FRAME_ERRORS``
     - RO
     - core
     - connection and framing errors, wraps
   * - 0x02C
     - ``CHECK_ERRORS``
     - RO
     - core
     - lookup and range errors, wraps
   * - 0x030
     - ``ABORTS``
     - RO
     - core
     - aborts completed, wraps
   * - 0x034
     - ``PDUS``
     - RO
     - core
     - PDUs placed, counted at the PDU's last beat. A PDU with a late framing error is not counted here, nor
       in ``DDGST_ERRORS``
   * - 0x040
     - ``CONN_SELECT``
     - RW
     - core
     - [6:0] connection that ``CONN_CONFIG`` writes
   * - 0x044
     - ``CONN_CONFIG``
     - WO
     - core
     - [23:0] ``WINDOW`` in bytes, [31] ``ENABLE``. Reads zero
   * - 0x100 + 4q
     - ``QUEUE_PATH[q]``
     - RW
     - core
     - member m (0 to 3) in [8m+6:8m] as a connection and [8m+7] as its enable
   * - 0x180 + 4q
     - ``QUEUE_SEG[q]``
     - RW
     - core
     - [3:0] ``SEGSHIFT``, segment size ``512 << min(SEGSHIFT, 8)`` bytes

Writing ``CONN_CONFIG`` sets the window and enable of the connection in ``CONN_SELECT``, and leaves its
outstanding bytes and slots alone. A connection that software disables takes no new segments, and its
outstanding segments go on completing, because the lookup does not test the enable. A lookup failure on a
disabled connection drops the PDU without an abort, which is what late PDUs after an abort or a core reset
meet. ``CONN_SELECT`` values at or above ``NUM_CONN`` make the write do nothing.
A member of a path group whose connection number is at or above ``NUM_CONN`` counts as disabled.

Resets
------

The two resets are asynchronous and independent.

A core reset alone clears all core state: connections are disabled with zero windows and outstanding bytes,
path groups and segment sizes are cleared, every tag is free, staging is empty, and the core registers and
counters are zero. ``cmd_ready``, ``pdu_tready``, ``sub_valid``, ``hw_valid`` and ``cpl_valid`` fall as soon as
``core_rst_n`` falls. After ``core_rst_n`` rises, the block scrubs the sub-command table and the parent
counters for 128 cycles, with ``cmd_ready`` and ``pdu_tready`` low, so that no entry from before the reset can
match a late PDU. A beat or command offered in the first cycle after the scrub is accepted. A late PDU for a
sub-command issued before the reset is dropped as a lookup failure on a disabled connection.

The AHB domain sees the core reset through ``STATUS`` bit 0, which is set from the second ``ahb_hclk`` edge after
``core_rst_n`` falls until the fourth edge after it rises (one edge later if the synchronizer's first stage
resolves late). An AHB access to a core register ends with an ERROR response and raises no request when its
address phase is taken while bit 0 is set, or when bit 0 sets while the access waits for the core. An access
that the core served before its reset ends OKAY, and a read returns the value read. An access that waits for
the scrub to end is held in wait states and then served.

An AHB reset alone leaves the traffic running and clears ``IRQ_ENABLE`` and the slave's own state. While
``ahb_hresetn`` is low, ``ahb_hreadyout`` is high at every ``ahb_hclk`` edge, whatever ``ahb_hready`` does, and
``ahb_hresp`` is OKAY from the second edge on. A data phase that the reset cuts is never served after it. A core
register write that was already requested completes in the core, so a write cut by an AHB reset lands whole or not
at all. After either reset no new request is raised until the acknowledge of the last one has fallen.

An address phase that the master presents in the first cycle after ``ahb_hresetn`` rises is captured and served
once the slave's internal reset ends, with ``ahb_hreadyout`` low in its data phase until then. The internal reset
ends inside that data phase, so the transfer has at least one wait state. When another slave holds
``ahb_hready`` low across the release, the address phase is taken at the first edge with ``ahb_hready`` high, as
at any other time. Outside its own data phases the slave keeps ``ahb_hreadyout`` high, from the first cycle after
the release on.

The pin drives ``ahb_hreadyout`` high directly, so the port is high from the moment ``ahb_hresetn`` falls. Two
conditions apply to the system:

- ``ahb_hresetn`` stays low for at least three ``ahb_hclk`` edges once asserted, or ``ahb_hready`` is high at one
  of its edges in reset. Otherwise a transfer cut by the reset can be held again after it.
- The masters and the fabric leave reset no earlier than ``ahb_hresetn`` rises, and drive IDLE while it is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - PDU debit and issue credit on one connection in one cycle
     - the debit is written first, the credit one cycle later, and both take effect
   * - slot taken by the issue and slot freed by a PDU on one connection in one cycle
     - both take effect
   * - sub-command table write port: entry update by a PDU, entry write by the issue, entry clear by an abort
     - the PDU's update goes first, then the abort, then the issue, which waits. They never write one entry in
       one cycle
   * - parent address RAM: read for a header and write of an accepted command
     - the header's read goes first. The command's write also waits while the parent counters read the row of
       its tag, which tags t and t + 128 share
   * - parent counters: updates of tags t and t + 128 three cycles apart
     - the later update waits one cycle, since the two tags share a row of the counter RAMs
   * - parent counters: a PDU's bytes, an abort's lost bytes and a command's unissued bytes for one parent
     - applied one at a time in any order, with the same final count and status
   * - abort and PDUs of the same connection
     - a PDU whose header arrived before the abort request is placed or dropped as usual, and its bytes are
       never also counted as lost. Later headers are dropped. After an error abort, every later header of the
       connection whose PDU raised it is dropped (for a late framing error, every header after that PDU's last
       beat)
   * - abort and a sub-command of the same connection not yet taken
     - the abort waits until ``sub_ready`` takes it, and its bytes count as lost
   * - ``CONN_CONFIG`` write and PDU or issue on the same connection
     - the window and enable are written, the outstanding bytes and slots are untouched
   * - clear of ``UNDERFLOW_INFO`` bit 31 and a window underflow in one core cycle (underflow ECO and metal
       revision)
     - the clear goes first, so bit 31 is set with the underflow's connection. In the metal revision ``FATAL``
       bit 0 stays set too
   * - clear of ``ERR_INFO`` bit 31 and a dropped PDU in one core cycle (metal revision)
     - the clear goes first, so bit 31 is set with the drop's cause and connection
   * - write of ``IRQ_ENABLE`` and a read of it whose address phase is taken at the write's data-phase edge
     - the read returns the written value
   * - AHB access during a core reset or during an AHB reset
     - see Resets
   * - completions of parents that finish in the same cycle
     - the order is free
   * - host writes of one host line by two PDUs
     - in PDU arrival order

Throughput
----------

With a beat offered every cycle and ``hw_ready``, ``sub_ready`` and ``cpl_ready`` held high, the block accepts
1000 beats per 1000 cycles once started, for any host offset and segment size of 512 bytes or more
(``FIGURE beats_per_kcycle``). The first payload byte of a PDU is written into staging at the sixth rising edge
after its header beat is accepted.
