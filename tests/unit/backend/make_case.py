#!/usr/bin/env python3
"""Back end unit case generator"""

import argparse
import cmath
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import backend  # noqa: E402

FIRST_TIME = 65536 - 400
GAP_PAUSE = 400

# Each group: payload length, then per burst (modulation, UW start offset, frac), None for no burst
GROUPS = [
    (20, [(1, 40, 0), (2, 44, 3), (3, 37, -2), (1, 47, 4)]),
    (40, [(3, 40, -4), (3, 42, 1), None, (3, 38, 2)]),
    (6, [(2, 40, -1), (2, 41, 2), (2, 40, 0), (2, 43, -3)]),
    (100, [(1, 40, 1), (2, 45, -2), (3, 38, 3), (3, 40, 0)]),
    (12, [(3, 40, 2), (1, 40, 0), (2, 40, 1), None]),
    (30, [(2, 40, 0), (3, 43, -1), (1, 36, 2), (3, 41, -4)]),
    (10, [(1, 40, 0), (2, 41, 1), (3, 39, -1), (1, 42, 2)]),
]
DETECTED = {(2, 1): False}

# Groups whose weights take each burst's own beam alone, with a weight shift 3 smaller: the other bursts are not
# cancelled and the combined samples come out eight times too large, so that some UW symbols saturate and others
# do not. A UW symbol -1 - j that comes out at -2048 in both parts gives the derotator's largest UW product,
# 2048 + 2048.
SATURATED = {6}
DROPPED = {4}
GAP_GROUP = 3


