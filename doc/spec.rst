Viterbo-SPE specification
=========================

Viterbo-SPE is the read-ahead engine of the RAID storage array controller, one
per chip. It watches the host's read commands, finds sequential streams in up to
64 volumes of 3 to 16 member disks in RAID 5 or RAID 6, and reads whole stripes
ahead of every confirmed stream from the members. The data is staged in a
32 KiB buffer and pushed to the controller's cache over the host data port in
logical order, one header beat per request followed by its data. Demand reads
are served elsewhere.

The block is one flat level in IHP SG13G2 with one clock, ``clk_core``, full
scan and 12 SRAMs. The synthesis netlist of the frozen RTL has 44,649 cells
(run signoff-03), 44% over the 31,000 of the plan. The base closes at 115 MHz, and a timing ECO on
the routed base raises it to 120 MHz. What is seen at the ports and registers
is given in the Viterbo-SPE interface document, and this note does not repeat
its formats.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Level, top module and sign-off configuration of the base
     - ``viterbo_spe``
   * - Sign-off configuration of the timing ECO
     - ``viterbo_spe_eco``
   * - Clock port and SDC clock
     - ``clk_core``
   * - Reset, and the reset after the synchronizer
     - ``rst_n``, ``rst_n_sync``
   * - Modes
     - ``func`` (scan_en = 0, test_mode = 0), ``shift`` (scan_en = 1,
       test_mode = 1)
   * - Port prefixes
     - ``hc_`` host command, ``hd_`` host data, ``mc_`` member command,
       ``cp_`` completion
   * - Sizing parameter
     - ``STREAM_ENTRIES``, 12 to 24, default 12


Data flow
---------

A host read of an active volume enters ``spe_cmd_front`` and is matched in
``spe_stream_detect``. A confirmed stream is offered to ``spe_geom_map``, which
reads the volume table, finds the stripe and splits the request into chunk
descriptors. ``spe_prefetch_issue`` turns every 64-byte slot of a chunk into a
member command, with a slot from ``spe_free_list`` and a host-order position in
the reorder memory. Completion beats are written into ``spe_staging``, and
``spe_reorder`` releases the filled slots in host order onto hd. The released
slots go back to the free list.

The block is sized for the throughput targets, which are one command in and one
completion beat in per cycle, and at least 0.9 data beats out per cycle on the
sustained sequential workload (864 MB/s at 120 MHz).

* At 0.9 beats per cycle the buffer turns over 0.1125 slots per cycle, so 512
  slots cover a member round trip of up to 4,551 cycles (38 us at 120 MHz)
  without a stall.
* The mapper takes at most 8 cycles per request. The smallest whole-stripe
  request is 2 sectors (128 data beats), so the mapper never limits throughput.
* The issuer sends one command, one slot, per cycle, which is eight times the
  completion rate. A rebuild group costs up to 15 commands for one slot, which
  slows only the missing chunk of a degraded stripe.
* The worst header overhead is one header per 128 data beats (RAID 5, n = 3,
  k = 0). The workload figure counts data beats only.
* Every request but the one being issued holds at least 8 positions, so about
  64 requests fit in the buffer, and 256 request ids are ample.

Every port is registered at its pins. No SRAM word is read before it was
written since reset, and no control decision is taken on SRAM data that could
be unwritten.


Units
-----

Every unit receives ``clk``, the synchronized reset, ``scan_en`` (for the test
enable of its clock gates only) and ``flush``. Flush is a one-cycle pulse from
``spe_reorder`` that clears control state like a synchronous reset, and keeps
the registers, counters, volume table and enables.

A signal named ``lookup`` is combinational inside the unit that owns the table.
Its address comes straight from a flop and its result goes straight into a flop.

spe_cmd_front
~~~~~~~~~~~~~

The front end holds the two-entry hc skid buffer, decodes commands, and owns the
volume table SRAM, the registers, the counters, the 64 enable bits, the 64
written bits and the 64 configuration generations (4 bits each). The enable and
written bits are flops because the SRAM is not reset.

* Reads of active volumes go to the detector (``rd_*``), one per cycle.
* An accepted volume write gives a one-cycle ``volw_valid`` pulse. A refused
  write only increments register 9. The rules, including the check of base
  plus size, are given in the interface document (Volume table).
* The mapper reads the volume table through ``vt_req``, which is held until
  ``vt_grant``. A config command that reads or writes the table has priority,
  and the grant also waits out the flush pulse. A grant in cycle t is the SRAM
  read in t, and ``vt_rvalid`` follows in t + 2 with the word and with the
  volume's active bit and generation as sampled in t.
* ``head_gen`` is a lookup of the current generation for ``spe_reorder``.
* Config read-back goes through a queue of four beats (``rb_*``). A config read
  reserves its place when it executes and waits while all four are taken.
* An epoch write raises ``flush_req`` until the flush pulse, and no command is
  processed while it is high. ``issue_enable`` falls at every epoch write and
  rises at the flush that follows.
* Event pulses from the other units drive counters 11 to 15.
* On revision 1 (``viterbo_spe_compact_meco``) register 7 reads the revision,
  1. Revision 0, every released level, leaves index 7 unused, and it reads 0.

spe_stream_detect
~~~~~~~~~~~~~~~~~

The detector holds ``STREAM_ENTRIES`` entries in flops, 107 bits each
(1,284 flops at 12 entries), with one clock gate per entry. The match of a read
against every entry and the update of the winning entry's next LBA form the
only single-cycle loop of the block. LBA + count and the index of the entry to
open are computed beside the compare, not after it, so the loop is a compare,
a priority select and a load.

A second stage scans one entry per cycle and sends ``{entry, generation,
volume, start LBA}`` to the mapper. The mapper writes the new prefetch end back
with the generation. A pending entry is never aged out or replaced, so a
write-back always finds its own stream. A write-back whose generation differs is
a design error, caught by an assertion in the unit.

A prefetch end of 2^42 - 1 marks a stream that has stopped, and such an entry
is never offered again. The 43-bit window compare alone would reopen it when
next LBA + depth passes 2^42.

