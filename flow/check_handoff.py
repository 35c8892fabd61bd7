# Hand-off view check

import os
import re
import subprocess
import sys
import threading
import time
import tomllib

design = "beamdemod"
handoff_dir = os.environ.get("HANDOFF_DIR", "build/handoff")
lef_path = os.environ.get("HANDOFF_LEF", f"{handoff_dir}/{design}.lef")
liberty_dir = os.environ.get("HANDOFF_LIBERTY_DIR", handoff_dir)
db_path = os.environ.get("HANDOFF_DB", f"build/final/{design}.odb")
gds_path = os.environ.get("HANDOFF_GDS", f"build/final/{design}.gds")
limits_path = os.environ.get("HANDOFF_LIMITS", f"signoff/{design}.limits.toml")
check_dir = os.environ.get("HANDOFF_CHECK_DIR", "build/check_handoff")
session_limit = float(os.environ.get("HANDOFF_TIMEOUT", "3600"))
layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.map")

failures = []


class Unreadable(Exception):
    pass


def judge(passed, item, text):
    print(f"check-handoff: {'pass' if passed else 'FAIL'}  {item}: {text}", flush=True)
    if not passed:
        failures.append(item)


def note(text):
    print(f"check-handoff: {text}", flush=True)


# items that cannot run
def guarded(item, step, *args):
    try:
        return step(*args)
    except Exception as error:
        judge(False, item, f"cannot run: {type(error).__name__}: {error}")
        return None


def settings():
    script = 'source flow/config.tcl; foreach {corner rules role} $corners {puts -nonewline "$corner "}; puts ""; ' \
        'puts $signal_layers; puts $sdc_func'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"flow/config.tcl: {result.stderr.strip()}")
    corners, layers, sdc_func = result.stdout.splitlines()[:3]
    first, last = (int(name[3:]) for name in layers.split("-"))
    return corners.split(), [f"met{index}" for index in range(first, last + 1)], sdc_func


# Take the percentage from the limits file, or the sign-off command's own where the file sets none. The floor on a
# time is given by the command's list of bars alone, and a file may only tighten a bar.
def rebuilt_bar():
    with open(limits_path, "rb") as source:
        limits = tomllib.load(source).get("limits", {})
    listing = subprocess.run([os.environ.get("SIGNOFF", "signoff"), "help", "limits"], capture_output=True,
                             text=True).stdout
    line = re.search(r"^rebuilt_percent = ([\d.]+) .*\bor ([\d.]+) ps\)", listing, re.M)
    if not line:
        raise Unreadable("no rebuilt_percent line in 'signoff help limits'")
    default = float(line.group(1))
    percent = float(limits.get("rebuilt_percent", default))
    source = limits_path if "rebuilt_percent" in limits else \
        f"the sign-off command's default, as {limits_path} sets none"
    if percent > default:
        judge(False, "bar", f"{limits_path} loosens rebuilt_percent to {percent:g}, the command's bar is {default:g}")
        percent, source = default, "the sign-off command's default"
    return percent, float(line.group(2)) * 1e-12, source


def run_openroad(name, environment, outputs):
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    log = f"{check_dir}/{name}.log"
    note(f"{name}: openroad -no_init -exit flow/check_handoff.tcl, log in {log}")
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "flow/check_handoff.tcl"]
    started = time.monotonic()
    expired = threading.Event()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env={**os.environ, "THREADS": os.environ.get("THREADS", "1"),
                                        "CHECK_DIR": check_dir, **environment})

        # stop a session that hangs
        def stop():
            expired.set()
            process.kill()

        watchdog = threading.Timer(session_limit, stop)
        watchdog.start()
        for line in process.stdout:
            out.write(line)
            if line.startswith("check-handoff:") or "ERROR" in line or line.startswith("Error"):
                print(line, end="", flush=True)
        process.wait()
        watchdog.cancel()
    seconds = time.monotonic() - started
    if expired.is_set():
        raise Unreadable(f"openroad stopped after the time limit of {session_limit:g} s, see {log}")
    if process.returncode:
        raise Unreadable(f"openroad stopped with {process.returncode}, see {log}")
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        raise Unreadable(f"openroad wrote no {' '.join(missing)}")
    note(f"{name}: session took {seconds:.0f} s")
    return True


