Viterbo-SPE design review
=========================

The plan was reviewed before design work by engineers who had no part in it,
against the requirements and the plan alone. They worked concrete cases through
it and recomputed its budgets. The macro area (1.561 mm2), the 53% core of
2,576 x 1,610 um, the 322 south-edge pins, the port budgets, the left-symmetric
mapping and the bank arbitration held. The findings DR-1 to DR-10 were fixed in
the plan. The core has since been recomputed from the netlist (Viterbo-SPE
specification, Floorplan).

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
     - streams, write-back assertion in ``spe_stream_detect``
   * - DR-6
     - medium
     - A pair channel of 86 um leaves 46 um after halos, too little for the
       capture and holding registers, hold cells and the wires along 696 macro
       pins.
     - Pair channels of about 120 um and the band top lowered to about
       545 um. The floorplan is recomputed at first synthesis.
     - place-01 and place-02 (band top now 635.6 um, channels 36 to 46%
       dense, lower-east channel congested)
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
     - backpressure, release latency assertion in ``spe_reorder``
   * - DR-9
     - low
     - The SRAM read budget used too small a capture setup. With the scan
       flop's setup and the reorder macro's read time, 0.54 to 0.8 ns is left
       for wire and skew, not 0.9 ns.
     - Budget corrected. The SRAM clock lead stays at about 0.5 ns.
     - place-01 and place-02 (SRAM read paths, ideal clocks, no clock lead
       yet)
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


Review of the changed architecture
----------------------------------

After the first full pass, the requirements, the specification, the interface
document and the RTL were read against the architecture changes made after
the plan review: rebuild groups per missing slot, the epoch write that flushes
the block and returns every slot, the error beat on a volume write after the
header, the volume size on every member, and the head timeout with these.
Rebuild groups, flush ordering, volume writes during a request, the stop at
the volume end, timeout and retirement, and reset held. Two low findings
remained.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - low
     - Old-epoch bursts keep arriving one beat a cycle after an epoch write.
       In the flush cycle the beat in the look stage of ``spe_staging`` had
       its drop pulse forced off and the beat in the pin register was never
       judged, so register 12 ended exactly two short of the beats received.
       On the RTL of 2f8c7db the faults run reported "register 12 grew by 29
       for 31 beats driven across the flush".
     - Beats are judged and counted through the flush cycle (commit
       9bccee8). A beat taken into the pin register in the flush cycle
       carries a registered flushed bit and is dropped whatever its epoch,
       because its slot state was looked up before the flush. The interface
       states when the new epoch applies and which beats the flush drops.
     - faults (two flush trials with a beat in every cycle from the epoch
       write to 20 cycles after ``hc_ready`` rises, register 12 checked
       exactly, the second trial with beat 0 of slots in flight and the new
       epoch in the look and pin stages of the flush cycle)
   * - CR-2
     - low
     - RAID 5, n = 4, k = 3, member 1 failed: a rebuild group sends three
       commands under one slot, so the interface's rule that the first 512
       commands after a reset or flush use 512 different slots is false. A
       check written from that rule flags the intended reuse. Run in the
       degraded run on the RTL of 9bccee8, it reported "slot 80 used twice
       among the first 512 commands after the flush (command 81, member 2,
       rebuild 1)". The bench had no such check. Its 512-slot checks in the
       faults run count slot allocations, and only their messages spoke of
       commands.
     - The interface speaks of slot allocations. The first 512 allocations
       after a reset or flush are 512 different slots, and every command of a
       rebuild group carries its slot's number, the commands of a group
       going out one after another.
     - degraded (the first 512 allocations after the flush are 512 different
       slots, and more commands than allocations carry them). Every run checks
       them after each reset and flush, and that each command of a group
       carries the group's slot


Model and testbench findings
----------------------------

After the plan, the Murphi models of the slot life cycle and the staging
pipeline, the reference model's hand-worked cases and the first testbench runs
found the gaps below. Each Murphi counterexample is kept behind the model
constant named in the first column, and setting it to false gives the trace
again. Where the fix is an obligation on software, the Viterbo-SPE integration
notes list it (Software obligations).