The age step comes from a counter that is compared with register 1 rather than
reloaded, so a new interval takes effect at once. On revision 0 an interval of
0 gives one step every 65,536 cycles. Revision 1 gates the registered step
(``age_tick``) with a nonzero interval, which stops ageing at 0 while the
counter runs on. A nonzero interval written later then takes effect at once,
as on revision 0.

spe_geom_map
~~~~~~~~~~~~

The mapper reads the volume word, computes ndata, the chunk, the stripe, the
data index and the parity members, and checks that the stripe is inside the
volume and that the volume is active. The divide by ndata (2 to 15) is
iterative with several quotient bits per cycle, and gives at least one request
every 8 cycles. It answers every offer with a write-back, and emits one chunk
descriptor per chunk of the request (member, member sector, 1 to 128 sectors,
rebuild, failed member, Q, member count, RAID 6). A request that is not issued
gives an ``ev_pf_dropped`` pulse and the write-back 2^42 - 1.

A request whose stripe ends at or past LBA 2^42 ends with the chunk that ends
at LBA 2^42. Its write-back is 2^42 - 1, and the same ``ev_pf_dropped`` pulse
counts the stop once, as for a stop at the volume size.

spe_prefetch_issue
~~~~~~~~~~~~~~~~~~

The issuer turns descriptors into member commands, one per cycle, and owns the
mc output stage. For every slot it pops the free list, marks the slot in flight,
writes the reorder entry ``{generation, request id, last, first, slot}`` at the
next position, and sends the command. The header ``{volume, start LBA}`` is
written into the stripe table before the request's first position. A slot of a
rebuild descriptor gets one command per surviving member, in ascending member
order. The issuer stops when the free list is empty or when 256 request ids are
in use (``req_head``).

Nothing is sent while ``issue_enable`` is low, which is from reset to the first
flush and from every epoch write to its flush. The issuer takes the epoch for
``mc_data`` from register 5 at the flush, so no command leaves with the new
epoch for a slot that the flush then recycles. A command already in the mc
output register keeps the old epoch and still completes its transfer.

spe_free_list
~~~~~~~~~~~~~

The free list is a FIFO of slot numbers in the two-port 512x16, with four
prefetched entries in flops so that ``fl_valid`` and ``fl_slot`` come from
flops. A counter hands out never-used slots first after reset and after a
flush, so no initialization pass is needed. It has two push ports, from
``spe_reorder`` (released slots) and from ``spe_staging`` (skipped filled slots
and retired slots freed by their completion). Each port has a one-slot holding
register. The SRAM has one write port, so when both registers hold a slot the
port that was not written last goes first and the other waits one cycle. A
pushed slot is handed out one cycle later at the earliest.

spe_staging
~~~~~~~~~~~

Slot s, beat b is kept in bank b at address s. Completion beats are registered
at the cp pins, checked against the slot states and the current burst, and
carried west along the band to all eight banks, registered on the way. A
release reads bank 0 to 7 in consecutive cycles, so it meets the completion
write on any one bank in at most one cycle. The read goes first, and the write
waits in that bank's one-beat holding register, which empties in the next
cycle. The slot states are 512 x 2 bits in flops, and ``head_state`` is a lookup.
Every DOUT goes straight into a capture register in the pair channel.

The burst tracker holds the slot and the next beat of every received beat,
accepted or not, and is armed only by an accepted beat other than beat 7. Any
dropped beat therefore ends the tracked burst, and the rest of it is dropped.

A completion is applied to the slot state late enough that beat 7 is in its
bank even when it waited in the bank 7 holding register. From beat 7 at the cp
pins to the slot reading filled takes 5 cycles. A slot whose completion is on
its way to the state flops is treated as not in flight, so a stray beat after
beat 7 cannot overwrite its data.

Several events can meet on one slot in the cycle of the state update:

* A fill that meets a skip drop of the slot sets it idle with one push, because
  the burst is complete and the request is skipped.
* A fill of a slot that was retired since its beat 0 sets it idle with a push.
* Beat 7 with the current epoch for a retired slot sets it idle with a push.
  The slot stays retired when the push queue is full.
* Allocation acts only on an idle slot and every other source only on a busy
  one, so they never meet.

Pushes go to the free list through a queue of four entries. ``drop_ready`` is
high only while at least three places are free, so a drop push always fits.

spe_reorder
~~~~~~~~~~~

The reorder unit owns the two-port 512x32 reorder memory (position to slot),
the 256x48 stripe table (request id to header), the head logic, the head
timeout, the output FIFO and the hd output stage. The head position's entry and,
for a first slot, its header are read ahead and held at the head, because a
stripe-table write in the cycle of the release would otherwise push the first
beat past 6 cycles. The header read has priority over the issuer's write.

When the head slot is filled it is released: the header beat first for a
request's first slot, then banks 0 to 7. The reorder sets the slot idle and
pushes it to the free list in the same cycle, after bank 7 has been read. From
the release decision to the first beat in the hd output register takes at
most 6 cycles when at most one older beat is queued in the decision cycle, and
``hd_ready`` stays 1 and no read-back beat goes out from that cycle on. An
assertion in the unit checks this bound, for one release at a time.

``head_gen`` gives the volume's current generation. At the header the stale
bit compares it with the generation the mapper read, and the generation at the
header is kept. A later change against that kept generation ends the request
with an error beat (``hd_kind`` = 3, ``hd_last`` = 0, data 0). A generation
change or a head timeout ends a request only between slots, so a released slot
always sends its 8 beats.

The head timeout counts from the cycle the entry is captured at the head, and
only in cycles in which its slot is not filled.

The output FIFO has 16 entries and is filled against credits, 8 for a release
and 1 for a header or error beat, so that ``hd_ready`` low never stalls a burst
in flight. Read-back beats bypass the FIFO into the output stage. When both
wait, read-back beats alternate with queued beats.

The flush is sequenced here. An open request is ended with its error beat, and
once every released beat has reached the FIFO the ``flush`` pulse goes to every
unit.

Wrappers and top
~~~~~~~~~~~~~~~~

