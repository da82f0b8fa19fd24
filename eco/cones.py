"""Cones of the changed registers."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
NET = r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+"
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + NET + r")?\s*\)")
WORDS = 1024


def log(message):
    print(f"cones: {message}", flush=True)


def net_name(text):
    """Normalize a net reference: drop the escape and the space before a bit index."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


def register_base(name):
    match = SUFFIX.match(name)
    return match.group(1) if match else None


def read_liberty(paths):
    """Pin directions and functions of each cell, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, re.MULTILINE):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            cell = {"pins": {}, "state": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.MULTILINE))}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body, re.MULTILINE):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.match(r"(?:(?!\bpin\s*\(|\bbus\s*\().)*?function\s*:\s*\"([^\"]*)\"", chunk, re.DOTALL)
                cell["pins"][pin.group(2)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function and pin.group(1) == "pin" else None,
                    "bus": pin.group(1) == "bus",
                }
            cells[name] = cell
    return cells


def read_netlist(path, cells):
    """Ports, instances and the driver of every net of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = {"input": [], "output": []}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise SystemExit(f"cones: unparsed port declaration in {path}: {statement}")
            name = net_name(match.group(4))
            if match.group(2) is None:
                ports[keyword].append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                ports[keyword].extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            continue
        if keyword in ("wire", "inout"):
            continue
        if keyword == "assign":
            raise SystemExit(f"cones: {path} has an assign statement, which the cone copy does not handle: {statement}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match or match.group(1) not in cells:
            raise SystemExit(f"cones: unparsed statement in {path}: {statement[:200]}")
        master = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(match.group(3)):
            consumed += 1
            pin, value = connection.group(1), connection.group(2)
            if value is None:
                continue
            if value.startswith("{"):
                bits = [net_name(part) for part in re.findall(NET, value[1:-1])]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(value)
        if consumed != len(re.findall(r"(?:^|,)\s*\.\w+\(", match.group(3))):
            raise SystemExit(f"cones: unparsed connection of {name} in {path}")
        for value in pins.values():
            if "'" in value:
                raise SystemExit(f"cones: constant {value} on {name} in {path}; the flow ties constants with cells")
        instances.append((master, name, pins))
    return ports, instances


class Design:
    """A netlist cut at its registers, macros and clock gates."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        ports, instances = read_netlist(path, cells)
        self.inputs = ports["input"]
        self.outputs = ports["output"]
        self.gates = {}
        self.driver = {}
        self.leaf = {}
        self.sinks = {}
        self.registers = {}
        for bit in self.inputs:
            self.leaf[bit] = ("port", bit)
        for master, name, pins in instances:
            cell = cells[master]
            outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
            combinational = not cell["state"] and all(cell["pins"].get(pin, {}).get("function") for pin in outputs)
            if combinational and len(outputs) == 1:
                net = pins[outputs[0]]
                if net in self.driver or net in self.leaf:
                    raise SystemExit(f"cones: net {net} has several drivers in {path}")
                self.gates[name] = (master, pins)
                self.driver[net] = name
                continue
            base = register_base(name) if cell["state"] else None
            key = base if base is not None else name
            if base is not None:
                if base in self.registers:
                    raise SystemExit(f"cones: two registers named {base} in {path}")
                self.registers[base] = (master, name, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver or net in self.leaf:
                        raise SystemExit(f"cones: net {net} has several drivers in {path}")
                    self.leaf[net] = ("register" if base is not None else "cell", key, pin)
                else:
                    self.sinks[("register" if base is not None else "cell", key, pin)] = net
        for bit in self.outputs:
            self.sinks[("port", bit)] = bit
        log(f"{path}: {len(self.gates)} gates, {len(self.registers)} registers, {len(self.sinks)} cone ends")

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]["direction"]
        bus = pin.split("[")[0]
        if bus in pins:
            return pins[bus]["direction"]
        raise SystemExit(f"cones: {master} has no pin {pin}")

    def cone(self, net, gates):
        """Add the gates behind a net to gates, stopping at leaves, and return the leaves reached."""
        leaves = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.leaf:
                leaves.add(net)
                continue
            name = self.driver.get(net)
            if name is None:
                raise SystemExit(f"cones: net {net} has no driver in {self.path}")
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.gates[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) == "input":
                    stack.append(input_net)
        return leaves

    def fanin(self, name):
        master, pins = self.gates[name]
        return [self.driver[net] for pin, net in sorted(pins.items())
                if self.direction(master, pin) == "input" and net in self.driver]

    def order(self, gates):
        """Gates in an order where every gate follows its drivers."""
        ordered = []
        done = set()
        active = set()
        for start in sorted(gates):
            if start in done:
                continue
            stack = [(start, iter(self.fanin(start)))]
            active.add(start)
            while stack:
                name, drivers = stack[-1]
                for driver in drivers:
                    if driver in gates and driver not in done:
                        if driver in active:
                            raise SystemExit(f"cones: combinational loop through {driver} in {self.path}")
                        active.add(driver)
                        stack.append((driver, iter(self.fanin(driver))))
                        break
                else:
                    stack.pop()
                    active.discard(name)
                    done.add(name)
                    ordered.append(name)
        return ordered


def leaf_key(leaf):
    return "/".join(leaf)


def compile_function(function):
    """A Liberty function as a Python expression over words, where M is the all-ones word."""
    expression = function.strip()
    if re.search(r"!\s*\(", expression) or re.search(r"[&|\^']", expression):
        raise SystemExit(f"cones: Liberty function {function} has an operator that the simulator does not take")
    expression = re.sub(r"!\s*(\w+)", r"(M ^ \1)", expression)
    expression = expression.replace("*", "&").replace("+", "|")
    if expression == "1":
        expression = "M"
    return compile(expression, function, "eval")


def simulate(design, values, compiled):
    """Values of every net from random leaf values, in words of WORDS bits."""
    mask = (1 << WORDS) - 1
    nets = {}
    for net, leaf in design.leaf.items():
        nets[net] = values[leaf_key(leaf)]
    for name in design.topological:
        master, pins = design.gates[name]
        scope = {"M": mask}
        output = None
        for pin, net in pins.items():
            if design.direction(master, pin) == "input":
                scope[pin] = nets[net]
            else:
                output = (pin, net)
        nets[output[1]] = eval(compiled[(master, output[0])], {}, scope)
    return nets


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.]", lambda match: f"_x{ord(match.group(0)):02x}", text)


def write_blif(design, path, sinks, leaves, tables):
    """The cones of the given ends as a combinational BLIF over the given leaves."""
    gates = set()
    for sink in sinks:
        design.cone(design.sinks[sink], gates)
    with open(path, "w") as handle:
        handle.write(".model cut\n")
        handle.write(".inputs " + " ".join(blif_name("l_" + key) for key in sorted(leaves)) + "\n")
        handle.write(".outputs " + " ".join(blif_name("s_" + leaf_key(sink)) for sink in sinks) + "\n")
        net_of = {}
        for net, leaf in design.leaf.items():
            net_of[net] = blif_name("l_" + leaf_key(leaf))
        for name in sorted(gates):
            master, pins = design.gates[name]
            for pin, net in pins.items():
                if design.direction(master, pin) == "output":
                    net_of[net] = blif_name("n_" + net)
        for name in sorted(gates):
            master, pins = design.gates[name]
            inputs = sorted(pin for pin in pins if design.direction(master, pin) == "input")
            output = next(pin for pin in pins if design.direction(master, pin) == "output")
            handle.write(".names " + " ".join(net_of[pins[pin]] for pin in inputs) + " " + net_of[pins[output]] + "\n")
            for row in tables[(master, output, tuple(inputs))]:
                handle.write(row + "\n")
        for sink in sinks:
            handle.write(f".names {net_of[design.sinks[sink]]} {blif_name('s_' + leaf_key(sink))}\n1 1\n")
        handle.write(".end\n")


def truth_table(function, inputs):
    """ON-set rows of a Liberty function for a BLIF .names block."""
    code = compile_function(function)
    rows = []
    for index in range(1 << len(inputs)):
        scope = {"M": 1}
        for position, pin in enumerate(inputs):
            scope[pin] = (index >> (len(inputs) - 1 - position)) & 1
        if eval(code, {}, scope) & 1:
            bits = "".join(str(scope[pin]) for pin in inputs)
            rows.append(f"{bits} 1" if inputs else "1")
    return rows


def prove(frozen, patched, sinks, leaves, tables, work, abc, seconds):
    """Prove the given ends equal in both netlists, or return those of them that a counterexample shows to differ."""
    frozen_path = os.path.join(work, "frozen.blif")
    patched_path = os.path.join(work, "patched.blif")
    write_blif(frozen, frozen_path, sinks, leaves, tables)
    write_blif(patched, patched_path, sinks, leaves, tables)
    command = [abc, "-c", f"cec -T {seconds} -C 1000000 {frozen_path} {patched_path}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise SystemExit(f"cones: {abc} failed:\n{output}")
    if "Networks are equivalent" in output:
        return []
    failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", output)
    if "NOT EQUIVALENT" in output and failed:
        names = {blif_name("s_" + leaf_key(sink)): sink for sink in sinks}
        different = [names[name] for name in failed.group(1).split() if name in names]
        if different:
            return different
    raise SystemExit("cones: the equivalence check decided nothing:\n" + output[-2000:])


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the cone file and the comparison report")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each equivalence check")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read both netlists
    cells = read_liberty(args.liberty)
    log(f"read {len(cells)} cells from {len(args.liberty)} Liberty files")
    frozen = Design(args.frozen, cells)
    patched = Design(args.patched, cells)

    # Match registers by name
    added = sorted(set(patched.registers) - set(frozen.registers))
    removed = sorted(set(frozen.registers) - set(patched.registers))
    if removed:
        raise SystemExit(f"cones: the patched netlist drops registers {removed}, which this ECO does not handle")
    common = sorted(set(frozen.sinks) & set(patched.sinks))
    only_patched = sorted(set(patched.sinks) - set(frozen.sinks))
    only_frozen = sorted(set(frozen.sinks) - set(patched.sinks))
    if only_frozen or any(sink[0] != "register" or sink[1] not in added for sink in only_patched):
        raise SystemExit(f"cones: cone ends differ beyond the added registers: {only_frozen} {only_patched}")
    log(f"{len(common)} common cone ends, {len(added)} added registers: {' '.join(added)}")

    # Simulate both on the same random leaves
    # A difference found here is a counterexample, so those ends are changed without a proof.
    leaves = sorted(set(leaf_key(leaf) for leaf in frozen.leaf.values()) | set(leaf_key(leaf) for leaf in patched.leaf.values()))
    generator = random.Random(1)
    values = {key: generator.getrandbits(WORDS) for key in leaves}
    compiled = {}
    tables = {}
    for design in (frozen, patched):
        design.topological = design.order(set(design.gates))
        for master, pins in design.gates.values():
            inputs = tuple(sorted(pin for pin in pins if design.direction(master, pin) == "input"))
            output = next(pin for pin in pins if design.direction(master, pin) == "output")
            if (master, output) not in compiled:
                compiled[(master, output)] = compile_function(cells[master]["pins"][output]["function"])
            if (master, output, inputs) not in tables:
                tables[(master, output, inputs)] = truth_table(cells[master]["pins"][output]["function"], inputs)
    frozen_nets = simulate(frozen, values, compiled)
    patched_nets = simulate(patched, values, compiled)
    changed = [sink for sink in common if frozen_nets[frozen.sinks[sink]] != patched_nets[patched.sinks[sink]]]
    log(f"{len(changed)} cone ends differ in {WORDS} random patterns: {' '.join(leaf_key(sink) for sink in changed)}")

    # Prove the rest equal, taking out each end that the check shows to differ
    remaining = [sink for sink in common if sink not in changed]
    proved_different = []
    with tempfile.TemporaryDirectory(dir=args.out) as work:
        while True:
            log(f"proving {len(remaining)} cone ends equal")
            different = prove(frozen, patched, remaining, leaves, tables, work, args.abc, args.seconds)
            if not different:
                break
            for sink in different:
                log(f"{leaf_key(sink)} differs (counterexample from the equivalence check)")
                proved_different.append(sink)
                remaining.remove(sink)
    changed += proved_different

    # Every changed end must be a register input
    # A changed clock pin, macro pin or output port would need more than a cone copy.
    changed_registers = sorted(set(sink[1] for sink in changed if sink[0] == "register" and sink[2] == "D"))
    unexpected = [leaf_key(sink) for sink in changed if sink[0] != "register" or sink[2] != "D"]
    if unexpected:
        raise SystemExit(f"cones: ends other than register inputs changed: {unexpected}")
    log(f"changed registers: {' '.join(changed_registers)}")

    # Collect the patched cones of the changed and added registers
    roots = [(base, "changed") for base in changed_registers] + [(base, "added") for base in added]
    gates = set()
    for base, _ in roots:
        patched.cone(patched.registers[base][2]["D"], gates)
    ordered = patched.order(gates)
    new_net = {}
    for index, name in enumerate(ordered):
        master, pins = patched.gates[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output":
                new_net[net] = f"eco1_net_{index}"

    def reference(net):
        if net in new_net:
            return f"net {new_net[net]}"
        leaf = patched.leaf[net]
        return " ".join(tcl_word(part) for part in leaf)

    # Write the cone file
    cone_path = os.path.join(args.out, "cones.tcl")
    with open(cone_path, "w") as handle:
        handle.write(f"# Written by eco/cones.py from {args.frozen} and {args.patched}\n\n")
        handle.write("# Registers to reconnect, as base name, state and the patched instance's master and name\n")
        handle.write("set cone_registers {\n")
        for base, state in roots:
            master, name, _ = patched.registers[base]
            handle.write(f"  {{{tcl_word(base)} {state} {master} {tcl_word(name)}}}\n")
        handle.write("}\n\n")
        handle.write("# Cone gates in order from the leaves, each as name, master and pin connections\n")
        handle.write("set cone_gates {\n")
        for index, name in enumerate(ordered):
            master, pins = patched.gates[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{eco1_cell_{index} {master} {{{connections}}}}}\n")
        handle.write("}\n\n")
        handle.write("# Register inputs and the cone outputs that drive them\n")
        handle.write("set cone_roots {\n")
        for base, _ in roots:
            handle.write(f"  {{{tcl_word(base)} {{{reference(patched.registers[base][2]['D'])}}}}}\n")
        handle.write("}\n")
    log(f"wrote {cone_path} with {len(ordered)} gates")

    # Write the comparison report
    report_path = os.path.join(args.out, "compare.txt")
    with open(report_path, "w") as handle:
        handle.write(f"Frozen netlist: {args.frozen}, {len(frozen.gates)} gates, {len(frozen.registers)} registers\n")
        handle.write(f"Patched netlist: {args.patched}, {len(patched.gates)} gates, {len(patched.registers)} registers\n")
        handle.write(f"Common cone ends: {len(common)} (register, macro and clock gate inputs, and output ports)\n")
        handle.write(f"Proved equal: {len(remaining)}\n")
        handle.write(f"Different in random simulation: {len(changed) - len(proved_different)}\n")
        handle.write(f"Different by counterexample of the equivalence check: {len(proved_different)}\n")
        handle.write("\nregister\tstate\tcone gates\n")
        for base, state in roots:
            cone = set()
            patched.cone(patched.registers[base][2]["D"], cone)
            handle.write(f"{base}\t{state}\t{len(cone)}\n")
        handle.write(f"\nUnion of the cones: {len(ordered)} gates\n")
    log(f"wrote {report_path}")


if __name__ == "__main__":
    main()
