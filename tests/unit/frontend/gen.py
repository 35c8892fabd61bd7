# Front end unit stimulus

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import frontend  # noqa: E402

# Script opcodes, one 128-bit word per entry
OP_SAMPLE = 0
OP_IDLE = 1
OP_FREE = 2
OP_VALID_SINCE = 3
OP_SLOT_LOAD = 4
OP_RUN = 5
OP_PLAN = 6
OP_READY = 7
OP_READ = 8
OP_THRESHOLD = 9
OP_NOISE = 10
OP_PACE = 11
OP_END = 15

THRESHOLD = 600
NOISE = 3000
SLOT_SPACING = 150
FIRST_SLOT = 10
FIRST_NUMBER = 5
COUNT_START = 0x3C
AMPLITUDE = 160
WEAK = 6

# Each slot: offset O, payload P, per-beam (modulation, lag, amplitude), expected outcome and group
SLOTS = [
    dict(number=None, O=30, P=20, beams=[(1, 0, AMPLITUDE)] * 4, fate="skipped"),
    dict(number=5, O=40, P=24, beams=[(1, -8, AMPLITUDE), (2, 7, AMPLITUDE), (3, 0, AMPLITUDE), (1, 3, AMPLITUDE)],
         fate="written", group=0),
    dict(number=6, O=60, P=30, beams=[(3, 2, AMPLITUDE), (1, -3, WEAK), (2, -5, AMPLITUDE), (0, 0, 0)],
         fate="written", group=1),
    dict(number=7, O=145, P=10, beams=[(1, 5, AMPLITUDE), (0, 0, 0), (0, 0, 0), (2, -6, AMPLITUDE)],
         fate="written", group=2),
    dict(number=8, O=8, P=6, beams=[(0, 0, 0), (1, 0, AMPLITUDE), (1, 1, AMPLITUDE), (0, 0, 0)],
         fate="overlap"),
    dict(number=9, O=30, P=6, beams=[(0, 0, 0)] * 4, fate="empty"),
    dict(number=10, O=20, P=40, beams=[(2, 1, AMPLITUDE), (3, -2, AMPLITUDE), (1, 6, AMPLITUDE), (2, -2, AMPLITUDE)],
         fate="written", group=3),
    dict(number=11, O=50, P=12, beams=[(1, 0, AMPLITUDE), (0, 0, 0), (3, 2, AMPLITUDE), (0, 0, 0)],
         fate="no_group"),
    dict(number=12, O=30, P=8, beams=[(0, 0, 0), (0, 0, 0), (1, 4, WEAK), (0, 0, 0)],
         fate="undetected", group=0),
    dict(number=13, O=35, P=16, beams=[(1, 0, AMPLITUDE), (1, 1, AMPLITUDE), (1, 2, AMPLITUDE), (1, 3, AMPLITUDE)],
         fate="stale", group=0),
    dict(number=14, O=24, P=18, beams=[(0, 0, 0), (2, 7, AMPLITUDE), (0, 0, 0), (3, -8, AMPLITUDE)],
         fate="written", group=0),
    dict(number=15, O=30, P=12, beams=[(1, -4, AMPLITUDE), (1, 2, AMPLITUDE), (0, 0, 0), (0, 0, 0)],
         fate="written", group=1),
    dict(number=16, O=30, P=12, beams=[(0, 0, 0), (0, 0, 0), (2, 0, AMPLITUDE), (2, 5, AMPLITUDE)],
         fate="written", group=2),
    dict(number=17, O=30, P=20, beams=[(1, 0, AMPLITUDE)] * 4, fate="skipped"),
]


def descriptor(slot):
    mods = 0
    for b, (mod, _, _) in enumerate(slot["beams"]):
        mods |= mod << (2 * b)
    word0 = (slot["P"] & 0xFF) | ((slot["O"] & 0xFF) << 8) | (mods << 16)
    word1 = 0
    for b in range(4):
        word1 |= ((slot["number"] * 16 + b * 3 + 1) & 0xFF) << (8 * b)
    return word0, word1


