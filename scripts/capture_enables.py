#!/usr/bin/env python3
"""Capture-mode test of every clock gate's enable in a flat gate netlist.

For each integrated clock gate, the two stuck-at faults of its enable pin
(GATE) are tested as a scan test would meet them: every flop is loaded by
the chains, the inputs are free, and one capture edge with the scan enable
low is followed by an unload. A fault is detected when some load and input
state makes the gate's effective enable (GATE or its test enable) differ
between the good and the faulty circuit while some flop behind the gate
would capture a value that differs from the one it holds. Each question
goes to an SMT solver (z3) over the logic cone of the gate's enable, test
enable and the next state of its flops, built from the cells' Liberty
functions.

The capture state holds scan_enable at 0 and scan_mode at 1 (the resets
then come from their ports, which the tester holds). SRAM outputs are taken
as free inputs. A gate whose test enable is 1 in capture is open at every
capture edge, so its enable cannot be tested; such gates are counted and
named apart. The check passes when every other gate has both faults
detected, and fails on any undetected fault, an undecided question, a
cell without a function or an unparsed netlist line.

usage: capture_enables.py LIBERTY NETLIST [--macro-liberty LIB]... [--jobs N]
"""

import argparse
import fnmatch
import multiprocessing
import re
import shutil
import subprocess
import sys
from collections import deque

CAPTURE_CONSTANTS = {"scan_enable": False, "scan_mode": True}
QUERY_TIMEOUT_MS = 120000


# ---------------------------------------------------------------- Liberty

def parse_liberty(path):
    """Cells with their pins (direction, function), top-level ff group and
    whether they are integrated clock gates."""
    cells = {}
    stack = []  # (group type, name)
    cell = None
    pin = None
    group_open = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            match = group_open.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "icg": False, "seq": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell["seq"] = True
                    if kind == "ff" and len(stack) == 3:
                        names = [n.strip().strip('"') for n in name.split(",")]
                        cell["ff"] = {"iq": names[0], "iqn": names[1] if len(names) > 1 else None}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "{" in line:
                raise ValueError(f"unparsed Liberty line: {line.strip()[:80]}")
            if "}" in line:
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        if kind in ("pin", "bus"):
                            pin = None
                continue
            match = attribute.match(line)
            if not match or cell is None:
                continue
            key, value = match.group(1), match.group(2).strip()
            depth = len(stack)
            if key == "clock_gating_integrated_cell" and depth == 2:
                cell["icg"] = True
            elif pin is not None and depth == 3 and key in ("direction", "function"):
                pin[key] = value
            elif cell["ff"] is not None and depth == 3 and stack[-1][0] == "ff" \
                    and key in ("next_state", "clear", "preset", "clocked_on"):
                cell["ff"][key] = value
    return cells


# ---------------------------------------------------- Boolean expressions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[()!'&*|+^]|[01])")


