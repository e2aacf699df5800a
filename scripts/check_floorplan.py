import argparse
import json
import os
import re
import sys

import odb

HALO = 40.0
ROW = 3.78
UTILIZATION_TARGET = 0.52
UTILIZATION_BAND = 0.02
TOP_LAYER = "TopMetal1"
CHAINS = {"clk": 7, "pclk": 1}
WEST_PORTS = {"fe_sample", "fe_valid", "cap_in"}
EAST_PORTS = {"cap_out", "res_data", "res_valid", "res_ready"}
NORTH_PORTS = {
    "clk", "rst_n", "pclk", "presetn", "test_mode", "scan_en", "scan_in", "scan_out",
    "ecc_data", "ecc_valid", "ecc_ready", "psel", "penable", "pwrite", "paddr", "pwdata",
    "prdata", "pready", "pslverr",
}
SOUTH_MACROS = {"RM_IHPSG13_1P_256x32_c2_bm_bist": 4}
NORTH_MACROS = {"RM_IHPSG13_1P_512x16_c2_bm_bist": 1, "RM_IHPSG13_2P_512x32_c2_bm_bist": 2}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
REPAIR_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf_|dlygate)")
FLOP_CELL = re.compile(r"^sg13g2_s?(df|dl[hl])")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdfrbpq?_[0-9]+$")


def plain(name):
    return name.replace("\\", "")


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def inside(x, y, box, margin=0.0):
    return box[0] + margin < x < box[2] - margin and box[1] + margin < y < box[3] - margin


def port_base(name):
    match = re.fullmatch(r"(\w+?)(\[(\d+)\])?", name)
    if not match:
        raise ValueError(f"port {name} has an unexpected name")
    return match.group(1), match.group(3)


# source of a net, past buffers (and inverters and clock gates on clocks)
def trace_net(net, clock=False):
    inverted = False
    for _ in range(200):
        if net is None:
            return ("open", None, inverted)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", plain(bterm.getName()), inverted)
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if len(drivers) != 1:
            return ("undriven", net.getName(), inverted)
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if clock and "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [candidate for candidate in inst.getITerms() if candidate.isInputSignal()]
        passable = REPAIR_CELL if clock else BUFFER_CELL
        if len(inputs) == 1 and passable.match(master):
            inverted ^= "inv" in master
            net = inputs[0].getNet()
            continue
        return ("cell", (inst.getName(), drivers[0].getMTerm().getName()), inverted)
    return ("loop", None, inverted)


