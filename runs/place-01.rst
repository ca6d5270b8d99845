place-01 and place-02: first placement on the planned floorplan
===============================================================

The flow placed the synth-02 netlist (44,466 cells) on the planned floorplan,
with scan flops swapped in after the floorplan, eight chains stitched by
location after global placement, and repair against 8.33 ns. place-02 is the
same flow on the netlist after two RTL fixes (44,531 cells).

The core is sized from the netlist at 53%: 2,701.9 x 1,689.7 um (1.60:1),
larger than the plan's 2,576 x 1,610 um because the cells take 0.857 mm2 at
scan size, not 0.64 mm2. The band top moved to y = 635.6 um to keep the
staging block's two pairs of banks above it.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - Utilization after placement
     - 54%
     - 54%
   * - WNS at 8.6957 ns
     - +0.621 ns
     - +0.759 ns
   * - WNS at 8.33 ns
     - +0.266 ns
     - +0.404 ns
   * - TNS
     - 0
     - 0
   * - Detector loop arrival
     - 5.85 ns
     - 5.29 ns
   * - Worst SRAM read slack (8.6957 ns)
     - +0.737 ns, bank 4
     - +0.759 ns, bank 2

The detector loop in place-02 runs from ``u_stream_detect.entry[4].age[1]`` to
``entry[10].prefetch_end[40]`` in 5.29 ns, inside the plan's 6.5 ns at
placement. Every SRAM read goes straight into its capture register. These
slacks are with ideal clocks and do not yet contain the SRAM clock lead.

Pair channels (DR-6), place-02:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cell density
     - Overflowing gcells (estimate)
   * - lower west
     - 43.7%
     - 6
   * - lower east
     - 45.8%
     - 291
   * - upper west
     - 36.1%
     - 7
   * - upper east
     - 43.6%
     - 4

The lower-east channel carries the traffic of banks 4 and 5 to the spine, and
the congestion report also names about 140 nets of the control field
(``rel_slot``, entry and header data) that reach the spine through this
channel instead of going down to the band. The worst hot spots of the whole
design are at the corner between the band and the control field
(x = 2,477 to 2,491 um, y = 626 to 655 um) and at the west edge of the control
field (x = 1,793 um), where mapper and issuer logic was placed beside the
reorder macro. The estimate counts 2,514 overflowing gcells in all, with
reserves of 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal4 to 5. This is the
first item for global routing.

The scan enable tree has 1,548 buffers for 8,195 sinks, fanout 8 at most,
19 levels.

Not checked: hold, clock tree, routing, the shift mode's timing.
