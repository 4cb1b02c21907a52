#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# Targets
UTILIZATION = {"placed": (0.43, 0.45), "final": (0.445, 0.455)}
OUTLINE_RATIO = (1.0, 1.25)
KEEPOUT_SIZE = 300.0
CHANNEL_MIN = 70.0
CLOCK_PIN_REACH = 100.0
SCAN_CHAINS = 8
SCAN_BALANCE = 0.25
TOP_SIGNAL_LAYER = "met4"
SUPPLY_PIN_LAYER = "met5"
LAYER_ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
READ_PORT_PINS = "dout1"
PIN_SIDES = [
    ("tdc_*", "left"),
    ("sym_*", "right"),
    ("rst_sym_n", "right"),
    ("s_axi_*", "bottom"),
    ("cfg_clk_out", "bottom"),
    ("scan_*", "bottom"),
    ("test_mode", "bottom"),
    ("clk_core", "top"),
    ("rst_n", "top"),
]
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.stage1\b")
SPARE_PREFIX = "spare_"
SPARE_REACH = 40.0
MACRO_HALO = 10.0

failures = []


def report(item, ok, detail=""):
    print(f"check_floorplan: {item}: {'ok' if ok else 'FAIL'}{' (' + detail + ')' if detail else ''}", flush=True)
    if not ok:
        failures.append(item)


def unescape(name):
    return name.replace("\\", "")


# LEF reading

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match[1], match[2]
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin[2])]
                pins[pin[1]] = rects
            masters[name] = {"width": float(size[1]), "height": float(size[2]),
                             "block": bool(re.search(r"CLASS\s+BLOCK", body)), "pins": pins}
    return masters


# DEF reading

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match[1]] = match[2]
    return sections


def statements(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))
    sections = def_sections(text)
    design = {"units": units, "die": die, "rows": rows, "components": {}, "pins": {}, "blockages": [],
              "wires": [], "nets": {}}

    for item in statements(sections.get("COMPONENTS", "")):
        parts = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
        design["components"][unescape(parts[0])] = {
            "master": parts[1],
            "status": place[1] if place else "UNPLACED",
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "orient": place[4] if place else None,
        }

    for item in statements(sections.get("PINS", "")):
        name = unescape(item.split()[0])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        design["pins"][name] = {
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "use": use[1] if use else "SIGNAL",
        }

    for item in statements(sections.get("BLOCKAGES", "")):
        layer = re.match(r"LAYER\s+(\S+)", item)
        kind = "placement" if item.startswith("PLACEMENT") else "layer"
        soft = "+ SOFT" in item
        for rect in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item):
            box = [float(v) / units for v in rect]
            design["blockages"].append({"kind": kind, "layer": layer[1] if layer else None, "soft": soft, "box": box})

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for item in statements(sections.get(section, "")):
            name = unescape(item.split()[0])
            head = item.split("+", 1)[0]
            if not special:
                design["nets"][name] = [(unescape(comp), unescape(pin))
                                        for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=NEW|\+|$)", item, re.S):
                layer, rest = routed[1], routed[2]
                width_match = re.match(r"\s*(\d+)", rest) if special else None
                width = float(width_match[1]) / units if width_match else 0.0
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    px = float(x) / units if x != "*" else points[-1][0]
                    py = float(y) / units if y != "*" else points[-1][1]
                    points.append((px, py))
                vias = re.findall(r"\)\s+([A-Za-z_]\w*)", rest)
                if points:
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    box = [min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2]
                    design["wires"].append({"net": name, "special": special, "layer": layer, "box": box, "vias": vias})
    return design


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def covers(a, b):
    return a[0] <= b[0] + 1e-6 and a[1] <= b[1] + 1e-6 and a[2] >= b[2] - 1e-6 and a[3] >= b[3] - 1e-6