.. list-table::
   :header-rows: 1
   :widths: 16 32 30 22

   * - Finding
     - Failing case
     - Fix or obligation
     - Covered by
   * - ``FRESH_EPOCH``
     - An epoch write repeats a value that commands still in the fabric carry,
       after a flush, after a reset that clears register 5, or after 16 epoch
       writes. An old burst passes the epoch and in-flight checks, fills a
       reused slot, and the new request delivers the old data.
     - Software obligation: the epoch written after reset and at every flush
       differs from that of every outstanding read. Issue stops at the epoch
       write, and the issuer takes the new epoch at the flush.
     - reset (stale bursts replayed before and after a new epoch are dropped
       and counted). The obligation itself cannot be tested in the block
   * - ``TRACK_EVERY_BEAT``
     - The burst tracker moves only on accepted beats. After a retire, a free
       by beat 7 and a reissue of the slot, a burst that loses beat 0 follows
       the stale tracker entry and fills the slot with the old bank 0 data.
     - The tracker takes the slot and next beat of every received beat, and
       only an accepted beat other than beat 7 arms it.
     - faults (dropped, reordered and misdirected beats, and a slot reissued
       after a retire whose new burst loses beat 0)
   * - ``IDLE_BEFORE_PUSH``
     - A release pushes its slot to the free list before staging has set it
       idle, and the issuer allocates a slot that is still filled.
     - The reorder sets the slot idle and pushes it in the same cycle, after
       bank 7 is read. The free list hands a pushed slot out one cycle later
       at the earliest.
     - assertion in ``spe_staging`` that an allocated slot is idle, in every
       run. Immediate reuse with one free slot: faults (the reissued slot is
       the only free one)
   * - ``FILL_MEETS_DROP``
     - The head moves to a slot whose beat 7 is still in the write path. The
       lookup shows in flight, the skip drop retires the slot as beat 7 lands,
       and a retired slot becomes filled with no position owning it.
     - The RTL applies a completion to the slot state after the latest bank
       write of beat 7, and a fill that meets a drop, or reaches a slot
       retired since beat 0, sets the slot idle with one push. The staging
       model checks this rule (constant ``FILL_MEETS_DROP``).
     - faults (head timeouts on a dropped beat, a silent member and a held
       head slot that its late burst returns), and the head timeout swept
       across the arrival of beat 7 in twelve trials, with all 512 slots in
       flight afterwards
   * - ``ISSUE_HELD_TO_FLUSH``
     - Issue left on between an epoch write and its flush sends a command with
       the new epoch for a slot that the flush recycles, and the reused slot
       releases the old request's data.
     - Issue stops at the epoch write and restarts at the flush, where the
       issuer takes the new epoch.
     - faults and backpressure, where a slot reissued while its previous burst
       is outstanding fails the bench
   * - LBA limit
     - Reference model, RAID 5, n = 16, k = 7, start LBA 2^42 - 1: the stripe
       ends at LBA 4,398,046,512,000, the 42-bit write-back gives 896, and
       the stream fetches the same stripe on every scan. The volume_end run
       also found a stream ending exactly at 2^42 uncounted in register 15.
     - A request ends at LBA 2^42, its prefetch end is written back as
       2^42 - 1, and register 15 counts the stop once, as at the volume size.
     - volume_end (a stream ending exactly at 2^42, a request from 2^42 - 1 to
       2^42, a stripe ending at 2^42 - 1 with no count, register 15 read
       back)
   * - 43-bit window
     - Reference model: with next LBA within the depth of 2^42, a prefetch end
       of 2^42 - 1 is still below next LBA + depth, so a stopped entry is
       offered again and counts register 15 on every scan.
     - An entry whose prefetch end is 2^42 - 1 is never offered.
     - volume_end (register 15 expected and read as 3 for three stopped
       streams)
   * - Member sector
     - Base plus size can reach 2^26 units, so the member sector overflows its
       40 bits and the 43-bit member address.
     - A volume write with base + size above 2^25 units is refused and counted
       in register 9. Software obligation: base + size within 2^25 units.
     - config (base + size of 2^25 accepted, 2^25 + 1 refused)
   * - Generation wrap
     - The 4-bit configuration generation repeats after 16 volume writes, so a
       request mapped before exactly 16 writes to its volume gets no stale
       bit.
     - Accepted. Software obligation: fewer than 16 volume writes to one
       volume while one of its requests is in flight.
     - degraded (15 writes give stale = 1, exactly 16 give stale = 0)
   * - Retired slot without beat 7
     - A retired slot whose beat 7 is lost stays retired until the next epoch
       write.
     - Accepted. An epoch write returns every slot.
     - faults (silent member, then an epoch write, then all 512 slots in
       flight again)

