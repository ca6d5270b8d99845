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
scan, about 31,000 cells and 12 SRAMs. The base closes at 115 MHz, and a timing
ECO on the routed base raises it to 120 MHz. What is seen at the ports and
registers is given in the Viterbo-SPE interface document, and this note does
not repeat its formats.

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
     - ``STREAM_ENTRIES``, 12 to 24, default 16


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

We size the block for the throughput targets, which are one command in and one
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
* An accepted volume write gives a one-cycle ``volw_valid`` pulse. Refused
  writes only increment their counter.
* The mapper reads the volume table through ``vt_req``, which is held until
  ``vt_grant``. A grant in cycle t is the SRAM read in t, and ``vt_rvalid``
  follows in t + 2 with the word and with the volume's active bit and
  generation as sampled in t.
* ``head_gen`` is a lookup of the current generation for ``spe_reorder``.
* Config read-back goes through a queue of at least two beats (``rb_*``).
* An epoch write raises ``flush_req`` until the flush pulse, and no command is
  processed while it is high.
* Event pulses from the other units drive counters 11 to 15.

spe_stream_detect
~~~~~~~~~~~~~~~~~

The detector holds ``STREAM_ENTRIES`` entries in flops, about 107 bits each
(1,712 flops at 16 entries), with one clock gate per entry. The match of a read
against every entry and the update of the winning entry's next LBA form the
only single-cycle loop of the block. LBA + count and the index of the entry to
open are computed beside the compare, not after it, so the loop is a compare,
a priority select and a load.

A second stage scans one entry per cycle and sends ``{entry, generation,
volume, start LBA}`` to the mapper. The mapper writes the new prefetch end back
with the generation. A pending entry is never aged out or replaced, so a
write-back always finds its own stream. A write-back whose generation differs is
a design error, caught by the assertion ``assert_wb_generation``.

spe_geom_map
~~~~~~~~~~~~

The mapper reads the volume word, computes ndata, the chunk, the stripe, the
data index and the parity members, and checks that the stripe is inside the
volume and that the volume is active. The divide by ndata (2 to 15) is
iterative with several quotient bits per cycle, and gives at least one request
every 8 cycles. It answers every offer with a write-back, and emits one chunk
descriptor per chunk of the request (member, member sector, 1 to 128 sectors,
rebuild, failed member, Q, member count, RAID 6). A request that is not issued
gives an ``ev_pf_dropped`` pulse.

spe_prefetch_issue
~~~~~~~~~~~~~~~~~~

The issuer turns descriptors into member commands, one per cycle, and owns the
mc output stage. For every slot it pops the free list, marks the slot in flight,
writes the reorder entry ``{generation, request id, last, first, slot}`` at the
next position, and sends the command. The header ``{volume, start LBA}`` is
written into the stripe table before the request's first position. A slot of a
rebuild descriptor gets one command per surviving member. The issuer sends
nothing until ``issue_enable``, which the first epoch write sets. It stops when
the free list is empty or when 256 request ids are in use (``req_head``).

spe_free_list
~~~~~~~~~~~~~

The free list is a FIFO of slot numbers in the two-port 512x16, with a few
prefetched entries in flops so that ``fl_valid`` and ``fl_slot`` come from
flops. A counter hands out never-used slots first after reset and after a
flush, so no initialization pass is needed. It has two push ports, from
``spe_reorder`` (released and skipped slots) and from ``spe_staging`` (retired
slots returned by their beat 7). The SRAM has one write port, so one push waits
when both arrive together.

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

spe_reorder
~~~~~~~~~~~

The reorder unit owns the two-port 512x32 reorder memory (position to slot),
the 256x48 stripe table (request id to header), the head logic, the head
timeout, the output FIFO and the hd output stage. The head position's entry and,
for a first slot, its header are read ahead and held at the head, because a
stripe-table write in the cycle of the release would otherwise push the first
beat past 6 cycles. The header read has priority over the issuer's write.

When the head slot is filled it is released: the header beat first for a
request's first slot, then banks 0 to 7, and the slot goes back to the free list.
``head_gen`` gives the volume's current generation, which sets the stale bit or
ends the request. The output FIFO uses read credits to absorb ``hd_ready`` low,
and config read-back beats join it between any two beats. The flush is
sequenced here: an open request is ended with its error beat, then the
``flush`` pulse goes to every unit. The release latency is checked by the
assertion ``assert_release_latency``.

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
limit of 4% of the standard-cell instances (about 1,240) across all rounds.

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
output valids and ``hc_ready`` are forced low by the asserted reset, and the
issuer waits for the first epoch write. In test_mode the synchronizer is
bypassed and ``rst_n`` drives ``rst_n_sync`` directly, so that the tester
controls the reset.


Scan
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. About a sixth of the 31,000 cells are scan flops, some 650
per chain, so one load takes about 26 us at 25 MHz.

