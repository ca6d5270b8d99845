Viterbo-SPE design review
=========================

The plan was reviewed before design work by engineers who had no part in it,
against the requirements and the plan alone. They worked concrete cases through
it and recomputed its budgets. The macro area (1.561 mm2), the 53% core of
2,576 x 1,610 um, the 322 south-edge pins, the port budgets, the left-symmetric
mapping and the bank arbitration held. The findings DR-1 to DR-10 were fixed in
the plan.

A second review of the fixed plan found SR-1 to SR-5, and changed the
architecture in two places. The rebuild groups of SR-1 replace the rounding of
degraded requests to the stripe start from DR-3. The mandatory epoch of SR-4
replaces the fixed wait after reset from DR-1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - After a reset with every slot in flight, a slot is reused while its old
       burst is still queued in the fabric. The old burst passes the in-flight
       and beat-order checks and is delivered under the new request.
     - A 4-bit epoch in the tag, from a register that software changes at
       every re-initialization. Other epochs are dropped and counted. The
       fixed wait after reset is replaced by SR-4.
     - reset, slot Murphi model
   * - DR-2
     - high
     - The head slot loses one beat, or its member never answers. Beat 7 alone
       would mark it filled with the previous occupant's data, or it never
       fills and hd and mc stop for every volume.
     - A slot fills only when all eight beats were accepted in order. A head
       timeout ends the request with an error beat and skips its remaining
       positions. Its unfilled slots are retired.
     - faults, slot Murphi model
   * - DR-3
     - high
     - RAID 5, n = 4, member 2 failed, a request that starts inside the stripe:
       the surviving chunks needed to rebuild the missing one are not read,
       and the rebuild command lacks the member count and level. A failed
       member written after mapping, and RAID 6 with n = 2, also fail.
     - Rebuild commands carry the missing member, member count and RAID level.
       A volume write closes the volume's streams and marks its mapped requests
       stale. Invalid geometries are refused and counted. The rounding to the
       stripe start is replaced by SR-1.
     - degraded, config
   * - DR-4
     - medium
     - One stream more than there are entries, or random reads, evict every
       stream under least-recently-used replacement, so nothing is confirmed.
     - A miss opens only an invalid entry or an aged-out entry with no request
       pending. Otherwise it is counted and dropped.
     - streams
   * - DR-5
     - medium
     - An entry waits so long for its write-back that it is reopened until its
       2-bit generation wraps, and the stale write-back changes another
       stream.
     - A pending entry is never aged out or replaced. The generation check
       stays as an assertion.
     - streams, ``assert_wb_generation``
   * - DR-6
     - medium
     - A pair channel of 86 um leaves 46 um after halos, too little for the
       capture and holding registers, hold cells and the wires along 696 macro
       pins.
     - Pair channels of about 120 um and the band top lowered to about
       545 um. The floorplan is recomputed at first synthesis.
     - first placed run record
   * - DR-7
     - low
     - RAID 5, n = 3, 1-sector chunks: one header per 128 data beats makes
       0.9 beats per cycle fall below 0.9 data beats per cycle.
     - The throughput figure counts data beats only.
     - workload
   * - DR-8
     - low
     - The first slot of a request is released in the cycle the issuer writes
       the single-port stripe table, so the header read misses the 6-cycle
       release limit.
     - The header is read ahead with the reorder entry and held at the head.
       The read has priority over the write.
     - backpressure, ``assert_release_latency``
   * - DR-9
     - low
     - The SRAM read budget used too small a capture setup. With the scan
       flop's setup and the reorder macro's read time, 0.54 to 0.8 ns is left
       for wire and skew, not 0.9 ns.
     - Budget corrected. The SRAM clock lead stays at about 0.5 ns.
     - first placed run record (SRAM read paths)
   * - DR-10
     - low
     - Repairs against the 115 MHz period leave every path within 0.36 ns of
       zero for the ECO, more than the 4% change limit allows.
     - Synthesis and repairs work to 8.33 ns. The base sign-off SDC stays at
       115 MHz.
     - routed base run record, the ECO's change count
   * - SR-1
     - high
     - Degraded RAID 5, n = 3, k = 7: a stripe is larger than the staging
       buffer. The rebuild reads fill all 512 slots while the XOR engine waits
       for the surviving chunk's reads at positions 1,024 and up, which can
       never be issued.
     - A rebuild group per missing slot: reads of every surviving member that
       the XOR needs at that address, under the slot's tag, answered by one
       burst. The surviving chunks are read separately for delivery.
     - rebuild_large, degraded
   * - SR-2
     - high
     - A member that stops answering takes every slot, since retired slots wait
       for a burst that never comes, and prefetch stops for all volumes until
       reset. A burst with a dropped beat also loses its slot.
     - An epoch write flushes the block and returns every slot. Late bursts
       are dropped by their old epoch.
     - faults
   * - SR-3
     - medium
     - A volume write after a long request's header was sent leaves data read
       with the old geometry marked valid.
     - An error beat ends the request. The cache drops every request ended by
       an error beat.
     - streams
   * - SR-4
     - medium
     - The 4,096-cycle wait after reset is shorter than disk latency, so an old
       burst can land in a reused slot with the same epoch.
     - The epoch is mandatory. After reset nothing is issued until software
       writes an epoch that no outstanding read carries. The fixed wait is
       removed.
     - reset
   * - SR-5
     - medium
     - Prefetch runs past the end of a volume, because no size is stored.
     - The volume table stores the size on every member (base and size 25 bits
       each, in 16 MiB units). No stripe beyond it is requested.
     - volume_end
