lp-08: faults run tests for the stepping's slot groups
====================================================

The stepping's mutant score was 24 of 30 against the 26 needed (run
signoff-lp-01). Three survivors came with the slot-state gates, and each sits
on one group or one slot of the unrolled next-state loop in ``spe_staging``:

* 1: ``reset_active || flush`` inverted in the enable of group 29 (slots 116
  to 119), so a flush no longer clears that group while its gate is closed,
* 14: the alloc hit of slot 367 stuck at 1 in ``state_low_next``, so an idle
  slot 367 goes in flight whenever group 91 (slots 364 to 367) has an event,
* 22: the return hit of slot 171 stuck at 1 in ``state_low_next`` alone, so a
  retired slot 171 goes to filled whenever group 42 (slots 168 to 171) has an
  event, and its late beat 7 no longer returns it.

Revision 1, without the gates, caught 14 and 22 because every slot took the
wrong next state every cycle. Behind the gates a test must open the group's
gate while that one slot is in the state that the mutant changes. The bench
is no longer locked (run release-stall-01 added to it too), so three tasks
were added to the end of the faults run, ahead of its final checks. Each uses
volume 2 (RAID 5, three members, chunk shift 0) after an epoch write, when the
free list hands out slots 0, 1, 2 and so on.

.. list-table::
   :header-rows: 1

   * - Task
     - What it shows at the ports
     - Mutant caught
   * - ``slot_reuse_after_flush``
     - Slots 116 to 119 filled behind a held head slot at an epoch write are
       filled and delivered again after it; with mc held after the flush, a
       burst with the new epoch for idle slot 2 beside two allocated slots
       grows register 12 by 8
     - 1 (and 14 as written by hand for slot 2)
   * - ``return_beside_retired``
     - The bursts of slots 168 to 171 are held until their request ends by the
       head timeout (500 cycles); slot 168 comes back first, then the other
       three, and then all 512 slots can be in flight at once
     - 22
   * - ``idle_slot_beside_allocations``
     - mc is held after 363 commands, so slots 0 to 364 or 365 are allocated;
       a burst with the current epoch for idle slot 367 grows register 12 by 8
     - 14

The sign-off's mutant check of the stepping (``signoff run
signoff/viterbo_spe_compact_lp.toml --only lock,design,bench,mutants -j 4``,
working tree, about 7 minutes each) and the faults run of its mutant bench,
rebuilt with the new bench and the mutant chosen by its option:

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants, all
     - Control
     - Survivors
   * - revision 1's bench with the release stall trials (commit 76e3840)
     - 24 of 30
     - 18 of 20
     - 1, 4, 14, 19, 22, 29; control 99, 101
   * - with ``slot_reuse_after_flush``
     - 25 of 30
     - 18 of 20
     - 4, 14, 19, 22, 29; control 99, 101
   * - with all three tasks
     - **27 of 30**
     - 18 of 20
     - 4, 19, 29; control 99, 101

First failing lines of the faults run on the sign-off's mutant bench::

   mutant 14: [144923] ERROR register 12 grew by 0 for a burst to idle slot 367 with 365 slots allocated, expected 8
   mutant 22: [143505] ERROR 511 slots in flight after slots 168 to 171 came back in turn, expected 512

Survivor 1 fails the data check on hd for slots 116 to 119 (32 mismatches in
a copy of the RTL with the mutant written in by hand). With no mutant on, the
twelve runs pass on the stepping's and revision 1's RTL and the ten runs on
the base RTL, in the sign-off's Verilator build and in the simulator. The
faults run grows from 135,142 to 145,162 cycles (the sign-off's build, seed
1); every other run keeps its cycle count, the workload run included
(24,326). The faults run also passed with seeds 2 to 5 on the base RTL.

Survivors 4, 19 and 29 are those of every level (runs mutants-02 and
signoff-03), and control survivor 101 (the drop decode of group 99 stuck at
0) was not worked on: the control score, 18 of 20, is above its bar. The
tasks were not run at 24 stream entries.
