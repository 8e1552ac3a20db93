import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


def fail(message):
    sys.exit(f"eco changes: {message}")


def read_lef_pins(paths):
    """Pin directions of every cell and macro, and which masters are blocks."""
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


class Netlist:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.directions = directions
        self.blocks = blocks
        self.ports = {}           # bit name -> direction
        self.vectors = {}         # vector name -> (msb, lsb)
        self.cells = {}           # instance -> master
        self.pins = {}            # instance -> {pin: net}
        self.driver = {}          # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.read(path)

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expand(self, text, where):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                fail(f"{where}: unclosed concatenation")
            items = [item for item in text[1:-1].split(",")]
            return [bit for item in items for bit in self.expand(item, where)]
        if text == "":
            return []
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3)
            value = int(digits, 2 if base == "b" else 16)
            return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if text.startswith("\\"):
            return [text[1:]]
        if text in self.vectors:
            return self.bits(text, *self.vectors[text])
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", text):
            return [text]
        fail(f"{where}: cannot read the connection '{text}'")

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = []
        buffer = ""
        # statements end at ';', but escaped names may hold none, so split outside them
        for line in text.splitlines():
            buffer += line + "\n"
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                statements.append(buffer)
                buffer = ""
        if buffer.strip():
            fail(f"{path}: text after the last statement")
        in_module = False
        for statement in statements:
            body = " ".join(statement.split())
            if body.startswith("module "):
                if in_module:
                    fail(f"{path}: more than one module")
                in_module = True
                continue
            if body == "endmodule":
                in_module = False
                continue
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)
            if match:
                target, source = [self.expand(text, body) for text in match.groups()]
                if len(target) != 1 or len(source) != 1 or self.ports.get(target[0]) != "output":
                    fail(f"{path}: cannot read '{body}'")
                self.loads[source[0]].append(("port", target[0]))
                continue
            match = re.fullmatch(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", body)
            if match:
                kind, msb, lsb, name = match.groups()
                name = name[1:] if name.startswith("\\") else name
                if msb is not None:
                    self.vectors[name] = (int(msb), int(lsb))
                    bits = self.bits(name, int(msb), int(lsb))
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
                        if kind == "input":
                            self.driver[bit] = ("port", bit)
                        else:
                            self.loads[bit].append(("port", bit))
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", body)
            if not match:
                fail(f"{path}: cannot read the statement '{body[:80]}'")
            master, instance, connections = match.groups()
            instance = instance[1:] if instance.startswith("\\") else instance
            if master not in self.directions:
                fail(f"{path}: {instance} is a {master}, which no LEF defines")
            self.cells[instance] = master
            pins = {}
            for pin, net_text in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                nets = self.expand(net_text, f"{instance}/{pin}")
                if len(nets) == 1 and pin in self.directions[master]:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            for pin, net in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin} ({instance})")
                if net.startswith("const:"):
                    if direction == "OUTPUT":
                        fail(f"{path}: output {instance}/{pin} tied to a constant")
                    self.driver.setdefault(net, ("const", net[6:]))
                if direction == "OUTPUT":
                    if net in self.driver and self.driver[net][0] != "const":
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            self.pins[instance] = pins

    def kind(self, instance):
        master = self.cells[instance]
        if master in self.blocks:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            return "register"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        return "logic"


# sizes and thresholds do not change what a gate computes
FAMILY = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$")


def negate(terms):
    return frozenset((name, 1 - polarity) for name, polarity in terms)


def canonical_inputs(family, inputs):
    """Inputs in an order that does not depend on which of two like pins a net took."""
    if re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)\d*|MAJI?|FA|HA", family):
        return " ".join(sorted(inputs.values()))
    if re.fullmatch(r"(AO|OA)I?\d+", family):
        groups = defaultdict(list)
        for name, value in inputs.items():
            groups[name.rstrip("0123456789")].append(value)
        return " | ".join(sorted(" ".join(sorted(group)) for group in groups.values()))
    return " ".join(f"{name}={value}" for name, value in sorted(inputs.items()))


