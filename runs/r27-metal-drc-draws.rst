R27: further DRC draws over the metal revision's rerouted wiring
===============================================================

Sign-off's DRC runs the kit's deck on 85 of the die's 425 windows, drawn by a seed. In release 1.2 the windows of
S21 and of the draws with seeds 31 to 33 held 79.0% of the wiring that the metal stage rerouted, and 11 of the
22 touched nets wholly (review row CR-16). Twelve more draws ran on the metal revision's final layout of release
1.2 (the same DEF, hash 5fe2e4b5), one at a time on three threads, beside the derivative's runs::

   signoff run signoff/rds_eco_metal.toml --only drc --seed N -j 3 --out build/signoff/metal-drc-N

for N from 34 to 45. Every draw passed (``PASS  drc  3 of 3 items``). After each, ``scripts/drc_windows.py``
(``make metal-drc-cover``) clipped the touched nets' wiring against the windows of S21 and of all draws so far.

.. list-table::
   :header-rows: 1

   * - Draws
     - Wiring area checked
     - Nets wholly checked
   * - S21 and seeds 31 to 33 (release 1.2)
     - 79.0%
     - 11 of 22
   * - and seed 34
     - 81.5%
     - 11
   * - and seeds 35 to 40
     - 96.4%
     - 19
   * - and seed 41
     - 97.5%
     - 19
   * - and seeds 42 and 43
     - 99.3%
     - 20
   * - and seeds 44 and 45
     - 99.8%
     - 21

After the twelve draws, one net was not wholly checked: ``u_regs.u_ahb._037_``, 97.6% of its wiring inside
checked windows. The remaining 2.4% of it, and 0.2% of the touched wiring in all, was not checked by the kit's
deck. The router reported no violation there.