def read_layout():
    dbu = die = None
    ports = {}
    ended = False
    with open(f"{check_dir}/layout.txt") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if ended or not words:
                raise Unreadable(f"layout.txt line {number}: {line.strip()!r}")
            if words[0] == "dbu":
                dbu = int(words[1])
            elif words[0] == "die":
                die = tuple(int(value) for value in words[1:5])
            elif words[0] == "port":
                ports[words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
            elif words[0] == "shape":
                ports[words[1]]["shapes"].append((words[2], *(int(value) for value in words[3:7])))
            elif words == ["end"]:
                ended = True
            else:
                raise Unreadable(f"layout.txt line {number}: {line.strip()}")
    if not dbu or not die or not ended:
        raise Unreadable("layout.txt without the die or its end")
    return dbu, die, ports


# geometry in database units

def same_box(first, second):
    return all(abs(a - b) <= 1 for a, b in zip(first, second))


def edges(box, outline):
    x0, y0, x1, y1 = box
    found = [("west", x0 <= outline[0] + 1), ("south", y0 <= outline[1] + 1), ("east", x1 >= outline[2] - 1),
             ("north", y1 >= outline[3] - 1)]
    return [name for name, touched in found if touched]


def inside(x, y, shape):
    return shape[1] - 1 <= x <= shape[3] + 1 and shape[2] - 1 <= y <= shape[4] + 1


# pair shapes by layer and place
def match_shapes(expected, found):
    left = list(found)
    missing = []
    for shape in expected:
        hit = next((other for other in left if other[0] == shape[0] and same_box(other[1:], shape[1:])), None)
        if hit:
            left.remove(hit)
        else:
            missing.append(shape)
    return missing, left


def um(value, dbu):
    return f"{value / dbu:g}"


def describe(shapes, dbu):
    text = ", ".join(f"{shape[0]} ({um(shape[1], dbu)} {um(shape[2], dbu)}) ({um(shape[3], dbu)} {um(shape[4], dbu)})"
                     for shape in shapes[:3])
    return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def moved(shapes, x, y):
    return [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in shapes]


# LEF

def read_lef(path, dbu):
    macro = {"pins": {}, "obstructions": {}, "origin": (0, 0), "foreign": (None, (0, 0))}
    skipped = {
        "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
        "units": {"DATABASE"},
        "macro": {"CLASS", "SYMMETRY", "SITE", "EEQ", "SOURCE"},
        "pin": {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL",
                "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR"},
    }
    state = "top"
    pin = layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key in skipped.get(state, ()):
                continue
            if state == "top" and key == "UNITS":
                state = "units"
            elif state == "units" and words == ["END", "UNITS"]:
                state = "top"
            elif state == "top" and key == "MACRO" and "name" not in macro:
                macro["name"] = words[1]
                state = "macro"
            elif state == "top" and words == ["END", "LIBRARY"]:
                state = "end"
            elif state == "macro" and key == "FOREIGN" and len(words) in (2, 4, 5):
                point = (round(float(words[2]) * dbu), round(float(words[3]) * dbu)) if len(words) > 2 else (0, 0)
                macro["foreign"] = (words[1], point)
            elif state == "macro" and key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif state == "macro" and key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            elif state == "macro" and key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                state = "pin"
            elif state == "macro" and key == "OBS":
                state = "obs"
            elif state == "macro" and words == ["END", macro["name"]]:
                state = "top"
            elif state == "pin" and key == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif state == "pin" and key == "USE":
                pin["use"] = words[1]
            elif state == "pin" and key == "PORT":
                state = "port"
            elif state == "pin" and key == "END":
                state = "macro"
            elif state in ("port", "obs") and key == "LAYER":
                layer = words[1]
            elif state in ("port", "obs") and key == "RECT" and layer and len(words) in (5, 7):
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[-4:])
                box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].append(box)
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif state in ("port", "obs") and key == "END":
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                raise Unreadable(f"{path} line {number}: {line}")
    if state != "end" or "size" not in macro:
        raise Unreadable(f"{path}: no whole MACRO with a SIZE")
    return macro