The SRAMs sit behind ``spe_sram_1p_512x64``, ``spe_sram_1p_256x48``,
``spe_sram_1p_64x64``, ``spe_sram_2p_512x32`` and ``spe_sram_2p_512x16``, which
tie the BIST inputs off and the delay inputs to 1. ``spe_clock_gate`` is an
``sg13g2_slgcp_1``, and ``spe_reset_sync`` is the synchronizer. The top holds the
synchronizer, the units, and ``scan_out`` tied to 0 until stitching.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 16 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2, all)
   * - Staging banks, one beat of every slot
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - 1,200,817
   * - Reorder, position to slot
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 685.49 x 219.77
     - 150,650
   * - Free list
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - 402.61 x 219.77
     - 88,482
   * - Stripe table, request header
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - 596.48 x 118.78
     - 70,850
   * - Volume table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 50,489

The macro area is 1.561 mm2. At the slow corner the macros need 5.04 to
6.86 ns from clock to data out in their Liberty tables, so every DOUT goes
straight into a capture register that loads unconditionally or through a clock
gate, never through a D-side mux. Their address and data hold times reach
1.38 ns in the slow-corner tables.


Clocking
--------

``clk_core`` is the only clock. The base sign-off period is 8.6957 ns
(115 MHz), and the ECO target is 8.333 ns (120 MHz). The RTL is pipelined for
120 MHz from the start, so that the ECO only recovers the last few hundred
picoseconds.

Synthesis and the flow's repairs work to 8.33 ns, while the base sign-off SDC
stays at 115 MHz. Repairs against 8.6957 ns would leave every path within
0.36 ns of zero slack for the ECO to fix, at one to three cells each, against a
limit of 4% of the standard-cell instances across all rounds (2,362 of the
59,069 placed cells of the routed base, run eco-01).

Setup uncertainty is 3% of the period (0.261 ns at 115 MHz, 0.25 ns at
120 MHz), hold uncertainty is 50 ps, and cells and nets get 5% OCV. Shift runs
at 25 MHz (40 ns) in its own mode.

* The clock pin is on the west edge near the south corner. The tree is built by
  the flow with a fanout limit of 8.
* The SRAM clock pins are taken from an upper level of the tree near each
  macro, so that they lead the surrounding registers by about 0.5 ns. With
  clock-to-Q this covers most of the SRAM input hold at the slow corner and
  lengthens the read window. About one delay cell per SRAM input (some 1,000
  cells) covers the rest.
* Clock gates are placed per stream entry, per holding and capture register
  group, and per wide pipeline register. In shift mode they are enabled through
  their test pin by ``scan_en``.

The ECO keeps the function, outline, pins, SRAM placement, power grid and clock
tree. It resizes cells, adds buffers and moves cells, and each round is proved
equivalent to the frozen netlist.


Reset
-----

``rst_n`` is asserted asynchronously and released through the two flops of
``spe_reset_sync``. Every control flop and every valid bit is reset. Data
registers whose content is qualified by a reset valid bit are not reset. The
output valids and ``hc_ready`` are forced low by the asserted reset, and
``issue_enable`` stays low until the flush of the first epoch write. In
test_mode the synchronizer is bypassed and ``rst_n`` drives ``rst_n_sync``
directly, so that the tester controls the reset.


Scan
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The netlist of the frozen RTL has 8,133 flops, in chains of
1,016 to 1,018 (run signoff-03), so one load takes about 41 us at 25 MHz.

* The chains are stitched by location after global placement, and
  ``scan_out`` is connected then.
* test_mode bypasses the reset synchronizer, and ``scan_en`` enables every clock
  gate through its test pin.
* No chain ends on the synchronizer's first stage, whose reset comes straight
  from the ``rst_n`` pin.


Floorplan
---------

The figures of this section were recomputed from the netlist at first
placement and are frozen with the RTL (see RTL freeze below).

