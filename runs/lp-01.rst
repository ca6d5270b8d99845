lp-01 to lp-05: the low-power stepping's first layouts
======================================================

Five layouts of the stepping were built with ``make lp-final`` at 8 threads
in the working tree, each from the stage that changed. Power was read by the
sign-off's power check on a copy of the final database (``signoff run
signoff/viterbo_spe_compact_lp.toml --only power -D lp_db=...``, 2 min 47 s),
and the full sign-off was run once, on lp-04. The compact's figures are those
of run signoff-compact-03.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Gates added
     - Setup at 8.2 ns (8.3333 ns)
     - Hold, fast
     - Flop skew, slow
     - Power (mW)
   * - compact
     - released database
     - 0
     - (+0.497)
     - +0.056
     - 0.246
     - 65.99
   * - lp-01
     - slot state behind 128 gates, the compact's clock tree script
     - 128
     - +0.230 (+0.360)
     - +0.027
     - 0.307
     - 60.87
   * - lp-02
     - one buffer below each gate, sized down to the smallest that holds
       130 ps
     - 128
     - +0.051 (+0.181)
     - +0.039
     - 0.372
     - not read
   * - lp-03
     - the front end's 54 gates added
     - 182
     - -0.124 (+0.006)
     - +0.063
     - 0.365
     - 53.34
   * - lp-04
     - the tree's own buffer below a gate kept at its size
     - 182
     - +0.428 (+0.558)
     - +0.054
     - 0.304
     - 53.28 (full sign-off)
   * - lp-05
     - gates of registers with a reset open in reset
     - 182
     - +0.193 (+0.322)
     - +0.045
     - 0.259
     - not read

lp-01 and lp-02
---------------

With slot state alone behind gates the power fell by 5.1 mW. The power table
of lp-01 (``make power-table-compact`` on its run) puts it where the plan
expected: ungated flops from 17.52 to 12.71 mW, the clock tree from 9.89 to
9.13 mW, and 0.23 mW more for the 128 gates.

The tree builder traces through the gates and builds one tree for all 8,219
flops. Below 117 of the 128 gates it left one buffer, below the other 11 two
or three, since the four slots of a group are not placed together. lp-02 gave
each gate one buffer and sized every such buffer down to the smallest that
held 130 ps. That cost 0.18 ns of setup and raised the skew to 0.372 ns.

lp-03 and lp-04
---------------

lp-03 added the front end's gates. Power fell to 53.34 mW, but setup at the
repair period ended at -0.124 ns after detailed routing (TNS -0.233 ns), from
+0.048 ns at global route. The worst path ran from ``u_reorder.header_data``
launched at 2.667 ns to ``u_reorder.volume_gen`` captured at 2.371 ns: skew
of 0.30 ns on one path, with the flops' skew at 0.365 ns over all. The cause
was the sizing of lp-02: a smaller buffer below a gate lengthens a branch
that the builder had balanced. lp-04 keeps the builder's buffer and its size
where it left one and inserts a buffer only where it left several loads (15
gates). On the same placement the skew fell to 0.304 ns and setup came to
+0.428 ns at 8.2 ns.

The full sign-off of lp-04 (``signoff run ... -D
lp_db=.../lp04/final --out .../so-lp04 -j 4``, 37 min 30 s) passed 25
checks, among them slack (setup +0.598 ns, hold +0.046 ns), clocks,
electrical, routing, drc, lvs, equiv, gatesim (24 of 24, the netlist from
three random starts and all ones) and power (53.28 mW). The early estimate at
lp-04's clock tree stage read 52.72 mW, 1.1% under the sign-off. Record
failed for want of a row, goals for want of the bench's throughput figure,
and three checks on one cause:

.. code-block:: text

   FAIL  bench        6 of 15 items passed, 368 s
           fail run/test=config: BENCH FAIL, after: [28] ERROR read-back of space 1 index 0 is
                0000000000000000, expected 0000000000000002..0000000000000002
           fail run/test=workload: BENCH FAIL, after: [18100] ERROR host_beats_per_cycle 0.4812
                is below 0.9
   ERROR coverage     1 of 2 items passed, 297 s
   ERROR mutants      0 of 1 items passed, 1937 s

The testbench holds ``rst_n`` low from time 0, so no simulator sees an edge
on it, and a register with an asynchronous reset takes its reset value at
the first clock edge in reset. Behind a closed gate there is none: the
configuration registers kept 0 in place of their reset values (confirm count
2, age interval 1024), and detection never confirmed a stream. The proof had
passed, since in the netlist the reset acts on its own.

lp-05
-----

Every new gate of a register with a reset now also opens while the reset
synchronizer holds the reset (``reset_active``, the inverse of its last
stage, a flop). A first try put ``~rst_n`` into the enables; the equivalence
tool then stopped with exit 2, since an enable may not rest on the reset that
clears the registers. The netlist runs of gatesim passed on lp-04 because
their starts give the reset an edge. With ``reset_active`` revision 1's bench passes 15 of
15 runs (``--only lock,design,bench``, 38 s) and the proof holds all 27,994
points. The netlist changed, so the layout was built again from synthesis:
setup +0.193 ns at 8.2 ns, hold +0.045 ns. Its sign-off is run
signoff-lp-01.

What was not checked on these runs: glitch power (the sign-off's activity
comes from a run without delays), and lp-02 and lp-05 were not read for power.
