compact-06: the cp register clock slew of compact-05 traced
==========================================================

Run signoff-compact-02 failed the clocks check on compact-05's layout: four
cp pin registers saw 185 ps of clock slew at the typical corner, against the
sign-off's 150 ps. Compact-05 had changed two things against compact-03 at
once, the mc output stage held in a region at its pins and the hold margin
raised from 0.10 to 0.12 ns. We built the layout again four times, each from
a checkout of its own with the same synthesis netlist, and ran the sign-off's
``clocks`` and ``electrical`` checks on each
(``signoff run signoff/viterbo_spe_compact.toml --only clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Worst clock-pin slew, typical corner
     - Leaf nets with flops on both sides of the reorder SRAM
     - Cells in the cp passage
   * - compact-03
     - commit 74f9f0c (release 1.2)
     - 53.6 ps at ``u_cmd_front.vt_written``, pass
     - 1 (``clknet_leaf_21``: 2 below, 1 above)
     - 417 cells, 11,028 um2
   * - compact-05
     - commit 7b39425, stage region and hold margin 0.12 ns
     - 185.1 ps at ``u_staging.pin_data[56]``, 4 pins over, fail
     - 1 (``clknet_leaf_463``: 4 below, 4 above)
     - 727 cells, 15,299 um2
   * - stage region alone
     - 7b39425 with the hold margin at 0.10 ns
     - 58.4 ps at ``u_stream_detect.pf_lba[6]``, pass
     - 1 (``clknet_leaf_463``: 4 below, 4 above)
     - 739 cells, 15,270 um2
   * - hold margin alone
     - release 1.2's flow with the hold margin at 0.12 ns
     - 53.4 ps at ``u_staging.pin_data[40]``, pass
     - 1 (``clknet_leaf_21``: 2 below, 1 above)
     - 425 cells, 10,957 um2

The rebuilt compact-05 gives the figure of signoff-compact-02 exactly::

    fail slew/func/typ_1p20V_25C: 185.05 ps (at most 150), u_staging.pin_data[56]$_DFF_P_/CLK; 4 of 8219 pins over

Cause
-----

The four registers hang on ``clknet_leaf_463_clk_core``, driven by an
``sg13g2_buf_16`` at (2486, 335) above the reorder SRAM. The tree builder
clusters sinks by distance alone, and this leaf took four cp pin registers
in the passage below the SRAM (y = 40 um) together with four slot-state
flops above it (y = 335 to 342 um), so its wire runs about 300 um down past
the SRAM's east end. With the stage region alone the same cluster stands,
and the net routes in 416 um of wire:

.. list-table::
   :header-rows: 1

   * - Build
     - Wire on Metal2 / 3 / 4 / 5 (um)
     - Wire capacitance
     - Slew at the cp registers (typical)
   * - stage region alone
     - 15 / 97 / 296 / 9
     - 0.061 pF
     - 44 ps
   * - compact-05
     - 27 / 75 / 293 / 1,273
     - 0.203 pF
     - 186 ps

In compact-05 the router took the net 1,273 um round on Metal5, which
tripled its capacitance. Both builds with the stage region have their
tightest global-route area at the die's east edge beside the reorder SRAM,
(2477, 72) to (2510, 101) um at 133%, and 1,074 (compact-05) and 1,184
(stage region alone) tracks over the reserved capacity; the hold margin
alone gave 444 and its tightest area elsewhere. Only the two changes
together gave the detour, so neither is the cause by itself: the leaf that
spans the SRAM is, since any detour of its 300 um wire lands on the cp
registers at its far end. The flow could not see it, because it does not
load the typical corner, and its placement estimate of a clock net knows
nothing of the route.

Fix
---

The compact flow's tree builder now clusters sinks within 100 um
(``cts_cluster_diameter``), less than the reorder SRAM's height, so that no
leaf spans the SRAM, and the flow loads the typical libraries and holds every
flop clock pin to 130 ps there (``clock_slew_target``) after the tree, after
the SRAM taps and after hold repair and legalization. Run compact-07 has no
leaf across the SRAM.