The plan estimated 0.64 mm2 of standard cells. The netlist placed in run
place-01 takes 0.857 mm2 at scan size, because it has about 43% more cells
than planned. With 1.561 mm2 of macros this is 2.418 mm2, and a starting
utilization of 53% gives a core of 4.562 mm2. At 1.6:1, rounded to sites and
rows, the frozen netlist gives a core of 2,703.36 x 1,689.66 um (4.5678 mm2,
aspect 1.600) and a die of 2,723.52 x 1,712.34 um (4.6636 mm2), as the
floorplan check measures them on the routed base (runs route-01 and
signoff-03). Since the RTL of 9bccee8 the floorplan takes this outline as
fixed (``core_width`` and ``core_height`` in the flow's settings) rather than
working it out again from the utilization.

South band
   The band runs the full width from y = 0 to 635.6 um and holds all logic
   outside the macro channels. From west to east it holds the command front end
   and the stream detector (near the hc pins, kept compact for the detector
   loop), the mapper, the reorder head and hd output (under the staging spine),
   the issuer (near the mc pins) and the completion input (near the cp pins).
   The volume table sits on the band's north edge at the west end, pins south.

   The band has no placement regions, and the placer did not keep this order.
   In the routed base the median register of each unit lies, from west to
   east, at x = 283 um for the reorder unit (under the hc pins),
   589 um for the command front end, 1,206 um for the mapper, 1,425 um for the
   stream detector, 1,452 um for the issuer and 2,138 um for the staging
   unit's band logic (above the cp pins). Timing closed with that order at all
   three clocks, so it is kept.

Staging block
   The staging block takes the north-west, x = 20 to 1,769 um. It holds
   two columns of two facing bank pairs. In each pair the upper bank is R0
   (pins south) and the lower one MX (pins north), and both face a shared
   channel of about 120 um. A pair is 2 x 191.34 + 120 = 503 um high, and two
   pairs with a 40 um gap take 1,045 um. The channel holds the two banks'
   capture and holding registers, about 24,000 um2 of cells with 280 flops among
   them, and 696 macro pins. After two 20 um halos it leaves 80 um (21 rows)
   over 784 um, so the cells fill about 38% of it. In place-02 the four
   channels are 36 to 46% dense, and the lower-east one, which also carries
   control-field nets to the spine, overflows.

Spine
   A vertical spine of about 180 um between the columns joins the four pair
   channels to the band. Its foot is above the hd pins. No bank bus crosses an
   SRAM: release reads are short, and the completion write bus runs about
   1.2 mm west along the band.

Control field
   The north-east field starts at x = 1,899 um, 120 um east of the staging
   block. The reorder memory sits at its foot in R0 with its pins south onto
   the band. The stripe table and the free list are above it, each with a
   channel under its pins. Soft blockages keep the rest of the field, the gap
   to the staging block and the field's east side free of cells, so that the
   buses between these channels and the band have room to run. A 40 um gap
   left the buses only the space beside the reorder macro, and global routing
   overflowed there (run route-01).

.. list-table:: Macro orientation
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
   * - Upper bank of each pair (4)
     - R0
     - south, the pair channel
   * - Lower bank of each pair (4)
     - MX
     - north, the pair channel
   * - Volume table
     - R0
     - south, the band
   * - Reorder
     - R0
     - south, the band
   * - Stripe table, free list
     - R0
     - south, their own channels

Every macro has a halo of 20 um and sits on the manufacturing grid. Soft
blockages keep the placer out of the spine and out of the pair channels beyond
their edge registers.

.. list-table:: Pins
   :header-rows: 1

   * - Group
     - Edge
     - Position (um)
     - Pins
   * - hc
     - south
     - x = 100 to 500
     - 98
   * - hd
     - south
     - x = 700 to 1,050
     - 69
   * - mc
     - south
     - x = 1,350 to 1,700
     - 74
   * - cp
     - south
     - x = 1,950 to 2,450
     - 81
   * - clk_core, rst_n, scan_en, test_mode, scan_in, scan_out
     - west
     - clk_core near the south corner
     - 20

The south edge holds 322 interface pins, west to east in the fabric's order hc,
hd, mc, cp.

Net ordering by driver strength against coupling, as described in "Net Ordering
for Optimal Circuit Timing in Nanometer Interconnect Design", can be applied to
the spine buses if coupling shows in their paths. It is not planned for the
base.


Power grid
----------

* Metal1 rails along the standard-cell rows.
* TopMetal1 vertical stripes over the whole core. These stripes are the block's
  supply pins.
* Metal5 horizontal stripes over the SRAMs, which pick up the macros' Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is connected to the
  block's VDD.
* Sparse Metal5 stripes over the logic, to keep signal tracks.

Signals use Metal1 to Metal5. TopMetal2 belongs to the chip. Static IR drop is
at most 3% per rail (32 mV at 1.08 V) at the power of the workload run. The
chip's own grid adds to it, so this 3% is the block's share. The stripe pitches
and widths are set in the power-grid script, and the drop is reported by the
sign-off runs.


Timing budget at 120 MHz
------------------------

The period is 8.333 ns with 0.25 ns of setup uncertainty.

SRAM read
   Clock to data out at the slow corner, with 5% OCV, plus the uncertainty and
   0.34 ns of scan-flop setup, leaves the window below for wire and skew. The
   0.5 ns SRAM clock lead adds to it.

   .. list-table::
      :header-rows: 1

      * - Macro
        - Clock to out, max (ns)
        - With OCV (ns)
        - Left (ns)
      * - 2P 512x32 (reorder)
        - 6.86
        - 7.21
        - 0.54
      * - 2P 512x16 (free list)
        - 6.67
        - 7.00
        - 0.74
      * - 1P 512x64 (banks)
        - 6.73
        - 7.06
        - 0.68
      * - 1P 256x48 (stripe table)
        - 5.57
        - 5.85
        - 1.90
      * - 1P 64x64 (volume table)
        - 5.46
        - 5.74
        - 2.01

Detector loop
   The match-update loop must be at most 6.5 ns at placement, which keeps
   about 1.6 ns of the period, after uncertainty, for clock-to-Q, setup and the
   growth of wire delay in routing. It is 5.29 ns in place-02.

Ports
   The port delays are fixed at 120 MHz and kept as the same share of the
   period at 115 MHz.

   .. list-table::
      :header-rows: 1

      * - Port
        - Delay outside (ns)
        - Share
        - Inside at 120 MHz (ns)
        - Inside at 115 MHz (ns)
      * - hc, input
        - 4.2
        - 50.4%
        - 4.13
        - 4.31
      * - hd, output
        - 3.3
        - 39.6%
        - 5.03
        - 5.25
      * - mc, output
        - 4.6
        - 55.2%
        - 3.73
        - 3.90
      * - cp, input
        - 3.75
        - 45.0%
        - 4.58
        - 4.78

   The inside figure is the period less the outside delay. The uncertainty and
   the clock latency to the pin register come out of it. The tightest path is ``mc_ready`` to the load enable of the
   72-bit mc output register, with 3.48 ns after uncertainty, so that register
   sits at the mc pins. ``hd_ready`` has 4.78 ns for the same job on hd.

Buses
   The band and spine buses get one register stage per 1.5 mm at most. The
   completion write bus (about 1.2 mm) has one.



Compact derivative
------------------

The derivative ``viterbo_spe_compact`` lays the frozen netlist out again on an
outline of at most 85% of the base's die (3,964,000 um2) with a width to
height ratio of 1.55 to 1.65, at 8.3333 ns with the port shares of the
120 MHz level. Ports, pin positions, clock, modes, scan chains and SRAMs are
those of the base. The flow is in ``flow/compact`` and builds in
``build/compact``; the base's flow reads exactly what it read before.

Outline
   The outline is set in sites and rows, not from a utilization: a core of
   5,187 sites by 411 rows (2,489.76 x 1,553.58 um, 3.868 mm2) and, with the
   base's margins, a die of 2,509.92 x 1,576.26 um (3,956,286 um2, 84.8% of the
   base, aspect 1.592). Cells at scan size (0.859 mm2) and macros (1.561 mm2)
   start at 62.6% of the core. At the base's rounding rule 62% would give
   3,988,185 um2, over the goal.

