Synthesis 2: back to a delay-oriented ABC script
================================================

Placement 2 missed clk_core by 7.73 ns. The unit probe ``flow/unit_sta.sh`` (one unit synthesized
alone, timed at ss_100C_1v60 with no wires after OpenROAD buffers its ports) showed that most of the
miss was made by synthesis, not by the RTL: with ABC's default script and a delay target, every path of
``bd_derotate`` came out at about 11 ns, the same whatever the target (4.0, 5.5 or 8.0 ns gave the same
netlist), because area recovery stretched every path to the unit's longest one.

The flow now maps with ``flow/abc_map.abc`` (``strash; dch; map -B 0.9; topo; stime -c; buffer -c;
upsize -c; dnsize -c``) at commit 3cf6b24.

.. list-table::
   :header-rows: 1

   * - Probe at ss_100C_1v60, no wires
     - Default script, 8.0 ns target
     - ``flow/abc_map.abc``
   * - bd_derotate, longest path
     - 11.02 ns
     - 7.09 ns
   * - bd_derotate, cells / area
     - 15,034 / 100,068 um2
     - 15,034 / 112,316 um2

Other scripts were tried on ``bd_covariance``, the unit with the longest placed path. ``&nf`` alone gave
17,919 cells and a longest path of 12.39 ns; adding ``&syn2; &if -g -K 6; &synch2`` before ``&nf``
gave 20,424 cells and 11.48 ns; ``map -B 0.9`` gave 29,325 cells and 8.88 ns (an enable into a wide
register, 7 ns or less elsewhere). The same comparison on ``bd_combiner`` read 18,148 cells at 13.78 ns
against 28,066 at 9.97 ns. The delay script was kept.

The price is in the cell count, since ``map`` prefers two-input NAND gates (42,809 of them):

.. list-table::
   :header-rows: 1

   * - Whole design
     - Synthesis of Placement 2 (6daf348)
     - Synthesis 2 (3cf6b24)
   * - cells
     - 94,552
     - 149,961
   * - cell area (um2)
     - 1,018,688
     - 1,154,552 (1,311,315 with scan flops)
   * - synthesis time
     - 134 s
     - 111 s

This is 3.8 times the customer's "about 39,000 cells" and 1.9 times the specification's planned size
(78,000), above the 1.5 times that the specification's size check allows. It is listed in
``signoff/pending``. Not tried: per-unit scripts (area mapping for units with slack), and Yosys's
``abc9`` flow.
