#!/usr/bin/env python3
# Functional patch that turns the base layout's netlist into the resynthesized ECO netlist
#
# The patch is a function of the two netlists and the options alone: z3 stops
# a proof at a resource count, not a time, each round proves no more once a
# set number of proofs ended undecided, and Python's string hashing is fixed.
# The time limits only stop a run that has gone on too long, as a failure, so
# a slow or loaded machine can fail the stage but never gives another patch.
import argparse
import collections
import gzip
import os
import random
import re
import select
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="flat netlist of the base database")
parser.add_argument("--eco", required=True, help="flat netlist of the ECO synthesis")
parser.add_argument("--top", default="kauri_sched")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"],
                    help="input ports held at 0 in functional mode")
parser.add_argument("--patterns", type=int, default=32768)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--activity", type=int, default=24,
                    help="fewest ones and zeros for a value to be matched without a proof")
parser.add_argument("--rounds", type=int, default=20)
parser.add_argument("--time-limit", type=int, default=5400,
                    help="seconds after which the run fails instead of starting another round")
parser.add_argument("--counterexamples", type=int, default=64, help="most patterns from ABC in one round")
parser.add_argument("--rlimit", type=int, default=2500000,
                    help="z3 resource count for one proof, after which it is undecided (about 5 s here)")
parser.add_argument("--undecided", type=int, default=200,
                    help="undecided z3 proofs in one round after which the round proves no more")
parser.add_argument("--answer-time", type=int, default=600,
                    help="seconds for one z3 answer, after which the run fails")
parser.add_argument("--proof-time", type=int, default=600,
                    help="seconds for one ABC proof, after which the run fails")
parser.add_argument("--map-liberty", nargs="+", required=True, help="cell views for mapping the patch")
parser.add_argument("--dont-use", nargs="*", default=[])
parser.add_argument("--period", type=int, default=1250, help="ps, for mapping the patch")
parser.add_argument("--work", required=True, help="folder for the mapped patch")
parser.add_argument("--fanout", type=int, default=4,
                    help="most loads of the mapped patch on one base net, beyond which the patch reads it through a buffer")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="cell for that buffer")
parser.add_argument("--tie-high", nargs=2, default=["TIEHIx1_ASAP7_75t_L", "H"])
parser.add_argument("--tie-low", nargs=2, default=["TIELOx1_ASAP7_75t_L", "L"])
parser.add_argument("--prove-reuses", action="store_true",
                    help="use a base net, a cover or a patch point only once z3 has proved it, else copy the gate")
parser.add_argument("--trial", action="store_true",
                    help="write a patch whose endpoint proofs ran but did not all close, and list the open ones")
parser.add_argument("--patch", required=True, help="Tcl patch for flow/eco.tcl")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
started = time.time()

# Sets of names are walked in hash order, so the hash of strings is fixed.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.execve(sys.executable, [sys.executable] + sys.argv, {**os.environ, "PYTHONHASHSEED": "0"})


def log(text):
    print(f"eco_patch: {time.time() - started:6.0f} s  {text}", flush=True)


