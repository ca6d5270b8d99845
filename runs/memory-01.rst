memory-01: peak memory of each level's sign-off run
===================================================

Release 1.2's call ran the four sign-off runs side by side and peaked at
about 43 GB; a later call on a 47 GB machine lost two of them to the kernel
with the memory full. Each level's sign-off run was timed here alone at 4
threads on the databases of this session's build (``signoff run
signoff/NAME.toml -j 4 --out ...``, three at a time), with
``scripts/peak_memory.py`` summing the resident memory of the run's process
tree every 2 s. Every run gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Peak (MiB)
     - At (s)
     - Time
   * - base
     - 4
     - 16,377
     - 1,629
     - 41 min
   * - eco
     - 4
     - 19,290
     - 1,446
     - 40 min
   * - eco130
     - 4
     - 18,151
     - 842
     - 39 min
   * - compact (run signoff-compact-03)
     - 8
     - 16,890
     - 1,237
     - 29 min

At each peak five processes were alive, most of it in the timing tools'
heaps (resident anonymous memory within 2% of the resident total, read from
``/proc`` during the eco run). The two largest peaks together are 37,441
MiB, so ``make signoff`` runs two levels side by side on a 47 GB machine
(``scripts/signoff_slots.py``: the largest peaks times 1.1 must fit in the
memory available at the start less 3 GiB) and never four. The compact
level's peak was taken at 8 threads and is used as the bound of its run at
4, which starts fewer tools at once.
