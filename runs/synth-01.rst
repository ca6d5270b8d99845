synth-01 and synth-02: first synthesis and the stream table size
================================================================

The first synthesis of the whole RTL ran at 8.33 ns on the slow library with
the technology LEF, registers kept by name and polarity, and the instantiated
clock gates kept. It gave 45,359 cells with ``STREAM_ENTRIES`` at 16, against
the 31,000 of the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-01 (16 entries)
     - synth-02 (12 entries)
   * - Cells
     - 45,359
     - 44,466
   * - Cells without buffers
     - 41,984
     - 41,086
   * - Flops
     - 8,560
     - 8,132
   * - Clock gates
     - 67
     - 63
   * - Cell area
     - 0.770 mm2
     - 0.739 mm2

``STREAM_ENTRIES`` is set to 12, the value within 12 to 24 that comes nearest
31,000 cells. The count stays about 43% over the plan. Synthesis of each unit
alone shows where the cells are: the staging unit has about 18,800 (its 512
slot states are flops with five write sources and two lookups, and every bank
has holding and capture registers of 64 bits), the detector about 8,900 at 12
entries, the command front end about 6,400 (64 enables, 64 written flags, 64
four-bit generations, eight 32-bit counters and the skid buffer), the reorder
about 3,200 (its 16-entry output FIFO alone is 1,072 flops), the mapper 2,700,
the issuer 1,300 and the free list 400. The plan's estimate assumed a sixth of
the cells to be flops, about 5,200. The design has 8,132. No function was cut
and nothing was added to reach a size.

Before the first full synthesis the detector's match and update loop came out
at 7.7 ns, because synthesis spends the spare time of a met clock on area. The
synthesis script now builds that loop for 5.5 ns. After placement it is
5.29 ns (place-02), inside the 6.5 ns that the plan allows at placement.

Synthesis estimates the layout and met 8.33 ns with 0.05 ns to spare on
synth-02. Before buffering, with ideal wires, the worst path is -1.0 ns in the
mapper's divider step, which placement repair closes (place-01).

Not checked in these runs: hold, and the shift mode.
