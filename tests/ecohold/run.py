#!/usr/bin/env python3
"""Check flow/eco_hold.py on the small DEF of tests/cases/ecohold.

hold must turn net a's regular wiring into special wiring of the same metal (extensions made explicit, the patch
as a segment of its size, vias kept) and net e's too, whose statement goes on through its vias, leave b and c as regular nets, take the wiring off d (its met1 crosses the
new diode) and list b and d to route (c has one pin); guides must cover b's old wiring and reach its new diode,
and reach d's pins from its old wiring, and c (no old wiring) must keep a global-route guide near its cell and get
the box of its cell for one that detours; splice must put the routed b back and leave a alone; wires must give b's new
wiring as encoder steps, with the '*' of a point read as the point before.
With --bad, net a's first met2 point loses its extension of 0, so the held metal differs and the check must fail.
Prints PASS or FAIL and exits with 1 on FAIL or when a step cannot run. Writes under build/ecohold only.
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "ecohold")
OUT = os.path.join(ROOT, "build", "ecohold")
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")
CELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")

HELD_A = """    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 140 ( 1930 4000 ) ( 21070 4000 )
      NEW met2 140 ( 21000 4000 ) ( 21000 9070 )
      NEW met1 0 ( 21000 4000 ) M1M2_PR
      NEW li1 0 ( 2000 4000 ) L1M1_PR_MR
      NEW met2 140 ( 21000 8800 ) ( 21000 9000 )
      ;"""

HELD_E = """    - e + USE SIGNAL
      + ROUTED li1 0 ( 5000 8000 ) L1M1_PR_MR
      NEW met1 140 ( 4930 8000 ) ( 9070 8000 )
      NEW met1 0 ( 9000 8000 ) M1M2_PR
      NEW met2 140 ( 9000 7930 ) ( 9000 12070 )
      NEW met2 0 ( 9000 12000 ) M2M3_PR
      ;"""

WIRES_B = """net b
path met1
P 2000 17000
P 22500 17000
path li1
P 2000 17000
V L1M1_PR_MR
path li1
P 22500 17000
V L1M1_PR_MR
end
"""

GUIDE_D_HAS = ["13800 13800 20700 20700 met1", "0 0 6900 6900 met1", "20700 0 27600 6900 met2"]

GUIDE_B = """b
(
0 13800 6900 20700 li1
20700 13800 27600 20700 li1
0 13800 6900 20700 met1
6900 13800 13800 20700 met1
13800 13800 20700 20700 met1
20700 13800 27600 20700 met1
6900 13800 13800 20700 met2
6900 20700 13800 27600 met2
13800 13800 20700 20700 met2
20700 13800 27600 20700 met2
)
"""


def run(args, env=None):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "eco_hold.py")] + args,
                            capture_output=True, text=True, env=env)
    if result.returncode:
        print(result.stdout + result.stderr)
        raise SystemExit(f"FAIL: eco_hold.py {args[0]} exited with {result.returncode}")
    return result.stdout


def main():
    bad = "--bad" in sys.argv[1:]
    out = os.path.join(OUT, "bad") if bad else OUT
    os.makedirs(out, exist_ok=True)
    for lef in (TECH_LEF, CELL_LEF):
        if not os.path.exists(lef):
            raise SystemExit(f"FAIL: no LEF at {lef}")
    edit = os.path.join(CASE, "edit.def")
    if bad:
        with open(edit) as f:
            text = f.read()
        edit = os.path.join(out, "edit.def")
        with open(edit, "w") as f:
            f.write(text.replace("( 21000 4000 0 )", "( 21000 4000 )"))
    held, listed = os.path.join(out, "held.def"), os.path.join(out, "route_list.txt")
    guide, spliced = os.path.join(out, "route.guide"), os.path.join(out, "spliced.def")
    run(["hold", TECH_LEF, edit, held, listed, CELL_LEF, os.path.join(CASE, "original.def")])
    run(["guides", os.path.join(CASE, "original.def"), edit, listed, os.path.join(CASE, "edit.guide"), guide])
    run(["splice", edit, os.path.join(CASE, "routed.def"), listed, spliced])
    wires = os.path.join(out, "wires.txt")
    run(["wires", os.path.join(CASE, "routed.def"), listed, wires])

    misses = []
    with open(held) as f:
        held_text = f.read()
    if HELD_A not in held_text:
        misses.append("net a is not held with the same metal")
    if HELD_E not in held_text:
        misses.append("net e is not held with the same metal")
    for expected in ("SPECIALNETS 3 ;", "NETS 3 ;", "    - d ( u1 A ) ( u2 Y ) + USE SIGNAL ;", "    - b ( u3 Y ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;",
                     "    - PLACEMENT + PARTIAL 50.000000 RECT"):
        if expected not in held_text:
            misses.append(f"held DEF lacks: {expected}")
    with open(listed) as f:
        if f.read().split() != ["b", "d"]:
            misses.append("the route list is not b and d")
    with open(guide) as f:
        guide_text = f.read()
    if not guide_text.startswith(GUIDE_B):
        misses.append("b's guides differ")
    d_guide = guide_text[len(GUIDE_B):].split("\n")
    if d_guide[:2] != ["d", "("] or any(box not in d_guide for box in GUIDE_D_HAS):
        misses.append("d's guides do not cover its old wiring and pins")
    with open(spliced) as f:
        spliced_text = f.read()
    for expected in ("      + ROUTED met1 ( 2000 17000 ) ( 22500 * )", "NETS 5 ;",
                     "      NEW met2 ( 21000 9000 ) RECT ( -70 -200 70 0 ) ;"):
        if expected not in spliced_text:
            misses.append(f"spliced DEF lacks: {expected}")

    with open(wires) as f:
        wires_text = f.read()
    if wires_text.split("\n", 1)[1] != WIRES_B:
        misses.append("b's encoder steps differ")

    # c has no old wiring: a global-route guide that leaves the box of its cell (u3, gcell 0, 2) by more than
    # ECO_DETOUR_CELLS gcells gives way to that box widened by one gcell; one within it is kept
    only_c = os.path.join(out, "route_list_c.txt")
    with open(only_c, "w") as f:
        f.write("c\n")
    env = dict(os.environ, ECO_DETOUR_CELLS="1")
    for case, expect_box in (("detour", True), ("near", False)):
        guide_c = os.path.join(out, f"{case}_c.guide")
        shown = run(["guides", os.path.join(CASE, "original.def"), edit, only_c,
                     os.path.join(CASE, f"{case}.guide"), guide_c], env)
        with open(guide_c) as f:
            lines = f.read().split("\n")
        with open(os.path.join(CASE, f"{case}.guide")) as f:
            given = f.read().split("\n")
        if expect_box:
            box = ["c", "(", "0 13800 6900 20700 li1"] + [
                f"{c * 6900} {r * 6900} {c * 6900 + 6900} {r * 6900 + 6900} {layer}"
                for layer in ("met1", "met2", "met3", "met4") for c in (0, 1) for r in (1, 2, 3)] + [")", ""]
            if lines != box or "1 from the box of their cells" not in shown:
                misses.append("c's detouring guide is not replaced by the box of its cell")
        elif lines != given or "1 from the global route" not in shown:
            misses.append("c's guide within the box is not kept")

    for miss in misses:
        print(f"ecohold: {miss}")
    if misses:
        print(f"FAIL: {len(misses)} expectations missed" + (" (broken input)" if bad else ""))
        sys.exit(1)
    print("PASS: held metal, route list, guides, splice and encoder steps as expected")


if __name__ == "__main__":
    main()