def placed_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def read_edge(master, orient, pins):
    """Edge of the placed macro that a group of pins lies on."""
    rects = [rect for name, shapes in master["pins"].items() if re.match(rf"{pins}\[", name) for rect in shapes]
    if not rects:
        return None
    middle = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
    edge = "north" if middle > master["height"] / 2 else "south"
    if orient in ("FS", "S"):
        edge = {"north": "south", "south": "north"}[edge]
    return edge


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def read_setting(config, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(.*?)\s*$", Path(config).read_text(), re.M)
    return match[1] if match else None


# Checks

def check_outline(design):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report("outline ratio", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
           f"{x1 - x0:g} x {y1 - y0:g} um, {ratio:.3f}, target {OUTLINE_RATIO[0]} to {OUTLINE_RATIO[1]}")


def keepout_box(design):
    x0, y0, x1, y1 = design["die"]
    return [x1 - KEEPOUT_SIZE, y1 - KEEPOUT_SIZE, x1, y1]


def check_utilization(design, masters, row_height, stage):
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + row_height]
    keepout = keepout_box(design)
    clipped = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    keepout_area = max(0.0, clipped[2] - clipped[0]) * max(0.0, clipped[3] - clipped[1])
    area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_area
    used = 0.0
    missing = set()
    for component in design["components"].values():
        if re.search(r"__(fill|decap)", component["master"]) and "tapvpwrvgnd" not in component["master"]:
            continue
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        used += master["width"] * master["height"]
    report("masters known", not missing, ", ".join(sorted(missing)[:5]))
    utilization = used / area
    low, high = UTILIZATION[stage]
    report("utilization", low <= utilization <= high,
           f"{100 * utilization:.2f}% of {area / 1e6:.3f} mm2, target {100 * low:.1f}% to {100 * high:.1f}% at the {stage} stage")


def check_keepout(design, masters, tech_layers):
    keepout = keepout_box(design)
    inside = [name for name, c in design["components"].items()
              if c["x"] is not None and overlaps(placed_box(c, masters), keepout)]
    report("keep-out free of cells", not inside, ", ".join(inside[:5]))
    wires = [w for w in design["wires"] if overlaps(w["box"], keepout)]
    report("keep-out free of routing", not wires,
           ", ".join(f"{w['net']} on {w['layer']}" for w in wires[:5]))
    placement = any(b["kind"] == "placement" and not b["soft"] and covers(b["box"], keepout) for b in design["blockages"])
    report("keep-out placement blockage", placement)
    blocked = {b["layer"] for b in design["blockages"] if b["kind"] == "layer" and covers(b["box"], keepout)}
    open_layers = [layer for layer in tech_layers if layer not in blocked]
    report("keep-out routing blockage on every layer", not open_layers, ", ".join(open_layers))


def check_pins(design):
    x0, y0, x1, y1 = design["die"]
    keepout = keepout_box(design)
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"left": pin["x"] - x0, "right": x1 - pin["x"], "bottom": pin["y"] - y0, "top": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if expected and side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
        elif expected == "right" and pin["y"] >= keepout[1]:
            wrong.append(f"{name} beside the keep-out")
        elif name == "clk_core" and not 0 < keepout[0] - pin["x"] <= CLOCK_PIN_REACH:
            wrong.append(f"clk_core at x {pin['x']:g}, not within {CLOCK_PIN_REACH:g} um west of the keep-out")
    report("pins placed", not unplaced, ", ".join(unplaced[:5]))
    report("pin sides", not wrong, "; ".join(wrong[:5]))


def check_macros(design, masters):
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["block"]}
    report("macros present", bool(macros), f"{len(macros)} macros")
    if not macros:
        return
    boxes = {name: placed_box(c, masters) for name, c in macros.items()}
    middle = (min(b[1] for b in boxes.values()) + max(b[3] for b in boxes.values())) / 2

    # Read data faces the band
    wrong = []
    for name, component in macros.items():
        edge = read_edge(masters[component["master"]], component["orient"], READ_PORT_PINS)
        box = boxes[name]
        facing = "north" if (box[1] + box[3]) / 2 < middle else "south"
        if edge != facing:
            wrong.append(f"{name} {component['orient']} reads on its {edge} edge")
    report("macro orientation", not wrong, "; ".join(wrong[:5]))

    # Channels between macros, to the die edges and to the keep-out
    narrow = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if overlaps(p, q):
                narrow.append(f"{a} overlaps {b}")
                continue
            gap_x = max(q[0] - p[2], p[0] - q[2])
            gap_y = max(q[1] - p[3], p[1] - q[3])
            if max(gap_x, gap_y) < CHANNEL_MIN - 1e-6:
                narrow.append(f"{a} to {b} {max(gap_x, gap_y):.2f} um")
    x0, y0, x1, y1 = design["die"]
    keepout = keepout_box(design)
    for name, box in boxes.items():
        edges = {"west": box[0] - x0, "south": box[1] - y0, "east": x1 - box[2], "north": y1 - box[3]}
        for edge, gap in edges.items():
            if gap < CHANNEL_MIN - 1e-6:
                narrow.append(f"{name} to the {edge} edge {gap:.2f} um")
        gap = max(keepout[0] - box[2], keepout[1] - box[3])
        if gap < CHANNEL_MIN - 1e-6:
            narrow.append(f"{name} to the keep-out {gap:.2f} um")
    report("macro channels", not narrow, "; ".join(narrow[:5]), )
    print(f"check_floorplan: {len(macros)} macros, channels at least {CHANNEL_MIN:g} um by the LEF sizes", flush=True)


