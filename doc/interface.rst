Viterbo-SPE interface
=====================

Viterbo-SPE watches the host's read commands, detects sequential streams and
reads whole RAID 5 and RAID 6 stripes ahead of each confirmed stream from the
member disks. The prefetched data goes to the controller's cache on the host
data port in host order, as one header beat per request followed by its data.
Demand reads are not served by the block.

The block has one clock, ``clk_core``, and every port is sampled or driven on
its rising edge. This note gives what is seen at the ports and in the
registers. Where an internal latency matters for a check, it is given as an
upper bound in cycles of ``clk_core``. These bounds are requirements on the
RTL, not measured figures.


Ports
-----

The top module is ``viterbo_spe`` with the parameter ``STREAM_ENTRIES``
(default 12, legal range 12 to 24). The ports appear in the module header in
the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 74

   * - Port
     - Dir
     - Width
     - Use
   * - clk_core
     - in
     - 1
     - Core clock, the only clock
   * - rst_n
     - in
     - 1
     - Reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - scan_en
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - Test mode, bypasses the reset synchronizer
   * - scan_in
     - in
     - 8
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - Scan chain outputs, tied to 0 in the RTL and connected when the chains
       are stitched in the layout
   * - hc_valid
     - in
     - 1
     - Host command valid
   * - hc_ready
     - out
     - 1
     - Host command ready
   * - hc_data
     - in
     - 96
     - Host command
   * - hd_valid
     - out
     - 1
     - Host data valid
   * - hd_ready
     - in
     - 1
     - Host data ready
   * - hd_data
     - out
     - 64
     - Host data beat
   * - hd_kind
     - out
     - 2
     - Beat kind
   * - hd_last
     - out
     - 1
     - Last data beat of a request
   * - mc_valid
     - out
     - 1
     - Member command valid
   * - mc_ready
     - in
     - 1
     - Member command ready
   * - mc_data
     - out
     - 72
     - Member read command
   * - cp_valid
     - in
     - 1
     - Completion beat valid
   * - cp_tag
     - in
     - 16
     - Completion tag
   * - cp_data
     - in
     - 64
     - Completion data beat

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clock
   * - func
     - 0
     - 0
     - 115 MHz (base), 120 MHz (ECO)
   * - shift
     - 1
     - 1
     - 25 MHz


Link rules
----------

The hc, hd and mc links are valid/ready links. A transfer takes place on a
rising edge of ``clk_core`` where valid and ready are both 1.

* Once the block raises ``hd_valid`` or ``mc_valid``, it keeps it at 1 and
  keeps the link's data stable until the transfer. Only a reset of the block
  lowers them earlier.
* ``hc_ready`` is the registered state of a two-entry skid buffer. It may fall
  whether ``hc_valid`` is high or low. The host may lower ``hc_valid`` or
  change ``hc_data`` in any cycle without a transfer.
* Every output is driven straight from a flop. Every input goes straight into
  a flop, except ``hd_ready`` and ``mc_ready``, which drive only the load
  enable of their output register stage.
* The cp link has no back-pressure. A beat is present for exactly one cycle,
  with ``cp_valid`` = 1. Idle cycles are allowed anywhere.


Host commands
-------------

.. list-table:: hc_data
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:94]
     - Opcode: 0 read, 1 config write, 2 config read, 3 reserved
   * - [93:64]
     - Reserved and ignored, except the config fields below
   * - [63:58]
     - Read: volume
   * - [57:16]
     - Read: start LBA, in 512-byte sectors
   * - [15:0]
     - Read: sector count
   * - [89:88]
     - Config: space (0 volume table, 1 registers, 2 and 3 unused)
   * - [87:80]
     - Config: index
   * - [63:0]
     - Config write: data. Ignored for a config read

A read of an active volume goes to the stream detector. A read of a volume that
is not active is dropped and counted in register 10. Reads get no answer on hd.
A command with opcode 3 is dropped and counted in register 8.

Commands take effect in command order, host reads included. A config read
waits while four read-back beats are queued, and the commands behind it wait
with it. A config read returns one beat on hd with ``hd_kind`` = 2,
``hd_data`` = the value and ``hd_last`` = 0. A config read that follows a
config write to the same index returns the written value, or the old value
when the write was refused. A read of an unused space or index, or of a volume
table entry that was never written since reset, returns 0. Writes to
read-only or unused indexes are ignored. A register keeps the low bits
of the write data up to its width, and a read returns it zero-extended to 64
bits.


