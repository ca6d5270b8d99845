compact-03: regions released before the timing-driven placement
================================================================

The floorplan of compact-02, with two changes. The regions are released
right after the first global placement, before scan stitching and the
timing-driven placement, which goes on from where the regions put each unit.
The router keeps back 50%, 40%, 10% and 10% of the tracks on Metal2 to
Metal5, in place of the base's 65%, 50%, 15% and 15%: the derivative has the
base's wires on 85% of its area, and the base's reserves were chosen for
routing time, of which the whole flow here takes under three minutes. This is
the derivative's flow of commit ef96567 (``make compact-final``), and its
database is the one signed off in run signoff-compact-01. Its views check
failed at ``mc_ready`` (compact-04 and compact-05 mend that).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.2 ns (flow)
     - Setup at 8.3333 ns (func)
     - Hold (fast)
     - Overflow
     - Utilization
   * - global placement
     - +0.008 (ideal clock, before repair)
     - +0.137
     - not run
     - 219 gcells (estimate)
     - 64%
   * - placement, with 43 spare clusters
     - +0.486
     - +0.615
     - not run
     - 1,102 gcells (estimate)
     - 65%
   * - clock tree
     - +0.550
     - +0.679
     - +0.100
     - not run
     - 66%
   * - global route
     - +0.296
     - +0.425
     - +0.071
     - 327 tracks over the reserved capacity on 318 gcell edges, none short
       of real tracks
     - 66%
   * - final, extracted by the flow
     - +0.664
     - +0.794
     - +0.072
     - 0 router violations, 0 antenna violations
     - 66.1%

The wire length after global placement is 4.13 m against 6.69 m in
compact-02 and 3.98 m in the base, and the global route's is 6.14 m (the
base's 6.08 m). The field's vertical overflow at placement, where the
slot-state lookups run, is the last congestion left; global routing and
repair cleared it, and detailed routing ended with no violation.

.. list-table:: Floorplan areas after placement and routed (``make floorplan-budget``)
   :header-rows: 1

   * - Area
     - Free rows (um2)
     - Cells placed (um2)
     - Cells routed (um2)
     - Density routed
     - Overflow at global route H / V (gcells)
     - Budget in the specification
   * - band
     - 820,817
     - 483,567
     - 502,565
     - 61.2%
     - 0 / 0
     - about 61%
   * - field
     - 543,786
     - 279,735
     - 284,683
     - 52.4%
     - 1 / 217
     - about 52%
   * - pair channels
     - 61,676 each
     - 26,681 to 28,290
     - 29,767 to 33,775
     - 48 to 55%
     - 0 / 0
     - under 55%
   * - spine
     - 188,044
     - 4,398
     - 4,534
     - 2.4%
     - 0 / 0
     - kept free
   * - cp passage
     - 25,173
     - 9,850
     - 11,091
     - 44.1%
     - 0 / 0
     - 81 cp nets, 202 tracks
   * - stripe channel
     - 84,397
     - 29,450
     - 30,972
     - 36.7%
     - 0 / 0
     - 107 nets, 428 tracks

.. image:: compact-03.layout.png
   :alt: Routed compact derivative coloured by unit: eight banks at the top left, the reorder SRAM at the band's east end, the slot-state field above it, free list and stripe table at the top right

.. image:: compact-03.congestion.png
   :alt: Overflowing gcells of compact-03 at global route, with the areas outlined

.. image:: compact-03.place-congestion.png
   :alt: Overflowing gcells of compact-03 after placement, with the areas outlined

Regions after release
---------------------

The floorplan check measures where each region's registers ended up. With a
margin of 100 um around each box, 98% of the front end's, 98% of the output
stage's, 100% of the slot region's, 95% of the control region's and 84% of
the mapper's registers lie inside (at least 75% is required). The mapper's
registers drifted up to 270 um east, towards the stream detector, in the
timing-driven placement. Every SRAM capture register lies within 81 um of its
SRAM's pin edge, the banks' inside their pair channel.

Open
----

- Spare flops' D inputs reach their low tie through a buffer that repair
  added at the clock tree stage; the floorplan check counts them as tied.
- The reserves differ from the base's, so the global route figures of the two
  are not on one scale.