def read_design(db_path):
    if not os.path.isfile(db_path):
        raise FileNotFoundError(f"no database {db_path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        raise RuntimeError(f"cannot read {db_path}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    design = {
        "die": box_um(block.getDieArea(), dbu),
        "outline": box_um(block.getDieArea(), dbu),
        "core": box_um(block.getCoreArea(), dbu),
        "layers": {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0},
        "track_layers": sorted(grid.getTechLayer().getName() for grid in block.getTrackGrids()),
        "max_routing_layer": None,
        "wire_layers": set(),
        "cells": [],
        "macros": [],
        "ports": [],
        "flops": {},
        "scan_outputs": {},
    }
    for layer in tech.getLayers():
        if layer.getRoutingLevel() == block.getMaxRoutingLayer() and layer.getRoutingLevel() > 0:
            design["max_routing_layer"] = layer.getName()

    # wires and supply shapes
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    design["wire_layers"].add(shape.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                if decoder.getLayer() is not None:
                    design["wire_layers"].add(decoder.getLayer().getName())

    # cells and macros
    for inst in block.getInsts():
        master = inst.getMaster()
        bbox = box_um(inst.getBBox(), dbu)
        if master.isBlock():
            pin_boxes = [box_um(iterm.getBBox(), dbu) for iterm in inst.getITerms()
                         if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
            edges = set()
            for pin in pin_boxes:
                for edge, touching in (("south", pin[1] <= bbox[1] + 1), ("north", pin[3] >= bbox[3] - 1),
                                       ("west", pin[0] <= bbox[0] + 1), ("east", pin[2] >= bbox[2] - 1)):
                    if touching:
                        edges.add(edge)
            design["macros"].append({
                "name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(), "bbox": bbox, "pin_edges": sorted(edges),
            })
            continue
        if master.getType() in PHYSICAL_TYPES:
            kind = "physical"
        elif REPAIR_CELL.match(master.getName()):
            kind = "repair"
        else:
            kind = "logic"
        design["cells"].append({
            "name": inst.getName(), "master": master.getName(), "kind": kind, "bbox": bbox,
            "area": master.getWidth() * master.getHeight() / dbu / dbu,
        })

    # ports
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box_um(box, dbu)))
        design["ports"].append({"name": plain(bterm.getName()), "shapes": shapes})

    # flops, their clocks and scan connections
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP_CELL.match(master):
            continue
        flop = {"master": master, "scan": bool(SCAN_FLOP_CELL.match(master))}
        flop["clock"] = trace_net(inst.findITerm("CLK").getNet(), clock=True)
        if flop["scan"]:
            flop["scan_data"] = trace_net(inst.findITerm("SCD").getNet())
            flop["scan_enable"] = trace_net(inst.findITerm("SCE").getNet())
        design["flops"][inst.getName()] = flop
    for bterm in block.getBTerms():
        base, index = port_base(plain(bterm.getName()))
        if base == "scan_out":
            design["scan_outputs"][int(index)] = trace_net(bterm.getNet())
    return design


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        lines = chain_file.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "domain", "position", "instance"]:
        raise ValueError(f"{path}: the first line is not the column header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        chain, domain, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        entries = chains.setdefault(chain, {"domain": domain, "flops": []})
        if domain != entries["domain"] or position != len(entries["flops"]):
            raise ValueError(f"{path}:{number}: chain {chain} breaks its domain or position order")
        entries["flops"].append(instance)
    return chains


# edits that turn a good database into a bad input for the self-test
def apply_edits(design, chains, edits):
    for edit in edits:
        kind = edit["edit"]
        if kind == "outline":
            x0, y0, x1, y1 = design["outline"]
            design["outline"] = (x0, y0, x0 + (x1 - x0) * edit["width_scale"], y1)
        elif kind == "cell_area":
            design["cells"].append({"name": "edit_area", "master": "edit", "kind": "logic",
                                    "bbox": None, "area": edit["um2"]})
        elif kind == "macro_orient":
            macro = next(macro for macro in design["macros"] if macro["master"] == edit["master"])
            macro["orient"] = edit["orient"]
        elif kind == "cell_near_macro":
            macro = next(macro for macro in design["macros"] if macro["master"] == edit["master"])
            cell = next(cell for cell in design["cells"] if cell["kind"] == "logic")
            width = cell["bbox"][2] - cell["bbox"][0]
            height = cell["bbox"][3] - cell["bbox"][1]
            x = macro["bbox"][0] - edit["gap"] - width
            y = (macro["bbox"][1] + macro["bbox"][3]) / 2
            cell["bbox"] = (x, y, x + width, y + height)
        elif kind == "pin_side":
            port = next(port for port in design["ports"] if port["name"] == edit["port"])
            x0, y0, x1, y1 = design["die"]
            port["shapes"] = [(layer, (x0 + 10, y1 - 0.5, x0 + 10.2, y1)) for layer, box in port["shapes"]]
        elif kind == "track_layer":
            design["track_layers"].append(edit["layer"])
        elif kind == "chain_end":
            stage = next(name for name, flop in design["flops"].items() if name.endswith(edit["suffix"]))
            chains[edit["chain"]]["flops"].append(stage)
        else:
            raise ValueError(f"unknown edit {kind}")


def check_outline(design):
    x0, y0, x1, y1 = design["outline"]
    aspect = (x1 - x0) / (y1 - y0)
    return abs(aspect - 2.0) < 0.005, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f} (2:1, long side west to east)"


def check_utilization(design):
    x0, y0, x1, y1 = design["core"]
    cell_area = sum(cell["area"] for cell in design["cells"] if cell["kind"] != "physical")
    macro_area = sum((m["bbox"][2] - m["bbox"][0]) * (m["bbox"][3] - m["bbox"][1]) for m in design["macros"])
    utilization = (cell_area + macro_area) / ((x1 - x0) * (y1 - y0))
    low = UTILIZATION_TARGET - UTILIZATION_BAND
    high = UTILIZATION_TARGET + UTILIZATION_BAND
    return low <= utilization <= high, (f"(cells {cell_area:.0f} + macros {macro_area:.0f}) / core "
                                        f"{(x1 - x0) * (y1 - y0):.0f} um2 = {100 * utilization:.2f}%, "
                                        f"band {100 * low:.0f} to {100 * high:.0f}%")


def check_macros(design):
    problems = []
    core = design["core"]
    expected = {**SOUTH_MACROS, **NORTH_MACROS}
    counts = {}
    for macro in design["macros"]:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        name, bbox = macro["name"], macro["bbox"]
        if macro["master"] in SOUTH_MACROS:
            row, orient, pin_edge, flush = "south", "MX", "north", abs(bbox[1] - core[1]) < 0.01
        elif macro["master"] in NORTH_MACROS:
            row, orient, pin_edge, flush = "north", "R0", "south", abs(bbox[3] - core[3]) < 0.01
        else:
            problems.append(f"{name} is a {macro['master']}, which the plan does not place")
            continue
        if macro["orient"] != orient:
            problems.append(f"{name} in the {row} row is {macro['orient']}, not {orient}")
        if macro["pin_edges"] != [pin_edge]:
            problems.append(f"{name} has pins on {macro['pin_edges']}, not facing {pin_edge}")
        if not flush:
            problems.append(f"{name} is not flush with the core's {row} edge")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {macro['status']}, not fixed")
    north = [m for m in design["macros"] if m["master"] in NORTH_MACROS]
    if north and abs(max(m["bbox"][2] for m in north) - core[2]) > 0.01:
        problems.append("the north row is not flush with the core's east edge")
    if counts != expected:
        problems.append(f"macros {counts}, expected {expected}")
    return not problems, "; ".join(problems) or f"{len(design['macros'])} macros in their rows and orientations"


