R06 and R07: denser M5 grid, window loop target, post-route repair stage, and the clamp timed on the routed base
================================================================================================================

Run S1 on R05 left three misses: hold at FF by 0.8 ps, static drop (4.80% VDD, 4.38% VSS) and the record file,
and the debit loop held 63.8 of its 70 ps. Runs R06 and R07 change the flow, not the RTL (commit 77bd5c8).
Both ran on eight threads from synthesis to GDS and views, in ``build/flow6`` and ``build/flow7``.

Drop
----

The worst drop in R05 was at the SRAM clock buffers, which stand at the macros' clock pins at the die-edge ends
of the pin channels. The channels' rows are 4.9 um wide, so M5 straps at 5.4 um fed some of their rail pieces
from one end only. Sign-off's drop analysis also had each bump feed its M9 straps at one point, where the pad
lands on them over its whole 16 um. Each change was measured with ``signoff run --only ir`` before the next:

.. list-table::
   :header-rows: 1

   * - Layout and feed
     - VDD
     - VSS
   * - R05, one point a strap under each bump (S1)
     - 4.80% (33.6 mV)
     - 4.38% (30.6 mV)
   * - R05, points over each pad's height
     - 3.94% (27.6 mV)
     - 2.56% (17.9 mV)
   * - R06, M5 at 2.7 um (S2), and R07 (S3)
     - 2.78% (19.5 mV)
     - 2.44% (17.1 mV)

In R06 the rails across each channel lie within 0.5 mV of each other, and the grid itself sits at 11 to 16 mV
over the macro rows. The analysis counts each macro at its Liberty power plus the locked 5 mW, 13.5 mW a macro,
where the requirements assume 5 mW. The excess left is at the channel ends next to the die edge, and is listed
as pending with that reason.

M7 at 2.7 um as well took vertical capacity from the channels' mouths, and global route overflowed there, so M7
stays at 5.4 um. With M5 at 2.7 um the incremental routes after the global-route repairs left one to five gcell
edges a track over their adjusted capacity, with free tracks. M5 to M7 now keep a twentieth of their capacity,
and the stage ends with a full route of the repaired netlist, run longer where an edge stays over. R06 and R07
passed the global-route gate that way, with no congestion marker.

Window loops
------------

The flow now times the paths from the count registers to the rows 70 ps short of the period, so that repair
works for the reserve. The debit loop went from 63.8 ps (R05) to 128.2 ps and the credit loop from 77.5 to
117.8 ps at SS. The reads into the count registers keep 58.6 and 34.4 ps.

Hold
----

A stage on the routed database repairs hold at SS and FF on extracted parasitics, with every standing cell
locked and only the new buffers' nets routed again. In R06 it took FF hold from +1.06 ps to +5.81 ps with 8
cells, and sign-off S2 passed slack in every mode and corner. S2 then failed two electrical items: repair behind
the tree had removed the port buffer of ``cmd_valid``, and three hold buffers on wires to the staging macros
drove 0.36 ns of slew against 0.32 ns. R07 adds a port buffer where an input drives anything but one buffer,
and repairs slew under 300 ps ahead of hold repair in the same stage (170 cells added or resized).

The ECO on the routed base
--------------------------

``make eco-layout`` applies the clamp ECO to R06's final database: 94 cells, 96 with hold buffers, routed with
no violation. Setup misses by 220 ps at SS, and by 151 ps after the threshold policy. The underflow condition
arrives about 45 ps after the last sum bit and drives 24 gates, and each result bit waits for it, so the low
bits' fan-out trees, sized for sums that come up to 200 ps earlier, end on the worst paths. The ECO therefore
takes the fallback of the specification (design review AC-2), which is not built yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (S1)
     - R06 (S2)
     - R07 (S3)
   * - setup WNS at SS, flow and sign-off
     - +9.03, +12.7 ps
     - +11.99, +16.9 ps
     - +11.99, +16.9 ps
   * - hold WNS at FF, flow and sign-off
     - -1.31, -0.8 ps
     - +5.81, +3.8 ps
     - +3.13, +2.8 ps
   * - static drop VDD, VSS
     - 4.80%, 4.38%
     - 2.78%, 2.44%
     - 2.78%, 2.44%
   * - window loops, debit and credit
     - 63.8, 77.5 ps
     - 128.2, 117.8 ps
     - 128.2, 117.8 ps
   * - placed cells (flow), SLVT share
     - 92,616, 7.2%
     - 93,136, 8.0%
     - 93,224, 8.0%
   * - sign-off checks
     - 26 pass, 3 fail
     - 26 pass; electrical and record fail, drop open
     - 27 pass; drop open, pending

The project's clock-tree check, which times the tree's database on placement parasitics, gives 71.0 ps of skew
at SS in R07 against the 60 ps target (the staging macros' clock pins latest); the routed layout's clock report
gives 57.5 ps and a latest sink of 286.5 ps. That check fails and is listed in the README.

Sign-off S3 on R07 (``signoff run signoff/rds.toml -j 8 -D flow=build/flow7 --record``, 28 minutes) ends
OPEN: 27 checks pass and the drop is open, pending for the macro power that the locked limits count. It wrote
``runs/signoff.csv``. The key lines are in ``runs/excerpts/s3-signoff.txt``.
