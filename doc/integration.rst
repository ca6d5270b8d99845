Viterbo-SPE integration notes
=============================

Viterbo-SPE is the read-ahead engine of the array controller, one instance per
chip, placed against the controller's data fabric. It is delivered as one hard
block, ``viterbo_spe``, in IHP SG13G2. The ports, formats and rules are given
in the Viterbo-SPE interface document, and the plan in the Viterbo-SPE
specification. These notes cover what the chip needs around the block.


Clocks
------

* ``clk_core`` is the only clock. The base database is signed off at 115 MHz
  (8.6957 ns) and the ECO database at 120 MHz (8.333 ns).
* Scan shift runs on ``clk_core`` at 25 MHz.
* Every port is registered inside the block at its pins. The port budgets are
  shares of the period, given at 120 MHz:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block at 120 MHz (ns)
     - Share of the period
   * - hc_* (host command, input)
     - 4.2
     - 50.4%
   * - hd_* (host data, output)
     - 3.3
     - 39.6%
   * - mc_* (member command, output)
     - 4.6
     - 55.2%
   * - cp_* (completion, input)
     - 3.75
     - 45.0%

The chip must keep its own paths to and from these ports within the outside
delays, at the slow corner with 5% OCV, and hold at the fast corner.


Reset
-----

``rst_n`` is active low. It may be asserted asynchronously, and the block
synchronizes its release with two flops on ``clk_core``. The clock must run
while reset is released. During reset ``hc_ready``, ``hd_valid`` and
``mc_valid`` are low and completions are lost. In test_mode the synchronizer is
bypassed and ``rst_n`` acts directly.


Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - scan_en
     - 1
     - Shift enable, and the test enable of every clock gate
   * - test_mode
     - 1
     - Bypasses the reset synchronizer
   * - scan_in
     - 8
     - Chain inputs
   * - scan_out
     - 8
     - Chain outputs

Functional mode needs scan_en = 0 and test_mode = 0. Shift mode has both at 1.
The eight chains are stitched by location in the layout, and their lengths are
in the netlist that is delivered.


Pins and supplies
-----------------

The core is currently 2,701.9 x 1,689.7 um (run place-01), recomputed from the
netlist. The outline and the pin positions are frozen at RTL freeze, and the
delivered LEF is the reference.

* South edge, west to east in the fabric's order: hc (x = 100 to 500 um), hd
  (700 to 1,050), mc (1,350 to 1,700) and cp (1,950 to 2,450). These are 322
  pins.
* West edge: ``clk_core`` near the south corner, then ``rst_n``, ``scan_en``,
  ``test_mode``, ``scan_in`` and ``scan_out``.
* Signals use Metal1 to Metal5. The supply pins are the block's TopMetal1
  vertical stripes (VDD and VSS). TopMetal2 belongs to the chip, which connects
  its grid to the TopMetal1 stripes.
* The block keeps its static IR drop within 3% per rail, measured from its
  TopMetal1 pins. The drop of the chip's grid comes on top of it and must be
  budgeted at chip level.


Fabric obligations
------------------

The fabric and the XOR engine must meet these rules.

* The 8 beats of one slot return in beat order, with idle cycles allowed.
* Bursts of different slots never interleave.
* Every member command is answered, and a rebuild group by one burst, unless
  software changes the epoch.
* A completion carries the epoch of its command.
* The completion link has no back-pressure. The block accepts a beat in every
  cycle.

The cache that receives hd must discard a request whose header is stale and
every request ended by an error beat.


Software obligations
--------------------

Software must keep these rules. The block cannot detect a breach of the first
two.

* The epoch written after reset and at every flush must differ from the epoch
  of every member read still outstanding in the fabric. Otherwise an old burst
  can fill a reused slot and be delivered as the new request's data. Software
  keeps the epochs it used across a reset of the block, because the reset
  clears the register to 0.
* The configuration generation of a volume is 4 bits. Sixteen volume writes to
  one volume while one of its requests is in flight bring the generation back
  to its old value and can hide a stale mark, so software keeps such writes
  below 16.
* Base plus size of every volume must stay within 2^25 units (16 MiB each). A
  volume write past it is refused and counted in register 9.


Software sequence after reset
-----------------------------

Nothing is issued on mc after a reset until the epoch register is written.

#. Write the volume table entry of every volume in use (space 0).
#. Set the detector registers if their reset values do not fit (space 1,
   indexes 0 to 4).
#. Write the volume enables (register 6).
#. Write the epoch (register 5), keeping the first obligation above.

The same epoch write recovers the block at any time, for example after a member
stops answering. It ends the open request with an error beat, returns every
slot and drops the late bursts by their old epoch.


Hand-off
--------

Two databases are delivered, the 115 MHz base and the 120 MHz ECO, each with
its own pin order file and these views, built by ``make`` from a clean
checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Merged layout with the SRAM macros
   * - LEF
     - Abstract with pins, supply stripes and obstructions
   * - Liberty
     - Timing model of the block at the sign-off corners
   * - Netlist
     - Gate-level Verilog after scan stitching
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints by mode, at 115 MHz for the base and 120 MHz for the ECO

The ECO database keeps the outline, pins, SRAM placement, power grid and clock
tree of the base, so both LEF views have the same outline, pins and supply
stripes. Its netlist is proved
equivalent to the frozen base netlist, and it changes at most 4% of the
standard-cell instances. Figures for timing, power and IR drop come from the
sign-off runs recorded in ``runs/``.
