eco-01: timing ECO to 120 MHz, round 1
=======================================

The ECO stage (``make eco``, scripts in ``eco/``) starts from the final
database of the base on the frozen outline (route-02, commit 45085fd and
later; the same database in every build). Each round is timed at 8.3333 ns
with the sign-off's own parasitics of its start database, which ``make eco``
takes from ``signoff run ... --only parasitics``, at the slow corner for
setup and the fast corner for hold. Decisions go by the flow's constraints,
which leave ``scan_en`` and ``test_mode`` free and so time the scan paths as
well; the endpoint lists are also written in the functional mode.

Targets of the round (``eco/settings.tcl``):

- setup at least 0.02 ns at every endpoint, the agreement asked of a
  round's timing with the sign-off's;
- hold at least 0.05 ns at the fast corner. The flow repaired hold with
  0.1 ns in hand for the SRAM inputs (``hold_margin``), and routing took it
  down to 0.04 ns at one SRAM data pin; the ECO gives half of it back.

Moves are sizes and buffers alone: ``repair_timing`` without pin swaps,
gate clones, rebuilt logic or cell moves, and hold repair only at ends that
miss its margin. The changed cells are legalized with every other cell
locked, the nets on changed cells lose their wires and are routed again, the
router cures antennas by metal bridges only, and fill and supplies are
redone.

Paths before the round
----------------------

Functional mode at 8.3333 ns, the sign-off's parasitics of the base:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoint
     - Start
   * - +0.341 (setup)
     - ``u_staging.complete_room``
     - ``u_reorder.drop_slot[4]``
   * - +0.378 (setup)
     - ``u_staging.drop_room``
     - ``u_reorder.drop_slot[4]``
   * - +0.507 (setup)
     - ``u_staging.look_state[1]``
     - ``u_staging.pin_tag[6]``
   * - +0.041 (hold, fast)
     - ``u_reorder.u_reorder_sram.u_macro/A_DIN[22]``
     - ``u_prefetch_issue.reorder_gen[3]``
   * - +0.051 (hold, fast)
     - ``u_staging.gen_bank[3].u_sram.u_macro/A_DIN[7]``
     - ``u_staging.gen_bank[3].hold_data[7]``

The worst setup path is the one that route-01 named: from the drop slot of
the reorder unit through the slot-state lookup of the staging unit to the
push-queue room flag, 7.38 ns of data against a capture clock 0.15 ns
earlier than the launch. It is weakly sized in places (a ``nor2_1`` and a
``nand2_2`` each take 1.0 to 1.1 ns at slews of 0.9 to 1.1 ns, and a
``buf_1`` drives 134 fF), so sizing alone could take several tenths of a
nanosecond from it. At 120 MHz it has 0.34 ns in hand, so the round leaves it
as it is: an ECO changes what fails, and nothing in setup fails.

Round 1
-------

One endpoint missed the hold margin. Hold repair resized one buffer on its
path, ``rebuffer3834``, from ``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1`` in
place; two nets were routed again, with 0 router violations.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After (round's own extraction)
   * - Setup WNS, functional mode, slow
     - +0.341
     - +0.311
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS, fast
     - +0.041
     - +0.055
   * - Cells changed
     - 
     - 1 resized (0 added, 0 moved, 0 removed)

The figures after the round are from the round's own extraction, scaled as
the sign-off scales it. That extraction is not the sign-off's: on an earlier
ECO database it read the worst 100 setup endpoints within 15 ps on average,
but 15 of them differed by 24 to 94 ps, so it only times the result for the
record, and the figure that counts is the sign-off's on the ECO database
(run signoff-eco-01). The hold figures agreed within 8 ps there.

- Change count (``make eco-changes``): 1 of the base's 59,069 standard cells
  (without fill and decap, with antenna diodes), 0.002%, against 2,362
  allowed. SRAM placement, the power grid's special wires and the 1,798 cells
  of the clock tree are unchanged.
- Equivalence: the round's netlist is proved equal to the base's final
  netlist register by register (the equivalence check in strict mode:
  EQUIVALENT).
- No second round: nothing fails after round 1.

Trials before this round
------------------------

The stage was first run on the base built before the outline was frozen
(die one site narrower, run signoff-02's database), where setup had 1.05 ns
at 8.3333 ns and hold 27 ps at ``A_DIN[61]`` of staging bank 6:

- With hold repair free to keep slack in hand everywhere, it changed 174
  cells (131 added, 43 resized, input buffers among them) for three
  endpoints under the margin. The round now repairs only the ends that miss
  the margin (``-hold_missed_only``): four buffers.
- The flow's constraints, read a second time after the functional mode,
  kept its case analysis, so the repair saw scan paths as held. The round now
  takes the case analysis off before it reads the flow's constraints again.
- The full sign-off of that ECO database failed power and IR drop: the power
  workload ran at 8.6957 ns while the functional mode signs off at
  8.3333 ns. The ECO configuration now gives the workload run
  ``+period_ns=8.3333``; at that period the ECO read 64.7 mW, and IR drop
  passed (``--only power,ir``). Every other check of that run passed.
