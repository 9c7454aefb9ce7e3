#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists."""
import argparse
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_PINS = {"CLK", "clk"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;\[\]:{}]|\S")


FUNCTIONS = {}
PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1
SKEWS = 4
SKEW_DRAWS = 5


def python_function(text):
    """Liberty function as a Python expression on integers."""
    text = re.sub(r"([A-Za-z_]\w*|\))\s*'", r"~(\1)", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"([A-Za-z_]\w*)", lambda m: m.group(1) if m.group(1) == "MASK" else "v['%s']" % m.group(1), text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"\]\s+v\[", "] & v[", text)
    return compile(text, "<function>", "eval")


def uniform_pattern(key):
    """Random pattern of a leaf, the same in both netlists."""
    words = []
    for index in range(PATTERN_BITS // 256):
        words.append(int.from_bytes(hashlib.sha256(("%d:%s" % (index, key)).encode()).digest(), "big"))
    value = 0
    for word in words:
        value = (value << 256) | word
    return value


def leaf_pattern(key, skew=0):
    """Pattern of a leaf, uniform in skew 0. In the other skews each leaf is drawn
    uniform, mostly 1 or mostly 0, so that wide compares and carries also toggle."""
    if skew == 0:
        return uniform_pattern(key)
    choice = hashlib.sha256(("skew%d:%s" % (skew, key)).encode()).digest()[0] % 3
    if choice == 0:
        return uniform_pattern("%d:%s" % (skew, key))
    value = MASK if choice == 2 else 0
    for index in range(SKEW_DRAWS):
        draw = uniform_pattern("%d:%d:%s" % (skew, index, key))
        value = value | draw if choice == 1 else value & draw
    return value


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty_pins(paths):
    """Direction of every pin of every cell."""
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            directions = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)",
                                         body):
                directions[pin_match.group(1)] = pin_match.group(2)
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"",
                                         body):
                FUNCTIONS[(cell, pin_match.group(1))] = pin_match.group(2)
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                directions[bus_match.group(1)] = bus_match.group(2)
            pins.setdefault(cell, directions)
    return pins


def direction(pins, master, pin):
    directions = pins[master]
    return directions.get(pin, directions.get(pin.split("[")[0]))


def expand_bus(name, width_map):
    if name in width_map:
        low, high = width_map[name]
        return ["%s[%d]" % (name, index) for index in range(low, high + 1)]
    return [name]