def check_layers(design, config):
    top = read_setting(config, "MAX_ROUTING_LAYER")
    report("MAX_ROUTING_LAYER setting", top == TOP_SIGNAL_LAYER, f"{top}, target {TOP_SIGNAL_LAYER}")
    limit = layer_index(TOP_SIGNAL_LAYER)
    high = [f"{w['net']} on {w['layer']}" for w in design["wires"]
            if not w["special"] and (layer_index(w["layer"]) > limit or any(v.lower().startswith("via4") for v in w["vias"]))]
    high += [f"pin {name} on {pin['layer']}" for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and layer_index(pin["layer"]) > limit]
    report(f"no signal above {TOP_SIGNAL_LAYER}", not high, "; ".join(high[:5]))
    supply = [f"{name} on {pin['layer']}" for name, pin in design["pins"].items()
              if pin["use"] in ("POWER", "GROUND") and pin["layer"] != SUPPLY_PIN_LAYER]
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report(f"supply pins on {SUPPLY_PIN_LAYER}", supplies and not supply, "; ".join(supply[:5]) or f"{len(supplies)} pins")


# Scan chains

SCAN_FLOP = re.compile(r"__s(e)?df")
LOCKUP = re.compile(r"__dlx")
PASS_CELL = re.compile(r"__(clk)?(dly)?(buf|inv)|__dlygate|__dlymetal")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def check_scan(design, stitched_required, used=frozenset()):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                continue
            if pin in OUTPUTS:
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    flops = [name for name, c in components.items()
             if SCAN_FLOP.search(c["master"]) and (not name.startswith(SPARE_PREFIX) or name in used)]
    if not flops:
        report("scan flops", not stitched_required, "none in the design")
        return
    if not any(("PIN", f"scan_in[{k}]") in pin_net for k in range(SCAN_CHAINS)):
        report("scan chains stitched", not stitched_required, "no scan_in port drives anything")
        return

    def output_net(comp):
        for pin in ("Q", "X", "Y"):
            if (comp, pin) in pin_net:
                return pin_net[(comp, pin)]
        return None

    def next_stops(net):
        """Scan inputs, lockup latches and ports reached from a net through buffers."""
        found, queue, seen = [], deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen or current is None:
                continue
            seen.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[comp]["master"]
                if SCAN_FLOP.search(master) and pin == "SCD":
                    found.append(("flop", comp))
                elif LOCKUP.search(master) and pin == "D":
                    found.append(("latch", comp))
                elif PASS_CELL.search(master) and pin == "A":
                    queue.append(output_net(comp))
        return found

    def source_cell(comp, pin):
        net = pin_net.get((comp, pin))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            cell, _ = driver[net]
            if not PASS_CELL.search(components[cell]["master"]):
                return cell
            net = pin_net.get((cell, "A"))
        return None

    def domain(comp):
        cell = source_cell(comp, "CLK" if (comp, "CLK") in pin_net else "CLK_N")
        if cell is None:
            return "unclocked"
        master = components[cell]["master"]
        if "dlclkp" in master:
            return f"gate {source_cell(cell, 'GATE') or cell}"
        return "root" if "__mux2" in master else f"cell {cell}"

    chains = []
    problems = []
    for k in range(SCAN_CHAINS):
        chain, latches, net, seen = [], [], pin_net.get(("PIN", f"scan_in[{k}]")), set()
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                problems.append(f"chain {k} branches or ends after {len(chain)} flops ({len(stops)} next stops)")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{k}]":
                    problems.append(f"chain {k} ends on {name}")
                break
            if name in seen:
                problems.append(f"chain {k} loops at {name}")
                break
            seen.add(name)
            if kind == "latch":
                latches.append(len(chain))
            else:
                chain.append(name)
            net = output_net(name)
        chains.append((chain, latches))
        print(f"check_floorplan: scan chain {k}: {len(chain)} flops, {len(latches)} lockup latches", flush=True)

    lengths = [len(chain) for chain, _ in chains]
    report("scan chain count", len([n for n in lengths if n]) == SCAN_CHAINS and not problems,
           "; ".join(problems[:5]) or f"{SCAN_CHAINS} chains")
    covered = sum(lengths)
    report("every scan flop on a chain", covered == len(flops), f"{covered} of {len(flops)}")
    spares_on = [flop for chain, _ in chains for flop in chain if flop.startswith(SPARE_PREFIX)]
    unused_on = [flop for flop in spares_on if flop not in used]
    if unused_on:
        report("no unused spare register on a chain", False, ", ".join(unused_on[:5]))
    if used:
        used_flops = sorted(name for name in used if name in flops)
        off = [name for name in used_flops if name not in spares_on]
        report("every used spare register on a chain", not off,
               "; ".join(off[:5]) or f"{len(used_flops)} used spare registers on chains")
    mean = covered / SCAN_CHAINS
    spread = max(abs(n - mean) / mean for n in lengths) if mean else 1.0
    report("scan chain balance", spread <= SCAN_BALANCE,
           f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.0f}% from the mean, target {100 * SCAN_BALANCE:.0f}%")

    # Each chain keeps to one domain, save where a lockup latch joins two
    joined = []
    unlatched = []
    for k, (chain, latches) in enumerate(chains):
        domains = [domain(flop) for flop in chain]
        changes = [i for i in range(1, len(domains)) if domains[i] != domains[i - 1]]
        if changes:
            joined.append(f"chain {k}: {len(set(domains))} domains")
        unlatched += [f"chain {k} at {chain[i]}" for i in changes if i not in latches]
    report("scan chains one domain each, or joined by a lockup latch", not unlatched,
           "; ".join(unlatched[:5]) or "; ".join(joined) or "no chain crosses a domain")
    ends = [f"chain {k} ends on {chain[-1]}" for k, (chain, _) in enumerate(chains)
            if chain and SYNC_FIRST_STAGE.search(chain[-1])]
    report("no chain ends on a synchronizer's first stage", not ends, "; ".join(ends))