class Signatures:
    """What each net computes, as a hash over its cone back to named sources."""

    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.memo = {}
        self.active = set()
        self.forms = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"{netlist.path}: net {net} has no driver")
        value = self.values.of(net)
        if self.values.informative(value):
            return self.remember(net, "=" + hashlib.sha1(value.to_bytes(self.values.width // 8)).hexdigest()[:24])
        if driver[0] == "port":
            text = f"port {driver[1]}"
        elif driver[0] == "const":
            text = f"const {driver[1]}"
        else:
            instance, pin = driver
            kind = netlist.kind(instance)
            if kind in ("register", "macro", "gate"):
                text = f"{kind} {instance} {pin}"
            elif kind in ("one", "zero"):
                text = f"const {1 if kind == 'one' else 0}"
            elif kind == "buffer":
                return self.remember(net, self.of(netlist.pins[instance]["A"]))
            else:
                form = self.form(net)
                if form is not None:
                    kind, terms = form
                    if len(terms) == 1 and next(iter(terms))[1] == 1:
                        return self.remember(net, next(iter(terms))[0])
                    text = f"{kind} " + " ".join(f"{'' if polarity else '~'}{name}" for name, polarity in sorted(terms))
                    return self.remember(net, hashlib.sha1(text.encode()).hexdigest()[:20])
                if net in self.active:
                    fail(f"{netlist.path}: combinational loop through {instance}")
                self.active.add(net)
                master = netlist.cells[instance]
                inputs = {name: self.of(other) for name, other in netlist.pins[instance].items()
                          if netlist.directions[master][name] == "INPUT"}
                self.active.discard(net)
                family = FAMILY.sub("", master)
                text = f"{family} {pin} {canonical_inputs(family, inputs)}"
        return self.remember(net, hashlib.sha1(text.encode()).hexdigest()[:20])

    # a wide product or sum, such as a compare with a constant, is nearly constant under random
    # patterns and is built in many shapes, so it is taken as the set of its terms, flattened
    # through every AND, OR and inverter down to the first other gate or source
    def terms(self, net, kind):
        key = (net, kind)
        if key in self.forms:
            return self.forms[key]
        netlist = self.netlist
        driver = netlist.driver[net]
        family = ""
        if driver[0] not in ("port", "const") and netlist.kind(driver[0]) in ("logic", "buffer"):
            family = FAMILY.sub("", netlist.cells[driver[0]])
        match = re.fullmatch(r"(N?)(AND|OR)\d+", family)
        other = "or" if kind == "and" else "and"
        if family == "BUF":
            result = self.terms(netlist.pins[driver[0]]["A"], kind)
        elif family == "INV":
            result = negate(self.terms(netlist.pins[driver[0]]["A"], other))
        elif match and match.group(2).lower() == kind and not match.group(1):
            result = frozenset().union(*(self.terms(input_net, kind) for input_net in self.inputs(driver[0])))
        elif match and match.group(2).lower() == other and match.group(1):
            result = negate(frozenset().union(*(self.terms(input_net, other) for input_net in self.inputs(driver[0]))))
        else:
            value = self.values.of(net)
            if self.values.informative(value):
                complement = self.values.mask ^ value
                leaf = "=" + hashlib.sha1(min(value, complement).to_bytes(self.values.width // 8)).hexdigest()[:24]
                result = frozenset([(leaf, 1 if value < complement else 0)])
            else:
                result = frozenset([(self.of(net), 1)])
        self.forms[key] = result
        return result

    def inputs(self, instance):
        master = self.netlist.cells[instance]
        return [net for name, net in self.netlist.pins[instance].items()
                if self.netlist.directions[master][name] == "INPUT"]

    def form(self, net):
        family = FAMILY.sub("", self.netlist.cells[self.netlist.driver[net][0]])
        match = re.fullmatch(r"(N?)(AND|OR)\d+|INV", family)
        if not match:
            return None
        kind = "and" if family == "INV" or (match.group(2) == "AND") != bool(match.group(1)) else "or"
        return kind, self.terms(net, kind)

    def remember(self, net, value):
        self.memo[net] = value
        return value


class Structure:
    """What each net computes, as a hash of its cone's gates back to named sources. Two nets with the
    same hash compute the same function by construction: sizes, thresholds and buffers do not count,
    and like pins of a symmetric gate are taken in any order."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                fail(f"{netlist.path}: net {current} has no driver")
            text = None
            if driver[0] == "port":
                text = f"port {driver[1]}"
            elif driver[0] == "const":
                text = f"const {driver[1]}"
            else:
                instance, pin = driver
                kind = netlist.kind(instance)
                if kind in ("register", "macro", "gate"):
                    text = f"{kind} {instance} {pin}"
                elif kind in ("one", "zero"):
                    text = f"const {1 if kind == 'one' else 0}"
            if text is not None:
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:24]
                stack.pop()
                continue
            instance, pin = driver
            master = netlist.cells[instance]
            inputs = {name: other for name, other in netlist.pins[instance].items()
                      if netlist.directions[master][name] == "INPUT"}
            pending = [other for other in inputs.values() if other not in self.memo]
            if pending:
                if len(stack) > 4 * len(netlist.driver):
                    fail(f"{netlist.path}: combinational loop through {instance}")
                stack.extend(pending)
                continue
            if netlist.kind(instance) == "buffer":
                self.memo[current] = self.memo[inputs["A"]]
            else:
                family = FAMILY.sub("", master)
                text = f"{family} {pin} {canonical_inputs(family, {name: self.memo[other] for name, other in inputs.items()})}"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:24]
            stack.pop()
        return self.memo[net]


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions over their pins."""
    functions = defaultdict(dict)
    texts = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"IQ|CLK", text):
                        continue
                    if not re.fullmatch(r"[\w\s!*+()^&|]*", text):
                        fail(f"{path}: cannot read the function of {cell}/{pin}: {text}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
                    texts[cell][pin] = text
    return functions, texts


def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"cannot read the function {text}")
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        if token not in inputs:
            fail(f"the function {text} names {token}")
        return inputs[token]

    def term():
        items = [factor()]
        while peek() in ("*",) or (peek() and peek() not in ("+", ")", "^")):
            if peek() == "*":
                take()
            items.append(factor())
        return items[0] if len(items) == 1 else f"(and {' '.join(items)})"

    def expression():
        items = [term()]
        operator = None
        while peek() in ("+", "^"):
            operator = take()
            items.append(term())
        if len(items) == 1:
            return items[0]
        return f"({'or' if operator == '+' else 'xor'} {' '.join(items)})"

    result = expression()
    if position != len(tokens):
        fail(f"cannot read the function {text}")
    return result


def prove_equal(pairs, texts, path, seconds=60):
    """Pairs of nets, each given as (netlist, tag, net), proved equal or not by an SMT solver over the
    named sources (ports, register, clock gate and macro outputs) that both share. An answer other than
    unsat, such as a time-out, counts as not proved."""
    lines = ["(set-option :produce-models false)", f"(set-option :timeout {seconds * 1000})"]
    declared = set()
    defined = {}

    def define(netlist, tag, net):
        key = (tag, net)
        if key in defined:
            return defined[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in defined:
                stack.pop()
                continue
            driver = netlist.driver[current]
            if driver[0] == "port":
                name = f"|port {driver[1]}|"
            elif driver[0] == "const":
                name = "true" if driver[1] == "1" else "false"
            elif netlist.kind(driver[0]) in ("register", "macro", "gate"):
                name = f"|{driver[0]} {driver[1]}|"
            elif netlist.kind(driver[0]) in ("one", "zero"):
                name = "true" if netlist.kind(driver[0]) == "one" else "false"
            else:
                name = None
            if name is not None:
                if name not in ("true", "false") and name not in declared:
                    declared.add(name)
                    lines.append(f"(declare-const {name} Bool)")
                defined[(tag, current)] = name
                stack.pop()
                continue
            instance = driver[0]
            master = netlist.cells[instance]
            pending = [other for pin, other in netlist.pins[instance].items()
                       if netlist.directions[master][pin] == "INPUT" and (tag, other) not in defined]
            if pending:
                stack.extend(pending)
                continue
            inputs = {pin: defined[(tag, other)] for pin, other in netlist.pins[instance].items()
                      if netlist.directions[master][pin] == "INPUT"}
            name = f"|{tag} {current}|"
            lines.append(f"(define-fun {name} () Bool {smt_function(texts[master][driver[1]], inputs)})")
            defined[(tag, current)] = name
            stack.pop()
        return defined[key]

    checks = []
    for key, (first, first_tag, first_net), (second, second_tag, second_net) in pairs:
        checks.append((key, define(first, first_tag, first_net), define(second, second_tag, second_net)))
    for key, first_term, second_term in checks:
        lines.append(f"(push 1) (assert (not (= {first_term} {second_term}))) (check-sat) (pop 1)")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    run = subprocess.run(["z3", f"-T:{seconds * (len(checks) + 10)}", "-smt2", path], capture_output=True, text=True)
    answers = run.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(checks)} pairs: {run.stderr.strip()[:200]}")
    return {key: answer == "unsat" for (key, _, _), answer in zip(checks, answers)}


class Simulation:
    """Values of every net over random patterns of the named sources."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    # an eighth of the patterns each with sources mostly 0 or mostly 1 at three densities,
    # so that wide compares and long products also take both values
    def source(self, name):
        generator = random.Random(hashlib.sha1(name.encode()).digest())
        part = self.width // 8
        value = generator.getrandbits(2 * part)
        for index, terms in enumerate((3, 6, 9)):
            sparse = dense = generator.getrandbits(part)
            for _ in range(terms - 1):
                sparse &= generator.getrandbits(part)
                dense |= generator.getrandbits(part)
            value |= (sparse << ((2 + 2 * index) * part)) | (dense << ((3 + 2 * index) * part))
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        driver = netlist.driver[net]
        if driver[0] == "port":
            value = self.source(f"port {driver[1]}")
        elif driver[0] == "const":
            value = self.mask if driver[1] == "1" else 0
        else:
            instance, pin = driver
            kind = netlist.kind(instance)
            master = netlist.cells[instance]
            if kind in ("register", "macro", "gate"):
                value = self.source(f"{instance} {pin}")
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    fail(f"{netlist.path}: no function for {master}/{pin}")
                inputs = {name: self.of(other) for name, other in netlist.pins[instance].items()
                          if netlist.directions[master][name] == "INPUT"}
                value = eval(function, {}, inputs) & self.mask
        self.memo[net] = value
        return value

    def informative(self, value):
        ones = bin(value).count("1")
        return 16 <= ones <= self.width - 16


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports, with their nets."""
    found = {}
    for instance, master in netlist.cells.items():
        if netlist.kind(instance) in ("register", "gate", "macro"):
            for pin, net in netlist.pins[instance].items():
                if netlist.directions[master][pin] == "INPUT":
                    found[(instance, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            nets = [net for net, loads in netlist.loads.items() if ("port", port) in loads]
            if len(nets) != 1:
                fail(f"{netlist.path}: output {port} is driven by {len(nets)} nets")
            found[("port", port)] = nets[0]
    return found


def database_name(name):
    """Net names as the layout database keeps them: brackets inside a name are escaped."""
    match = re.fullmatch(r"(.*?)(\[\d+\])?", name)
    head, index = match.group(1), match.group(2) or ""
    return head.replace("[", "\\[").replace("]", "\\]") + index


def instance_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def changed_ends(old, new, old_structure, new_structure, old_signatures, new_signatures, texts, folder):
    """Ends of the new netlist that are not proved equal to the old netlist's."""
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    doubtful = [(key, (old, "old", old_ends[key]), (new, "new", net)) for key, net in sorted(new_ends.items())
                if key in old_ends and old_structure.of(old_ends[key]) != new_structure.of(net)
                and old_signatures.values.of(old_ends[key]) == new_signatures.values.of(net)]
    proved = prove_equal(doubtful, texts, f"{folder}/ends.smt2") if doubtful else {}
    print(f"eco changes: {sum(proved.values())} of {len(doubtful)} ends that patterns cannot tell apart proved equal")
    return sorted((key, net) for key, net in new_ends.items()
                  if key not in old_ends or not (old_structure.of(old_ends[key]) == new_structure.of(net)
                                                 or proved.get(key)))


def check_patched(old, new, layout, patched, old_structure, new_structure, old_signatures, new_signatures,
                  texts, folder):
    """A change made by hand on the layout: the ends that it reaches must be exactly the changed ends of
    the new netlist, and each must be proved equal to the new netlist's. The layout nets that gained a
    pin are the ones that the change reuses."""
    if set(layout.cells.items()) != set(patched.cells.items()):
        fail("the patched layout has other cells or masters than the layout")
    changed = changed_ends(old, new, old_structure, new_structure, old_signatures, new_signatures, texts, folder)
    if any(instance == "port" for (instance, _), _ in changed):
        fail("an output port changed, which the patch does not handle")

    # pins that moved to another net, and every end that their logic reaches
    moved = sorted((instance, pin) for instance, pins in patched.pins.items() for pin, net in pins.items()
                   if layout.pins[instance].get(pin) != net)
    reached = set()
    queue = [(instance, pin) for instance, pin in moved
             if patched.directions[patched.cells[instance]][pin] == "INPUT"]
    seen = set()
    while queue:
        instance, pin = queue.pop()
        if (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        if patched.kind(instance) in ("register", "gate", "macro"):
            reached.add((instance, pin))
            continue
        for out_pin, net in patched.pins[instance].items():
            if patched.directions[patched.cells[instance]][out_pin] == "OUTPUT":
                queue += [load for load in patched.loads[net] if load[0] != "port"]
    expected = {key for key, _ in changed}
    if reached != expected:
        fail(f"the patch reaches {sorted(reached - expected)[:5]} beyond the changed ends, "
             f"and misses {sorted(expected - reached)[:5]}")

    pairs = [(key, (new, "new", net), (patched, "patched", patched.pins[key[0]][key[1]])) for key, net in changed]
    answers = prove_equal(pairs, texts, f"{folder}/patched.smt2")
    for key, _ in changed:
        print(f"eco changes: {key[0]}/{key[1]} {'proved equal to the new netlist' if answers[key] else 'NOT proved'}")
    taps = sorted(net for net in set(layout.loads) & set(patched.loads)
                  if len(patched.loads[net]) > len(layout.loads[net]) and net in layout.driver)
    for net in taps:
        driver = layout.driver[net]
        added = sorted(set(patched.loads[net]) - set(layout.loads[net]))
        print(f"eco changes: reused {net} from {driver[0]}/{driver[1]} for {' '.join(f'{i}/{p}' for i, p in added)}")
    print(f"eco changes: {len(moved)} pins moved, {len(taps)} layout nets reused, "
          f"{sum(answers.values())} of {len(changed)} changed ends proved")
    if not all(answers.values()):
        fail("a changed end of the patched layout is not proved equal to the new netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--patched", help="the layout after a change made by hand, to be proved instead of edits")
    args = parser.parse_args()
    if (args.edits is None) == (args.patched is None):
        fail("give either --edits or --patched")

    directions, blocks = read_lef_pins(args.lef)
    functions, texts = read_liberty_functions(args.liberty)
    old = Netlist(args.old, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    if set(old.ports.items()) != set(new.ports.items()):
        fail("the ports differ")
    # random patterns of the sources give each net a signature: nets with equal values that are not
    # nearly constant, or built alike from such nets, are candidates for the same function. A candidate
    # is taken only once it is proved: by equal structure (Structure) or else by the solver
    old_signatures = Signatures(old, Simulation(old, functions, args.patterns))
    new_signatures = Signatures(new, Simulation(new, functions, args.patterns))
    old_structure = Structure(old)
    new_structure = Structure(new)

    def signature(netlist, net):
        return (old_signatures if netlist is old else new_signatures).of(net)

    folder = os.path.dirname(os.path.abspath(args.edits or args.patched))

    if args.patched:
        layout = Netlist(args.layout, directions, blocks)
        patched = Netlist(args.patched, directions, blocks)
        check_patched(old, new, layout, patched, old_structure, new_structure, old_signatures, new_signatures,
                      texts, folder)
        return

    # a net of the routed layout for each signature, preferring one that no buffer drives; new logic
    # joins the layout where it computes what such a net carries
    layout = Netlist(args.layout, directions, blocks)
    layout_signatures = Signatures(layout, Simulation(layout, functions, args.patterns))
    layout_structure = Structure(layout)
    representative = {}
    copies = defaultdict(list)
    for net in layout.driver:
        key = layout_signatures.of(net)
        driver = layout.driver[net]
        plain = driver[0] in ("port", "const") or layout.kind(driver[0]) != "buffer"
        if key not in representative or (plain and not representative[key][1]):
            representative[key] = (net, plain)
        if driver[0] not in ("port", "const") and layout.kind(driver[0]) in ("logic", "buffer", "register"):
            copies[key].append(net)

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # an end is unchanged where old and new build it alike, changed where the patterns tell them apart,
    # and otherwise goes to the solver; an end that is not proved equal counts as changed
    doubtful = [(key, (old, "old", old_ends[key]), (new, "new", net)) for key, net in sorted(new_ends.items())
                if key in old_ends and old_structure.of(old_ends[key]) != new_structure.of(net)
                and old_signatures.values.of(old_ends[key]) == new_signatures.values.of(net)]
    proved = prove_equal(doubtful, texts, f"{folder}/ends.smt2") if doubtful else {}
    print(f"eco changes: {sum(proved.values())} of {len(doubtful)} ends that patterns cannot tell apart proved equal")

    changed = []
    for key, net in sorted(new_ends.items()):
        if key in old_ends and (old_structure.of(old_ends[key]) == new_structure.of(net) or proved.get(key)):
            continue
        if key[0] != "port" and key[0] in old.cells and old.cells[key[0]] != new.cells[key[0]]:
            if old.kind(key[0]) != new.kind(key[0]):
                fail(f"{key[0]} is a {old.cells[key[0]]} in the old netlist and a {new.cells[key[0]]} in the new one")
        changed.append((key, net))
    removed = sorted(instance for instance in old.cells
                     if old.kind(instance) in ("register", "gate", "macro") and instance not in new.cells)
    for instance in removed:
        if old.kind(instance) == "macro":
            fail(f"macro {instance} is gone from the new netlist")
    added = sorted(instance for instance in new.cells
                   if new.kind(instance) in ("register", "gate", "macro") and instance not in old.cells)
    for instance in added:
        if new.kind(instance) == "macro":
            fail(f"macro {instance} is new, which an ECO cannot place")

    # the layout nets that a new net may stand for: the representative of its signature and the copies,
    # grouped by structure, since nets of one structure are equal by construction
    def layout_candidates(net):
        key = signature(new, net)
        found = [representative[key][0]] + sorted(other for other in copies[key] if other != representative[key][0])
        groups = defaultdict(list)
        for other in found:
            groups[layout_structure.of(other)].append(other)
        return groups

    # the new cone: gates behind changed ends whose output no proved layout net carries. Each round
    # walks the cone, proves the new candidates, and walks again with the refused ones opened
    accepted = {}   # new net -> layout nets proved to carry it, representative first
    refused = set()
    rounds = 0
    while True:
        cells = {instance: new.cells[instance] for instance in added}
        queue = [net for _, net in changed]
        queue += [net for instance in added for pin, net in new.pins[instance].items()
                  if directions[new.cells[instance]][pin] == "INPUT"]
        seen = set()
        candidates = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if signature(new, net) in representative and net not in refused:
                if net not in accepted:
                    candidates.append(net)
                continue
            driver = new.driver[net]
            if driver[0] in ("port", "const"):
                fail(f"net {net} comes from {driver[0]} {driver[1]} yet no layout net is proved to carry it")
            instance = driver[0]
            if new.kind(instance) in ("register", "gate", "macro") and instance not in cells:
                fail(f"{instance} drives a new function but is neither new nor logic")
            if instance in cells:
                if new.kind(instance) not in ("register", "gate"):
                    continue
            else:
                cells[instance] = new.cells[instance]
            for pin, other in new.pins[instance].items():
                if directions[new.cells[instance]][pin] == "INPUT":
                    queue.append(other)
        if not candidates:
            break
        rounds += 1
        pairs = []
        groups_of = {}
        for net in sorted(candidates):
            groups_of[net] = layout_candidates(net)
            for structure, members in groups_of[net].items():
                if structure != new_structure.of(net):
                    pairs.append(((net, structure), (new, "new", net), (layout, "layout", members[0])))
        answers = prove_equal(pairs, texts, f"{folder}/reuse_{rounds}.smt2") if pairs else {}
        taken = 0
        for net in sorted(candidates):
            found = [other for structure, members in groups_of[net].items()
                     if structure == new_structure.of(net) or answers.get((net, structure))
                     for other in members]
            if found:
                representative_net = representative[signature(new, net)][0]
                accepted[net] = sorted(found, key=lambda other: (other != representative_net, other))
                taken += 1
            else:
                refused.add(net)
        print(f"eco changes: round {rounds}: {len(candidates)} layout nets to reuse, {len(pairs)} pairs for the solver, "
              f"{taken} taken, {len(candidates) - taken} refused")

    # a connection is a new net, a layout net proved to carry it (each copy of which the layout may
    # take, the nearest), or a tie
    def reference(net):
        if net in accepted:
            found = accepted[net]
            driver = layout.driver[found[0]]
            if driver[0] == "port":
                return " ".join([f"port {database_name(driver[1])}"] +
                                [f"pin {instance_name(layout.driver[other][0])} {layout.driver[other][1]} {database_name(other)}"
                                 for other in found[1:]])
            if driver[0] == "const" or layout.kind(driver[0]) in ("one", "zero"):
                value = driver[1] if driver[0] == "const" else ("1" if layout.kind(driver[0]) == "one" else "0")
                return f"tie {value}"
            return " ".join(f"pin {instance_name(layout.driver[other][0])} {layout.driver[other][1]} {database_name(other)}"
                            for other in found)
        driver = new.driver[net]
        if driver[0] == "const":
            return f"tie {driver[1]}"
        return f"net {args.prefix}{database_name(net)}"

    def cell_name(instance):
        if new.kind(instance) in ("register", "gate"):
            return instance_name(instance)
        return args.prefix + instance_name(instance)

    lines = []
    for instance in sorted(cells):
        lines.append(f"cell {cell_name(instance)} {cells[instance]} {new.kind(instance)}")
    for instance in sorted(cells):
        master = cells[instance]
        for pin, net in sorted(new.pins[instance].items()):
            if directions[master][pin] == "OUTPUT":
                driver_net = f"{args.prefix}{database_name(net)}"
                if net in accepted and new.kind(instance) == "logic":
                    continue
                lines.append(f"drive {cell_name(instance)} {pin} {driver_net}")
            else:
                lines.append(f"connect {cell_name(instance)} {pin} {reference(net)}")
    for (instance, pin), net in changed:
        if instance == "port":
            lines.append(f"output {database_name(pin)} {reference(net)}")
        elif instance not in cells:
            lines.append(f"rewire {instance_name(instance)} {pin} {reference(net)}")
    for instance in removed:
        lines.append(f"remove {instance_name(instance)}")

    # a new output whose net the old netlist computes would give that net two drivers
    with open(args.edits, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    kinds = defaultdict(int)
    for instance in cells:
        kinds[new.kind(instance)] += 1
    rewired = sum(1 for (instance, _), _ in changed if instance != "port" and instance not in cells)
    print(f"eco changes: {len(cells)} new cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{rewired} changed endpoints, {sum(1 for (instance, _), _ in changed if instance == 'port')} changed outputs, "
          f"{len(removed)} removed registers")
    for (instance, pin), net in changed:
        if instance != "port" and instance not in cells:
            print(f"eco changes: changed {instance}/{pin}")


if __name__ == "__main__":
    main()
