#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py
# Floorplan and scan checks of the placed block
# ===========================================================================
"""Holds the placed block and the flow's settings to the floorplan and scan
targets; any item that fails or cannot be read fails the check."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

UTILIZATION = 54.0          # % of the core at synthesis, cells plus macros
UTILIZATION_TOLERANCE = 1.0
ASPECT = (1.386, 1.414)
CHAINS = 16
CHANNEL = 10.0              # um of free core at every macro pin edge
EDGE_TOLERANCE = 0.5        # um between a macro and the core edge it sits on
PIN_LAYERS = ("M4", "M5", "M6", "M7")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
MACRO_ORIENTATIONS = ("R0", "MY")
SETTINGS = ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X",
            "MACRO_ROWS_HALO_Y", "IO_PLACER_H", "IO_PLACER_V", "PLANNED_CELL_AREA")


# ---------------------------------------------------------------------------
# Extraction, inside openroad -python
# ---------------------------------------------------------------------------
def extract(odb_path, synthesized_path, output_path):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None or database.getChip() is None:
            raise RuntimeError(f"cannot read {path}")
        return database.getChip().getBlock()

    block = load(odb_path)
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    def area(master):
        return master.getWidth() * master.getHeight() / scale / scale

    def is_buffer(inst):
        name = inst.getMaster().getName()
        return re.match(r"(BUF|INV|HB)", name) is not None

    def output_net(inst):
        for term in inst.getITerms():
            if term.isOutputSignal():
                return term.getNet()
        return None

    def loads(net):
        """Pins and ports fed by a net, through buffers and inverters."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for term in current.getITerms():
                if term.isOutputSignal():
                    continue
                inst = term.getInst()
                if is_buffer(inst):
                    stack.append(output_net(inst))
                else:
                    found.append([term.getMTerm().getName(), inst.getName(), inst.getMaster().getName()])
            for port in current.getBTerms():
                if port.getIoType() == "OUTPUT":
                    found.append(["PORT", port.getName(), ""])
        return found

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]

    facts["macros"], facts["cells"] = [], []
    cell_area = 0.0
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [box(term.getBBox()) for term in inst.getITerms()
                    if term.getSigType() not in ("POWER", "GROUND")]
            facts["macros"].append({
                "name": inst.getName(), "master": master.getName(),
                "orientation": inst.getOrient(), "box": box(inst.getBBox()),
                "status": inst.getPlacementStatus(),
                "pin_x": sum((pin[0] + pin[2]) / 2 for pin in pins) / max(len(pins), 1)})
        else:
            cell_area += area(master)
            facts["cells"].append([master.getName(), box(inst.getBBox()), inst.isPlaced()])
            if master.getName().startswith("SDFH"):
                flops[inst.getName()] = inst
    facts["placed_cell_area"] = cell_area

    facts["ports"] = []
    for port in block.getBTerms():
        shapes = [[shape.getTechLayer().getName()] + box(shape)
                  for pin in port.getBPins() for shape in pin.getBoxes()]
        facts["ports"].append({"name": port.getName(), "shapes": shapes,
                               "signal": port.getSigType() not in ("POWER", "GROUND")})

    # chains from scan_in[i] to scan_out[i]
    chains = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain, end, problem, seen = [], None, None, set()
        while net is not None and problem is None and end is None:
            targets = loads(net)
            scan_inputs = [t for t in targets if t[0] == "SI" and t[2].startswith("SDFH")]
            outputs = [t[1] for t in targets if t[0] == "PORT" and t[1].startswith("scan_out")]
            if len(scan_inputs) == 1 and not outputs:
                name = scan_inputs[0][1]
                if name in seen:
                    problem = f"loop at {name}"
                    break
                seen.add(name)
                chain.append(name)
                net = flops[name].findITerm("QN").getNet()
            elif not scan_inputs and len(outputs) == 1:
                end = outputs[0]
            else:
                problem = f"{len(scan_inputs)} scan inputs and ports {outputs} after {len(chain)} flops"
        chains.append({"flops": chain, "end": end, "problem": problem})
    facts["chains"] = chains
    facts["scan_flops"] = sorted(flops)

    enable = block.findBTerm("scan_en")
    enabled = loads(enable.getNet()) if enable and enable.getNet() else []
    facts["scan_enabled"] = sorted(t[1] for t in enabled if t[0] == "SE" and t[2].startswith("SDFH"))

    synthesized = load(synthesized_path)
    synthesized_scale = synthesized.getDbUnitsPerMicron()
    facts["synthesized_cell_area"] = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight() / synthesized_scale ** 2
        for inst in synthesized.getInsts() if not inst.getMaster().isBlock())

    with open(output_path, "w") as handle:
        json.dump(facts, handle)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.strip())
            if match:
                values = shlex.split(match.group(2))
                settings[match.group(1)] = values[0] if values else ""
    return settings


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin and b[0] < a[2] + margin
            and a[1] < b[3] + margin and b[1] < a[3] + margin)


