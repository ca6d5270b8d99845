place-03: placement after the stream-table and mapper fixes
===========================================================

The same flow as place-02, on the netlist of the RTL at commit 2f8c7db
(44,584 cells, 8,132 flops). Between the two, the detector reads its table
through padded views, the mapper counts a stream's stop at the LBA limit, and
a volume write past 2^25 units is refused. The netlist grew by 53 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - WNS at 8.6957 ns (func)
     - +0.759 ns
     - +0.453 ns
   * - WNS at 8.33 ns (flow)
     - +0.404 ns
     - +0.098 ns
   * - Reset bound at 8.33 ns (flow, test_mode free)
     - +0.640 ns
     - -0.469 ns, TNS -73.2 ns
   * - Detector loop arrival
     - 5.29 ns
     - 6.52 ns
   * - Worst SRAM read slack (8.6957 ns)
     - +0.759 ns, bank 2
     - +0.453 ns, bank 2
   * - Overflowing gcells (estimate)
     - 2,514
     - 3,379
   * - Lower-east pair channel overflow
     - 291
     - 353

The worst functional path is now the read of bank 2 into its capture
register (``u_staging.gen_bank[2].capture_data[35]``), then the reorder
memory into ``u_reorder.entry_data``. Both start at the macro's 6.6 to 6.9 ns
clock-to-output, so the clock lead of about 0.5 ns that the tree gives the
SRAMs is where these paths gain.

The detector loop (``entry[5].next_lba`` to ``entry[8].prefetch_end``) is
6.52 ns, 17 ps over the 6.5 ns that the plan allows at placement, with
+1.55 ns of slack at 8.6957 ns. The change came from placement, not from the
loop's logic: the padded views fold away in synthesis.

The reset bound fails only in the flow's own constraint set, where test_mode
is free and rst_n reaches every flop through the scan bypass within half of
8.33 ns. Sign-off's functional mode holds test_mode at 0, where the bound
covers only the synchronizer (+3.71 ns), and shift mode allows 20 ns.

Not checked: hold, clock tree, routing.
