signoff-compact-03: sign-off of the compact derivative with its port stages
==========================================================================

``make signoff-compact SIGNOFF_FLAGS=--record`` on a clean checkout of commit
7c70f4f (the flow of compact-08) with an empty build folder and an empty
HOME. The build synthesized the frozen RTL and ran the derivative's flow to
the merged GDS; its DEF has the sha256 of the working build's (e47d6be3...).
The sign-off command gave **SIGNOFF PASS** with 29 checks passed and wrote
the derivative's rows of ``runs/signoff.csv``. The call took 44 min 21 s and
ended with exit 0; the sign-off run itself took 28 min 48 s at 8 threads
and peaked at 16,890 MiB over its processes (``scripts/peak_memory.py``).
The verdict lines are in ``signoff-compact-03.excerpt.txt``.

.. list-table:: The derivative against the base
   :header-rows: 1

   * - Figure
     - Base, 115 MHz (signoff-03)
     - Compact, release 1.2 (signoff-compact-01)
     - Compact, this run
   * - Die
     - 4,663,592 um2, 1.590:1
     - 3,956,286 um2, 1.592:1
     - the same
   * - Standard cells without fill
     - 59,069, 987,364 um2
     - 59,135, 994,293 um2
     - 994,262 um2
   * - Wire length
     - 4.77 m
     - 4.83 m
     - 5.06 m
   * - Power on the workload (typical corner)
     - 63.2 mW
     - 66.0 mW
     - 66.0 mW
   * - Setup, slow corner
     - +0.692 ns at 8.6957 ns
     - +0.841 ns at 8.3333 ns
     - +0.497 ns at 8.3333 ns
   * - Hold, fast corner
     - +0.041 ns
     - +0.072 ns
     - +0.056 ns (bank 3 ``A_DIN[2]``)
   * - Worst port, setup / hold
     - +1.523 ns
     - +1.113 ns (``mc_ready``) / +0.095 ns
     - +1.424 ns (``hc_valid``) / +0.093 ns (``cp_tag[11]``)
   * - Worst clock-pin slew, typical corner
     - within 150 ps
     - 53.6 ps
     - 51.1 ps (clocks check, 10 of 10)
   * - Views check, Liberty hold against the database
     - passed
     - failed: +34.3 ps slow, +29.6 ps typical at ``mc_ready``
     - passed: -10.0 to +3.5 ps slow, -6.1 to +2.8 ps typical, -4.2 to
       +2.9 ps fast
   * - Band / field density, routed
     - 52.3% / 1.6%
     - 61.2% / 52.4%
     - 59.5% / 57.2%
   * - Overflow at global route
     - 105 gcells, none short
     - 289 gcells, none short
     - 100 tracks on 100 gcell edges (99 gcells), none short

The setup is 0.344 ns below release 1.2's and stays in the slot logic: the
worst endpoint is ``u_staging.state_high[498]`` from ``u_reorder.drop_slot[8]``
at +0.497 ns. The issuer's crossings to the control SRAMs keep +1.312 ns or
more (run compact-08).

Timing by class (``scripts/eco_endpoints.py`` on this run), functional mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst setup (slow)
     - Worst hold (fast)
   * - logic
     - 15,415
     - +0.497
     - +0.059 (scan input of bank 4 ``capture_data[27]``)
   * - SRAM read capture
     - 656
     - +0.801 (``u_reorder.entry_data[2]``)
     - +1.573
   * - SRAM inputs
     - 812
     - +1.446
     - +0.056 (bank 3 ``A_DIN[2]``)
   * - ports
     - 406
     - +1.424
     - +0.093

Flow against sign-off
---------------------

The flow reads +0.484 ns at 8.3333 ns with its own extraction, 13 ps under
the sign-off. On the flow's 100 worst setup endpoints (``make
flow-endpoints-compact``) the two differ by 43.1 ps on average and at most
99.8 ps; the sign-off reads below the flow at 21 of them.

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - 11 of 11 passed, the ports item among them (every stage member within
       150 um of its own pins) and spares with every input on its tie
   * - floorplan bad inputs
     - every one of the 11 cases refused for its own reason
   * - release 1.2's layout (``check-floorplan-compact-release12``)
     - refused on its mc stage: FAIL ports (156 misses), regions and spares
       (86 spare flop inputs through a buffer)
   * - clock report
     - PASS: mean insertion 1.740 ns (slow) and 0.776 ns (fast), 401 port
       registers within 0.070 and 0.042 ns of the mean, SRAM leads 0.466 to
       0.602 ns at the slow corner
   * - scan shift
     - SCAN SHIFT PASS: 8 chains, 4,132 cycles, spare flops skipped
   * - floorplan budget
     - the table of run compact-08; its bad input refused
   * - crossing report
     - 140 connections between the issuer's strip and the control SRAMs,
       as in compact-08; its bad input refused
   * - views
     - VIEWS CHECK PASS at all three corners
