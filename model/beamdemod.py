# BeamDemod chain model

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import backend
import frontend
import solver

from channel import BITS_PER_SYMBOL, MOD_NAMES, UW_SYMBOLS

# Register addresses
ADDRESS_CORE_CONTROL = 0x0100
ADDRESS_THRESHOLD = 0x0101
ADDRESS_NOISE = 0x0102
ADDRESS_SLOT_LOAD = 0x0103
ADDRESS_PLAN = 0x0200

GROUP_SLOTS = 4
WINDOW_QUEUE = 4
SOLVER_MACS = 2

# Window geometry relative to the nominal UW start N
WINDOW_OPEN = 5
WINDOW_CLOSE = 22
FIRST_SAMPLE = -9

# Core timing used only for group slot occupancy, in core cycles. T is the cycle in which the
# front end sees the beam 3 word of the window's last sample time.
CYCLES_PER_SAMPLE = 4.4
CAPTURE_CYCLES = 6
POST_CYCLES = 10
RECORD_CYCLES = 14
HOLD_CYCLES = 8
BANK_TEST_CYCLES = 4
LOAD_CYCLES = 11
SLOT_WAIT_CYCLES = 3
TDM_CYCLES = 4
COMBINER_PIPELINE_CYCLES = 7
LATENCY_LIMIT = 200

# The window queue at the fetch, the group slot taken at the close and the drop of a group that closes while the
# result bank still holds the previous group need core times that the model only estimates from the figures above.
# A fetch or close that falls within OCCUPANCY_MARGIN sample times of the event it depends on is reported as
# marginal, and the vector generator refuses to write such a case.
OCCUPANCY_MARGIN = 8.0


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def parse_writes(values):
    return [((value >> 32) & 0xFFFF, value & 0xFFFFFFFF) for value in values]


def parse_words(words):
    samples = [[], [], [], []]
    slot_times = []
    expected_beam = 0

    for position, word in enumerate(words):
        beam = (word >> 20) & 3
        if beam != expected_beam:
            raise ValueError(f"word {position}: beam {beam} out of order, expected {expected_beam}")

        # sign-extend both 10-bit fields
        real = (word >> 10) & 0x3FF
        imag = word & 0x3FF
        real -= 0x400 if real & 0x200 else 0
        imag -= 0x400 if imag & 0x200 else 0

        # take the slot strobe from beam-0 words only
        if beam == 0 and (word >> 22) & 1:
            slot_times.append(len(samples[0]))

        samples[beam].append((real, imag))
        expected_beam = (beam + 1) & 3

    if expected_beam != 0:
        raise ValueError("word sequence ends inside a sample time")
    return samples, slot_times


def as_pair(value):
    if isinstance(value, complex):
        return int(value.real), int(value.imag)
    return int(value[0]), int(value[1])


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def ready_cycle(time):
    return (time + 1) * CYCLES_PER_SAMPLE + CAPTURE_CYCLES


