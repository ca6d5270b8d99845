release-stall-01: the release latency check and the release stall trials
========================================================================

The release latency assertion in ``spe_reorder`` stopped a legal run. We
wrote the failing case into the backpressure run of the bench, saw it stop
there on the RTL as it was, mended the check and ran the bench and the new
simulator runs again on every level's RTL. The runs were made in the working
tree between commits 55dd045 and 76e3840.

Cause and fix
-------------

The check follows the first beat of one release from the decision cycle to
its load into the hd output register, and skips the release when the bound
of the interface's Delivery section does not apply. Its watch started with
``watch_blocked`` set from the queue count alone, and a stall
(``hd_valid && !hd_ready``) or a read-back load (``out_load &&
pick_readback``) was sampled only from the cycle after the decision. With
``hd_ready`` low in the decision cycle itself, the first beat reached the hd
output register after 7 cycles and the assertion fired. The watch now starts
blocked when any of the three terms holds in the decision cycle.

The case: volume 1 as RAID 5 of three members at chunk shift 0, confirm count
0, age limit 0, depth 1, member latency 2 cycles and bursts in order. A
one-sector read opens a request of 8 positions. Position 0 is answered at
once, and the bursts of positions 1 to 3 are held and then sent back to back
from cycle t, with F = t + 7. The trials put ``hd_ready`` at 0 in one cycle
from F + 8 to F + 24, with a config read of register 0 whose read-back beat
goes out in F - 1 (7 cycles after its transfer on hc), and without it. The
34 trials add 7,297 cycles to the backpressure run.

.. list-table::
   :header-rows: 1

   * - Run
     - Check as it was
     - Check mended
   * - backpressure, the sign-off's Verilator build of the bench
     - stopped at 451,509 ns: ``first beat of a release reached hd later than
       6 cycles``, in the trial with the stall in F + 14 and the read-back
       beat
     - BENCH PASS, 57,749 cycles (50,452 without the trials)
   * - backpressure in the simulator, ``make release-stall-fails`` and
       ``make release-stall``, RTL of rtl/ at 12 entries
     - exit 1, four assertion lines, in the trials with the stall in F + 14
       and F + 22 with and without the read-back beat
     - 34 trials, BENCH PASS
   * - the same, rtl/ at 24 entries, revision 1 and the stepping at 12 and
       24 entries (revision 1's bench)
     - the same four trials stopped in each of the five (the bad patch
       applied to copies by hand)
     - 34 trials, BENCH PASS in each (``make release-stall``, 9 s for all
       six)

The two stall cycles that fire lie one burst (8 cycles) apart, as the
back-to-back releases of positions 2 and 3 do. No other stall cycle of the
sweep made the assertion fire.

Bench and function
------------------

``make bench`` passed 13 of 13 items (ten runs), and ``make meco-bench`` and
``make lp-bench`` 15 of 15 (twelve runs), in 30 to 35 s each. Every run but
backpressure kept its cycle count (workload 24,326, faults 135,142, age_off
68,738, revision 5,568). ``make function`` on the base: coverage 1,093 of
1,093 lines and 462 of 462 branches with the base's two excluded points,
mutants 27 of 30 and 19 of 20 in control logic, with the survivors of run
signoff-03 (4, 19, 28 and control 101). Revision 1's locked bench patch
applies to the bench with offsets and no fuzz.

Synthesis
---------

The check drives nothing, so synthesis removes it. ``make synth meco-synth
lp-synth`` after the mend wrote the same three netlists, byte for byte, as a
build of commit 55dd045, whose RTL is release 1.4's:

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256
   * - ``build/synth/viterbo_spe.v`` (base, ECO grades, compact)
     - 283178f8176622c55430fbe5162d4cf4488572fd971a1c6013cfde99e7790a94
   * - ``build/meco/synth/viterbo_spe.v`` (revision 1)
     - 40cbe254117767b91067795c92006b9cb2269b6e0859fd0923cdbd5fc285a61b
   * - ``build/lp/synth/viterbo_spe.v`` (the stepping)
     - ac1ede42c8cab161a8766b81bfb452ed2eb4085c9db1ed8582a35722e6d9e00a

No level was laid out again. Each level's sign-off on the mended RTL and the
new bench is run release-1.5.

Not run or not checked
----------------------

The check still follows one release at a time, from the first release beat
that reaches the FIFO after the watch starts. By reasoning only: a header
that was not watched, its error beat from the head timeout and the next
request's header within three cycles would make the watch follow the earlier
header's beat, so a late beat of the next one could go unseen. No run
reaches that case. Random runs with ``hd_ready`` back-pressure beyond the
bench's existing runs were not made.
