"""Functional ECO edit from two synthesized netlists and the final layout's netlist.

eco_compare.py --old SYNTH.v --new SYNTH.v --final FINAL.v --chains CHAINS.txt --lef LEF..
               --liberty LIB.. --rtl RTL_DIR --patch PATCH.. --work DIR --edit EDIT.tcl
               --report REPORT.txt
"""
import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

CONSTANTS = {"1'b0": "0", "1'b1": "1"}
TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}
PREFIX = "eco_"


def fail(text):
    print(f"eco_compare: {text}", file=sys.stderr)
    sys.exit(1)


# Cell pins
def read_lef_pins(paths):
    """Direction of every pin of every cell: {cell: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                cells[cell][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = pin = None
    return cells


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


# Netlists
TOKEN = re.compile(r"\\\S+|\d+'[bB][01xXzZ]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


class Netlist:
    def __init__(self, path, pins, port_buffers=False):
        self.path = path
        self.pins = pins
        self.port_buffers = port_buffers
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())
        self.link()

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                fail(f"{self.path}: assign statements are not handled")
            else:
                self.instance(tokens)

    def declare(self, tokens):
        direction = tokens[0]
        width = None
        position = 1
        if tokens[1] == "[":
            width = (int(tokens[2]), int(tokens[4]))
            position = 6
        for name in tokens[position:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if direction == "wire":
                continue
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def net_list(tokens):
        """Nets of a pin's expression, most significant first."""
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            name = token.lstrip("\\")
            if token in CONSTANTS:
                name = token
            if index + 3 < len(tokens) + 1 and tokens[index + 1:index + 2] == ["["]:
                name = f"{name}[{tokens[index + 2]}]"
                index += 3
            nets.append(name)
            index += 1
        return nets

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        if cell not in self.pins:
            fail(f"{self.path}: cell {cell} of {name} is in no LEF")
        connections = {}
        index = tokens.index("(", 2) + 1
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.net_list(tokens[index + 3:end])
            if len(nets) == 1 and pin in self.pins[cell]:
                connections[pin] = nets[0]
            elif nets:
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
            index = end + 1
        self.insts[name] = (cell, connections)

    def link(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                direction = self.pins[cell].get(pin)
                if direction is None:
                    fail(f"{self.path}: {cell} has no pin {pin} ({name})")
                if net in CONSTANTS:
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.insts[name][0]

    def inputs(self, name):
        cell, connections = self.insts[name]
        return {pin: net for pin, net in connections.items() if self.pins[cell].get(pin) == "INPUT"}

    def outputs(self, name):
        cell, connections = self.insts[name]
        return {pin: net for pin, net in connections.items() if self.pins[cell].get(pin) == "OUTPUT"}

    def endpoints(self):
        """Input pins that end a cone: flop data, clock gate enables, macro inputs, output ports."""
        points = {}
        for name, (cell, connections) in self.insts.items():
            category = kind(cell)
            if category == "flop":
                points[(name, "D")] = connections.get("D")
            elif category == "gate":
                points[(name, "ENA")] = connections.get("ENA")
            elif category == "macro":
                for pin, net in self.inputs(name).items():
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def is_leaf_driver(self, driver):
        if driver[0] == "port" or kind(self.cell(driver[0])) != "logic":
            return True
        # In the layout, input port buffers stand for their ports
        if not self.port_buffers or not self.cell(driver[0]).startswith("BUF"):
            return False
        return self.driver.get(self.insts[driver[0]][1].get("A"), ("",))[0] == "port"

    def clock_source(self, name):
        """The clock gate or port that clocks a flop."""
        net = self.insts[name][1].get("CLK")
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            cell = self.cell(driver[0])
            if kind(cell) == "gate":
                return ("gate", driver[0])
            net = self.inputs(driver[0]).get("A")
        return None


# Cone functions
# Flat synthesis of the changed RTL maps every module afresh, so cones are compared by
# function, not by structure. Both netlists are simulated on the same random words at
# their leaves (register outputs, ports, macro outputs), and the cones that agree there
# are then proven equal by a SAT sweep in ABC. Random words alone passed the read
# multiplexer of a new register, which differs at one address in 1,024.
WORD_BITS = 4096


def read_functions(paths):
    """Boolean function of each output pin of the combinational cells, by cell name without its flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, outputs in functions.items():
        for pin, text in outputs.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            compiled[(cell, pin)] = (names, compile(expression, f"{cell}.{pin}", "eval"))
    return compiled


def leaf_word(name, mask):
    digest = hashlib.sha256(name.encode()).digest()
    generator = random.Random(digest)
    word = generator.getrandbits(WORD_BITS)
    # A quarter of the bits come from sparse and dense words, which reach comparisons
    # against all-zero and all-one values that uniform words almost never meet.
    sparse = generator.getrandbits(WORD_BITS) & generator.getrandbits(WORD_BITS) & generator.getrandbits(WORD_BITS)
    dense = generator.getrandbits(WORD_BITS) | generator.getrandbits(WORD_BITS) | generator.getrandbits(WORD_BITS)
    quarter = WORD_BITS // 4
    low = (1 << quarter) - 1
    word = (word & ~(low | (low << quarter))) | (sparse & low) | (dense & (low << quarter))
    return word & mask


def cone_words(netlist, functions):
    """A function that gives the simulated word of a net."""
    memo = {}
    mask = (1 << WORD_BITS) - 1

    def walk(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in CONSTANTS:
                memo[net] = mask if CONSTANTS[net] == "1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                memo[net] = 0
                stack.pop()
                continue
            if driver[0] != "port" and kind(netlist.cell(driver[0])) == "tie":
                memo[net] = mask if netlist.cell(driver[0]).startswith("TIEHI") else 0
                stack.pop()
                continue
            if netlist.is_leaf_driver(driver):
                memo[net] = leaf_word(f"{driver[0]} {driver[1]}", mask)
                stack.pop()
                continue
            inputs = netlist.inputs(driver[0])
            missing = [source for source in inputs.values() if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "", netlist.cell(driver[0]))
            if (base, driver[1]) not in functions:
                fail(f"{netlist.path}: no function for {netlist.cell(driver[0])} pin {driver[1]}")
            names, code = functions[(base, driver[1])]
            values = {"MASK": mask}
            for name in names:
                values[name] = memo[inputs[name]] if name in inputs else 0
            memo[net] = eval(code, {}, values) & mask
            stack.pop()
        return memo[start]

    return walk


def truth_rows(functions, cell, pin):
    """Input names and the rows of a cell output's on-set, for a BLIF table."""
    names, code = functions[(re.sub(r"_ASAP7_75t_\w+$", "", cell), pin)]
    rows = []
    for row in range(1 << len(names)):
        values = {"MASK": 1}
        for index, name in enumerate(names):
            values[name] = (row >> (len(names) - 1 - index)) & 1
        if eval(code, {}, values) & 1:
            rows.append("".join(str((row >> (len(names) - 1 - index)) & 1) for index in range(len(names))))
    return names, rows


def prove_equal(old, new, old_points, new_points, points, functions, work_dir):
    """Endpoints whose cones ABC proves equal: a miter of both netlists, swept by SAT."""
    ids = {}
    lines = []
    tables = {}

    def node(side, netlist, net):
        if net in CONSTANTS:
            return f"const{CONSTANTS[net]}"
        driver = netlist.driver.get(net)
        if driver is None:
            return "const0"
        if driver[0] != "port" and kind(netlist.cell(driver[0])) == "tie":
            return "const1" if netlist.cell(driver[0]).startswith("TIEHI") else "const0"
        if netlist.is_leaf_driver(driver):
            key = ("leaf", driver[0], driver[1])
        else:
            key = (side, net)
        if key not in ids:
            ids[key] = f"n{len(ids)}"
        return ids[key]

    inputs = set()
    done = set()
    for side, netlist, point_nets in (("old", old, old_points), ("new", new, new_points)):
        stack = [point_nets[point] for point in points]
        while stack:
            net = stack.pop()
            if net is None or (side, net) in done:
                continue
            done.add((side, net))
            name = node(side, netlist, net)
            if name.startswith("const"):
                continue
            driver = netlist.driver[net]
            if netlist.is_leaf_driver(driver):
                inputs.add(name)
                continue
            cell = netlist.cell(driver[0])
            connections = netlist.inputs(driver[0])
            key = (cell, driver[1])
            if key not in tables:
                tables[key] = truth_rows(functions, cell, driver[1])
            pin_names, rows = tables[key]
            sources = [node(side, netlist, connections[pin]) if pin in connections else "const0" for pin in pin_names]
            lines.append(f".names {' '.join(sources)} {name}")
            lines.extend(f"{row} 1" for row in rows)
            stack.extend(connections[pin] for pin in pin_names if pin in connections)
    outputs = []
    for index, point in enumerate(points):
        first = node("old", old, old_points[point])
        second = node("new", new, new_points[point])
        lines.append(f".names {first} {second} x{index}")
        lines.append("10 1")
        lines.append("01 1")
        outputs.append(f"x{index}")
    text = [".model miter", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(outputs),
            ".names const0", ".names const1", "1"] + lines + [".end"]
    work = Path(work_dir)
    work.mkdir(parents=True, exist_ok=True)
    (work / "miter.blif").write_text("\n".join(text) + "\n")
    result = subprocess.run(["yosys-abc", "-c", "read_blif miter.blif; strash; &get -n; &fraig -x; &put; write_blif swept.blif"],
                            cwd=work, capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not (work / "swept.blif").exists():
        fail(f"ABC did not sweep the miter: {result.stdout[-400:]} {result.stderr[-400:]}")
    swept = (work / "swept.blif").read_text()
    constant = set()
    blocks = re.split(r"\n(?=\.names )", swept)
    for block in blocks:
        words = block.split("\n")[0].split()
        if len(words) == 2 and words[0] == ".names" and words[1].startswith("x"):
            rows = [row.strip() for row in block.split("\n")[1:] if row.strip() and not row.startswith(".")]
            if rows in ([], ["0"]):
                constant.add(words[1])
    return {point for index, point in enumerate(points) if f"x{index}" in constant}


def fan_in(netlist, nets):
    """Logic cells in the fan-in of some nets, back to leaves."""
    cells = set()
    stack = [net for net in nets if net is not None]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_leaf_driver(driver):
            continue
        if driver[0] not in cells:
            cells.add(driver[0])
            stack.extend(netlist.inputs(driver[0]).values())
    return cells


# Scope
def touched_scope(patches, rtl_dir):
    """Name patterns of the registers that belong to modules the patches touch."""
    files = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            match = re.match(r"^\+\+\+ [^/\s]+/(\S+)", line)
            if match and match.group(1).endswith((".sv", ".v")):
                files.add(Path(match.group(1)).name)
    modules = {}
    children = defaultdict(list)
    defined_in = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            defined_in[module] = path.name
            modules[module] = body
    for module, body in modules.items():
        for child, instance in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, flags=re.M | re.S):
            if child in modules:
                children[module].append((child, instance))
    touched = {module for module, name in defined_in.items() if name in files}
    top = "jilin_irx"
    patterns = []
    owners = []

    def descend(module, prefix):
        for child, instance in children[module]:
            pattern = f"{prefix}*{instance}." if prefix else f"*{instance}."
            owners.append((pattern, child))
            descend(child, pattern)

    descend(top, "")
    for pattern, module in owners:
        if module in touched:
            patterns.append(pattern)
    return touched, top in touched, patterns, [pattern for pattern, _ in owners]


def in_scope(point, top_touched, patterns, all_patterns):
    name = point[0]
    if name == "port":
        return top_touched
    if any(fnmatch.fnmatchcase(name, pattern + "*") for pattern in patterns):
        return True
    if top_touched and not any(fnmatch.fnmatchcase(name, pattern + "*") for pattern in all_patterns):
        return True
    return False


# Names in the database
def db_name(name):
    """Verilog escaped names keep their brackets escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    if re.search(r"[{}]", text):
        fail(f"name {text} holds a brace")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--patch", nargs="+", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    pins = read_lef_pins(arguments.lef)
    old = Netlist(arguments.old, pins)
    new = Netlist(arguments.new, pins)
    final = Netlist(arguments.final, pins, port_buffers=True)
    report = []

    # Changed endpoints
    touched, top_touched, patterns, all_patterns = touched_scope(arguments.patch, arguments.rtl)
    if not touched:
        fail("the patches touch no module of the RTL")
    old_points = old.endpoints()
    new_points = new.endpoints()
    functions = read_functions(arguments.liberty)
    old_hash = cone_words(old, functions)
    new_hash = cone_words(new, functions)
    added = sorted(point for point in new_points if point not in old_points)
    removed = sorted(point for point in old_points if point not in new_points)
    common = [point for point in new_points if point in old_points]
    alike = [point for point in common if old_hash(old_points[point]) == new_hash(new_points[point])]
    proven = prove_equal(old, new, old_points, new_points, alike, functions, arguments.work)
    differ = sorted(point for point in common if point not in proven)
    clocked = sorted(point for point in new_points if point in old_points and point[0] != "port"
                     and kind(new.cell(point[0])) == "flop"
                     and old.clock_source(point[0]) != new.clock_source(point[0]))
    outside = [point for point in differ if not in_scope(point, top_touched, patterns, all_patterns)]
    changed = sorted(set(differ) | set(clocked))
    for point in added + removed:
        if point[0] == "port" or kind((new if point in new_points else old).cell(point[0])) not in ("flop", "gate"):
            fail(f"{point[0]} {point[1]} is added or removed, which only registers and clock gates may be")

    report.append(f"modules touched: {' '.join(sorted(touched))}")
    report.append(f"endpoints: {len(old_points)} before, {len(new_points)} after")
    report.append(f"registers and clock gates added: {len(added)}, removed: {len(removed)}")
    report.append(f"cones equal in simulation: {len(alike)} of {len(common)}, proven equal: {len(proven)}")
    report.append(f"cones not proven equal: {len(differ)}, of them outside the touched modules: {len(outside)}")
    report.append(f"registers whose clock changed: {len(clocked)}")
    report.append(f"changed endpoints taken: {len(changed)}")

    # New cones
    roots = [new_points[point] for point in added + changed]
    cone = fan_in(new, roots)
    for point in added + changed:
        if point[0] != "port" and point[0] not in final.insts and point not in added:
            fail(f"{point[0]} is in both synthesized netlists but not in the final netlist")
    new_flops = [point[0] for point in added if kind(new.cell(point[0])) == "flop"]
    new_gates = [point[0] for point in added if kind(new.cell(point[0])) == "gate"]
    removed_flops = [point[0] for point in removed if kind(old.cell(point[0])) == "flop"]
    removed_gates = [point[0] for point in removed if kind(old.cell(point[0])) == "gate"]
    for name in removed_flops + removed_gates:
        if name not in final.insts:
            fail(f"removed register {name} is not in the final netlist")

    # Leaves of the new cones in the final database
    lines = []
    leaf_refs = {}

    def leaf(net):
        """Tcl expression of the final database's net that stands for a leaf of the new netlist."""
        if net in leaf_refs:
            return leaf_refs[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            port = driver[1]
            if port not in final.ports:
                fail(f"port {port} is not in the final netlist")
            loads = final.loads.get(port, [])
            if port == "scan_en":
                fail("a new cone reads scan_en, which only clock gates and scan flops may")
            if len(loads) == 1 and loads[0][0] != "port" and final.cell(loads[0][0]).startswith("BUF"):
                reference = f"[[$block findInst {tcl(db_name(loads[0][0]))}] findITerm Y]"
            else:
                reference = f"[$block findBTerm {tcl(port)}]"
        elif driver[0] in new_flops or driver[0] in new_gates:
            reference = None
        else:
            instance, pin = driver
            if instance not in final.insts:
                fail(f"leaf {instance} of a new cone is not in the final netlist")
            if final.cell(instance) != new.cell(instance) and kind(final.cell(instance)) == "macro":
                fail(f"macro {instance} differs in cell")
            reference = f"[[$block findInst {tcl(db_name(instance))}] findITerm {tcl(pin)}]"
        index = len(leaf_refs)
        if reference is None:
            leaf_refs[net] = f"$eco_net(new{index})"
            return leaf_refs[net]
        variable = f"$eco_net(leaf{index})"
        lines.append(f"set eco_net(leaf{index}) [{reference} getNet]")
        lines.append(f"if {{$eco_net(leaf{index}) eq \"NULL\"}} {{")
        lines.append(f"  set eco_net(leaf{index}) [odb::dbNet_create $block {PREFIX}net_leaf{index}]")
        lines.append(f"  {reference} connect $eco_net(leaf{index})")
        lines.append("}")
        leaf_refs[net] = variable
        return variable

    # Nets driven inside the new cones, or by new registers
    new_nets = {}
    for name in sorted(cone) + new_flops + new_gates:
        for pin, net in new.outputs(name).items():
            if net not in CONSTANTS:
                new_nets[net] = f"{PREFIX}net_{len(new_nets)}"

    def tie_value(net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and kind(new.cell(driver[0])) == "tie":
            return "1" if new.cell(driver[0]).startswith("TIEHI") else "0"
        return None

    def net_of(net):
        if tie_value(net) is not None:
            return f"$eco_tie({tie_value(net)})"
        if net in new_nets:
            return f"$eco_net({new_nets[net]})"
        return leaf(net)

    # Old cones in the final netlist
    old_endpoints = []
    for point in changed:
        if point[0] == "port":
            old_endpoints.append(point)
        elif point[0] in final.insts:
            old_endpoints.append(point)
    for name in removed_flops:
        old_endpoints.append((name, "D"))
    for name in removed_gates:
        old_endpoints.append((name, "ENA"))
    removed_set = set(removed_flops + removed_gates)
    cut_pins = set(old_endpoints)

    def final_net(point):
        if point[0] == "port":
            return point[1]
        return final.insts[point[0]][1].get(point[1])

    old_cone = fan_in(final, [final_net(point) for point in old_endpoints])
    dead = set(old_cone)
    changing = True
    while changing:
        changing = False
        for name in list(dead):
            for net in final.outputs(name).values():
                for load in final.loads.get(net, []):
                    if load[0] in dead or load in cut_pins or load[0] in removed_set:
                        continue
                    dead.discard(name)
                    changing = True
                    break
                if name not in dead:
                    break
    report.append(f"new cone cells: {len(cone)}, new registers: {len(new_flops)}, new clock gates: {len(new_gates)}")
    report.append(f"old cone cells in the final netlist: {len(old_cone)}, used by changed registers only: {len(dead)}")
    report.append(f"registers removed: {len(removed_flops)}, clock gates removed: {len(removed_gates)}")

    # Scan links around removed flops
    chains = []
    for line in Path(arguments.chains).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"out": words[4], "flops": []})
        else:
            chains[-1]["flops"].append(words[2].replace("\\", ""))
    chain_of = {}
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            chain_of[name] = (chain, position)
    for name in removed_flops:
        if name not in chain_of:
            fail(f"removed flop {name} is on no scan chain")

    # Edit
    out = []
    out.append("set block [ord::get_db_block]")
    out.append("set db [ord::get_db]")
    out.append("set eco_cells {}")
    out.append("set eco_flops {}")
    out.append("set eco_gates {}")
    out.append("set eco_changed_nets {}")
    out.append("")
    header = out
    out = []

    out.append("")
    out.append("# Constants")
    ties_used = sorted({tie_value(net) for name in cone | set(new_flops) | set(new_gates)
                        for net in new.inputs(name).values() if tie_value(net) is not None}
                       | {tie_value(new_points[point]) for point in added + changed
                          if tie_value(new_points[point]) is not None})
    for value in ties_used:
        cell, pin = TIE_CELLS[value]
        out.append(f"set tie_cell [odb::dbInst_create $block [$db findMaster {cell}] {PREFIX}tie_{value}]")
        out.append(f"set eco_tie({value}) [odb::dbNet_create $block {PREFIX}net_tie_{value}]")
        out.append(f"[$tie_cell findITerm {pin}] connect $eco_tie({value})")
        out.append("lappend eco_cells $tie_cell")

    out.append("")
    out.append("# Nets of the new logic")
    for net, name in new_nets.items():
        out.append(f"set eco_net({name}) [odb::dbNet_create $block {name}]")
    for net, reference in leaf_refs.items():
        if reference.startswith("$eco_net(new"):
            key = reference[9:-1]
            out.append(f"set eco_net({key}) $eco_net({new_nets[net]})")

    # Changed registers lose their old fan-in, removed ones go, with their scan links mended
    out.append("")
    out.append("# Old fan-in")
    for point in old_endpoints:
        if point[0] == "port":
            out.append(f"set bterm [$block findBTerm {tcl(point[1])}]")
            out.append("lappend eco_changed_nets [$bterm getNet]")
            out.append("$bterm disconnect")
        elif point[0] not in removed_set:
            out.append(f"set iterm [[$block findInst {tcl(db_name(point[0]))}] findITerm {point[1]}]")
            out.append("lappend eco_changed_nets [$iterm getNet]")
            out.append("$iterm disconnect")
    for name in removed_flops:
        chain, position = chain_of[name]
        out.append(f"set flop [$block findInst {tcl(db_name(name))}]")
        # A run of removed flops is bridged once, from its first flop's scan input
        if position == 0 or chain["flops"][position - 1] not in removed_set:
            following = position + 1
            while following < len(chain["flops"]) and chain["flops"][following] in removed_set:
                following += 1
            if following < len(chain["flops"]):
                target = f"[$block findInst {tcl(db_name(chain['flops'][following]))}] findITerm SI"
            else:
                buffer = "scan_out_buffer_" + chain["out"].split("[")[1].rstrip("]")
                target = f"[$block findInst {tcl(buffer)}] findITerm A"
            out.append("set scan_net [[$flop findITerm SI] getNet]")
            out.append(f"set next_si [{target}]")
            out.append("lappend eco_changed_nets [$next_si getNet] $scan_net")
            out.append("$next_si disconnect")
            out.append("$next_si connect $scan_net")
        out.append("foreach iterm [$flop getITerms] {")
        out.append("  if {[$iterm getNet] ne \"NULL\" && ![$iterm isSpecial]} {")
        out.append("    lappend eco_changed_nets [$iterm getNet]")
        out.append("  }")
        out.append("}")
        out.append("odb::dbInst_destroy $flop")
    for name in removed_gates:
        out.append(f"set gate [$block findInst {tcl(db_name(name))}]")
        out.append("foreach iterm [$gate getITerms] {")
        out.append("  if {[$iterm getNet] ne \"NULL\" && ![$iterm isSpecial]} {")
        out.append("    lappend eco_changed_nets [$iterm getNet]")
        out.append("  }")
        out.append("}")
        out.append("odb::dbInst_destroy $gate")

    out.append("")
    out.append("# Old cones used only by changed registers")
    for name in sorted(dead):
        out.append(f"set cell [$block findInst {tcl(db_name(name))}]")
        out.append("foreach iterm [$cell getITerms] {")
        out.append("  if {[$iterm getNet] ne \"NULL\" && ![$iterm isSpecial]} {")
        out.append("    lappend eco_changed_nets [$iterm getNet]")
        out.append("  }")
        out.append("}")
        out.append("odb::dbInst_destroy $cell")

    # New registers and clock gates, as scan flops
    out.append("")
    out.append("# New registers")
    for name in new_flops:
        cell = new.cell(name)
        match = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", cell)
        if not match or match.group(1) not in SCAN_TWINS:
            fail(f"new flop {name} is a {cell}, which has no scan twin")
        twin = f"{SCAN_TWINS[match.group(1)]}_ASAP7_75t_{match.group(2)}"
        clock = new.clock_source(name)
        if clock is None:
            fail(f"new flop {name} has no clock gate or clock port")
        out.append(f"set flop [odb::dbInst_create $block [$db findMaster {twin}] {tcl(db_name(name))}]")
        out.append(f"[$flop findITerm D] connect {net_of(new.insts[name][1]['D'])}")
        out.append(f"[$flop findITerm QN] connect {net_of(new.insts[name][1]['QN'])}")
        out.append(f"lappend eco_flops [list $flop {clock[0]} {tcl(db_name(clock[1]))}]")
    for name in new_gates:
        cell = new.cell(name)
        out.append(f"set gate [odb::dbInst_create $block [$db findMaster {cell}] {tcl(db_name(name))}]")
        out.append(f"[$gate findITerm ENA] connect {net_of(new.insts[name][1]['ENA'])}")
        out.append(f"[$gate findITerm GCLK] connect {net_of(new.insts[name][1]['GCLK'])}")
        clock = new.clock_source(name)
        if clock is None or clock[0] != "port":
            fail(f"new clock gate {name} is not clocked from a port")
        out.append(f"lappend eco_gates [list $gate {tcl(clock[1])}]")

    # Changed flops whose clock moved to another gate
    for point in clocked:
        if point[0] in new_flops:
            continue
        clock = new.clock_source(point[0])
        out.append(f"set flop [$block findInst {tcl(db_name(point[0]))}]")
        out.append("lappend eco_changed_nets [[$flop findITerm CLK] getNet]")
        out.append("[$flop findITerm CLK] disconnect")
        out.append(f"lappend eco_flops [list $flop {clock[0]} {tcl(db_name(clock[1]))}]")

    out.append("")
    out.append("# New logic")
    for index, name in enumerate(sorted(cone)):
        cell, connections = new.insts[name]
        out.append(f"set cell [odb::dbInst_create $block [$db findMaster {cell}] {PREFIX}{index}]")
        for pin, net in sorted(connections.items()):
            if pins[cell].get(pin) in ("INPUT", "OUTPUT"):
                out.append(f"[$cell findITerm {tcl(pin)}] connect {net_of(net)}")
        out.append("lappend eco_cells $cell")

    out.append("")
    out.append("# Changed registers take their new fan-in")
    for point in old_endpoints:
        if point[0] in removed_set:
            continue
        source = new_points[point]
        if point[0] == "port":
            out.append(f"[$block findBTerm {tcl(point[1])}] connect {net_of(source)}")
        else:
            out.append(f"[[$block findInst {tcl(db_name(point[0]))}] findITerm {point[1]}] connect {net_of(source)}")
    out.append("")
    for net, name in new_nets.items():
        out.append(f"lappend eco_changed_nets $eco_net({name})")
    out = header + ["# Leaves"] + lines + out

    Path(arguments.edit).write_text("\n".join(out) + "\n")
    report.append("")
    report.append("changed endpoints:")
    for point in added:
        report.append(f"  added    {point[0]}")
    for point in removed:
        report.append(f"  removed  {point[0]}")
    for point in changed:
        report.append(f"  changed  {point[0]} {point[1]}")
    report.append("cones not proven equal outside the touched modules:")
    for point in outside:
        report.append(f"  {point[0]} {point[1]}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    for line in report[:9]:
        print(line)


if __name__ == "__main__":
    main()