Volume table
------------

Space 0 holds one 64-bit word per volume, at index 0 to 63. Indexes 64 to 255
are unused. They read 0, and a write to them is ignored and not counted.

.. list-table:: Volume table word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [24:0]
     - Base on every member, in 16 MiB units (32,768 sectors)
   * - [49:25]
     - Size on every member, in 16 MiB units
   * - [53:50]
     - Member count minus one (n - 1)
   * - [56:54]
     - Chunk shift k, chunk = 2^k sectors (k = 0 to 7)
   * - [57]
     - RAID 6 (0 for RAID 5)
   * - [58]
     - Degraded, the failed member field is valid
   * - [62:59]
     - Failed member
   * - [63]
     - Reserved, stored as written and ignored

A volume write is refused when any of these holds:

* RAID 5 and n < 3,
* RAID 6 and n < 4,
* degraded and failed member >= n,
* base + size > 2^25 units, because the member sector would not fit its
  40 bits.

A refused write leaves the table unchanged and increments register 9. Nothing
else happens.

An accepted volume write stores the word and marks the volume written. It also
increments the volume's 4-bit configuration generation, closes the volume's
streams and changes how its requests already mapped are delivered (see Errors).

A volume is active when its bit in register 6 is 1 and it has been written
since reset. Clearing the enable bit does not change the generation, so
requests already mapped are delivered normally.


Registers
---------

Space 1 holds the registers. Counters saturate at all ones, and only a reset
clears them. An epoch write does not clear them. A config read sees the
counted events of the commands at least three ahead of it in command order,
and the completion beats taken at the cp pins at least three cycles before its
transfer on hc. Events closer to the read may be missing.

.. list-table::
   :header-rows: 1
   :widths: 8 52 8 12 8

   * - Index
     - Name
     - Width
     - Reset
     - Access
   * - 0
     - Confirm count, hits before a stream is confirmed
     - 4
     - 2
     - rw
   * - 1
     - Age interval, cycles per age step. 0 gives one step every 65,536
       cycles on revision 0 and no step on revision 1
     - 16
     - 1024
     - rw
   * - 2
     - Age limit, age steps without a hit before an entry may be replaced
     - 8
     - 16
     - rw
   * - 3
     - Prefetch depth, in sectors
     - 20
     - 2048
     - rw
   * - 4
     - Head timeout, in cycles (0 = never)
     - 24
     - 0x100000
     - rw
   * - 5
     - Epoch, a write starts a flush
     - 4
     - 0
     - rw
   * - 6
     - Volume enable, bit v for volume v
     - 64
     - 0
     - rw
   * - 7
     - Revision, on revision 1 only (see Revisions)
     - 8
     - 1
     - ro
   * - 8
     - Reserved-opcode commands dropped
     - 32
     - 0
     - ro
   * - 9
     - Volume writes refused
     - 32
     - 0
     - ro
   * - 10
     - Reads dropped, volume not active
     - 32
     - 0
     - ro
   * - 11
     - Reads not tracked, miss with no free entry
     - 32
     - 0
     - ro
   * - 12
     - Completion beats dropped, every beat not accepted (see Completions)
     - 32
     - 0
     - ro
   * - 13
     - Requests ended by the head timeout
     - 32
     - 0
     - ro
   * - 14
     - Requests ended by a volume write
     - 32
     - 0
     - ro
   * - 15
     - Prefetch stops: requests not issued (volume end or volume not active)
       and requests that reach the top of the LBA space
     - 32
     - 0
     - ro

Indexes 16 to 255 are unused, and so is index 7 on revision 0.


Geometry
--------

The mapping is left-symmetric. For a volume with n members and chunk shift k:

* ndata = n - 1 for RAID 5 and n - 2 for RAID 6, from 2 to 15,
* chunk c = LBA >> k, offset = LBA mod 2^k,
* stripe s = c / ndata, data index d = c mod ndata,
* parity member P = n - 1 - (s mod n), and for RAID 6 Q = (P + 1) mod n,
* data chunk i of stripe s is on member (P + 1 + raid6 + i) mod n,
* member sector of (s, offset) = base * 32768 + s * 2^k + offset,
* member address = member sector * 8 + slot within the sector (0 to 7), in
  64-byte units,