# Liberty
# Only what the patch needs: pin directions, bus widths, output functions,
# and whether a cell holds state.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = text.read()
        bus_widths = {}
        for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", content):
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            if width:
                bus_widths[name] = int(width.group(1))
        stack = []
        cell = None
        pin = None
        for line in content.splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(?:,[^)]*)?\)\s*\{", line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "widths": {}}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                    pin = name
                    cell["widths"].setdefault(pin, 1)
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                if line.endswith("}"):
                    stack.pop()
                continue
            if cell is not None and pin is not None and stack and stack[-1] in ("pin", "bus"):
                direction = re.match(r"direction\s*:\s*(\w+)", line)
                function = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                bus_type = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction and direction.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                elif function:
                    cell["outputs"][pin] = function.group(1)
                elif bus_type and bus_type.group(1) in bus_widths:
                    cell["widths"][pin] = bus_widths[bus_type.group(1)]
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append("")
            for _ in range(line.count("}")):
                if stack:
                    closed = stack.pop()
                    if closed == "cell":
                        cell = None
                    elif closed in ("pin", "bus"):
                        pin = None
    return cells


# Cell functions
# A Liberty function becomes a Python expression over words of patterns and
# an SMT-LIB term over Boolean symbols.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return expression()


def python_text(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return f"v[{pins.index(tree[1])}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_text(tree[1], pins)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term, pins) for term in tree[1]) + ")"


def smt_text(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return "{%d}" % pins.index(tree[1])
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({kind} " + " ".join(smt_text(term, pins) for term in tree[1]) + ")"


library = read_liberty(arguments.liberty)

# Generic gates of Yosys, in which the ECO netlist is read before mapping
for name, inputs, text in [
        ("$_NOT_", ["A"], "!A"), ("$_BUF_", ["A"], "A"), ("$_AND_", ["A", "B"], "A * B"),
        ("$_OR_", ["A", "B"], "A + B"), ("$_XOR_", ["A", "B"], "A ^ B"), ("$_NAND_", ["A", "B"], "!(A * B)"),
        ("$_NOR_", ["A", "B"], "!(A + B)"), ("$_XNOR_", ["A", "B"], "!(A ^ B)"), ("$_ANDNOT_", ["A", "B"], "A * !B"),
        ("$_ORNOT_", ["A", "B"], "A + !B"), ("$_MUX_", ["A", "B", "S"], "(A * !S) + (B * S)")]:
    library[name] = {"inputs": inputs, "outputs": {"Y": text}, "sequential": False, "widths": {}}
functions = {}
smt_functions = {}
for cell_name, cell in library.items():
    if cell["sequential"]:
        continue
    for pin, text in cell["outputs"].items():
        if text is not None:
            tree = parse_function(text)
            functions[(cell_name, pin)] = eval(f"lambda v, mask: {python_text(tree, cell['inputs'])}")
            smt_functions[(cell_name, pin)] = smt_text(tree, cell["inputs"])
logic_masters = {master for master, _ in functions}


def is_register(master):
    return library[master]["sequential"] and master.startswith(("DFF", "SDF"))


def is_buffer(master):
    return master.startswith(("BUF", "HB")) and (master, "Y") in functions


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


# A gate adds two levels for every halving of its inputs (AND2 two, OA22 four,
# AND5 six), a buffer or inverter one.
def level_weight(master):
    if is_buffer(master) or master.startswith(("INV", "$_NOT_", "$_BUF_")):
        return 1
    return 2 * (len(library[master]["inputs"]) - 1).bit_length()


# Free points by number, so that a cone's free points are one integer in both netlists
point_numbers = {}


# Verilog netlists
# A flat module of cell instances, with escaped names, vectors, slices,
# concatenations, constants and assigns as Yosys and OpenROAD write them.
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, top, library):
        with open(path) as text:
            content = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
        content = re.sub(r"//[^\n]*", " ", content)
        start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", content)
        end = content.index("endmodule", start.start())
        self.tokens = token_pattern.findall(content[start.start():end])
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.escaped = set()
        self.library = library
        self.parse()

    def plain(self, token):
        if token.startswith("\\"):
            self.escaped.add(token[1:])
            return token[1:]
        return token

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.take()
        lsb = int(self.take())
        self.take()
        return msb, lsb

    def bits(self, name, selection=None):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = selection if selection else span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(size) if size else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.plain(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take()
                return self.bits(name, (msb, lsb))
            self.take()
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def parse(self):
        self.skip_statement()
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword in ("input", "output", "wire", "inout"):
                span = self.read_range()
                names = []
                while True:
                    names.append(self.plain(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if keyword == "input":
                        self.inputs += self.bits(name)
                    elif keyword == "output":
                        self.outputs += self.bits(name)
            elif keyword == "assign":
                left = self.expression()
                self.take()
                right = self.expression()
                self.take()
                self.aliases += list(zip(left, right))
            else:
                master = self.plain(keyword)
                name = self.plain(self.take())
                self.take()
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take()
                    pin = self.plain(self.take())
                    self.take()
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take()
                self.take()
                self.take()
                self.instances[name] = (master, pins)


class Design:
    """Nets of one flat netlist, with drivers, loads, registers and an order for evaluation."""

    # Every design gets its own serial, so a proof is recorded against the
    # exact netlist that it was made on.
    count = 0

    def __init__(self, netlist):
        self.serial = Design.count
        Design.count += 1
        self.netlist = netlist
        self.alias = dict(netlist.aliases)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = self.resolve(net)
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            if is_register(master):
                self.registers[register_name(name)] = name
        for net in netlist.outputs:
            self.loads[self.resolve(net)].append(("port", net))
        self.inputs = {self.resolve(port): port for port in netlist.inputs}
        self.order = self.topological_order()
        self.depths = None
        self.supports = {}

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def pin_net(self, instance, bit):
        pins = self.netlist.instances[instance][1]
        if bit in pins:
            return self.resolve(pins[bit][0]) if pins[bit] else None
        pin, index = re.match(r"(.*)\[(\d+)\]$", bit).groups()
        nets = pins.get(pin, [])
        return self.resolve(nets[len(nets) - 1 - int(index)]) if nets else None

    def master_of(self, net):
        driver = self.driver.get(net)
        return self.netlist.instances[driver[0]][0] if driver else None

    def fanin(self, net):
        instance, bit = self.driver[net]
        master = self.netlist.instances[instance][0]
        if (master, bit) not in functions:
            return []
        return [self.pin_net(instance, pin) for pin in library[master]["inputs"]]

    def topological_order(self):
        order = []
        state = {}
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) == 2:
                    stack.pop()
                    continue
                pending = [each for each in self.fanin(net) if each in self.driver and state.get(each) != 2]
                if state.get(net) == 1 or not pending:
                    state[net] = 2
                    order.append(net)
                    stack.pop()
                    continue
                state[net] = 1
                for each in pending:
                    if state.get(each) == 1:
                        sys.exit(f"eco_patch: combinational loop through {each}")
                    stack.append(each)
        return order

    def forward(self, starts):
        """Nets that the starts reach through logic, without passing a register."""
        reached = set(starts)
        pending = list(starts)
        while pending:
            for instance, bit in self.loads.get(pending.pop(), ()):
                if instance == "port" or self.netlist.instances[instance][0] not in logic_masters:
                    continue
                for pin in library[self.netlist.instances[instance][0]]["outputs"]:
                    output = self.pin_net(instance, pin)
                    if output and output not in reached:
                        reached.add(output)
                        pending.append(output)
        return reached

    def levels(self):
        """Logic levels of every net above the free points."""
        if self.depths is None:
            self.depths = {}
            for net in self.order:
                instance, bit = self.driver[net]
                master = self.netlist.instances[instance][0]
                if (master, bit) in functions:
                    self.depths[net] = level_weight(master) + max([self.depths.get(each, 0)
                                                                   for each in self.fanin(net) if each], default=0)
        return self.depths

    def support(self, net):
        """Free points that the net's cone reads, as bits of point_numbers."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = None
            if current in ("1'b0", "1'b1") or current is None:
                pass
            elif current in self.inputs:
                if self.inputs[current] not in arguments.hold:
                    key = ("port", self.inputs[current])
            elif current in self.driver:
                instance, bit = self.driver[current]
                if (self.netlist.instances[instance][0], bit) in functions:
                    inputs = [each for each in self.fanin(current) if each]
                    pending = [each for each in inputs if each not in self.supports]
                    if pending:
                        stack.extend(pending)
                        continue
                    bits = 0
                    for each in inputs:
                        bits |= self.supports[each]
                    self.supports[current] = bits
                    stack.pop()
                    continue
                key = free_key(self, instance, bit)
            self.supports[current] = 1 << point_numbers.setdefault(key, len(point_numbers)) if key else 0
            stack.pop()
        return self.supports[net]

    def source(self, net):
        """The net behind any buffers."""
        for _ in range(200):
            master = self.master_of(net)
            if master is None or not is_buffer(master):
                return net
            net = self.pin_net(self.driver[net][0], "A")
        return net


def free_key(design, instance, bit):
    if is_register(design.netlist.instances[instance][0]):
        return ("register", register_name(instance), bit)
    return ("instance", instance, bit)


# Patterns
# Every free point (input port, register output, macro and clock gate
# output) gets the same word in both netlists. Random bits come first, each
# set with a probability drawn per point and per block, so counters near
# their ends and wide compares are reached. Patterns from the solver follow.
class Patterns:
    def __init__(self, width, seed):
        self.random_width = width
        self.rng = random.Random(seed)
        self.extra = []
        self.words = {}

    @property
    def width(self):
        return self.random_width + len(self.extra)

    @property
    def mask(self):
        return (1 << self.width) - 1

    def word(self, key):
        if key not in self.words:
            word = 0
            for offset in range(0, self.random_width, 256):
                depth = self.rng.choice((1, 1, 2, 3, 4, 6, -2, -3, -4, -6))
                part = self.rng.getrandbits(256)
                for _ in range(abs(depth) - 1):
                    extra = self.rng.getrandbits(256)
                    part = (part & extra) if depth > 0 else (part | extra)
                word |= part << offset
            self.words[key] = [word & ((1 << self.random_width) - 1), 0, 0]
        entry = self.words[key]
        while entry[1] < len(self.extra):
            pattern = self.extra[entry[1]]
            if key not in pattern:
                pattern[key] = self.rng.getrandbits(1)
            entry[2] |= pattern[key] << entry[1]
            entry[1] += 1
        return entry[0] | (entry[2] << self.random_width)


def simulate(design, patterns, preset=None):
    mask = patterns.mask
    values = {"1'b0": 0, "1'b1": mask}
    for net, port in design.inputs.items():
        values[net] = 0 if port in arguments.hold else patterns.word(("port", port))
    for net in design.order:
        instance, bit = design.driver[net]
        master = design.netlist.instances[instance][0]
        function = functions.get((master, bit))
        if function is None:
            key = free_key(design, instance, bit)
            values[net] = (mask if preset[key] else 0) if preset and key in preset else patterns.word(key)
            continue
        values[net] = function([values.get(each, 0) if each else 0 for each in design.fanin(net)], mask)
    return values


def active(value, width, least):
    ones = bin(value).count("1")
    return min(ones, width - ones) >= least


# Solver
# Proofs and patterns come from z3 in one session per round. Each net is
# defined once from the nets that drive it, and free points are shared by
# key between the designs.
class Solver:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", f"rlimit={arguments.rlimit}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.undecided = 0
        self.symbols = {}
        self.free_symbols = {}
        self.keys = {}
        self.supports = {}
        self.send("(set-option :produce-models true)")

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def answer(self):
        ready, _, _ = select.select([self.process.stdout], [], [], arguments.answer_time)
        if not ready:
            self.process.kill()
            sys.exit(f"eco_patch: z3 gave no answer within {arguments.answer_time} s")
        return self.process.stdout.readline().strip()

    def proving(self):
        """Whether this round may still start a proof."""
        return self.undecided < arguments.undecided

    def free(self, key):
        if key not in self.free_symbols:
            symbol = f"f{len(self.free_symbols)}"
            self.free_symbols[key] = symbol
            self.keys[symbol] = key
            self.send(f"(declare-const {symbol} Bool)")
        return self.free_symbols[key]

    def leaf(self, tag, design, net):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        if net in design.inputs:
            port = design.inputs[net]
            return "false" if port in arguments.hold else self.free(("port", port))
        if net not in design.driver:
            return "false"
        instance, bit = design.driver[net]
        if (design.netlist.instances[instance][0], bit) not in functions:
            return self.free(free_key(design, instance, bit))
        return None

    def symbol(self, tag, design, net):
        key = (tag, net)
        if key in self.symbols:
            return self.symbols[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            leaf = self.leaf(tag, design, current)
            if leaf is not None:
                self.symbols[(tag, current)] = leaf
                self.supports[(tag, current)] = {leaf} if leaf.startswith("f") else set()
                stack.pop()
                continue
            inputs = design.fanin(current)
            pending = [each for each in inputs if each and (tag, each) not in self.symbols]
            if pending:
                stack.extend(pending)
                continue
            instance, bit = design.driver[current]
            master = design.netlist.instances[instance][0]
            arguments_ = [self.symbols[(tag, each)] if each else "false" for each in inputs]
            name = f"{tag}{len(self.symbols)}"
            self.send(f"(define-fun {name} () Bool {smt_functions[(master, bit)].format(*arguments_)})")
            self.symbols[(tag, current)] = name
            support = set()
            for each in inputs:
                if each:
                    support |= self.supports[(tag, each)]
            self.supports[(tag, current)] = support
            stack.pop()
        return self.symbols[key]

    def check(self, term, support):
        """None when the term cannot hold, else a pattern that makes it hold, or 'unknown'."""
        self.send(f"(push 1)(assert {term})(check-sat)")
        result = self.answer()
        if result not in ("sat", "unsat", "unknown"):
            sys.exit(f"eco_patch: z3 answered {result!r}")
        pattern = "unknown"
        if result == "unknown":
            self.undecided += 1
        if result == "unsat":
            pattern = None
        elif result == "sat":
            pattern = {}
            names = sorted(support)
            if names:
                self.send(f"(get-value ({' '.join(names)}))")
                text = ""
                while text.count("(") == 0 or text.count("(") != text.count(")"):
                    text += self.process.stdout.readline()
                for symbol, value in re.findall(r"\((f\d+) (true|false)\)", text):
                    pattern[self.keys[symbol]] = 1 if value == "true" else 0
        self.send("(pop 1)")
        return pattern

    def differ(self, first, second, inverted=False):
        a = self.symbol(*first)
        b = self.symbol(*second)
        support = self.supports[(first[0], first[2])] | self.supports[(second[0], second[2])]
        return self.check(f"({'=' if inverted else 'xor'} {a} {b})", support)

    def justify(self, tag, design, net, value):
        a = self.symbol(tag, design, net)
        return self.check(a if value else f"(not {a})", self.supports[(tag, net)])

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# Proofs by ABC
# z3 settles most comparisons in well under a second, but compares of long
# cones that the two syntheses built differently (wide OR trees of the queue
# entries) can outlast its resource count. Those go to ABC's SAT sweeping as one
# miter, whose outputs must all be proved constant 0.
onsets = {}


def onset(master, bit):
    if (master, bit) not in onsets:
        count = len(library[master]["inputs"])
        rows = []
        for row in range(1 << count):
            values = [(row >> (count - 1 - index)) & 1 for index in range(count)]
            if functions[(master, bit)](values, 1) & 1:
                rows.append("".join(str(value) for value in values))
        onsets[(master, bit)] = rows
    return onsets[(master, bit)]


def abc_prove(pairs, timeout):
    """Proved, differs or undecided for pairs ((tag, design, net), (tag, design, net)[, inverted]), and
    for differs the patterns that show it and the pairs that they show to differ."""
    names = {}
    inputs = {}
    lines = []

    def name(tag, design, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            label = f"n{len(names)}"
            if current in ("1'b0", "1'b1") or current is None:
                lines.append(f".names {label}" + ("\n1" if current == "1'b1" else ""))
            elif current in design.inputs:
                port = design.inputs[current]
                if port in arguments.hold:
                    lines.append(f".names {label}")
                else:
                    label = inputs.setdefault(("port", port), f"i{len(inputs)}")
            elif current not in design.driver:
                lines.append(f".names {label}")
            else:
                instance, bit = design.driver[current]
                master = design.netlist.instances[instance][0]
                if (master, bit) not in functions:
                    label = inputs.setdefault(free_key(design, instance, bit), f"i{len(inputs)}")
                else:
                    fanin = design.fanin(current)
                    pending = [each for each in fanin if (tag, each) not in names]
                    if pending:
                        stack.extend(pending)
                        continue
                    rows = onset(master, bit)
                    lines.append(".names " + " ".join(names[(tag, each)] for each in fanin) + f" {label}")
                    lines.extend(f"{row} 1" for row in rows)
            names[(tag, current)] = label
            stack.pop()
        return names[(tag, net)]

    outputs = []
    for first, second, *inverted in pairs:
        a = name(first[0], first[1], first[2])
        b = name(second[0], second[1], second[2])
        output = f"o{len(outputs)}"
        lines.append(f".names {a} {b} {output}\n" + ("11 1\n00 1" if inverted and inverted[0] else "10 1\n01 1"))
        outputs.append(output)
    path = f"{arguments.work}/miter.blif"
    with open(path, "w") as text:
        text.write(".model miter\n.inputs " + " ".join(sorted(set(inputs.values()))) + "\n")
        text.write(".outputs " + " ".join(outputs) + "\n" + "\n".join(lines) + "\n.end\n")
    # ABC names the inputs by their place (pi0, pi1) once the network has
    # been through its AIG package, and that is the order of the BLIF file.
    order = sorted(set(inputs.values()))
    keys = {label: key for key, label in inputs.items()}
    cex = f"{arguments.work}/miter.cex"

    failed = []

    def run(script):
        if os.path.exists(cex):
            os.remove(cex)
        try:
            result = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; {script}; write_cex -n {cex}"],
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"eco_patch: ABC gave no answer within {timeout} s")
        found = []
        if os.path.exists(cex):
            with open(cex) as text:
                for line in text:
                    failing = re.match(r"# FALSIFYING OUTPUTS:\s*p?o(\d+)", line)
                    if failing:
                        found.append({})
                        failed.append(int(failing.group(1)))
                    value = re.match(r"(\w+)@0=([01])$", line.strip())
                    if value and found:
                        label = value.group(1)
                        place = re.match(r"pi(\d+)$", label)
                        found[-1][keys[order[int(place.group(1))] if place else label]] = int(value.group(2))
        return result.stdout, found

    output, found = run("&get; &fraig -x; &put; iprove")
    if output is None or "SATISFIABLE" not in output:
        return "undecided", [], set()
    if "UNSATISFIABLE" in output:
        return "proved", [], set()
    if not found:
        return "undecided", [], set()

    # A differing miter gives one pattern. A SAT call on each output gives
    # one for every other output that can be shown to differ.
    return "differs", found + run("&get; &fraig -x; &sat -a -C 1000")[1], set(failed)


base = Design(Netlist(arguments.base, arguments.top, library))
eco = Design(Netlist(arguments.eco, arguments.top, library))
log(f"base {len(base.netlist.instances)} cells, ECO {len(eco.netlist.instances)} cells")


# Endpoints
# Register data inputs, clock gate enables, macro inputs and output ports,
# keyed alike in both netlists. Scan pins and scan outputs belong to the
# layout and are not compared.
def endpoints(design):
    found = {}
    for instance, (master, pins) in design.netlist.instances.items():
        cell = library.get(master)
        if cell is None:
            continue
        if is_register(master):
            found[("register", register_name(instance))] = (instance, "D")
        elif master not in logic_masters:
            for pin in cell["inputs"]:
                if pin in ("SE", "SI", "CLK", "clk") or pin not in pins:
                    continue
                count = len(pins[pin])
                for index in range(count):
                    bit = pin if count == 1 else f"{pin}[{count - 1 - index}]"
                    found[("instance", instance, bit)] = (instance, bit)
    for port in design.netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = ("port", port)
    return found


def endpoint_net(design, place):
    instance, bit = place
    return design.resolve(bit) if instance == "port" else design.pin_net(instance, bit)


base_endpoints = endpoints(base)
eco_endpoints = endpoints(eco)
added = sorted(key for key in eco_endpoints if key not in base_endpoints)
missing = sorted(key for key in base_endpoints if key not in eco_endpoints)
if missing:
    sys.exit(f"eco_patch: base endpoints missing from the ECO netlist: {missing[:10]}")
if any(key[0] != "register" for key in added):
    sys.exit(f"eco_patch: new endpoints other than registers: {[key for key in added if key[0] != 'register']}")
new_registers = {key[1]: eco_endpoints[key][0] for key in added}


# Enables
# A register that the base leaves unread and the ECO reads (the mode bit)
# switches the new function on. At its reset value the ECO must act as the
# base does, and that is how the base nets to patch are found.
def read_nets(design):
    """Nets from which some endpoint can be reached through logic."""
    found = set()
    for net in reversed(list(design.inputs) + design.order):
        for instance, bit in design.loads.get(net, ()):
            if instance == "port":
                if not bit.startswith("scan_out"):
                    found.add(net)
            elif bit in ("SI", "SE"):
                continue
            elif design.netlist.instances[instance][0] not in logic_masters:
                found.add(net)
            elif any(design.pin_net(instance, pin) in found
                     for pin in library[design.netlist.instances[instance][0]]["outputs"]):
                found.add(net)
            if net in found:
                break
    return found


base_read = read_nets(base)
eco_read = read_nets(eco)
enables = {}
for name, instance in eco.registers.items():
    if name in base.registers and eco.pin_net(instance, "QN") in eco_read \
            and base.pin_net(base.registers[name], "QN") not in base_read:
        found = re.search(r"\$_SDFF(?:C?E)?_[NP][NP]([01])", instance)
        if not found:
            sys.exit(f"eco_patch: enable register {instance} has no synchronous reset value")
        enables[name] = int(found.group(1))
enabled_off = {("register", name, "QN"): 1 - value for name, value in enables.items()}
region = eco.forward([eco.pin_net(eco.registers[name], "QN") for name in enables] +
                     [eco.pin_net(instance, "QN") for instance in new_registers.values()])
log(f"enables {enables}, {len(region)} ECO nets behind them and the new registers")


# Patch
# Walking the change region from its start, the first ECO net whose value
# with the enables at reset equals a base net marks where the change enters
# the base logic. Every base net of that value (clones included) hands its
# loads to a copy of the ECO net, and the base logic behind it follows. The
# copy, the new registers' logic and any endpoint that still differs are
# copied gate by gate until they meet a base net of the same value, or its
# complement through an inverter.
class Patch:
    def __init__(self, patterns, base_values, eco_values, off_values, proofs, solver):
        self.solver = solver
        self.tables = []
        self.table_tag = "d0"
        self.counterexamples = []
        self.patterns = patterns
        self.mask = patterns.mask
        self.eco_values = eco_values
        self.proofs = proofs
        self.gates = []
        self.nets = {}
        self.inverters = {}
        self.decisions = []
        self.rare = set()
        self.rewired = []
        self.registers = []
        self.points = {}
        self.phase = "point"
        self.phases = collections.Counter()
        self.covers = 0

        # Two ECO nets of different values that claim one base net (the base
        # had merged what the ECO tells apart) give way to the nets behind
        # them. ECO nets of one value (the same logic for both issue cases)
        # share one copy.
        table = self.table(base, base_values)
        shared = set()
        while True:
            self.points = {}
            covered = set()
            for net in eco.order:
                if net not in region or eco.master_of(net) not in logic_masters:
                    continue
                if any(each in covered for each in eco.fanin(net)):
                    covered.add(net)
                    continue
                value = eco_values[net]
                if net in shared or value in table or (self.mask ^ value) in table:
                    continue
                off = off_values[net]
                targets = [(each, False) for each in table.get(off, ())] + \
                          [(each, True) for each in table.get(self.mask ^ off, ())]
                if targets:
                    self.points[net] = targets
                    covered.add(net)
            clashing = self.clashing(self.points)
            if not clashing:
                break
            shared |= clashing

        blocked = set()
        for targets in self.points.values():
            for target, _ in targets:
                for instance, bit in base.loads.get(target, ()):
                    if instance != "port" and base.netlist.instances[instance][0] in logic_masters:
                        blocked |= base.forward([base.pin_net(instance, pin)
                                                 for pin in library[base.netlist.instances[instance][0]]["outputs"]])
        self.rewire_points(self.points, table, blocked)

        # Loads whose endpoints keep their base function take back the base net.
        # The new registers are not in the patch yet, so this build differs
        # wherever they matter, and proved points keep every load.
        needed = {key for key, place in base_endpoints.items()
                  if base_values.get(endpoint_net(base, place), 0) != eco_values.get(endpoint_net(eco, eco_endpoints[key]), 0)}
        design, values = self.build()
        differing = self.differing(design, values)
        if differing and not arguments.prove_reuses:
            kept = []
            for load, driver in self.rewired:
                reach = self.reached_endpoints(design, load)
                if reach & differing and not reach & needed:
                    continue
                kept.append((load, driver))
            self.rewired = kept
            design, values = self.build()

        # Endpoints that still differ may read the old function through base
        # nets that the first points do not feed. Inside their cones, ECO nets
        # behind the first points get a second chance to be points.
        # The walk goes on through the logic behind the first points, because
        # synthesis can copy a point's logic into the gates that merge it with
        # other terms (the window OR folded into each bank's OA31). Such a copy
        # sits beside the point, and only the merged nets behind the point
        # lead to it. Nets behind the points stay out of the targets.
        differing = self.differing(design, values)
        if differing:
            cone = set()
            pending = [endpoint_net(base, base_endpoints[key]) for key in differing if key in base_endpoints]
            while pending:
                net = pending.pop()
                if net is None or net in cone:
                    continue
                cone.add(net)
                if net in base.driver and base.master_of(net) in logic_masters:
                    pending += base.fanin(net)
            claimed = {target for targets in self.points.values() for target, _ in targets}
            local = {value: [net for net in nets if net in cone and net not in claimed and net not in blocked]
                     for value, nets in table.items()}
            local = {value: nets for value, nets in local.items() if nets}
            second = {}
            covered = set()
            for net in eco.order:
                if net not in region or net in self.points or eco.master_of(net) not in logic_masters:
                    continue
                if any(each in covered for each in eco.fanin(net)):
                    covered.add(net)
                    continue
                value = eco_values[net]
                if value in table or (self.mask ^ value) in table:
                    continue
                off = off_values[net]
                targets = [(each, False) for each in local.get(off, ())] + \
                          [(each, True) for each in local.get(self.mask ^ off, ())]
                if targets:
                    second[net] = targets
                    covered.add(net)
            clashing = self.clashing(second)
            second = {net: targets for net, targets in second.items() if net not in clashing}
            for targets in second.values():
                for target, _ in targets:
                    for instance, bit in base.loads.get(target, ()):
                        if instance != "port" and base.netlist.instances[instance][0] in logic_masters:
                            blocked |= base.forward([base.pin_net(instance, pin)
                                                     for pin in library[base.netlist.instances[instance][0]]["outputs"]])
            self.rewire_points(second, table, blocked)
            self.points.update(second)
            if second:
                design, values = self.build()

        self.phase = "register"
        table = self.table(design, values)
        for key in added:
            instance = eco_endpoints[key][0]
            data = self.copy(endpoint_net(eco, (instance, "D")), table)
            self.registers.append((instance, eco.netlist.instances[instance][0], data))
        design, values = self.build()

        self.whole = sorted(self.differing(design, values))
        if self.whole:
            self.phase = "whole"
            table = self.table(design, values)
            for key in self.whole:
                self.rewired.append((base_endpoints[key], self.copy(endpoint_net(eco, eco_endpoints[key]), table)))
            design, values = self.build()
        self.design = design
        self.values = values
        self.left = sorted(self.differing(design, values))

    def clashing(self, points):
        claims = collections.defaultdict(set)
        for net, targets in points.items():
            for target, inverted in targets:
                claims[target].add(self.eco_values[net] ^ (self.mask if inverted else 0))
        return {net for net, targets in points.items() if any(len(claims[target]) > 1 for target, _ in targets)}

    def rewire_points(self, points, table, blocked):
        # Points of one value share a copy, but each rewires its own base nets.
        # Equal patterns are no proof, so proved points get a copy each.
        done = {}
        for net, targets in points.items():
            value = self.eco_values[net]
            if value in done and not arguments.prove_reuses:
                driver = done[value]
                self.nets[net] = driver
            else:
                driver = self.copy(net, table, lambda candidate: candidate not in blocked)
                done[value] = driver
            for target, inverted in targets:
                if arguments.prove_reuses and not self.point_proved(net, target, inverted):
                    continue
                load_driver = self.invert(driver, net) if inverted else driver
                for load in base.loads.get(target, ()):
                    self.rewired.append((load, load_driver))

    # A register output, macro output or input port of the same name in both
    # netlists is one free point, which needs no proof.
    @staticmethod
    def free_point(design, net):
        if net in design.inputs:
            return ("port", design.inputs[net])
        driver = design.driver.get(net)
        if driver is None or (design.netlist.instances[driver[0]][0], driver[1]) in functions:
            return None
        return free_key(design, driver[0], driver[1])

    # A point's base net must equal the ECO net with the enables at their
    # reset values. A point behind the pick has cones too deep for z3's count,
    # so only a refuted one is left out, and the endpoint proofs judge the rest.
    def point_proved(self, net, target, inverted):
        record = ("point", net, target, inverted)
        if record not in self.proofs and self.solver.proving():
            a = self.solver.symbol("e", eco, net)
            b = self.solver.symbol(self.table_tag, base, target)
            support = self.solver.supports[("e", net)] | self.solver.supports[(self.table_tag, target)]
            held = " ".join(f"(= {self.solver.free(key)} {'true' if value else 'false'})"
                            for key, value in enabled_off.items())
            result = self.solver.check(f"(and {held} ({'=' if inverted else 'xor'} {a} {b}))", support)
            if isinstance(result, dict):
                self.counterexamples.append(result)
            if result != "unknown":
                self.proofs[record] = result is None
        return self.proofs.get(record) is not False

    def table(self, design, values):
        self.table_design = design
        self.table_tag = f"d{len(self.tables)}"
        self.tables.append(design)
        table = {}
        for net in list(design.driver) + list(design.inputs):
            value = values.get(net)
            if value is None or value == 0 or value == self.mask:
                continue
            master = design.master_of(net)
            if master is None and design.inputs.get(net) in arguments.hold:
                continue
            if master and (master.startswith(("ICG", "TIE")) or is_buffer(master)):
                continue
            table.setdefault(value, []).append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (len(design.loads.get(net, ())), net))
        self.signatures = [(value & 0xFFFFFFFFFFFFFFFF, value, nets) for value, nets in table.items()]
        return table

    # A net of equal function can still read registers that the ECO logic
    # does not (pick logic that reduces to an OR of flags), and then carries
    # their late paths into the patch. A reused net must read only free points
    # of the ECO net's own cone, and the shallowest is tried first. The
    # inverter that a complement needs is mostly absorbed by the mapping, so
    # the net ahead of a base inverter, which often drives a wide fanout, is
    # taken in preference to the inverter's output.
    def within(self, nets, support):
        return [net for net in nets if not self.table_design.support(net) & ~support]

    def candidates(self, net, value, table, allowed):
        serial = self.table_design.serial
        depths = self.table_design.levels()
        support = eco.support(net)
        found = [(candidate, inverted) for inverted, key in ((False, value), (True, self.mask ^ value))
                 for candidate in sorted(self.within(table.get(key, ()), support),
                                         key=lambda each: depths.get(each, 0))[:8]]
        found.sort(key=lambda each: (depths.get(each[0], 0), each[1]))
        for candidate, inverted in found:
            if allowed(candidate) and self.proofs.get((serial, net, candidate, inverted)) is not False \
                    and self.proofs.get((base.serial, net, candidate, inverted)) is not False:
                yield candidate, inverted

    def invert(self, driver, net):
        name = f"eco_net_{len(self.gates)}"
        self.gates.append((f"eco_gate_{len(self.gates)}", "$_NOT_", [("A", driver), ("Y", ("new", name))]))
        return ("new", name)

    def copy(self, net, table, allowed=lambda candidate: True):
        if net in self.nets:
            return self.nets[net]
        value = self.eco_values[net]
        driver = eco.driver.get(net)
        if driver and register_name(driver[0]) in new_registers:
            self.nets[net] = ("new", f"eco_net_{register_name(driver[0])}")
            return self.nets[net]
        for candidate, inverted in self.candidates(net, value, table, allowed):
            # A proof is recorded under the serial of the netlist it was made
            # on, so it never stands for the same names in another netlist.
            decision = (net, candidate, inverted)
            record = (self.table_design.serial, net, candidate, inverted)
            if record not in self.proofs and not inverted and self.free_point(eco, net) is not None \
                    and self.free_point(eco, net) == self.free_point(self.table_design, candidate):
                self.proofs[record] = True
            if record not in self.proofs and (arguments.prove_reuses or not active(value, self.patterns.width, arguments.activity)) \
                    and self.solver.proving():
                result = self.solver.differ(("e", eco, net), (self.table_tag, self.table_design, candidate), inverted)
                if isinstance(result, dict):
                    self.proofs[record] = False
                    self.counterexamples.append(result)
                    continue
                if result is None:
                    self.proofs[record] = True
            if arguments.prove_reuses and self.proofs.get(record) is not True:
                continue
            self.decisions.append(decision)
            # A net of the patch itself is reused as such, never as a base net.
            target = ("new" if candidate.startswith("eco_") else "base", candidate)
            if inverted:
                if candidate not in self.inverters:
                    self.inverters[candidate] = self.invert(target, net)
                self.nets[net] = self.inverters[candidate]
            else:
                self.nets[net] = target
            return self.nets[net]
        # An input port is the same net in both, even where it is held
        # constant and so has no signature to match by.
        if driver is None and net in eco.inputs:
            port = eco.inputs[net]
            for base_net, base_port in base.inputs.items():
                if base_port == port:
                    self.nets[net] = ("base", base_net)
                    return self.nets[net]
        if driver is None:
            sys.exit(f"eco_patch: ECO net {net} has no driver and no equal in the base")
        instance = driver[0]
        master, pins = eco.netlist.instances[instance]
        if master not in logic_masters:
            sys.exit(f"eco_patch: ECO net {net} comes from {master} {instance}, which has no equal in the base")
        if master.startswith("TIE"):
            self.nets[net] = ("const", 1 if master.startswith("TIEHI") else 0)
            return self.nets[net]
        if not active(value, self.patterns.width, arguments.activity):
            self.rare.add(net)
        if master in ("$_OR_", "$_AND_"):
            covered = self.cover(net, master, table, allowed)
            if covered is not None:
                self.nets[net] = covered
                return covered
        index = len(self.gates)
        connections = []
        self.gates.append(None)
        for pin in library[master]["outputs"]:
            if pins.get(pin):
                self.nets[eco.resolve(pins[pin][0])] = ("new", f"eco_net_{index}_{pin}")
                connections.append((pin, self.nets[eco.resolve(pins[pin][0])]))
        for pin in library[master]["inputs"]:
            connections.append((pin, self.copy(eco.resolve(pins[pin][0]), table, allowed) if pins.get(pin) else ("const", 0)))
        self.gates[index] = (f"eco_gate_{index}", master, connections)
        self.phases[self.phase] += 1
        return self.nets[net]

    def gate(self, master, inputs):
        index = len(self.gates)
        output = ("new", f"eco_net_{index}_Y")
        self.gates.append((f"eco_gate_{index}", master, [("Y", output)] + list(zip(library[master]["inputs"], inputs))))
        self.phases[self.phase] += 1
        return output

    def tree(self, master, terms):
        while len(terms) > 1:
            terms = [self.gate(master, terms[index:index + 2]) if index + 1 < len(terms) else terms[index]
                     for index in range(0, len(terms), 2)]
        return terms[0]

    # Trees
    # An OR of many terms (a bank summary over all queue entries, say) is
    # built by synthesis as a tree whose inner nets seldom match the base's
    # own grouping. The terms are covered instead by base nets that are each
    # the OR of some of them, and only the terms left over are copied. An
    # AND tree is covered the same way through its complement.
    def cover(self, net, master, table, allowed):
        leaves = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = eco.driver.get(current)
            if current != net and (driver is None or eco.netlist.instances[driver[0]][0] != master):
                if current not in seen:
                    seen.add(current)
                    leaves.append(current)
                continue
            stack.extend(reversed(eco.fanin(current)))
            if len(leaves) + len(stack) > 96:
                return None
        if len(leaves) < 4:
            return None
        mask = self.mask
        flip = mask if master == "$_AND_" else 0
        values = [self.eco_values[leaf] ^ flip for leaf in leaves]
        target = self.eco_values[net] ^ flip
        outside = mask ^ target
        outside_bits = outside & 0xFFFFFFFFFFFFFFFF
        # A tree that is 0 (an AND tree 1) in none of the first 64 patterns is copied gate by gate.
        # Nearly every base net passes the pattern test against it, so the search takes hours and
        # its covers are the ones that the proofs refute.
        if not outside_bits:
            return None
        found = []
        depths = self.table_design.levels()
        for low, value, nets in self.signatures:
            for polarity in (0, mask):
                if (low ^ (polarity & 0xFFFFFFFFFFFFFFFF)) & outside_bits:
                    continue
                candidate_value = value ^ polarity
                if candidate_value & outside:
                    continue
                covered = [index for index, leaf in enumerate(values) if leaf and not leaf & ~candidate_value]
                if len(covered) < 2:
                    continue
                union = 0
                for index in covered:
                    union |= values[index]
                if union != candidate_value:
                    continue
                support = 0
                for index in covered:
                    support |= eco.support(leaves[index])
                chosen = min((each for each in self.within(nets, support) if allowed(each)),
                             key=lambda each: depths.get(each, 0), default=None)
                if chosen is not None:
                    found.append((len(covered), chosen, polarity != flip, covered))
        found.sort(key=lambda item: -item[0])
        left = set(range(len(leaves)))
        terms = []
        for size, candidate, inverted, covered in found:
            if len(left & set(covered)) < 2:
                continue
            if arguments.prove_reuses and not self.cover_proved(master, candidate, inverted, [leaves[index] for index in covered]):
                continue
            left -= set(covered)
            node = ("new" if candidate.startswith("eco_") else "base", candidate)
            terms.append(self.gate("$_NOT_", [node]) if inverted else node)
            if not left:
                break
        if not terms or len(terms) + len(left) >= len(leaves):
            return None
        terms += [self.copy(leaves[index], table, allowed) for index in sorted(left)]
        self.covers += 1
        return self.tree(master, terms)

    def cover_proved(self, master, candidate, inverted, leaves):
        record = ("cover", self.table_design.serial, master, candidate, inverted, tuple(leaves))
        if record not in self.proofs and self.solver.proving():
            node = self.solver.symbol(self.table_tag, self.table_design, candidate)
            node = f"(not {node})" if inverted else node
            terms = [self.solver.symbol("e", eco, leaf) for leaf in leaves]
            support = set(self.solver.supports[(self.table_tag, candidate)])
            for leaf in leaves:
                support |= self.solver.supports[("e", leaf)]
            operator = "and" if master == "$_AND_" else "or"
            result = self.solver.check(f"(xor {node} ({operator} {' '.join(terms)}))", support)
            if isinstance(result, dict):
                self.counterexamples.append(result)
            if result != "unknown":
                self.proofs[record] = result is None
        return self.proofs.get(record) is True

    def build(self):
        """The base netlist with the patch applied, and its values."""
        instances = dict(base.netlist.instances)
        aliases = list(base.netlist.aliases)

        def name_of(target):
            return f"1'b{target[1]}" if target[0] == "const" else target[1]

        for (instance, bit), target in self.rewired:
            if instance == "port":
                aliases.append((bit, name_of(target)))
                continue
            master, pins = instances[instance]
            pins = dict(pins)
            bus = re.match(r"(.*)\[(\d+)\]$", bit)
            if bit in pins or not bus:
                pins[bit] = [name_of(target)]
            else:
                nets = list(pins[bus.group(1)])
                nets[len(nets) - 1 - int(bus.group(2))] = name_of(target)
                pins[bus.group(1)] = nets
            instances[instance] = (master, pins)
        for gate in self.gates:
            name, master, connections = gate
            instances[name] = (master, {pin: [name_of(target)] for pin, target in connections})
        for name, master, data in self.registers:
            instances[name] = (master, {"D": [name_of(data)], "QN": [f"eco_net_{register_name(name)}"]})
        netlist = Netlist.__new__(Netlist)
        netlist.instances = instances
        netlist.inputs = base.netlist.inputs
        netlist.outputs = base.netlist.outputs
        netlist.aliases = aliases
        design = Design(netlist)
        return design, simulate(design, self.patterns)

    def differing(self, design, values):
        found = set()
        for key, place in eco_endpoints.items():
            place_here = base_endpoints.get(key, place)
            if place_here[0] != "port" and place_here[0] not in design.netlist.instances:
                continue
            ours = values.get(endpoint_net(design, place_here), 0)
            if ours != self.eco_values.get(endpoint_net(eco, place), 0):
                found.add(key)
        return found

    def reached_endpoints(self, design, load):
        instance, bit = load
        if instance == "port":
            return {("port", bit)}
        master = design.netlist.instances[instance][0]
        if master not in logic_masters:
            return {key for key, place in base_endpoints.items() if place == load}
        outputs = [design.pin_net(instance, pin) for pin in library[master]["outputs"]]
        reached = design.forward([net for net in outputs if net])
        found = set()
        for net in reached:
            for place in design.loads.get(net, ()):
                found |= {key for key in [self.endpoint_key(place)] if key}
        return found

    @staticmethod
    def endpoint_key(place):
        instance, bit = place
        if instance == "port":
            return ("port", bit)
        key = ("register", register_name(instance)) if bit == "D" else ("instance", instance, bit)
        return key if key in base_endpoints else None


# Rounds
# Each round builds the patch on the current patterns. Nets that the patch
# copies only because they are rare get patterns that set them. Then every
# endpoint whose cone the patch changed, or which the ECO's new logic
# reaches, is proved. A counterexample goes into the patterns and the next
# round starts over. A proof that times out leaves the patch unproved.
# With --prove-reuses every base net, cover and point is proved by z3 before
# the patch uses it, and a round goes on to its endpoint proofs although z3
# refuted some candidates. Those patterns only sharpen the next round.
def same_cone(design, net, memo):
    """True when the net has in the design exactly the cone that it has in the base."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        ours = design.driver.get(current)
        if ours != base.driver.get(current) or (current in design.inputs) != (current in base.inputs):
            memo[current] = False
            stack.pop()
            continue
        if ours is None:
            memo[current] = True
            stack.pop()
            continue
        master = design.netlist.instances[ours[0]][0]
        if master != base.netlist.instances[ours[0]][0]:
            memo[current] = False
            stack.pop()
            continue
        if (master, ours[1]) not in functions:
            memo[current] = True
            stack.pop()
            continue
        inputs = design.fanin(current)
        if inputs != base.fanin(current):
            memo[current] = False
            stack.pop()
            continue
        pending = [each for each in inputs if each and each not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = all(memo[each] for each in inputs if each)
        stack.pop()
    return memo[net]


patterns = Patterns(arguments.patterns, arguments.seed)
proofs = {}
justified = set()
closed = False
unproven = []
checked = []
round_number = 0
while round_number < arguments.rounds:
    if time.time() - started > arguments.time_limit:
        sys.exit(f"eco_patch: no proved patch within {arguments.time_limit} s, after {round_number} rounds")
    round_number += 1
    checked = []
    unproven = []
    ended = False
    base_values = simulate(base, patterns)
    eco_values = simulate(eco, patterns)
    off_values = simulate(eco, patterns, enabled_off)
    solver = Solver()
    patch = Patch(patterns, base_values, eco_values, off_values, proofs, solver)
    log(f"round {round_number}: {patterns.width} patterns, {len(patch.points)} patch points, "
        f"{len(patch.gates)} gates ({', '.join(f'{count} for {phase}' for phase, count in patch.phases.items())}), "
        f"{len(patch.rare)} rare nets, {len(patch.whole)} endpoints copied whole, {len(patch.left)} still differ, "
        f"{solver.undecided} z3 proofs undecided")

    # A patch of proved reuses alone goes on to its endpoint proofs, and the
    # patterns of the reuses that z3 refuted only serve the next round.
    refuted = list(patch.counterexamples)
    found = [] if arguments.prove_reuses else list(refuted)
    for net in sorted(patch.rare - justified):
        justified.add(net)
        value = eco_values[net]
        ones = bin(value).count("1")
        pattern = solver.justify("e", eco, net, 1 if ones < patterns.width - ones else 0)
        if isinstance(pattern, dict):
            found.append(pattern)
    setting = len(found) - (0 if arguments.prove_reuses else len(refuted))
    if arguments.prove_reuses:
        found += refuted
    if setting or (found and not arguments.prove_reuses):
        patterns.extra += found
        solver.close()
        log(f"round {round_number}: {len(refuted)} reuses refuted by z3, {setting} patterns that set rare nets")
        continue
    if refuted:
        patterns.extra += refuted
        log(f"round {round_number}: {len(refuted)} reuses refuted by z3 and left out of the patch")

    # Endpoints
    # Every endpoint whose cone the patch changed, or which the ECO's new
    # logic reaches, is proved in one miter by ABC.
    design = patch.design
    memo = {}
    rewired_places = {load for load, _ in patch.rewired}
    checked = []
    for key, place in sorted(eco_endpoints.items()):
        here = base_endpoints.get(key, place)
        if key in added or endpoint_net(eco, place) in region or here in rewired_places \
                or not same_cone(design, endpoint_net(design, here), memo):
            checked.append(key)
    pairs = [(("e", eco, endpoint_net(eco, eco_endpoints[key])),
              ("p", design, endpoint_net(design, base_endpoints.get(key, eco_endpoints[key])))) for key in checked]
    started_proof = time.time()
    verdict, found, failing = abc_prove(pairs, arguments.proof_time)
    log(f"round {round_number}: {len(checked)} endpoints, {verdict} by ABC in {time.time() - started_proof:.0f} s")
    if failing:
        log(f"round {round_number}: differing endpoints {' '.join(sorted(':'.join(checked[index][1:]) for index in failing)[:12])}")
    solver.close()
    if verdict == "proved":
        closed = True
        ended = True
        break
    if verdict == "undecided":
        unproven = checked
        ended = True
        break
    patterns.extra += found[:arguments.counterexamples]

    # Reuses that differ
    # Every net that the patch took from the netlist for an ECO net is
    # checked in one more miter. A reuse shown to differ is never offered
    # again, which settles at once what the patterns would find one case at
    # a time.
    decisions = sorted(set(patch.decisions))
    reuses = [(("e", eco, net), ("p", design, candidate), inverted) for net, candidate, inverted in decisions]
    verdict, more, refuted = abc_prove(reuses, arguments.proof_time)
    for index in refuted:
        net, candidate, inverted = decisions[index]
        proofs[(design.serial, net, candidate, inverted)] = False
        if not candidate.startswith("eco_"):
            proofs[(base.serial, net, candidate, inverted)] = False
    patterns.extra += more[:arguments.counterexamples]
    log(f"round {round_number}: {len(found)} counterexamples from ABC, {len(refuted)} of {len(decisions)} reuses refuted")
if not closed:
    if round_number == 0 or not (arguments.trial and ended):
        with open(arguments.report, "w") as text:
            text.write(f"proof open after {round_number} rounds, {time.time() - started:.0f} s, no patch written\n")
            for key in unproven:
                text.write("open " + " ".join(key) + "\n")
        sys.exit(f"eco_patch: no proved patch after {round_number} rounds, {time.time() - started:.0f} s")
    log(f"trial patch: {len(unproven)} of {len(checked)} endpoint proofs undecided")
if patch.left:
    sys.exit(f"eco_patch: {len(patch.left)} endpoints still differ, first {patch.left[:5]}")


# Late inputs
# ABC maps the patch as if every input arrived at once, so a late base net
# (the pick's activate bank) can end up deep in the logic behind it. Where
# one net carries the latest arrival into an output, the output becomes a
# multiplexer on that net between the two cofactors of its cone. Arrival is
# estimated by logic levels, from the base netlist for the patch inputs.
def split_late(gates, outputs):
    gates = list(gates)
    mux_weight = level_weight("$_MUX_")
    for number, output in enumerate(outputs):
        driver = {}
        for index, (name, master, connections) in enumerate(gates):
            for pin, target in connections:
                if pin in library[master]["outputs"]:
                    driver[target] = index

        def arrival(target, held, times):
            if target not in times:
                if target == held or target[0] == "const":
                    times[target] = 0
                elif target in driver:
                    name, master, connections = gates[driver[target]]
                    times[target] = level_weight(master) + max(arrival(each, held, times) for pin, each in connections
                                                               if pin in library[master]["inputs"])
                else:
                    times[target] = base.levels().get(target[1], 0) if target[0] == "base" else 0
            return times[target]

        times = {}
        latest = arrival(output, None, times)
        path = []
        net = output
        while net in driver:
            name, master, connections = gates[driver[net]]
            net = max((each for pin, each in connections if pin in library[master]["inputs"]),
                      key=lambda each: times[each])
            path.append(net)
        best = None
        for late in path:
            if late[0] == "const":
                continue
            split = max(times[late] + mux_weight, arrival(output, late, {}))
            if best is None or split < best[0]:
                best = (split, late)
        if best is None or best[0] + 4 > latest:
            continue
        late = best[1]

        # Gates between the late net and the output, once for each value of the late net
        between = set()
        pending = [output]
        depends = {}

        def reaches(target):
            if target not in depends:
                depends[target] = target == late or (target in driver and any(
                    reaches(each) for pin, each in gates[driver[target]][2]
                    if pin in library[gates[driver[target]][1]]["inputs"]))
            return depends[target]

        while pending:
            net = pending.pop()
            if net == late or net not in driver or driver[net] in between or not reaches(net):
                continue
            between.add(driver[net])
            pending += [each for pin, each in gates[driver[net]][2] if pin in library[gates[driver[net]][1]]["inputs"]]
        renamed = ("new", f"{output[1]}_whole")
        gates = [(name, master, [(pin, renamed if target == output else target) for pin, target in connections])
                 for name, master, connections in gates]
        cofactors = []
        for value in (0, 1):
            copies = {}
            for index in sorted(between):
                name, master, connections = gates[index]
                for pin, target in connections:
                    if pin in library[master]["outputs"]:
                        copies[target] = ("new", f"{target[1]}_split{number}_{value}")
            for index in sorted(between):
                name, master, connections = gates[index]
                gates.append((f"{name}_split{number}_{value}", master,
                              [(pin, ("const", value) if target == late else copies.get(target, target))
                               for pin, target in connections]))
            cofactors.append(copies[renamed])
        gates.append((f"{output[1]}_split", "$_MUX_", [("A", cofactors[0]), ("B", cofactors[1]), ("S", late),
                                                        ("Y", output)]))
        log(f"{output[1]} split on {late[1]}: {latest} to {best[0]} levels, {len(between)} gates copied")
    return gates


# Mapping
# The copied gates are generic, so the patch is mapped to the kit's cells by
# ABC as a module of its own, between the base nets it reads and the nets it
# drives. The split module is mapped, and the mapping is proved against the
# plain one.
def map_patch(gates, registers, rewired):
    inputs = {}
    outputs = {}
    driven = {target[1] for gate in gates for pin, target in gate[2] if pin in library[gate[1]]["outputs"]}

    def port(target, table, prefix):
        if target not in table:
            table[target] = f"{prefix}{len(table)}"
        return table[target]

    for gate in gates:
        for pin, target in gate[2]:
            if target[0] != "const" and target[1] not in driven:
                port(target, inputs, "i")
    used = [target for _, target in rewired] + [data for _, _, data in registers]
    for target in used:
        if target[0] == "new" and target[1] in driven:
            port(target, outputs, "o")

    def write_module(path, module_gates):
        internal = {}
        lines = ["module eco_patch(" + ", ".join(list(inputs.values()) + list(outputs.values())) + ");"]
        lines += [f"  input {name};" for name in inputs.values()]
        lines += [f"  output {name};" for name in outputs.values()]

        def wire(target):
            if target[0] == "const":
                return f"1'b{target[1]}"
            if target in outputs:
                return outputs[target]
            if target in inputs:
                return inputs[target]
            if target not in internal:
                internal[target] = f"w{len(internal)}"
                lines.append(f"  wire {internal[target]};")
            return internal[target]

        body = []
        for name, master, connections in module_gates:
            pins = ", ".join(f".{pin}({wire(target)})" for pin, target in connections)
            body.append(f"  \\{master} {name} ({pins});")
        lines += body + ["endmodule"]
        with open(path, "w") as text:
            text.write("\n".join(lines) + "\n")

    write_module(f"{arguments.work}/patch_generic.v", gates)
    write_module(f"{arguments.work}/patch_split.v", split_late(gates, outputs))

    dont_use = " ".join(f"-dont_use {pattern}" for pattern in arguments.dont_use)
    liberty = " ".join(f"-liberty {path}" for path in arguments.map_liberty)
    script = "; ".join([
        *(f"read_liberty -lib {path}" for path in arguments.map_liberty),
        f"read_verilog -icells {arguments.work}/patch_split.v",
        "hierarchy -top eco_patch", "opt -purge",
        f"abc -D {arguments.period} {liberty} {dont_use}",
        "opt_clean -purge",
        f"hilomap -singleton -hicell {' '.join(arguments.tie_high)} -locell {' '.join(arguments.tie_low)}",
        f"write_verilog -noattr -noexpr -nohex -nodec {arguments.work}/patch_mapped.v"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_patch: mapping the patch failed\n{result.stdout}\n{result.stderr}")

    # Fanout
    # A base net with many patch loads is read through one buffer of the
    # patch, since the ECO repair would otherwise upsize its base driver,
    # which can lie outside the placement region (the mode bit's inverter).
    with open(f"{arguments.work}/patch_mapped.v") as text:
        content = text.read()
    uses = collections.Counter(re.findall(r"\.\w+\((i\d+)\)", content))
    crowded = sorted((port for port, count in uses.items() if count > arguments.fanout), key=lambda port: int(port[1:]))
    for port in crowded:
        content = re.sub(r"(\.\w+)\(" + port + r"\)", r"\1(" + port + "_buffered)", content)
        content = content.replace("endmodule", f"  wire {port}_buffered;\n"
                                  f"  {arguments.buffer} {port}_buffer (.A({port}), .Y({port}_buffered));\nendmodule")
    with open(f"{arguments.work}/patch_mapped.v", "w") as text:
        text.write(content)
    if crowded:
        names = {name: target[1] for target, name in inputs.items()}
        log(f"{len(crowded)} patch inputs read through a buffer: {' '.join(names[port] for port in crowded)}")
    mapped = Netlist(f"{arguments.work}/patch_mapped.v", "eco_patch", library)

    by_port = {name: target for target, name in list(inputs.items()) + list(outputs.items())}
    names = {}

    def target_of(net):
        if net in by_port:
            return by_port[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco_patch: the mapped patch has a constant {net}")
        if net not in names:
            names[net] = ("new", f"eco_wire_{len(names)}")
        return names[net]

    mapped_gates = []
    for index, (name, (master, pins)) in enumerate(sorted(mapped.instances.items())):
        mapped_gates.append((f"eco_gate_{index}", master, [(pin, target_of(nets[0])) for pin, nets in pins.items()]))
    # An output that the mapping drives straight from an input is that base net.
    passed = {}
    for left, right in mapped.aliases:
        if left in outputs.values():
            passed[by_port[left]] = target_of(right)
    return mapped_gates, passed


# The mapped module must have exactly the function of the generic one.
def check_mapping():
    generic = Design(Netlist(f"{arguments.work}/patch_generic.v", "eco_patch", library))
    mapped = Design(Netlist(f"{arguments.work}/patch_mapped.v", "eco_patch", library))
    solver = Solver()
    failed = []
    for port in generic.netlist.outputs:
        result = solver.differ(("g", generic, generic.resolve(port)), ("m", mapped, mapped.resolve(port)))
        if result is not None:
            failed.append(f"{port} {'differs' if isinstance(result, dict) else 'undecided'}")
    solver.close()
    return len(generic.netlist.outputs), failed


generic_gates = len(patch.gates)
mapped_gates, passed = map_patch(patch.gates, patch.registers, patch.rewired)
mapping_outputs, mapping_failed = check_mapping()
if mapping_failed:
    sys.exit(f"eco_patch: the mapped patch is not equal to the generic one: {mapping_failed[:5]}")
log(f"mapped patch equal to the generic one at all {mapping_outputs} outputs")
patch.gates = mapped_gates
patch.rewired = [(load, passed.get(target, target)) for load, target in patch.rewired]
patch.registers = [(name, master, passed.get(data, data)) for name, master, data in patch.registers]
log(f"{generic_gates} generic gates mapped to {len(patch.gates)} cells")


# Dead base gates
# A gate whose every load is a rewired pin or another dead gate is removed.
rewired_pins = {load for load, _ in patch.rewired}
kept_nets = {target[1] for gate in patch.gates for _, target in gate[2] if target[0] == "base"}
kept_nets |= {data[1] for _, _, data in patch.registers if data[0] == "base"}
kept_nets |= {target[1] for _, target in patch.rewired if target[0] == "base"}
dead = set()
pending = [endpoint_net(base, place) for place in rewired_pins]
while pending:
    net = pending.pop()
    if net is None or net in kept_nets or net in base.inputs or net not in base.driver:
        continue
    instance = base.driver[net][0]
    master = base.netlist.instances[instance][0]
    if instance in dead or master not in logic_masters:
        continue
    outputs = [base.pin_net(instance, pin) for pin in library[master]["outputs"]]
    if any(output in kept_nets for output in outputs if output):
        continue
    if any(load not in rewired_pins and load[0] not in dead for output in outputs for load in base.loads.get(output, ())):
        continue
    dead.add(instance)
    pending += [base.pin_net(instance, pin) for pin in library[master]["inputs"]]


# Clock of each new register, named by the clock gate or port behind it in
# the ECO netlist. flow/eco.tcl finds a base leaf of the same source.
def clock_source(net):
    for _ in range(50):
        if net in eco.inputs:
            return ("port", eco.inputs[net])
        driver = eco.driver.get(net)
        if driver is None:
            break
        master = eco.netlist.instances[driver[0]][0]
        if master.startswith("ICG"):
            return ("gate", driver[0])
        net = eco.pin_net(driver[0], "A")
    sys.exit(f"eco_patch: no clock source found for {net}")


# OpenROAD keeps the brackets of an escaped Verilog name escaped, so a name
# that either netlist escapes is written as the database holds it.
def database_name(name):
    if name in base.netlist.escaped or name in eco.netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_net(target):
    kind, name = target
    return "{const 0}" if kind == "const" else "{%s {%s}}" % (kind, database_name(name))


with open(arguments.patch, "w") as text:
    for name, master, data in patch.registers:
        kind, clock = clock_source(eco.pin_net(name, "CLK"))
        output = ("new", f"eco_net_{register_name(name)}")
        text.write("eco_register {%s} %s %s %s {%s {%s}}\n" % (database_name(name), master, tcl_net(data), tcl_net(output),
                                                             kind, database_name(clock)))
    for name, master, connections in patch.gates:
        text.write("eco_gate %s %s {%s}\n" % (name, master, " ".join(f"{pin} {tcl_net(target)}" for pin, target in connections)))
    for (instance, bit), target in patch.rewired:
        text.write("eco_rewire {%s} %s %s\n" % (database_name(instance) if instance != "port" else instance, bit, tcl_net(target)))
    for instance in sorted(dead):
        text.write("eco_remove {%s}\n" % database_name(instance))

lines = [
    f"patterns {patterns.width} ({len(patterns.extra)} from the solver)",
    f"rounds {round_number}",
    f"enables {' '.join(f'{name}={value}' for name, value in enables.items())}",
    f"region_nets {len(region)}",
    f"patch_points {len(patch.points)}",
    f"patched_base_nets {sum(len(targets) for targets in patch.points.values())}",
    f"new_registers {len(patch.registers)}",
    f"generic_gates {generic_gates} ({', '.join(f'{count} for {phase}' for phase, count in patch.phases.items())})",
    f"mapped_cells {len(patch.gates)}",
    f"reused_nets {len(set(patch.decisions))}",
    f"rewired_pins {len(patch.rewired)}",
    f"endpoints_copied_whole {len(patch.whole)}",
    f"endpoints_proved {len(checked) - len(unproven)} of {len(checked)}",
    f"endpoints_outside_change {len(eco_endpoints) - len(checked)}, unchanged cones, equal on every pattern",
    f"mapping_proved {mapping_outputs} outputs",
    f"proof {'closed' if closed else 'open (trial patch)'}",
    f"dead_gates {len(dead)}",
    f"seconds {time.time() - started:.0f}",
]
with open(arguments.report, "w") as text:
    text.write("\n".join(lines) + "\n")
    for net, targets in patch.points.items():
        text.write(f"point {net} " + " ".join(("!" if inverted else "") + target for target, inverted in targets) + "\n")
    for key in patch.whole:
        text.write("copied_whole " + " ".join(key) + "\n")
    for key in unproven:
        text.write("undecided " + " ".join(key) + "\n")
    for name, master, data in patch.registers:
        text.write(f"register {name} {master} clock {' '.join(clock_source(eco.pin_net(name, 'CLK')))}\n")
    for gate in patch.gates:
        text.write(f"gate {gate[0]} {gate[1]}\n")
    for instance in sorted(dead):
        text.write(f"removed {database_name(instance)} {base.netlist.instances[instance][0]}\n")
log("\n".join(lines))
