# Antenna ratios measured on the GDS, the SRAMs' own layout included
#
# check_antennas judges the routed database by its LEF abstracts, which state nothing of the
# metal, gates and drivers inside a macro, nor whether a LEF's gate area is a gate. This check
# extracts connectivity from the GDS itself, one manufacturing step at a time: at the step that
# etches a metal, only that metal and the layers below it join shapes, so a driver or diode
# protects a gate only once a metal at or below that step joins them. For each metal and the cut
# above it, the technology LEF's rules apply as written there:
#   metal: perimeter x THICKNESS over gate area, against ANTENNADIFFSIDEAREARATIO
#   cut:   cut area over gate area, against ANTENNADIFFAREARATIO
# where the limit is the rule's piecewise-linear function of the diffusion area that the net
# holds at that step (source and drain regions, and diodes; taps are supply).
#
# Gates are poly over diffusion. KLayout's antenna check, whose limit has the form
# r0 + k x diffusion, screens the nets in three passes that together hold every violation:
#   nets without diffusion, against the rule's value at zero;
#   all nets, against the rule's line through its third and fourth points;
#   all nets, against the rule's last value (for diffusion beyond its last point).
# The line is the rule itself from the third point on, so the check stops unless every
# diffusion shape is at least that large. Each screened net is then measured on its own shapes
# and judged against the rule's function, and named from the DEF's wires where one is given.
#
# usage: python3 scripts/antenna_gds.py --gds FILE --tlef FILE [--def FILE] [--report FILE]
#        [--threads N]
# Exit 0 when clean, 1 on a violation, 2 when the check cannot run.
import argparse
import re
import sys
import time

import klayout.db as pya

started = time.time()


def stop(message):
    print(f"antenna_gds: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser(description="antenna ratios of a GDS by the technology LEF's rules")
parser.add_argument("--gds", required=True)
parser.add_argument("--tlef", required=True)
parser.add_argument("--def", dest="def_path")
parser.add_argument("--report")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
gds_path = arguments.gds
tlef_path = arguments.tlef
def_path = arguments.def_path
report_path = arguments.report
thread_count = arguments.threads


# technology LEF: thickness and rule of each routing and cut layer
def read_rules(path):
    text = open(path).read()
    rules = {}
    for match in re.finditer(r"\n\s*LAYER (\S+)\n(.*?)\n\s*END \1\b", text, re.S):
        name, body = match.groups()
        rule = {}
        thickness = re.search(r"\bTHICKNESS ([\d.]+) ;", body)
        if thickness:
            rule["thickness"] = float(thickness.group(1))
        for key in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            pwl = re.search(r"\b" + key + r" PWL \((.*?)\) ;", body)
            if pwl:
                rule[key] = [tuple(map(float, pair.split()))
                             for pair in re.findall(r"\(\s*([-\d.]+\s+[-\d.]+)\s*\)", pwl.group(1))]
        for key in ("ANTENNASIDEAREARATIO", "ANTENNAAREARATIO", "ANTENNACUMAREARATIO",
                    "ANTENNACUMDIFFAREARATIO", "ANTENNACUMSIDEAREARATIO", "ANTENNAAREAFACTOR"):
            if re.search(r"\b" + key + r"\b", body):
                stop(f"layer {name} has {key}, which this check does not apply")
        rules[name] = rule
    return rules


def pwl_limit(points, diffusion):
    # the LEF's piecewise-linear function, holding its last value beyond its last point
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return points[-1][1]


rules = read_rules(tlef_path)
# GDS layers of the kit; the metal steps in order, each with the cut above it
gds_layers = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
              "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
              "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
              "via4": (71, 44), "met5": (72, 20)}
conductors = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
steps = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"),
         ("met4", "via4"), ("met5", None)]
for metal, cut in steps:
    if "ANTENNADIFFSIDEAREARATIO" not in rules.get(metal, {}) or "thickness" not in rules[metal]:
        stop(f"the technology LEF gives {metal} no side-area rule or no thickness")
    if cut and "ANTENNADIFFAREARATIO" not in rules.get(cut, {}):
        stop(f"the technology LEF gives {cut} no area rule")
    for points in [rules[metal]["ANTENNADIFFSIDEAREARATIO"]] + ([rules[cut]["ANTENNADIFFAREARATIO"]] if cut else []):
        if len(points) != 4 or points[0][1] != points[1][1]:
            stop(f"a rule of {metal} is not of the four-point form this check screens: {points}")

layout = pya.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu
index = {}
for name, spec in gds_layers.items():
    found = layout.find_layer(*spec)
    if found is None and name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
        stop(f"the GDS has no {name} layer {spec[0]}/{spec[1]}")
    index[name] = found if found is not None else layout.layer(*spec)

# The screens are exact from the rules' third point on.
third = min(rule[key][2][0] for rule in rules.values() for key in rule if key.startswith("ANTENNA"))
deep = pya.DeepShapeStore()
deep.threads = thread_count
source_drain = (pya.Region(top.begin_shapes_rec(index["diff"]), deep)
                - pya.Region(top.begin_shapes_rec(index["poly"]), deep))
smallest = source_drain.merged().with_area(None, int(third / dbu ** 2 + 0.5), False)
if not smallest.is_empty():
    stop(f"{smallest.count()} diffusion shapes are under {third} um2, where the screens are not exact")
del source_drain, smallest, deep


def inside_point(polygon):
    # a point strictly inside the polygon: the centre of one of its trapezoids
    part = polygon.decompose_trapezoids()[0]
    return part.bbox().center()


