R36: make signoff from a clean clone, with the code SRAM writes' block
=====================================================================

``make signoff`` in a clean clone of ``9b079b1`` with an empty build folder
built the tile, release 1.2.2's top, release 1.3's block, the repaired block
and the code SRAM writes' block from their sources, signed off the tile and
the changed block, and ran the own checks of release 1.2.2's top and of the
changed block. It took 45 minutes. Each ECO's start check found the GDS that
its ``start.sha256`` gives.

.. code-block:: text

   SIGNOFF PASS trk_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sunfish_trk_code_write: 32 passed; not applicable: rebuilt, faults

Release 1.2.2's top passed its own checks (floorplan 174 of 174 items on
``place.def``), and the changed block all of its own: scan, reset, flat
timing, models, targets, floorplan 175 of 175, fill, exceptions, the code
SRAMs' input sources and writes on both netlists, the record number's wrap on
both netlists, and the ``commands`` and ``code_reset`` runs at 72 channels.

Files of the clone against the working build of R35 and the earlier runs:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 20 digits)
     - Equal to
   * - ``trk_tile/final.gds``
     - ``e3d24e6c55fc05fde1a3``
     - releases 1.2.2 and 1.3, R34
   * - ``sunfish_trk/final.gds``
     - ``4c3274fb24631544ea6e``
     - release 1.2.2 (R29)
   * - ``sunfish_trk_record_number/final.gds``
     - ``1ce092c04229a29671a5``
     - release 1.3 (R32)
   * - ``sunfish_trk_repairs/final.gds``
     - ``11cfc9d77fa910208bdb``
     - the repaired block (R34)
   * - ``sunfish_trk_code_write/final.gds``, ``final.def``, ``final.v``
     - ``15186fafe88e14c749eb``, ``cd72158aead5...``, ``5cab520fab8d...``
     - R35
