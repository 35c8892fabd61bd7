#!/usr/bin/env python3
"""Hold the routed nets of a DEF as special wiring, and splice rerouted nets back.

The detailed router rips up every routed net in its first three passes, so a routed ECO that changes a few
thousand nets costs a whole detailed route. To route only the nets that an ECO changed, the ECO stage writes its
database as DEF, and this script turns every other routed net into a special net whose wiring has the same shapes,
which the router keeps as they are:

    eco_hold.py hold TECH_LEF IN.def OUT.def ROUTE_LIST [CELL_LEF ORIGINAL.def]

writes OUT.def with every routed net of IN.def under SPECIALNETS and the names of the nets left to route (regular
nets without wiring and with two or more pins) in ROUTE_LIST. Given the cell LEF and the DEF from before the ECO,
a net whose li1 or met1 metal lies on a cell that the ECO added, resized or moved is not held but routed again,
since the router cannot reach that cell's pins through held wiring. After the router has routed them,

    eco_hold.py splice IN.def ROUTED.def ROUTE_LIST OUT.def

writes IN.def again with the wiring that ROUTED.def gives each net in ROUTE_LIST (a DEF of the result, which the
flow does not read back: a design read from DEF is flat, and its extracted parasitics do not all reach its timing);

    eco_hold.py wires ROUTED.def ROUTE_LIST OUT.txt

writes that wiring as wire-encoder steps, which flow/eco_load.tcl gives the edited database; and

    eco_hold.py guides ORIGINAL.def IN.def ROUTE_LIST IN.guide OUT.guide

writes route guides for the nets in ROUTE_LIST. A net that had wiring in ORIGINAL.def (the routed database before
the ECO) is guided over the global-route cells that its old wiring used, which the held wiring leaves free, and
from there to any of its pins that lie outside them (a new diode, say); a net that had none keeps the guides of
the ECO's global route (IN.guide), which run wherever the global router found room, unless they leave the box of
the net's cells by more than DETOUR_CELLS gcells: then the box, widened by one gcell, on met1 to met4.

Regular wiring ends half a wire width past its end points unless a point gives its own extension; special wiring
takes the extension that each point gives. Each held segment is therefore written with its extension made
explicit, so that the router sees the same metal. A patch (RECT) becomes a special segment of the patch's size.
"""

import os
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in DEF units (nm), from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if line.startswith("LAYER ") and len(words) == 2 and layer is None:
                layer, routing = words[1], False
            elif layer is not None and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer is not None and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = int(round(float(words[1]) * 1000))
    if not widths:
        raise SystemExit(f"eco_hold: no routing layer widths in {tech_lef}")
    return widths


