# Least-squares weight solver model

import os
import sys

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# Register file entries are WIDTH-bit complex integers. A loaded diagonal lies in [2^(WIDTH-3), 2^(WIDTH-1)), and the
# normalized rows, the substitution terms and the weights keep a FRACTION-bit fraction, so they hold magnitudes
# below 2^(WIDTH-1-FRACTION).
WIDTH = 18
FRACTION = 13
RECIPROCAL_BITS = 17
TABLE_BITS = 9
DIAGONAL_SHIFT = WIDTH - 16
# The load unit adds DIAGONAL_LOAD to every diagonal field of the record, that is DIAGONAL_LOAD * 2^s in the units
# of the covariance. The shift by s truncates each field, which can take up to 1 + 3 sqrt(2) < 5.25 from the
# smallest eigenvalue of the record; with NOISE of at least 2^s the loaded record keeps every eigenvalue above 3.75.
DIAGONAL_LOAD = 8
CHANNEL_SHIFT = DIAGONAL_SHIFT + 4
SCAN_EMPTY = -64
RECORD_WORDS = 14
WEIGHT_WORDS = 7
GROUP_FIELDS = 0x00FF001F

# Register file of one record, in the order of the select codes in the RTL
NAMES = ["M00", "M11", "M22", "M33", "M01", "M02", "M03", "M12", "M13", "M23",
         "C0", "C1", "C2", "C3", "Q0", "Q1", "Q2", "Q3", "X0", "X1", "V1"]
CODE = {name: index for index, name in enumerate(NAMES)}
SHIFT_CODES = {0: 0, RECIPROCAL_BITS - 1 - FRACTION: 1, FRACTION: 2}


# Integer arithmetic

def bitlength(value):
    return int(value).bit_length()


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def shift_signed(value, shift):
    # Shift left for a positive count, right with rounding for a negative one
    if shift >= 0:
        return value << shift
    return round_shift(value, -shift)


def saturate(value, bits=WIDTH):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def magnitude(pair):
    return max(abs(pair[0]), abs(pair[1]))


def as_pair(value):
    if isinstance(value, complex):
        return int(value.real), int(value.imag)
    return int(value[0]), int(value[1])


