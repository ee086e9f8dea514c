Metal density and the strict antenna deck
=========================================

The sign-off command reads neither the kit's density rules nor a stricter
antenna deck, so both were run by hand on the GDS of release-1 (commit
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
