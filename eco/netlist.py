import random
import re
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"A_DOUT", "B_DOUT", "p2c", "GCLK"}


def plain(name):
    """A name as the DEF and the database give it, without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match:
                cell = {"inputs": set(), "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                elif re.match(r"(ff|latch)\s*\(", text):
                    cell["sequential"] = True
                elif pin and text.startswith("direction"):
                    if "input" in text:
                        cell["inputs"].add(pin)
                    elif "output" in text:
                        cell["outputs"].setdefault(pin, None)
                elif pin and text.startswith("function"):
                    match = re.search(r"\"(.*)\"", text)
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over masked integers."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", python)
    return compile("(%s) & MASK" % python, expression, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        body = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in body.finditer(text):
            master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                nets = nets.strip()
                if nets.startswith("{"):
                    items = [plain(item) for item in nets.strip("{} \n").split(",")]
                    # A bus is listed from its highest bit down
                    for index, net in enumerate(reversed(items)):
                        pins["%s[%d]" % (pin, index)] = net
                elif nets:
                    pins[pin] = plain(nets)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        cell = self.cells.get(master)
        if cell and base in cell["outputs"]:
            return True
        return base in OUTPUT_PINS

    def registers(self):
        return [name for name, (master, _) in self.instances.items()
                if master in self.cells and self.cells[master]["sequential"] and "D" in self.instances[name][1]]


# SIGNATURES
class Signatures:
    """Random simulation of the logic between registers, ports and macros."""

    def __init__(self, netlist, seed, aliases=None):
        self.netlist = netlist
        self.values = {}
        self.seed = seed
        self.aliases = aliases or {}
        self.compiled = {}

    def variable(self, key):
        generator = random.Random("%s:%s" % (self.seed, key))
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.variable("net:" + current)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells.get(master)
            if cell is None or cell["sequential"] or cell["outputs"].get(pin.split("[")[0]) is None:
                key = self.aliases.get(name, name)
                if master.startswith("sg13g2_IOPad"):
                    key = name
                value = self.variable("%s/%s" % (key, pin))
                if pin == "Q_N":
                    value = ~self.variable("%s/Q" % key) & MASK
                elif cell is not None and cell["sequential"] and pin == "Q":
                    value = self.variable("%s/Q" % key)
                self.values[current] = value
                stack.pop()
                continue
            expression = cell["outputs"][pin]
            inputs = {}
            missing = []
            for input_pin in cell["inputs"]:
                input_net = pins.get(input_pin)
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get(expression)
            if code is None:
                code = self.compiled[expression] = compile_function(expression)
            self.values[current] = eval(code, {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]
