Synthesis 4: the solver lanes' carry-save products and full-adder cells
=======================================================================

``make synth`` at commit b70302b (``build/synth/reports/stat.txt``) and ``signoff run signoff/beamdemod.toml
--only size`` on its netlist. The RTL before it is that of commit da732d7 (the diagonal load and the derotator's
14-bit UW products), whose lanes still formed their products as slices of row sums.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells (``--only size``)
     - All cells
     - Registers
     - One lane (cells)
   * - signoff-13 (RTL 80996a5)
     - 129,060
     - 135,013
     - not recorded
     - not recorded
   * - RTL cbda020 (``make synth``, this session's first, before the changes)
     - not run
     - 135,056
     - not recorded
     - 13,993 and 13,996
   * - RTL b70302b
     - 116,600
     - 122,446
     - 21,359
     - see below

The lanes now reduce each product's modified Baugh-Wooley rows with 3:2 compressors and add the two words in
the next stage. ABC maps a full adder to about eight two-input gates (``flow/unit_sta.sh bd_solver_lane``:
14,169 cells with the compressors alone), so ``flow/synth.tcl`` extracts the lanes' full adders and maps them to
``sky130_fd_sc_hd__fa_1`` (6,685 cells and 72,400 um2 for one lane alone, against 13,993 cells and 85,400 um2
before; slack +1.57 ns without wires, the first stage through six full adders). The same extraction on
``bd_combiner`` gave 14,187 cells against 18,884 but missed 11.36 ns by 4.14 ns without wires, so it is left
to the lanes.

Check of the new lane: a testbench drove the old and the new ``bd_solver_lane`` side by side with random
operands, a quarter of them at -2^17, 2^17 - 1, 0 or -1, and random control for 2,000,000 cycles, and found no
difference in ``result_re``, ``result_im`` or ``result_below_one``. The testbench was not kept. ``make
solver-test`` passes at N = 2, 3 and 4.

The size check passes with 400 logic cells to spare, so the pending row ``beamdemod:size`` was removed.