* the stripe ends at LBA (s + 1) * ndata * 2^k,
* a stripe is inside the volume when (s + 1) * 2^k <= size * 32768.

.. list-table:: Worked examples (base 0)
   :header-rows: 1

   * - Volume
     - LBA
     - c, offset
     - s, d
     - P, Q
     - Member
     - Member sector
     - Stripe end
   * - RAID 5, n = 4, k = 3
     - 100
     - 12, 4
     - 4, 0
     - 3, none
     - 0
     - 36
     - 120
   * - RAID 6, n = 6, k = 2
     - 37
     - 9, 1
     - 2, 1
     - 3, 4
     - 0
     - 9
     - 48


Streams
-------

The detector holds ``STREAM_ENTRIES`` entries. Each has a valid bit, volume,
next LBA, prefetch end, hit count (4 bits, saturating), age (8 bits,
saturating), pending bit, 2-bit generation and closing bit.

* Every read of an active volume is matched in one cycle against every valid
  entry. It hits when the volume is equal and the start LBA equals next LBA.
  Of several hits the lowest index wins, and the other entries are unchanged.
* A hit sets next LBA = LBA + count (42-bit wrap), age = 0 and increments the
  hit count.
* A miss opens the lowest-numbered entry that is invalid, or valid with age
  >= age limit and not pending. The new entry gets next LBA = prefetch end =
  LBA + count, hit count 0, age 0, and its generation is incremented. With no
  such entry the read is counted in register 11 and dropped.
* Every age interval, the age of every valid entry steps up by one. A hit in
  the same cycle wins and leaves the age at 0. A new interval takes effect at
  once.
* An interval of 0 gives one step every 65,536 cycles on revision 0. On
  revision 1 it stops the age step, and every entry keeps its age. A full
  table whose entries are below the age limit then takes no new stream and
  counts each one in register 11, until a volume write or an epoch write
  closes an entry or a nonzero interval is written.
* A scan visits one entry per cycle, in round robin. An entry is offered for
  prefetch when it is valid, hit count >= confirm count, not pending, not
  closing, prefetch end < next LBA + depth (43-bit compare), and prefetch end
  is not 2^42 - 1. The request starts at max(prefetch end, next LBA). The offer
  sets pending.
* The mapper answers every offer, no later than the first member command of
  the request's last chunk, or at once when nothing is issued. An offer waits
  while the issuer is busy, without a bound. The answer sets the new prefetch
  end, clears pending, and invalidates the entry when it is closing.
* An accepted volume write to volume v invalidates the valid entries of v that
  are not pending, and marks the pending ones closing.

A confirm count of 0 confirms an entry as soon as it is opened.


Prefetch requests
-----------------

A request runs from its start LBA to the end of its stripe, and the new
prefetch end is that stripe end. After the first request of a stream, requests
are whole stripes.

When the stripe is not inside the volume, or the volume is not active when the
request is mapped, nothing is issued. Register 15 counts the request, and the
entry's prefetch end is set to 2^42 - 1, so the stream is never offered again.

When the stripe ends at or past LBA 2^42, the request ends at LBA 2^42 with
the chunk that ends there. The entry's prefetch end is set to 2^42 - 1, and
register 15 counts the stop once, as it counts a stop at the volume size.

A stripe can also end exactly at LBA 2^42 - 1 (chunk shift 0 with 7 or 9
data members, for example). Its end then equals the stop mark, so the stream
stops there without a count, and the last sector of the LBA space is not
prefetched.

Nothing is issued after reset until the first write of the epoch register.

Each 64-byte piece of the request is a slot, 8 slots per sector. Slots are
issued in logical order. Every slot takes a free slot number and the next
host-order position, and gets one member read command.

On a degraded volume, a slot of a chunk on the failed member gets a rebuild
group instead. The group is one command with rebuild = 1 to each member needed
for the XOR, which is every member except the failed one and, for RAID 6,
except Q. All commands of the group carry the same member address and the same
slot, and they go out one after another in ascending member order. The XOR
engine returns one burst for the group. The other chunks of the request are
read as usual, and degraded requests are not rounded to the stripe start.
Issue stops at an epoch write, which can therefore cut a group short. The
commands already sent carry the old epoch, and the flush returns the slot.