def parse_function(text):
    """Liberty function to a tree: ('var', n), ('const', b), ('not', x),
    ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        items = [primary()]
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                items.append(primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                items.append(primary())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def expr_xor():
        items = [expr_and()]
        while peek() == "^":
            take()
            items.append(expr_and())
        return items[0] if len(items) == 1 else ("xor", items)

    def expr_or():
        items = [expr_xor()]
        while peek() in ("|", "+"):
            take()
            items.append(expr_xor())
        return items[0] if len(items) == 1 else ("or", items)

    tree = expr_or()
    if index[0] != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def function_vars(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            function_vars(item, found)
    elif tree[0] == "not":
        function_vars(tree[1], found)
    return found


def to_smt(tree, name_of):
    kind = tree[0]
    if kind == "var":
        return name_of(tree[1])
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {to_smt(tree[1], name_of)})"
    items = " ".join(to_smt(item, name_of) for item in tree[1])
    return f"({kind} {items})"


# ---------------------------------------------------------------- netlist

def parse_netlist(path, cells):
    """Instances of the flat top module: name -> (cell, {pin: [nets]})."""
    with open(path) as handle:
        text = handle.read()
    body_start = text.index(");") + 2
    body_end = text.rindex("endmodule")
    body = text[body_start:body_end]
    statements = [s.strip() for s in body.split(";") if s.strip()]
    ports = {}
    instances = {}
    net_token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'b[01]+")
    for statement in statements:
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise ValueError(f"unparsed port line: {statement[:80]}")
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist line: {statement[:80]}")
        cell_name, instance, connections = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin_name, nets = pin_match.group(1), pin_match.group(2).strip()
            if not nets:
                pins[pin_name] = []
                continue
            if nets.startswith("{"):
                nets = nets.strip("{}")
            pins[pin_name] = [token.strip() for token in net_token.findall(nets)]
        instances[instance.strip()] = (cell_name, pins)
    return ports, instances


def normal(net):
    return net[1:].strip() if net.startswith("\\") else net


# -------------------------------------------------------------- the check

class Design:
    def __init__(self, cells, macro_cells, ports, instances):
        self.cells = cells
        self.instances = instances
        self.driver = {}       # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.free = set()      # nets taken as free inputs
        self.constant = {}     # net -> bool
        for port, direction in ports.items():
            if direction == "input":
                if port in CAPTURE_CONSTANTS:
                    self.constant[port] = CAPTURE_CONSTANTS[port]
                else:
                    self.free.add(port)
        for instance, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name) or macro_cells.get(cell_name)
            if cell is None:
                raise ValueError(f"no Liberty cell {cell_name} for {instance}")
            for pin_name, nets in pins.items():
                pin = cell["pins"].get(pin_name)
                if pin is None:
                    # Bus pins of a macro are named without their bit
                    pin = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin_name))
                if pin is None:
                    raise ValueError(f"no pin {pin_name} on {cell_name} ({instance})")
                for net in nets:
                    net = normal(net)
                    if re.match(r"\d+'b", net):
                        continue
                    if pin["direction"] == "output":
                        self.driver[net] = (instance, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_name))

    def cell_of(self, instance):
        return self.cells.get(self.instances[instance][0])

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin) or []
        return normal(nets[0]) if nets else None

    def gated_flops(self, gate):
        """Flops clocked through the gate's output, through buffers and
        inverters of the tree, and any other load met there."""
        flops, others = [], []
        start = self.net_of(gate, "GCLK")
        queue, seen = deque([start]), {start}
        while queue:
            net = queue.popleft()
            for instance, pin in self.loads.get(net, []):
                cell = self.cell_of(instance)
                if cell is None:
                    others.append((instance, pin))
                elif cell["ff"] is not None and cell["ff"].get("clocked_on") == pin:
                    flops.append(instance)
                elif not cell["seq"] and len([p for p in cell["pins"].values() if p["direction"] == "input"]) == 1:
                    for out_pin, out in cell["pins"].items():
                        if out["direction"] == "output":
                            out_net = self.net_of(instance, out_pin)
                            if out_net and out_net not in seen:
                                seen.add(out_net)
                                queue.append(out_net)
                else:
                    others.append((instance, pin))
        return flops, others


def smt_name(net):
    return "|" + net.replace("|", "_").replace("\\", "_") + "|"


class Cone:
    """SMT definitions of the nets that a set of roots depends on."""

    def __init__(self, design):
        self.design = design
        self.lines = []
        self.done = set()

    def define(self, net):
        design = self.design
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.done:
                continue
            if current in design.constant:
                value = "true" if design.constant[current] else "false"
                self.lines.append(f"(define-fun {smt_name(current)} () Bool {value})")
                self.done.add(current)
                continue
            driver = design.driver.get(current)
            if driver is None or current in design.free:
                if driver is None and current not in design.free:
                    raise ValueError(f"net {current} has no driver")
                self.lines.append(f"(declare-const {smt_name(current)} Bool)")
                self.done.add(current)
                continue
            instance, pin = driver
            cell = design.cell_of(instance)
            if cell is None:
                # A macro's output: free
                self.lines.append(f"(declare-const {smt_name(current)} Bool)")
                self.done.add(current)
                continue
            if cell["ff"] is not None or cell["seq"]:
                # A flop's or latch's output: loaded by the chains
                function = cell["pins"][pin]["function"]
                if cell["ff"] is not None and function == cell["ff"]["iqn"]:
                    state = self.state(instance)
                    self.lines.append(f"(define-fun {smt_name(current)} () Bool (not {state}))")
                elif cell["ff"] is not None and function == cell["ff"]["iq"]:
                    state = self.state(instance)
                    self.lines.append(f"(define-fun {smt_name(current)} () Bool {state})")
                else:
                    self.lines.append(f"(declare-const {smt_name(current)} Bool)")
                self.done.add(current)
                continue
            function = cell["pins"][pin]["function"]
            if not function:
                raise ValueError(f"no function for {cell_name(design, instance)}.{pin}")
            tree = parse_function(function)
            inputs = {name: design.net_of(instance, name) for name in function_vars(tree)}
            missing = [name for name, value in inputs.items() if value is None]
            if missing:
                raise ValueError(f"unconnected input {missing} of {instance}")
            pending = [value for value in inputs.values() if value not in self.done]
            if pending and not expanded:
                stack.append((current, True))
                for value in pending:
                    stack.append((value, False))
                continue
            body = to_smt(tree, lambda name: smt_name(inputs[name]))
            self.lines.append(f"(define-fun {smt_name(current)} () Bool {body})")
            self.done.add(current)

    def state(self, instance):
        key = "state:" + instance
        if key not in self.done:
            self.lines.append(f"(declare-const {smt_name(key)} Bool)")
            self.done.add(key)
        return smt_name(key)

    def pin_expr(self, instance, pin):
        net = self.design.net_of(instance, pin)
        if net is None:
            raise ValueError(f"unconnected pin {pin} of {instance}")
        self.define(net)
        return smt_name(net)

    def flop_changes(self, instance):
        """True when the flop's capture would change its state."""
        design = self.design
        cell = design.cell_of(instance)
        ff = cell["ff"]
        state = self.state(instance)

        def expr(text):
            tree = parse_function(text)
            mapping = {}
            for name in function_vars(tree):
                if name in (ff["iq"], ff["iqn"]):
                    mapping[name] = state if name == ff["iq"] else f"(not {state})"
                else:
                    mapping[name] = self.pin_expr(instance, name)
            return to_smt(tree, lambda name: mapping[name])

        if "next_state" not in ff:
            raise ValueError(f"no next state for {instance}")
        change = f"(xor {expr(ff['next_state'])} {state})"
        for key in ("clear", "preset"):
            if ff.get(key):
                change = f"(and (not {expr(ff[key])}) {change})"
        return change