# keep-outs
# Within 40 um of a macro's three plain edges only physical cells and repair
# buffers may stand. The strip along the pin edge holds the read-data
# registers and hold delay cells, so any cell may stand there. Cells count by
# their centre, and the zones are one row smaller on every side, since global
# placement leaves cells up to a row off their legal sites.
def check_keepout(design):
    problems = []
    band_report = []
    for macro in design["macros"]:
        x0, y0, x1, y1 = macro["bbox"]
        strips = {
            "south": (x0 - HALO, y0 - HALO, x1 + HALO, y0),
            "north": (x0 - HALO, y1, x1 + HALO, y1 + HALO),
            "west": (x0 - HALO, y0, x0, y1),
            "east": (x1, y0, x1 + HALO, y1),
        }
        pin_edge = macro["pin_edges"][0] if len(macro["pin_edges"]) == 1 else None
        keepout = [box for edge, box in strips.items() if edge != pin_edge]
        band = strips.get(pin_edge)
        band_area = 0.0
        for cell in design["cells"]:
            if cell["bbox"] is None:
                continue
            x = (cell["bbox"][0] + cell["bbox"][2]) / 2
            y = (cell["bbox"][1] + cell["bbox"][3]) / 2
            if inside(x, y, macro["bbox"], ROW) and cell["kind"] != "physical":
                problems.append(f"{cell['name']} ({cell['master']}) stands on {macro['name']}")
            elif cell["kind"] == "logic" and any(inside(x, y, box, ROW) for box in keepout):
                problems.append(f"{cell['name']} ({cell['master']}) is within {HALO:.0f} um of {macro['name']}")
            if band is not None and cell["kind"] != "physical" and inside(x, y, band):
                band_area += cell["area"]
        if band is not None:
            band_report.append(f"{macro['name']} {100 * band_area / ((band[2] - band[0]) * (band[3] - band[1])):.0f}%")
    summary = f"pin-edge strips filled: {', '.join(band_report)}"
    if len(problems) > 10:
        problems = problems[:10] + [f"and {len(problems) - 10} more"]
    return not problems, "; ".join(problems) or summary


def check_pins(design):
    problems = []
    x0, y0, x1, y1 = design["die"]
    north_row_left = min((m["bbox"][0] for m in design["macros"] if m["master"] in NORTH_MACROS), default=x1)
    heights = {}
    for port in design["ports"]:
        base, index = port_base(port["name"])
        if base in WEST_PORTS:
            expected = "west"
        elif base in EAST_PORTS:
            expected = "east"
        elif base in NORTH_PORTS:
            expected = "north"
        else:
            problems.append(f"{port['name']} is not a port of the interface")
            continue
        if not port["shapes"]:
            problems.append(f"{port['name']} has no pin")
            continue
        for layer, (px0, py0, px1, py1) in port["shapes"]:
            side = ("west" if px0 <= x0 + 0.001 else "east" if px1 >= x1 - 0.001 else
                    "north" if py1 >= y1 - 0.001 else "south" if py0 <= y0 + 0.001 else "inside")
            if side != expected:
                problems.append(f"{port['name']} is on the {side} edge, not {expected}")
            if side == "north" and px1 > north_row_left:
                problems.append(f"{port['name']} is not west of the north macro row")
            if base in ("cap_in", "cap_out"):
                heights.setdefault(index, set()).add(round((py0 + py1) / 2, 3))
    for index, values in heights.items():
        if len(values) != 1:
            problems.append(f"cap_in[{index}] and cap_out[{index}] are at heights {sorted(values)}")
    if len(problems) > 10:
        problems = problems[:10] + [f"and {len(problems) - 10} more"]
    return not problems, "; ".join(problems) or f"{len(design['ports'])} signal pins on their edges"


def check_layers(design):
    problems = []
    top = design["layers"][TOP_LAYER]
    for port in design["ports"]:
        for layer, box in port["shapes"]:
            if design["layers"].get(layer, 0) > top:
                problems.append(f"pin {port['name']} on {layer}")
    for layer in design["track_layers"]:
        if design["layers"].get(layer, 0) > top:
            problems.append(f"tracks on {layer}")
    for layer in design["wire_layers"]:
        if design["layers"].get(layer, 0) > top:
            problems.append(f"wires on {layer}")
    if design["max_routing_layer"] is None:
        problems.append("no routing layers are set in the database")
    elif design["layers"][design["max_routing_layer"]] > top:
        problems.append(f"routing layers reach {design['max_routing_layer']}")
    return not problems, "; ".join(problems[:10]) or f"signal pins, tracks and routing end at {design['max_routing_layer']}"