Macro arrangement
   The staging block is the base's: two columns of two facing bank pairs,
   x = 20 to 1,769 um, 1,045 um high, flush with the top of the core. On this
   core it leaves a field of 721 um east of it. The base stacked the reorder
   macro (685.5 um) with the stripe table and the free list above it, so every
   net of those two would pass the reorder in a 35 um gap: about 100 vertical
   tracks after reserves for some 170 nets. Here no macro's nets pass another
   macro. The reorder macro stands at the east end of the band, mirrored with
   its pins north, 57 um above the core's edge so that the cp routes pass
   under it. The field above it holds the slot-state logic, which the
   reorder's head reads every cycle from the reorder's capture registers. The
   free list (pins south) and the stripe table (pins south, at the top) stand
   flush with the east edge above the field, and the stripe table's nets run
   down a 278 um corridor beside the free list, of which 100 um next to the
   staging block are kept free of cells.

.. list-table:: Compact macro orientation
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
   * - Banks
     - R0 above MX in each pair
     - the pair channel
   * - Volume table
     - R0
     - south, the band
   * - Reorder
     - MX
     - north, the field
   * - Free list
     - R0
     - south, the field
   * - Stripe table
     - R0
     - south, the corridor and the field

Routing supply
   Tracks are 0.48 um apart on Metal2 and Metal4 (vertical) and 0.42 um on
   Metal3 and Metal5 (horizontal). The router keeps back 50%, 40%, 10% and
   10% of them on Metal2 to Metal5, so that a vertical micron gives 3.0
   usable tracks and a horizontal micron 3.6. Net counts are the SRAMs'
   connected signal pins (a bank 140, the reorder 107, the stripe table 107,
   the free list 61, the volume table 137) and the buses between units.

.. list-table:: Channel supply against nets
   :header-rows: 1

   * - Channel
     - Direction, width
     - Usable tracks (Metal2 + Metal4 or Metal3 + Metal5)
     - Nets
   * - Spine
     - vertical, 180 um
     - 187 + 337 = 524
     - about 360: 4 x 64 release bits after the first release gate in each pair
       channel, the 64-bit write bus with slot and bank selects, read addresses
   * - Pair channel, along its length
     - horizontal, 120 um
     - 171 + 257 = 428
     - about 370: 280 bank pins, the write bus and addresses, 64 release bits
   * - Field mouth, band to field above the reorder
     - horizontal, 190 um
     - 271 + 407 = 678
     - about 440: issuer, reorder head and output buses between band and field
   * - cp passage under the reorder
     - horizontal, 57 um
     - 81 + 121 = 202
     - 81 cp nets
   * - Corridor beside the free list
     - vertical, 278 um
     - 290 + 522 = 812
     - 107 stripe-table nets and the free list's field nets
   * - Stripe channel, between free list and stripe table
     - horizontal, 120 um
     - 171 + 257 = 428
     - 107 stripe-table nets running west

Cell area
   The units' cell areas below are those of the netlist at scan size, each
   unit with the logic in the fanin of its registers. Repair at placement adds
   about 10% to that, and hold buffers and the clock tree another 5%. The band
   (x = 0 to 1,789 um under the staging block, 0.821 mm2 of free rows) takes
   about 0.48 mm2 at placement and 0.50 mm2 routed, about 61%. The field (x = 1,789 to
   2,490 um, y = 296 to 1,072 um, 0.544 mm2) takes the slot logic and the
   control logic, about 0.28 mm2 or 52%. The pair channels (61,700 um2 of rows
   each) take about 22,000 um2 of their banks' own cells at placement and
   about 30,000 um2 routed, under 55%.

Port stages
   Every port is registered at its pins. A port's stage is taken from the
   netlist: every register and clock gate that an input reaches through logic
   in one cycle, with the registers behind such a gate, and every register in
   an output's fanin, with the gate that clocks it. For ``mc_ready`` that is
   the issuer's head and skid registers and both their clock gates; for
   ``hd_ready`` the reorder's output registers, read pointer, readback flag
   and output gate. Each stage and the logic in its fanin is placed first, in
   a strip of rows at its pins as deep as its cells fill to 50%, and the strip
   is cut out of the unit region it lies in. The strips stay through the
   timing-driven placement, which would draw a stage back towards its logic,
   and go before repair. The floorplan check takes the same stages from the
   layout and holds every member within 150 um of its own pins.

   The issuer can't be split at its mc stage: ``emit`` combines the stage's
   ``skid_valid`` with the issuer's slot and group registers and the free
   list's ``fl_valid``, and drives the stage's fills and clock gates,
   ``fl_pop`` and the issuer's state. So the issuer goes whole into the mc
   strip with the free list's four-entry pop queue (``entry_valid`` and the
   queue's slots). The queue's occupancy count stays with the free list: it
   sets the SRAM's read enable, so at the strip it would make a round trip
   from the read pointer through the strip back to the SRAM. Every path
   between the strip and the free list and stripe table starts and ends at a
   register or SRAM pin; 18 of the 140 long connections leave the strip from
   a gate that the strip shares with a north-east register (the reorder's
   flush, the occupancy update, the request head), with over 1.3 ns of slack
   (run compact-08).

.. list-table:: Port stage strips (run compact-08)
   :header-rows: 1

   * - Strip
     - Stage and units
     - Box (um, core)
     - Cells
     - Cell area
   * - hc_stage
     - hc inputs' registers and hc_ready's fanin
     - 80-520, 15-76
     - 551
     - 13,490 um2
   * - hd_stage
     - hd outputs' registers, read pointer, readback flag and output gate
     - 680-1,070, 15-96
     - 1,144
     - 15,847 um2
   * - mc_stage
     - issuer whole with the mc stage, free list pop queue
     - 1,160-1,789, 15-143
     - 1,525
     - 40,305 um2
   * - cp_stage
     - cp pin registers, in the passage under the reorder SRAM
     - 1,930-2,470, 15-34
     - 81
     - 5,144 um2

Regions
   Regions are taken from the data flow, per unit or register stage. A region
   holds the registers that its name patterns match and the logic in their
   fanin up to the registers before them. The placer closes a region's box to
   every cell outside it, and buffers added by timing-driven placement and by
   repair join no region, so the unit regions guide the first global
   placement and are released before the timing-driven one. Boxes are in
   core coordinates, less the port strips.

