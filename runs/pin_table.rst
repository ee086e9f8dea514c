Pins from the released layout
=============================

Up to release 1.2 the macro stage placed the signal pins again on every full
build, from edge regions that follow the placed macros (``set_io_pin_constraint``
and ``place_pins``). The pins stayed in their regions but not at their places,
so 196 of the 234 signal pins moved between releases 1.0 and 1.1, and a chip
built on one release had to take the next one's abstract. Release 1.2 kept
1.1's pins only because it was a metal-only patch of 1.1's database. The next
release must keep 1.2's pins exactly without that database.

What changed
------------

- ``scripts/pin_table.py`` reads a routed DEF and writes one row for every
  signal port of its PINS section: port, direction, edge, layer, placed point,
  orientation and rectangle, all in DEF units. ``make pin-table`` writes
  ``constraints/pins.tsv`` from ``PIN_SOURCE_DEF``, which is
  ``build/eco/final.def`` for now. The table's first lines name the script,
  the layout, the DEF with its sha256 and the command.
- ``flow/pins.tcl`` places each pin of the table with ``place_pin`` at its
  row's point and size. Pins are placed, not fixed, as in the released DEF.
  It stops before placing on a signal port without a row, a row that names
  no port, a malformed row, a row whose rectangle is not on its edge and
  layer, or a table from another outline (units or die). After placing, it
  stops on any pin whose shape differs from its row.
- The region code is gone, and so are ``pin_corner_avoidance`` and
  ``pin_min_distance``, which only it read. The pin layers stay in the
  settings, since the floorplan check and ``pins.tcl`` read them.
- The macro stage reruns when ``pins.tcl`` or the table changes.

Run pins-1
----------

We copied release 1.2's final DEF (sha256 62664134...) into ``build/eco/``
beside release 1.1's rebuilt DEF, ``start.def``, and ran ``make pin-table``.
The 234 rows are 115 pins on the south edge and 18 on the north edge on
Metal4, 26 on the west edge and 75 on the east edge on Metal3. The table of
``start.def`` has the same rows, and the comparison of the two DEFs passes::

   PASS 234 signal pins of build/eco/start.def equal those of build/eco/final.def in direction, edge, layer, placed point, orientation, status and rectangle

On commit fa38afc we then ran ``make detail_place THREADS=4`` from the
synthesized netlist, with every layout stage from the floorplan on run
afresh, and compared the pins of the macro stage and of detailed placement
with release 1.2's. The macro stage's log ends in ``Placed 234 pins`` from
the committed table::

   PASS 234 signal pins of build/pnr/2_macros.def equal those of build/eco/final.def in direction, edge, layer, placed point, orientation, status and rectangle
   PASS 234 signal pins of build/pnr/7_detail_place.def equal those of build/eco/final.def in direction, edge, layer, placed point, orientation, status and rectangle

Apart from its count line, the PINS section of ``2_macros.def`` is the same
text as the signal pins of release 1.2's final DEF. The later stages took the
pins as placed. Detailed placement ends with ``Worst setup slack 0.508 ns``
and ``Placement checks pass``, and ``make check-floorplan`` finds all 234
signal pins on their planned edges, on Metal3 and Metal4.

For the figure before the change, we ran the macro stage of the parent
commit 5e7904c, with its region code, on the same floorplan database in a
scratch folder:

.. list-table:: Signal pins of the macro stage against release 1.2's final layout
   :header-rows: 1

   * - Pin stage
     - Pins that differ
     - Largest move (um)
   * - Regions and ``place_pins`` (5e7904c)
     - 190 of 234, all on the same edge and layer as in 1.2
     - 106.68
   * - Pin table (fa38afc, pins-1)
     - 0 of 234
     - 0

Self-tests
----------

``scripts/pin_table.py --selftest`` passes on a small DEF in
``tests/cases/pin_table/`` and fails on a DEF with a pin without a layer, one
without a PINS section, one with a pin off the die edge, and, in the
comparison, one with a pin moved by one track::

   PASS self-test: no_layer.def fails, pin data_out has no LAYER shape
   PASS self-test: good.def against moved.def fails, 3 differences, clk x 4800 against 5280; ...

``make pin-stage-selftest`` runs the pin stage alone on the floorplan
database, once with the committed table and once with each bad table that
the awk scripts in ``tests/cases/pin_table/`` make from it. It passes only
when the committed table places and every bad table fails with the message
given in ``stage_faults.txt``. It takes about 1.5 s and runs in ``make ci``
after the model test::

   PASS the pin stage takes the committed table, Placed 234 pins from constraints/pins.tsv
   PASS self-test: the table of missing_port.awk fails, pin table build/pin_stage/missing_port.tsv has faults: port hop_valid has no row
   PASS self-test: the table of extra_row.awk fails, pin table build/pin_stage/extra_row.tsv has faults: line 43 names no port: hop_spare
   PASS self-test: the table of malformed_row.awk fails, pin table build/pin_stage/malformed_row.tsv has faults: line 41 is malformed: ...
   PASS self-test: the table of off_grid.awk fails, pin table build/pin_stage/off_grid.tsv: placed pins differ from their rows: hop_valid is placed as {{Metal4 926775 0 926985 720}}, its row gives {Metal4 926779 0 926981 720}

The last case is the only one found that reaches the check after placing.
``place_pin`` takes a pin off the track grid, a pin under the layer's least
area or a pin outside the die as given, but widens a pin whose edges are off
the 5 nm manufacturing grid.

What was not run
----------------

Nothing past detailed placement was run, and neither was the rest of
``make ci`` (bench, gate activity, the early sign-off run and equivalence).
Sign-off's ``frozen`` check was not run against these pins. The table still
comes from ``build/eco/final.def``, so ``PIN_SOURCE_DEF`` must point at the
kept copy of release 1.2's final DEF once the patch build is gone.