# Slots after the main stream, placed at sample time "at" from the start of the tail
# The stream jumps over the whole window of slot 18, and slot 19 is normal. Slot 21 opens while slot 20 is open,
# and the stream then jumps from just after slot 20's close past slot 21's, so slot 21 closes while the records of
# slot 20 are still read from the result bank.
TAIL_SLOTS = [
    dict(number=18, at=0, O=30, P=10, beams=[(0, 0, 0), (0, 0, 0), (1, 2, AMPLITUDE), (2, -3, AMPLITUDE)],
         fate="jumped", group=0, jump=(2, 40)),
    dict(number=19, at=150, O=30, P=14, beams=[(1, 1, AMPLITUDE), (0, 0, 0), (0, 0, 0), (3, -2, AMPLITUDE)],
         fate="written", group=0),
    dict(number=20, at=300, O=30, P=8, beams=[(1, 7, AMPLITUDE), (2, -8, AMPLITUDE), (3, 0, AMPLITUDE),
                                              (1, 7, AMPLITUDE)],
         fate="written", group=1),
    dict(number=21, at=340, O=20, P=8, beams=[(1, 0, AMPLITUDE), (0, 0, 0), (0, 0, 0), (2, 1, AMPLITUDE)],
         fate="blocked", group=2, jump=(-5, 30)),
    dict(number=22, at=500, O=30, P=12, beams=[(2, -1, AMPLITUDE), (1, 4, AMPLITUDE), (0, 0, 0), (0, 0, 0)],
         fate="written", group=2),
]


def pulse(t):
    # Triangle pulse at two samples per symbol
    return max(0.0, 1.0 - abs(t) / 2.0)


def build_samples(length, rng, slots=SLOTS, first=FIRST_SLOT, begin=0):
    signal = [[0j] * length for _ in range(4)]
    for j, slot in enumerate(slots):
        start = first + slot.get("at", SLOT_SPACING * j)
        nominal = start + slot["O"]
        for k, (mod, lag, amplitude) in enumerate(slot["beams"]):
            if mod == 0 or amplitude == 0:
                continue

            # Transmit the unique word and a QPSK payload
            symbols = []
            for i in range(8):
                ui, uq = frontend.uw_symbol(k, i)
                symbols.append(complex(ui, uq))
            for _ in range(slot["P"]):
                symbols.append(complex(rng.choice((-1, 1)), rng.choice((-1, 1))))
            burst_first = nominal + lag
            gains = [rng.uniform(0.6, 1.0) if b == k else rng.uniform(0.2, 0.4) for b in range(4)]
            gains = [gain * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for gain in gains]
            for i, symbol in enumerate(symbols):
                for offset in (-1, 0, 1):
                    t = burst_first + 2 * i + offset
                    if begin <= t < length:
                        for b in range(4):
                            signal[b][t] += amplitude * gains[b] * symbol * pulse(offset)

    # Add noise and quantize to 10 bits
    samples = [[None] * length for _ in range(4)]
    for b in range(4):
        for t in range(begin, length):
            value = signal[b][t] + complex(rng.gauss(0, 6), rng.gauss(0, 6))
            samples[b][t] = (max(-512, min(511, int(round(value.real)))),
                             max(-512, min(511, int(round(value.imag)))))
    return samples


