Run solver-width: formats of the weight solver for coupled beams
=================================================================

The solver of commit 8f4154a worked in 14-bit complex integers: the loaded diagonal in [2^11, 2^13), an 11-bit
fraction after normalization (magnitudes below 4) and a 13-bit reciprocal from a 128-entry table. Its weights were
far from the least-squares solution for full-rank records of strongly coupled beams. This run chose the formats
that replace it, with a copy of ``solve_record`` whose width ``W``, diagonal top bit ``DT`` (the diagonal loaded
in [2^(DT-2), 2^DT)), fraction ``F``, reciprocal bits ``RB`` and table index bits ``TB`` were parameters. At
``W = 14, DT = 13, F = 11, RB = 13, TB = 7`` the copy gave the same words as ``solve_record`` on 300 records.

The record of ``tests/fixtures/solver/coupled_16qam.hex`` (D' = 2121, 16839, 2117, 19948, s = 2, condition number
about 910): the normalized M23 (8,488) and X0 (8,958) saturated at 8,191, and the third pivot was 38 of a diagonal
of 2,117. The fit over the unique word (``tests/unit/solver/budget.py``) was 0.2196 against 0.0642 at the
least-squares solution, an excess of +3.8 dB of the least-squares fit.

Cases: ``make_record`` with four bursts, NOISE at eight noise powers per sample, neighbour-beam gains up to 0.5,
0.8 and 1.0 of the wanted beam's, SNR 15, 20, 25, 30, 35 and 40 dB with amplitudes 60, 100, 150, 200, 250 and
300, a seed per case. The figure is the worst record's error of ``y`` against the floating-point solve, in dB of
the symbol power, over all 18 cases (the self-test's bar is -30 dB for every record).

.. list-table::
   :header-rows: 1

   * - W, DT, F, RB, TB
     - Records a case
     - Worst record (dB)
     - Records above -30 dB
     - Fixture excess (dB)
   * - 14, 13, 11, 13, 7 (commit 8f4154a)
     - 100
     - -21.8
     - 5
     - +3.8
   * - 14, 13, 11, 13, exact reciprocal
     - 100
     - -21.2
     - 4
     - not run
   * - 17, 13, 14, 13, 7 (fraction only)
     - 100
     - -21.8
     - 5
     - not run
   * - 17, 16, 11, 13, 7
     - 100
     - -37.4
     - 0
     - not run
   * - 16, 15, 11, 15, 9
     - 400
     - -27.8
     - 1
     - not run
   * - 17, 16, 12, 16, 8
     - 400
     - -37.8
     - 0
     - -33.6
   * - 17, 16, 12, 16, 9
     - 400
     - -37.5
     - 0
     - -34.7
   * - 18, 17, 13, 17, 8
     - 400
     - -40.0
     - 0
     - -37.7
   * - 18, 17, 13, 17, 9
     - 400
     - -40.1
     - 0
     - -41.4
   * - 18, 17, 13, 17, exact reciprocal
     - 100
     - -44.0
     - 0
     - -48.2

More fraction bits without more diagonal bits changed nothing; the diagonal's bits (the reduced matrix's
precision) and the range above 4 did. With more diagonal bits the reciprocal's table became the next limit on the
fixture record. In the runs of 400 records a case, which counted saturations, no value saturated at W = 17 or 18.

Decision: W = 18, DT = 17, F = 13 (magnitudes below 16), RB = 17, TB = 9, in the model and the RTL (commit
80996a5). The schedule does not depend on the formats, so the period and latency stay. The model's self-test with
eight coupled cases of 400 records passes at -56.1 dB over a case and -40.3 dB in one record, where the formats of
commit 8f4154a fail at -33.1 and -8.7 dB; the fixture record's excess is -41.4 dB against +3.8 dB.

Cost: a unit synthesis of ``bd_solver`` at ``N = 2`` (the script of doc/units/solver.rst, Area) gives 34,817 cells
at commit 80996a5 against 27,236. The flow's synthesis of the whole block (run signoff-13) gives 135,013 cells in all, 15,688 more than
signoff-12's 119,325: the two lanes 13,996 cells each against 8,775, the reciprocal table 1,039 against 275, and
the rest of the solver 4,533 more. The sign-off size check counts 129,060 logic cells against its bar of 117,000.