Review of the 130 MHz speed grade
---------------------------------

After release 1.0 the ECO and speed-grade sections of the plan, the 130 MHz
limits, the constraints, the ECO round and the base's final timing were read
again at 7.6923 ns, and the budgets recomputed. The uncertainty, the change
limit of 2,362 cells and the -0.28 ns of the worst path held. Four findings
were taken into the plan and the limits:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - medium
     - Bank 4 ``capture_data[29]`` has about +0.08 ns at 7.6923 ns, through
       a ``buf_2`` into a long net around the bank's west end. Moving the capture
       flop to the pin side puts it about 1 mm from its clock leaf buffer,
       which breaks the clock slew limit and can only be mended in the
       frozen tree.
     - Mend capture paths on the data net (the DOUT driver), never by moving
       the capture flop.
     - run eco130-01: the driver went from ``buf_2`` to ``buf_4`` and the
       path from +0.078 to +0.358 ns; every capture path before and after
   * - SG-2
     - medium
     - A round that repairs setup to 0.02 ns by its own extraction can sign
       off near -0.07 ns, since that extraction read up to 94 ps off the
       sign-off's at 120 MHz.
     - Repair the 130 MHz rounds to 0.10 ns and accept a round only on the
       sign-off's slack of its database.
     - run eco130-01: round +0.142, sign-off +0.148; on the round's 100
       worst endpoints the sign-off is never more than 17 ps below the round
   * - SG-3
     - medium
     - The 120 MHz shares of the period at 7.6923 ns cut the outside delays
       to 3.88, 3.05, 4.25 and 3.46 ns, so a fabric path that used its
       120 MHz budget fails at chip level by up to 0.35 ns.
     - Keep the 120 MHz outside delays in ns (54.6%, 42.9%, 59.8% and 48.75%
       of 7.6923 ns) for the 130 MHz level.
     - run signoff-eco130-01: worst port +0.733 ns under those budgets
   * - SG-4
     - low
     - The change count and the frozen check compare the tree's cells,
       places and sinks, not its wiring, so a rerouted clock leaf net goes
       unseen.
     - Compare every clock sink's arrival with the base at the slow and fast
       corners within a few picoseconds, and give the least lead per SRAM.
     - the clock report of each ECO database (within 5 ps; 2.4 ps at
       130 MHz), and ``clock-report-fails`` on a database with one clock
       wire moved

Review of the compact derivative
--------------------------------