* The chains are stitched by location after global placement, and
  ``scan_out`` is connected then.
* test_mode bypasses the reset synchronizer, and ``scan_en`` enables every clock
  gate through its test pin.
* No chain ends on the synchronizer's first stage, whose reset comes straight
  from the ``rst_n`` pin.


Floorplan
---------

The numbers of this section are recomputed at first synthesis and frozen at RTL
freeze.

We estimate 0.64 mm2 of standard cells (31,000 cells) at first synthesis. With
1.561 mm2 of macros this is 2.201 mm2, and a starting utilization of 53% gives
a core of 4.153 mm2. At 1.6:1 this is 2,576 x 1,610 um (4.147 mm2, 53.1%).

South band
   The band runs the full width from y = 0 to about 545 um and holds all logic
   outside the macro channels. From west to east it holds the command front end
   and the stream detector (near the hc pins, kept compact for the detector
   loop), the mapper, the reorder head and hd output (under the staging spine),
   the issuer (near the mc pins) and the completion input (near the cp pins).
   The volume table sits on the band's north edge at the west end, pins south.

Staging block
   The staging block takes the north-west, x = 0 to about 1,750 um. It holds
   two columns of two facing bank pairs. In each pair the upper bank is R0
   (pins south) and the lower one MX (pins north), and both face a shared
   channel of about 120 um. A pair is 2 x 191.34 + 120 = 503 um high, and two
   pairs with a 40 um gap take 1,045 um. The channel holds the two banks'
   capture and holding registers, about 24,000 um2 of cells with 280 flops among
   them, and 696 macro pins. After two 20 um halos it leaves 80 um (21 rows)
   over 784 um, so the cells fill about 38% of it.

Spine
   A vertical spine of about 180 um between the columns joins the four pair
   channels to the band. Its foot is above the hd pins. No bank bus crosses an
   SRAM: release reads are short, and the completion write bus runs about
   1.2 mm west along the band.

Control field
   The north-east field is about 800 um wide. The reorder memory sits at its
   foot in R0 with its pins south onto the band. The stripe table and the free
   list are above it, each with a channel under its pins and a route down the
   field's east side.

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
   The match-update loop is estimated at about 4 ns. It must be at most 6.5 ns
   at placement, which keeps about 1.6 ns of the period, after uncertainty, for
   clock-to-Q, setup and the growth of wire delay in routing.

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


Verification
------------

The specification and the reference model come before the RTL. The model in
``model/`` follows the interface document at transaction level and predicts
the member commands and the hd beats of a command and completion sequence.

Two Murphi models check the slot protocol before its RTL is written. They are
run by ``make model``, outside CI. A model that runs past five minutes is cut
down, and what it leaves out is listed here.

* The slot model follows the messages: issue, completion beats out of order or
  with an old epoch, drop, timeout, retire, epoch flush, release and free. An
  unexpected message in a state is an error.
* The staging model follows the pipeline cycle by cycle: bank arbitration,
  holding registers, the filled flag, release reads and the free-list pushes.

Both check ownership of slots, data, host order and deadlock at the smallest
size at which requests collide. They leave out the geometry, the detector, the
counters and the full 8-beat burst length. Every counterexample becomes a
directed case in ``tests/cases/``.

The self-checking top-level testbench is written from this specification by an
engineer other than the RTL's author. Its member-disk and XOR-engine model
stores data per member address with real parity, so a wrong member or parity
position gives wrong data.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - Sustained sequential reads on several volumes. Prints
       ``FIGURE host_beats_per_cycle`` over data beats only, which must be at
       least 0.9, and gives the activity for power
   * - geometry
     - RAID 5 and 6, every member count and chunk shift, parity rotation and
       member addresses against the parity-true member model
   * - degraded
     - Failed data, P and Q members, rebuild groups, failed member written
       after a request was mapped
   * - config
     - Every register and volume index, write then read order, refused and
       read-only writes, unused spaces, reserved opcodes
   * - streams
     - ``STREAM_ENTRIES`` + 1 streams, random reads mixed into streams, ageing,
       confirmation, equal next LBAs, volume writes before and after a header
   * - backpressure
     - Random and long ``hd_ready`` and ``mc_ready`` low, link stability,
       release latency under stripe-table conflicts
   * - faults
     - Dropped beats, bad tags, out-of-order and interleaved bursts, a silent
       member, head timeout, recovery by an epoch write
   * - reset
     - Reset in mid-traffic, an access in the first cycle after it, stale
       bursts before and after the first epoch write
   * - volume_end
     - Prefetch up to the volume size, size 0, volume disabled while streams
       run
   * - rebuild_large
     - Degraded RAID 5 with n = 3 and k = 7, a stripe larger than the staging
       buffer

A four-state simulation checks that no control output is unknown after reset,
and a scan shift simulation runs through every chain. Counter saturation is
not reached in simulation.