For example, RAID 5 with n = 4, k = 3, member 1 failed and a request from LBA 100
(stripe 4, P on member 3) reads chunk 12 (offsets 4 to 7) from member 0, then
sends a rebuild group to members 0, 2 and 3 for every slot of chunk 13, then
reads chunk 14 from member 2.

.. list-table:: mc_data
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [71:68]
     - Member
   * - [67:25]
     - Member address, in 64-byte units
   * - [24:21]
     - Epoch (register 5 as taken at the last flush)
   * - [20:12]
     - Slot
   * - [11]
     - Rebuild
   * - [10:7]
     - Missing member (the failed member in a rebuild command, else 0)
   * - [6:3]
     - Member count minus one
   * - [2]
     - RAID 6
   * - [1:0]
     - 0

After a reset and after every flush, the first 512 slot allocations are 512
different slots, taken from a counter of never-used slots before any slot is
reused. A plain command takes one allocation. Every command of a rebuild group
carries its slot's number, so on a degraded volume a slot number repeats
within the first 512 commands once for every further command of a group.


Completions
-----------

.. list-table:: cp_tag
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:12]
     - Epoch of the command
   * - [11:3]
     - Slot
   * - [2:0]
     - Beat, 0 to 7

``cp_data`` carries the 64-bit beat. Each slot has one of four states.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - State
     - Meaning
   * - 0
     - idle
     - Free, or not yet used since reset or flush
   * - 1
     - in flight
     - Command issued, burst not yet complete
   * - 2
     - filled
     - All eight beats accepted in order, waiting for release
   * - 3
     - retired
     - Its request was ended while the burst was outstanding

A beat is accepted when its epoch equals register 5, its slot is in flight, and
it continues the slot's burst in order. Beat 0 starts a burst, and beat b > 0
must follow beat b - 1 of the same slot, with idle cycles allowed between them.
Every other beat is dropped and counted in register 12. A burst with a dropped
beat does not fill its slot.

Register 12 counts every beat that is taken at the cp pins after the
synchronized reset is released and is not accepted, once. This holds in every
cycle of an epoch write and its flush (see Epoch write and flush). A slot becomes filled when beats 0 to 7 were
accepted in order and beat 7 is written to the staging buffer.

A beat 7 with the current epoch for a retired slot returns the slot to the free
list. That beat is itself dropped and counted.


Delivery
--------

.. list-table:: hd_kind
   :header-rows: 1
   :widths: 10 20 70

   * - Kind
     - Beat
     - hd_data
   * - 0
     - data
     - 8 bytes of a slot, beats 0 to 7 in order
   * - 1
     - request header
     - See the header table
   * - 2
     - config read-back
     - Value read
   * - 3
     - request error
     - 0, the request ends here

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:49]
     - 0
   * - [48]
     - Stale
   * - [47:42]
     - Volume
   * - [41:0]
     - Start LBA

Requests leave in mapping order. Each request is its header beat, then 8 data
beats for every slot in logical order. The last data beat of the request has
``hd_last`` = 1. ``hd_last`` is 0 on every other beat, header, read-back and
error beats included. Config read-back beats may be placed between any two
beats of a request, and when both wait, read-back beats and request beats
alternate. Read-back beats leave in the order of their config reads.

The cache should discard a request whose header has stale = 1, and every
request ended by an error beat.

Once a slot at the head is released, its first beat enters the hd output
register within 6 cycles when at most one older beat is queued, ``hd_ready``
stays 1 and no read-back beat goes out, from the release cycle until then. This
is checked by an RTL assertion.


Errors
------

Volume write
   Stale = 1 in the header when the volume's configuration generation at the
   header beat differs from the one read when the request was mapped. After the
   header, the generation is compared with the one at the header. When it
   changes before ``hd_last``, the request is ended by an error beat, and
   register 14 counts it.

Head timeout
   The timeout counts the cycles in which the head slot is not filled, from the
   cycle its entry is taken at the head. When the count reaches T (register 4),
   the request is ended. The header beat goes first if it was not yet sent,
   then the error beat. Register 13 counts it. A timeout of 0 disables this.

