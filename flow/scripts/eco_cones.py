#!/usr/bin/env python3
# Cone plan of the functional ECO

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class PlanError(Exception):
    pass


# Read the combinational functions and sequential cells of the Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n  cell \((\S+)\) \{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            sequential = bool(re.search(r"\n\s+(ff|latch|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\n    pin \((\S+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2)).group(1)
                function = re.search(r'\n      function : "([^"]*)";', pin.group(2))
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]+", expression):
        raise PlanError("unparsed function: " + text)
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[0] == "cell":
                    name, master, x, y = fields[1], fields[2], int(fields[3]), int(fields[4])
                    pins = {}
                    for item in fields[5:]:
                        pin, direction, net = item.rsplit(":", 2) if item.count(":") == 2 else (None, None, None)
                        if pin is None:
                            raise PlanError("unparsed pin %s of %s in %s" % (item, name, path))
                        pins[pin] = (direction, None if net == "-" else net)
                    self.cells[name] = {"master": master, "x": x, "y": y, "pins": pins}
                elif fields[0] == "port":
                    name, direction, net = fields[1], fields[2], fields[3]
                    if name in ("VDD", "VSS"):
                        continue
                    self.ports[name] = (direction, None if net == "-" else net)
                else:
                    raise PlanError("unparsed line in %s: %s" % (path, line.strip()))
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell["pins"].items():
                if net is None:
                    continue
                if direction == "O":
                    if net in self.drivers:
                        raise PlanError("net %s has two drivers in %s" % (net, path))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "I":
                self.drivers[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))


