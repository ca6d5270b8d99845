compact-01: control macros stacked on the east edge, regions as fences
=======================================================================

The first floorplan of the derivative keeps the base's staging block and
stacks the three control macros flush with the east edge, the widest (the
reorder) at the top, the stripe table and the free list below it, each with a
140 um channel under its pins. The units go into placement regions, and the
regions stay in force through global placement and repair. The database was
rebuilt for this record from the commit that adds it, with
``runs/compact-01.patch`` applied (``git apply runs/compact-01.patch``, then
``make compact-place`` in a build folder of its own). The run was stopped
after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-01
   * - Setup at 8.2 ns (flow) after repair
     - -6.774 ns
   * - Setup at 8.3333 ns (func)
     - -6.645 ns, at ``u_staging.rel_data``
   * - Wire length after global placement
     - 6.99 m (the base: 3.98 m)
   * - Overflowing gcells after placement (estimate)
     - 19,897 (9,897 horizontal, 10,000 vertical)

Cause
-----

The placer closes a region that holds cells to every cell outside it.
Timing-driven placement and repair add buffers that join no region, so every
buffer on a net inside a region was put outside all boxes, often hundreds of
microns away. The release multiplexer shows it: its first gates sit in the
pair channels and its last in the output region, and the buffers between them
landed elsewhere, so the bank reads reach ``rel_data`` 6.6 ns late. Wire
length grew by 42% in the timing-driven pass alone.

The stacked control field is the other fault. Its three channels and the gap
beside the staging block carry every net between those macros and the band,
and the east field overflows over its whole height.

.. list-table:: Floorplan areas after placement (``make floorplan-budget``)
   :header-rows: 1

   * - Area
     - Free rows (um2)
     - Cells (um2)
     - Density
     - Overflow H / V (gcells)
   * - band
     - 820,817
     - 479,065
     - 58.4%
     - 2,445 / 877
   * - east field
     - 777,758
     - 373,966
     - 48.1%
     - 4,108 / 7,251
   * - pair channels
     - 61,676 each
     - 22,107 to 22,910
     - 36 to 37%
     - 365 to 583 / 3 to 8
   * - spine
     - 188,044
     - 12,467
     - 6.6%
     - 121 / 540

.. image:: compact-01.layout.png
   :alt: Placement of compact-01, coloured by unit

.. image:: compact-01.congestion.png
   :alt: Overflowing gcells of compact-01 after placement, with the areas outlined

Decision
--------

Regions are released before the steps that add cells: before repair in
compact-02, and before the timing-driven placement in compact-03. The reorder macro moves to
the band, where it faces the slot-state logic that reads its entries every
cycle, and no macro's nets pass another macro.
