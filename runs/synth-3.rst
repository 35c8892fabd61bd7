Synthesis 3: delay-bounded mapping and two repeats removed
==========================================================

Sign-off 8 counted 132,141 logic cells (buffers and ties aside) against the specification's size bar of 117,000.
Run record Placement 9 showed that ABC's delay-bounded mapping (``map -D 6000``) recovers about 16,000 cells for
0.3 ns of placed slack, so ``flow/abc_map.abc`` now maps with it (commit 58bc768).

The per-module report of that synthesis (``build/synth/reports/stat.txt``) then showed two results computed twice,
bit for bit, which is the reason for an RTL change after the freeze:

- ``bd_solver`` held three instances of ``bd_solver_program`` (330 cells each), the program ROM read at three
  phases. Hierarchy kept synthesis from folding the copies. One ROM and one word register now serve every phase.
  The ROM address runs two cycles ahead, so every wrap still reads the word it read before.
- ``bd_covariance`` loaded the same sample pairs into two operand registers for the first cross term of each set
  (``left[2]`` and ``left[3]`` held ``left[1]`` and ``left[0]``, and likewise on the right side and in the
  old-sample half), 80 flops in all. The four products of that term now read two register pairs.

Both changes are commit 101bb20. The top-level bench (``signoff run --only lock,design,bench``, every run bit-exact),
the solver unit bench at N = 2, 3 and 4 (latency 76 cycles, period 27 at N = 2), the front-end unit bench and the
four-state reset check pass on the changed RTL. Mutants, coverage, gate-level simulation and equivalence were not
run on it yet.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells (``signoff run --only size``)
     - All cells
     - Registers
   * - Sign-off 8 (``map -B 0.9``, RTL 662dbe9)
     - 132,141
     - 137,374
     - 20,703
   * - ``map -D 6000``, RTL 662dbe9
     - 116,203
     - 121,251
     - 20,703
   * - ``map -D 6000``, RTL 101bb20
     - 114,233
     - 119,295
     - 20,623

The count is 2,767 cells under the bar. Untouched modules moved by up to 300 cells between syntheses of
unchanged RTL, so the split between the two changes is known to about that. No other exact repeat large enough to
matter was found: the covariance and the solver store only the upper half of the Hermitian matrix, and the lanes,
the combiner and the correlator form no product twice. Smaller repeats (a few duplicate flops in the demapper and
the combiner, sign-extension copies) were left as they are.