def check_lef(macro, dbu, die, ports, signal_layers):
    import klayout.db as kdb

    note(f"lef: {lef_path} against {db_path}")
    width, height = die[2] - die[0], die[3] - die[1]
    judge(macro["name"] == design and macro["foreign"][0] == design, "lef macro",
          f"MACRO {macro['name']}, FOREIGN {macro['foreign'][0]}")
    judge(abs(macro["size"][0] - width) <= 1 and abs(macro["size"][1] - height) <= 1, "lef size",
          f"SIZE {um(macro['size'][0], dbu)} BY {um(macro['size'][1], dbu)}, die outline {um(width, dbu)} by "
          f"{um(height, dbu)} um")

    # LEF geometry counts from the macro's origin, which stands at the die's lower left
    shift_x = macro["origin"][0] + die[0]
    shift_y = macro["origin"][1] + die[1]

    # pins
    for name, port in ports.items():
        pin = macro["pins"].get(name)
        if not pin:
            judge(False, f"lef pin {name}", "no PIN")
            continue
        shapes = moved(pin["shapes"], shift_x, shift_y)
        missing, extra = match_shapes(port["shapes"], shapes)
        faults = []
        if pin["direction"] != port["direction"]:
            faults.append(f"DIRECTION {pin['direction']}, database {port['direction']}")
        if pin["use"] != port["use"]:
            faults.append(f"USE {pin['use']}, database {port['use']}")
        if not shapes:
            faults.append("no RECT")
        if missing:
            faults.append(f"database shapes {describe(missing, dbu)} not in the LEF")
        if extra:
            faults.append(f"LEF shapes {describe(extra, dbu)} not in the database")

        # Leave the supply pins out of the edge test, because they are the met5 straps, which end short of the edge
        supply = port["use"] in ("POWER", "GROUND")
        off_edge = [shape for shape in shapes if not edges(shape[1:], die)]
        if off_edge and not supply:
            faults.append(f"{describe(off_edge, dbu)} off the die edge")
        if supply:
            where = f"{len(shapes)} straps"
        else:
            sides = sorted({side for shape in shapes for side in edges(shape[1:], die)})
            where = f"{describe(shapes, dbu)} on the {' and '.join(sides)} edge"
        judge(not faults, f"lef pin {name}", "; ".join(faults) if faults else
              f"{pin['direction']} {pin['use']}, {where}, as in the database")
    for name in sorted(set(macro["pins"]) - set(ports)):
        judge(False, f"lef pin {name}", "not a port of the database")

    # obstructions over the die
    outline = kdb.Region(kdb.Box(*die))
    for layer in signal_layers:
        boxes = moved(macro["obstructions"].get(layer, []), shift_x, shift_y)
        covered = kdb.Region()
        for box in boxes:
            covered.insert(kdb.Box(*box[1:]))
        open_area = (outline - covered).area()
        judge(open_area == 0, f"lef obstruction {layer}",
              f"{len(boxes)} OBS rectangles, {open_area / dbu ** 2:.1f} um2 of the die left open")


# GDS

def read_layer_map():
    pins, labels, boundary = {}, {}, None
    with open(layer_map) as source:
        for line in source:
            words = line.split()
            if len(words) != 4:
                continue
            name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "DIEAREA":
                boundary = (number, datatype)
            elif name == "NAME":
                for purpose in purposes:
                    layer, _, kind = purpose.partition("/")
                    if kind == "LABEL":
                        labels[layer] = (number, datatype)
            elif "PIN" in purposes and "NET" not in purposes:
                pins[name] = (number, datatype)
    if not boundary:
        raise Unreadable(f"{layer_map}: no DIEAREA layer")
    return pins, labels, boundary