.. list-table:: Compact placement regions (run compact-08)
   :header-rows: 1

   * - Region
     - Registers
     - Box (um)
     - Cell area
     - Density
   * - front
     - command front end, reset synchronizer (hc pins)
     - 0-560, 15-380
     - 119,856 um2
     - 68%
   * - output
     - reorder output FIFO and pipeline, release register (hd pins)
     - 560-1,150, 15-290
     - 81,434 um2
     - 62%
   * - map
     - mapper, next to the volume table's capture registers
     - 560-815, 290-380 and 815-1,150, 290-486
     - 57,660 um2
     - 65%
   * - detect
     - stream detector
     - 1,160-1,789, 150-486 and 1,789-2,110, 315-700
     - 180,293 um2
     - 54%
   * - slot
     - staging slot state, lookups, push queue, room flags and the reorder's
       drop, idle and push registers
     - 2,110-2,490, 315-1,000 and 1,789-2,110, 700-1,000
     - 198,611 um2
     - 56%
   * - control
     - reorder head, free list
     - the field above the slot region, beside the free list and in the stripe
       channel
     - 40,271 um2
     - 30%
   * - pair (4)
     - both banks' capture and holding registers, the logic into the banks and
       the first release gate of each bit
     - the pair channel between the halos
     - 21,500 to 22,100 um2
     - 35%
   * - capture strips (4)
     - capture registers of the volume table, reorder, stripe table and free
       list
     - rows along the pin edge outside the halo, as deep as the registers fill
       half
     - 570 to 4,060 um2
     - 19 to 46%

   The stream detector had no region in release 1.2 and filled the band
   between the output region and the field. With the issuer at the mc pins it
   was pushed into the field and the slot logic north into the gap beside the
   free list, whose vertical tracks then overflowed (run compact-07), so it
   has a region of its own, in the band above the issuer and the field's
   south-west corner, which the slot region gave up (41% dense in release
   1.2). The reorder's slot-drop registers and the staging room flags stay in
   the slot region, so the base's worst paths (reorder ``drop_slot`` to
   staging ``complete_room`` and ``drop_room``) stay inside it.

Spare cells
   Spare clusters stand on a grid of 12 by 8 points over the core (207.5 by
   194.2 um), each point at least 25 um from every macro, and at two points in
   the middle of each pair channel, which gives 43 clusters. A cluster holds
   two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, one ``buf_2``,
   ``mux2_1``, ``a21oi_2`` and ``xor2_1`` and two ``dfrbp_1`` flops (220 um2),
   with a high and a low tie cell. The 516 spare cells take 9,440 um2, 0.95%
   of the standard-cell area. They are added after scan stitching and repair, before
   the clock tree. Gates are held with every input on the cluster's low tie,
   and the tie nets are held, so that repair adds no buffer on them.
   Flops are left free, because a held flop stops the tree builder: their
   clock is ``clk_core``, D is tied low and RESET_B high, and they are in no
   chain. Instances are named ``spare_NN_CELL_K`` with ties
   ``spare_NN_tie_low`` and ``spare_NN_tie_high``.

Power, clock and scan
   The base's scripts derive the grid, the tree and the chains from the
   placed design, so they serve the new outline unchanged: TopMetal1 straps
   as supply pins at a 60 um pitch, Metal5 over the SRAMs, Metal1 rails and
   Metal5 straps every 46 rows over the logic; the clock pin on the west edge,
   each SRAM's clock taken about 0.5 ns ahead of the flops at its pins; eight
   chains stitched by location after the first global placement.

Clock slew
   The sign-off holds every flop clock pin to 150 ps of slew at the typical
   corner. The compact flow loads the typical corner too and holds the tree to
   130 ps there after the tree, after the SRAM taps and after hold repair and
   legalization. A leaf net over the target hands its far loads to a buffer
   beside them, and the SRAM taps are then chosen again. The tree builder
   clusters sinks within 100 um, less than the reorder SRAM's height, so that
   no leaf spans the SRAM: in compact-05 a leaf above it also drove four cp
   pin registers below it, and a router detour of that wire gave them 185 ps
   (run compact-06). An SRAM's tap is chosen with its own load counted on the
   tree net against the target.

Setup margin
   The flow repairs setup at 8.2 ns, so that 0.13 ns stands over the
   derivative's period in the flow's own timing. The flow's extraction read up
   to 94 ps off the sign-off's on the 120 MHz ECO, and the level is accepted
   on the sign-off's slack alone.

Low-power stepping
------------------

The stepping ``viterbo_spe_compact_lp`` is the compact derivative's next full
mask set. It has revision 1's function, the compact's outline, macros, pins,
pin order, port strips, regions and spare grid, and the compact's limits with
one more goal: at most 58.0 mW on the sustained sequential workload at
8.3333 ns, functional mode, typical corner. The compact draws 66.0 mW there
(run signoff-compact-03), so the stepping must save 8.0 mW.

Where the power goes
   ``scripts/power_table.py`` splits the sign-off's instance table by class,
   unit and register group, tracing the clock pin of every flop back through
   the routed netlist. On signoff-compact-03 it gives:

.. list-table:: Compact derivative power by class (signoff-compact-03, mW)
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - SRAMs
     - 12
     - 24.26
   * - Flops without a gate (86 spare flops, 0.55 mW)
     - 3,402
     - 17.52
   * - Flops behind the 63 gates
     - 4,817
     - 7.19
   * - Clock tree (510 ``buf_4`` leaves 4.74 mW)
     - 2,368
     - 9.89
   * - Clock gates
     - 63
     - 0.16
   * - Logic
     - about 48,600
     - 6.97

