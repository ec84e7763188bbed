R34: make signoff from a clean clone, with the repaired block
=============================================================

``make signoff SIGNOFF_CORES=12 THREADS=8`` in a clean clone with an empty
build folder built the tile, release 1.2.2's top, release 1.3's block and the
repaired block from their sources, signed off the tile and the repaired
block, and ran the own checks of release 1.2.2's top and of the changed
block.

The first pass, on commit ``2aac4a3``, passed everything but sign-off's
``record`` of the repaired block, since ``runs/signoff.csv`` had no row for
it before R33's commit. The clone was then moved to ``6448110``, which adds
that row and documents only, and ``make signoff`` ran again on the same build
folder: no stage's inputs had changed, so nothing was built again, and both
sign-offs and all own checks ran in full.

.. code-block:: text

   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  goals        9 of 9 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sunfish_trk_repairs: 32 passed; not applicable: rebuilt, faults

Release 1.2.2's top passed its own checks, floorplan included (174 of 174
items on ``place.def``), and the changed block all of its own (scan, reset,
flat timing, models, targets, floorplan 175 of 175, fill, exceptions, the code
SRAMs' input sources on both netlists, the record number's wrap on both
netlists, the ``commands`` run at 72 channels).

Files of the clone against the working build of R33 and the releases:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 20 digits)
     - Equal to
   * - ``trk_tile/final.gds``
     - ``e3d24e6c55fc05fde1a3``
     - the tile of releases 1.2.2 and 1.3
   * - ``sunfish_trk/final.gds``
     - ``4c3274fb24631544ea6e``
     - release 1.2.2 (R29)
   * - ``sunfish_trk_record_number/final.gds``
     - ``1ce092c04229a29671a5``
     - release 1.3 (R32)
   * - ``sunfish_trk_repairs/final.gds``, ``final.def``, ``final.v``
     - ``11cfc9d77fa910208bdb``, ``5f90a4edbed8de40d3c0``,
       ``8ba796a5bc791b722154``
     - R33

``make handoff`` on R33's build at ``6448110`` wrote the repaired block's
views, with release 1.3's LEF byte for byte and clock figures within 1 ps of
R32's (the integration notes give them). CI (``.ci/run`` with an empty HOME)
passed on a clean clone of ``6448110`` in 7 minutes 40 seconds.