violations = []
for metal, cut in steps:
    l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
    l2n.threads = thread_count
    region = {name: l2n.make_polygon_layer(index[name], name) for name in ("diff", "poly", "licon")}
    region["gate"] = region["poly"] & region["diff"]
    region["sd"] = region["diff"] - region["poly"]
    l2n.register(region["gate"], "gate")
    l2n.register(region["sd"], "sd")
    stack = conductors[:conductors.index(metal) + 1] + ([cut] if cut else [])
    for name in stack:
        region[name] = l2n.make_polygon_layer(index[name], name)
    for name in ["gate", "poly", "sd", "licon"] + stack:
        l2n.connect(region[name])
    l2n.connect(region["gate"], region["poly"])
    l2n.connect(region["poly"], region["licon"])
    l2n.connect(region["sd"], region["licon"])
    l2n.connect(region["licon"], region["li1"])
    for lower, upper in zip(stack, stack[1:]):
        l2n.connect(region[lower], region[upper])
    l2n.extract_netlist()

    judged = [(metal, 0.0, rules[metal]["thickness"], rules[metal]["ANTENNADIFFSIDEAREARATIO"])]
    if cut:
        judged.append((cut, 1.0, 0.0, rules[cut]["ANTENNADIFFAREARATIO"]))
    for layer, area_factor, perimeter_factor, points in judged:
        slope = (points[3][1] - points[2][1]) / (points[3][0] - points[2][0])
        offset = points[2][1] - slope * points[2][0]
        screens = [(points[0][1], [region["sd"]]), (offset, [(region["sd"], slope)]),
                   (points[-1][1], [])]
        nets = {}
        for limit, diodes in screens:
            errors = l2n.antenna_check(region["gate"], 1.0, 0.0, region[layer], area_factor,
                                       perimeter_factor, limit, diodes)
            for polygon in errors.each():
                point = inside_point(polygon)
                net = l2n.probe_net(region[layer], point)
                if net is None:
                    stop(f"no net under a screened {layer} shape at {point}")
                key = (net.circuit().name, net.cluster_id)
                nets.setdefault(key, (net, point))
        for net, point in nets.values():
            gate = l2n.shapes_of_net(net, region["gate"], True).area() * dbu ** 2
            diffusion = l2n.shapes_of_net(net, region["sd"], True).merged().area() * dbu ** 2
            shapes = l2n.shapes_of_net(net, region[layer], True).merged()
            amount = (area_factor * shapes.area() * dbu ** 2 + perimeter_factor * shapes.perimeter() * dbu)
            if gate <= 0:
                stop(f"a screened net on {layer} at {point} has no gate")
            ratio = amount / gate
            limit = pwl_limit(points, diffusion)
            if ratio > limit:
                violations.append({"layer": layer, "ratio": ratio, "limit": limit, "gate": gate,
                                   "diffusion": diffusion, "circuit": net.circuit().name,
                                   "at": (point.x * dbu, point.y * dbu), "shapes": shapes})
    print(f"antenna_gds: {metal}{'/' + cut if cut else ''} judged, {len(violations)} violations so far, "
          f"{time.time() - started:.0f} s", flush=True)


# net names: the DEF's wires on the violating layer that lie on the violating shapes
def def_routes(path, wanted_layers):
    # yields (net, layer, x, y) for each point of each routed segment
    net = None
    layer = None
    last = None
    in_nets = False
    with open(path) as source:
        for line in source:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                layer = None
                continue
            position = 0
            if words[0] in ("+", "NEW") or (len(words) > 1 and words[1] in ("ROUTED", "FIXED")):
                for n, word in enumerate(words):
                    if word in ("ROUTED", "FIXED", "NEW") and n + 1 < len(words):
                        layer = words[n + 1]
                        last = None
                        position = n + 2
            if layer not in wanted_layers:
                continue
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(words[position:])):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                yield net, layer, x, y


pins = {}
if violations and def_path:
    wanted = {item["layer"] for item in violations}
    units = 1000
    with open(def_path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    scale = 1.0 / (units * dbu)
    found = [set() for _ in violations]
    boxes = [item["shapes"].bbox() for item in violations]
    for net, layer, x, y in def_routes(def_path, wanted):
        point = pya.Point(int(x * scale), int(y * scale))
        for n, item in enumerate(violations):
            if item["layer"] == layer and item["circuit"] == top.name and boxes[n].contains(point):
                if item["shapes"].interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).count():
                    found[n].add(net)
    with open(def_path) as source:
        text = source.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    names = set().union(*found)
    for block in section.split(";"):
        match = re.search(r"^\s*- (\S+)", block, re.M)
        if match and match.group(1).replace("\\", "") in names:
            head = block.split("+")[0]
            pins[match.group(1).replace("\\", "")] = [f"{inst}/{pin}" for inst, pin in
                                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    for item, nets in zip(violations, found):
        item["nets"] = sorted(nets)

lines = []
violations.sort(key=lambda item: -item["ratio"] / item["limit"])
for item in violations:
    nets = item.get("nets", [])
    if item["circuit"] != top.name:
        where = f"inside {item['circuit']}"
    else:
        where = "net " + (", ".join(nets) if nets else "unnamed")
    pin_list = [pin for net in nets for pin in pins.get(net, [])]
    lines.append(f"{item['layer']}: {where}: {item['ratio']:.0f} against {item['limit']:.0f} "
                 f"(gate {item['gate']:.4f} um2, diffusion {item['diffusion']:.4f} um2, "
                 f"at {item['at'][0]:.3f} {item['at'][1]:.3f})"
                 + (f" pins {' '.join(pin_list[:12])}" if pin_list else ""))
summary = (f"antenna_gds: {len(violations)} violations on li1 to met5 and mcon to via4 of {gds_path}, "
           f"{time.time() - started:.0f} s")
text = "\n".join(lines + [summary]) + "\n"
print(text, end="")
if report_path:
    with open(report_path, "w") as out:
        out.write(text)
sys.exit(1 if violations else 0)