def entry(op, payload):
    return (op << 120) | payload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--dense", action="store_true")
    parser.add_argument("--period", type=int, default=28)
    args = parser.parse_args()
    if args.dense:
        return dense(args)
    rng = random.Random(args.seed)

    length = FIRST_SLOT + SLOT_SPACING * len(SLOTS) + 40
    x = build_samples(length, rng)
    starts = [FIRST_SLOT + SLOT_SPACING * j for j in range(len(SLOTS))]

    # Place commands before the beam 0 word of a sample time
    commands = {}

    def command(t, word):
        commands.setdefault(t, []).append(word)

    command(0, entry(OP_VALID_SINCE, 0))
    command(0, entry(OP_THRESHOLD, THRESHOLD))
    command(0, entry(OP_NOISE, NOISE))
    for slot in SLOTS:
        if slot["number"] is not None:
            word0, word1 = descriptor(slot)
            command(2, entry(OP_PLAN, (slot["number"] << 64) | (word1 << 32) | word0))
    command(starts[0] + 20, entry(OP_SLOT_LOAD, FIRST_NUMBER))
    command(starts[0] + 20, entry(OP_RUN, 1))

    # Write a far descriptor on the cycle of a slot word
    command(starts[3], entry(OP_PLAN, (120 << 64) | (0x5A5A5A5A << 32) | 0x00A5A5A5))

    # Free groups 0 and 1 after slot 11 has been refused
    command(starts[7] + 120, entry(OP_FREE, 0))
    command(starts[7] + 125, entry(OP_FREE, 1))

    # Move valid_since into the window of slot 13
    nominal13 = starts[9] + SLOTS[9]["O"]
    command(nominal13 + 10, entry(OP_VALID_SINCE, nominal13 + 10))

    # Hold the solver off for the record of slot 10
    nominal10 = starts[6] + SLOTS[6]["O"]
    command(nominal10 + 20, entry(OP_READY, 0))
    command(nominal10 + 40, entry(OP_READY, 1))

    # Free groups 2 and 3, then hold the solver off across two closes so that the starts of slots 15 and 16 queue
    command(starts[10] + 100, entry(OP_FREE, 2))
    command(starts[10] + 105, entry(OP_FREE, 3))
    nominal15 = starts[11] + SLOTS[11]["O"]
    nominal16 = starts[12] + SLOTS[12]["O"]
    command(nominal15 + 15, entry(OP_READY, 0))
    command(nominal16 + 40, entry(OP_READY, 1))

    # Read the estimate RAM while records are written
    for j, slot in enumerate(SLOTS):
        if slot["fate"] == "written":
            nominal = starts[j] + slot["O"]
            for delta in (22, 23, 24, 27, 30):
                command(nominal + delta, entry(OP_READ, (64 * slot["group"] + delta) & 0xFF))

    # Stop the run before the last slot
    command(starts[-1] - 5, entry(OP_RUN, 0))

    # Emit the stream
    script = []
    slot_count = COUNT_START
    for t in range(length):
        for word in commands.get(t, []):
            script.append(word)
        is_slot = t in starts
        if is_slot:
            slot_count = (slot_count + 1) & 0xFF
        for b in range(4):
            xi, xq = x[b][t]
            payload = ((b & 3) << 60) | ((xi & 0x3FF) << 50) | ((xq & 0x3FF) << 40) \
                | (int(is_slot and b == 0) << 39) | (int(t == 0 and b == 0) << 38) | (0 << 37) \
                | ((t & 0xFFFF) << 16) | (slot_count << 8)
            script.append(entry(OP_SAMPLE, payload))
            if rng.random() < 0.09:
                script.append(entry(OP_IDLE, 1))

    # Append the tail with its own generator, so that the main stream stays as it was
    tail_rng = random.Random(args.seed * 7919 + 1)
    tail_first = length + 20
    tail_length = tail_first + TAIL_SLOTS[-1]["at"] + SLOT_SPACING + 40
    tail_x = build_samples(tail_length, tail_rng, TAIL_SLOTS, tail_first, length)
    for b in range(4):
        x[b] += tail_x[b][length:]
    tail_starts = [tail_first + slot["at"] for slot in TAIL_SLOTS]
    jumped = set()
    tail_commands = {length: [entry(OP_RUN, 1)] + [entry(OP_FREE, g) for g in range(4)]}
    for j, slot in enumerate(TAIL_SLOTS):
        word0, word1 = descriptor(slot)
        tail_commands.setdefault(length, []).append(entry(OP_PLAN, (slot["number"] << 64) | (word1 << 32) | word0))
        if "jump" in slot:
            nominal = tail_starts[j] + slot["O"]
            jumped.update(range(nominal + slot["jump"][0] + 1, nominal + slot["jump"][1]))
            tail_commands.setdefault(nominal + slot["jump"][1], []).append(
                entry(OP_VALID_SINCE, nominal + slot["jump"][1]))
    for t in range(length, tail_length):
        if t in jumped:
            continue
        for word in tail_commands.get(t, []):
            script.append(word)
        is_slot = t in tail_starts
        if is_slot:
            slot_count = (slot_count + 1) & 0xFF
        gap = t - 1 in jumped
        for b in range(4):
            xi, xq = x[b][t]
            payload = ((b & 3) << 60) | ((xi & 0x3FF) << 50) | ((xq & 0x3FF) << 40) \
                | (int(is_slot and b == 0) << 39) | (int(gap and b == 0) << 37) \
                | ((t & 0xFFFF) << 16) | (slot_count << 8)
            script.append(entry(OP_SAMPLE, payload))
            if tail_rng.random() < 0.09:
                script.append(entry(OP_IDLE, 1))
    script.append(entry(OP_IDLE, 200))
    script.append(entry(OP_END, 0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "script.hex"), "w") as handle:
        for word in script:
            handle.write("%032x\n" % word)

    # Work out the expected records and counts
    lost = 0
    missed = 0
    skipped = 0
    records = []
    for j, slot in enumerate(SLOTS):
        planned = sum(1 for mod, _, _ in slot["beams"] if mod)
        if slot["fate"] == "skipped":
            skipped += 1
            continue
        if slot["fate"] in ("overlap", "no_group", "stale"):
            lost += planned
            continue
        if slot["fate"] == "empty":
            continue
        record = frontend.detect_group(x, starts[j], descriptor(slot), THRESHOLD, NOISE)
        for k, (mod, _, amplitude) in enumerate(slot["beams"]):
            expected = int(mod != 0 and amplitude != WEAK)
            if record["bursts"][k]["detected"] != expected:
                sys.exit("stimulus error: slot %d burst %d detection %d, peak %d" %
                         (slot["number"], k, record["bursts"][k]["detected"], record["bursts"][k]["peak"]))
            if mod and not expected:
                missed += 1
        if slot["fate"] == "undetected":
            continue
        records.append((slot, record))

    # A window that the stream jumped over detects nothing and counts its bursts as missed
    for j, slot in enumerate(TAIL_SLOTS):
        planned = sum(1 for mod, _, _ in slot["beams"] if mod)
        if slot["fate"] == "jumped":
            missed += planned
            continue
        if slot["fate"] == "blocked":
            lost += planned
            continue
        record = frontend.detect_group(x, tail_starts[j], descriptor(slot), THRESHOLD, NOISE)
        if [burst["detected"] for burst in record["bursts"]] != [int(mod != 0) for mod, _, _ in slot["beams"]]:
            sys.exit("stimulus error: tail slot %d detection" % slot["number"])
        records.append((slot, record))

    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("counts %d %d %d\n" % (lost, missed, skipped))
        for slot, record in records:
            nominal = record["nominal"]
            mask = sum(burst["detected"] << k for k, burst in enumerate(record["bursts"]))
            handle.write("group %d %d %d %d\n" % (slot["number"], slot["group"], (nominal + 22) & 0xFFFF, mask))
            for k, number, words in frontend.record_words(record, slot["group"]):
                handle.write("record %d %d\n" % (k, number))
                for address, word in words:
                    handle.write("word %02x %08x\n" % (address, word))
            for k, burst in enumerate(record["bursts"]):
                handle.write("# burst %d detected %d peak %d metrics %s frac %d lag %d start %d s %d\n" %
                             (k, burst["detected"], burst["peak"], burst["metrics"], burst["frac"], burst["lag"],
                              burst["start"], burst["s"]))

    print("gen: %d script entries, %d records, lost %d, missed %d, skipped %d" %
          (len(script), len(records), lost, missed, skipped))


