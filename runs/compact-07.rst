compact-07: port stages at their pins and the issuer whole beside the mc pins
=============================================================================

The flow now takes every port's stage from the netlist and places it first,
in a strip of rows at its pins held until repair, with the issuer and the
free list's pop queue and occupancy count whole in the mc strip. The tree
builder clusters sinks within 100 um, and the clock pins are held to 130 ps
at the typical corner (run compact-06). Three layouts were built:

* compact-07a: no other change. Every stage sat at its pins, but the stream
  detector, which had filled the band where the issuer now stands, went into
  the field and pushed the slot logic north into the gap between the banks
  and the free list, whose vertical tracks overflowed.
* compact-07b (commit b9f5247): the detector in a region of its own in the
  band above the issuer. Its 180,293 um2 of cells filled that box to 85%, and
  the timing-driven pass spread it out again: the floorplan check found only
  60.4% of its registers within 100 um of the box.
* compact-07c: a second box for the detector in the field's south-west
  corner, taken from the slot region (41% dense in release 1.2), which gives
  54% and 56%.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-07a
     - compact-07b
     - compact-07c
   * - Port stages, farthest member from its pins
     - hc 90, hd 60, mc 108, cp 64 um
     - within 150 um
     - within 150 um
   * - Global route over the reserved capacity
     - 2,891 tracks on 1,620 gcell edges, 36 edges short of tracks
     - 753 tracks on 461 edges, none short
     - 679 tracks on 334 edges, none short
   * - Tightest area
     - (2477, 245) um at 134%
     - (2477, 72) um at 124%
     - (2477, 72) um at 130%
   * - Field overflow H / V (gcells)
     - 36 / 333
     - not measured
     - 19 / 45
   * - Setup at 8.3333 ns
     - +0.239 ns (partial sign-off)
     - +0.218 ns (flow)
     - +0.214 ns (partial sign-off)
   * - Hold
     - +0.045 ns (partial sign-off)
     - +0.048 ns (flow)
     - +0.072 ns (partial sign-off)
   * - Worst clock-pin slew, typical corner (flow)
     - 56.1 ps
     - 64.7 ps
     - 69.0 ps
   * - Floorplan check
     - regions not judged for the detector
     - fails regions (detector 60.4% within 100 um)
     - 11 of 11

The partial sign-off ran ``clocks``, ``electrical``, ``slack``,
``parasitics``, ``corners``, ``placement``, ``routing``, ``power``, ``ir``,
``macros``, ``grid`` and ``size`` on a copy of the database
(``signoff run ... -D compact_db=... --only ...``), and all of them passed.
Compact-07a's run also asked for ``goals``, which has no throughput figure
without the bench and failed for that alone. Compact-07b had no partial
sign-off.

Crossing connections
--------------------

``make crossing-issuer-compact`` on compact-07c listed 171 connections over
600 um between the issuer's strip and the free list and stripe table: 48
register-to-SRAM (the stripe table's write data), 95 register-to-logic, 23
logic-to-logic, 3 logic-to-SRAM and 2 logic-to-register, the worst at
+1.332 ns. The worst were the free list's read pointer and its comparison
with the write pointer, which sets the SRAM's read enable: the comparison
had gone to the strip with the occupancy count, in whose fanin it lies, so
the read pointer ran 1,711 um down to the strip and the read enable back up.
Run compact-08 leaves the occupancy count with the free list.

.. image:: compact-07a.layout.png
   :alt: Routed compact-07a coloured by unit: the issuer in a strip at the mc pins, the stream detector spread over the field, the slot logic pushed north beside the free list

.. image:: compact-07a.congestion.png
   :alt: Overflowing gcells of compact-07a at global route, packed in the gap west of the free list

.. image:: compact-07b.layout.png
   :alt: Routed compact-07b: the stream detector in the band above the issuer and spilling into the field

.. image:: compact-07b.congestion.png
   :alt: Overflowing gcells of compact-07b at global route

.. image:: compact-07c.layout.png
   :alt: Routed compact-07c: the stream detector above the issuer and in the field's south-west corner

.. image:: compact-07c.congestion.png
   :alt: Overflowing gcells of compact-07c at global route
