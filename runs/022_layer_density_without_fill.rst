022 Layer density of the A0 GDS without fill
============================================

Sign-off's DRC run leaves the density rules out. We ran the kit's density rules alone
(``run_drc.py --density_only``, 4 threads, 16 minutes) on the A0 GDS of record 021,
run C (DEF 856a3f2a...). The block carries no metal or Activ fill, so every minimum
is missed, over the whole die and in 800 by 800 um windows. No maximum is exceeded.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density over the die
     - Minimum
     - Windows under 25%
   * - Activ
     - 28.2%
     - 35%
     - 8
   * - Metal1
     - 22.7%
     - 35%
     - 12
   * - Metal2
     - 13.1%
     - 35%
     - 24
   * - Metal3
     - 17.0%
     - 35%
     - 23
   * - Metal4
     - 17.7%
     - 35%
     - 21
   * - Metal5
     - 15.0%
     - 35%
     - 24
   * - TopMetal1
     - 4.8%
     - 25%
     - not checked by window
   * - TopMetal2
     - 0%
     - 25%
     - not checked by window

The die here is the bounding box, whose notch (18% of it) is empty by design. Fill is
left to the SoC's chip-level fill, which must reach these minimums over the block as
well. TopMetal2 belongs to the SoC. A run of the same rules on the GDS of record 017
gave the same figures within 0.1 point. No fill was tried, so its effect on timing and
on sign-off's DRC is not known.
