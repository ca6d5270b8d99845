compact-02: reorder on the band facing the field, regions released before repair
=================================================================================

The reorder macro stands at the east end of the band, mirrored with its pins
north, 57 um above the core's edge so that the cp routes pass under it. The
field above it holds the slot-state logic and, above that, the control
logic, below the free list and the stripe table, which stand flush with the
east edge with their pins south. The stripe table's nets run down a 278 um
corridor beside the free list. Each bank pair's channel is a region with both
banks' registers, the logic into the banks and the first release gate of each
bit. The regions are released at the start of the place stage, before
repair, but stay in force through the timing-driven global placement. The
router keeps the base's layer reserves (Metal2 65%, Metal3 50%, Metal4 and
Metal5 15%). The database was rebuilt for this record with
``runs/compact-02.patch`` applied to the commit that adds it; the run stops
at the global route stage's readiness check.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-02
   * - Setup at 8.2 ns (flow) after repair
     - +0.525 ns
   * - Setup at 8.3333 ns (func) after repair
     - +0.654 ns
   * - Wire length after global placement
     - 6.69 m (4.83 m before the timing-driven pass)
   * - Overflowing gcells after placement (estimate)
     - 11,821 (3,873 horizontal, 7,948 vertical)
   * - Global route
     - 30,189 tracks over the reserved capacity on 16,865 gcell edges, none
       short of real tracks; setup -0.989 ns at 8.2 ns, so the stage stops

Cause
-----

Moving the reorder and releasing the regions before repair mended timing at
placement. The wire length did not come down: the timing-driven placement
adds buffers, and with the regions still in force they stand outside every
box. Their nets cross the field, which is 47% dense and overflows vertically
over its whole width, and the spine foot.

.. list-table:: Floorplan areas after placement (``make floorplan-budget``)
   :header-rows: 1

   * - Area
     - Free rows (um2)
     - Cells (um2)
     - Density
     - Overflow H / V (gcells)
   * - band
     - 820,817
     - 507,288
     - 61.8%
     - 1,452 / 532
   * - field
     - 543,786
     - 254,999
     - 46.9%
     - 1,669 / 6,130
   * - pair channels
     - 61,676 each
     - 26,519 to 27,740
     - 43 to 45%
     - 0 to 21 / 0 to 17
   * - spine
     - 188,044
     - 2,702
     - 1.4%
     - 4 / 680
   * - cp passage
     - 25,173
     - 16,881
     - 67.1%
     - 168 / 11
   * - stripe channel
     - 84,397
     - 35,361
     - 41.9%
     - 0 / 1

.. image:: compact-02.layout.png
   :alt: Placement of compact-02, coloured by unit

.. image:: compact-02.congestion.png
   :alt: Overflowing gcells of compact-02 after placement, with the areas outlined

Decision
--------

The regions are released after the first global placement, before scan
stitching and the timing-driven placement, which then goes on from where the
regions put each unit (compact-03).