# top cell's boundary, pins and labels
def read_gds(dbu):
    import klayout.db as kdb

    pin_layers, label_layers, boundary_layer = read_layer_map()
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    if top is None:
        raise Unreadable(f"{gds_path}: no cell {design}")
    scale = layout.dbu * dbu

    def top_shapes(number, datatype):
        index = layout.find_layer(number, datatype)
        return [] if index is None else list(top.shapes(index).each())

    def to_dbu(box):
        return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    gds = {"boundary_layer": boundary_layer, "layers": set(pin_layers) & set(label_layers), "shapes": [],
           "labels": []}
    gds["boundary"] = [to_dbu(shape.bbox()) for shape in top_shapes(*boundary_layer) if not shape.is_text()]
    gds["extent"] = to_dbu(top.bbox())
    for layer in sorted(gds["layers"]):
        gds["shapes"] += [(layer, *to_dbu(shape.bbox())) for shape in top_shapes(*pin_layers[layer])
                          if not shape.is_text()]
        gds["labels"] += [(layer, shape.text_string, round(shape.text_pos.x * scale), round(shape.text_pos.y * scale))
                          for shape in top_shapes(*label_layers[layer]) if shape.is_text()]
    return gds


# pin shapes and labels
def compare_pins(kind, reference, ports, gds, dbu):
    shapes, labels = list(gds["shapes"]), list(gds["labels"])
    for name, port in ports.items():
        layers = sorted({shape[0] for shape in port["shapes"]})
        unmapped = [layer for layer in layers if layer not in gds["layers"]]
        if unmapped:
            judge(False, f"{kind} pin {name}", f"no pin or label layer for {' '.join(unmapped)} in {layer_map}")
            continue
        missing, shapes = match_shapes(port["shapes"], shapes)
        texts = [label for label in labels if label[1] == name]
        on_pin = [label for label in texts
                  if any(shape[0] == label[0] and inside(*label[2:], shape) for shape in port["shapes"])]
        labels = [label for label in labels if label[1] != name]
        faults = []
        if not port["shapes"]:
            faults.append(f"no shapes in {reference}")
        if missing:
            faults.append(f"{reference}'s shapes {describe(missing, dbu)} without a GDS pin shape")
        if not on_pin:
            faults.append(f"no label {name} on the pin ({len(texts)} elsewhere)")
        count = len(port["shapes"])
        judge(not faults, f"{kind} pin {name}", "; ".join(faults) if faults else
              f"{count} pin shape{'s' if count != 1 else ''} and the label on {' '.join(layers)}, as in {reference}")
    if shapes:
        judge(False, f"{kind} pin shapes",
              f"{len(shapes)} in the GDS of no pin in {reference}: {describe(shapes, dbu)}")
    return labels


def check_gds(gds, dbu, die, ports):
    note(f"gds: {gds_path} against {db_path}")

    # Take the outline from the top cell's prBoundary, which the DEF's DIEAREA becomes
    outline = gds["boundary"]
    number, datatype = gds["boundary_layer"]
    extent = " ".join(um(value, dbu) for value in gds["extent"])
    judge(len(outline) == 1 and same_box(outline[0], die), "gds boundary",
          f"prBoundary ({number}/{datatype}) " +
          (" ".join(um(value, dbu) for value in outline[0]) if len(outline) == 1 else f"in {len(outline)} shapes") +
          f", die {' '.join(um(value, dbu) for value in die)} um (layout's bounding box {extent})")

    labels = compare_pins("gds", "the database", ports, gds, dbu)
    if labels:
        judge(False, "gds labels", f"{len(labels)} of no port: " +
              ", ".join(f"{label[1]} on {label[0]}" for label in labels[:5]))