def run_checks(facts, settings):
    results = []

    def item(name, passed, detail):
        results.append((name, bool(passed), detail))

    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    macros = facts["macros"]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)

    # settings
    missing = [name for name in SETTINGS if name not in settings]
    item("settings", not missing, f"missing {missing}" if missing else "all read")
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    item("routing_layers", top == "M7" and bottom in SIGNAL_LAYERS,
         f"signals on {bottom} to {top}, wanted M1 to M7 at most")
    placer_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    item("pin_layer_settings", placer_layers and all(l in PIN_LAYERS for l in placer_layers),
         f"pin layers {placer_layers}")
    try:
        halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    except (KeyError, ValueError):
        halo = None
    item("halo_settings", halo is not None and halo >= 1.0, f"row halo {halo} um")

    # outline and utilization
    die_aspect, core_aspect = width / height, core_width / core_height
    item("die_aspect", ASPECT[0] <= die_aspect <= ASPECT[1],
         f"{width:.3f} x {height:.3f} um, {die_aspect:.4f}")
    item("core_aspect", ASPECT[0] <= core_aspect <= ASPECT[1],
         f"{core_width:.3f} x {core_height:.3f} um, {core_aspect:.4f}")
    planned = settings.get("PLANNED_CELL_AREA", "")
    try:
        cell_area = float(planned) if planned else facts["synthesized_cell_area"]
    except ValueError:
        cell_area = None
    if cell_area is None:
        item("utilization", False, f"PLANNED_CELL_AREA '{planned}' unreadable")
    else:
        utilization = 100.0 * (cell_area + macro_area) / core_area
        source = "planned" if planned else "synthesized"
        item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
             f"{utilization:.1f}% ({source} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2,"
             f" core {core_area:.0f} um2)")
    placed = 100.0 * (facts["placed_cell_area"] + macro_area) / core_area
    item("placed_utilization", True, f"{placed:.1f}% with scan, taps and repair")

    # macros
    names = sorted(m["name"] for m in macros)
    roles = {role: [m for m in macros if m["name"].startswith(role)]
             for role in ("u_tone_p", "u_est_c", "u_res_c")}
    counts = {role: len(found) for role, found in roles.items()}
    item("macros", counts == {"u_tone_p": 2, "u_est_c": 3, "u_res_c": 3} and len(macros) == 8,
         f"{len(macros)} macros {names}")
    bad = [f"{m['name']} {m['orientation']}" for m in macros if m["orientation"] not in MACRO_ORIENTATIONS]
    item("macro_orientation", not bad and macros, f"not R0 or MY: {bad}" if bad else "R0 or MY")
    bad = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    item("macro_fixed", not bad, f"movable: {bad}" if bad else "all fixed")
    bad = [m["name"] for m in macros
           if m["box"][0] < core[0] - 1e-3 or m["box"][1] < core[1] - 1e-3
           or m["box"][2] > core[2] + 1e-3 or m["box"][3] > core[3] + 1e-3]
    bad += [f"{a['name']}/{b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:]
            if overlaps(a["box"], b["box"])]
    item("macro_inside", not bad, f"outside or overlapping: {bad}" if bad else "inside the core, apart")

    halo_value = halo if halo is not None else 0.0
    bad = [m["name"] for m in macros for row in facts["rows"]
           if overlaps(row, m["box"], halo_value - 1e-3)]
    item("halo_rows", halo is not None and not bad,
         f"rows within {halo_value} um of {sorted(set(bad))}" if bad else f"rows keep {halo_value} um")
    bad = [f"{cell[0]}@{cell[1][0]:.1f},{cell[1][1]:.1f}" for cell in facts["cells"] for m in macros
           if overlaps(cell[1], m["box"], halo_value - 1e-3)]
    item("halo_cells", not bad, f"{len(bad)} cells in halos, e.g. {bad[:3]}" if bad else "no cell in a halo")

    bad = []
    for m in macros:
        left, bottom, right, top = m["box"]
        facing_west = m["pin_x"] - left < right - m["pin_x"]
        channel = ([left - CHANNEL, bottom, left, top] if facing_west
                   else [right, bottom, right + CHANNEL, top])
        blocked = [o["name"] for o in macros if o is not m and overlaps(channel, o["box"])]
        if channel[0] < core[0] - 1e-3 or channel[2] > core[2] + 1e-3 or blocked:
            bad.append(f"{m['name']} ({'west' if facing_west else 'east'}) {blocked}")
    item("pin_channels", not bad and macros, f"under {CHANNEL} um: {bad}" if bad else f"{CHANNEL} um free")

    def centre(m):
        return (m["box"][0] + m["box"][2]) / 2

    north = [m for m in macros if core[3] - m["box"][3] <= EDGE_TOLERANCE]
    south = [m for m in macros if m["box"][1] - core[1] <= EDGE_TOLERANCE]
    bad = [m["name"] for m in roles["u_tone_p"]
           if m not in north or centre(m) > core[0] + core_width / 3]
    bad += [m["name"] for m in roles["u_est_c"] if m not in north or centre(m) < core[0] + core_width / 2]
    bad += [m["name"] for m in roles["u_res_c"] if m not in south]
    item("macro_places", not bad, f"misplaced: {bad}" if bad else
         "tones north in the west third, estimates north in the east half, residuals south")
    bad = [f"{a['name']}/{b['name']}" for a in north for b in south
           if a["box"][0] < b["box"][2] and b["box"][0] < a["box"][2]]
    item("macro_columns", not bad, f"columns closed by both rows: {bad}" if bad else "no column under both rows")

    # pins
    def side(shape):
        layer, left, bottom, right, top = shape
        if abs(left - die[0]) < 1e-3:
            return "west"
        if abs(right - die[2]) < 1e-3:
            return "east"
        if abs(bottom - die[1]) < 1e-3:
            return "south"
        if abs(top - die[3]) < 1e-3:
            return "north"
        return "inside"

    def wanted(name):
        if name.startswith("in_"):
            return "west"
        if name.startswith("out_"):
            return "east"
        return "south"

    ports = [p for p in facts["ports"] if p["signal"]]
    bad = [p["name"] for p in ports if not p["shapes"]]
    item("pins_placed", ports and not bad, f"{len(ports)} ports, unplaced {bad[:5]}")
    bad = [f"{p['name']} {side(p['shapes'][0])}" for p in ports
           if p["shapes"] and side(p["shapes"][0]) != wanted(p["name"])]
    item("pin_sides", not bad, f"{len(bad)} on the wrong side, e.g. {bad[:5]}" if bad
         else "in_* west, out_* east, clk rst_n scan_* south")
    bad = [f"{p['name']} {s[0]}" for p in ports for s in p["shapes"] if s[0] not in PIN_LAYERS]
    item("pin_layers", not bad, f"outside M4 to M7: {bad[:5]}" if bad else "M4 to M7")
    for prefix, edge in (("in_", "west"), ("out_", "east")):
        centres = [(s[2] + s[4]) / 2 for p in ports if p["name"].startswith(prefix) for s in p["shapes"][:1]]
        middle = sum(centres) / len(centres) if centres else float("nan")
        item(f"pins_middle_{edge}", centres and abs(middle - (die[1] + die[3]) / 2) <= 0.1 * height,
             f"{prefix}* centred at {middle:.1f} um of {height:.1f}")
    bad = [p["name"] for p in facts["ports"] if not p["signal"] and
           any(s[0] not in ("M7", "M8") for s in p["shapes"])]
    item("supply_pins", not bad, f"supply pins off M7/M8: {bad}" if bad else "M7 and M8")

    # scan
    flops = facts["scan_flops"]
    others = sorted({c[0] for c in facts["cells"] if re.match(r"(ASYNC_)?DFF|DHL|DLL", c[0])})
    item("scan_flops", flops and not others,
         f"{len(flops)} SDFH, other sequential cells {others}")
    chains = facts["chains"]
    broken = [f"{i}: {c['problem'] or 'ends at ' + str(c['end'])}" for i, c in enumerate(chains)
              if c["problem"] or c["end"] != f"scan_out[{i}]"]
    item("scan_chains", len(chains) == CHAINS and not broken,
         f"broken: {broken[:4]}" if broken else f"{CHAINS} chains scan_in[i] to scan_out[i]")
    lengths = [len(c["flops"]) for c in chains]
    stitched = sorted(name for c in chains for name in c["flops"])
    item("scan_balance", lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
         f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    item("scan_coverage", flops and stitched == flops,
         f"{len(stitched)} of {len(flops)} flops in chains, {len(stitched) - len(set(stitched))} twice")
    item("scan_enable", flops and facts["scan_enabled"] == flops,
         f"{len(facts['scan_enabled'])} of {len(flops)} SE pins on scan_en")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.extract:
        extract(arguments.odb, arguments.synthesized, arguments.extract)
        return 0

    for path in (arguments.odb, arguments.synthesized, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL files: {path} is missing")
            print("check_floorplan: FAIL")
            return 1

    with tempfile.TemporaryDirectory() as folder:
        facts_path = os.path.join(folder, "facts.json")
        command = ["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__),
                   "--odb", arguments.odb, "--synthesized", arguments.synthesized,
                   "--settings", arguments.settings, "--extract", facts_path]
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(facts_path):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print(f"FAIL extract: openroad exited with {run.returncode}")
            print("check_floorplan: FAIL")
            return 1
        with open(facts_path) as handle:
            facts = json.load(handle)

    try:
        results = run_checks(facts, read_settings(arguments.settings))
    except (KeyError, ValueError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL parse: {type(error).__name__} {error}")
        print("check_floorplan: FAIL")
        return 1

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    verdict = all(passed for _, passed, _ in results)
    print(f"check_floorplan: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
