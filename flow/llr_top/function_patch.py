#!/usr/bin/env python3
"""Functional patch of the routed top"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FAMILY = re.compile(r"^([A-Za-z0-9]+?)(x\d+(p\d+)?f?)?_ASAP7_75t_(R|L|SL)$")
AUTO_NAME = re.compile(r"(^|/)_\d+_$|\$")


def family(cell_type):
    match = FAMILY.match(cell_type)
    return match.group(1) if match else cell_type


class Netlist:
    def __init__(self, path, label):
        self.label = label
        module = json.load(open(path))["modules"]["llr_top"]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = defaultdict(list)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[(name, index)] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$"):
                continue
            directions = cell.get("port_directions", {})
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads[bit].append(("cell", name, pin, index))
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                self.names[bit].append(name if len(bits) == 1 else f"{name}[{position}]")
        self.alias = {}
        self.bit_of_name = {}
        for bit, names in self.names.items():
            for name in names:
                self.bit_of_name[name] = bit

    def is_sequential(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        return bool(SEQUENTIAL.match(cell_type)) or not FAMILY.match(cell_type)

    def pin_bit(self, cell_name, pin, index=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        return None if bits is None else bits[index]


class Liberty:
    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as text:
                for line in text:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, {})[pin] = match.group(1)
        self.compiled = {}

    def evaluator(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.compiled:
            text = self.functions.get(cell_type, {}).get(pin)
            if text is None:
                raise SystemExit(f"function_patch: FAIL, no function for {cell_type} pin {pin}")
            self.compiled[key] = eval("lambda v, M: " + python_expression(text))
        return self.compiled[key]


def python_expression(text):
    # Liberty's ! * + ^ and juxtaposition as Python on bit vectors of width M
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise SystemExit(f"function_patch: FAIL, cannot read function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if peek() is not None:
        raise SystemExit(f"function_patch: FAIL, cannot read function {text!r}")
    return result


class Simulation:
    def __init__(self, netlist, liberty, width, seed, overrides=None):
        self.netlist = netlist
        self.liberty = liberty
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.overrides = overrides if overrides is not None else {}

    def leaf(self, key):
        # Draw a third of the patterns at one half, a third mostly 1 and a third mostly 0
        generator = random.Random(f"{self.seed}:{key}")
        third = self.width // 3
        value = generator.getrandbits(third)
        high = low = 0
        for _ in range(3):
            high |= generator.getrandbits(third)
        low = (1 << third) - 1
        for _ in range(3):
            low &= generator.getrandbits(third)
        return value | high << third | low << (2 * third)

    def of(self, bit):
        if isinstance(bit, str):
            return self.mask if bit == "1" else 0
        if bit in self.overrides:
            return self.overrides[bit]
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.overrides:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise SystemExit(f"function_patch: FAIL, {self.netlist.label} bit {self.netlist.names.get(current)} has no driver")
            if driver[0] == "port":
                self.values[current] = self.leaf(("port", driver[1], driver[2]))
                stack.pop()
                continue
            if self.netlist.is_sequential(driver[1]):
                owner = self.netlist.alias.get(driver[1], driver[1])
                self.values[current] = self.leaf(("reg", owner, driver[2], driver[3]))
                stack.pop()
                continue
            cell = self.netlist.cells[driver[1]]
            directions = cell.get("port_directions", {})
            pending = [bits[0] for pin, bits in cell["connections"].items()
                       if directions.get(pin) == "input" and not isinstance(bits[0], str)
                       and bits[0] not in self.values and bits[0] not in self.overrides]
            if pending:
                if len(stack) > 400000:
                    raise SystemExit("function_patch: FAIL, combinational loop")
                stack.extend(pending)
                continue
            inputs = {pin: self.of(bits[0]) for pin, bits in cell["connections"].items()
                      if directions.get(pin) == "input"}
            self.values[current] = self.liberty.evaluator(cell["type"], driver[2])(inputs, self.mask)
            stack.pop()
        return self.values.get(bit, self.overrides.get(bit))


def public(name):
    return not AUTO_NAME.search(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, flattened JSON")
    parser.add_argument("--db", required=True, help="netlist of the routed database, flattened JSON")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells")
    parser.add_argument("--patch", required=True, help="edit list for function_eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_", help="name prefix of new gates and nets")
    parser.add_argument("--width", type=int, default=24576, help="random patterns per simulation")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random register and port values")
    parser.add_argument("--verify", action="store_true", help="fail unless the netlists agree and no edit is needed")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that scan insertion drives, as globs")
    args = parser.parse_args()

    print(f"function_patch: reading {args.new} and {args.db}")
    new = Netlist(args.new, "new")
    db = Netlist(args.db, "database")
    liberty = Liberty(args.liberty)

    # Match registers whose name differs only in the flop kind
    # Synthesis names a flop after its register and the kind that it inferred
    # ($_DFFE_PN_, $_SDFFE_PP1N_ and so on), so a register whose next state
    # changed can come back under another suffix.
    def register_base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    db_only = defaultdict(list)
    for name in db.cells:
        if SEQUENTIAL.match(db.cells[name]["type"]) and name not in new.cells:
            db_only[register_base(name)].append(name)
    for name in new.cells:
        if SEQUENTIAL.match(new.cells[name]["type"]) and name not in db.cells:
            candidates = db_only.get(register_base(name), [])
            if len(candidates) == 1 and register_base(name) != name:
                new.alias[name] = candidates[0]
    renamed = {db_name: name for name, db_name in new.alias.items()}
    print(f"function_patch: {len(renamed)} registers renamed by their flop kind")

    # Match registers and clock gates that synthesis numbered, by their inputs
    # Their numbers shift between two syntheses, so a number may even name
    # another cell in the database. Each round compares the inputs' values
    # and pairs those that are equal on both sides and unique.
    def numbered(netlist):
        return {name for name in netlist.cells if SEQUENTIAL.match(netlist.cells[name]["type"])
                and re.match(r"^_\d+_$", register_base(name.rsplit("/", 1)[-1]))}

    def kind(cell_type):
        return "FLOP" if family(cell_type) in ("DFFHQN", "SDFH") else family(cell_type)

    numbered_new = numbered(new)
    numbered_db = numbered(db)
    for name in numbered_new:
        new.alias[name] = "new:" + name
    matched = {}

    # Pair first by the name of the output net, which synthesis numbers apart
    for name in sorted(numbered_new):
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "output" or isinstance(bits[0], str):
                continue
            for net in new.names.get(bits[0], []):
                db_bit = db.bit_of_name.get(net)
                driver = db.driver.get(db_bit) if db_bit is not None else None
                if driver and driver[0] == "cell" and driver[1] in numbered_db and driver[2] == pin \
                        and kind(db.cells[driver[1]]["type"]) == kind(cell["type"]) \
                        and driver[1] not in matched.values() and name not in matched:
                    matched[name] = driver[1]
                    new.alias[name] = driver[1]
    while True:
        new_trial = Simulation(new, liberty, args.width, args.seed)
        db_trial = Simulation(db, liberty, args.width, args.seed)

        def inputs_of(netlist, trial, name):
            cell = netlist.cells[name]
            directions = cell.get("port_directions", {})
            return (family(cell["type"]), tuple(sorted(
                (pin, trial.of(bits[0])) for pin, bits in cell["connections"].items()
                if directions.get(pin) == "input" and pin in ("D", "CLK", "ENA"))))

        by_inputs_db = defaultdict(list)
        for name in numbered_db - set(matched.values()):
            by_inputs_db[inputs_of(db, db_trial, name)].append(name)
        by_inputs_new = defaultdict(list)
        for name in numbered_new - set(matched):
            by_inputs_new[inputs_of(new, new_trial, name)].append(name)
        found = 0
        for key, names in by_inputs_new.items():
            if len(names) == 1 and len(by_inputs_db.get(key, [])) == 1:
                matched[names[0]] = by_inputs_db[key][0]
                new.alias[names[0]] = by_inputs_db[key][0]
                found += 1
        if not found:
            break
    for name in numbered_new - set(matched):
        del new.alias[name]
        if name in db.cells:
            raise SystemExit(f"function_patch: FAIL, numbered register {name} of the new netlist matches "
                             f"nothing and its name is taken in the database")
    print(f"function_patch: {len(matched)} of {len(numbered_new)} numbered registers and clock gates matched")

    # Simulate both netlists on the same random register and port values
    new_values = Simulation(new, liberty, args.width, args.seed)
    db_values = Simulation(db, liberty, args.width, args.seed)
    full = new_values.mask

    def degenerate(value):
        return value == 0 or value == full

    # Give the first named nets whose function changed a new driver
    # Named nets are taken in the order of their depth in the database, each
    # judged with the nets above it already patched, so that logic below a
    # patched net keeps its cells when only its input changed.
    depth = {}

    def level(bit):
        if bit in depth:
            return depth[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            driver = db.driver.get(current)
            if driver is None or driver[0] == "port" or db.is_sequential(driver[1]):
                depth[current] = 0
                stack.pop()
                continue
            cell = db.cells[driver[1]]
            inputs = [bits[0] for pin, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(pin) == "input" and not isinstance(bits[0], str)]
            pending = [item for item in inputs if item not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max((depth[item] for item in inputs), default=0)
            stack.pop()
        return depth[bit]

    def inserted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted)

    shared = []
    for name, new_bit in new.bit_of_name.items():
        if not public(name) or name not in db.bit_of_name or inserted(name):
            continue
        db_bit = db.bit_of_name[name]
        new_driver = new.driver.get(new_bit)
        db_driver = db.driver.get(db_bit)
        if not new_driver or not db_driver or new_driver[0] != "cell" or db_driver[0] != "cell":
            continue
        if new.is_sequential(new_driver[1]) or db.is_sequential(db_driver[1]):
            continue
        shared.append((level(db_bit), name, new_bit, db_bit))
    shared.sort()
    patched = []
    for _, name, new_bit, db_bit in shared:
        wanted = new_values.of(new_bit)
        if db_values.of(db_bit) != wanted:
            patched.append(name)
            db_values.overrides[db_bit] = wanted
            db_values.values = {bit: value for bit, value in db_values.values.items() if level(bit) < level(db_bit)}
    print(f"function_patch: {len(shared)} named nets shared, {len(patched)} get a new driver")

    # Compare every register, clock gate, macro and output port input
    changed = []
    added = []
    for name in sorted(new.cells):
        if not new.is_sequential(name):
            continue
        db_name = new.alias.get(name, name)
        if db_name not in db.cells:
            added.append(name)
            continue
        directions = new.cells[name].get("port_directions", {})
        for pin, bits in sorted(new.cells[name]["connections"].items()):
            if directions.get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                db_bit = db.pin_bit(db_name, pin, index)
                if db_bit is None:
                    changed.append((name, pin, index, bit, "pin missing in the database"))
                elif new_values.of(bit) != db_values.of(db_bit):
                    changed.append((name, pin, index, bit, "function"))
    for (port, index), (direction, bit) in sorted(new.ports.items()):
        if direction == "output" and not inserted(f"{port}[{index}]") and \
                new_values.of(bit) != db_values.of(db.ports[(port, index)][1]):
            changed.append(("port", port, index, bit, "function"))
    kept = set(new.alias.values()) | {name for name in new.cells if name in db.cells and name not in numbered_new}
    removed = sorted(name for name in db.cells if SEQUENTIAL.match(db.cells[name]["type"]) and name not in kept)
    print(f"function_patch: {len(changed)} endpoint inputs changed, {len(added)} registers added, "
          f"{len(removed)} registers absent from the new netlist")

    # Index the database's nets by value for reuse
    # A value that is all 0 or all 1 is not taken, since a rare event, such
    # as a full count, looks the same.
    # Nets below a patched net are left out, since new logic that reads one
    # of them would close a loop through the patched net.
    below = set()
    stack = [db.bit_of_name[name] for name in patched]
    while stack:
        bit = stack.pop()
        for load in db.loads.get(bit, []):
            if load[0] != "cell" or db.is_sequential(load[1]):
                continue
            cell = db.cells[load[1]]
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output" and not isinstance(bits[0], str) \
                        and bits[0] not in below:
                    below.add(bits[0])
                    stack.append(bits[0])
    reuse = {}
    for bit in list(db.driver):
        names = db.names.get(bit)
        if not names or db.driver[bit][0] != "cell" or bit in below:
            continue
        value = db_values.of(bit)
        if degenerate(value):
            continue
        best = min(names, key=lambda name: (not public(name), name.count("/"), name))
        if value not in reuse or (public(best) and not public(reuse[value])):
            reuse[value] = best
    patched_set = set(patched)

    edits = []
    built = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def scope(cell_name):
        return cell_name.rsplit("/", 1)[0] + "/" if "/" in cell_name else ""

    # Read an input port through the buffers that the flow put at its pin
    # Function_eco.tcl buffers a port that has none, since sign-off wants a
    # buffer between every input port and its logic.
    def input_reference(port, index):
        bit = db.ports[(port, index)][1]
        last = None
        while True:
            loads = [load for load in db.loads.get(bit, []) if load[0] == "cell"]
            if len(loads) != 1 or not family(db.cells[loads[0][1]]["type"]).startswith(("BUF", "HB")):
                break
            cell = db.cells[loads[0][1]]
            bit = [bits[0] for pin, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(pin) == "output"][0]
            last = bit
        if last is None or not db.names.get(last):
            return f"port:{port}:{index}"
        return "db:" + min(db.names[last], key=lambda name: (name.count("/"), name))

    def build(bit, target=None):
        # Return a database net that carries the new netlist's bit
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise SystemExit(f"function_patch: FAIL, undefined constant {bit!r} in the new netlist")
            return f"const:{bit}"
        if target is None and bit in built:
            return built[bit]
        driver = new.driver.get(bit)
        if driver is None:
            raise SystemExit(f"function_patch: FAIL, undriven bit {new.names.get(bit)} in the new netlist")
        if target is None:
            reference = None
            if driver[0] == "port":
                reference = input_reference(driver[1], driver[2])
            elif new.is_sequential(driver[1]):
                reference = f"pin:{new.alias.get(driver[1], driver[1])}:{driver[2]}:{driver[3]}"
            else:
                names = [name for name in new.names.get(bit, []) if name in patched_set]
                value = new_values.of(bit)
                if names:
                    reference = f"db:{names[0]}"
                elif value in reuse:
                    reference = f"db:{reuse[value]}"
            if reference is not None:
                built[bit] = reference
                return reference
        cell_name = driver[1]
        cell = new.cells[cell_name]
        instance = scope(cell_name) + new_name("g")
        net = target if target is not None else f"new:{scope(cell_name)}{new_name('n')}"
        if target is None:
            built[bit] = net
            edits.append(("net", net[4:]))
        edits.append(("inst", instance, cell["type"]))
        directions = cell.get("port_directions", {})
        for pin, bits in sorted(cell["connections"].items()):
            if directions.get(pin) == "output":
                if bits[0] == bit:
                    edits.append(("conn", instance, pin, net))
                elif not isinstance(bits[0], str) and new.loads.get(bits[0]):
                    edits.append(("conn", instance, pin, build(bits[0])))
            else:
                edits.append(("conn", instance, pin, build(bits[0])))
        return net

    # Clock a new register from the tree leaf of a register beside it
    # The reference is a register of the same module on the same clock, so
    # that the new one joins a leaf of the built tree.
    def clock_reference(name, clock_bit):
        candidates = []
        for other in new.loads.get(clock_bit, []):
            if other[0] != "cell" or other[2] != "CLK":
                continue
            db_name = new.alias.get(other[1], other[1])
            if db_name in db.cells and family(db.cells[db_name]["type"]) in ("SDFH", "DFFHQN"):
                candidates.append((scope(other[1]) != scope(name), other[1].count("/"), db_name))
        if not candidates:
            raise SystemExit(f"function_patch: FAIL, no register of the database shares the clock of {name}")
        return min(candidates)[2]

    # Add the new registers, as scan flops later
    # Their outputs come first, since the new logic may read them.
    for name in added:
        cell = new.cells[name]
        edits.append(("inst", name, cell["type"]))
        for pin, bits in sorted(cell["connections"].items()):
            if cell.get("port_directions", {}).get(pin) == "output":
                net = f"new:{scope(name)}{new_name('q')}"
                edits.append(("net", net[4:]))
                edits.append(("conn", name, pin, net))
                built[bits[0]] = net

    # Drive each patched named net from new logic
    for name in patched:
        edits.append(("undrive", name))
        build(new.bit_of_name[name], target=f"db:{name}")

    # Connect the new registers' inputs
    for name in added:
        cell = new.cells[name]
        directions = cell.get("port_directions", {})
        for pin, bits in sorted(cell["connections"].items()):
            if directions.get(pin) == "output":
                continue
            if pin == "CLK":
                edits.append(("clock", name, clock_reference(name, bits[0])))
            else:
                edits.append(("conn", name, pin, build(bits[0])))
        if SEQUENTIAL.match(cell["type"]) and not cell["type"].startswith("ICG"):
            edits.append(("scan", name))

    # Move each changed endpoint input
    for cell_name, pin, index, bit, why in changed:
        reference = build(bit)
        if cell_name == "port":
            edits.append(("port", pin, index, reference))
        else:
            edits.append(("reconnect", new.alias.get(cell_name, cell_name), pin, index, reference))

    # Give renamed registers their new names, once every edit names them
    for db_name, name in sorted(renamed.items()):
        edits.append(("rename", db_name, name))

    # Resolve pin references of new registers to their new nets
    outputs = {}
    for edit in edits:
        if edit[0] == "conn" and edit[1] in new.cells and edit[1] not in db.cells and edit[3].startswith("new:"):
            outputs[(edit[1], edit[2])] = edit[3]
    resolved = []
    for edit in edits:
        if edit[0] in ("conn", "reconnect", "port") and edit[-1].startswith("pin:"):
            _, cell_name, pin, index = edit[-1].split(":")
            if cell_name not in db.cells:
                edit = edit[:-1] + (outputs[(cell_name, pin)],)
        resolved.append(edit)
    edits = resolved

    # Sweep the cells that drive nothing once the edits are made
    load_count = defaultdict(int)
    for bit, loads in db.loads.items():
        load_count[bit] = len(loads)
    undriven = {db.bit_of_name[edit[1]] for edit in edits if edit[0] == "undrive"}
    queue = [db.driver[bit][1] for bit in undriven]
    for edit in edits:
        if edit[0] == "reconnect":
            old_bit = db.pin_bit(edit[1], edit[2], edit[3])
            load_count[old_bit] -= 1
            driver = db.driver.get(old_bit)
            if driver and driver[0] == "cell":
                queue.append(driver[1])
        if edit[0] == "port":
            old_bit = db.ports[(edit[1], edit[2])][1]
            load_count[old_bit] -= 1
            queue.append(db.driver[old_bit][1])
        if edit[0] in ("conn", "reconnect", "port") and edit[-1].startswith("db:"):
            load_count[db.bit_of_name[edit[-1][3:]]] += 1
    dead = set()
    while queue:
        name = queue.pop()
        if name in dead or db.is_sequential(name):
            continue
        cell = db.cells[name]
        directions = cell.get("port_directions", {})
        live = False
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output" and not isinstance(bits[0], str):
                if bits[0] in undriven:
                    continue
                if load_count[bits[0]] > 0:
                    live = True
        if live:
            continue
        dead.add(name)
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input" and not isinstance(bits[0], str):
                load_count[bits[0]] -= 1
                driver = db.driver.get(bits[0])
                if driver and driver[0] == "cell":
                    queue.append(driver[1])
    for name in sorted(dead):
        edits.append(("remove", name))

    # Write the edit list and the report
    with open(args.patch, "w") as patch:
        for edit in edits:
            patch.write(" ".join(str(field) for field in edit) + "\n")
    new_cells = sum(1 for edit in edits if edit[0] == "inst")
    with open(args.report, "w") as report:
        report.write(f"named nets shared {len(shared)}\n")
        report.write(f"named nets given a new driver {len(patched)}\n")
        for name in patched:
            report.write(f"  new driver {name}\n")
        report.write(f"endpoint inputs changed {len(changed)}\n")
        for cell_name, pin, index, bit, why in changed:
            report.write(f"  changed {cell_name} {pin}[{index}] ({why})\n")
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  added {name} {new.cells[name]['type']}\n")
        report.write(f"registers renamed {len(renamed)}\n")
        for db_name, name in sorted(renamed.items()):
            report.write(f"  renamed {db_name} to {name}\n")
        report.write(f"registers absent from the new netlist {len(removed)}\n")
        for name in removed:
            report.write(f"  absent {name}\n")
        report.write(f"cells added {new_cells}\n")
        report.write(f"cells removed {len(dead)}\n")
        for name in sorted(dead):
            report.write(f"  removed {name} {db.cells[name]['type']}\n")
    print(f"function_patch: {new_cells} cells to add, {len(dead)} to remove, edits in {args.patch}")
    if args.verify and edits:
        print(f"function_patch: FAIL, the netlists differ: {len(edits)} edits in {args.patch}")
        return 1
    if removed:
        print(f"function_patch: FAIL, {len(removed)} registers of the database are not in the new netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