# The GDS cell's origin stands at the FOREIGN point of the LEF macro's coordinates
def check_lef_gds(macro, gds, dbu):
    note(f"lef-gds: {lef_path} against {gds_path}")
    shift_x, shift_y = (-value for value in macro["foreign"][1])
    left, bottom = -macro["origin"][0] + shift_x, -macro["origin"][1] + shift_y
    box = (left, bottom, left + macro["size"][0], bottom + macro["size"][1])
    outline = gds["boundary"]
    judge(len(outline) == 1 and same_box(outline[0], box), "lef-gds size",
          f"SIZE {um(macro['size'][0], dbu)} BY {um(macro['size'][1], dbu)} at " +
          " ".join(um(value, dbu) for value in box[:2]) + ", prBoundary " +
          (" ".join(um(value, dbu) for value in outline[0]) if len(outline) == 1 else f"in {len(outline)} shapes"))
    pins = {name: {"shapes": moved(pin["shapes"], shift_x, shift_y)} for name, pin in macro["pins"].items()}
    compare_pins("lef-gds", "the LEF", pins, gds, dbu)


# Liberty

# model SDC against the functional SDC
def check_model_sdc(corner, sdc_func):
    path = f"{handoff_dir}/model_{corner}.sdc"
    with open(sdc_func) as source:
        functional = source.read().rstrip("\n").split("\n")
    with open(path) as source:
        model = source.read().rstrip("\n").split("\n")
    kept = [line for line in functional if not re.match(r"\s*set_driving_cell\s", line)]
    same = model[:1] != [] and model[0].startswith("#") and model[1:] == kept
    dropped = len(functional) - len(kept)
    judge(same, f"model sdc {corner}", f"{path} " + ("is" if same else "is not") +
          f" {sdc_func} without its {dropped} set_driving_cell line" + ("s" if dropped != 1 else ""))