# Give a leaf the same random vector in both netlists
def leaf_vector(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


# Simulate every net of a netlist from random leaves
# A leaf is an input port or the output of a flip-flop, clock gate or tile. Each net gets a vector of WIDTH
# random patterns.
def simulate(netlist, library):
    values = {}
    functions = {}
    for net, (name, pin) in netlist.drivers.items():
        if name == "port":
            values[net] = leaf_vector("port " + pin)
            continue
        master = netlist.cells[name]["master"]
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            values[net] = leaf_vector("leaf %s %s" % (name, pin))
            continue
        direction, function = cell["pins"][pin]
        if function is None:
            raise PlanError("%s has no function on %s" % (master, pin))
        functions[net] = (name, compile_function(function))

    # Evaluate the gates in topological order
    pending = sorted(functions)
    state = {}
    stack = []
    for start in pending:
        if start in values:
            continue
        stack.append(start)
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            name, code = functions[net]
            cell = netlist.cells[name]
            inputs = {}
            missing = []
            for pin, (direction, source) in cell["pins"].items():
                if direction != "I":
                    continue
                if source is None:
                    raise PlanError("input %s of %s is unconnected" % (pin, name))
                if source in values:
                    inputs[pin] = values[source]
                elif source in functions:
                    missing.append(source)
                else:
                    raise PlanError("net %s has no driver" % source)
            if missing:
                if state.get(net) == "open":
                    raise PlanError("combinational loop through %s" % name)
                state[net] = "open"
                stack.extend(missing)
                continue
            values[net] = eval(code, {}, inputs) & MASK
            stack.pop()
    return values


# List the endpoints: data inputs of flip-flops and clock gates, tile inputs and output ports
# The scan outputs are tied low in the RTL and stitched in the layout, so they are not compared.
def endpoints(netlist, library):
    points = {}
    for name, cell in netlist.cells.items():
        entry = library.get(cell["master"])
        if entry is not None and not entry["sequential"]:
            continue
        for pin, (direction, net) in cell["pins"].items():
            if direction != "I" or pin in ("CLK", "SE", "SI") or net is None:
                continue
            points["%s/%s" % (name, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "O" and net is not None and not name.startswith("scan_out"):
            points["port " + name] = net
    return points


# Write the cones of some nets as a BLIF model
# Leaves become inputs named by the shared table, so that the cones of both netlists read the same inputs.
class Blif:
    def __init__(self, netlist, library, leaf_names):
        self.netlist = netlist
        self.library = library
        self.leaf_names = leaf_names
        self.tables = {}

    def leaf_key(self, net):
        driver, pin = self.netlist.drivers[net]
        if driver == "port":
            return "port " + pin
        cell = self.library.get(self.netlist.cells[driver]["master"])
        if cell is None or cell["sequential"]:
            return "leaf %s %s" % (driver, pin)
        return None

    def truth_table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            cell = self.library[master]
            inputs = sorted(name for name, (direction, function) in cell["pins"].items() if direction == "input")
            code = compile_function(cell["pins"][pin][1])
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                if eval(code, {}, values) & 1:
                    rows.append("".join(str(values[name]) for name in inputs) + " 1")
            self.tables[key] = (inputs, rows)
        return self.tables[key]

    def write(self, roots):
        lines = []
        inputs = set()
        done = {}
        ids = {}

        def node(net):
            if net not in ids:
                ids[net] = "n%d" % len(ids)
            return ids[net]

        stack = list(roots.values())
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done[net] = 1
            key = self.leaf_key(net)
            if key is not None:
                name = self.leaf_names.setdefault(key, "i%d" % len(self.leaf_names))
                inputs.add(name)
                lines.append(".names %s %s\n1 1" % (name, node(net)))
                continue
            driver, pin = self.netlist.drivers[net]
            cell = self.netlist.cells[driver]
            names, rows = self.truth_table(cell["master"], pin)
            sources = [cell["pins"][name][1] for name in names]
            stack.extend(sources)
            lines.append(".names %s %s" % (" ".join(node(source) for source in sources), node(net)))
            lines.extend(rows)
        for output, net in roots.items():
            lines.append(".names %s %s\n1 1" % (node(net), output))
        return inputs, lines, list(roots)


def write_pair(directory, first, second):
    inputs = sorted(first[0] | second[0])
    for name, (used, lines, outputs) in (("start", first), ("synth", second)):
        with open(os.path.join(directory, name + ".blif"), "w") as file:
            file.write(".model %s\n.inputs %s\n.outputs %s\n" % (name, " ".join(inputs) or "", " ".join(outputs)))
            file.write("\n".join(lines) + "\n.end\n")


# Prove the outputs of two BLIF models equal, and return the outputs that differ
# ABC names the first output that differs; it is taken out and the rest are proved again.
def prove(start_blif, synth_blif, roots_start, roots_synth, directory):
    different = []
    remaining = dict(roots_start)
    while remaining:
        write_pair(directory, start_blif.write(remaining),
                   synth_blif.write({name: roots_synth[name] for name in remaining}))
        result = subprocess.run(["yosys-abc", "-c", "cec start.blif synth.blif"], cwd=directory,
                                capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            break
        match = re.search(r"Output (\S+): Value in Network1", text)
        if not match or match.group(1) not in remaining:
            raise PlanError("ABC gave no verdict on %d outputs: %s" % (len(remaining), text.strip()[-300:]))
        different.append(match.group(1))
        del remaining[match.group(1)]
    return different


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--synth", required=True, help="dump of the patched synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--plan", required=True, help="plan as JSON")
    parser.add_argument("--edits", required=True, help="plan as lines for the ECO session")
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        raise PlanError("no Liberty file matches " + " ".join(args.liberty))
    library = read_liberty(paths)
    print("eco cones: %d cells read from %d Liberty files" % (len(library), len(paths)))
    start = Netlist(args.start)
    synth = Netlist(args.synth)
    print("eco cones: start %d cells, synthesis %d cells" % (len(start.cells), len(synth.cells)))
    start_values = simulate(start, library)
    synth_values = simulate(synth, library)

    # Compare the endpoints of both netlists
    # An endpoint whose random vectors differ has changed. Every other one is proved equal by ABC, or else counts
    # as changed too.
    start_points = endpoints(start, library)
    synth_points = endpoints(synth, library)
    changed = []
    added = []
    alike = {}
    for point, net in sorted(synth_points.items()):
        if point not in start_points:
            added.append(point)
        elif start_values[start_points[point]] != synth_values[net]:
            changed.append(point)
        else:
            alike["o%d" % len(alike)] = point
    lost = sorted(set(start_points) - set(synth_points))
    print("eco cones: %d endpoints compared, %d differ in simulation, %d new, %d only in the start database"
          % (len(synth_points), len(changed), len(added), len(lost)))
    for point in lost:
        print("eco cones: only in the start database: " + point)
    leaf_names = {}
    start_blif = Blif(start, library, leaf_names)
    synth_blif = Blif(synth, library, leaf_names)
    work = tempfile.mkdtemp(prefix="eco_cones_")
    different = prove(start_blif, synth_blif, {name: start_points[point] for name, point in alike.items()},
                      {name: synth_points[point] for name, point in alike.items()}, work)
    changed = sorted(changed + [alike[name] for name in different])
    print("eco cones: %d endpoints proved equal, %d more differ" % (len(alike) - len(different), len(different)))

    # Find each start net by its vector
    # A net of the patched synthesis that a start net equals is taken from the start, so the copy of a cone stops
    # there. A candidate with the same random vector is used only once ABC has proved it equal. Constant vectors
    # are never matched.
    by_vector = {}
    for net, value in start_values.items():
        if value in (0, MASK):
            continue
        by_vector.setdefault(value, []).append(net)
    for value in by_vector:
        by_vector[value].sort(key=lambda net: (start.drivers[net][0] == "port", net))
    proofs = {"tried": 0, "failed": 0}

    def start_equal(net):
        for candidate in by_vector.get(synth_values[net], [])[:3]:
            proofs["tried"] += 1
            if not prove(start_blif, synth_blif, {"o": candidate}, {"o": net}, work):
                return candidate
            proofs["failed"] += 1
        return None

    # Copy the cones of the changed and new endpoints
    new_flops = {}
    for point in added:
        name = point.rsplit("/", 1)[0]
        cell = synth.cells[name]
        if library[cell["master"]]["sequential"] and cell["master"].startswith("DFFHQN"):
            new_flops[name] = cell
        else:
            raise PlanError("new endpoint %s is not a flip-flop" % point)
    mapped = {}
    copies = {}

    # Name a copy in the unit of its original, so that the floorplan's fences and reports find it
    def new_name(name):
        unit, slash, rest = name.rpartition("/")
        candidate = unit + slash + ("eco" if rest.startswith("_") else "eco_") + rest
        if candidate in start.cells:
            raise PlanError("name %s is taken in the start database" % candidate)
        return candidate

    def map_net(net):
        if net in mapped:
            return mapped[net]
        driver, pin = synth.drivers[net]
        if driver == "port":
            target = start.ports[pin][1]
        elif driver in new_flops:
            target = new_name(net)
        elif library.get(synth.cells[driver]["master"], {"sequential": True})["sequential"]:
            if driver not in start.cells:
                raise PlanError("leaf %s of the synthesis is not in the start database" % driver)
            target = start.cells[driver]["pins"][pin][1]
        elif (equal := start_equal(net)) is not None:
            target = equal
        else:
            cell = synth.cells[driver]
            target = new_name(net)
            mapped[net] = target
            pins = {}
            for input_pin, (direction, source) in cell["pins"].items():
                pins[input_pin] = target if direction == "O" else map_net(source)
            copies[new_name(driver)] = {"master": cell["master"], "pins": pins, "synth": driver}
        mapped[net] = target
        return target

    connections = []
    for point in changed + added:
        net = synth_points[point]
        if point.startswith("port "):
            raise PlanError("output port %s changed; the ECO does not rewire ports" % point)
        name, pin = point.rsplit("/", 1)
        connections.append({"cell": name, "pin": pin, "net": map_net(net)})
    flops = []
    for name, cell in sorted(new_flops.items()):
        pins = {"CLK": None, "QN": new_name(cell["pins"]["QN"][1])}
        flops.append({"name": name, "master": cell["master"], "pins": pins})

    print("eco cones: %d start nets proved equal of %d tried" % (proofs["tried"] - proofs["failed"], proofs["tried"]))
    plan = {"changed": changed, "added": added, "flops": flops, "copies": copies, "connections": connections}
    with open(args.plan, "w") as file:
        json.dump(plan, file, indent=1, sort_keys=True)
    # Write the edits for the ECO session
    # Each line is a flip-flop to add (name, master, output net), a gate to copy (name, master, PIN=NET pairs) or
    # an endpoint to connect (cell, pin, net).
    with open(args.edits, "w") as file:
        for flop in flops:
            file.write("flop %s %s %s\n" % (flop["name"], flop["master"], flop["pins"]["QN"]))
        for name, copy in sorted(copies.items()):
            file.write("cell %s %s %s\n" % (name, copy["master"],
                                               " ".join("%s=%s" % item for item in sorted(copy["pins"].items()))))
        for connection in connections:
            file.write("connect %s %s %s\n" % (connection["cell"], connection["pin"], connection["net"]))
    print("eco cones: %d changed and %d new endpoints, %d new flip-flops, %d gates copied, plan in %s"
          % (len(changed), len(added), len(flops), len(copies), args.plan))
    for point in changed:
        print("eco cones: changed " + point)


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print("eco cones: FAIL " + str(error))
        sys.exit(1)