# Dense phase: shortest slots back to back, four bursts each, and a solver that takes a record per period
DENSE_SLOTS = 40
DENSE_LENGTH = 28
DENSE_FIRST = 80
DENSE_OFFSET = 10
DENSE_PAYLOAD = 6
DENSE_FREE = 180


def dense(args):
    rng = random.Random(args.seed)
    slots = []
    for j in range(DENSE_SLOTS):
        lags = [rng.randrange(-8, 8) for _ in range(4)]
        lags[j % 4] = -8 if j % 2 else 7
        beams = [(rng.randrange(1, 4), lags[k], AMPLITUDE) for k in range(4)]
        # A group takes the lowest free group slot at its close, about 123 cycles after the previous close, and the
        # stand-in frees it about 280 cycles after its close, so three group slots take turns.
        slots.append(dict(number=j + 1, at=DENSE_LENGTH * j, O=DENSE_OFFSET, P=DENSE_PAYLOAD, beams=beams,
                          fate="written", group=j % 3))
    length = DENSE_FIRST + DENSE_LENGTH * DENSE_SLOTS + 60
    x = build_samples(length, rng, slots, DENSE_FIRST)
    starts = [DENSE_FIRST + slot["at"] for slot in slots]

    # Load the plan, align on the first slot and pace the solver
    commands = {}
    commands[0] = [entry(OP_VALID_SINCE, 0), entry(OP_THRESHOLD, THRESHOLD), entry(OP_NOISE, NOISE),
                   entry(OP_PACE, (DENSE_FREE << 32) | args.period)]
    for slot in slots:
        word0, word1 = descriptor(slot)
        commands[0].append(entry(OP_PLAN, (slot["number"] << 64) | (word1 << 32) | word0))
    commands[starts[0] - 10] = [entry(OP_SLOT_LOAD, 1), entry(OP_RUN, 1)]

    # Read the estimate RAM now and then, so that reads are shown to pass between the records
    for j in range(0, DENSE_SLOTS, 5):
        commands.setdefault(starts[j] + DENSE_OFFSET + 24, []).append(entry(OP_READ, (64 * (j % 4) + 3) & 0xFF))

    # Send ten words in eleven cycles, the sample rate of 80 MHz against the core's 88 MHz
    script = []
    slot_count = COUNT_START
    words = 0
    for t in range(length):
        script.extend(commands.get(t, []))
        is_slot = t in starts
        if is_slot:
            slot_count = (slot_count + 1) & 0xFF
        for b in range(4):
            xi, xq = x[b][t]
            payload = ((b & 3) << 60) | ((xi & 0x3FF) << 50) | ((xq & 0x3FF) << 40) \
                | (int(is_slot and b == 0) << 39) | (int(t == 0 and b == 0) << 38) \
                | ((t & 0xFFFF) << 16) | (slot_count << 8)
            script.append(entry(OP_SAMPLE, payload))
            words += 1
            if words % 10 == 0:
                script.append(entry(OP_IDLE, 1))
    script.append(entry(OP_IDLE, 400))
    script.append(entry(OP_END, 0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "script.hex"), "w") as handle:
        for word in script:
            handle.write("%032x\n" % word)

    # Expect every burst detected and every group written
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("counts 0 0 0\n")
        for j, slot in enumerate(slots):
            record = frontend.detect_group(x, starts[j], descriptor(slot), THRESHOLD, NOISE)
            if not all(burst["detected"] for burst in record["bursts"]):
                sys.exit("stimulus error: dense slot %d has an undetected burst" % slot["number"])
            handle.write("group %d %d %d %d\n" % (slot["number"], slot["group"], (record["nominal"] + 22) & 0xFFFF,
                                                   15))
            for k, number, burst_words in frontend.record_words(record, slot["group"]):
                handle.write("record %d %d\n" % (k, number))
                for address, word in burst_words:
                    handle.write("word %02x %08x\n" % (address, word))
    print("gen: dense, %d slots of %d samples, %d script entries, solver period %d" %
          (DENSE_SLOTS, DENSE_LENGTH, len(script), args.period))


if __name__ == "__main__":
    main()
