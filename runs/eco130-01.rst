eco130-01: timing ECO to 130 MHz, round 1
==========================================

The 130 MHz grade (``viterbo_spe_eco130``, 7.6923 ns) starts from the
released 120 MHz database, ``build/eco/final`` (byte-identical to the build
of release 1.0, commit 82e1a8e, by sha256 of its DEF, netlist and GDS). The
round (``make eco130``, settings in ``eco/settings130.tcl``) is timed with
the sign-off's parasitics of that database, reads the grade's port budgets
(4.2, 3.3, 4.6 and 3.75 ns) after the base constraints in every reading, and
repairs setup to 0.10 ns at the slow corner and hold to 0.05 ns at the fast
one. Registers and clock gates are held (``set_dont_touch``), so a capture
path from an SRAM can only be mended on its data net, and no clock leaf net
is routed again. Moves are sizes and buffers; the changed cells are
legalized with every other cell locked.

Start
-----

Run eco130-01: ``signoff run signoff/viterbo_spe_eco130.toml -D
eco_db=build/eco/final --only slack,electrical,clocks,sdc``. Slack failed,
the other three passed. Endpoints by class (``make eco-endpoints``):

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Endpoints
     - Failing
     - Worst (ns)
     - Worst endpoint
   * - Logic
     - setup, slow
     - 15,413
     - 4
     - -0.281
     - ``u_staging.complete_room`` from ``u_reorder.drop_slot[4]``
   * - SRAM read capture
     - setup, slow
     - 656
     - 0 (1 under 0.10)
     - +0.078
     - bank 4 ``capture_data[29]`` from ``A_DOUT[29]``
   * - SRAM inputs
     - setup, slow
     - 812
     - 0
     - +1.118
     - bank 2 ``A_DIN[20]``
   * - Ports
     - setup, slow
     - 408
     - 0
     - +0.733
     - ``u_cmd_front.buffer_first[8]`` from ``hc_valid``
   * - Hold, all classes
     - hold, fast
     - 17,288
     - 0
     - +0.051
     - bank 3 ``A_DIN[7]`` from ``hold_data[7]``
   * - Reset
     - recovery and removal
     - 2,391 and 2,389
     - 0
     - +3.251 and +0.496
     - 
   * - Shift mode, 40 ns
     - setup and hold
     - all
     - 0
     - +31.06 and +0.051
     - 

The four failing endpoints are ``complete_room`` (-0.281), ``drop_room``
(-0.244), ``look_state[1]`` (-0.115) and ``look_state[0]`` (-0.032), all in
the staging unit. The worst path spends 1.00 ns in a ``nor2_1`` (``_39883_``)
driving 84 fF at a slew of 1.08 ns and 1.14 ns in a ``nand2_2`` driving
157 fF, and a ``buf_1`` (``rebuffer16235``) takes 0.71 ns into 134 fF. The
``look_state[1]`` path starts with a ``buf_1`` (``rebuffer2577``) driving
142 fF and ends with an ``or2_1`` (``_70656_``) into 105 fF. These are weak
drivers on long wires, so the round sizes them before it adds any buffer.

The capture path of bank 4 bit 29 is the only SRAM read capture under the
0.10 ns margin: the macro's output drives a ``buf_2`` (``rebuffer15879``)
into a long net around the bank's west end to the capture flop.

Round 1
-------

.. code-block:: text

   registers held 8145
   before   func mode: setup wns slow -0.2813  hold wns fast 0.0512
   repair setup 1 hold 0
   cells changed 23 nets rerouted 52
   router violations 0
   after    func mode: setup wns slow 0.1419  hold wns fast 0.0546

The repair resized 23 cells and added no buffer (list below). Fifty-two nets
were routed again with 0 router violations. The round's netlist is proved
equal to the base's final netlist register by register (the equivalence
check in strict mode: EQUIVALENT).

Capture path of bank 4 bit 29 (SG-1 in the design review): the round sized
the DOUT driver, ``rebuffer15879``, from ``buf_2`` to ``buf_4``. The capture
flop and its clock leaf are untouched (registers held), and the clock report
reads the flop's clock arrival within 2.4 ps of the base.

Sign-off of the round's database
--------------------------------

The round is accepted on the sign-off's slack of its database, run
signoff-eco130-01 (full sign-off, SIGNOFF PASS). Setup and hold per class
before and after:

