#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef"
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]

REGISTER = re.compile(r"^sg13g2_s?(df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
MACRO = re.compile(r"^RM_IHPSG13_")
# "assign" stands for a netlist's continuous assignment of one net to another, which passes its value
PASS_THROUGH = re.compile(r"^(sg13g2_(buf_|dlygate)|assign$)")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
# pins that a gate's function treats alike: A, B, C, D of plain gates, and A1, A2 (B1, B2) of and-or gates
SYMMETRIC = re.compile(r"^sg13g2_(n?and[234]|n?or[234]|xn?or2)_")


LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
ABC = "yosys-abc"


class EcoError(Exception):
    pass


# output functions of the kit's combinational cells, as truth-table rows for BLIF
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = match.group(1)
    functions[("assign", "X")] = "A"
    return functions


def truth_rows(function):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    rows = []
    for value in range(1 << len(names)):
        v = {name: (value >> index) & 1 for index, name in enumerate(names)}
        if eval(expression) & 1:
            rows.append("".join(str(v[name]) for name in names))
    return names, rows


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return directions


def unescape(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def split_bits(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [unescape(part) for part in re.findall(r"\\\S+|[^\s,]+", inner)]
    return [unescape(text)]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
            for name in names.split(","):
                name = unescape(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = kind
                else:
                    self.ports[name] = kind
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, flags=re.M | re.S):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            if master not in directions:
                raise EcoError(f"{path}: cell {master} is not in the kit's LEF")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                bits = split_bits(net)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f"{pin}[{index}]"] = bit
            name = unescape(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise EcoError(f"{path}: {name} ({master}) has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # a continuous assignment, such as OpenROAD writes where a port's net was replaced: a pass-through cell
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body, flags=re.M):
            left, right = unescape(left), unescape(right)
            name = f"assign {left}"
            if left in self.driver:
                raise EcoError(f"{path}: net {left} has two drivers")
            self.cells[name] = ("assign", {"A": right, "X": left})
            self.driver[left] = (name, "X")
            self.loads[right].append((name, "A"))
        unread = len(re.findall(r"^\s*assign\b", body, flags=re.M)) - sum(1 for name in self.cells if name.startswith("assign "))
        if unread:
            raise EcoError(f"{path}: {unread} assign statements not read")
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        if not self.cells:
            raise EcoError(f"{path}: no cells read")

    # functional mode: scan_en low, and each scan flop's next state through a mux of D and SCD on SCE
    def functional(self):
        self.driver["scan_en"] = ("scan_en_low", "L_LO")
        self.cells["scan_en_low"] = ("sg13g2_tielo", {"L_LO": "scan_en"})
        for name, (master, connections) in list(self.cells.items()):
            if re.match(r"^sg13g2_sdf", master):
                mux = f"{name}/scan_mux"
                output = f"{name}/next_state"
                self.cells[mux] = ("sg13g2_mux2_1", {"A0": connections["D"], "A1": connections.get("SCD", "1'b0"),
                                                     "S": connections.get("SCE", "1'b0"), "X": output})
                self.driver[output] = (mux, "X")
                self.cells[name] = (master.replace("sg13g2_s", "sg13g2_"), {
                    pin: (output if pin == "D" else net) for pin, net in connections.items() if pin not in ("SCD", "SCE")})

    def rename(self, old, new):
        self.cells[new] = self.cells.pop(old)
        for net, (name, pin) in list(self.driver.items()):
            if name == old:
                self.driver[net] = (new, pin)

    def kind(self, name):
        master = self.cells[name][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        if MACRO.match(master):
            return "macro"
        return "logic"

    # every compared input pin: registers, clock gates and macros by name, and output ports
    def endpoints(self, directions):
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin in directions[master]:
                if directions[master][pin] == "INPUT" and pin not in CLOCK_PINS and pin in connections:
                    points[(self.kind(name), name, pin)] = connections[pin]
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", "", port)] = port
        return points


class Hasher:
    """Structural ids shared by both netlists: equal id, equal function."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def net_ids(self, netlist):
        ids = {}
        sys.setrecursionlimit(1000000)

        def visit(net):
            if net in ids:
                return ids[net]
            ids[net] = None
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                result = self.intern(("tie", net[-1]))
            elif net not in netlist.driver:
                result = self.intern(("undriven", net))
            else:
                name, pin = netlist.driver[net]
                if name == "":
                    result = self.intern(("port", pin))
                else:
                    master, connections = netlist.cells[name]
                    kind = netlist.kind(name)
                    if kind != "logic":
                        result = self.intern((kind, name, pin))
                    elif master in TIE:
                        result = self.intern(("tie", TIE[master]))
                    elif PASS_THROUGH.match(master):
                        result = visit(connections["A"])
                    else:
                        inputs = sorted((pin_name, net_name) for pin_name, net_name in connections.items() if pin_name != pin)
                        children = [(pin_name, visit(net_name)) for pin_name, net_name in inputs]
                        if None in [child for _, child in children]:
                            raise EcoError(f"{netlist.path}: combinational loop through {name}")
                        if SYMMETRIC.match(master):
                            children = sorted(child for _, child in children)
                        else:
                            groups = defaultdict(list)
                            for pin_name, child in children:
                                groups[re.sub(r"\d+$", "", pin_name) if re.match(r"^sg13g2_[ao]\d", master) else pin_name].append(child)
                            children = sorted((group, tuple(sorted(values))) for group, values in groups.items())
                        result = self.intern((re.sub(r"_\d+$", "", master), pin, tuple(children)))
            ids[net] = result
            return result

        outputs = [port for port, kind in netlist.ports.items() if kind == "output"]
        for net in list(netlist.driver) + list(netlist.loads) + outputs:
            visit(net)
        return ids


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    text = str(value)
    if text == "":
        return "{}"
    if re.fullmatch(r"[\w.:/\-]+", text):
        return text
    return "{" + text + "}"


def prove_equal(base, patched, pairs, functions, stem):
    names = {}

    def node(key):
        return names.setdefault(key, f"n{len(names)}")

    lines = []
    inputs = set()
    done = set()

    def cone(netlist, side, root):
        stack = [root]
        while stack:
            net = stack.pop()
            if (side, net) in done:
                continue
            done.add((side, net))
            out = node((side, net))
            if net in ("1'b1", "1'h1"):
                lines.append(f".names {out}\n1")
                continue
            if net not in netlist.driver or net in ("1'b0", "1'h0"):
                lines.append(f".names {out}")
                continue
            name, pin = netlist.driver[net]
            if name == "":
                leaf = node(("leaf", "port", pin))
            else:
                master, connections = netlist.cells[name]
                if netlist.kind(name) != "logic":
                    leaf = node(("leaf", name, pin))
                else:
                    leaf = None
            if leaf is not None:
                inputs.add(leaf)
                lines.append(f".names {leaf} {out}\n1 1")
                continue
            function = functions.get((master, pin))
            if function is None:
                raise EcoError(f"no function for {master} pin {pin}")
            variables, rows = truth_rows(function)
            for variable in variables:
                stack.append(connections[variable])
            lines.append(f".names {' '.join(node((side, connections[v])) for v in variables)} {out}\n" +
                         "\n".join(f"{row} 1" for row in rows))

    outputs = []
    for index, (base_net, patched_net) in enumerate(pairs):
        cone(base, "base", base_net)
        cone(patched, "patched", patched_net)
        outputs.append(f"o{index}")
        lines.append(f".names {node(('base', base_net))} {node(('patched', patched_net))} o{index}\n10 1\n01 1")
    if not pairs:
        return []
    with open(stem + ".blif", "w") as blif:
        blif.write(".model miter\n.inputs " + " ".join(sorted(inputs)) + "\n.outputs " + " ".join(outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")
    result = subprocess.run([ABC, "-c", f"read_blif {stem}.blif; strash; fraig -C 100000; write_blif {stem}_out.blif"],
                            capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.isfile(stem + "_out.blif"):
        raise EcoError(f"ABC failed on the miter: {result.stdout[-500:]} {result.stderr[-500:]}")
    text = open(stem + "_out.blif").read()
    zero = set(re.findall(r"^\.names (o\d+)\n(?: 0\n|(?=\.))", text, flags=re.M))
    return [f"o{index}" in zero for index in range(len(pairs))]


# Every register, clock gate, macro input and output port of the layout against the patched netlist, with scan_en
# low: clock source by name, and next state by structure or else by SAT on the miter, every leaf a free input.
def verify(base, patched, layout_path, directions, renamed, changed, hasher, patched_ids, patched_points, clock_source,
           stem):
    layout = Netlist(layout_path, directions)
    layout.functional()
    for new_name, old_name in renamed.items():
        layout.rename(old_name, new_name)
    problems = []
    layout_registers = {name for name in layout.cells if layout.kind(name) in ("register", "gate")}
    patched_registers = {name for name in patched.cells if patched.kind(name) in ("register", "gate")}
    for name in sorted(layout_registers ^ patched_registers):
        problems.append(f"register {name} is only in the {'layout' if name in layout_registers else 'patched netlist'}")
    for name in sorted(layout_registers & patched_registers):
        if clock_source(layout, name) != clock_source(patched, name):
            problems.append(f"{name} is clocked from {clock_source(layout, name)}, not {clock_source(patched, name)}")
    layout_ids = hasher.net_ids(layout)
    layout_points = {point: net for point, net in layout.endpoints(directions).items()
                     if not point[2].startswith("scan_out")}
    points = {point: net for point, net in patched_points.items() if not point[2].startswith("scan_out")}
    for point in sorted(set(points) ^ set(layout_points)):
        problems.append(f"endpoint {point} is only in the {'layout' if point in layout_points else 'patched netlist'}")
    common = sorted(set(points) & set(layout_points))
    suspects = [point for point in common if layout_ids[layout_points[point]] != patched_ids[points[point]]]
    proved = prove_equal(layout, patched, [(layout_points[point], points[point]) for point in suspects],
                         read_functions(LIBERTY), stem)
    failed = [point for point, same in zip(suspects, proved) if not same]

    # An unchanged endpoint that SAT leaves open against the patched netlist (1.0's repaired multipliers) is
    # compared with 1.0's netlist, which the patched one equals there.
    base_points = base.endpoints(directions)
    retry = [point for point in failed if point not in changed and point in base_points]
    proved = prove_equal(layout, base, [(layout_points[point], base_points[point]) for point in retry],
                         read_functions(LIBERTY), stem + "_base")
    through_base = {point for point, same in zip(retry, proved) if same}
    failed = [point for point in failed if point not in through_base]
    for point in failed:
        problems.append(f"endpoint {' '.join(point)} differs or is undecided")
    print(f"eco1 equivalence: {len(common)} endpoints (scan_out aside), {len(common) - len(suspects)} equal by structure, "
          f"{len(suspects) - len(failed) - len(through_base)} proved by SAT, {len(through_base)} proved against 1.0's "
          f"netlist, {len(failed)} not proved; {len(changed & set(common))} of them "
          f"changed by the patch, {len(changed & set(failed))} of those not proved; {len(layout_registers)} registers "
          f"and clock gates, clocks compared by gate or port")
    for problem in problems[:50]:
        print(f"eco1 equivalence: FAIL {problem}")
    print("eco1 equivalence: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="changed endpoints and the patched cones that replace them")
    parser.add_argument("--base", required=True, help="1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--plan", required=True, help="Tcl plan for flow/eco1_cones.tcl")
    parser.add_argument("--report", required=True, help="changed endpoints, one a line")
    parser.add_argument("--layout", help="netlist written from the ECO's database: compare it with --patched instead")
    arguments = parser.parse_args()

    directions = read_directions(LEFS)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    hasher = Hasher()
    base_ids = hasher.net_ids(base)
    patched_ids = hasher.net_ids(patched)
    base_points = base.endpoints(directions)
    patched_points = patched.endpoints(directions)

    base_registers = {name for name in base.cells if base.kind(name) in ("register", "gate")}
    patched_registers = {name for name in patched.cells if patched.kind(name) in ("register", "gate")}
    new_registers = sorted(patched_registers - base_registers)
    removed_registers = sorted(base_registers - patched_registers)
    for name in sorted(patched_registers & base_registers):
        if base.cells[name][0] != patched.cells[name][0]:
            raise EcoError(f"{name} is a {base.cells[name][0]} in 1.0 and a {patched.cells[name][0]} after the patch")
    base_macros = {name for name in base.cells if base.kind(name) == "macro"}
    patched_macros = {name for name in patched.cells if patched.kind(name) == "macro"}
    if base_macros != patched_macros:
        raise EcoError(f"macros differ: {sorted(base_macros ^ patched_macros)}")
    if {port: kind for port, kind in base.ports.items()} != patched.ports:
        raise EcoError("ports differ")

    # clock of each register and gate, by the gate or port behind its clock pin
    def clock_source(netlist, name):
        net = netlist.cells[name][1].get("CLK")
        for _ in range(100):
            if net is None or net not in netlist.driver:
                return ("none", "")
            driver, pin = netlist.driver[net]
            if driver == "":
                return ("port", pin)
            master, connections = netlist.cells[driver]
            if CLOCK_GATE.match(master):
                return ("gate", driver)
            if not PASS_THROUGH.match(master):
                return ("cell", driver)
            net = connections["A"]
        return ("none", "")

    # Synthesis merges registers of equal next state and keeps one name of the group, which can change with the
    # patch. A removed and a new register bus of equal width, cell and clock are taken as one renamed bus.
    def buses(names, netlist):
        groups = defaultdict(dict)
        for name in names:
            match = re.fullmatch(r"(.*)\[(\d+)\]_reg", name)
            bus, index = (match.group(1), match.group(2)) if match else (name, "")
            groups[bus][index] = name
        return {bus: members for bus, members in groups.items()}

    renamed = {}
    removed_buses = buses(removed_registers, base)
    for bus, members in sorted(buses(new_registers, patched).items()):
        signature = sorted((index, patched.cells[name][0], clock_source(patched, name)) for index, name in members.items())
        for other, old_members in sorted(removed_buses.items()):
            if sorted((index, base.cells[name][0], clock_source(base, name)) for index, name in old_members.items()) == signature:
                for index, name in members.items():
                    renamed[name] = old_members[index]
                del removed_buses[other]
                break
    for new_name, old_name in renamed.items():
        base.rename(old_name, new_name)
    new_registers = [name for name in new_registers if name not in renamed]
    removed_registers = [name for name in removed_registers if name not in renamed.values()]
    base_ids = hasher.net_ids(base)
    base_points = base.endpoints(directions)

    for name in sorted(patched_registers & base_registers):
        if clock_source(base, name) != clock_source(patched, name):
            raise EcoError(f"{name} changes its clock from {clock_source(base, name)} to {clock_source(patched, name)}")

    # endpoints of unequal structure are compared by function, with every leaf a free input
    suspects = [point for point, net in sorted(patched_points.items())
                if point in base_points and base_ids[base_points[point]] != patched_ids[net]]
    proved = prove_equal(base, patched, [(base_points[point], patched_points[point]) for point in suspects],
                         read_functions(LIBERTY), arguments.plan + ".miter")
    equal = {point for point, same in zip(suspects, proved) if same}

    changed = []
    unchanged_by_id = defaultdict(list)
    for point, net in sorted(patched_points.items()):
        if point not in base_points or (base_ids[base_points[point]] != patched_ids[net] and point not in equal):
            changed.append(point)
        else:
            unchanged_by_id[patched_ids[net]].append(point)

    if arguments.layout:
        return verify(base, patched, arguments.layout, directions, renamed, set(changed), hasher, patched_ids,
                      patched_points, clock_source, arguments.plan + ".layout")

    # patched cones, cut at registers, ports, macros, ties and nets equal to an unchanged endpoint's input
    leaves = {}
    cells = {}
    alias = {}
    stack = [patched_points[point] for point in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            leaves[net] = ("tie", net[-1])
            continue
        if net not in patched.driver:
            raise EcoError(f"{arguments.patched}: net {net} has no driver")
        name, pin = patched.driver[net]
        if name == "":
            leaves[net] = ("port", pin)
            continue
        master, connections = patched.cells[name]
        kind = patched.kind(name)
        if kind != "logic":
            leaves[net] = (kind, name, pin)
            continue
        if patched_ids[net] in unchanged_by_id:
            leaves[net] = ("endpoint", [list(point) for point in unchanged_by_id[patched_ids[net]]])
            continue
        if master in TIE:
            leaves[net] = ("tie", TIE[master])
            continue
        if PASS_THROUGH.match(master):
            alias[net] = connections["A"]
            stack.append(connections["A"])
            continue
        cells[name] = (master, connections)
        for pin_name, input_net in connections.items():
            if pin_name != pin:
                stack.append(input_net)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # plan names: eco1_<n> for cells, eco1_net_<n> for their nets
    net_names = {}
    for index, net in enumerate(sorted({resolve(net) for cell in cells.values() for net in cell[1].values()}
                                       | {resolve(patched_points[point]) for point in changed}
                                       | {resolve(net) for name in new_registers for net in patched.cells[name][1].values()})):
        net_names[net] = f"eco1_net_{index}"

    with open(arguments.plan, "w") as plan:
        plan.write(f"# written by flow/eco1_cones.py from {arguments.base} and {arguments.patched}\n")
        plan.write("set plan_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if net in net_names:
                plan.write(f"  {net_names[net]} {tcl_list(leaf)}\n")
        plan.write("}\nset plan_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(cells.items())):
            pins = [item for pin, net in sorted(connections.items()) for item in (pin, net_names[resolve(net)])]
            plan.write(f"  {tcl_word(name)} {master} {tcl_list(pins)}\n")
        plan.write("}\nset plan_registers {\n")
        for name in new_registers:
            master, connections = patched.cells[name]
            pins = [item for pin, net in sorted(connections.items()) if pin != "CLK"
                    for item in (pin, net_names[resolve(net)])]
            plan.write(f"  {tcl_word(name)} {master} {tcl_list(clock_source(patched, name))} {tcl_list(pins)}\n")
        plan.write("}\nset plan_renamed {\n")
        for new_name, old_name in sorted(renamed.items()):
            plan.write(f"  {tcl_word(new_name)} {tcl_word(old_name)}\n")
        plan.write("}\nset plan_removed {\n")
        for name in removed_registers:
            plan.write(f"  {tcl_word(name)}\n")
        plan.write("}\nset plan_endpoints {\n")
        for point in changed:
            if point[1] in new_registers:
                continue
            plan.write(f"  {tcl_list(point)} {net_names[resolve(patched_points[point])]}\n")
        plan.write("}\n")

    groups = defaultdict(int)
    with open(arguments.report, "w") as report:
        for point in changed:
            kind, name, pin = point
            state = "new" if name in new_registers else "changed"
            report.write(f"{state}\t{kind}\t{name}\t{pin}\n")
            group = re.sub(r"\[\d+\]", "", re.sub(r"\[\d+\]_reg$", "", name or pin))
            groups[(state, kind, group)] += 1
        for name in removed_registers:
            report.write(f"removed\tregister\t{name}\t\n")
    print(f"eco1 cones: {len(suspects)} endpoints of unequal structure, {len(equal)} of them proved equal, "
          f"{len(renamed)} registers renamed")
    print(f"eco1 cones: {len(patched_points)} endpoints, {len(changed)} changed or new, {len(new_registers)} new and "
          f"{len(removed_registers)} removed registers or gates, {len(cells)} cells in the new cones, "
          f"{len(leaves)} leaves")
    for (state, kind, group), count in sorted(groups.items()):
        print(f"eco1 cones: {state} {kind} {group}: {count}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco1 cones: ERROR {error}")
        sys.exit(1)