def pack(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def matrix_name(i, k):
    return f"M{min(i, k)}{max(i, k)}"


# Program of the complex multiply-accumulate lanes

def mac(name, terms, shift, pivot=None, init=None, clamp=False):
    return {"kind": "mac", "name": name, "terms": terms, "shift": shift, "pivot": pivot, "init": init,
            "clamp": clamp}


def build_program():
    ops = []

    # eliminate below each pivot without a division, right-hand side included
    for j in range(4):
        ops.append({"kind": "norm", "name": f"NORM{j}", "pivot": j})
        if j == 3:
            break
        for i in range(j + 1, 4):
            for k in range(i, 4):
                terms = [(matrix_name(j, j), False, matrix_name(i, k), False),
                         (matrix_name(j, i), True, matrix_name(j, k), True)]
                ops.append(mac(matrix_name(i, k), terms, 0, pivot=j, clamp=(i == k)))
            terms = [(matrix_name(j, j), False, f"C{i}", False), (matrix_name(j, i), True, f"C{j}", True)]
            ops.append(mac(f"C{i}", terms, 0, pivot=j))

    # scale each row of the triangular factor by its pivot reciprocal
    reciprocal_shift = RECIPROCAL_BITS - 1 - FRACTION
    for j in range(3):
        for k in range(j + 1, 4):
            ops.append(mac(matrix_name(j, k), [(f"Q{j}", False, matrix_name(j, k), False)], reciprocal_shift, pivot=j))
    for j in range(4):
        ops.append(mac(f"C{j}", [(f"Q{j}", False, f"C{j}", False)], reciprocal_shift, pivot=j))

    # response of the leading unknowns to the last one
    ops.append(mac("X1", [("M12", False, "M23", True)], FRACTION, init="M13"))
    ops.append(mac("X0", [("M01", False, "X1", True), ("M02", False, "M23", True)], FRACTION, init="M03"))

    # second unknown without the last one
    ops.append(mac("V1", [("M12", False, "C2", True)], FRACTION, init="C1"))

    # every weight in one operation after the last unknown
    ops.append(mac("C0", [("M01", False, "V1", True), ("M02", False, "C2", True), ("X0", False, "C3", True)],
                   FRACTION, init="C0"))
    ops.append(mac("C1", [("M12", False, "C2", True), ("X1", False, "C3", True)], FRACTION, init="C1"))
    ops.append(mac("C2", [("M23", False, "C3", True)], FRACTION, init="C2"))
    for j in range(4):
        ops.append({"kind": "scan", "name": f"SCAN{j}", "beam": j})
    return ops


PROGRAM = build_program()
for _index, _op in enumerate(PROGRAM):
    _op["index"] = _index


# Record fields and the load unit

def timing_word(burst):
    return (1 << 31) | ((burst["mod"] & 3) << 29) | ((burst["frac"] & 0xF) << 25) | ((burst["tag"] & 0xFF) << 17) \
        | (burst["start"] & 0xFFFF)


def record_words(record):
    words = [pack(record["D"][0], record["D"][1]), pack(record["D"][2], record["D"][3])]
    for cross in record["R"]:
        words.append(pack(*as_pair(cross)))
    words.append(((record.get("P", 0) & 0xFF) << 16) | (record["s"] & 0x1F))
    for h in record["h"]:
        words.append(pack(*as_pair(h)))
    if "timing" in record:
        words.append(record["timing"])
    elif "start" in record:
        words.append(timing_word(record))
    else:
        words.append(0)
    return words


def record_fields(record):
    words = record_words(record) if isinstance(record, dict) else [int(w) & 0xFFFFFFFF for w in record]
    diag = [signed16(words[0] >> 16), signed16(words[0]), signed16(words[1] >> 16), signed16(words[1])]
    cross = [(signed16(w >> 16), signed16(w)) for w in words[2:8]]
    channel = [(signed16(w >> 16), signed16(w)) for w in words[9:13]]
    return words, diag, cross, channel, words[8] & 0x1F


def beam_scale(diag):
    return max(0, 15 - bitlength(max(1, diag))) >> 1


def loaded_diagonal(diag):
    # A negative field counts as 0; the sum saturates at the largest 15-bit field
    return min((1 << 15) - 1, max(0, diag) + DIAGONAL_LOAD)


def load_record(record):
    words, diag, cross, channel, exponent = record_fields(record)
    loaded = [loaded_diagonal(d) for d in diag]
    scale = [beam_scale(d) for d in loaded]
    values = {}

    # equilibrate the matrix by powers of four on the diagonal
    for a in range(4):
        values[matrix_name(a, a)] = (shift_signed(loaded[a] << (2 * scale[a]), DIAGONAL_SHIFT), 0)
    for (a, b), (real, imag) in zip(PAIRS, cross):
        shift = scale[a] + scale[b] + DIAGONAL_SHIFT
        values[matrix_name(a, b)] = (saturate(shift_signed(real, shift)), saturate(shift_signed(imag, shift)))

    # scale the channel vector by the bound that the covariance puts on it
    for b in range(4):
        shift = scale[b] + CHANNEL_SHIFT - (exponent >> 1)
        values[f"C{b}"] = (saturate(shift_signed(channel[b][0], shift)),
                           saturate(shift_signed(channel[b][1], shift)))
    return words, values, scale, exponent


# Pivot reciprocal

def reciprocal_table():
    # Reciprocal of the midpoint of each bin of the normalized pivot
    table = []
    for index in range(1 << TABLE_BITS):
        middle = ((1 << TABLE_BITS) + index + 0.5) * (1 << (RECIPROCAL_BITS - 1 - TABLE_BITS))
        table.append(min((1 << RECIPROCAL_BITS) - 1, round((1 << (2 * RECIPROCAL_BITS - 1)) / middle)))
    return table


RECIPROCAL_TABLE = reciprocal_table()


def reciprocal(normalized):
    return RECIPROCAL_TABLE[(normalized >> (RECIPROCAL_BITS - 1 - TABLE_BITS)) & ((1 << TABLE_BITS) - 1)]


# Bit-true execution

def complex_multiply(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        return ar * br + ai * bi, ar * bi - ai * br
    return ar * br - ai * bi, ar * bi + ai * br


def execute(record):
    words, values, scale, exponent = load_record(record)
    pivot_bits = [0] * 4
    largest = SCAN_EMPTY
    for op in PROGRAM:
        kind = op["kind"]

        # pivot bit length and reciprocal
        if kind == "norm":
            j = op["pivot"]
            p = values[matrix_name(j, j)][0]
            pivot_bits[j] = bitlength(p)
            values[f"Q{j}"] = (reciprocal(p << (RECIPROCAL_BITS - pivot_bits[j])), 0)

        # exponent of the largest weight
        elif kind == "scan":
            b = op["beam"]
            size = magnitude(values[f"C{b}"])
            if size:
                largest = max(largest, bitlength(size) + scale[b])

        # one complex multiply-accumulate operation
        else:
            total_re = 0
            total_im = 0
            if op["init"]:
                init = values[op["init"]]
                total_re = init[0] << FRACTION
                total_im = init[1] << FRACTION
            for a_name, conjugate, b_name, negate in op["terms"]:
                pr, pi = complex_multiply(values[a_name], values[b_name], conjugate)
                if negate:
                    total_re -= pr
                    total_im -= pi
                else:
                    total_re += pr
                    total_im += pi
            shift = op["shift"]
            if op["pivot"] is not None:
                shift += pivot_bits[op["pivot"]]
            real = saturate(round_shift(total_re, shift))
            imag = saturate(round_shift(total_im, shift))
            if op["clamp"]:
                real = max(real, 1)
                imag = 0
            values[op["name"]] = (real, imag)
    return words, values, scale, exponent, largest


def output_base(exponent):
    return 4 - ((exponent + 1) >> 1) - FRACTION


def format_weight(value, shift):
    # A right shift by WIDTH or more gives zero for every register value
    if shift >= 0:
        return saturate(value << min(shift, 16), 16)
    return saturate(round_shift(value, min(-shift, WIDTH)), 16)


def solve_record(record, n_macs=2):
    """Weights of one record (14 words or a burst dict) as written to u_wgt; the result does not depend on n_macs"""
    if n_macs not in (2, 3, 4):
        raise ValueError("n_macs must be 2, 3 or 4")
    words, values, scale, exponent, largest = execute(record)
    base = output_base(exponent)
    if largest == SCAN_EMPTY:
        wshift = 31
    else:
        wshift = max(0, min(31, 15 - (largest + base)))
    weights = []
    for b in range(4):
        shift = scale[b] + base + wshift
        real, imag = values[f"C{b}"]
        weights.append(complex(format_weight(real, shift), format_weight(imag, shift)))
    image = [pack(int(w.real), int(w.imag)) for w in weights] + [wshift, words[13], words[8] & GROUP_FIELDS]
    return {"w": weights, "wshift": wshift, "words": image}


# Cycle schedule: record cycle 0 is the cycle of solve_start

LOAD_USABLE = {"M00": 5, "M11": 5, "M22": 6, "M33": 6, "M01": 7, "M02": 8, "M03": 9, "M12": 10, "M13": 11,
               "M23": 12, "C0": 14, "C1": 15, "C2": 16, "C3": 17}
ACCUMULATE_DELAY = 2
RESULT_DELAY = 5
RECIPROCAL_DELAY = 3
COPY_EARLIEST = {6: 13, 5: 18}
COPY_LATEST = {6: 12, 5: 17}
SHIFT_AFTER_SCAN = 2
SHIFT_WORD_AFTER_SHIFT = 2
WEIGHT_AFTER_SHIFT = 4
PORT_STAGES = 3
LAST_CYCLE = 160


def operand_reads(op, cycle, order):
    # Register reads of one operation issued in the given cycle, as (name, cycle)
    if op["kind"] == "mac":
        reads = []
        for i, (a_name, _, b_name, _) in enumerate(order):
            reads += [(a_name, cycle + i), (b_name, cycle + i)]
        if op["init"]:
            reads.append((op["init"], cycle + ACCUMULATE_DELAY))
        return reads
    if op["kind"] == "norm":
        return [(matrix_name(op["pivot"], op["pivot"]), cycle)]
    return [(f"C{op['beam']}", cycle)]


def written_names(op):
    if op["kind"] == "mac":
        return [op["name"]]
    if op["kind"] == "norm":
        return [f"Q{op['pivot']}"]
    return []


def dependences():
    # Producer of every operand and the earlier readers that a write must not overtake
    last_writer = {}
    readers = {}
    producers = {}
    hazards = {}
    for op in PROGRAM:
        index = op["index"]
        reads = [name for name, _ in operand_reads(op, 0, op.get("terms", []))]
        producers[index] = {name: last_writer.get(name) for name in reads}
        hazards[index] = []
        for name in written_names(op):
            hazards[index] += [r for r in readers.get(name, []) if r != index]
        for name in reads:
            readers.setdefault(name, []).append(index)
        for name in written_names(op):
            last_writer[name] = index
            readers[name] = []
    return producers, hazards


def heights(producers):
    consumers = {}
    for index, sources in producers.items():
        for producer in sources.values():
            if producer is not None:
                consumers.setdefault(producer, []).append(index)
    height = {}
    for op in reversed(PROGRAM):
        if op["kind"] == "mac":
            own = len(op["terms"]) + RESULT_DELAY
        elif op["kind"] == "norm":
            own = RECIPROCAL_DELAY
        else:
            own = 1
        height[op["index"]] = own + max([height[c] for c in consumers.get(op["index"], [])] + [0])
    return height


def try_schedule(n_macs, period):
    producers, hazards = dependences()
    height = heights(producers)
    usable = {}
    table = {}
    plan = {}
    reads = {}

    def free(resource, cycle):
        return (resource, cycle % period) not in table

    def take(resource, cycle, what):
        table[(resource, cycle % period)] = what

    def when(index, name):
        producer = producers[index][name]
        if producer is None:
            return LOAD_USABLE.get(name, 0)
        return usable[(producer, name)]

    pending = list(PROGRAM)
    for cycle in range(1, LAST_CYCLE):
        for op in sorted(pending, key=lambda o: (-height[o["index"]], o["index"])):
            index = op["index"]
            if any(p is not None and p not in plan for p in producers[index].values()):
                continue
            if any(h not in plan for h in hazards[index]):
                continue
            kind = op["kind"]
            order = []
            if kind == "mac":
                # put the latest operands last; the sum is exact, so the order of the terms is free
                order = sorted(op["terms"], key=lambda t: max(when(index, t[0]), when(index, t[2])))
                slots = len(order)
                write = cycle + slots - 1 + RESULT_DELAY
                if op["pivot"] is not None and usable.get((f"B{op['pivot']}",), LAST_CYCLE) > cycle + ACCUMULATE_DELAY:
                    continue
            else:
                slots = 1
                write = cycle + RECIPROCAL_DELAY - 1 if kind == "norm" else cycle
            if any(when(index, name) > t for name, t in operand_reads(op, cycle, order)):
                continue

            # a write must land after every earlier reader of the old value
            if any(max(reads[h]) > write for h in hazards[index]):
                continue
            if kind == "mac":
                lanes = [lane for lane in range(n_macs) if all(free(("lane", lane), cycle + i) for i in range(slots))]
                if not lanes:
                    continue
                for i in range(slots):
                    take(("lane", lanes[0]), cycle + i, (index, i))
                plan[index] = {"cycle": cycle, "lane": lanes[0], "order": order, "write": write}
                usable[(index, op["name"])] = write + 1
            elif kind == "norm":
                if not free("norm", cycle):
                    continue
                take("norm", cycle, index)
                plan[index] = {"cycle": cycle}
                usable[(f"B{op['pivot']}",)] = cycle + 1
                usable[(index, f"Q{op['pivot']}")] = cycle + RECIPROCAL_DELAY
            else:
                if not free("scan", cycle):
                    continue
                take("scan", cycle, index)
                plan[index] = {"cycle": cycle}
            reads[index] = [t for _, t in operand_reads(op, cycle, order)]
            pending.remove(op)
    if pending:
        return None

    # weight shift, then the five result words and the two copies on the write port
    last_scan = max(plan[op["index"]]["cycle"] for op in PROGRAM if op["kind"] == "scan")
    shift_cycle = last_scan + SHIFT_AFTER_SCAN
    writes = {}
    for word in [4, 0, 1, 2, 3]:
        t = shift_cycle + (SHIFT_WORD_AFTER_SHIFT if word == 4 else WEIGHT_AFTER_SHIFT)
        while not free("port", t):
            t += 1
        take("port", t, word)
        writes[word] = t
    for word, earliest in sorted(COPY_EARLIEST.items(), key=lambda item: item[1]):
        t = earliest
        while not free("port", t):
            t += 1
        if t > period + COPY_LATEST[word]:
            return None
        take("port", t, word)
        writes[word] = t
    done = max(writes.values()) + 1
    if not free("done", done) or not free("shift", shift_cycle):
        return None
    take("done", done, 0)
    take("shift", shift_cycle, 0)
    banks = (done - 1) // period + 1
    return {"n": n_macs, "period": period, "plan": plan, "writes": writes, "shift": shift_cycle, "done": done,
            "banks": banks}


def schedule(n_macs):
    slots = sum(len(op["terms"]) for op in PROGRAM if op["kind"] == "mac")
    best = None
    for period in range(max(RECORD_WORDS + 1, -(-slots // n_macs)), 40):
        result = try_schedule(n_macs, period)
        if result is None:
            continue
        if best is None or result["done"] < best["done"] - 2:
            best = result
        if best is not None and period > best["period"] + 3:
            break
    return best


def phase_of(cycle, period):
    return (cycle - 1) % period + 1, (cycle - 1) // period


def program_events(plan):
    # Events per record cycle, keyed by unit
    events = {}

    def add(cycle, unit, fields):
        events.setdefault(cycle, {})
        assert unit not in events[cycle], (cycle, unit)
        events[cycle][unit] = fields

    for op in PROGRAM:
        entry = plan["plan"][op["index"]]
        cycle = entry["cycle"]
        if op["kind"] == "mac":
            lane = entry["lane"]
            order = entry["order"]
            for i, (a_name, conjugate, b_name, negate) in enumerate(order):
                add(cycle + i, f"issue{lane}", {"conj": int(conjugate), "a": CODE[a_name], "b": CODE[b_name]})
                fields = {"first": int(i == 0), "negate": int(negate)}
                if i == 0:
                    fields.update({"init": int(op["init"] is not None), "init_sel": CODE.get(op["init"], 0),
                                   "shift": SHIFT_CODES[op["shift"]], "use_pivot": int(op["pivot"] is not None),
                                   "pivot": op["pivot"] or 0})
                add(cycle + i + ACCUMULATE_DELAY, f"accumulate{lane}", fields)
            add(entry["write"], f"write{lane}", {"dest": CODE[op["name"]], "clamp": int(op["clamp"])})
        elif op["kind"] == "norm":
            add(cycle, "norm", {"pivot": op["pivot"]})
        else:
            first_scan = min(plan["plan"][o["index"]]["cycle"] for o in PROGRAM if o["kind"] == "scan")
            add(cycle, "scan", {"beam": op["beam"], "first": int(cycle == first_scan)})
    add(plan["shift"], "shift", {})
    for word, cycle in plan["writes"].items():
        add(cycle - PORT_STAGES, "port", {"word": word})
    add(plan["done"] - 1, "done", {})
    return events


# Program ROM for the RTL

def rom_units(n_macs):
    units = []
    for lane in range(n_macs):
        units.append((f"issue{lane}", [("conj", 1), ("a", 5), ("b", 5)]))
        units.append((f"accumulate{lane}", [("first", 1), ("negate", 1), ("init", 1), ("init_sel", 5), ("shift", 2),
                                            ("use_pivot", 1), ("pivot", 2)]))
        units.append((f"write{lane}", [("dest", 5), ("clamp", 1)]))
    units += [("norm", [("pivot", 2)]), ("scan", [("beam", 2), ("first", 1)]), ("shift", []),
              ("port", [("word", 3)]), ("done", [])]
    return units


def rom_word(n_macs):
    # Bit layout of one ROM word: per unit a valid bit, a 3-bit age, then the fields
    layout = []
    position = 0
    for unit, fields in rom_units(n_macs):
        for name, width in [("valid", 1), ("age", 3)] + fields:
            layout.append((unit, name, position, width))
            position += width
    return layout, position


def emit_rom():
    text = ["// Solver program ROM, generated by python3 model/solver.py --rom rtl/bd_solver_program.sv", "",
            "module bd_solver_program #(", "  parameter int N = 2,", "  parameter int WORD = 8", ") (",
            "  input  logic [5:0]      phase,", "  output logic [WORD-1:0] word", ");", ""]
    for index, n in enumerate((2, 3, 4)):
        plan = schedule(n)
        layout, width = rom_word(n)
        events = program_events(plan)
        keyword = "if" if index == 0 else "end else if"
        text.append(f"  {keyword} (N == {n}) begin : g_lanes{n}")
        text.append("")
        text.append(f"    // Period {plan['period']}, solve_done in record cycle {plan['done']}, {plan['banks']} banks,"
                    f" word of {width} bits")
        text.append("    always_comb begin")
        text.append("      word = '0;")
        text.append("      case (phase)")
        rows = {}
        for cycle, units in events.items():
            phase, age = phase_of(cycle, plan["period"])
            value = rows.get(phase, 0)
            for unit, fields in units.items():
                for unit_name, field, position, size in layout:
                    if unit_name != unit:
                        continue
                    if field == "valid":
                        bits = 1
                    elif field == "age":
                        bits = age
                    else:
                        bits = fields.get(field, 0)
                    assert not value >> position & ((1 << size) - 1), (cycle, unit, field)
                    value |= (bits & ((1 << size) - 1)) << position
            rows[phase] = value
        for phase in sorted(rows):
            text.append(f"        6'd{phase}: word = {width}'h{rows[phase]:x};")
        text.append("        default: word = '0;")
        text.append("      endcase")
        text.append("    end")
        text.append("")
    text += ["  end else begin : g_unsupported", "", "    assign word = '0;", "", "  end", "", "endmodule"]
    return "\n".join(text) + "\n"


def emit_recip():
    text = ["// Pivot reciprocal table, generated by python3 model/solver.py --recip rtl/bd_solver_recip.sv", "",
            "module bd_solver_recip (", f"  input  logic [{TABLE_BITS - 1}:0]  index,",
            f"  output logic [{RECIPROCAL_BITS - 1}:0] value", ");", "", "  always_comb begin", "    case (index)"]
    for index, value in enumerate(RECIPROCAL_TABLE):
        text.append(f"      {TABLE_BITS}'d{index}: value = {RECIPROCAL_BITS}'d{value};")
    text += ["      default: value = '0;", "    endcase", "  end", "", "endmodule"]
    return "\n".join(text) + "\n"


def rom_constants():
    lines = []
    for n in (2, 3, 4):
        plan = schedule(n)
        layout, width = rom_word(n)
        lines.append(f"N={n} PERIOD={plan['period']} BANKS={plan['banks']} WORD={width} DONE={plan['done']}")
    return lines


def rom_layout_text(n_macs):
    layout, width = rom_word(n_macs)
    return "\n".join(f"{unit}.{name} {position} {size}" for unit, name, position, size in layout)


# Schedule table for the unit document

def schedule_rst(n_macs):
    plan = schedule(n_macs)
    events = program_events(plan)
    names = {op["index"]: op["name"] for op in PROGRAM}
    lane_text = {}
    for index, entry in plan["plan"].items():
        op = PROGRAM[index]
        if op["kind"] == "mac":
            for i in range(len(op["terms"])):
                lane_text[(entry["cycle"] + i, entry["lane"])] = f"{names[index]}.{i}" if len(op["terms"]) > 1 \
                    else names[index]
    header = ["Cycle", "u_est read"] + [f"Lane {lane}" for lane in range(n_macs)] + ["Pivot, scan", "u_wgt write"]
    word_names = {0: "w0", 1: "w1", 2: "w2", 3: "w3", 4: "w4 wshift", 5: "w5 copy", 6: "w6 copy"}
    writes = {cycle: word for word, cycle in plan["writes"].items()}
    table = []
    for t in range(1, plan["done"] + 1):
        other = []
        units = events.get(t, {})
        if "norm" in units:
            other.append(f"pivot {units['norm']['pivot']}")
        if "scan" in units:
            other.append(f"scan C{units['scan']['beam']}")
        if "shift" in units:
            other.append("wshift")
        if t == plan["done"]:
            other.append("solve_done")
        row = [str(t), f"word {t - 1}" if 1 <= t <= RECORD_WORDS else ""]
        row += [lane_text.get((t, lane), "") for lane in range(n_macs)]
        row += [", ".join(other), word_names.get(writes.get(t), "")]
        table.append(row)
    widths = [max(len(header[i]), max(len(row[i]) for row in table)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in table:
        cells = [cell if cell else ".." for cell in row]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Floating-point self-test

UW_CODES = [[1, 2, 0, 0, 0, 3, 3, 3], [2, 3, 0, 0, 1, 0, 0, 1], [2, 1, 1, 0, 2, 1, 3, 2], [0, 0, 3, 1, 0, 0, 0, 3]]


def symbol_of(code):
    return complex(-1 if code & 1 else 1, -1 if code & 2 else 1)


def make_record(rng, snr_db, users, amplitude, load, leak=0.5, length=108):
    import numpy as np

    # four bursts through random beam gains, burst 0 wanted, its unique word first
    gains = np.zeros((4, 4), complex)
    for k in range(4):
        for b in range(4):
            size = 1.0 if b == k else leak * rng.uniform(0.2, 1.0)
            gains[k, b] = size * np.exp(2j * np.pi * rng.uniform())
        gains[k] *= rng.uniform(0.5, 1.0)
    symbols = np.array([[symbol_of(UW_CODES[k][i]) if i < 8 else symbol_of(rng.integers(4)) for i in range(length)]
                        for k in range(4)])
    symbols[users:] = 0
    sigma = amplitude * 10 ** (-snr_db / 20)
    noise = sigma * (rng.standard_normal((4, length)) + 1j * rng.standard_normal((4, length))) / np.sqrt(2)
    x = amplitude * gains.T @ symbols + noise
    x = np.clip(np.round(x.real), -512, 511) + 1j * np.clip(np.round(x.imag), -512, 511)
    xi = [[(int(v.real), int(v.imag)) for v in x[b]] for b in range(4)]

    # covariance and correlation over the eight unique-word samples
    # load is NOISE in noise powers per sample, "2^s" for 2^s of the record, or "advice" for eight noise powers but
    # at least 2^s, as the interface's start-up sequence advises
    power = [sum(xi[a][i][0] ** 2 + xi[a][i][1] ** 2 for i in range(8)) for a in range(4)]
    if isinstance(load, str):
        noise_value = 0
        for _ in range(3):
            exponent = max(0, (max(power) + noise_value).bit_length() - 15)
            noise_value = 1 << exponent
            if load == "advice":
                noise_value = max(noise_value, int(8 * sigma * sigma))
    else:
        noise_value = int(load * sigma * sigma)
    diag = [value + noise_value for value in power]
    cross = []
    for a, b in PAIRS:
        real = sum(xi[a][i][0] * xi[b][i][0] + xi[a][i][1] * xi[b][i][1] for i in range(8))
        imag = sum(xi[a][i][1] * xi[b][i][0] - xi[a][i][0] * xi[b][i][1] for i in range(8))
        cross.append((real, imag))
    h = []
    for b in range(4):
        real = imag = 0
        for i in range(8):
            u = symbol_of(UW_CODES[0][i])
            xr, xq = xi[b][i]
            real += xr * int(u.real) + xq * int(u.imag)
            imag += xq * int(u.real) - xr * int(u.imag)
        h.append((real, imag))
    s = max(0, max(diag).bit_length() - 15)
    record = {"D": [d >> s for d in diag], "R": [(r >> s, i >> s) for r, i in cross], "h": h, "s": s, "P": 100,
              "timing": 0}
    return record, x, symbols[0]


def float_weights(record):
    import numpy as np

    matrix = np.zeros((4, 4), complex)
    for a in range(4):
        matrix[a, a] = loaded_diagonal(record["D"][a])
    for (a, b), (real, imag) in zip(PAIRS, record["R"]):
        matrix[a, b] = complex(real, imag)
        matrix[b, a] = complex(real, -imag)
    h = np.array([complex(*v) for v in record["h"]])
    return 256 * 2.0 ** -record["s"] * np.linalg.solve(matrix, h)


def combine(w, wshift, samples):
    """y = (sum_b conj(w_b) x_b) >>> wshift with round half up, for the samples in the columns of a 4 x n array"""
    import numpy as np

    wr = np.array([int(v.real) for v in w], dtype=np.int64)[:, None]
    wi = np.array([int(v.imag) for v in w], dtype=np.int64)[:, None]
    xr = np.asarray(samples.real, dtype=np.int64)
    xi = np.asarray(samples.imag, dtype=np.int64)
    real = (wr * xr + wi * xi).sum(axis=0)
    imag = (wr * xi - wi * xr).sum(axis=0)
    if wshift > 0:
        real = (real + (1 << (wshift - 1))) >> wshift
        imag = (imag + (1 << (wshift - 1))) >> wshift
    return real + 1j * imag


# Cases: SNR (dB), bursts, amplitude, loading (NOISE in noise powers per sample, or a rule of make_record),
# neighbour-beam gain, records.
# The first eight have neighbour-beam gains of up to half the wanted beam's. The last eight couple the beams with
# gains up to 0.8 and 1.0 of the wanted beam's, with NOISE at eight noise powers, as the interface advises.
SELF_TEST_CASES = [(20, 1, 100, 1.0, 0.5, 60), (20, 4, 100, 1.0, 0.5, 60), (30, 4, 200, 1.0, 0.5, 60),
                   (15, 4, 60, 1.0, 0.5, 60), (25, 4, 8, 1.0, 0.5, 60), (20, 4, 100, 0.0, 0.5, 60),
                   (40, 4, 300, 1.0, 0.5, 60), (30, 4, 400, 0.1, 0.5, 60),
                   (15, 4, 60, 8.0, 1.0, 400), (20, 4, 100, 8.0, 1.0, 400), (25, 4, 150, 8.0, 1.0, 400),
                   (30, 4, 200, 8.0, 1.0, 400), (35, 4, 250, 8.0, 1.0, 400), (40, 4, 300, 8.0, 1.0, 400),
                   (30, 4, 200, 8.0, 0.8, 400), (35, 4, 250, 8.0, 0.8, 400)]
# Groups of fewer bursts than beams at high SNR, with NOISE at 2^s of the record and as the interface advises
SELF_TEST_CASES += [(snr, users, 300, "2^s", 0.5, 100) for users in (1, 2, 3) for snr in (30, 35, 40, 45)]
SELF_TEST_CASES += [(snr, users, 300, "advice", 0.5, 100) for users in (1, 2, 3) for snr in (40, 45)]


def self_test(seed=1):
    import numpy as np

    rng = np.random.default_rng(seed)
    print("solver self-test: error of y = w^H x >>> wshift in dB of the symbol power (256 per component)")
    print(f"{'SNR':>4s} {'bursts':>6s} {'amplitude':>9s} {'loading':>7s} {'gain':>5s} {'records':>7s} {'fixed':>7s}"
          f" {'float':>7s} {'gap':>7s} {'worst':>7s}")
    worst_total = -200.0
    worst_record = -200.0
    for snr, users, amplitude, load, leak, records in SELF_TEST_CASES:
        totals = np.zeros(4)
        worst = -200.0
        for _ in range(records):
            record, x, wanted = make_record(rng, snr, users, amplitude, load, leak)
            result = solve_record(record)
            reference = float_weights(record)
            y = combine(result["w"], result["wshift"], x)
            y_float = reference.conj() @ x
            target = 256 * wanted
            errors = np.array([np.sum(np.abs(y - target) ** 2), np.sum(np.abs(y_float - target) ** 2),
                               np.sum(np.abs(y - y_float) ** 2)])
            power = 2 * 256 ** 2 * x.shape[1]
            worst = max(worst, 10 * np.log10(errors[2] / power + 1e-30))
            totals[:3] += errors
            totals[3] += power
        fixed, floating, gap = (10 * np.log10(totals[i] / totals[3] + 1e-30) for i in range(3))
        worst_total = max(worst_total, gap)
        worst_record = max(worst_record, worst)
        loading = load if isinstance(load, str) else f"{load:.1f}"
        print(f"{snr:4d} {users:6d} {amplitude:9d} {loading:>7s} {leak:5.1f} {records:7d} {fixed:7.1f} {floating:7.1f}"
              f" {gap:7.1f} {worst:7.1f}")
    print(f"largest gap to floating point: {worst_total:.1f} dB over a case, {worst_record:.1f} dB in one record")
    passed = worst_total < -40.0 and worst_record < -30.0
    print("PASS" if passed else "FAIL")
    return passed


def main(argv):
    if "--rom" in argv:
        path = argv[argv.index("--rom") + 1]
        with open(path, "w") as handle:
            handle.write(emit_rom())
        print(f"wrote {path}")
        for line in rom_constants():
            print(line)
        return 0
    if "--recip" in argv:
        path = argv[argv.index("--recip") + 1]
        with open(path, "w") as handle:
            handle.write(emit_recip())
        print(f"wrote {path}")
        return 0
    if "--constants" in argv:
        print("\n".join(rom_constants()))
        return 0
    if "--layout" in argv:
        print(rom_layout_text(int(argv[argv.index("--layout") + 1])))
        return 0
    if "--rst" in argv:
        print(schedule_rst(int(argv[argv.index("--rst") + 1])))
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
