R02: choice of NUM_CONN from trial placement
============================================

The plan sets ``NUM_CONN`` to 96 and expects about 85,000 placed cells. We synthesized and placed the RTL
of commit de98883 at 96, 80 and 64 connections, with the flow of commit af4cfa7 (no timing repair in the
placement stage yet), on four threads.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONN``
     - synthesized cells
     - registers
     - placed cells
     - sub-command macros
     - macros in all
   * - 96
     - 80,992
     - 16,910
     - 92,305 (R01)
     - 6
     - 41
   * - 80
     - 76,986
     - 15,950
     - 84,916
     - 5
     - 40
   * - 64
     - 69,526
     - 14,990
     - not placed
     - 4
     - 39

Placed cells count standard cells without taps, end caps, fill or macros. At 64 the macro placement stopped
(MPL-0034) with four sub-command macros, so only its synthesis was measured. Its count is already further from
85,000 than the one at 80.

We set ``NUM_CONN`` to 80, which comes nearest 85,000 placed cells. The sub-command table then needs
80 x 8 / 128 = 5 macros, so the block has 40 macros: 32 staging, 5 sub-command, 1 parent address and
2 parent counter macros.

At 80 the placed design missed setup at SS by 86.6 ps (TNS -14,158 ps) before any timing repair, and hold at
SS had 7.2 ps to spare. The die came to 241.38 x 160.92 um, with a core of 237.06 x 156.60 um at 61.3%.