def read_netlist(path):
    """Ports, instances and their pin connections of a flat structural netlist."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    inputs, outputs = [], []
    widths = {}
    instances = {}
    position = 0
    length = len(tokens)
    while position < length:
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            kind = token
            position += 1
            bus = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bus = (min(low, high), max(low, high))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = unescape(tokens[position])
                    if kind in ("input", "output"):
                        bits = ["%s[%d]" % (name, index) for index in range(bus[0], bus[1] + 1)] if bus else [name]
                        (inputs if kind == "input" else outputs).extend(bits)
                    if bus:
                        widths[name] = bus
                position += 1
            position += 1
            continue
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError("%s: assign statements are not handled" % path)
            while token != "endmodule" and tokens[position] != ";":
                position += 1
            position += 1
            continue
        # cell instance: MASTER NAME ( .PIN(NET), ... ) ;
        master = token
        name = unescape(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            raise ValueError("%s: unexpected '%s' after %s" % (path, tokens[position], name))
        connections = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError("%s: positional connection on %s" % (path, name))
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                # concatenation on a bus pin, most significant bit first
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        bits.append(unescape(tokens[position]))
                    position += 1
                position += 2
                for index, net in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin, index)] = net
                continue
            net = None
            while tokens[position] != ")":
                net = unescape(tokens[position]) if net is None else net + tokens[position]
                position += 1
            position += 1
            if net is not None:
                connections[pin] = net
        position += 2
        instances[name] = (master, connections)
    return inputs, outputs, widths, instances


class Netlist:
    def __init__(self, path, pins):
        self.inputs, self.outputs, self.widths, self.instances = read_netlist(path)
        self.pins = pins
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            directions = pins.get(master)
            if directions is None:
                raise ValueError("no Liberty pins for %s (%s)" % (master, name))
            for pin, net in connections.items():
                if direction(pins, master, pin) == "output":
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver[port] = ("", port)
        self.signatures = {}
        self.skewed = {}
        self.values = {}
        self.compiled = {}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def input_pins(self, name):
        master, connections = self.instances[name]
        return sorted(pin for pin in connections if direction(self.pins, master, pin) == "input")

    def signature(self, net):
        """Structural hash of the logic behind a net, down to registers, ports and constants."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            constant = re.match(r"^1'b([01])$", current)
            if constant:
                self.signatures[current] = "const" + constant.group(1)
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError("net %s has no driver" % current)
            instance, pin = self.driver[current]
            if instance == "":
                self.signatures[current] = "port:" + current
                stack.pop()
                continue
            if self.is_register(instance):
                self.signatures[current] = "reg:%s:%s" % (instance, pin)
                stack.pop()
                continue
            master, connections = self.instances[instance]
            missing = [connections[p] for p in self.input_pins(instance) if connections[p] not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)
            body = "%s.%s(%s)" % (function, pin, ",".join(
                "%s=%s" % (p, self.signatures[connections[p]]) for p in self.input_pins(instance)))
            self.signatures[current] = hashlib.sha1(body.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def value(self, net, skew=0):
        """Value of a net over the random patterns of its leaves."""
        if skew not in self.skewed:
            self.skewed[skew] = {}
        self.values = self.skewed[skew]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.match(r"^1'b([01])$", current)
            if constant:
                self.values[current] = MASK if constant.group(1) == "1" else 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance == "":
                self.values[current] = leaf_pattern("port:" + current, skew)
                stack.pop()
                continue
            if self.is_register(instance):
                self.values[current] = leaf_pattern("reg:%s:%s" % (instance, pin), skew)
                stack.pop()
                continue
            master, connections = self.instances[instance]
            missing = [connections[p] for p in self.input_pins(instance) if connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if key not in FUNCTIONS:
                    raise ValueError("no Liberty function for %s pin %s" % key)
                self.compiled[key] = python_function(FUNCTIONS[key])
            inputs = {p: self.values[connections[p]] for p in self.input_pins(instance)}
            self.values[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def register_values(self, name, skew=0):
        master, connections = self.instances[name]
        return [(pin, self.value(connections[pin], skew)) for pin in self.input_pins(name) if pin not in CLOCK_PINS]

    def reads(self, name, registers):
        """Whether the next state of a register reads one of the given registers."""
        master, connections = self.instances[name]
        stack = [connections[pin] for pin in self.input_pins(name) if pin not in CLOCK_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "":
                continue
            if self.is_register(instance):
                if instance in registers:
                    return True
                continue
            stack.extend(self.instances[instance][1][p] for p in self.input_pins(instance))
        return False

    def register_signature(self, name):
        master, connections = self.instances[name]
        function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)
        return function + "|" + ",".join("%s=%s" % (pin, self.signature(connections[pin]))
                                        for pin in self.input_pins(name) if pin not in CLOCK_PINS)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist synthesized from the start RTL")
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--start-prefix", default="", help="prefix of the cells that an earlier ECO added to the layout")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    args = parser.parse_args()

    pins = read_liberty_pins(args.lib)
    print("eco_plan: read pins of %d cells" % len(pins))
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    layout = Netlist(args.layout, pins)
    print("eco_plan: %d cells before, %d after, %d in the layout" % (len(old.instances), len(new.instances),
                                                                      len(layout.instances)))
    if old.inputs != new.inputs or old.outputs != new.outputs:
        print("FAIL: the ports differ between the netlists")
        return 1

    # registers and macros whose next state changed, or that are new
    old_registers = {name for name in old.instances if old.is_register(name)}
    new_registers = {name for name in new.instances if new.is_register(name)}
    removed = sorted(old_registers - new_registers)
    if removed:
        print("FAIL: registers removed by the change: %s" % " ".join(removed[:10]))
        return 1
    added = sorted(new_registers - old_registers)
    # A register has changed where its next state differs on any pattern, or reads a new register.
    # Uniform patterns alone miss a difference behind a wide compare, such as a count's saturation.
    added_set = set(added)
    changed = []
    for name in sorted(new_registers & old_registers):
        if any(old.register_values(name, skew) != new.register_values(name, skew) for skew in range(SKEWS + 1)) \
                or new.reads(name, added_set):
            changed.append(name)
    for name in added + changed:
        if name not in added and name not in layout.instances:
            print("FAIL: changed register %s is not in the layout" % name)
            return 1
    outputs_changed = [port for port in new.outputs if old.value(port) != new.value(port)]
    if outputs_changed:
        print("FAIL: outputs driven through changed logic are not handled: %s" % " ".join(outputs_changed[:8]))
        return 1
    print("eco_plan: %d registers added, %d changed" % (len(added), len(changed)))

    # Old nets by the hash of their logic, to be reused where the layout's net of the same driver
    # still carries the same function. Repair can flip the polarity of a net behind a kept
    # instance name, so the name alone proves nothing.
    # A cell that an earlier ECO copied in carries that ECO's prefix in the layout.
    def layout_names(instance):
        names = [args.start_prefix + instance] if args.start_prefix else []
        return [name for name in names + [instance] if name in layout.instances]

    reusable = {}
    for net, (instance, pin) in old.driver.items():
        if instance != "" and not old.is_register(instance):
            for name in layout_names(instance):
                reusable.setdefault(old.signature(net), []).append((name, pin, net))

    def reuse(signature):
        for instance, pin, net in reusable.get(signature, []):
            layout_net = layout.instances[instance][1].get(pin)
            if layout_net is not None and all(layout.value(layout_net, skew) == old.value(net, skew)
                                              for skew in range(SKEWS + 1)):
                return instance, pin
        return None

    # copy each cone from its register back to reusable logic, registers, ports and constants
    new_cells = {}
    leaves = {}
    stack = []
    for name in added + changed:
        for pin in new.input_pins(name):
            if pin not in CLOCK_PINS:
                stack.append(new.instances[name][1][pin])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new.signature(net)
        if signature.startswith("const"):
            leaves[net] = ("const", signature[5:], "")
            continue
        instance, pin = new.driver[net]
        if instance == "":
            leaves[net] = ("port", net, "")
            continue
        if new.is_register(instance):
            if instance in added:
                leaves[net] = ("new", instance, pin)
            else:
                leaves[net] = ("cell", instance, pin)
            continue
        found = reuse(signature)
        if found:
            leaves[net] = ("cell",) + found
            continue
        new_cells[instance] = new.instances[instance]
        for input_pin in new.input_pins(instance):
            stack.append(new.instances[instance][1][input_pin])

    # new registers, by clock
    with open(args.plan, "w") as plan:
        plan.write("# written by scripts/eco_plan.py from %s and %s\n" % (args.old, args.new))
        plan.write("set eco_prefix %s\n" % args.prefix)
        plan.write("set eco_registers_changed {\n")
        for name in changed:
            master, connections = new.instances[name]
            data = {pin: connections[pin] for pin in new.input_pins(name) if pin not in CLOCK_PINS}
            plan.write("  {%s {%s}}\n" % (tcl_word(name), " ".join("%s %s" % (p, tcl_word(n))
                                                                    for p, n in sorted(data.items()))))
        plan.write("}\nset eco_registers_added {\n")
        for name in added:
            master, connections = new.instances[name]
            clock = connections.get("CLK", "")
            data = {pin: connections[pin] for pin in new.input_pins(name) if pin not in CLOCK_PINS}
            outputs = {pin: net for pin, net in connections.items() if direction(pins, master, pin) == "output"}
            plan.write("  {%s %s %s {%s} {%s}}\n" % (
                tcl_word(name), master, tcl_word(clock),
                " ".join("%s %s" % (p, tcl_word(n)) for p, n in sorted(data.items())),
                " ".join("%s %s" % (p, tcl_word(n)) for p, n in sorted(outputs.items()))))
        plan.write("}\nset eco_cells {\n")
        for name in sorted(new_cells):
            master, connections = new_cells[name]
            plan.write("  {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(
                "%s %s" % (p, tcl_word(n)) for p, n in sorted(connections.items()))))
        plan.write("}\nset eco_leaves {\n")
        for net in sorted(leaves):
            kind, reference, pin = leaves[net]
            plan.write("  {%s %s %s %s}\n" % (tcl_word(net), kind, tcl_word(reference), pin or "-"))
        plan.write("}\n")
    counts = {}
    for kind, _, _ in leaves.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("eco_plan: %d cells to copy, leaves %s" % (len(new_cells), ", ".join(
        "%s %d" % item for item in sorted(counts.items()))))
    for name in changed:
        print("eco_plan: changed %s" % name)
    print("eco_plan: wrote %s" % args.plan)
    return 0


if __name__ == "__main__":
    sys.exit(main())