Both end a request only between slots, so a slot already released always sends
its 8 data beats before the error beat. After an error beat the request's
remaining positions are skipped. The issuer still sends the commands of the
remaining positions, and each is skipped once it has been sent, at 4 cycles a
position while the free list takes the slots. A burst accepted before the skip
is discarded and its slot goes back to the free list. The filled slots of
skipped positions go back to the free list, and their in-flight slots become
retired.


Epoch write and flush
---------------------

A write to register 5 stores the new epoch and flushes the block:

#. ``hc_ready`` is held low until the flush is done. Commands already taken by
   the skid buffer are processed after the flush.
#. An open request (header sent, no last data beat or error beat yet) is ended
   with an error beat. No counter counts it.
#. Every slot goes idle, and the free list restarts from its never-used
   counter. Positions and request ids restart. Every stream entry is
   invalidated, and the mapper and issuer pipelines are emptied. Requests
   whose header was not sent are dropped without any beat.
#. Nothing new is issued on mc once the write takes effect, until the flush.
   The first command after it carries the new epoch.

When no command waits ahead of the write, the issuer can still load a command
into the mc output stage at each of the two clock edges after its transfer on
hc. A command in the mc output register still completes its transfer, and one
waiting behind it goes out after it unless the flush comes first. All of them
carry the old epoch. Beats already queued for hd still go out. Registers,
counters, the volume table and the enables are kept.

Completions are checked against the new epoch once the write takes effect.
When no command waits ahead of the write, a beat at the cp pins in the cycle
of its transfer on hc or in the next cycle is still checked against the old
epoch, and later beats against the new one. From then on, completions with
the old epoch are dropped and counted. Until the flush, a beat with the new
epoch can still be accepted for a slot that is in flight, but the flush
returns the slot and its data is never released. Every beat at the cp pins in
the last three cycles before ``hc_ready`` is 1 again is dropped and counted,
whatever its epoch and slot.


Reset
-----

A reset of the block clears all of its state, except the volume table SRAM,
whose entries read as 0 until they are written again.

* While ``rst_n`` is low, ``hc_ready``, ``hd_valid`` and ``mc_valid`` are low.
  No port accepts a transfer while the logic behind it is in reset.
* Completion beats presented during reset are lost and not counted.
* The release of ``rst_n`` passes through two synchronizer flops. In func mode
  ``hc_ready`` rises within 4 cycles of the rising edge of ``rst_n`` (a bound).
  A command presented in the first cycle of ``hc_ready`` = 1 is accepted.
* Completion beats in the first cycles after the release find every slot idle,
  so they are dropped and counted in register 12 once the synchronized reset is
  released, or lost before that.
* Config commands work at once. Nothing is issued on mc until the first write
  of register 5, whatever its value. That write also flushes any request mapped
  before it.

In test_mode the synchronizer is bypassed, and ``rst_n`` drives the reset of
the logic directly.


Fabric obligations
------------------

The block relies on the fabric for the following.

* The 8 beats of one slot return in beat order.
* Bursts of different slots never interleave. Idle cycles inside a burst are
  allowed.
* Every member command is eventually answered, and a rebuild group by one
  burst, unless software changes the epoch.
* The epoch of a completion is the epoch of its command.

When beats are lost, come out of order or interleave, or a member stops
answering, the beats concerned are dropped and counted, the head timeout ends
the requests that wait for them, and an epoch write returns every slot.


Meeting points
--------------

