Viterbo-SPE integration notes
=============================

Viterbo-SPE is the read-ahead engine of the array controller, one instance per
chip, placed against the controller's data fabric. It is delivered as one hard
block, ``viterbo_spe``, in IHP SG13G2. The ports, formats and rules are given
in the Viterbo-SPE interface document, and the plan in the Viterbo-SPE
specification. These notes cover what the chip needs around the block.

Four databases are delivered. The first three share one outline, one pin
order and one clock tree; the compact derivative has its own outline and tree
with the same pins:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock
     - Signed off in run
   * - ``viterbo_spe``, the base
     - 115 MHz (8.6957 ns)
     - signoff-03
   * - ``viterbo_spe_eco``, the base after the timing ECO
     - 120 MHz (8.3333 ns)
     - signoff-eco-01
   * - ``viterbo_spe_eco130``, the 120 MHz database after a further ECO
     - 130 MHz (7.6923 ns)
     - signoff-eco130-01
   * - ``viterbo_spe_compact``, the netlist laid out again on 85% of the die
     - 120 MHz (8.3333 ns)
     - signoff-compact-03

All four come from the RTL of commit 9bccee8. The base and the 120 MHz
database are those of the build of commit 68dd6fe, which later builds repeat
byte for byte; the 130 MHz database is that of the build of commit 55bcb0e,
and the compact derivative that of the build of commit 7c70f4f (release
1.2.1; release 1.2's derivative, built from ef96567, is superseded).
Figures below name the run that gave them; the runs are recorded in ``runs/``.


Clocks
------

* ``clk_core`` is the only clock. Scan shift runs on it at 25 MHz.
* Every port is registered inside the block at its pins. At 115 and 120 MHz
  the port budgets are shares of the period and follow it. At 130 MHz the
  outside delays stay at their 120 MHz values in ns, because the fabric does
  not speed up with the block's clock; as shares of 7.6923 ns they are 54.6%,
  42.9%, 59.8% and 48.75%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share of the period outside the block
     - Outside at 115 MHz (ns)
     - Outside at 120 MHz (ns)
     - Outside at 130 MHz (ns)
   * - hc_* (host command, input; hc_ready output)
     - 50.4%
     - 4.38
     - 4.20
     - 4.20
   * - hd_* (host data, output; hd_ready input)
     - 39.6%
     - 3.44
     - 3.30
     - 3.30
   * - mc_* (member command, output; mc_ready input)
     - 55.2%
     - 4.80
     - 4.60
     - 4.60
   * - cp_* (completion, input)
     - 45.0%
     - 3.91
     - 3.75
     - 3.75

The chip must keep its own paths to and from these ports within the outside
delays, at the slow corner with 5% OCV, and hold at the fast corner. The
delays count from the mean arrival of the clock at the block's flops.

Worst port slack inside the block, functional mode, setup at the slow corner
and hold at the fast corner (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Base, setup at 8.6957 ns
     - Base, hold
     - 120 MHz, setup at 8.3333 ns
     - 120 MHz, hold
     - 130 MHz, setup at 7.6923 ns
     - 130 MHz, hold
   * - hc inputs / hc_ready
     - +1.523 / +3.163
     - +0.089 / +0.253
     - +1.354 / +2.994
     - +0.089 / +0.253
     - +0.733 / +2.372
     - +0.089 / +0.253
   * - hd_ready / hd outputs
     - +1.859 / +3.656
     - +0.211 / +0.238
     - +1.651 / +3.448
     - +0.211 / +0.238
     - +1.029 / +2.826
     - +0.211 / +0.238
   * - mc_ready / mc outputs
     - +1.754 / +2.473
     - +0.162 / +0.235
     - +1.603 / +2.322
     - +0.162 / +0.235
     - +0.981 / +1.700
     - +0.162 / +0.235
   * - cp inputs
     - +2.349
     - +0.056
     - +2.160
     - +0.056
     - +1.539
     - +0.056

(base: run signoff-03; 120 MHz: run signoff-eco-01; 130 MHz: run
signoff-eco130-01)

The clock tree is the same in all three databases: the ECO rounds keep its
cells, places and nets, and the project's clock report holds every clock
sink of each ECO database (8,133 flops, 63 clock-gate pins and 14 SRAM clock
pins) within 5 ps of the base at the slow and fast corners. The 120 MHz
database reads within 0.12 ps and the 130 MHz one within 2.4 ps (runs
signoff-eco-01 and signoff-eco130-01).
From the ``clk_core`` pin, functional mode, project clock report and sign-off
of run signoff-03:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion at the flops (ns)
     - Earliest to latest flop (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
     - SRAM clock lead (ns)
   * - slow_1p08V_125C
     - 2.111
     - 1.975 to 2.232
     - 0.256
     - 0.087
     - 0.49 to 0.64
   * - typ_1p20V_25C
     - 1.344
     - not reported
     - not reported
     - 0.049
     - not reported
   * - fast_1p32V_m40C
     - 0.910
     - 0.868 to 0.958
     - 0.090
     - 0.042
     - 0.21 to 0.29

The SRAM clock pins lead the flops on purpose, so that each read has the lead
in hand. The least lead of each SRAM, from the latest of its clock pins to
the earliest of its neighbouring flops, is 0.419 to 0.567 ns at the slow
corner and 0.171 to 0.236 ns at the fast corner in all three databases. The
timing models carry the whole tree: their clock arcs take the
insertion above, and the port budgets of the SDC views count from the mean
arrival, so the chip balances its tree to the ``clk_core`` pin, not to the
flops.


Reset
-----

``rst_n`` is active low. It may be asserted asynchronously, and the block
synchronizes its release with two flops on ``clk_core``. The clock must run
while reset is released. During reset ``hc_ready``, ``hd_valid`` and
``mc_valid`` are low and completions are lost. In test_mode the synchronizer is
bypassed and ``rst_n`` acts directly. The SDC bounds ``rst_n`` to the flops at
half a period (``set_max_delay``), with no hold check; the timing models leave
it out.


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

Functional mode needs scan_en = 0 and test_mode = 0. Shift mode has both at 1
and is signed off at 40 ns. The eight chains are stitched by location in the
layout; ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. Chain
lengths (floorplan check and scan shift simulation of run signoff-03): 1,016,
1,018, 1,016, 1,017, 1,016, 1,017, 1,016 and 1,017 flops, 8,133 in all, so
one load takes 1,018 shift cycles. The ECO rounds add no flop and keep every
chain. The order of the flops in each chain is in the stitch log of the base
(``build/pnr/logs/5_global.log``) and in the delivered netlist.


Pins and supplies
-----------------

The die is 2,723.52 x 1,712.34 um and the core 2,703.36 x 1,689.66 um in all
three databases (frozen with the RTL; floorplan check of run signoff-03). Signal
pins sit on the die edge: 0.20 x 0.72 um on the south edge and 0.72 x 0.20 um
on the west edge. The pin table of each database (``NAME_pins.csv``) gives
every pin with its edge, layer, position and order.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, in order
     - Position (um)
   * - South, Metal2
     - hc_valid, hc_ready, hc_data[0:95] (98)
     - x = 99.84 to 500.16
   * - South, Metal2
     - hd_valid, hd_ready, hd_kind[0:1], hd_last, hd_data[0:63] (69)
     - x = 699.84 to 1,050.24
   * - South, Metal2
     - mc_valid, mc_ready, mc_data[0:71] (74)
     - x = 1,350.24 to 1,700.16
   * - South, Metal2
     - cp_valid, cp_tag[0:15], cp_data[0:63] (81)
     - x = 1,950.24 to 2,449.92
   * - West, Metal3
     - clk_core, rst_n, scan_en, test_mode
     - y = 39.90, 79.80, 120.12, 139.86
   * - West, Metal3
     - scan_in[n], scan_out[n] in pairs, n = 0 to 7 (16)
     - y = 180.18 to 459.90

Supplies:

* The supply pins are the block's TopMetal1 straps, 4 um wide on a 60 um
  pitch: 45 VDD straps centred at x = 55.08 + 60k um and 45 VSS straps at
  x = 25.08 + 60k um, each over the core's height.
* TopMetal2 and TopVia2 are the chip's. Its grid joins the straps from
  TopMetal2 with TopVia2 arrays; it must reach every strap of both rails.
* The block's static IR drop on the workload is 0.072% on VDD and 0.068% on
  VSS for the base (run signoff-03), 0.075% on VDD and 0.071% on VSS at 120 MHz
  (run signoff-eco-01), and 0.082% on VDD and 0.077% on VSS at 130 MHz (run
  signoff-eco130-01). The sign-off feeds every strap from its full length as an
  ideal supply, so the drop of the chip's TopMetal2 grid and of its own feed
  is not in these figures. That leaves the chip about 2.9% of the 3% per
  rail, for its grid, bumps and package.
* Power on the workload at the typical corner: 63.2 mW at 115 MHz (run
  signoff-03), 65.9 mW at 120 MHz (run signoff-eco-01) and 71.4 mW at
  130 MHz (run signoff-eco130-01).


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


Hand-off views
--------------

``make views-base``, ``make views-eco``, ``make views-eco130`` and ``make
views-compact`` build the views of each database into ``build/views/NAME``
after that database's sign-off run, and ``make check-views``, ``make
check-views-eco``, ``make check-views-eco130`` and ``make check-views-compact``
hold them to the database. ``make signoff`` runs all eight. The compact
derivative's Liberty models hold every port's setup and hold within 10 ps of
the database at all three corners (run signoff-compact-03): slow -10.0 to
+3.5 ps, typical -6.1 to +2.8 ps, fast -4.2 to +2.9 ps of hold over 316
ports. Release 1.2's models were 34.3 ps (slow) and 29.6 ps (typical)
optimistic at ``mc_ready``, whose stage then stood 800 um from its pins. The SDC views of the 130 MHz database carry its port budgets in ns. Every view names the cell ``viterbo_spe``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``NAME.gds``, the merged layout that signs off
   * - LEF
     - ``NAME.lef``, abstract with pins, supply straps and obstructions
   * - Pin table
     - ``NAME_pins.csv``, every pin with its edge, layer, centre, size and order
   * - Netlists
     - ``NAME.v`` without fill and decap cells; ``NAME.pg.v`` with VDD and VSS, without fill
   * - Liberty
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``, ``NAME_fast_1p32V_m40C.lib``, functional mode
   * - SPEF
     - one file a corner, the sign-off's parasitics
   * - SDC
     - ``NAME_func.sdc`` at the database's period, ``NAME_shift.sdc`` at 40 ns, with resolved values

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the die, except within
the widest spacing around each pin (0.6 um on Metal1 to Metal5, 1.64 um on
TopMetal1), and leaves TopMetal2 free.

Each timing model is written in a session of its own corner, from
constraints without a driving cell on the clock port. The models carry the
block's on-chip variation in their setup and hold checks, but their
clock-to-output delays are nominal: the chip applies its 5% cell derates to
the block instance, as the check does. scan_en and test_mode have no arcs,
because the functional mode holds them at 0.

Each model was timed as the only cell of a wrapper under the SDC's port
budgets and compared port by port with the flat database and its sign-off
parasitics. Figures are the model's slack minus the database's, over 316
ports, in ps; the check allows +25 (half the hold uncertainty) and -50.

.. list-table::
   :header-rows: 1

   * - Corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - slow_1p08V_125C
     - -20.7 to +1.9
     - -9.4 to +18.9
     - -20.7 to +1.9
     - -9.4 to +18.9
   * - typ_1p20V_25C
     - -15.9 to +1.9
     - -5.4 to +15.2
     - -15.9 to +1.9
     - -5.4 to +15.2
   * - fast_1p32V_m40C
     - -13.6 to +1.3
     - -3.0 to +11.8
     - -13.6 to +1.3
     - -3.0 to +11.8

(base: check-views in run signoff-03; ECO: check-views-eco after run
signoff-eco-01). The 130 MHz views gave the same ranges in every corner
(check-views-eco130 after run signoff-eco130-01). The netlist, SPEF and SDC views read alone time the ports
within 1.3 ps of the sign-off in every corner of both modes.


What the ECO rounds changed
---------------------------

The 120 MHz database is the base after one ECO round (run eco-01). At
8.3333 ns the base already met setup by 0.341 ns at the sign-off's
parasitics; the worst paths end at the staging unit's push-queue room flags
(``complete_room``, ``drop_room``) behind the slot-state lookup. Hold at the
fast corner was 41 ps at ``A_DIN[22]`` of the reorder SRAM, under the ECO's
50 ps margin, and the round resized one buffer on that path
(``rebuffer3834``, ``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``). That is 1
of the base's 59,069 standard cells, 0.002% of the 4% allowed; nothing was
added, removed or moved. Outline, pins, pin order, SRAM placement, power grid
and clock tree are unchanged (the sign-off's frozen check and the project's
change count), and the round's netlist is proved equal to the base's register
by register.

The 130 MHz database is the 120 MHz database after one more round (run
eco130-01). At 7.6923 ns four staging endpoints failed setup, the worst
``complete_room`` at -0.281 ns, through weak drivers on long wires (a
``nor2_1`` into 84 fF, a ``buf_1`` into 134 fF). The read capture of bank 4
bit 29 had +0.078 ns. The round repaired setup to 0.10 ns with registers and
clock gates held: it resized 23 cells and added none, the DOUT driver of bank
4 bit 29 among them (``buf_2`` to ``buf_4``). The sign-off then read +0.148 ns
setup and +0.051 ns hold. Over both rounds 24 of the 59,069 standard cells
changed (0.04% of the 4% allowed), 7 of them moved by at most one row. The
frozen items are as at 120 MHz, and the round's netlist is proved equal to
the base's.


Compact derivative
------------------

``viterbo_spe_compact`` is the same netlist laid out again on a smaller
outline for the next chip, at 120 MHz (8.3333 ns) with the 120 MHz port
budgets (run signoff-compact-03). Function, ports, pin order and pin
positions, clock, modes, scan chains and the interface rules above are those
of the base.

* Outline: die 2,509.92 x 1,576.26 um (3,956,286 um2, 84.8% of the base's
  die, 1.592:1), core 2,489.76 x 1,553.58 um (5,187 sites by 411 rows).
* Pins: the base's positions, from x = 99.84 to 2,449.92 um on the south
  edge and y = 39.90 to 459.90 um on the west edge, on the same layers; the
  pin table ``viterbo_spe_compact_pins.csv`` lists them.
* Port stages: every register and clock gate that a port reaches in one
  cycle, and every register in an output's fanin, stands within 150 um of its
  own pins (floorplan check; farthest hc 90, hd 60, mc 108, cp 64 um in run
  compact-08).
* Supplies: 41 VDD straps at x = 55.08 + 60k um and 42 VSS straps at
  x = 25.08 + 60k um on TopMetal1, 4 um wide over the core's height. The
  static IR drop on the workload is 0.049% on either rail, and the power
  66.0 mW at the typical corner.
* Clock tree: mean insertion 1.740 ns at the slow corner and 0.776 ns at the
  fast one; the 401 port registers lie within 0.070 ns (slow) and 0.042 ns
  (fast) of the mean, and the port budgets count from that mean. Each SRAM's
  clock leads the flops at its pins by 0.47 to 0.60 ns at the slow corner.
  The worst flop clock-pin slew is 51.1 ps at the typical corner (clock
  report and clocks check of run signoff-compact-03).
* Timing: setup +0.497 ns at the slow corner, hold +0.056 ns at the fast one
  (bank 3 ``A_DIN[2]``). The worst port endpoints are +1.424 ns of setup
  (``hc_valid``) and +0.093 ns of hold (``cp_tag[11]``).

Worst port slack of the derivative inside the block, functional mode (ns),
read with the flow's extraction of the signed-off database (the sign-off's
own worst port endpoints are +1.424 ns of setup and +0.093 ns of hold, run
signoff-compact-03):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at 8.3333 ns
     - Hold
   * - hc inputs / hc_ready
     - +1.441 / +3.119
     - +0.079 / +0.221
   * - hd_ready / hd outputs
     - +2.377 / +3.945
     - +0.184 / +0.171
   * - mc_ready / mc outputs
     - +1.944 / +2.342
     - +0.126 / +0.184
   * - cp inputs
     - +3.082
     - +0.077

Release 1.2 had ``mc_ready`` at +1.113 ns of setup and the mc outputs at
+1.143 ns, with the stage 800 um from its pins.

Changes since release 1.2: the port stages moved to their pins, the issuer
and the free list's pop queue to the mc pins and the stream detector above
them; the clock tree was built again with no leaf across the reorder SRAM;
the spare ties are direct. Outline, macros, pins, supplies, the spare grid and
the interface are unchanged. The database is therefore new: a chip that
took release 1.2's views takes the new ones whole.

Spare cells for metal-only changes: 43 clusters named ``spare_NN``, on a
grid of about 207 by 194 um over the core and two in each pair channel (the
nearest clusters lie 190 to 393 um apart). Each holds two ``nand2_2``, two
``nor2_2``, two ``inv_2``, a ``buf_2``, a ``mux2_1``, an ``a21oi_2``, an
``xor2_1`` and two ``dfrbp_1``, 516 cells and 9,440 um2 in all, with a high
and a low tie cell. Gate inputs are on the cluster's low tie. The flops are
clocked by ``clk_core`` on the tree, with D low and RESET_B high straight
from the cluster's tie cells, and are in no scan chain, so a change that uses one must also
decide its scan. The spare cells are in the netlist views.

Compact derivative, revision 1
------------------------------

``viterbo_spe_compact_meco`` is the compact derivative's first metal
revision. Software sees two changes (``doc/interface.rst``, Revisions): an
age interval of 0 stops ageing, and register 7 reads 1, so software tells the
revisions apart by reading register 7 (0 on revision 0). Everything else at
the ports is unchanged: pins, pin order, layers, timing budgets, the clock
tree and its sinks (the clock report holds all 8,296 sinks within 5 ps of
the compact database at both corners), the scan chains and the supplies.
A chip that took the compact derivative's views takes revision 1's in their
place; the outline, pins and pin table are the same.

The change is made in metal only, on the spare cells of the compact
database:

* Cells: six spares in four clusters, no cell added, removed, resized or
  moved, fill included. ``spare_17`` (an ``inv_2`` and a ``nor2_2``) forms
  ``interval == 0`` from two nets of the interval's decrement,
  ``spare_16`` (an ``inv_2`` and a ``nor2_2``) gates the age tick with it,
  ``spare_03`` (a ``nand2_2``) decodes index 7 from the read-back decode, and
  ``spare_01`` (the ``mux2_1``) passes the read strobe into bit 0 of the
  read-back stage for index 7.
* Wires: seven released nets get a branch, six nets are new, and four tie
  nets and two released nets lose the branch of a pin that left them. Every
  other shape is the released one. New wiring lies on Metal1 to Metal3 with
  Via1 and Via2 only, so the revision needs five new masks: Metal1, Via1,
  Metal2, Via2 and Metal3.
* Spares left for a next revision: 510 of 516, with every cluster but the
  four above complete (``make spare-report`` lists them by cluster and type).
  Each cluster's used cells are the ones whose pins no tie wire covers once
  they leave it; on the cells left, a tie wire still runs over some inputs,
  which a later revision must route around or avoid.

Compact derivative, low-power stepping
--------------------------------------

``viterbo_spe_compact_lp`` is the compact derivative's next full mask set.
Software and the fabric see revision 1 (``doc/interface.rst``, Revisions):
register 7 reads 1 and an age interval of 0 stops ageing. On the sustained
sequential workload at 120 MHz it draws 52.8 mW at the typical corner, against
66.0 mW for the compact and revision 1 (run signoff-lp-01); the SRAMs take
24.3 mW of that, the clock tree 7.1 mW and the flops 13.8 mW.

The same as the compact: outline, macros and their placement, pins, pin
order and the pin table, port strips, placement regions, supplies and their
straps, the spare grid (43 clusters, 516 cells), the eight scan chains and
their ports, the clock pin and the port budgets.

What differs:

* Netlist: 182 clock gates more (245 in all), each the kit's
  ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, in front of 2,238
  flops that hold most cycles (slot state, the front end's input buffer,
  command, configuration, volume, counter and read-back registers). The
  gates of registers with a reset also open while the reset synchronizer
  holds the reset. Register names are revision 1's.
* Layout: placed, clocked and routed again from that netlist, so every cell
  position and wire differs from the compact's, and a chip takes the
  stepping's views whole.
* Clock tree: mean insertion 1.962 ns at the slow corner and 0.855 ns at the
  fast one; the 401 port registers lie within 0.143 ns (slow) and 0.050 ns
  (fast) of the mean; SRAM leads 0.44 to 0.62 ns at the slow corner; worst
  flop clock-pin slew 54.7 ps at the typical corner (clock report and clocks
  check of run signoff-lp-01).
* Timing: setup +0.370 ns at the slow corner, hold +0.041 ns at the fast one;
  the gate enables have at least +1.260 ns of setup and +0.441 ns of hold.
* Power on the workload: 52.8 mW, 13.2 mW under the compact. Power while the
  block idles was not measured; the new gates then stay closed, so it falls
  by at least the clock power of the 2,238 flops behind them.

The level is signed off with the faults run's slot-group tasks: mutants 27 of
30 and 18 of 20 in control logic, every other check passing (run
release-1.6).

Rebuilding
----------

From a clean checkout, ``make signoff`` synthesizes, lays out the base, runs
the ECO rounds of both grades, lays out the compact derivative, makes its
revision 1 and lays out its low-power stepping, one after another, and then
signs off the six levels, each with its own checks and its views. A level's
sign-off run peaks at 16 to 19 GiB (``scripts/signoff_memory.txt``), so the
levels go side by side only as far as the memory available at the start
allows: two on a 47 GB machine, at 4 threads each. The build repeats byte for
byte at the pinned thread count (runs route-02 and release-1.2). ``make
final``, ``make eco``, ``make eco130``, ``make compact-final``, ``make
lp-final`` and the ``views-*`` targets build single parts, and ``make
signoff-eco130``, ``make signoff-compact`` and ``make signoff-lp`` sign off
one level alone.

Not checked
-----------

* No chip-level route to the abstract, and no chip LVS with ``NAME.pg.v``.
* The SRAMs are black boxes in DRC and LVS; the kit's views are taken as
  they are.
* Layout density rules (the sign-off's DRC leaves density out).
* The IR drop of the chip's grid above TopMetal1; the block's figure assumes
  every strap fed.
* Shift-mode timing through the Liberty models (they hold the functional mode
  only); the netlist, SPEF and shift SDC cover it.
* Glitch power: the workload's activity comes from a run without cell delays.