def liberty_tokens(text):
    pattern = re.compile(r'\s+|\\\n|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unreadable(f"Liberty text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield ("mark", match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


# nested Liberty groups
def read_liberty(path):
    with open(path) as source:
        tokens = list(liberty_tokens(source.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def arguments():
        values = []
        while (token := take()) != ("mark", ")"):
            if token != ("mark", ","):
                values.append(token[1])
        return values

    # Take a missing semicolon as read, since write_timing_model leaves one out after the cell's area
    def group(kind, args):
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while (token := take()) != ("mark", "}"):
            if token[0] != "word":
                raise Unreadable(f"{path}: {token[1]!r} where a name should stand in {kind} {args}")
            mark = take()
            if mark == ("mark", ":"):
                node["attrs"][token[1]] = take()[1]
            elif mark == ("mark", "("):
                values = arguments()
                if peek() == ("mark", "{"):
                    take()
                    node["groups"].append(group(token[1], values))
                    continue
                node["attrs"][token[1]] = values
            else:
                raise Unreadable(f"{path}: {mark[1]!r} after {token[1]} in {kind} {args}")
            if peek() == ("mark", ";"):
                take()
        return node

    if take() != ("word", "library") or take() != ("mark", "("):
        raise Unreadable(f"{path}: no library group")
    args = arguments()
    if take() != ("mark", "{"):
        raise Unreadable(f"{path}: no library group")
    library = group("library", args)
    if peek()[0] != "end":
        raise Unreadable(f"{path}: text after the library group")
    return library


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def unit(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


# Interpolate linearly between the two nearest points, and along the end segments outside the axis, as OpenSTA
# reads a table of one axis
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = next((i for i in range(1, len(axis) - 1) if x <= axis[i]), len(axis) - 1)
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def read_figures(corner):
    figures = {"ports": {}, "clocks": {}, "capacitance": {}, "check": {}, "output": {}, "combinational": {},
               "tree": {}}
    ended = False
    with open(f"{check_dir}/timing_{corner}.txt") as source:
        for number, line in enumerate(source, 1):
            words = line.split() or [""]
            kind = words[0]
            if ended:
                raise Unreadable(f"timing_{corner}.txt line {number}: {line.strip()!r} after the end")
            if kind == "corner" and words[1:] == [corner]:
                continue
            elif kind == "time_unit":
                figures["time_unit"] = float(words[1])
            elif kind == "port":
                figures["ports"][words[1]] = words[2]
            elif kind == "clock":
                figures["clocks"][words[2]] = words[1]
            elif kind == "capacitance":
                figures["capacitance"][words[1]] = float(words[2])
            elif kind == "check" and len(words) == 7:
                figures[kind][tuple(words[1:6])] = float(words[6])
            elif kind == "output" and len(words) == 6:
                figures[kind][tuple(words[1:5])] = float(words[5])
            elif kind == "combinational" and len(words) == 5:
                figures[kind][tuple(words[1:4])] = float(words[4])
            elif words == ["end"]:
                ended = True
            else:
                raise Unreadable(f"timing_{corner}.txt line {number}: {line.strip()!r}")
    if not ended or "time_unit" not in figures:
        raise Unreadable(f"timing_{corner}.txt without its time unit or its end")

    # network latency of each clock, min and max, from report_clock_latency
    path = f"{check_dir}/latency_{corner}.txt"
    clock = edges = None
    known = (r"\s*", r"\s*min\s+max", r"[-\d.]+\s+[-\d.]+\s+(source latency|latency)", r"\s*[-\d.]+\s+skew", r"-+")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if match := re.fullmatch(r"Clock (\S+)\s*", line):
                clock, edges = match.group(1), None
            elif match := re.fullmatch(r"(rise|fall) -> (rise|fall)\s*", line):
                edges = match.groups()
            elif match := re.match(r"( *)(-?[\d.]+) +network latency ", line):
                if not clock or not edges:
                    raise Unreadable(f"{path} line {number}: {line.strip()}")
                side = "max" if match.group(1) else "min"
                figures["tree"][(clock, side, *edges)] = float(match.group(2)) * figures["time_unit"]
            elif not any(re.fullmatch(pattern, line.rstrip("\n")) for pattern in known):
                raise Unreadable(f"{path} line {number}: {line.strip()!r}")
    return figures


def check_liberty(corner, percent, floor):
    path = f"{liberty_dir}/{design}_{corner}.lib"
    note(f"liberty: {path} against the database at {corner}")
    library = read_liberty(path)
    figures = read_figures(corner)
    time_unit = unit(library["attrs"].get("time_unit", ""), {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12})
    cap_unit = unit("".join(library["attrs"].get("capacitive_load_unit", [])), {"f": 1, "pf": 1e-12, "ff": 1e-15})
    templates = {node["args"][0]: node for node in library["groups"] if node["type"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if [node["args"] for node in cells] != [[design]]:
        raise Unreadable(f"{path}: cells {[node['args'] for node in cells]}, not {design} alone")
    pins = []
    for node in cells[0]["groups"]:
        if node["type"] == "pin":
            pins.append(node)
        elif node["type"] == "bus":
            pins += [inner for inner in node["groups"] if inner["type"] == "pin"]
    port_clock = figures["clocks"]

    def bar(rebuilt):
        return max(percent / 100 * abs(rebuilt), floor)

    def table_at(table, load):
        template = templates.get(table["args"][0] if table["args"] else "scalar")
        axis = table["attrs"].get("index_1") or (template["attrs"].get("index_1") if template else None)
        variable = template["attrs"].get("variable_1") if template else None
        values = numbers(table["attrs"].get("values", []))
        if len(values) == 1 and not axis:
            return values[0]
        if variable != "total_output_net_capacitance" or not axis or len(numbers(axis)) != len(values):
            raise Unreadable(f"{path}: {table['type']} table over {variable}, not compared")
        return interpolate([value * cap_unit for value in numbers(axis)], values, load)

    # Read the clock-to-output and combinational tables at the output's own load, where the model holds the block's
    # own delay. At any other load they add the driver's change in delay.
    def arcs(name, timing):
        kind = timing["attrs"].get("timing_type", "combinational")
        related = timing["attrs"].get("related_pin", name)
        tables = {node["type"]: node for node in timing["groups"]}
        load = figures["capacitance"].get(name, 0.0)
        opposite = {"rise": "fall", "fall": "rise"}
        found = []
        for rf in ("rise", "fall"):
            if match := re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
                edge = "rise" if match.group(2) == "rising" else "fall"
                key = ("check", name, port_clock.get(related), edge, match.group(1), rf)
                found.append((key, f"{rf}_constraint", 0.0, f"{match.group(1)} {rf} against {related} {edge}"))
            elif kind in ("rising_edge", "falling_edge"):
                edge = "rise" if kind == "rising_edge" else "fall"
                key = ("output", name, port_clock.get(related), edge, rf)
                found.append((key, f"cell_{rf}", load, f"clock-to-output {rf} from {related} {edge}"))
            elif kind == "combinational":
                found.append((("combinational", related, name, rf), f"cell_{rf}", load, f"{rf} from {related}"))
            elif match := re.fullmatch(r"(min|max)_clock_tree_path", kind):
                source = opposite[rf] if timing["attrs"].get("timing_sense") == "negative_unate" else rf
                key = ("tree", port_clock.get(name), match.group(1), source, rf)
                found.append((key, f"cell_{rf}", 0.0, f"{match.group(1)} clock insertion {rf}"))
            else:
                raise Unreadable(f"{path}: pin {name}: timing_type {kind} not compared")
        return [(key, tables[table], load, label) for key, table, load, label in found if table in tables]

    # compare each pin
    unmatched = {(kind, *key) for kind in ("check", "output", "combinational") for key in figures[kind]}
    compared = 0
    largest = (0.0, "", 0.0)
    nearest = (0.0, "")
    for pin in pins:
        name = pin["args"][0]
        item = f"liberty {corner} {name}"
        if name not in figures["ports"]:
            judge(False, item, "not a port of the database")
            continue
        faults = []
        worst = 0.0
        count = 0

        # capacitance within the bar or the file's rounding
        text = pin["attrs"].get("capacitance", "0")
        written = float(text) * cap_unit
        rebuilt = figures["capacitance"].get(name, 0.0)
        if abs(written - rebuilt) > max(percent / 100 * rebuilt, 0.5 * 10 ** -len(text.partition(".")[2]) * cap_unit):
            faults.append(f"capacitance {written * 1e12:.5f} pF, rebuilt {rebuilt * 1e12:.5f} pF")

        timings = [node for node in pin["groups"] if node["type"] == "timing"]
        for timing in timings:
            found = arcs(name, timing)
            if not found:
                faults.append(f"{timing['attrs'].get('timing_type')} arc without a table")
            for key, table, load, label in found:
                count += 1
                written = table_at(table, load) * time_unit
                rebuilt = figures[key[0]].get(key[1:])
                unmatched.discard(key)
                if rebuilt is None:
                    faults.append(f"{label}: {written * 1e9:.5f} ns, no such path in the block")
                    continue
                error = abs(written - rebuilt)
                worst = max(worst, error)
                largest = max(largest, (error, name, bar(rebuilt)))
                nearest = max(nearest, (error / bar(rebuilt), name))
                if error > bar(rebuilt):
                    faults.append(f"{label}: {written * 1e9:.5f} ns, rebuilt {rebuilt * 1e9:.5f} ns "
                                  f"({error * 1e12:.2f} ps apart, bar {bar(rebuilt) * 1e12:.2f} ps)")

        # clock insertion that the block has and the model leaves out
        kinds = {timing["attrs"].get("timing_type") for timing in timings}
        for side in sorted({key[1] for key in figures["tree"] if key[0] == port_clock.get(name)}):
            if f"{side}_clock_tree_path" not in kinds:
                faults.append(f"no {side}_clock_tree_path, which the block has")

        compared += count
        for fault in faults:
            judge(False, item, fault)
        if not faults:
            judge(True, item, f"{figures['ports'][name].lower()}, {count} arcs" +
                  (f", largest difference {worst * 1e12:.2f} ps" if count else ""))

    for key in sorted(unmatched):
        port = key[2] if key[0] == "combinational" else key[1]
        judge(False, f"liberty {corner} {port}", f"{' '.join(key)} in the block, not in the Liberty")
    for port in sorted(set(figures["ports"]) - {pin["args"][0] for pin in pins}):
        judge(False, f"liberty {corner} {port}", "port of the database without a pin")
    summary = f"liberty {corner}: {len(pins)} pins, {compared} arcs, largest difference {largest[0] * 1e12:.2f} ps"
    if largest[1]:
        summary += (f" at {largest[1]} (bar {largest[2] * 1e12:.2f} ps there), nearest the bar "
                    f"{100 * nearest[0]:.0f}% of it at {nearest[1]}")
    note(summary)


def main():
    os.makedirs(check_dir, exist_ok=True)
    corners, signal_layers, sdc_func = guarded("settings", settings) or ([], [], None)
    if "HANDOFF_CORNERS" in os.environ:
        corners = os.environ["HANDOFF_CORNERS"].split()
    if not corners:
        judge(False, "corners", "no corner to check")
    note(f"corners: {' '.join(corners)}")

    # LEF and GDS against the database, and the LEF against the GDS
    layout = None
    if not os.path.isfile(db_path):
        judge(False, "database", f"cannot run: no {db_path}")
    elif guarded("database", run_openroad, "layout", {"HANDOFF_DB": db_path}, [f"{check_dir}/layout.txt"]):
        layout = guarded("database", read_layout)
    macro = guarded("lef", read_lef, lef_path, layout[0]) if layout else None
    gds = guarded("gds", read_gds, layout[0]) if layout else None
    if macro:
        guarded("lef", check_lef, macro, *layout, signal_layers)
    if gds:
        guarded("gds", check_gds, gds, *layout)
    if macro and gds:
        guarded("lef-gds", check_lef_gds, macro, gds, layout[0])

    # Liberty against the block's own timing, one session per corner
    bar = guarded("bar", rebuilt_bar)
    if bar:
        percent, floor, source = bar
        note(f"bar: {percent:g}% of a time or {floor * 1e12:g} ps, from {source}")
    for corner in corners if bar else []:
        environment = {"HANDOFF_DB": db_path, "HANDOFF_CORNER": corner,
                       "HANDOFF_SPEF": f"{handoff_dir}/spef/{corner}.spef",
                       "HANDOFF_MODEL_SDC": f"{handoff_dir}/model_{corner}.sdc"}
        outputs = [f"{check_dir}/timing_{corner}.txt", f"{check_dir}/latency_{corner}.txt"]
        inputs = [db_path, environment["HANDOFF_SPEF"], environment["HANDOFF_MODEL_SDC"],
                  f"{liberty_dir}/{design}_{corner}.lib"]
        absent = [path for path in inputs if not os.path.isfile(path)]
        if absent:
            judge(False, f"liberty {corner}", f"cannot run: no {' '.join(absent)}")
            continue
        if sdc_func:
            guarded(f"model sdc {corner}", check_model_sdc, corner, sdc_func)
        if guarded(f"liberty {corner}", run_openroad, f"timing_{corner}", environment, outputs):
            guarded(f"liberty {corner}", check_liberty, corner, percent, floor)

    items = sorted(set(failures))
    if items:
        note(f"{len(failures)} failed in {len(items)} items: {' '.join(items[:10])}" +
             (" ..." if len(items) > 10 else ""))
        return 1
    note("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
