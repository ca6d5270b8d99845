signoff-01: first full sign-off run of the base
===============================================

The sign-off command ran every check on the routed base of route-01 (RTL of
commit 2f8c7db), in the func and shift modes at the slow, typical and fast
corners, and gave SIGNOFF PASS with 29 checks passed. Not applicable: frozen,
rebuilt, levels, faults (none configured) and record (this run wrote
runs/signoff.csv, the reference for later runs). The lines of the run are in
``signoff-01.excerpt.txt`` beside this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at 8.6957 ns
     - +0.202 ns
   * - Hold slack
     - +0.068 ns
   * - Power on the workload
     - 62.1 mW
   * - Static IR drop, VDD and VSS
     - 0.04% each
   * - DRC markers (main and extra rules)
     - 0
   * - Cell area
     - 0.972 mm2
   * - Wire length
     - 4.58 m
   * - Host data throughput
     - 0.9995 data beats per cycle

The DRC check took 39 minutes of the 47-minute run. The IR drop is taken with
every TopMetal1 strap fed as a block supply pin, as the chip will feed them,
so it leaves out the chip's own grid above, whose share of the 3% limit is
the chip's to set.

The project's own checks passed on the same layout (make signoff-scripts):
floorplan check 6 of 6 with the outline, clock report (port registers at most
0.092 ns from the mean at the slow corner, 0.048 ns at the fast corner),
scan shift through all eight chains of the final netlist, and the four-state
check.

Not run: the 120 MHz ECO. At 8.33 ns the base is estimated at about
-0.16 ns from this run's +0.202 ns at 8.6957 ns; that is an estimate, not a
measured figure.