# The chain covers an uninterrupted run with llr_ready held high. It does not model llr_ready
# stalls and the llr_free credit, lapping of the snapshots, gap and restart words, clock stops,
# resets or firmware reads, so a testbench judges bursts that meet those events on its own.
class Chain:
    def __init__(self, writes, rewrites=None, solver_macs=SOLVER_MACS):
        self.plan = {}
        self.threshold = 0
        self.noise = 0
        self.run_enabled = False
        self.load_value = None
        self.solver_macs = solver_macs
        self.rewrites = rewrites or {}
        self.apply_writes(writes)

        self.slot_count = 0
        self.slot_offset = 0
        self.aligned = False
        self.last_close = None
        self.free_cycles = []
        self.close_cycles = []
        self.solver_plan = solver.schedule(solver_macs)
        self.solver_last = None
        self.solver_origin = None
        self.hold_release = None
        self.combiner_free = 0
        self.slack = None
        self.hold_slack = None
        self.latencies = []
        self.counters = {"done": 0, "lost": 0, "missed": 0, "skipped": 0}
        self.marginal = []

    def apply_writes(self, writes):
        for address, data in writes:
            if ADDRESS_PLAN <= address < ADDRESS_PLAN + 0x100:
                self.plan[address - ADDRESS_PLAN] = data
            elif address == ADDRESS_THRESHOLD:
                self.threshold = data & 0xFFFF
            elif address == ADDRESS_NOISE:
                self.noise = data & 0xFFFFFF
            elif address == ADDRESS_SLOT_LOAD:
                self.load_value = data & 0xFF
            elif address == ADDRESS_CORE_CONTROL:
                self.run_enabled = bool(data & 1)

    def note_slack(self, name, slack, time):
        # keep the closest approach and flag the marginal ones
        slack = abs(slack) / CYCLES_PER_SAMPLE
        current = getattr(self, name)
        setattr(self, name, slack if current is None else min(current, slack))
        if slack < OCCUPANCY_MARGIN:
            self.marginal.append((name, time, round(slack, 1)))

    def queue_room(self, slot_time):
        fetch = ready_cycle(slot_time)
        waiting = [cycle for cycle in self.close_cycles if cycle > fetch]

        # flag a fetch that comes close to the close it depends on
        recent = sorted(self.close_cycles)[-WINDOW_QUEUE:]
        if len(recent) == WINDOW_QUEUE:
            slack = abs(fetch - min(recent)) / CYCLES_PER_SAMPLE
            if slack < OCCUPANCY_MARGIN:
                self.marginal.append(("queue_slack", slot_time, round(slack, 1)))
        return len(waiting) < WINDOW_QUEUE

    def take_group_slot(self, nominal):
        test = ready_cycle(nominal + WINDOW_CLOSE) + BANK_TEST_CYCLES
        busy = [cycle for cycle in self.free_cycles if cycle > test]

        # note how close the close comes to the freeing it depends on
        recent = sorted(self.free_cycles)[-GROUP_SLOTS:]
        if len(recent) == GROUP_SLOTS:
            self.note_slack("slack", test - min(recent), nominal)
        return len(busy) < GROUP_SLOTS

    def close_group(self, nominal):
        # drop the group when the result bank still holds the previous group
        test = ready_cycle(nominal + WINDOW_CLOSE) + BANK_TEST_CYCLES
        if self.hold_release is None:
            return True
        self.note_slack("hold_slack", test - self.hold_release, nominal)
        return test >= self.hold_release

    def solver_start(self, offered):
        # start at once when idle, else at the next period boundary after the last start
        period = self.solver_plan["period"]
        if self.solver_last is None or offered >= self.solver_last + self.solver_plan["done"]:
            self.solver_origin = offered
            start = offered
        else:
            periods = max(0, -(-(offered - self.solver_origin) // period))
            start = max(self.solver_origin + periods * period, self.solver_last + period)
        self.solver_last = start
        return start

    def schedule(self, nominal, records, payload):
        close = ready_cycle(nominal + WINDOW_CLOSE)
        if not records:
            self.free_cycles.append(close)
            return

        # write the records back to back and start each one when the solver takes it
        self.hold_release = close + HOLD_CYCLES + RECORD_CYCLES * len(records)
        loaded = []
        for index in range(len(records)):
            start = self.solver_start(close + POST_CYCLES + RECORD_CYCLES * index)
            loaded.append(start + self.solver_plan["done"] + LOAD_CYCLES + SLOT_WAIT_CYCLES)

        # run each burst from its load once the previous group has issued its last sample
        reads = 2 * (UW_SYMBOLS + payload) + 1
        group_start = self.combiner_free
        finish = group_start
        for record, load in zip(records, loaded):
            begin = max(load, group_start)
            cycle = begin
            for time in range(record["start"] - 1, record["start"] - 1 + reads):
                cycle = max(cycle, ready_cycle(time)) + TDM_CYCLES
            finish = max(finish, cycle)

            # measure from the pin time of the last UW sample, with and without the wait for the combiner
            last_uw = (record["start"] + 2 * UW_SYMBOLS) * CYCLES_PER_SAMPLE
            first_sample = [load + COMBINER_PIPELINE_CYCLES, begin + COMBINER_PIPELINE_CYCLES]
            self.latencies.append(tuple(cycle - last_uw for cycle in first_sample))
        self.combiner_free = finish
        self.free_cycles.append(finish)

    def run(self, samples, slot_times):
        length = len(samples[0])
        results = []

        for slot_index, start in enumerate(slot_times):
            if slot_index in self.rewrites:
                self.apply_writes(self.rewrites[slot_index])

            # count the slot on the sample side and align on an armed load
            self.slot_count = (self.slot_count + 1) & 0xFF
            if self.load_value is not None:
                self.slot_offset = (self.load_value - self.slot_count) & 0xFF
                self.aligned = True
                self.load_value = None
            number = (self.slot_count + self.slot_offset) & 0xFF

            if not self.aligned or not self.run_enabled:
                self.counters["skipped"] += 1
                continue

            # fetch the descriptor
            index = number & 0x7F
            word0 = self.plan.get(2 * index, 0)
            word1 = self.plan.get(2 * index + 1, 0)
            payload = word0 & 0xFF
            offset = (word0 >> 8) & 0xFF
            modulations = [(word0 >> (16 + 2 * beam)) & 3 for beam in range(4)]
            tags = [(word1 >> (8 * beam)) & 0xFF for beam in range(4)]
            planned = [beam for beam in range(4) if modulations[beam]]
            if not planned:
                continue

            nominal = start + offset
            entries = []
            for beam in planned:
                entries.append({"slot": slot_index, "number": number, "beam": beam, "tag": tags[beam],
                                "mod": modulations[beam], "payload": payload, "nominal": nominal,
                                "first_time": nominal + FIRST_SAMPLE,
                                "last_time": nominal + WINDOW_CLOSE, "beats": [], "status": ""})
            results += entries

            # refuse a window that opens at or before the previous close
            if self.last_close is not None and nominal + WINDOW_OPEN <= self.last_close:
                self.mark(entries, "lost_window")
                continue

            # refuse the group when the window queue is full
            if not self.queue_room(start):
                self.mark(entries, "lost_queue")
                continue

            if nominal + WINDOW_CLOSE + 1 >= length:
                raise ValueError(f"slot {slot_index}: window runs past the end of the samples")

            # detect every burst, then drop the group at the close if the results are still held or no group
            # slot is free
            self.last_close = nominal + WINDOW_CLOSE
            self.close_cycles.append(ready_cycle(nominal + WINDOW_CLOSE) + BANK_TEST_CYCLES)
            result = frontend.detect_group(samples, start, (word0, word1), self.threshold, self.noise)
            bursts = {burst["k"]: burst for burst in result["bursts"]}
            if not self.close_group(nominal):
                self.mark(entries, "lost_hold")
                continue
            if not self.take_group_slot(nominal):
                self.mark(entries, "lost_slots")
                continue

            records = [bursts[beam] for beam in frontend.record_order(result)]
            self.schedule(nominal, records, payload)

            # drop a group that needs samples from before the first one
            if any(record["start"] - 1 < 0 for record in records):
                self.mark(entries, "lost_old")
                continue

            for entry in entries:
                burst = bursts[entry["beam"]]
                entry["start"] = burst["start"]
                entry["frac"] = burst["frac"]
                entry["peak"] = burst["peak"]
                if not burst["detected"]:
                    entry["status"] = "missed"
                    self.counters["missed"] += 1
                    continue

                last_sample = burst["start"] + 2 * (UW_SYMBOLS + payload) - 1
                if last_sample >= length:
                    raise ValueError(f"slot {slot_index} beam {entry['beam']}: burst runs past the end")

                # solve, combine, interpolate, derotate and demap
                weight = solver.solve_record(burst, self.solver_macs)
                entry["w"] = [as_pair(value) for value in weight["w"]]
                entry["wshift"] = weight["wshift"]
                entry["beats"] = backend.demod_burst(samples, entry["beam"], burst, entry["w"], entry["wshift"],
                                                     payload, entry["mod"], entry["tag"])
                entry["status"] = "delivered"
                entry["last_time"] = max(entry["last_time"], last_sample)
                self.counters["done"] += 1

        return results

    def mark(self, entries, status):
        for entry in entries:
            entry["status"] = status
        self.counters["lost"] += len(entries)


def run_chain(writes, words, rewrites=None):
    samples, slot_times = parse_words(words)
    chain = Chain(writes, rewrites)
    results = chain.run(samples, slot_times)
    return chain, results


def check_bits(results, transmitted):
    totals = {}

    for entry in results:
        if entry["status"] != "delivered":
            continue
        bits = transmitted.get((entry["slot"], entry["beam"]))
        if bits is None:
            continue
        width = BITS_PER_SYMBOL[entry["mod"]]
        name = MOD_NAMES[entry["mod"]]
        count = totals.setdefault(name, {"bits": 0, "errors": 0, "erasures": 0, "bursts": 0, "bad_bursts": 0})
        errors = 0

        # compare each lane's sign with the sent bit
        for symbol, (data, _) in enumerate(entry["beats"]):
            for lane in range(width):
                value = signed6(data >> (6 * lane))
                sent = int(bits[symbol * width + lane])
                if value == 0:
                    count["erasures"] += 1
                    errors += 1
                elif (value < 0) != bool(sent):
                    errors += 1

        count["bits"] += width * entry["payload"]
        count["errors"] += errors
        count["bursts"] += 1
        count["bad_bursts"] += 1 if errors else 0

    return totals


def format_ber(totals):
    lines = []
    for name in ("QPSK", "8PSK", "16QAM"):
        if name in totals:
            count = totals[name]
            rate = count["errors"] / count["bits"] if count["bits"] else 0.0
            lines.append(f"{name:6s} bursts {count['bursts']:4d}  bits {count['bits']:6d}  errors {count['errors']:5d}"
                         f"  (zero LLR {count['erasures']})  BER {rate:.2e}  bursts with errors {count['bad_bursts']}")
    return lines


def compare_case(folder):
    folder = pathlib.Path(folder)
    writes = parse_writes(read_hex(folder / "config.hex"))
    words = read_hex(folder / "samples.hex")

    # apply the second plan from the slot named in meta.txt
    rewrites = {}
    rewrite_file = folder / "rewrite.hex"
    if rewrite_file.exists():
        for line in (folder / "meta.txt").read_text().splitlines():
            if line.startswith("rewrite_slot"):
                rewrites[int(line.split("=")[1])] = parse_writes(read_hex(rewrite_file))

    print(f"{folder.name}: running the chain on {len(words)} words")
    chain, results = run_chain(writes, words, rewrites)

    # rebuild both expectation files and compare
    expected_bursts = read_hex(folder / "bursts.hex")
    expected_beats = read_hex(folder / "beats.hex")
    bursts, beats = expectation_lines(results)
    same = bursts == expected_bursts and beats == expected_beats
    print(f"{folder.name}: bursts {len(bursts)} beats {len(beats)} {'match' if same else 'MISMATCH'}")
    return same


def expectation_lines(results):
    bursts = []
    beats = []

    for index, entry in enumerate(results):
        delivered = entry["status"] == "delivered"
        bursts.append((index << 112) | (entry["tag"] << 104) | (entry["beam"] << 96) | (entry["mod"] << 88)
                      | (entry["payload"] << 72) | ((entry["first_time"] & 0xFFFFFFFF) << 40)
                      | ((entry["last_time"] & 0xFFFFFFFF) << 8) | int(delivered))
        for data, last in entry["beats"]:
            beats.append((index << 40) | (entry["tag"] << 32) | (last << 24) | data)

    return bursts, beats


if __name__ == "__main__":
    folders = sys.argv[1:]
    if not folders:
        root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        folders = sorted(path for path in root.iterdir() if (path / "samples.hex").exists())
    failed = [folder for folder in folders if not compare_case(folder)]
    sys.exit(1 if failed else 0)
