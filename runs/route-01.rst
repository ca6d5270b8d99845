route-01: clock tree, routing and GDS of the base
=================================================

The first run through the whole flow, on the netlist of the frozen RTL
(commit 2f8c7db, 44,584 cells). Setup is at the slow corner, hold at the fast
corner, both with the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.33 ns
     - Setup at 8.6957 ns
     - Hold (fast)
     - Overflow
     - Router violations
     - Utilization
   * - detailed placement (ideal clocks)
     - +0.179
     - +0.533
     - not run
     - 10 gcells (estimate)
     - not run
     - 54.7%
   * - clock tree
     - +0.623
     - +0.978
     - +0.100
     - not run
     - not run
     - 55.4%
   * - global route
     - +0.815
     - +1.169
     - +0.071
     - 10 tracks
     - not run
     - 55.5%
   * - final, extracted
     - +0.094
     - +0.448
     - +0.074
     - not run
     - 0
     - 55.5%

Congestion
----------

The first global route overflowed by 8,797 tracks. About 3,600 of them were in
the 40 um gap between the staging block and the control field, where the
control-field and issuer buses could only pass beside the reorder macro, and
about 2,700 came from slot-state logic that the placer had put into the
control field's east strip. The fix moved the control field 80 um east (a 120 um
gap), moved the west bank column and the volume table 20 um off the core
edge, covered the gap and the control field outside its channels with soft
blockages, gave the logic around the 1,024 slot-state flops one free site of
padding, lowered the placement density from 0.60 to 0.55 and placed
incrementally with routability on. Global route then ended with 10 tracks of
overflow, all against the adjusted capacity in the slot-state cluster and the
mouth of the lower-east pair channel, where real tracks were free. Detailed
routing went from 524 to 0 violations in three rounds. Antenna repair added
319 jumpers and 2 diodes for 306 nets. Wire length is 4.58 m.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean insertion delay
     - 1.96 ns
     - 0.84 ns
   * - Skew over all 8,132 flops
     - 0.25 ns
     - 0.11 ns
   * - Port registers from the mean (400)
     - 0.10 ns at most
     - 0.05 ns at most
   * - SRAM clock lead
     - 0.50 to 0.66 ns
     - 0.21 to 0.29 ns

The tree has 1,641 buffers in clusters of 8 with a skew bound of 0.15 ns. Each
SRAM's clock pins get one buffer fed from a tree net near the macro, which
gives the lead that the plan asks for against the SRAMs' input hold. Gated
flops sit 25 ps behind free ones on average. About 1,700 hold buffers were
added with a 0.1 ns margin; hold into the SRAMs is +0.08 ns at the fast
corner after extraction.

SRAM read paths (DR-9)
----------------------

With the lead, no SRAM read is near the worst path any more. Slack of each
read into its capture register at 8.6957 ns, final layout:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slack (ns)
   * - staging banks 0 to 7
     - +1.394 (bank 0) to +1.842 (bank 7)
   * - reorder memory
     - +1.556
   * - free list
     - +1.565
   * - stripe table
     - +1.667
   * - volume table
     - +2.639

The worst paths of the routed base end at ``u_staging.complete_room`` (+0.45 ns)
and ``u_staging.drop_room`` (+0.59 ns), the push-queue room flags behind the
slot-state lookup, with about 0.3 ns of skew against them. Setup at 8.33 ns moved
between +0.09 and +0.6 ns over otherwise equal runs as the tree changed, so the
0.36 ns margin of DR-10 is not held on this database: the ECO to 120 MHz will
start from this path.

Not checked in this record: LVS, power and IR drop; those come from the full
sign-off run.
