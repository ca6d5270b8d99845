compact-08: the free list's occupancy count left with the free list
===================================================================

The flow of compact-07c with one change: the mc strip takes the issuer and
the free list's pop queue (``entry_valid`` and the four slots), and the
queue's occupancy count stays with the free list in the control region.
The count sets the SRAM's read enable with the read and write pointers, so
in the strip it drew the pointer comparison down with it. This is the flow
of commit cb80746, signed off in run signoff-compact-03.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.2 ns (flow)
     - Setup at 8.3333 ns (func)
     - Hold (fast)
     - Overflow
     - Utilization
   * - global placement
     - -0.241 (ideal clock, before repair)
     - -0.111
     - not run
     - not run
     - 64%
   * - placement, with 43 spare clusters
     - +0.300
     - +0.430
     - not run
     - 143 gcells (estimate)
     - 65%
   * - clock tree
     - +0.372
     - +0.501
     - +0.100
     - not run
     - 66.0%
   * - global route
     - +0.419
     - +0.548
     - +0.097
     - 100 tracks over the reserved capacity on 100 gcell edges, none short
       of real tracks; tightest area 102%
     - 66.1%
   * - final, extracted by the flow
     - +0.355
     - +0.484
     - +0.059
     - 0 router violations
     - 66.1%

The partial sign-off on the same database (``clocks``, ``electrical``,
``slack``, ``parasitics``, ``corners``, ``placement``, ``routing``,
``power``, ``ir``, ``macros``, ``grid`` and ``size``) passed with +0.497 ns
setup, +0.056 ns hold and 66.0 mW; the views check on its parasitics passed
at all three corners (Liberty hold -10.0 to +3.5 ps at the slow corner, -6.1
to +2.8 ps typical, -4.2 to +2.9 ps fast, against the check's +25 ps).

Clock tree
----------

The flow's clock-pin slew at the typical corner, from the tree stage
report::

    tree       worst 53.8 ps at u_staging.state_high[18]$_DFF_PN0_/CLK
    taps 1     worst 53.8 ps at u_staging.state_high[18]$_DFF_PN0_/CLK
    repair     worst 53.4 ps at u_stream_detect.snap_prefetch_end[29]$_DFF_P_/CLK
    final      worst 53.4 ps at u_stream_detect.snap_prefetch_end[29]$_DFF_P_/CLK

No clock net went over the 130 ps target, so the SRAM taps were chosen once
and no clock net was repaired after them. No leaf net has flops on both
sides of the reorder SRAM (release 1.2 had one, compact-05 the one of run
compact-06). The taps' leads at the slow corner were 0.46 to 0.52 ns, and
the port registers lay within 0.085 ns of the mean arrival.

Port stages and crossings
-------------------------

The floorplan check passed 11 of 11 items, every stage member within 108 um
of its own pins (hc 90, hd 60, mc 108, cp 64 um). The connections over
600 um between the issuer's strip and the free list and stripe table are in
``compact-08.crossing.tsv``, written by ``make crossing-issuer-compact``:

.. list-table::
   :header-rows: 1

   * - From
     - Connections
     - Ends
     - Length (um)
     - Least slack (ns)
   * - issuer ``held_lba``, ``held_volume``
     - 48
     - register to the stripe table's write data pins
     - 1,629 to 2,427
     - +4.749
   * - free list ``never_used``, ``capture_slot``, ``capture_valid``
     - 37
     - register to the pop queue's input logic
     - 1,197 to 1,604
     - +1.644
   * - free list ``occupancy``
     - 3
     - register to logic in the strip
     - 964 to 1,008
     - +1.905
   * - reorder ``req_head``, ``emit_header``, ``emit_error``,
       ``header_valid``, ``header_pending``, ``skip_mode``
     - 25
     - register to the issuer's logic
     - 1,165 to 1,913
     - +1.728
   * - issuer ``pos_tail``
     - 9
     - register to the reorder's logic
     - 988 to 1,741
     - +4.863
   * - logic in the strip
     - 18
     - logic to logic (15), to the stripe table's ``A_WEN`` and ``A_REN``
       (2) and to ``u_reorder.header_pending`` (1)
     - 974 to 1,746
     - +1.312

140 connections in all, the worst at +1.312 ns, every one on a path that
starts and ends at a register or SRAM pin. The 18 that start at logic are
gates that the mc strip took as fanin of the issuer's registers and that
also load registers in the north-east: the reorder's ``flush`` combined in
the strip and sent back to the reorder's ``drop_slot``, ``request_gen``,
``header_pending`` and the stripe table's enables, the free list's
``occupancy`` and ``never_used`` updates, and ``req_head``'s increment.
Each of these is a round trip of its register's path through the strip, with
+1.3 to +3.5 ns of slack. A trial that left such shared gates out of the
strip (logic that loads anything outside it goes to the placer) cut them to
6 but raised the global-route overflow from 100 to 668 tracks over the
reserve and cost 51 ps of flow setup, so it was not taken.

.. list-table:: Floorplan areas at global route (``make floorplan-budget``)
   :header-rows: 1

   * - Area
     - Free rows (um2)
     - Cells (um2)
     - Density
     - Overflow H / V (gcells)
   * - band
     - 820,817
     - 488,135
     - 59.5%
     - 0 / 1
   * - field
     - 543,786
     - 311,155
     - 57.2%
     - 0 / 9
   * - pair channels
     - 61,676 each
     - 30,168 to 32,873
     - 49 to 53%
     - 0 to 18 / 0
   * - spine
     - 188,044
     - 4,790
     - 2.5%
     - 1 / 0
   * - cp passage
     - 25,173
     - 8,109
     - 32.2%
     - 0 / 0
   * - stripe channel
     - 84,397
     - 28,751
     - 34.1%
     - 0 / 1

.. image:: compact-08.layout.png
   :alt: Routed compact-08 coloured by unit: the issuer in a strip at the mc pins, the stream detector above it and in the field's south-west corner, the slot logic north of it

.. image:: compact-08.congestion.png
   :alt: Overflowing gcells of compact-08 at global route, a few scattered gcells

What was not checked here: DRC, LVS, antenna, the bench, gate simulation
and the record, which run signoff-compact-03 covers.