.. list-table::
   :header-rows: 1

   * - Class
     - Before (eco130-01)
     - After (signoff-eco130-01)
   * - Logic, setup
     - -0.281, 4 failing
     - +0.148 (``look_state[0]``), 0 failing
   * - SRAM read capture, setup
     - +0.078
     - +0.198 (bank 4 ``capture_data[53]``)
   * - SRAM inputs, setup
     - +1.118
     - +1.118
   * - Ports, setup
     - +0.733
     - +0.733
   * - Hold, fast
     - +0.051
     - +0.051
   * - Shift mode, hold
     - +0.051
     - +0.051

The named paths:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before (ns)
     - After (ns)
   * - ``u_staging.complete_room``
     - -0.281
     - +0.169
   * - ``u_staging.drop_room``
     - -0.244
     - +0.242
   * - ``u_staging.look_state[1]``
     - -0.115
     - +0.206
   * - ``u_staging.look_state[0]``
     - -0.032
     - +0.148
   * - bank 4 ``capture_data[29]``
     - +0.078
     - +0.358

Every SRAM read capture path, 656 of them, with its setup slack before and
after is in ``eco130-01.captures.tsv``, written by ``scripts/eco_endpoints.py``
(``make eco-endpoints``) from the timing of runs eco130-01 and
signoff-eco130-01 (output folder ``viterbo_spe_eco130``).
Only bank 4 bit 29 gained (+0.280 ns). The largest loss is 18 ps (bank 4
bit 25, +0.245 to +0.227), from the nets routed again near the bank.

Round against sign-off (SG-2): the round's own extraction read the setup
slack 6 ps below the sign-off's (+0.142 against +0.148). On the round's 100
worst setup endpoints the two differ by 17.6 ps on average and by at most
85 ps; 20 differ by more than 20 ps, and the sign-off is below the round on
33 of them, by at most 17 ps (``u_reorder.header_data[47]``, +0.511 by the
round, +0.493 by the sign-off). Hold agreed within 4 ps (+0.055 against
+0.051).

What is left: the staging lookup paths still hold a ``nand4_1`` into about
80 fF at a slew of 1.4 ns (``_70629_`` and ``_42819_``); the round did not
need them at 0.10 ns. No second round: nothing is under the margin.

Changes
-------

Change count (``make signoff-scripts-eco130``, ``eco-changes`` over the
120 MHz round and this one against the base): 24 of the base's 59,069
standard cells (0.04%), against 2,362 allowed. SRAM placement, the power
grid's special wires and the 1,798 cells of the clock tree are unchanged.

.. list-table::
   :header-rows: 1

   * - Cell
     - Base
     - 130 MHz
   * - ``_39810_``, ``rebuffer2372``, ``rebuffer3593``, ``rebuffer5185``
     - ``inv_1``
     - ``inv_2``
   * - ``_39821_``, ``_39915_``
     - ``and2_1``
     - ``and2_2``
   * - ``_39883_``
     - ``nor2_1``
     - ``nor2_2``
   * - ``_42939_``
     - ``a21oi_1``
     - ``a21oi_2``
   * - ``_56254_``, ``_71806_``, ``_71897_``
     - ``nand2_1``
     - ``nand2_2``
   * - ``_58249_``
     - ``nor2b_1``
     - ``nor2b_2``
   * - ``_64679_``
     - ``or4_1``
     - ``or4_2``
   * - ``_70656_``
     - ``or2_1``
     - ``or2_2``
   * - ``fanout19357``, ``fanout19821``, ``rebuffer16235``, ``rebuffer16242``,
       ``rebuffer2361``, ``rebuffer2575``, ``rebuffer2577``
     - ``buf_1``
     - ``buf_2``
   * - ``rebuffer10992``, ``rebuffer15879``
     - ``buf_2``
     - ``buf_4``
   * - ``rebuffer3834`` (120 MHz round)
     - ``buf_2``
     - ``dlygate4sd1_1``

Seven of the resized cells moved when legalized, by 0.96 um or less along the row or by one row (3.78 um).

Not run or not checked
----------------------

- The 2.3 ps shift of the clock arrival at bank 4 ``capture_data[29]`` was
  not traced. No clock cell or clock net changed; the nets routed again
  beside the flop are the likely cause.
- The round's own figures are not used to accept it; only the sign-off's.