def cell_name(design, instance):
    return design.instances[instance][0]


DESIGN = None


def check_gate(gate):
    design = DESIGN
    try:
        flops, others = design.gated_flops(gate)
        cone = Cone(design)
        gate_pin = cone.pin_expr(gate, "GATE")
        test_pin = cone.pin_expr(gate, "SCE")
        changes = [cone.flop_changes(flop) for flop in flops]
    except ValueError as error:
        return gate, {"error": str(error)}
    result = {"flops": len(flops), "others": len(others)}
    if not flops:
        result["sa0"] = result["sa1"] = "no flop"
        return gate, result
    observed = "(or " + " ".join(changes) + ")" if len(changes) > 1 else changes[0]
    # Test enable held at 1 in capture: the enable never counts
    queries = {
        "test_open": f"(assert {test_pin})",
        # GATE stuck at 0: the good gate opens only through GATE
        "sa0": f"(assert (and {gate_pin} (not {test_pin}) {observed}))",
        # GATE stuck at 1: the good gate stays shut
        "sa1": f"(assert (and (not {gate_pin}) (not {test_pin}) {observed}))",
    }
    text = [f"(set-option :timeout {QUERY_TIMEOUT_MS})"] + cone.lines
    for name, assertion in queries.items():
        text += ["(push 1)", assertion, "(check-sat)", "(pop 1)"]
    process = subprocess.run(["z3", "-in"], input="\n".join(text) + "\n",
                             capture_output=True, text=True)
    answers = process.stdout.split()
    if process.returncode != 0 or len(answers) != 3 or any(a not in ("sat", "unsat", "unknown") for a in answers):
        return gate, {"error": f"solver: {process.stdout.strip()[:200]} {process.stderr.strip()[:200]}"}
    for (name, _), answer in zip(queries.items(), answers):
        result[name] = answer
    return gate, result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", help="file for one line a gate")
    parser.add_argument("--held-open-allowed", action="append", default=[],
                        help="instance pattern of gates whose test enable may hold them open in capture")
    parser.add_argument("--unused-allowed", action="append", default=[],
                        help="instance pattern of spare gates that may drive nothing at all")
    options = parser.parse_args()

    if shutil.which("z3") is None:
        print("capture_enables: FAIL, no z3 on the path")
        return 1
    try:
        cells = parse_liberty(options.liberty)
        macro_cells = {}
        for path in options.macro_liberty:
            macro_cells.update(parse_liberty(path))
        ports, instances = parse_netlist(options.netlist, cells)
        # Macros give pin directions only: their outputs are free inputs
        design = Design(cells, macro_cells, ports, instances)
    except (ValueError, OSError) as error:
        print(f"capture_enables: FAIL, {error}")
        return 1

    gates = sorted(instance for instance, (name, _) in instances.items()
                   if name in cells and cells[name]["icg"])
    if not gates:
        print("capture_enables: FAIL, no clock gate in the netlist")
        return 1
    for name in CAPTURE_CONSTANTS:
        if ports.get(name) != "input":
            print(f"capture_enables: FAIL, no input port {name}")
            return 1

    # The workers inherit the design when they are forked
    global DESIGN
    DESIGN = design
    with multiprocessing.get_context("fork").Pool(options.jobs) as pool:
        results = dict(pool.map(check_gate, gates, chunksize=4))

    errors = {g: r["error"] for g, r in results.items() if "error" in r}
    checked = [g for g in gates if g not in errors]
    held_open = [g for g in checked if results[g].get("test_open") == "sat"]
    # A gate held open whose enable is still seen would be a solver error
    for gate in held_open:
        if "sat" in (results[gate]["sa0"], results[gate]["sa1"]):
            errors[gate] = "test enable can be 1 and the enable is still seen"
    held_open = [g for g in held_open if g not in errors]
    allowed = [g for g in held_open if any(fnmatch.fnmatchcase(g.lstrip("\\"), p) for p in options.held_open_allowed)]
    not_allowed = [g for g in held_open if g not in allowed]
    unused = [g for g in checked if g not in held_open and results[g]["flops"] == 0 and results[g]["others"] == 0
              and any(fnmatch.fnmatchcase(g.lstrip("\\"), p) for p in options.unused_allowed)]
    tested = [g for g in checked if g not in held_open and g not in errors and g not in unused]
    counts = {"sat": 0, "unsat": 0, "unknown": 0, "no flop": 0}
    undecided = {}
    for gate in tested:
        for fault in ("sa0", "sa1"):
            answer = results[gate][fault]
            counts[answer] += 1
            if answer != "sat" and answer != "unsat":
                undecided.setdefault(gate, []).append(f"{fault} {answer}")
    redundant = {}
    for gate in tested:
        for fault in ("sa0", "sa1"):
            if results[gate][fault] == "unsat":
                redundant.setdefault(fault, []).append(gate)
    flops = sum(results[g].get("flops", 0) for g in checked)
    others = sum(results[g].get("others", 0) for g in checked)

    if options.report:
        with open(options.report, "w") as handle:
            handle.write("# Generated by scripts/capture_enables.py: one line a clock gate\n")
            handle.write("# gate flops other_clock_loads test_enable_can_be_1 GATE_stuck_at_0 GATE_stuck_at_1\n")
            handle.write("# (sat: a capture pattern detects the fault; unsat: none can)\n")
            for gate in gates:
                result = results[gate]
                if "error" in result:
                    handle.write(f"{gate} error {result['error']}\n")
                else:
                    handle.write(f"{gate} {result['flops']} {result['others']} "
                                 f"{result.get('test_open')} {result['sa0']} {result['sa1']}\n")

    print(f"capture_enables: {len(gates)} clock gates, {flops} flops and {others} other clock loads behind them")
    print(f"capture_enables: {len(held_open)} gates held open in capture by their test enable, "
          f"their {2 * len(held_open)} enable faults not testable: "
          f"{len(allowed)} allowed ({', '.join(options.held_open_allowed) or 'none'}), {len(not_allowed)} not")
    if options.unused_allowed:
        print(f"capture_enables: {len(unused)} spare gates drive nothing ({', '.join(options.unused_allowed)}), "
              f"so their enable faults change no flop")
    print(f"capture_enables: {len(tested)} gates tested, {counts['sat']} of {2 * len(tested)} "
          f"enable stuck-at faults detected, {counts['unsat']} redundant "
          f"(no capture state makes them change a flop), {counts['unknown']} undecided")
    for fault, label in (("sa0", "stuck at 0 (gate shut)"), ("sa1", "stuck at 1 (gate open)")):
        names = redundant.get(fault, [])
        if names:
            sizes = sorted({results[g]["flops"] for g in names})
            print(f"capture_enables: redundant {label}: {len(names)} gates of "
                  f"{', '.join(str(n) for n in sizes)} flops, first {names[0]}")
    for gate, message in sorted(errors.items()):
        print(f"capture_enables: not checked at {gate}: {message}")
    for gate in not_allowed:
        print(f"capture_enables: held open in capture at {gate} ({results[gate]['flops']} flops)")
    for gate, faults in sorted(undecided.items()):
        print(f"capture_enables: undecided at {gate}: {', '.join(faults)}")
    if errors or not_allowed or undecided or counts["no flop"]:
        print(f"capture_enables: FAIL, {len(not_allowed)} gates held open, {len(undecided)} undecided, "
              f"{len(errors)} not checked, {counts['no flop'] // 2} without a flop")
        return 1
    print("capture_enables: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
