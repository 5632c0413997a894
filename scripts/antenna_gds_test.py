# Test of scripts/antenna_gds.py on small layouts drawn here, with known ratios
#
# Each case draws one transistor gate of 0.2 um2 whose poly rises through every contact to a
# met3 wire of the given length, 0.3 um wide, and runs the check on it with the kit's technology
# LEF. At met3's thickness of 0.8 um a wire of L um has a side area of 0.8 x (2 L + 0.6) um2.
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tlef = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
layers = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
          "via3": (70, 44), "met4": (71, 20)}


def draw(path, wire, diode=None, diode_joined_on="li1", extra_diff=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")

    def box(name, x1, y1, x2, y2):
        top.shapes(layout.layer(*layers[name])).insert(
            db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    # transistor: diffusion 2 x 1, poly 0.2 wide across it, gate 0.2 um2
    box("diff", 0, 0, 2, 1)
    box("poly", 0.9, -0.5, 1.1, 1.5)
    # poly pad and the stack up to met3
    box("poly", 0.7, 1.5, 1.3, 2.1)
    for name in ("licon", "li1", "mcon", "met1", "via", "met2", "via2"):
        box(name, 0.8, 1.6, 1.2, 2.0)
    box("met3", 0.85, 1.65, 0.85 + wire, 1.95)
    if diode:
        # diode of the given area, joined to the gate's net on li1 or, through met4, above met3
        side = diode ** 0.5
        box("diff", 10, 10, 10 + side, 10 + side)
        box("licon", 10, 10, 10 + min(side, 0.17), 10 + min(side, 0.17))
        box("li1", 10, 10, 10 + side, 10 + side)
        if diode_joined_on == "li1":
            box("li1", 1.0, 1.6, 10.2, 2.0)
            box("li1", 10.0, 1.6, 10.4, 10.2)
        else:
            for name in ("mcon", "met1", "via", "met2", "via2", "met3", "via3"):
                box(name, 10, 10, 10.17, 10.17)
            box("via3", 1.0, 1.7, 1.2, 1.9)
            box("met4", 1.0, 1.6, 10.3, 10.3)
    if extra_diff:
        box("diff", 30, 30, 30 + extra_diff, 31)
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, os.path.join(root, "scripts/antenna_gds.py"), "--gds", path,
                             "--tlef", tlef, "--threads", "1"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


failures = 0


def expect(name, code, output, want_code, pattern=None):
    global failures
    ok = code == want_code and (pattern is None or re.search(pattern, output, re.M))
    print(f"{'pass' if ok else 'FAIL'} {name}: exit {code}")
    if not ok:
        failures += 1
        print(output)


with tempfile.TemporaryDirectory() as work:
    gds = os.path.join(work, "case.gds")

    # 40 um of met3: ratio 0.8 x 80.6 / 0.2 = 322.4, under 400
    draw(gds, 40)
    expect("short wire, no diffusion", *run(gds), 0, r"^antenna_gds: 0 violations")

    # 60 um: 0.8 x 120.6 / 0.2 = 482.4 over 400, on met3 only
    draw(gds, 60)
    expect("long wire, no diffusion", *run(gds), 1,
           r"^met3: net unnamed: 482 against 400 \(gate 0\.2000 um2, diffusion 0\.0000 um2")

    # a diode of 1 um2 joined on li1 raises met3's limit to 2609 + 400 x (1 - 0.0225) = 3000
    draw(gds, 60, diode=1.0)
    expect("long wire, diode on li1", *run(gds), 0, r"^antenna_gds: 0 violations")

    # 800 um: 0.8 x 1600.6 / 0.2 = 6402.4, over 3000 even with the diode
    draw(gds, 800, diode=1.0)
    expect("very long wire, diode on li1", *run(gds), 1, r"^met3: net unnamed: 6402 against 3000 ")

    # the same diode joined only through met4 protects nothing while met3 is etched
    draw(gds, 60, diode=1.0, diode_joined_on="met4")
    expect("long wire, diode joined on met4", *run(gds), 1, r"^met3: net unnamed: 482 against 400 ")

    # a diffusion shape under 0.0225 um2 leaves the screens inexact: the check stops
    draw(gds, 40, extra_diff=0.01)
    expect("diffusion under the rule's third point", *run(gds), 2, r"diffusion shapes are under")

    # a GDS without the kit's layers cannot be judged
    empty = db.Layout()
    empty.create_cell("top").shapes(empty.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
    empty.write(gds)
    expect("no kit layers", *run(gds), 2, r"has no diff layer")

print(f"antenna_gds_test: {failures} failures")
sys.exit(1 if failures else 0)