def inverse(matrix):
    size = len(matrix)
    work = [row[:] + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [v / scale for v in work[column]]
        for row in range(size):
            if row != column:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def burst_signal(rng, k, mod, P, start, frac, freq):
    """Complex baseband of one burst by absolute time, with its bits"""
    bits = [[rng.randint(0, 1) for _ in range(backend.LLR_BITS[mod])] for _ in range(P)]
    symbols = [complex(-1 if c & 1 else 1, -1 if c & 2 else 1) for c in backend.UW_CODES[k]]
    symbols += [backend.symbols_of(mod, b) for b in bits]
    phase = rng.uniform(-math.pi, math.pi)
    signal = {}
    for t in range(start - 12, start + 2 * len(symbols) + 12):
        offset = (t - start - frac / 8.0) / 2.0
        value = sum(s * backend.pulse(offset - i) for i, s in enumerate(symbols))
        signal[t] = value * cmath.exp(1j * (phase + 2 * math.pi * freq * (t - start) / 2.0))
    return signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Place the groups one after the other
    slot_times = []
    time = FIRST_TIME + 20
    for P, _ in GROUPS:
        slot_times.append(time)
        time += 2 * (8 + P) + 80
    last_time = time + 40

    # Build the four beams
    total = {}
    groups = []
    for n, (P, bursts) in enumerate(GROUPS):
        channel = [[(1.0 if a == b else 0.3) * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for b in range(4)]
                   for a in range(4)]
        solution = inverse(channel)
        entries = []
        for k, burst in enumerate(bursts):
            if burst is None:
                entries.append(None)
                continue
            mod, offset, frac = burst
            start = slot_times[n] + offset
            signal = burst_signal(rng, k, mod, P, start, frac, rng.uniform(-0.003, 0.003))
            for t, value in signal.items():
                for b in range(4):
                    total.setdefault((b, t), 0j)
                    total[(b, t)] += channel[b][k] * value
            wshift = 11 + (n + k) % 3
            scale = 1 << (wshift + 1)
            weights = [(round(scale * solution[k][b].real), -round(scale * solution[k][b].imag)) for b in range(4)]
            if n in SATURATED:
                wshift -= 3
                own = channel[k][k]
                weights = [(round(scale * own.real), round(scale * own.imag)) if b == k else (0, 0) for b in range(4)]
            entries.append({"mod": mod, "start": start & 0xFFFF, "time": start, "frac": frac, "w": weights,
                            "wshift": wshift,
                            "detected": DETECTED.get((n, k), True), "tag": 4 * n + k})
        groups.append({"P": P, "bursts": entries})

    # Release each group's weights after its last UW sample, the dropped one far too late
    ready = []
    for n, group in enumerate(groups):
        latest = max(b["time"] for b in group["bursts"] if b is not None)
        release = latest + 16 - FIRST_TIME + 16
        if n in DROPPED:
            release += 560
        ready.append(release)

    last_time = max(last_time, FIRST_TIME + max(ready) + 40)

    # Quantize with noise at 28 dB
    sigma = math.sqrt(2.0 / 10 ** 2.8 / 2)
    x = [dict() for _ in range(4)]
    for t in range(FIRST_TIME, last_time):
        for b in range(4):
            v = (total.get((b, t), 0j) + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))) * 128
            x[b][t & 0xFFFF] = (backend.saturate(round(v.real), 10), backend.saturate(round(v.imag), 10))

    # Open a gap in the middle of the long group's payload
    gap_start = slot_times[GAP_GROUP] + 40 + 120
    gap_end = gap_start + 9
    erased = {t & 0xFFFF for t in range(gap_start, gap_end)}

    os.makedirs(args.folder, exist_ok=True)

    # Write the sample stream, one line per time with beams 3 down to 0
    with open(os.path.join(args.folder, "samples.hex"), "w") as handle:
        for t in range(FIRST_TIME, last_time):
            word = 0
            for b in range(4):
                i, q = x[b][t & 0xFFFF]
                word |= (((i & 0x3FF) << 10) | (q & 0x3FF)) << (20 * b)
            handle.write(f"{word:020x}\n")

    # Write each group as slot, release time, mask and four entries of eight words, solved in order of start time
    with open(os.path.join(args.folder, "groups.hex"), "w") as handle:
        for n, group in enumerate(groups):
            present = [(b["time"], k) for k, b in enumerate(group["bursts"]) if b is not None and b["detected"]]
            order = [k for _, k in sorted(present)]
            mask = sum(1 << k for k in order)
            handle.write(f"{n % 4:08x}\n{ready[n]:08x}\n{mask:08x}\n")
            handle.write("".join(f"{k:08x}\n" for k in order + [0] * (4 - len(order))))
            for k, burst in enumerate(group["bursts"]):
                image = [0] * 8
                if burst is not None:
                    for b, (wr, wi) in enumerate(burst["w"]):
                        image[b] = ((wr & 0xFFFF) << 16) | (wi & 0xFFFF)
                    image[4] = burst["wshift"]
                    image[5] = (1 << 31) | (burst["mod"] << 29) | ((burst["frac"] & 15) << 25) \
                        | (burst["tag"] << 17) | burst["start"]
                    image[6] = (group["P"] << 16) | 3
                handle.write("".join(f"{word:08x}\n" for word in image))

    with open(os.path.join(args.folder, "case.txt"), "w") as handle:
        handle.write(f"{FIRST_TIME} {last_time - FIRST_TIME} {len(groups)} {gap_start - FIRST_TIME} "
                     f"{gap_end - FIRST_TIME} {GAP_PAUSE}\n")

    # Keep the samples and bursts so that the checker can rerun the model with the erasures it sees
    record = {"first_time": FIRST_TIME, "gap": sorted(erased), "groups": groups, "dropped": sorted(DROPPED),
              "x": [[list(x[b][t & 0xFFFF]) for t in range(FIRST_TIME, last_time)] for b in range(4)]}
    with open(os.path.join(args.folder, "case.json"), "w") as handle:
        json.dump(record, handle)

    lost = sum(1 for n in DROPPED for burst in groups[n]["bursts"] if burst is not None and burst["detected"])
    print(f"case written to {args.folder}: {len(groups)} groups, {last_time - FIRST_TIME} sample times, "
          f"gap {len(erased)} samples, {lost} bursts to be dropped")


if __name__ == "__main__":
    main()