The table gives the outcome, or that the order is free, where two requests meet
on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Config write, then config read of the same index
     - The read returns the written value, or the old value if the write was
       refused
   * - Config read of a counter in the cycle it increments
     - Order free, either value is returned
   * - Volume write, then a read of any volume
     - The read is matched after the written volume's streams were closed
   * - Volume write while the volume has requests mapped whose header is not
       yet sent
     - Their headers have stale = 1, and their data is read with the old
       geometry. The 4-bit generation wraps, so after exactly 16 such writes
       (or a multiple of 16) the header has stale = 0
   * - Volume write while a request of the volume has sent its header but not
       its last beat
     - The request ends with an error beat and register 14 counts it. Data
       beats already released still go out before the error beat. A request
       whose last slot was already released ends normally
   * - Volume write in the cycle a write-back reaches a pending entry of that
       volume
     - The entry is invalidated whichever comes first
   * - Two entries with the same volume and next LBA
     - The lowest index takes the hit. The other is unchanged and ages out
   * - A read that hits an entry in the cycle of an age step
     - The hit wins and the age is 0
   * - A read that hits an entry that has aged out
     - It is a hit, and the entry is kept
   * - A read in the cycle after a miss opened or replaced an entry
     - It is matched against the new entry
   * - Scan offer and hit on one entry in one cycle
     - Order free, the start LBA is from the entry before or after the hit
   * - Completion write and release read on one bank in one cycle
     - The read goes first. The beat waits one cycle in the bank's holding
       register, and no beat is lost
   * - Free-list push and pop in one cycle
     - Both take place. The pop returns a slot that was free before the cycle
   * - Pushes from release and from the staging buffer in one cycle
     - Both take place, and their order in the free list is free
   * - Stripe-table write against a header read
     - The read goes first, and the write waits. The release latency bound
       still holds
   * - Head timeout in the cycle the head slot fills
     - Order free. Either the slot is released or the request is ended, and a
       slot filled for an ended request goes back to the free list
   * - Burst arriving for a retired slot
     - Its beats are dropped and counted. Beat 7 with the current epoch
       returns the slot to the free list
   * - Completion with an old epoch
     - Dropped and counted, in every slot state
   * - Epoch write while a request is open
     - Queued beats go out, then the error beat. Nothing more of the request
       follows
   * - Epoch write while a command waits in the mc output register
     - The command is transferred with the old epoch, and its completions are
       dropped
   * - Epoch write while config read-back beats are queued
     - They still go out, in order
   * - Commands taken by the skid buffer behind an epoch write
     - They take effect after the flush
   * - Reset in mid-traffic
     - Every output valid falls with ``rst_n``. Partial beats, requests and
       commands are lost. Completions during reset are lost
   * - First cycle after reset
     - Only the hc link can transfer. Completions are dropped, and mc stays
       idle until the first epoch write


Bounds
------

These bounds are meant for testbench watchdogs and timing checks. They count
cycles of ``clk_core`` with ``hd_ready`` and ``mc_ready`` held at 1, and the
real latencies will be shorter.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - From, to
     - Bound (cycles)
     - Kind
   * - Head slot released, to its first beat in the hd output register
     - 6
     - RTL assertion
   * - Rising edge of ``rst_n``, to ``hc_ready`` = 1 (func mode)
     - 4
     - bound
   * - Config read taken on hc, to its read-back beat on hd
     - 64
     - bound
   * - Volume write taken on hc, to its effect on generation and streams
     - 8
     - bound
   * - Age interval write taken on hc, to the age step at the new interval
     - 16
     - bound
   * - Epoch write taken on hc, to ``hc_ready`` = 1 again
     - 64
     - bound
   * - Head slot becoming the head without being filled, to its error beat on
       hd (timeout T)
     - T + 64
     - bound

A head slot is never ended earlier than T cycles after it became the head. The
testbench keeps the latency of a healthy member well below T - 64 cycles, so
that only a silent or faulty member triggers the timeout.


Revisions
---------

Revision 0 is every released level: the base ``viterbo_spe``, the ECO levels
``viterbo_spe_eco`` and ``viterbo_spe_eco130``, and the compact derivative
``viterbo_spe_compact``. Revision 1 is the compact derivative's first metal
revision, ``viterbo_spe_compact_meco``. Ports, bounds and all other registers
are the same on both.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 0
     - Revision 1
   * - Register 1 written with 0
     - One age step every 65,536 cycles
     - No age step, every entry keeps its age
   * - Register 1 written with 1 to 65,535
     - One age step per interval, taking effect at once
     - The same
   * - Register 7 read
     - 0 (unused)
     - 1
   * - Register 7 written
     - Ignored and not counted
     - Ignored and not counted

Software tells the revisions apart by reading register 7, which returns 0 on
revision 0 and 1 on revision 1. Software that writes 0 for the slowest ageing
should write 65,535 instead, which ages alike on both revisions and one cycle
per step faster than 0 on revision 0.
