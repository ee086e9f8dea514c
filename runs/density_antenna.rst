Density, the kit's extra rules and a strict antenna deck
========================================================

The sign-off command reads neither the kit's density rules nor a stricter
antenna deck, and leaves the kit's extra DRC rules out of a release of over
10,000 cells. All three were run by hand on the GDS of release-1 (commit
9c25473), with KLayout and the kit's decks. The run is named extra-1.

Density
-------

The kit's ``run_drc.py --density_only`` (four threads, 8 minutes) reports
only minimum-density faults. The block carries no metal or Activ fill, since
fill is the chip's step, so each of its layers sits below the kit's global
minimum and below 25% in some 800 um windows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Minimum
     - Windows below 25%, lowest
   * - Activ
     - 31.6%
     - 35% (AFil.g)
     - -
   * - Metal1
     - 25.5%
     - 35% (M1.j)
     - 4, 23.0%
   * - Metal2
     - 16.5%
     - 35% (M2.j)
     - 15, 12.1%
   * - Metal3
     - 19.4%
     - 35% (M3.j)
     - 15, 15.0%
   * - Metal4
     - 18.4%
     - 35% (M4.j)
     - 15, 12.6%
   * - Metal5
     - 17.3%
     - 35% (M5.j)
     - 15, 14.5%
   * - TopMetal2
     - 0%
     - 25% (TM2.c)
     - -

No maximum-density rule failed. TopMetal2 is left to the chip. The chip's
fill must bring every layer up to these minima over the block.

Antenna
-------

The kit's ``antenna.drc`` passes a gate that any diode touches through a
higher metal. A copy that counts no diode at all (the diode term of each
ratio set to none, and the diode flag to 0) was run flat on the whole GDS
(12 minutes):

::

   antenna.lyrdb: 0 items

So no net breaks an antenna ratio even without counting the diodes, the SRAM
inputs included. The copy of the deck lives only in the build folder.

Full deck with the extra rules
------------------------------

The kit's ``run_drc.py --no_density --mp=8`` ran every table, the extra
rules (``sg13g2_maximal``) included, in 69 minutes:

::

   Violated rules are : {'metal1_pin_Offgrid', 'M2.c1'}

.. list-table::
   :header-rows: 1

   * - Rule
     - Items
     - Where
   * - ``metal1_pin_Offgrid``
     - 3,072
     - Metal1 pin shapes inside the kit's SRAM layouts: 1,024 in
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``, 512 in
       ``RM_IHPSG13_1P_512x32_c2_bm_bist``, and 1,536 reported at the top
       but lying inside the two ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - ``M2.c1``
     - 4
     - inside ``RM_IHPSG13_2P_ROWDEC6``, a row decoder of the kit's two-port
       SRAM

No item lies in the project's own cells, wires or grid. The SRAM layouts are
the kit's, and sign-off treats them as black boxes.