def sections(path):
    """Return the DEF as (lines before NETS, NETS entries, lines after NETS), and the SPECIALNETS bounds."""
    with open(path) as f:
        lines = f.read().split("\n")
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise SystemExit(f"eco_hold: unexpected line in NETS of {path}: {line[:80]}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"eco_hold: unterminated net in {path}")
    return lines[:start], entries, lines[end + 1:]


def readable(lines):
    """OpenROAD writes placement blockages as '+ SOFT + PARTIAL n', which its own DEF reader refuses; a partial
    blockage is soft already, so keep '+ PARTIAL n' alone."""
    return [re.sub(r"\+ SOFT (\+ PARTIAL )", r"\1", l) if l.lstrip().startswith("- PLACEMENT") else l for l in lines]


def net_name(entry):
    return entry[0].split()[1]


def split_entry(entry):
    """Header lines (name, pins, attributes) and routing statements of one NETS entry."""
    text = "\n".join(entry).rstrip()
    assert text.endswith(";")
    text = text[:-1]
    at = text.find("+ ROUTED")
    if at < 0:
        return text, []
    header, routing = text[:at], text[at + len("+ ROUTED"):]
    statements = [s.strip() for s in re.split(r"\bNEW\b", routing)]
    return header, [s for s in statements if s]


def pin_count(header):
    # pins are "( inst pin )" or "( PIN name )"; attributes follow the first "+"
    pins = header.split("+", 1)[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", pins))


def expand(statement, defined):
    """Split one regular routing statement into simple pieces (layer, points, tail), where points are (x, y, ext)
    with ext None unless the point gives one, and tail is None, ("V", via) at the last point or ("R", dx1, dy1, dx2,
    dy2) about it. A via inside a statement ends its piece, and the wire goes on from the via's point on the via's
    other layer, as DEF has it."""
    words = statement.split(None, 1)
    layer, rest = words[0], words[1] if len(words) > 1 else ""
    token = re.compile(r"\s*(?:\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)"
                       r"|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                       r"|([A-Za-z_][\w]*))")
    pieces = []
    points = []
    last_x = last_y = None
    pos = 0
    end = len(rest.rstrip())
    while pos < end:
        m = token.match(rest, pos)
        if not m or m.end() == pos:
            raise SystemExit(f"eco_hold: unparsed statement: {statement}")
        pos = m.end()
        if m.group(1) is not None:
            if "*" in (m.group(1), m.group(2)) and last_x is None:
                raise SystemExit(f"eco_hold: '*' at the first point of: {statement}")
            x = last_x if m.group(1) == "*" else int(m.group(1))
            y = last_y if m.group(2) == "*" else int(m.group(2))
            points.append((x, y, None if m.group(3) is None else int(m.group(3))))
            last_x, last_y = x, y
            continue
        if not points:
            raise SystemExit(f"eco_hold: via or patch before any point in: {statement}")
        if m.group(4) is not None:
            pieces.append((layer, points, ("R",) + tuple(int(m.group(i)) for i in range(4, 8))))
            points = [points[-1]]
            continue
        via = m.group(8)
        pieces.append((layer, points, ("V", via)))
        bottom, top = layers_of_via(via, layer, defined)
        if layer == bottom:
            layer = top
        elif layer == top:
            layer = bottom
        else:
            raise SystemExit(f"eco_hold: via {via} does not touch {layer} in: {statement}")
        points = [(last_x, last_y, None)]
    if not points and not pieces:
        raise SystemExit(f"eco_hold: no point in: {statement}")
    if len(points) > 1 or not pieces:
        pieces.append((layer, points, None))
    return pieces


def held_statements(statement, widths, defined=None):
    """Special wiring statements with the same shapes as one regular routing statement."""
    out = []
    for layer, points, tail in expand(statement, defined or {}):
        if layer not in widths:
            raise SystemExit(f"eco_hold: no width for layer {layer} in: {statement}")
        half = widths[layer] // 2
        points = [(x, y, half if e is None else e) for x, y, e in points]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                out.append(f"{layer} {widths[layer]} ( {xa - ea} {y1} ) ( {xb + eb} {y1} )")
            elif x1 == x2 and y1 != y2:
                (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                out.append(f"{layer} {widths[layer]} ( {x1} {ya - ea} ) ( {x1} {yb + eb} )")
            elif x1 == x2 and y1 == y2:
                e = max(e1, e2, half)
                out.append(f"{layer} {widths[layer]} ( {x1 - e} {y1} ) ( {x1 + e} {y1} )")
            else:
                raise SystemExit(f"eco_hold: diagonal segment in: {statement}")
        x, y, _ = points[-1]
        if tail is None:
            if len(points) == 1:
                raise SystemExit(f"eco_hold: a lone point in: {statement}")
        elif tail[0] == "R":
            xl, yl, xh, yh = x + tail[1], y + tail[2], x + tail[3], y + tail[4]
            if xh - xl >= yh - yl:
                width = yh - yl + (yh - yl) % 2
                yc = (yl + yh) // 2
                out.append(f"{layer} {width} ( {xl} {yc} ) ( {xh} {yc} )")
            else:
                width = xh - xl + (xh - xl) % 2
                xc = (xl + xh) // 2
                out.append(f"{layer} {width} ( {xc} {yl} ) ( {xc} {yh} )")
        else:
            # named on the via's bottom layer, so that a via reads the same whichever way the wire runs through it
            out.append(f"{layers_of_via(tail[1], layer, defined or {})[0]} 0 ( {x} {y} ) {tail[1]}")
    return out


def cell_sizes(cell_lef):
    sizes = {}
    macro = None
    with open(cell_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (int(round(float(words[1]) * 1000)), int(round(float(words[3].rstrip(";"))
                                                                                    * 1000)))
    return sizes


def components(lines):
    places = {}
    for line in lines:
        # attributes such as "+ SOURCE TIMING" (cells that repairs added) may come before the placement
        m = re.match(r"\s*- (\S+) (\S+) (?:\+ (?!PLACED|FIXED)\S+ \S+ )*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                     line)
        if m:
            places[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))
    return places


# A held net whose li1 or met1 metal comes this close to a new or moved cell is routed again, since the router
# cannot move held wiring off a pin that it has to reach
CELL_MARGIN = 300
TILE = 6900


def changed_cells(before_lines, def_original, cell_lef):
    """Outline boxes of the cells that the ECO added, resized or moved, indexed by tile."""
    sizes = cell_sizes(cell_lef)
    with open(def_original) as f:
        original = components(f.read().split("\n"))
    tiles = {}
    count = 0
    for name, (master, x, y, orient) in components(before_lines).items():
        if original.get(name) == (master, x, y, orient) or master not in sizes:
            continue
        w, h = sizes[master]
        box = (x - CELL_MARGIN, y - CELL_MARGIN, x + w + CELL_MARGIN, y + h + CELL_MARGIN)
        count += 1
        for tx in range(box[0] // TILE, box[2] // TILE + 1):
            for ty in range(box[1] // TILE, box[3] // TILE + 1):
                tiles.setdefault((tx, ty), []).append(box)
    return tiles, count


def covers_changed_cell(wiring, tiles):
    """Whether held wiring (special statements) puts li1 or met1 metal on a changed cell."""
    for statement in wiring:
        m = re.match(r"(\S+) (\d+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+) (-?\d+) \))?(?: (\S+))?$", statement)
        if not m:
            raise SystemExit(f"eco_hold: unparsed held statement: {statement}")
        layer, width = m.group(1), int(m.group(2))
        x1, y1 = int(m.group(3)), int(m.group(4))
        via = m.group(7)
        if m.group(5) is not None:
            if layer not in ("li1", "met1"):
                continue
            x2, y2 = int(m.group(5)), int(m.group(6))
            half = width // 2
            box = (min(x1, x2) - (half if y1 == y2 else half), min(y1, y2) - half,
                   max(x1, x2) + half, max(y1, y2) + half)
        elif via and (layer in ("li1", "met1") or via.startswith(("L1M1", "M1M2"))):
            box = (x1 - 200, y1 - 200, x1 + 200, y1 + 200)
        else:
            continue
        for tx in range(box[0] // TILE, box[2] // TILE + 1):
            for ty in range(box[1] // TILE, box[3] // TILE + 1):
                for c in tiles.get((tx, ty), ()):
                    if box[0] < c[2] and c[0] < box[2] and box[1] < c[3] and c[1] < box[3]:
                        return True
    return False


def hold(tech_lef, def_in, def_out, route_list, cell_lef=None, def_original=None):
    widths = layer_widths(tech_lef)
    before, entries, after = sections(def_in)
    defined = via_layers(before)
    tiles, changed = changed_cells(before, def_original, cell_lef) if cell_lef else ({}, 0)
    held, kept, to_route = [], [], []
    freed = 0
    for entry in entries:
        header, statements = split_entry(entry)
        name = net_name(entry)
        wiring = []
        for statement in statements:
            wiring.extend(held_statements(statement, widths, defined))
        if statements and tiles and covers_changed_cell(wiring, tiles):
            statements = []
            entry = [header.rstrip() + " ;"]
            freed += 1
        if not statements:
            kept.append(entry)
            if pin_count(header) >= 2 and "+ USE POWER" not in header and "+ USE GROUND" not in header:
                to_route.append(name)
            continue
        lines = [header.rstrip()]
        lines.append("      + ROUTED " + wiring[0])
        lines.extend("      NEW " + w for w in wiring[1:])
        lines.append("      ;")
        held.append(lines)
    out = []
    special_at = None
    for i, line in enumerate(readable(before)):
        if line.startswith("SPECIALNETS "):
            count = int(line.split()[1])
            out.append(f"SPECIALNETS {count + len(held)} ;")
            special_at = i
        elif line.startswith("END SPECIALNETS"):
            for lines in held:
                out.extend(lines)
            out.append(line)
        else:
            out.append(line)
    if special_at is None:
        raise SystemExit(f"eco_hold: no SPECIALNETS in {def_in}")
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out.extend(entry)
    out.append("END NETS")
    out.extend(after)
    with open(def_out, "w") as f:
        f.write("# Generated by flow/eco_hold.py from " + def_in + ": routed nets held as special wiring\n")
        f.write("\n".join(out))
    with open(route_list, "w") as f:
        f.write("\n".join(to_route) + "\n")
    print(f"eco_hold: {len(held)} nets held, {len(to_route)} to route ({freed} of them unwired here because their "
          f"li1 or met1 metal lies on one of {changed} new, resized or moved cells), "
          f"{len(kept) - len(to_route)} without wiring left alone")


def splice(def_in, def_routed, route_list, def_out):
    with open(route_list) as f:
        names = set(line.strip() for line in f if line.strip())
    _, routed_entries, _ = sections(def_routed)
    routed = {}
    for entry in routed_entries:
        name = net_name(entry)
        if name in names:
            routed[name] = entry
    before, entries, after = sections(def_in)
    out = readable(before)
    out.append(f"NETS {len(entries)} ;")
    replaced = unrouted = 0
    for entry in entries:
        name = net_name(entry)
        if name in names:
            new = routed.get(name)
            if new is None or not split_entry(new)[1]:
                unrouted += 1
                out.extend(entry)
            else:
                replaced += 1
                out.extend(new)
        else:
            out.extend(entry)
    out.append("END NETS")
    out.extend(after)
    with open(def_out, "w") as f:
        f.write("\n".join(out))
    print(f"eco_hold: {replaced} nets spliced, {unrouted} of {len(names)} left without wiring")
    if unrouted:
        print(f"eco_hold: warning: {unrouted} nets that were to be routed have no wiring")


def wire_paths(statement):
    """Encoder steps of one regular routing statement: its layer and a list of ('P', x, y[, ext]), ('V', via) and
    ('R', dx1, dy1, dx2, dy2), in the order in which the DEF gives them."""
    words = statement.split(None, 1)
    layer, rest = words[0], words[1] if len(words) > 1 else ""
    steps = []
    last_x = last_y = None
    pos = 0
    token = re.compile(r"\s*(?:\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)"
                       r"|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                       r"|([A-Za-z_][\w]*))")
    while pos < len(rest.rstrip()):
        m = token.match(rest, pos)
        if not m or m.end() == pos:
            raise SystemExit(f"eco_hold: unparsed routing statement: {statement}")
        if m.group(1) is not None:
            if "*" in (m.group(1), m.group(2)) and last_x is None:
                raise SystemExit(f"eco_hold: '*' at the first point of: {statement}")
            x = last_x if m.group(1) == "*" else int(m.group(1))
            y = last_y if m.group(2) == "*" else int(m.group(2))
            steps.append(("P", x, y) if m.group(3) is None else ("P", x, y, int(m.group(3))))
            last_x, last_y = x, y
        elif m.group(4) is not None:
            if last_x is None:
                raise SystemExit(f"eco_hold: patch before any point in: {statement}")
            steps.append(("R", int(m.group(4)), int(m.group(5)), int(m.group(6)), int(m.group(7))))
        else:
            if last_x is None:
                raise SystemExit(f"eco_hold: via before any point in: {statement}")
            steps.append(("V", m.group(8)))
        pos = m.end()
    if not steps:
        raise SystemExit(f"eco_hold: no point in: {statement}")
    return layer, steps


def wires(def_routed, route_list, out_path):
    """Write the wiring that ROUTED.def gives each net in ROUTE_LIST as encoder steps for flow/eco_load.tcl:
    'net NAME', then 'path LAYER' and one line a step ('P x y [ext]', 'V via', 'R dx1 dy1 dx2 dy2'), then 'end'."""
    with open(route_list) as f:
        names = [line.strip() for line in f if line.strip()]
    wanted = set(names)
    _, routed_entries, _ = sections(def_routed)
    found = 0
    unwired = []
    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco_hold.py wires from {def_routed}: wiring of the nets in {route_list}\n")
        for entry in routed_entries:
            name = net_name(entry)
            if name not in wanted:
                continue
            found += 1
            header, statements = split_entry(entry)
            if "+ SHIELD" in header or "+ NONDEFAULTRULE" in header or "+ VIRTUAL" in header:
                raise SystemExit(f"eco_hold: net {name} has wiring that the splice does not copy")
            if not statements:
                unwired.append(name)
                continue
            out.write(f"net {name}\n")
            for statement in statements:
                layer, steps = wire_paths(statement)
                out.write(f"path {layer}\n")
                for step in steps:
                    out.write(" ".join(str(v) for v in step) + "\n")
            out.write("end\n")
    missing = len(wanted) - found
    print(f"eco_hold: wiring of {found - len(unwired)} nets written, {len(unwired)} without wiring, "
          f"{missing} not in {def_routed}")
    if missing or unwired:
        print(f"eco_hold: warning: {missing + len(unwired)} of {len(wanted)} nets to route have no wiring")


def gcell_grid(lines):
    grid = {}
    for line in lines:
        m = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
        if m:
            grid[m.group(1)] = (int(m.group(2)), int(m.group(3)), int(m.group(4)))
    if set(grid) != {"X", "Y"}:
        raise SystemExit("eco_hold: no GCELLGRID for X and Y")
    return grid


def via_layers(lines):
    """Bottom and top routing layer of each via that a DEF's VIAS section defines."""
    layers = {}
    for line in lines:
        m = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
        if m:
            layers[m.group(1)] = (m.group(2), m.group(3))
    return layers


STACK = ["li1", "met1", "met2", "met3", "met4", "met5"]
# gcells by which a global-route guide may leave the box of its net's cells (guides); the environment's
# ECO_DETOUR_CELLS replaces it (tests/ecohold/run.py, on a grid of 4 by 4 gcells)
DETOUR_CELLS = int(os.environ.get("ECO_DETOUR_CELLS", "3"))


def layers_of_via(name, layer, defined):
    if name in defined:
        return defined[name]
    for prefix, pair in (("L1M1", ("li1", "met1")), ("M1M2", ("met1", "met2")), ("M2M3", ("met2", "met3")),
                         ("M3M4", ("met3", "met4")), ("M4M5", ("met4", "met5"))):
        if name.startswith(prefix):
            return pair
    raise SystemExit(f"eco_hold: unknown via {name} on {layer}")


def wiring_cells(statements, cell, defined):
    """(layer, column, row) of every global-route cell that a net's regular wiring touches."""
    cells = set()
    for statement in statements:
        for layer, points, tail in expand(statement, defined):
            for (x1, y1, _), (x2, y2, _) in zip(points, points[1:]):
                c1, r1 = cell(x1, y1)
                c2, r2 = cell(x2, y2)
                for c in range(min(c1, c2), max(c1, c2) + 1):
                    for r in range(min(r1, r2), max(r1, r2) + 1):
                        cells.add((layer, c, r))
            c, r = cell(*points[-1][:2])
            cells.add((layer, c, r))
            if tail is not None and tail[0] == "V":
                for via_layer in layers_of_via(tail[1], layer, defined):
                    cells.add((via_layer, c, r))
    return cells


def read_guides(path, names):
    guides = {}
    with open(path) as f:
        lines = [l.rstrip("\n") for l in f]
    i = 0
    while i < len(lines):
        name = lines[i]
        if i + 1 < len(lines) and lines[i + 1] == "(":
            j = i + 2
            boxes = []
            while lines[j] != ")":
                boxes.append(lines[j])
                j += 1
            if name in names:
                guides[name] = boxes
            i = j + 1
        else:
            i += 1
    return guides


def guides(def_original, def_in, route_list, guide_in, guide_out):
    with open(route_list) as f:
        names = [line.strip() for line in f if line.strip()]
    wanted = set(names)
    before, entries, _ = sections(def_in)
    grid = gcell_grid(before)
    defined = via_layers(before)
    x0, nx, step_x = grid["X"]
    y0, ny, step_y = grid["Y"]

    def cell(x, y):
        return (min(max((x - x0) // step_x, 0), nx - 1), min(max((y - y0) // step_y, 0), ny - 1))

    places = {}
    for line in before:
        m = re.match(r"\s*- (\S+) \S+ (?:\+ (?!PLACED|FIXED)\S+ \S+ )*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if m:
            places[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    pins = {}
    for entry in entries:
        name = net_name(entry)
        if name in wanted:
            header, _ = split_entry(entry)
            pins[name] = [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+", 1)[0])
                          if inst != "PIN"]
    _, original_entries, _ = sections(def_original)
    old = {}
    for entry in original_entries:
        name = net_name(entry)
        if name in wanted:
            _, statements = split_entry(entry)
            if statements:
                old[name] = wiring_cells(statements, cell, defined)
    fallback = read_guides(guide_in, wanted)
    out = []
    from_old = from_global = boxed = missing = 0
    for name in names:
        if name in old:
            cells = set(old[name])
            lower = [(c, r) for layer, c, r in cells if layer in ("met1", "met2")]
            pin_cells = set()
            for inst in pins.get(name, []):
                if inst not in places:
                    continue
                c, r = cell(*places[inst])
                pin_cells.add((c, r))
                if ("met1", c, r) in cells or ("met2", c, r) in cells or not lower:
                    continue
                nc, nr = min(lower, key=lambda p: abs(p[0] - c) + abs(p[1] - r))
                for layer in ("met1", "met2"):
                    for cc in range(min(c, nc), max(c, nc) + 1):
                        for rr in range(min(r, nr), max(r, nr) + 1):
                            cells.add((layer, cc, rr))
            # li1 only under met1, as the global router writes it: the router refuses a li1 guide on its own
            cells = {(layer, c, r) for layer, c, r in cells if layer != "li1" or ("met1", c, r) in cells}
            cells |= {("li1", c, r) for c, r in pin_cells if ("met1", c, r) in cells}
            out.append(name)
            out.append("(")
            for layer, c, r in sorted(cells, key=lambda t: (STACK.index(t[0]) if t[0] in STACK else 9, t[1], t[2])):
                xl, yl = x0 + c * step_x, y0 + r * step_y
                out.append(f"{xl} {yl} {xl + step_x} {yl + step_y} {layer}")
            out.append(")")
            from_old += 1
        elif name in fallback:
            # A global-route guide that leaves the box of the net's cells by more than DETOUR_CELLS gcells gives way
            # to that box, widened by one gcell, on met1 to met4: run eco-11's global route for guides sent a new
            # net of 9 pins within 110 by 710 um round the solver's region (617 guide boxes, 1.479 pF routed)
            spots = [cell(*places[inst]) for inst in pins.get(name, []) if inst in places]
            boxes = [tuple(int(v) for v in b.split()[:4]) for b in fallback[name]]
            if spots and boxes:
                cl, ch = min(c for c, _ in spots), max(c for c, _ in spots)
                rl, rh = min(r for _, r in spots), max(r for _, r in spots)
                gl = min(cell(b[0], b[1])[0] for b in boxes)
                gh = max(cell(b[2] - 1, b[3] - 1)[0] for b in boxes)
                hl = min(cell(b[0], b[1])[1] for b in boxes)
                hh = max(cell(b[2] - 1, b[3] - 1)[1] for b in boxes)
                if max(cl - gl, gh - ch, rl - hl, hh - rh) > DETOUR_CELLS:
                    out.append(name)
                    out.append("(")
                    for layer in ("li1", "met1", "met2", "met3", "met4"):
                        for c in range(max(cl - 1, 0), min(ch + 1, nx - 1) + 1):
                            for r in range(max(rl - 1, 0), min(rh + 1, ny - 1) + 1):
                                if layer == "li1" and (c, r) not in spots:
                                    continue
                                xl, yl = x0 + c * step_x, y0 + r * step_y
                                out.append(f"{xl} {yl} {xl + step_x} {yl + step_y} {layer}")
                    out.append(")")
                    boxed += 1
                    continue
            out.append(name)
            out.append("(")
            out.extend(fallback[name])
            out.append(")")
            from_global += 1
        else:
            missing += 1
    with open(guide_out, "w") as f:
        f.write("\n".join(out) + "\n")
    print(f"eco_hold: guides for {from_old} nets from their old wiring, {from_global} from the global route, "
          f"{boxed} from the box of their cells (global route more than {DETOUR_CELLS} gcells outside it), "
          f"{missing} without guides")
    if missing:
        print(f"eco_hold: warning: {missing} nets to route have no guides")


def main(argv):
    if len(argv) in (6, 8) and argv[1] == "hold":
        hold(*argv[2:])
    elif len(argv) == 6 and argv[1] == "splice":
        splice(*argv[2:])
    elif len(argv) == 5 and argv[1] == "wires":
        wires(*argv[2:])
    elif len(argv) == 7 and argv[1] == "guides":
        guides(*argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