def check_spares(design, masters, clusters_csv, used=frozenset()):
    """Spares against the plan's clusters: place, ties and keep-outs."""
    clusters = {}
    with open(clusters_csv) as file:
        header = file.readline().strip().split(",")
        if header[:4] != ["cluster", "mix", "x_um", "y_um"]:
            sys.exit(f"check_floorplan: error: unexpected header in {clusters_csv}")
        for line in file:
            fields = line.strip().split(",")
            clusters[fields[0]] = (float(fields[2]), float(fields[3]))
    components = design["components"]
    spares = {name: c for name, c in components.items() if name.startswith(SPARE_PREFIX)}
    report("spare cells present", bool(spares), f"{len(spares)} cells in {len(clusters)} clusters")
    if not spares:
        return

    # Each spare near its cluster's target
    far, unknown = [], []
    for name, component in spares.items():
        cluster = next((c for c in sorted(clusters, key=len, reverse=True)
                        if name.startswith(f"{SPARE_PREFIX}{c}_")), None)
        if cluster is None:
            unknown.append(name)
            continue
        box = placed_box(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        tx, ty = clusters[cluster]
        distance = ((x - tx) ** 2 + (y - ty) ** 2) ** 0.5
        if distance > SPARE_REACH:
            far.append(f"{name} {distance:.1f} um")
    report("spares in a planned cluster", not unknown, ", ".join(unknown[:5]))
    report(f"spares within {SPARE_REACH:g} um of their cluster", not far, "; ".join(far[:5]))

    # Clear of the keep-out, macro halos and placement blockages
    keepout = keepout_box(design)
    zones = [("keep-out", keepout)]
    for name, component in components.items():
        if component["master"] in masters and masters[component["master"]]["block"]:
            box = placed_box(component, masters)
            zones.append((f"halo of {name}", [box[0] - MACRO_HALO, box[1] - MACRO_HALO,
                                             box[2] + MACRO_HALO, box[3] + MACRO_HALO]))
    zones += [("placement blockage", b["box"]) for b in design["blockages"] if b["kind"] == "placement"]
    inside = [f"{name} in the {zone}" for name, component in spares.items()
              for zone, box in zones if overlaps(placed_box(component, masters), box)]
    report("spares clear of the keep-out, macro halos and placement blockages", not inside, "; ".join(inside[:5]))

    # Every input on the cluster's tie net, every output open
    ties = {}
    loose = []
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp in spares:
                ties.setdefault(comp, []).append((pin, net))
    unknown_used = sorted(name for name in used if name not in spares)
    if used:
        report("used spares are spares of the layout", not unknown_used, ", ".join(unknown_used[:5])
               or f"{len(used)} used")
    wired = []
    for name in sorted(used):
        if name not in spares:
            continue
        terms = ties.get(name, [])
        outputs = [pin for pin, _ in terms if pin in OUTPUTS]
        tied = [f"{name}/{pin}" for pin, net in terms if pin not in OUTPUTS
                and net.startswith(SPARE_PREFIX) and net.endswith("_lo")]
        if tied or not outputs:
            wired.append(", ".join(tied) or f"{name} drives no net")
    if used:
        report("used spares wired: no input on a tie net, an output on a net", not wired, "; ".join(wired[:5]))
    for name, component in spares.items():
        if name in used:
            continue
        for pin, net in ties.get(name, []):
            cluster = net[len(SPARE_PREFIX):-len("_lo")] if net.startswith(SPARE_PREFIX) and net.endswith("_lo") else None
            tied = cluster is not None and name.startswith(f"{SPARE_PREFIX}{cluster}_")
            if "conb" in component["master"]:
                if pin != "LO" or not tied:
                    loose.append(f"{name}/{pin} on {net}")
            elif pin in OUTPUTS or not tied:
                loose.append(f"{name}/{pin} on {net}")
        if "conb" not in component["master"] and not ties.get(name):
            loose.append(f"{name} unconnected")
    report("unused spare inputs on their cluster's tie net, outputs open" if used
           else "spare inputs on their cluster's tie net, outputs open", not loose, "; ".join(loose[:5]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unstitched", action="store_true", help="the scan chains are not stitched yet")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed allows room for the tree and repair cells; final holds the routed design to 45%%")
    parser.add_argument("--spares", help="cluster table of the spare cells, which the layout must hold")
    parser.add_argument("--used-spares", help="spares that a metal-only change wired into the function, one a line")
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.tech_lef, *args.lef, *([args.spares] if args.spares else []),
                 *([args.used_spares] if args.used_spares else [])]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: error: {path} not found")
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    masters = read_lef(args.lef)
    tech = Path(args.tech_lef).read_text()
    tech_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT)\s*;", tech, re.M)
    row_height = float(re.search(r"SITE\s+unithd\b.*?SIZE\s+\S+\s+BY\s+(\S+)", tech, re.S)[1])
    print(f"check_floorplan: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(design['pins'])} pins", flush=True)

    check_outline(design)
    check_utilization(design, masters, row_height, args.stage)
    check_keepout(design, masters, tech_layers)
    check_pins(design)
    check_macros(design, masters)
    check_layers(design, args.config)
    used = frozenset()
    if args.used_spares:
        if not args.spares:
            sys.exit("check_floorplan: error: --used-spares needs --spares")
        used = frozenset(line.strip() for line in Path(args.used_spares).read_text().splitlines() if line.strip())
        if not used:
            sys.exit(f"check_floorplan: error: {args.used_spares} names no spare")
    check_scan(design, not args.unstitched, used)
    if args.spares:
        check_spares(design, masters, args.spares, used)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} of the targets missed)", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