After release 1.1 the derivative's section of the plan, its limits and the
base's floorplan, power-grid and timing records were read again for an
outline of 85% of the base's die, and the outline, channels, pins and margins
recomputed. The area, the 322 south pins, the port budgets, the uncertainty,
the IR drop and the SRAM read windows held. Five findings were taken into the
plan and the limits:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CD-1
     - high
     - The base's staging block leaves a field of 721 um on the derivative's
       core, and the reorder macro (685.5 um) would leave a 35 um gap beside
       it for the stripe-table and free-list nets to the band, about 100
       usable tracks for some 170 nets. The base's 40 um gap overflowed.
     - Arrange the macros again so that no channel between the band and a
       macro's pins is short of tracks, and give each channel's supply
       against its nets in the specification.
     - the specification's channel table; runs compact-01 (stacked field,
       19,897 gcells over), compact-02 and compact-03 (reorder on the band,
       global route with no edge short of tracks, congestion maps and area
       densities in each record)
   * - CD-2
     - high
     - A held spare flop stops the tree builder; spare flops made before
       stitching join the chains; made after it, a flop with no scan input
       fails the scan check.
     - Add spares after stitching and before the tree; hold the gates with
       tied inputs; leave the flops free on ``clk_core`` with D and reset
       tied, out of the chains, and have the scan checks name and skip them.
     - run compact-03 (43 clusters through the tree); the floorplan check's
       spare and scan items and ``scan-shift-compact`` (86 spare flops
       skipped) in run signoff-compact-01
   * - CD-3
     - medium
     - Regions in pin order overlap, because the reorder unit spans from its
       memory to the hd pins and the issuer and staging unit do the same.
     - Derive regions per unit or register stage from the data flow, split
       at register stages, and keep the reorder's slot-drop logic with the
       staging room flags.
     - the specification's region table; runs compact-01 to compact-03; the
       floorplan check's region item, and the worst paths of run
       signoff-compact-01 (``drop_slot`` to ``drop_room`` inside the slot
       region)
   * - CD-4
     - medium
     - The limits bounded only the area, so a square die passed, and 62% by
       the base's rounding rule gives 3,988,185 um2, over the goal.
     - Lock a goal on the die's aspect (1.55 to 1.65) and fix the outline in
       sites and rows below the area goal.
     - the sign-off's goals check in run signoff-compact-01 (3,956,286 um2,
       1.592) and the floorplan check's outline item
   * - CD-5
     - medium
     - The flow repairs to 8.33 ns, 3 ps under 8.3333 ns, and its extraction
       read up to 94 ps off the sign-off's, so a layout that meets by a few
       picoseconds in the flow can sign off below zero.
     - Repair setup at 8.2 ns (at least 0.10 ns over the period) and accept
       the level on the sign-off's slack alone.
     - run signoff-compact-01: the flow's 100 worst endpoints against the
       sign-off's (``make flow-endpoints-compact``)

Review of the compact port stages
---------------------------------

After release 1.2 the requirements, the plan's sections on the derivative,
runs compact-03 to compact-05, signoff-compact-01 and release-1.2, the
compact flow's scripts, the floorplan check, the shared SDC and the RTL of
the issuer, reorder, staging unit and free list were read again, with the
sign-off command's help on its checks, timing and closing. No flow or
sign-off was run for the review. The routing tracks across the mc crossing,
the IR drop and the spares' tie fanout held. Five findings were taken into
the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PS-1
     - high
     - Splitting the issuer at its head stage leaves a combinational round
       trip across the die: ``emit`` combines the stage's ``skid_valid`` with
       the issuer's slot and group registers and the free list's
       ``fl_valid``, and drives the stage's fills and clock gates as well as
       ``fl_pop`` and the issuer's state. Compact-05 lost 0.37 ns of setup.
     - Place the issuer whole beside the mc pins with the free list's pop
       queue, so that only register-to-register or register-to-SRAM buses
       cross, and list every connection that still crosses with its length
       and slack.
     - runs compact-07 and compact-08 (the occupancy count left with the
       free list, which ended a read-pointer round trip), the crossing list
       ``compact-08.crossing.tsv`` (``make crossing-issuer-compact``) and the
       setup of run signoff-compact-03
   * - PS-2
     - medium
     - Release 1.2 repaired hold at 0.10 ns, compact-05 raised the margin to
       0.12 ns together with the stage region, and the cp passage grew from
       11,091 to 15,370 um2, so neither effect on the cp clock slew was known.
     - Keep the hold margin at 0.10 ns; trace the slew by building once with
       each change alone.
     - run compact-06: four builds, the slew only with both changes, from a
       leaf spanning the reorder SRAM that the router took 1,273 um round on
       Metal5
   * - PS-3
     - medium
     - The sign-off judges clock-pin slew at the typical corner (150 ps),
       which the compact flow doesn't load; a max transition in the shared
       SDC would change the three frozen levels and the base's flow.
     - Load the typical libraries in the compact flow, hold the tree to a
       named target with margin after taps, hold repair and legalization, and
       leave the shared SDC as it is.
     - ``clock_slew_target`` (130 ps) and ``cts_cluster_diameter`` (100 um)
       in run compact-08; the clocks check of run signoff-compact-03; the
       three frozen databases rebuilt byte for byte in run release-1.2.1
   * - PS-4
     - medium
     - Port stages taken from unit name patterns miss what a port reaches:
       ``mc_ready`` also enables the head clock gate, ``hd_ready`` reaches
       the reorder's read pointer, readback flag and output gate, and the
       region script and the floorplan check skipped clock gates.
     - Take each port stage from the netlist, build those regions first, and
       have the floorplan check measure the same set against its pins.
     - ``flow/compact/port_stages.tcl``, read by the flow and the floorplan
       check; the check's ports item on run signoff-compact-03 and its
       refusal of release 1.2's layout (``make
       check-floorplan-compact-release12``: 144 mc members 1,381 to 1,726 um
       from their pins)
   * - PS-5
     - low
     - Repairing a tap net after its SRAM clock tap is hung moves the lead
       just chosen; SRAM input hold is already the tightest (+0.074 ns at
       bank 3 ``A_DIN[10]``, signoff-compact-01).
     - Count the tap's load against the slew target when choosing it; if a
       clock net is repaired after the taps, choose them again and measure
       the leads and port register offsets before hold repair.
     - the tap rounds in the clock-tree stage report of run compact-08 (one
       round, no clock net repaired), the clock report's SRAM leads and the
       hold of run signoff-compact-03

