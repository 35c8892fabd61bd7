#!/usr/bin/env python3
"""Weights of fixed records against the least-squares solution, by the fit over the unique word

For a record with covariance A (the D and R fields times 2^s, each diagonal field loaded as the solver loads it)
and channel vector h, the fit of weights w over the
eight unique-word symbols is J(w) = w^H A w - 2 Re(w^H h) + 16, where 16 is the sum of |U|^2 for symbols
+-1 +-1j. The least-squares solution w_opt = A^-1 h gives the smallest fit, and J(w) - J(w_opt) =
(w - w_opt)^H A (w - w_opt). A record passes when that excess is at least 30 dB below J(w_opt), the error budget
of the weight solver. --bad moves the first weight of each record by 1% of the largest weight; every record must
then fail.
"""

import argparse
import glob
import os
import sys

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, "..", "..", "..")
sys.path.insert(0, os.path.join(root, "model"))
import solver  # noqa: E402

LIMIT_DB = -30.0


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if len(words) != solver.RECORD_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {solver.RECORD_WORDS}")
    return words


def fit_excess(words, bad=False):
    _, diag, cross, channel, s = solver.record_fields(words)
    a = np.zeros((4, 4), complex)
    for b in range(4):
        a[b, b] = solver.loaded_diagonal(diag[b])
    for (i, k), (real, imag) in zip(solver.PAIRS, cross):
        a[i, k] = complex(real, imag)
        a[k, i] = complex(real, -imag)
    a *= 2.0 ** s
    smallest = np.linalg.eigvalsh(a)[0]
    if smallest <= 0:
        raise ValueError(f"the loaded covariance is not positive definite (smallest eigenvalue {smallest:.3g})")
    h = np.array([complex(*pair) for pair in channel])
    result = solver.solve_record(words)
    w = np.array(result["w"]) / (256 * 2.0 ** result["wshift"])
    if bad:
        w[0] += 0.01 * np.max(np.abs(w))
    optimum = np.linalg.solve(a, h)
    fit_optimum = (16 - np.vdot(h, optimum)).real
    difference = w - optimum
    excess = np.vdot(difference, a @ difference).real
    if fit_optimum <= 0:
        raise ValueError("the least-squares fit is not positive")
    return 10 * np.log10(max(excess, 1e-30) / fit_optimum), fit_optimum, fit_optimum + excess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    files = args.files or sorted(glob.glob(os.path.join(root, "tests", "fixtures", "solver", "*.hex")))
    if not files:
        print("FAIL: no record files")
        return 1
    failed = 0
    for path in files:
        try:
            excess_db, optimum, fit = fit_excess(read_words(path), args.bad)
        except (OSError, ValueError) as error:
            print(f"  {os.path.basename(path)}: cannot be judged: {error}")
            failed += 1
            continue
        verdict = "pass" if excess_db < LIMIT_DB else "FAIL"
        failed += verdict != "pass"
        print(f"  {os.path.basename(path)}: fit {fit:.5f} against {optimum:.5f} at the solution, excess "
              f"{excess_db:.1f} dB of the least-squares fit (limit {LIMIT_DB:.0f} dB): {verdict}")
    print(f"{'PASS' if failed == 0 else 'FAIL'}: {len(files) - failed} of {len(files)} records within the budget")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
