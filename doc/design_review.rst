Bordeaux-RDS design review
==========================

The plan was reviewed twice before design work, by reviewers who had only the requirements and the plan. Each
finding is a concrete case worked through the plan that fails. The plan was fixed for each finding, and
*Bordeaux-RDS specification* carries the fix. Changes to the architecture that layout forced are listed in the
same form under Architecture changes, and the cases found after the RTL freeze under Changes after RTL freeze.
Testbench runs are named as ``+test=NAME`` selects them, and physical items by the run record that covers them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Host buffer 32-byte aligned, DATAO 0, DATAL 4096, PDO 28. The 4-byte rotation makes beat k carry the tail
       of line k-1 and the head of line k, 256 line writes in 129 beats. With one write port a bank and a line
       written whole, ingress falls to half a beat a cycle
     - high
     - Line n lives in bank n mod 8, row n div 8. The rotated beat goes on one bus to all banks with a byte
       mask, row and enable for each, so two adjacent banks are written in one cycle. A line drains only after
       its last piece is written
     - ``workload`` (host offsets 0 to 31, PDO 28, ``beats_per_kcycle``), ``b2b``
   * - DR-2
     - The issue reads connection c and takes free slot 5, while a PDU completes slot 2 of c and releases it at
       the edge at which the issue's write lands. Both write the slot bits of row c. Losing the release leaks
       slot 2, and losing the allocation hands slot 5 out twice
     - medium
     - The slot bits are set and clear flops with separate enables, each applied to the current value
     - ``dr2``, pipeline model
   * - DR-3
     - Connection 5 has 8,192 bytes outstanding. A stale PDU of 4,096 bytes is debited before its entry check and
       then rejected. The real 8,192 bytes drive the count to -4,096, a fatal underflow on a healthy connection
     - high
     - The debit follows the entry and range checks and is taken only by headers that pass the lookup. The next
       header on a connection is at least two cycles later, so the loop stays single-cycle
     - ``dr3``, pipeline model
   * - DR-4
     - A read of a core register while ``core_rst_n`` is low never gets its acknowledge, so ``ahb_hreadyout``
       stays low and the fabric stops. A core reset between the core's write and the acknowledge's return
       repeats the write after reset. An AHB reset just after the request rises lets the core write zero to
       address 0
     - high
     - A core-in-reset flag in the AHB domain sets asynchronously, and while it is set a core-register access ends
       at once with ERROR. The request's address and data registers have no reset, and no new request is raised
       until the acknowledge is low
     - ``resets``
   * - DR-5
     - The ECO's clamp forces 24 result bits to zero with the subtractor's borrow, its last output. At SS a buffer
       and an AND2 cost about 64 ps in SLVT and 100 ps in RVT, against the 30 ps that the loop kept. The ECO
       revision would miss setup on every counter flop
     - high
     - Both window loops close with at least 70 ps at SS. The ECO's RTL patch is timed as a variant at trial
       placement. If the base cannot hold 70 ps, the ECO clears the row one cycle later through the
       configuration write port and states that transient
     - placement timing run of the ECO variant, then the ECO revision's sign-off
   * - DR-6
     - ``core_rst_n`` falls just after an edge. ``pdu_tready`` and ``cmd_ready`` stay high until the next edge and
       hand a beat and a 2 MiB command into registers that clear on that edge, while the senders count them as
       delivered. After the reset a late PDU for slot 2 of a re-enabled connection matches the stale entry, and
       its data land in the buffer of a new parent with the same tag
     - medium
     - Each ``ready`` and ``valid`` output is gated by the asynchronously asserted reset, the reset synchronizers
       are non-scan flops that assert asynchronously, and the sub-command table is scrubbed for 128 cycles after a
       core reset with ``cmd_ready`` and ``pdu_tready`` low
     - ``dr6``, ``resets``
   * - DR-7
     - A header digest error on connection 9 for slot 2 of parent 40. Its command ID and DATAL cannot be trusted
       and the data are never resent, so slot 2, 4 KiB of window and tag 40 are held for ever. Eight such errors
       take the connection out of service, and 256 stop the intake
     - medium
     - Header digest, framing, out-of-range connection, lookup and range errors drop the PDU and abort the
       connection. The abort, also started over AHB, counts each valid entry's remaining bytes as lost, clears the
       entries and zeroes the outstanding bytes
     - ``dr7``, ``errors``, protocol model
   * - DR-8
     - Fourteen gate levels (96 to 1 read, 24-bit subtract, fan-out, next-state select) give about +32 ps at SS in
       SLVT and -280 ps in RVT. The issue credit is a second read-modify-write of the same depth that had no
       budget
     - medium
     - Both loops are budgeted. The one-hot row select and the complemented operand are registered an edge
       earlier, the adders sit at the centre of the array, and the loop cones are SLVT
     - placement timing run, both loops by endpoint group, and the routed runs
   * - DR-9
     - A staging column is 134.4 um high and a counter RAM 33.6 um, 168 um in a core of about 163 um. Rotating the
       RAM is ruled out by its horizontal M4 supply pins
     - medium
     - No macro stands above another. In the band floorplan (AC-1) the two counter RAMs are the last pair of the
       south macro row, at the south-east corner beside the drain, and the east pins lie between the two rows
     - run R04 and the floorplan check
   * - DR-10
     - From the middle of the south edge to the farthest corner is about 285 um. With RVT clock buffers and gates
       the path takes about 446 ps, over the 380 ps cap, and with SLVT about 307 ps
     - medium
     - SLVT clock buffers and clock gates, with a latency budget for each tree level
     - clock tree check on each tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - SR-1
     - The last PDU of a parent drains its lines before its data digest is checked. If the drain counts bytes as
       lines leave, the parent completes as a success ahead of the digest result, and a corrupt PDU is reported
       good
     - high
     - Fixed in the drain. A PDU's bytes count toward its parent only after its data digest has been checked
     - ``late_digest``, protocol model
   * - SR-2
     - A parent of 8 KiB has one 4 KiB PDU in the ingress pipeline when an abort walks its entry with 8 KiB
       remaining. The walk counts 8 KiB as lost, the parent completes and frees its tag, and the PDU's host writes
       and byte count then land on a parent that no longer exists
     - high
     - Fixed. The abort disables the connection, waits until the headers in the pipeline and any issue choice in
       flight have written their results, and only then walks the entries
     - ``abort_inflight``, pipeline model
   * - SR-3
     - Software disables every member of a queue's path group while a command of that queue is due. The issue
       waits for room that never comes, and because commands issue one at a time in arrival order, every later
       command of every queue waits behind it
     - high
     - Fixed by ``NOPATH``. The command's unissued bytes count as not issued, it completes once its issued
       segments are done, and the next command goes ahead
     - ``errors``, protocol model
   * - SR-4
     - A segment of 8 KiB receives its first 4 KiB PDU twice and never the second. With only
       DATAO + DATAL <= SEGLEN checked, the repeat passes, the received count reaches 8 KiB, and the read
       completes as a success with 4 KiB of the host buffer never written
     - high
     - Fixed. DATAO must equal the bytes received for the segment. A range failure debits its DATAL from the
       window, which keeps an excess delivery visible as an underflow, and aborts the connection
     - ``repeat_pdu``, protocol model
   * - SR-5
     - The master presents a core-register write in the first cycle after ``ahb_hresetn`` rises. The slave's
       address-phase registers are still held by the synchronized reset, so the write is not captured, while
       the master is answered OKAY
     - medium
     - Fixed. The address phase is captured outside the synchronized reset and served when the internal reset
       ends, with ``ahb_hreadyout`` low in its data phase until then
     - ``ahb_post_reset``, ``resets``
   * - SR-6
     - In the ECO's fallback, a debit on connection c underflows while a credit to c waits one cycle behind it.
       In the next cycle the credit adds to the wrapped count and the fallback's clear zeroes the row, so the
       credit is lost, the count is one segment low and a later debit flags a false underflow. The clear also
       meets configuration writes on the shared port
     - medium
     - Open. The clamp, timed on the routed base of run R06, misses setup by 151 ps, so the ECO takes the
       fallback, which is not built yet. The specification states its rule. Issue credits to the underflowed
       connection are held one more cycle, and the clear has priority over configuration writes
     - the clamp's timing on the routed base (``make eco-layout``, run R06); the pipeline model's ECO
       configuration

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AC-1
     - The plan's column floorplan makes each macro stack a wall across nearly the whole core height (the
       sub-command pair with the address RAM 154.8 of 159.8 um, each staging column 134.4 um). Above the macros'
       M1 to M4 only M6 runs west to east, and 2,600 to 3,200 nets cross each wall. Global route overflows with
       21,729 tracks over, 16,553 of them on M6, and fails
     - high
     - The band floorplan. The macros stand in two rows of face-to-face pairs along the north and south edges,
       and the middle of the core carries the logic and the west-to-east datapath. Global route has no overflow
       and detailed routing no violation
     - runs R03 and R04, and the floorplan check
   * - AC-2
     - The clamp ECO puts the underflow condition in front of all 24 result bits. The condition arrives after the
       last sum bit and drives 24 gates, and the low bits' fan-out trees were sized for sums that come up to 200 ps
       earlier. The loops' 70 ps reserve, measured on the slowest bit, does not cover this: on the routed base the
       clamp misses by 151 ps at SS while the loops hold 118 and 128 ps
     - high
     - The ECO uses the fallback that the specification describes (SR-6), which adds nothing to the loop
     - run R06, ``make eco-layout``
   * - AC-3
     - The fallback clears the underflowed row through the configuration write port, but in the base netlist that
       port writes only the window and enable bits of a row. The only encoded port that zeroes a row's count is
       the abort clear, which also clears the row's slot bits while its sub-commands are still in flight. A
       clear that reaches the count alone needs a gate in each of the 80 rows, which puts the limit of 200 added
       or moved instances at risk
     - high
     - Open. The fallback is redesigned against the base netlist before it is built
     - reading of the connection state RTL and the base netlist; no run yet

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A single-slave fabric, or a decoder whose data-phase select register resets to this slave, passes
       ``ahb_hreadyout`` to the master during the AHB reset. The slave held it low while ``ahb_hresetn`` was low
       and until its synchronizer released, so the first transfer after reset stalls behind a slave that was
       never addressed, and a protocol monitor flags the reset value
     - medium
     - RTL change after the freeze, made for this case. ``ahb_hreadyout`` is high in reset, and a phase captured
       in the first cycle after ``ahb_hresetn`` rises is still held low until it is served (SR-5). The first
       version qualified the hold with the synchronizer's first stage, which sign-off's crossing check rejects
       (S6). The second let the pin force the port high and failed a bench case of ``ahb_reset_ready``, a second
       reset in the first one's tail with another slave holding ``ahb_hready`` low (commit 5288a90). The third
       (commit 70f3a7a) keeps the pin on the port and drops a held phase at its third reset edge with
       ``ahb_hready`` low, since the slave's own reset ends by then. Fixed, with the reset width and release
       order of *Bordeaux-RDS interface*, Resets, as conditions on the system
     - ``ahb_reset_ready``, the reset value checked at every AHB edge in all runs, the four-state reset check and
       the crossing check
   * - CR-2
     - The clamp of the underflow ECO gates all 24 debit result bits with the underflow condition, which comes
       about 45 ps after the last sum bit. The base had built the low bits' fan-out to 80 rows and four count
       copies for sums that come up to 290 ps earlier, so the clamp applied to the routed base missed setup by
       151 ps (run R06), although the loop's reserve, measured on the slowest bit, was 128 ps
     - high
     - The flow times the paths through each result bit as if the bit arrived with the condition, inside the
       loop target (flow only; sign-off reads the committed SDC). The cells that make the bits are found by
       function in the synthesized netlist and kept out of repair. The clamp patch takes ``debit_valid``
       through an inverter of its own
     - ``make eco-layout`` on each base run: +6.15 ps with 98 cells on R10, +1.19 ps with 103 cells on R12,
       +5.96 ps with 98 cells on R16 to R18 (R18 the release run); loop-slack script on the ECO's final layout
       (see the release record)
   * - CR-3
     - Core clock skew met 60 ps only through a post-route resize of early leaves (56.9 ps, R08), and read
       71.0 ps at the tree stage. The staging macros' clock pins were the latest sinks, because each hangs
       from its feed net through a buffer that drives two 25 fF pins and comes out 10 to 15 ps later than a
       flop leaf
     - medium
     - The tree stage balances the flop leaves against the macros before repair, in a session of its own that
       times the tree as the clock-tree check does, and post-route repair does so again. The check judges
       the final layout by default and reads the tree stage from its database
     - clock-tree check on every run (R11 and R12: 47.9 ps at the tree stage, 54.7 ps final; release run R18,
       with one clock gate per SRAM macro fed from above the nearest leaf: 41.4 ps at the tree stage in the flow's
       report, 41.6 ps and 271.3 ps insertion final), and the run records of R09, R10 and R16
   * - CR-4
     - The drop was measured from bumps on a 19.44 um grid with 16 um pads, which nearly covers the die and is
       finer than a usual flip-chip pitch, and the requirements give no bump pitch
     - low
     - The specification states the feed model on which the 2% target is judged. The integration notes give
       the drop on a 40 um grid from one run of the drop check with that grid's feed points (``make
       ir-grid``)
     - sign-off drop check (release run R18: 1.64% on VDD, 1.08% on VSS); ``make ir-grid`` on the same base
       layout (run R17: 2.28% on VDD, 1.52% on VSS on a 40 um grid)
   * - CR-5
     - The base's post-route repair stage was called the routed ECO stage in the README, the runs and the
       Makefile, next to the underflow ECO
     - low
     - Renamed post-route repair in the flow, its logs and reports, the flow check and the documents
     - flow check on every run
   * - CR-6
     - CI last passed at commit cc98fde, and the post-route stage changed in commit b553c32 without a CI run
     - medium
     - CI is run in a fresh clone on the commits that carry these fixes
     - ``.ci/run`` in a fresh clone at commit ff65e3e: passed in 1979 s on four threads; at 34618dd in 1350 s on
       four threads; at a420d2d in 2563 s on two threads while the release run used eight
