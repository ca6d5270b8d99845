compact-04: the mc output stage at its pins, region released with the rest
===========================================================================

The views check of run signoff-compact-01 failed at the hold of ``mc_ready``
in the slow and typical Liberty models (34.3 and 29.6 ps better than the
database, over +25 ps). ``mc_ready`` steers the issuer's two-entry output
queue and its skid clock gate, which compact-03 placed with the rest of the
issuer in the field, about 800 um from the mc pins. The architecture wants
every port registered at its pins, so the queue's registers
(``u_prefetch_issue.head_*`` and ``skid_*``, 142 flops) got a region beside
the mc pins (x = 1,300 to 1,750 um, y = 15 to 140 um in the core), split from
the issuer at that register stage.

The first build of it, on the working build, kept the base repair margins.
Its placement missed hold by 8 ps at a bank 7 SRAM input at the sign-off
(``--only slack,electrical``), where the flow's own extraction read 0 ps
after a repair to 0.10 ns. The hold margin of the derivative's flow was
raised to 0.12 ns. With that, on the working build:

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-04
   * - Setup at 8.3333 ns, sign-off (``--only slack,electrical,parasitics``)
     - +0.530 ns
   * - Hold, sign-off
     - +0.063 ns
   * - Views check (``make check-views-compact``)
     - PASS, Liberty hold within -10.0 to +3.0 ps at the slow corner
   * - Floorplan check, regions
     - FAIL: 16.2% of the mc output stage's registers inside its box, 48.6%
       within 100 um, the farthest 413 um away

The views miss was gone, but the timing-driven placement, run after the
regions are released, had drawn most of the stage back towards the issuer's
logic, so the stage was not at its pins and the floorplan check refused the
layout. Not signed off in full.

Decision
--------

A port stage's region stays through the timing-driven placement and goes
before repair, with the other regions released as before (compact-05). Its
box is small (56,250 um2 at 19%), so the buffers that the timing-driven pass
keeps out of it cost little.
