# Hand-off check on broken views

import importlib.util
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

design = "beamdemod"
handoff_dir = os.environ.get("HANDOFF_DIR", "build/handoff")
lef_path = os.environ.get("HANDOFF_LEF", f"{handoff_dir}/{design}.lef")
liberty_dir = os.environ.get("HANDOFF_LIBERTY_DIR", handoff_dir)
gds_path = os.environ.get("HANDOFF_GDS", f"build/final/{design}.gds")
bad_dir = os.environ.get("HANDOFF_BAD_DIR", "build/check_handoff/bad")
shift_um = 1.0
scale = 1.05


def say(text):
    print(f"bad-handoff: {text}", flush=True)


class Unusable(Exception):
    pass


# the check's own layer map and bar
def load_check():
    spec = importlib.util.spec_from_file_location("check_handoff", "flow/check_handoff.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def corners():
    if "HANDOFF_CORNERS" in os.environ:
        return os.environ["HANDOFF_CORNERS"].split()
    script = 'source flow/config.tcl; foreach {corner rules role} $corners {puts $corner}'
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()


# Move the first signal pin along its edge and widen the macro by a site
def break_lef():
    with open(lef_path) as source:
        lines = source.read().split("\n")
    pin = moved = size = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and words[1] == "SIGNAL" and moved is None:
            moved = pin
        elif words[:1] == ["SIZE"]:
            lines[index] = line.replace(words[1], f"{float(words[1]) + 0.46:g}", 1)
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["RECT"] and pin == moved and size:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            horizontal = abs(y0) < 1e-6 or abs(y1 - size[1]) < 1e-6
            dx, dy = (shift_um, 0.0) if horizontal else (0.0, shift_um)
            values = [x0 + dx, y0 + dy, x1 + dx, y1 + dy]
            lines[index] = line[:line.index("RECT")] + "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"
        elif words[:2] == ["END", pin]:
            pin = None
    if not moved or not size:
        raise Unusable(f"{lef_path} has no SIZE or no signal pin to move")
    with open(f"{bad_dir}/{design}.lef", "w") as out:
        out.write("\n".join(lines))
    say(f"lef: pin {moved} moved {shift_um:g} um along its edge, SIZE {size[0]:g} BY {size[1]:g} widened by 0.46 um")
    return moved, [f"lef pin {moved}", "lef size", f"lef-gds pin {moved}", "lef-gds size", "lef-gds pin shapes"]


# Move the last labelled signal pin of the top cell, shape and label, along the x axis
def break_gds(check, other):
    pin_layers, label_layers, _ = check.read_layer_map()
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell(design)
    if top is None:
        raise Unusable(f"{gds_path} has no cell {design}")
    step = round(shift_um / layout.dbu)
    labels = {}
    for layer in sorted(set(pin_layers) & set(label_layers)):
        index = layout.find_layer(*label_layers[layer])
        for shape in [] if index is None else top.shapes(index).each():
            if shape.is_text() and shape.text_string not in ("VPWR", "VGND", other):
                labels[shape.text_string] = (layer, shape)
    if not labels:
        raise Unusable(f"{gds_path} has no signal pin label")
    name = sorted(labels)[-1]
    layer, label = labels[name]
    pin_index = layout.find_layer(*pin_layers[layer])
    hit = [shape for shape in top.shapes(pin_index).each() if shape.bbox().contains(label.text_pos)]
    if not hit:
        raise Unusable(f"{gds_path}: no pin shape under the label {name}")
    for shape in hit + [label]:
        shape.transform(kdb.Trans(step, 0))
    layout.write(f"{bad_dir}/{design}.gds")
    say(f"gds: pin {name} moved {shift_um:g} um, {len(hit)} pin shape{'s' if len(hit) != 1 else ''} and its label "
        f"on {layer}")
    return [f"gds pin {name}", "gds pin shapes", f"lef-gds pin {name}"]


# Scale one arc of a corner's model by 5%: a setup margin, a clock-to-output table or a hold margin. The largest
# figure of its kind is taken, so that the change clears the bar twice over.
def break_liberty(corner, kind, percent, floor):
    path = f"{liberty_dir}/{design}_{corner}.lib"
    with open(path) as source:
        text = source.read()
    lines = text.split("\n")
    match = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not match:
        raise Unusable(f"{path}: no time_unit of 1ns or 1ps")
    time_unit = {"ns": 1e-9, "ps": 1e-12}[match.group(1)]
    wanted = {"setup": ("setup_rising", "rise_constraint"), "hold": ("hold_rising", "rise_constraint"),
              "output": ("rising_edge", "cell_rise")}[kind]
    pin = timing_type = table = best = None
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*(\w+)\((scalar|\w+)\) \{", line):
            table = match.group(1)
        elif (match := re.match(r'(\s*values\(")([^"]+)("\);)', line)) and (timing_type, table) == wanted:
            size = max(abs(float(value)) for value in match.group(2).split(","))
            if best is None or size > best[0]:
                best = (size, index, pin, match)
    if best is None:
        raise Unusable(f"{path} has no {kind} arc to break")
    size, index, pin, match = best
    bar = max(percent / 100 * size * time_unit, floor)
    if (scale - 1) * size * time_unit <= 2 * bar:
        raise Unusable(f"the largest {kind} arc of {path} is {size:g}, too small to clear the bar of {bar * 1e12:g} ps")
    values = ",".join(f"{float(value) * scale:.5f}" for value in match.group(2).split(","))
    lines[index] = f"{match.group(1)}{values}{match.group(3)}"
    with open(f"{bad_dir}/{design}_{corner}.lib", "w") as out:
        out.write("\n".join(lines))
    say(f"liberty {corner}: {kind} arc of {pin} ({size:g} at most) scaled by {scale:g}")
    return [f"liberty {corner} {pin}"]


def main():
    shutil.rmtree(bad_dir, ignore_errors=True)
    os.makedirs(bad_dir)

    # break the copies
    try:
        check = load_check()
        percent, floor, _ = check.rebuilt_bar()
        moved, expected = break_lef()
        expected += break_gds(check, moved)
        for index, corner in enumerate(corners()):
            expected += break_liberty(corner, ("setup", "output", "hold")[index % 3], percent, floor)
    except Exception as error:
        say(f"FAIL  cannot break the views: {type(error).__name__}: {error}")
        return 1

    # run the check on the copies
    log = f"{bad_dir}/check_handoff.log"
    say(f"flow/check_handoff.py on the broken copies, log in {log}")
    environment = {**os.environ, "HANDOFF_LEF": f"{bad_dir}/{design}.lef", "HANDOFF_GDS": f"{bad_dir}/{design}.gds",
                   "HANDOFF_LIBERTY_DIR": bad_dir, "HANDOFF_CHECK_DIR": f"{bad_dir}/check"}
    failed = set()
    with open(log, "w") as out:
        process = subprocess.Popen([sys.executable, "flow/check_handoff.py"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            out.write(line)
            if match := re.match(r"check-handoff: FAIL  (.+?): ", line):
                failed.add(match.group(1))
            if not line.startswith("check-handoff: pass"):
                print(line, end="", flush=True)
        process.wait()

    # each break caught, and nothing else
    faults = 0
    if process.returncode == 0:
        say("FAIL  the check passed the broken views")
        faults += 1
    for item in expected:
        if item in failed:
            say(f"caught '{item}'")
        else:
            say(f"FAIL  not caught '{item}'")
            faults += 1
    for item in sorted(failed - set(expected)):
        say(f"FAIL  failed on '{item}', which was not broken")
        faults += 1
    if faults:
        say(f"FAIL  {faults} fault" + ("s" if faults != 1 else ""))
        return 1
    say(f"PASS  all {len(expected)} breaks caught, nothing else failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