..

   An ungated flop that holds draws about 4.7 uW at its clock pin alone. The
   flops behind the existing gates draw mostly through D pins that follow
   broadcast buses (the reorder FIFO's input, the bank write bus), so more
   gating does not reach that power, and those units are not levers.

Gated groups
   A group holds at least 4 flops. Each gate's enable holds every event that
   changes a register of its group and every synchronous clear, so that with
   the gate closed each register's revision-1 next state is its present
   state. The ``if`` of each register stays inside its block, so an enable
   may be wider than the register's own. Registers keep their names.

.. list-table:: Groups put behind new gates (flop power from signoff-compact-03)
   :header-rows: 1
   :widths: 22 8 8 36 26

   * - Group
     - Gates
     - Flops
     - Enable
     - Compact mW
   * - Slot state, four slots a group (``state_low``, ``state_high``)
     - 128
     - 1,024
     - flush, or alloc, update, idle or drop of a slot of the group (slot
       number bits 8 to 2)
     - 4.68
   * - Host-command input buffer entries
     - 2
     - 152
     - the push into that entry
     - 0.77
   * - Command register (flags, index, data)
     - 1
     - 80
     - ``buffer_pop``
     - 0.40
   * - Configuration registers, one gate each
     - 6
     - 76
     - ``register_write`` at that index
     - 0.39
   * - Volume state, two volumes a gate (enable, written, generation)
     - 32
     - 384
     - ``enable_write``, or a table write to either volume
     - 1.98
   * - Event counters
     - 8
     - 256
     - the counter's event
     - 1.32
   * - Read-back queue entries
     - 4
     - 256
     - ``read_late_valid`` at that write pointer
     - 1.32
   * - Read-back queue pointers and counts
     - 1
     - 10
     - ``read_late_valid``, ``queue_pop`` or ``config_read``
     - 0.05
   * - Total
     - 182
     - 2,238
     -
     - 10.91

..

   A retired slot returns on ``update_valid`` with room, and every slot clears
   on the flush of an epoch write, so the slot gates open on ``update_valid``
   and on ``flush`` whatever the slot. Registers that load every cycle
   (``read_stage_value``, ``read_late_value``, ``rd_lba``, the completion pin
   registers) are left alone, because a gate would change what they hold.

Enable sources
   The gate's clock pin leads its flops by its subtree, so an enable has
   less than a cycle. Every enable comes from registers through a few levels
   of logic: ``flush`` (a reorder flop), ``alloc_valid`` and ``alloc_slot``
   (the issuer's reorder write register), ``update_valid`` and
   ``update_slot`` (staging flops), ``idle_*`` and ``drop_*`` (reorder flops),
   and in the front end the buffer pointers, ``command_valid``,
   ``command_index``, ``flush_req`` and ``queue_reserved``. Two enables take
   longer paths: the input buffer's push holds the ``hc_valid`` port (4.2 ns
   of input budget), and the counter of dropped reads holds the volume table
   lookup of ``read_dropped``. The sign-off's gating check at the slow corner
   judges them all.

Gates and buffers
   Every new gate is an instance of ``spe_clock_gate`` (``sg13g2_slgcp_1``)
   in the RTL, with ``scan_en`` as test enable, as the compact's 63 are. The
   synthesis script infers none, the scan step wires only flops, and the
   kit's Liberty marks the cell dont_use for synthesis. The kit's only gate is
   drive 1 (105 ps out at 23 fF typical), so each new gate drives one buffer.
   Where the tree builder left one buffer below a gate, that buffer and its
   size stay, since a smaller one would delay the branch against the balanced
   tree (run lp-03). Where it left several loads or flops, one buffer takes
   them all, the smallest of ``buf_1`` to ``buf_8`` that holds the slew
   target at its loads.

Clock tree
   The tree keeps the compact's targets: 130 ps of clock-pin slew at the
   typical corner in the flow (the sign-off allows 150 ps), clusters of 8
   sinks within 100 um, 0.15 ns of skew asked of the builder, and each SRAM's
   clock about 0.5 ns ahead of the flops at its pins. Before hold repair the
   stage reports the arrival of flops behind the new gates, behind the
   compact's gates and without a gate, the SRAM leads and the port registers'
   offset from the mean, at the slow and the fast corner.

Budget
   Gating the groups removes about 10.9 mW of flop clock power. Against it
   stand 182 gates at about 1.8 uW each idle (0.33 mW), the decodes of the
   enables, and the buffers below the gates, which switch only with their
   gate open. The tree above the gates loses sinks: 2,238 flop clock pins
   become 182 gate clock pins, so fewer leaf buffers toggle every cycle. The
   aim was 54 to 56 mW. The power check of run lp-03 read 53.3 mW, and the
   level's figure is its sign-off's.

Proof
   The stepping's synthesis netlist is proved equal to revision 1's by the
   equivalence tool register by register, with scan_en and test_mode held
   low and each new gate read as the enable of its registers
   (``make lp-equiv``). That reading of the gate cell is proved once, on a
   register behind the real wrapper against the same register with a plain
   enable, with the cell's latch taken from the Liberty (``make
   lp-gate-model``). The tool takes only one side as an RTL reference, so
   the proof goes through the two synthesis netlists, and each of those is
   proved against its own RTL by the sign-off's equivalence check at its
   level. A patch that drops flush from the slot enables is refused on the
   slot registers (``make lp-equiv-fails``).

Flow
   The stepping builds in ``build/lp`` with stage stamps of its own. It runs
   the compact's scripts, so it reads the compact's floorplan, regions, pins
   and spares, and only the clock tree stage has a script of its own in
   ``flow/lp``. Setup is repaired at 8.2 ns and hold with 0.10 ns of margin,
   as in the compact. The compact's and revision 1's databases are not
   touched.

RTL freeze
----------

The RTL was first frozen at commit 2f8c7db. The review of the changed
architecture then found CR-1 (Viterbo-SPE design review), a completion counter
that ends two short across a flush, and the fix changed ``spe_staging``. The
freeze moved to commit 9bccee8, which fixes CR-1 and is the last commit that
changes ``rtl/``. The full flow, the bench, coverage, mutants and the
gate-level runs use this RTL from then on.

The netlist of 2f8c7db has 44,584 cells (41,105 without buffers) and 8,132
flops, with ``STREAM_ENTRIES`` at 12. Its outline at 53% starting utilization
and 1.6:1 is a core of 2,703.36 x 1,689.66 um (4.5678 mm2) in a die of
2,723.52 x 1,712.34 um (4.6636 mm2). The netlist of 9bccee8 has 44,649 cells
and 8,133 flops in the sign-off's count (run signoff-03); worked out again
from the utilization, its outline came out one site narrower (run
signoff-02), so the floorplan now holds the frozen outline. Any later change
of the RTL needs a reason from a report, a review or a failing test, and is
recorded with it.