def check_scan(design, chains):
    problems = []
    flops = design["flops"]
    chained = {}
    if sorted(chains) != list(range(sum(CHAINS.values()))):
        problems.append(f"chains {sorted(chains)}, expected 0 to {sum(CHAINS.values()) - 1}")
    per_domain = {}
    for number, chain in sorted(chains.items()):
        members = chain["flops"]
        per_domain.setdefault(chain["domain"], []).append(len(members))
        if not members:
            problems.append(f"chain {number} is empty")
            continue
        if members[-1].endswith("first_stage"):
            problems.append(f"chain {number} ends on the synchronizer first stage {members[-1]}")
        previous = ("port", f"scan_in[{number}]")
        for instance in members:
            if instance in chained:
                problems.append(f"{instance} is in chains {chained[instance]} and {number}")
            chained[instance] = number
            flop = flops.get(instance)
            if flop is None or not flop["scan"]:
                problems.append(f"chain {number} holds {instance}, which is not a scan flop")
                previous = None
                continue
            source, clock, inverted = flop["clock"]
            if (source, clock, inverted) != ("port", chain["domain"], False):
                problems.append(f"{instance} in chain {number} is clocked from {clock}, not {chain['domain']}")
            if flop["scan_enable"][:2] != ("port", "scan_en"):
                problems.append(f"{instance} has its scan enable off scan_en")
            kind, origin, _ = flop["scan_data"]
            if previous is not None and (kind, origin) != (previous[0], previous[1]):
                problems.append(f"{instance} takes scan data from {origin}, not {previous[1]}")
            previous = ("cell", (instance, "Q"))
        output = design["scan_outputs"].get(number)
        if previous is not None and (output is None or output[:2] != previous):
            problems.append(f"scan_out[{number}] is driven by {output[1] if output else 'nothing'}, not the end of chain {number}")
    for domain, count in CHAINS.items():
        lengths = per_domain.get(domain, [])
        if len(lengths) != count:
            problems.append(f"domain {domain} has {len(lengths)} chains, not {count}")
        elif max(lengths) - min(lengths) > 1:
            problems.append(f"chains of {domain} are unbalanced: {lengths}")
    for domain in per_domain:
        if domain not in CHAINS:
            problems.append(f"chains in unknown domain {domain}")
    for name, flop in flops.items():
        if name.endswith("first_stage"):
            if flop["scan"]:
                problems.append(f"synchronizer first stage {name} is a scan flop")
        elif name not in chained:
            problems.append(f"{name} ({flop['master']}) is in no chain")
    if len(problems) > 10:
        problems = problems[:10] + [f"and {len(problems) - 10} more"]
    lengths = ", ".join(f"{domain} {per_domain.get(domain)}" for domain in CHAINS)
    return not problems, "; ".join(problems) or f"chain lengths {lengths}"


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on a placed database")
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("chains", help="chain list written by flow/scan_stitch.tcl")
    parser.add_argument("--utilization-db", help="globally placed .odb that defines utilization, when the database is a later one")
    parser.add_argument("--edits", help="JSON list of edits that make a bad input")
    parser.add_argument("--expect-fail", default="", help="checks that must fail, comma separated")
    arguments = parser.parse_args()

    results = {}
    try:
        design = read_design(arguments.database)
        chains = read_chains(arguments.chains)
        if arguments.edits:
            with open(arguments.edits) as edits:
                apply_edits(design, chains, json.load(edits))
        results["outline"] = check_outline(design)
        if arguments.utilization_db:
            results["utilization"] = check_utilization(read_design(arguments.utilization_db))
        else:
            results["utilization"] = check_utilization(design)
        results["macros"] = check_macros(design)
        results["keepout"] = check_keepout(design)
        results["pins"] = check_pins(design)
        results["layers"] = check_layers(design)
        results["scan"] = check_scan(design, chains)
    except Exception as error:
        print(f"FAIL check_floorplan: cannot run: {error}")
        return 1
    for name, (passed, detail) in results.items():
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = {name for name, (passed, _) in results.items() if not passed}

    # the self-test passes only when every named check fails
    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        missing = expected - failed
        if missing:
            print(f"FAIL self-test: {', '.join(sorted(missing))} passed on the bad input")
            return 1
        print(f"PASS self-test: {', '.join(sorted(expected))} failed on the bad input as they must")
        return 0
    return 1 if failed else 0


sys.exit(main())