Review of the metal revision
----------------------------

After release 1.2.1 the requirements, the plan's section on the compact
derivative's revision 1, its limits, the specification's compact and
spare-cell sections, the interface's registers, the detector's age tick, the
front end's register read-back, the testbench's age model and configuration
test, the shared SDC and the sign-off command's help on the frozen,
equivalence and ECO items were read. No flow, simulation or sign-off was run
for the review. Five findings were taken into the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MR-1
     - high
     - The testbench's detector model treats an interval of 0 as 1. With an
       age limit of 1 it expects every entry aged out 17 cycles after the
       write, so a new stream must open, which revision 1 rightly refuses.
       The new test would fail on a correct design and its failure on
       revision 0 would prove nothing. The configuration test also expects
       index 7 to read 0.
     - Patch exactly those expectations for revision 1 (no age step at
       interval 0 once the write has settled, index 7 reads 1). Make the idle
       of more than 65,552 cycles after the last open a run of its own,
       measure the bench's total time, and show the failure on revision 0 at
       the register 11 count and the replaced entry.
     - ``eco/meco/tb.patch``; ``make meco-bench`` (12 runs pass on the
       patched RTL, 11.2 s of simulation); ``make meco-age-off-fails`` on the
       frozen RTL and ``make meco-age-off-fails-netlist`` on the compact
       netlist, each failing at cycle 65,799 (register 11) and 66,001 (entry
       0 replaced) and nowhere else; the bench of run signoff-meco-01
   * - MR-2
     - high
     - The interval bits cross from the front region to the detector mostly
       on Metal4 and Metal5, because half of Metal2 and 40% of Metal3 are kept
       back. Routing every touched net again destroys those shapes and
       changes the held layers, and a held tie net keeps its wire on a spare
       input that the revision moves to a signal, which shorts the two.
     - Keep every shape of every net; branch a new load on Metal1 to Metal3
       from a piece that reaches its driver below Metal4; a net that loses a
       pin loses only that pin's branch, and nothing is left on a tie net.
     - the router sees the released wires as held wiring (``eco/meco``);
       ``splice.py`` keeps every released statement and refuses wiring above
       Metal3; the frozen check (base layers, Metal4 to TopMetal1), routing,
       antenna, DRC and LVS of run signoff-meco-01
   * - MR-3
     - medium
     - Equivalence compares register by register, so a spare taken off its
       tie with its output left open, or a spare buffer put in series, changes
       no compare point: a footprint check on equivalence alone passes such a
       netlist.
     - Beside the equivalence footprint, a structural comparison holds the
       spares off their ties and the nets whose pins changed to the patch's
       change list; both are seen to refuse a bad netlist of each kind.
     - ``make meco-footprint meco-footprint-fails meco-structure
       meco-structure-fails`` (the footprint passes both unlisted bad
       netlists, the structure check refuses them)
   * - MR-4
     - medium
     - The shared constraints hold fanout to 8 and repair split the wide
       nets into leaves of up to 8 loads; a spare input on a full leaf makes
       9, which fails the electrical check, and no buffer may be added.
     - Tap a leaf with 7 loads or fewer, or go through the cluster's spare
       buffer; the spare report gives each tapped net's fanout, load and slew.
     - ``map.py`` refuses a tap over 8 loads; ``make spare-report`` (13 nets,
       at most 8 loads) and its fanout refusal; the electrical check of run
       signoff-meco-01
   * - MR-5
     - low
     - ``make signoff`` with a fifth level stops at once, because the
       scheduler refuses a level without a measured peak.
     - Measure the level's sign-off peak once, enter it in the memory table
       before the release call, and give the release call's measured time.
     - run meco-01 (16,984 MiB at 4 threads) in
       ``scripts/signoff_memory.txt``; the CI step signoff-slots-bad-input