Revision 1 of the compact derivative leaves ``rtl/`` and the locked testbench
as they are. Its two RTL changes (the gated age step and register 7) are kept
as ``eco/meco/rtl.patch``, and the changed expectations and new runs of the
testbench as ``eco/meco/tb.patch``. ``make meco-sources`` applies both to
copies in ``build/meco`` and writes the design description that the sign-off
configuration ``viterbo_spe_compact_meco`` reads. A patch that no longer
applies exactly stops the build.

Verification
------------

The specification and the reference model come before the RTL. The model in
``model/`` follows the interface document at transaction level and predicts
the member commands and the hd beats of a command and completion sequence. It
passes its 877 hand-worked cases (Models note, Results), including the stop at
the top of the LBA space and the base-plus-size refusal.

Two Murphi models checked the slot protocol before its RTL was written. They
are run by ``make model``, outside CI. A model that runs past five minutes is
cut down, and what it leaves out is listed here.

* The slot model follows the messages: issue, completion beats out of order or
  with an old epoch, drop, timeout, retire, epoch flush, release and free. An
  unexpected message in a state is an error.
* The staging model follows the pipeline cycle by cycle: bank arbitration,
  holding registers, the filled flag, release reads and the free-list pushes.

Both check ownership of slots, data, host order and deadlock at the smallest
size at which requests collide. They leave out the geometry, the detector, the
counters and the full 8-beat burst length. The slot model explores
28.5 million states and the staging model 3.47 million (Models note, Results).
Each counterexample is kept behind a named constant of its model, and the
Viterbo-SPE design review lists the fix and the test of each one. The staging
model follows the RTL register by register, including its rule for a fill that
meets a drop.

The self-checking top-level testbench is written from the interface document.
Its member-disk model derives every member's content from the geometry with
real P and Q, and its XOR-engine model answers rebuild groups, so a wrong
member, address or parity position gives wrong data. It also checks the
counters against the ranges that its own model expects.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Sustained sequential reads on a RAID 6 volume. Prints
       ``FIGURE host_beats_per_cycle`` over data beats only, which must be at
       least 0.9
   * - geometry
     - RAID 5 and 6 with 3 to 16 members and chunk shifts 0, 2 and 7, a volume
       at the top of the base range and a stream up to the LBA limit, against
       the parity-true member model
   * - degraded
     - Failed data, P and Q members, rebuild groups, a volume rewrite after a
       header was sent and while requests wait behind it, and while the mapper
       holds a request
   * - config
     - Every register and volume index, register widths, refused geometries
       including base plus size past 2^25 units, ignored writes, unused spaces,
       reserved opcodes, reads of inactive volumes, confirm count 0
   * - streams
     - ``STREAM_ENTRIES`` + 1 streams with random reads mixed in, ageing and the
       replacement of aged entries, pending entries closed by a volume write
   * - backpressure
     - Random and long ``hd_ready`` and ``mc_ready`` low, config reads behind a
       stalled hd, an epoch write while a command waits in the mc register,
       and back-to-back releases with ``hd_ready`` low in one cycle around
       them, their own release cycles included, with and without a read-back
       beat just before
   * - faults
     - Wrong epochs, out-of-order beats, bursts for slots not in flight, a
       dropped beat and a silent member ended by the head timeout, recovery of
       every slot by an epoch write, an epoch write inside a request, a slot
       refilled after a flush, a retired head slot returned by its late burst,
       and single slots and slot groups after a flush: a filled group reused,
       stray bursts to idle slots beside allocated ones, and a retired slot
       returned while a neighbour of its group comes back first
   * - reset
     - Reset in mid-traffic, commands and stale beats in the first cycle after
       it, stale bursts before and after the first epoch write
   * - volume_end
     - Prefetch up to the volume size on three volumes and up to the LBA limit,
       register 15 counted once per stopped stream
   * - rebuild_large
     - Degraded RAID 5 with n = 3 and k = 7, a stripe larger than the staging
       buffer

All ten runs pass in the bench check of the sign-off command on commit
c4b2373, and the workload run gives ``FIGURE host_beats_per_cycle`` 0.9995.
The mutant check of the sign-off command caught 22 of 30 mutants on that
commit. With the sections added to the streams and faults runs in commit
72f4291, all ten runs still pass, the workload figure is unchanged, and the
check catches 27 of 30 mutants (90%, against a limit of 85%) and 19 of 20 in
control logic (95%, limit 70%). With the sections added in commit a8c6a36 the
runs reach 99.8% of RTL lines and 99.6% of branches in the coverage check.
With the CR-1 and CR-2 checks and the faults section of mutants-02, the bench
of the frozen RTL reaches all 1,093 lines and 462 branches, two points of
``spe_reorder`` being excluded with their reason, and catches 27 of 30
mutants and 19 of 20 in control logic (run signoff-03); the four survivors
are named in run mutants-02.

The testbench of revision 1 changes two expectations of the locked one. Its
detector model takes no age step once a write of interval 0 has settled, and
register 7 reads 1 in the config run. It adds two runs, so that it has twelve.

.. list-table:: Runs added for revision 1
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - age_off
     - Interval 0 and age limit 1, a full table of ``STREAM_ENTRIES`` streams
       left idle for 65,600 cycles after the last open, then a new stream.
       Register 11 must count it, and entry 0 must keep its stream, which two
       more reads confirm and prefetch. Revision 0 steps every age once in
       that time and fails the run at exactly these two checks
       (``make meco-age-off-fails`` on the frozen RTL,
       ``make meco-age-off-fails-netlist`` on the compact netlist)
   * - revision
     - Register 7 read, written twice and read again, no counter moved. The
       interval goes from 16 to 0 on a full table, which holds every age
       below the limit, and back to 16. A new stream then takes an aged
       entry 96 cycles after that write

A four-state simulation keeps hc_ready, hd_valid and mc_valid known from reset
on, and a scan shift simulation passes patterns through all eight chains of the
placed netlist (``make xcheck``, ``make scan-shift``, both in CI).
Counter saturation is not reached in simulation.
