mutants-02: mutant survivors and coverage after CR-1
====================================================

The mutant check of the sign-off command ran with its default seed on the
RTL of commit 9bccee8, which fixes CR-1 (Viterbo-SPE design review, Review of
the changed architecture), and each survivor is named below. The coverage
check then ran on the bench of the CR-2 work; a new section of the faults run
reaches one of the two branches that it left uncovered in ``spe_reorder``,
and the other one is excluded with its reason. The last run took the lock, design,
bench, coverage and mutant groups together, as ``make function`` does, but
into its own output folder.

.. list-table::
   :header-rows: 1

   * - Run (output folder)
     - Commit
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - signoff-01
     - 2f8c7db
     - 27 of 30
     - 19 of 20
     - 99.8%
     - 99.6%
   * - so-mut (mutants)
     - 9bccee8
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - not run
     - not run
   * - so-cov (coverage)
     - ee2d7a0
     - not run
     - not run
     - 1,093 of 1,095 (99.82%)
     - 462 of 464 (99.57%)
   * - so-function (lock, design, bench, coverage, mutants)
     - 06827f9
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 1,093 of 1,093 (100%)
     - 462 of 462 (100%)

The last row has two coverage points left out by the exclusion below. All ten
bench runs passed in every run of the table, and the workload figure stayed at
0.9995 data beats per cycle. The same ten runs also pass in the simulator on
06827f9.


Survivors
---------

The draw of so-mut and so-function is the same, and so are its four
survivors. One mutant of the draw was set aside by the command's rule (a
stuck write enable of the volume table macro, ``spe_sram_1p_64x64.v`` line 15)
and one control mutant was proved equivalent (``spe_staging.v`` line 409).
The two mutants drawn on the lines that CR-1 changed (``spe_staging.v`` line
136) were caught by the config run.

.. code-block:: text

   survivor 4 (all): rtl/spe_geom_map.v:182: u_geom_map.fetch_active stuck at 1 in
     'end else if (divide_take) begin', in the logic of u_geom_map.divide_count
     (Yosys's $mux, pin B, bit 2 of 3)
   survivor 19 (all): rtl/spe_staging.v:213: bit 0 of a constant inverted in
     'end else if (flush) begin', in the logic of u_staging.event_valid
   survivor 28 (all): rtl/spe_staging.v:213: u_staging.event_slot[3] inverted in
     'end else if (flush) begin', in the logic of u_staging.event_slot
   survivor 101 (control): rtl/spe_geom_map.v:357: u_geom_map.map_take stuck at 1
     as the condition of 'if (map_take) begin', in the logic of u_geom_map.cd_gen

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 42

   * - Mutant
     - Place
     - Change
     - Treatment
   * - 4
     - ``spe_geom_map``, line 182
     - Bit 2 of the divide count is loaded as for an active volume, so a
       request of an inactive volume runs 4 divide cycles instead of none.
     - Not equivalent, but its effect is timing only. The request is still
       dropped, because ``map_issue`` needs the active bit, and it is written
       back as 2^42 - 1 and counted in register 15 as before, 4 cycles later.
       The mapper still takes fewer than the 8 cycles per request of the
       specification, and the interface gives no latency for a dropped
       request. Only a test that pins the exact drop latency could catch it,
       so no test was added and it stays a survivor.
   * - 19
     - ``spe_staging``, line 213
     - The flush sets ``event_valid`` instead of clearing it.
     - Equivalent. The false event reaches the state update two cycles after
       the flush. By then every slot is idle and no slot can have been
       allocated, because the flush emptied the detector, the mapper and the
       issuer, and a new allocation needs a new host read to pass all three.
       An update of an idle slot changes no state and pushes nothing, and the
       look-ahead compare that the event also feeds can only drop a beat for a
       slot that is idle and is dropped anyway.
   * - 28
     - ``spe_staging``, line 213
     - Bit 3 of ``event_slot`` is inverted in the flush cycle.
     - Equivalent. ``event_slot`` is read only together with ``event_valid``,
       which the flush clears, and outside the flush it is loaded from the
       look stage in every cycle, so the inverted bit is replaced before any
       read. The copies it passes on (``update_slot`` and the pending push
       slot) are likewise read only with their own valid bits, which stay 0.
   * - 101
     - ``spe_geom_map``, line 357
     - ``cd_gen`` is loaded at every descriptor, not only when a request is
       taken.
     - Equivalent. The first descriptor of a request still carries the right
       generation, since it is loaded when the request is taken and the issuer
       samples it before the next load. Later descriptors may carry the
       generation of the next request, but it only reaches reorder entries
       that are not first slots, and the reorder reads the generation of the
       first entry of a request alone (the stale bit of the header).

No survivor needed a new test, so the figures did not move. No design change
was made for a mutant.


Coverage of spe_reorder
-----------------------

The coverage check of so-cov left two branches of the release push in
``spe_reorder`` unreached:

.. code-block:: text

   rtl/spe_reorder.v:384	spe_reorder	if	if (burst_end) begin
   rtl/spe_reorder.v:387	spe_reorder	else	if (push_a_ready) begin

The else branch at line 387 is reachable. ``push_a_ready`` is low in a cycle
in which the free list holds a released slot in its port A register while the
staging push in its port B register wins the write port. No run had a staging
push and a release push reach the two registers in the same cycle. The faults run now ends a 16-slot request by the head timeout, lets the
requests behind it release back to back, and sends the 16 late bursts of its
retired slots nine cycles apart, so that their returns cross every phase of
the eight-cycle release. It then holds every burst and checks that all 512
slots are in flight. This reached line 387. With the altered free list of
``tests/cases/rtl_free_list_drops_held_release.patch``, which loses the
waiting release push, the run fails with "511 slots in flight after the
retired slots came back, expected 512".

The if branch at line 384 (and line 385 under it) cannot be reached. A release
push is taken in the cycle after its burst ends, because its holding register
empties within two cycles, and the next burst ends eight cycles later. It is
excluded in the sign-off configuration with that reason, and the check reports
"this exclusion matches 2 points".


Bad inputs of the new checks
----------------------------

Each new bench check was seen to fail on altered RTL, kept as a patch in
``tests/cases``. A run on the RTL of 2f8c7db stands for the CR-1 trials.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Input
     - First error
   * - RTL of 2f8c7db (faults)
     - register 12 grew by 29 for 31 beats driven across the flush, in both
       flush trials
   * - ``rtl_staging_without_flushed_bit.patch`` (faults)
     - register 12 grew by 30 for 31 beats driven across the flush, in the
       second trial only
   * - ``rtl_free_list_slot_0_twice.patch`` (degraded)
     - slot 0 allocated twice among the first 512 allocations after a reset
       or flush (allocation 300)
   * - ``rtl_rebuild_group_slot_changes.patch`` (degraded)
     - rebuild group of slot 80 is incomplete after member 1, next command is
       member 2 slot 81 rebuild 1
   * - ``rtl_free_list_drops_held_release.patch`` (faults)
     - 511 slots in flight after the retired slots came back, expected 512

The patches are applied by hand in a copy of the project. The sign-off
configuration lists none of them as a fault, so CI does not repeat these
failures.


Not run
-------

The gate-level runs, synthesis and the layout have not been repeated on the
RTL of 9bccee8. ``make function`` itself was not run, because it writes into
``build/signoff``, which other runs use at the same time. The run so-function
took the same groups into its own folder.