Review of the low-power stepping
--------------------------------

After release 1.3 the requirements, the plan's section on the low-power
stepping, its limits, the compact's sign-off instance table, the clock pin of
every flop of the compact netlist, the front end's and the staging unit's
registers, the flow's scan and clock tree scripts, the kit's clock gate in
Liberty and the sign-off command's help on power and closing were read. No
flow, simulation or sign-off was run for the review. Five findings were taken
into the plan:

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LP-1
     - high
     - The budget counted every flop with more than 2 uW as ungated. The
       reorder FIFO and the data stages already have gates, whose power is D
       pins that follow broadcast buses; only 3,402 flops are ungated
       (17.5 mW). With the FIFO out and a group rule of 8 flops shutting out
       the per-volume registers, the named levers give about 7.7 mW against
       the 8.0 mW needed.
     - Rebuild the budget from the clock pin of every flop: slot state,
       volume registers (two volumes may share a gate), counters, queue
       entries, input buffers, command and configuration registers, about
       10.9 mW, plus the leaf buffers that the gates stop; groups of at
       least 4 flops; the FIFO and data stages are not levers.
     - ``make power-table-compact`` on signoff-compact-03 and on the
       stepping's run (by class, unit and group, before and after), the
       specification's budget, and the sign-off's power goal
   * - LP-2
     - medium
     - A slot-state gate enabled by a decode of the slot numbers alone misses
       flush, which clears all 512 slots on every epoch write: a group with
       no other event keeps its stale states, and the next allocation of such
       a slot fires the allocation assertion. A retired slot returns on
       ``update_valid`` with room, not on a fill.
     - Every group's enable holds each synchronous clear and every event that
       changes the group (flush, alloc, update, idle, drop of a slot in the
       group).
     - ``make lp-equiv`` (the stepping against revision 1, register by
       register) and ``make lp-equiv-fails`` (flush dropped from the slot
       enables, refused on ``state_low`` and ``state_high``); revision 1's
       bench with its epoch writes
   * - LP-3
     - medium
     - Gates inserted by the synthesis tool have no test enable, the flow's
       scan step wires only flops, and the kit's Liberty marks the gate
       dont_use for synthesis. Such gates leave their flops unshifted in
       scan, and neither the sign-off's equivalence (scan enable held low)
       nor its timing sees it.
     - Every new gate is an instance of the project's clock-gate cell in the
       RTL with ``scan_en`` as its test enable; synthesis inserts none.
     - the synthesis cell count (245 gates, 63 of them the compact's), the
       scan shift simulation of the level through all eight chains
   * - LP-4
     - medium
     - The locked limits are a file that the project lacks, so the lock check
       fails at every level in CI until it is copied; and reusing the
       compact's scripts with changes would change the compact's stage stamps
       and final DEF, on which revision 1 is spliced and frozen.
     - Copy the locked files first, in a landing of their own; give the level
       its own flow folder and stamps over the compact's, and keep the
       compact's and revision 1's DEF and GDS at release 1.3's hashes.
     - the commit of the locked limits, CI's lock check, ``flow/lp`` with
       ``build/lp``, and the release call's byte-for-byte comparison
   * - LP-5
     - low
     - The kit's only clock gate is drive 1 (105 ps out at 23 fF, 167 ps at
       39 fF, typical), so a gate cannot drive its group of scan flops
       against the 130 ps target, and the slow corner's gate delay (0.26 to
       0.33 ns) against a ``buf_4`` leaf (0.18 ns) must be padded on the
       ungated flops.
     - A gate drives one buffer sized to its group, counted in the budget;
       the arrival of gated against ungated flops is measured at slow and
       fast before hold repair.
     - the clock tree stage's gate buffer and arrival tables, the level's
       clock report, and the sign-off's clocks and electrical checks
