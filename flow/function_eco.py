#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

# PATTERNS
# Sixteen blocks of 512 random register states. In the first two every source bit is 1 on half
# of the states, and in the others each source bit takes its own rate, from 1/16 to 15/16, so
# that wide decodes of mixed polarity (an address equal to 0x008 while no reset is active, say)
# are hit too.
BLOCK = 512
BLOCKS = 16
RATES = [(1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16)]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1

# A net is matched to an existing one only when it is 0 and 1 on at least this many
# patterns. Rarer nets are built from their inputs, since two rare functions can agree on
# every pattern by chance.
RARE = 64

# Synthesis gates with ICGx1, which cannot drive a group of clock pins within the clock slew
# limit, so a new gate is the tree stage's gate cell.
GATE_MASTER = "ICGx8DC_ASAP7_75t_L"

# Held at 0 in function, as in the sign-off equivalence check.
FUNCTIONAL_ZERO = {"scan_enable", "scan_mode"}


def fail(message):
    print(f"function_eco: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.functions = {}
        self.clocks = set()
        self.directions = {}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        cell = Cell(name)
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                "clock_gating_integrated_cell" in body:
            cell.kind = "sequential"
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            index = pin_start
            while depth and index < len(body):
                if body[index] == "{":
                    depth += 1
                elif body[index] == "}":
                    depth -= 1
                index += 1
            pin_body = body[pin_start:index]
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            if direction:
                cell.directions[pin.group(1)] = direction.group(1)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if function:
                cell.functions[pin.group(1)] = function.group(1)
            if re.search(r"\bclock\s*:\s*true", pin_body) or re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body):
                cell.clocks.add(pin.group(1))
        if name.startswith("TIEHI"):
            cell.functions = {"H": "1"}
        if name.startswith("TIELO"):
            cell.functions = {"L": "0"}
        if cell.kind == "comb" and not cell.functions and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell.kind = "macro"
        cells[name] = cell


# FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()']|\S", text)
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
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        result = primary()
        while peek() not in (None, ")", "+", "^", "|"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = term()
        while peek() == "^":
            take()
            result = ("xor", result, term())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "pin":
        return f"pins[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def smt_code(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_code(tree[1], pins)})"
    return f"({kind} {smt_code(tree[1], pins)} {smt_code(tree[2], pins)})"


def compile_function(text):
    return eval(f"lambda pins: {python_code(parse_function(text))}", {"MASK": MASK})


PATTERNS = {}


def source_pattern(key):
    if key in PATTERNS:
        return PATTERNS[key]
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for block in range(BLOCKS):
        ones, out_of = (1, 2) if block < 2 else RATES[generator.randrange(len(RATES))]
        draws = {2: 1, 4: 2, 8: 3, 16: 4}[out_of]
        words = [generator.getrandbits(BLOCK) for _ in range(draws)]
        bits = words[0]
        for word in words[1:]:
            bits = bits & word if ones == 1 else bits | word
        value |= bits << (block * BLOCK)
    PATTERNS[key] = value
    return value


def plain(name):
    return name.replace("\\", "")


def automatic(name):
    return name.startswith(("_", "$"))


# DESIGNS
# Both designs are held as pins on nets. A pin is (instance, pin name); a port is ("", name).
class Design:
    def __init__(self, library):
        self.library = library
        self.masters = {}
        self.places = {}
        self.status = {}
        self.pin_net = {}
        self.net_pins = collections.defaultdict(list)
        self.drivers = {}
        self.directions = {}
        self.inputs = set()
        self.outputs = set()
        self.port_places = {}

    def connect(self, instance, pin, net, direction):
        self.pin_net[(instance, pin)] = net
        self.net_pins[net].append((instance, pin))
        self.directions[(instance, pin)] = direction
        if direction == "output":
            if net in self.drivers:
                fail(f"net {net} has two drivers")
            self.drivers[net] = (instance, pin)

    def kind(self, instance):
        if instance == "":
            return "port"
        cell = self.library.get(self.masters[instance])
        return cell.kind if cell else "macro"

    def is_clock_pin(self, instance, pin):
        cell = self.library.get(self.masters[instance])
        if cell and pin in cell.clocks:
            return True
        return pin in ("CLK", "clk", "clk_i")

    # Every net's value on the patterns, registers, macros and ports taken as free inputs.
    # With an alias, a register takes the patterns of the database register that it stands
    # for, and a register without one gets patterns of its own.
    def simulate(self, alias=None):
        values = {}
        compiled = {}
        for net, driver in self.drivers.items():
            instance, pin = driver
            if instance == "":
                values[net] = 0 if pin in FUNCTIONAL_ZERO else source_pattern("port:" + pin)
            elif self.kind(instance) != "comb":
                if alias is None or not self.masters[instance].startswith(("SDF", "ICG")):
                    values[net] = source_pattern(f"cell:{plain(instance)}/{pin}")
                elif instance in alias:
                    name, inverted = alias[instance]
                    values[net] = source_pattern(f"cell:{plain(name)}/{pin}") ^ (MASK if inverted else 0)
                else:
                    values[net] = source_pattern(f"new:{instance}/{pin}")
        values["const0"] = 0
        values["const1"] = MASK
        pending = collections.defaultdict(int)
        readers = collections.defaultdict(list)
        ready = []
        comb = [name for name in self.masters if self.kind(name) == "comb"]
        for name in comb:
            count = 0
            for (instance, pin), direction in self.cell_pins(name):
                if direction == "input":
                    net = self.pin_net[(name, pin)]
                    if net not in values:
                        count += 1
                        readers[net].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            master = self.library[self.masters[name]]
            inputs = collections.defaultdict(int)
            for (instance, pin), direction in self.cell_pins(name):
                if direction == "input":
                    inputs[pin] = values[self.pin_net[(name, pin)]]
            for pin, function in master.functions.items():
                if (name, pin) not in self.pin_net:
                    continue
                key = (master.name, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                net = self.pin_net[(name, pin)]
                values[net] = compiled[key](inputs)
                for reader in readers.pop(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        left = [name for name in comb if pending[name] > 0]
        if left:
            fail(f"{len(left)} gates could not be evaluated (a loop or an undriven net), the first {left[0]}")
        self.values = values
        return values

    def cell_pins(self, name):
        return self.pins_of[name]

    def finish(self):
        self.pins_of = collections.defaultdict(list)
        for (instance, pin), direction in self.directions.items():
            self.pins_of[instance].append(((instance, pin), direction))


def read_database(path, library):
    design = Design(library)
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "I":
                _, name, master, x, y, status = fields
                design.masters[name] = master
                design.places[name] = (int(x), int(y))
                design.status[name] = status
            elif fields[0] == "P":
                _, instance, pin, direction, net = fields
                design.connect(instance, pin, net, direction.lower())
            elif fields[0] == "B":
                _, name, direction, net, x, y = fields
                direction = direction.lower()
                design.port_places[name] = (int(x), int(y))
                # A port drives its net from outside when it is an input.
                design.connect("", name, net, "output" if direction == "input" else "input")
                (design.inputs if direction == "input" else design.outputs).add(name)
            else:
                fail(f"cannot read line {line.strip()!r} of {path}")
    design.finish()
    return design


def read_synthesis(path, library):
    design = Design(library)
    with open(path) as source:
        netlist = json.load(source)
    module = netlist["modules"][netlist.get("top", "scm")] if "top" in netlist else None
    if module is None:
        tops = [body for body in netlist["modules"].values() if body.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{path} has no single top module")
        module = tops[0]

    def net_name(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in ("x", "z"):
            return "const0"
        return f"n{bit}"

    def pin_names(name, bits):
        if len(bits) == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(len(bits))]

    for name, port in module["ports"].items():
        for pin, bit in zip(pin_names(name, port["bits"]), port["bits"]):
            if port["direction"] == "input":
                design.connect("", pin, net_name(bit), "output")
                design.inputs.add(pin)
            else:
                design.connect("", pin, net_name(bit), "input")
                design.outputs.add(pin)
    for name, cell in module["cells"].items():
        design.masters[name] = cell["type"]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                fail(f"no direction for {cell['type']}/{port}")
            for pin, bit in zip(pin_names(port, bits), bits):
                design.connect(name, pin, net_name(bit), direction)
    design.finish()
    return design


# PROOF
# Random states cannot show a difference that needs a rare condition (ERROR[3] differs only
# for an access to 0x008 outside reset with the bit clear), so every pair of nets that the plan
# takes as equal is proved equal by z3, on the register states as free inputs.
class Proof:
    def __init__(self):
        self.lines = ["(set-option :produce-models false)"]
        self.symbols = {}
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.lines.append(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    def net(self, design, label, net, alias):
        stack = [net]
        while stack:
            current = stack[-1]
            if (label, current) in self.symbols:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.symbols[(label, current)] = "true" if current == "const1" else "false"
                stack.pop()
                continue
            instance, pin = design.drivers[current]
            if instance == "":
                symbol = "false" if pin in FUNCTIONAL_ZERO else self.source("port:" + pin)
            elif design.kind(instance) != "comb":
                if alias is None or not design.masters[instance].startswith(("SDF", "ICG")):
                    symbol = self.source(f"cell:{plain(instance)}/{pin}")
                elif instance in alias:
                    name, inverted = alias[instance]
                    symbol = self.source(f"cell:{plain(name)}/{pin}")
                    if inverted:
                        symbol = f"(not {symbol})"
                else:
                    symbol = self.source(f"new:{instance}/{pin}")
            else:
                inputs = {}
                waiting = []
                for (_, input_pin), direction in design.cell_pins(instance):
                    if direction == "input":
                        input_net = design.pin_net[(instance, input_pin)]
                        if (label, input_net) not in self.symbols:
                            waiting.append(input_net)
                        else:
                            inputs[input_pin] = self.symbols[(label, input_net)]
                if waiting:
                    stack.extend(waiting)
                    continue
                master = design.library[design.masters[instance]]
                tree = parse_function(master.functions[pin])
                for name in re.findall(r"[A-Za-z_][\w\[\]]*", master.functions[pin]):
                    inputs.setdefault(name, "false")
                defined = f"n{len(self.symbols)}"
                self.lines.append(f"(define-fun {defined} () Bool {smt_code(tree, inputs)})")
                symbol = defined
            self.symbols[(label, current)] = symbol
            stack.pop()
        return self.symbols[(label, net)]

    def equal(self, pairs, path):
        lines = list(self.lines)
        for first, second, inverted in pairs:
            other = f"(not {second})" if inverted else second
            lines.append(f"(push 1)(assert (xor {first} {other}))(check-sat)(pop 1)")
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        answers = result.stdout.split()
        if result.returncode not in (0, 1) or len(answers) != len(pairs) or \
                any(answer not in ("sat", "unsat") for answer in answers):
            fail(f"z3 gave {len(answers)} answers for {len(pairs)} queries on {path}: {result.stderr[-300:]}")
        return [answer == "unsat" for answer in answers]


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or WIDTH - ones < RARE


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# PLAN
def sinks(design):
    for instance in design.masters:
        if design.kind(instance) == "comb":
            continue
        for (name, pin), direction in design.cell_pins(instance):
            if direction == "input" and not design.is_clock_pin(instance, pin) and pin not in ("SE", "SI"):
                yield instance, pin
    for port in sorted(design.outputs):
        yield "", port


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)
    database = read_database(arguments.database, library)
    synthesis = read_synthesis(arguments.synthesis, library)
    for design, label in ((database, "database"), (synthesis, "synthesis")):
        unknown = sorted({master for name, master in design.masters.items()
                          if master not in library and design.pins_of.get(name)})
        if unknown:
            fail(f"the {label} uses cells without a Liberty view: {' '.join(unknown[:5])}")
    by_plain = {plain(name): name for name in database.masters if not automatic(name)}
    database_values = database.simulate()

    # REGISTER NAMES
    # Registers keep their RTL names, except a few that synthesis numbers, and the names of
    # split arrays can move between runs (u_ring_node.line_data). A name is therefore only a
    # first guess. A register is the same as one of the database when its next state agrees
    # on the patterns, possibly inverted, and the guesses are corrected in rounds, since a
    # register's inputs can come from other renamed registers. Clock gates are numbered too:
    # one is existing when some gate of the database has the same enable.
    def registers(design):
        return [name for name in design.masters
                if design.kind(name) == "sequential" and not design.masters[name].startswith("ICG")]

    def gates(design):
        return [name for name in design.masters if design.masters[name].startswith("ICG")]

    def next_state(design, values, name):
        key = (name, "D") if (name, "D") in design.pin_net else None
        if key is None:
            return None
        return values[design.pin_net[key]]

    database_registers = registers(database)
    synthesis_registers = registers(synthesis)
    guesses = {}
    for name in synthesis_registers:
        if not automatic(name) and plain(name) in by_plain:
            guesses[name] = (by_plain[plain(name)], False)
    alias = dict(guesses)
    for round_number in range(60):
        synthesis_values = synthesis.simulate(alias)
        confirmed = {}
        for name, (target, inverted) in alias.items():
            value = next_state(synthesis, synthesis_values, name)
            if value is None or value == next_state(database, database_values, target) ^ (MASK if inverted else 0):
                confirmed[name] = (target, inverted)
        taken = {target for target, inverted in confirmed.values()}
        free = collections.defaultdict(list)
        for name in database_registers:
            value = next_state(database, database_values, name)
            if name not in taken and value is not None:
                free[value].append(name)
        updated = dict(confirmed)
        for name in sorted(synthesis_registers):
            if name in confirmed:
                continue
            value = next_state(synthesis, synthesis_values, name)
            if value is None:
                continue
            for inverted, key in ((False, value), (True, MASK ^ value)):
                candidates = [target for target in free.get(key, []) if target not in taken]
                if candidates:
                    updated[name] = (candidates[0], inverted)
                    taken.add(candidates[0])
                    break
        for name, (target, inverted) in guesses.items():
            if name not in updated and target not in taken:
                updated[name] = (target, False)
                taken.add(target)
        if updated == alias:
            break
        alias = updated
    synthesis_values = synthesis.simulate(alias)
    renamed = sum(1 for name, (target, inverted) in alias.items() if plain(target) != plain(name))
    print(f"function_eco: registers matched in {round_number + 1} rounds, {len(confirmed)} unchanged, "
          f"{renamed} under other names")

    # CLOCKS OF MATCHED REGISTERS
    # A register keeps its clock: the same port, or a gate whose enable z3 proves equal to the
    # enable of the gate that clocks it in the database. Gates named in the RTL (the SRAM
    # wrappers') are proved the same way. The stage does not move a register to another gate,
    # so any difference stops it.
    def clock_source(design, instance):
        net = design.pin_net.get((instance, "CLK"))
        while True:
            driver, driver_pin = design.drivers[net]
            if driver == "":
                return ("port", driver_pin)
            if design.masters[driver].startswith("ICG"):
                return ("gate", driver)
            inputs = [key for key, direction in design.cell_pins(driver) if direction == "input"]
            if len(inputs) != 1 or not design.masters[driver].startswith(("BUF", "INV", "HB")):
                fail(f"the clock of {instance} passes {driver}, which is no buffer, inverter or gate")
            net = design.pin_net[inputs[0]]

    proof = Proof()
    gate_pairs = {}
    for name, (target, inverted) in sorted(alias.items()):
        mine = clock_source(synthesis, name)
        theirs = clock_source(database, target)
        if mine[0] != theirs[0] or (mine[0] == "port" and mine[1] != theirs[1]):
            fail(f"{name} is clocked by {mine[0]} {mine[1]}, its database register {target} by "
                 f"{theirs[0]} {theirs[1]}; this stage does not move registers between clocks")
        if mine[0] == "gate":
            gate_pairs.setdefault((mine[1], theirs[1]), name)
    for name in gates(synthesis):
        if not automatic(name) and plain(name) in by_plain:
            gate_pairs.setdefault((name, by_plain[plain(name)]), name)
    ordered = sorted(gate_pairs)
    queries = [(proof.net(synthesis, "synthesis", synthesis.pin_net[(mine, "ENA")], alias),
                proof.net(database, "database", database.pin_net[(theirs, "ENA")], None), False)
               for mine, theirs in ordered]
    differing = [pair for pair, same in zip(ordered, proof.equal(queries, f"{arguments.out}/enables.smt2"))
                 if not same]
    if differing:
        mine, theirs = differing[0]
        fail(f"{len(differing)} gate pairs have other enables, the first {mine} against {theirs} "
             f"(clocking {gate_pairs[differing[0]]})")
    print(f"function_eco: {len(alias)} matched registers keep their clocks, {len(ordered)} gate enables proved equal")

    def existing(instance):
        if instance in alias:
            return alias[instance][0]
        if synthesis.masters.get(instance, "").startswith(("SDF", "ICG")) or automatic(instance):
            return None
        return by_plain.get(plain(instance))

    print(f"function_eco: database {len(database.masters)} cells, synthesis {len(synthesis.masters)} cells, "
          f"{WIDTH} patterns")

    # REGISTERS AND MACROS
    # A sink is a register or macro input, or an output port. One whose net differs on the
    # patterns from the same sink of the database has a new next state.
    changed = []
    agreeing = []
    added = []
    for instance, pin in sinks(synthesis):
        if instance == "":
            target = ("", pin)
        elif synthesis.masters[instance].startswith("ICG"):
            continue
        else:
            match = existing(instance)
            if match is None:
                if instance not in added:
                    added.append(instance)
                continue
            target = (match, pin)
        if target not in database.pin_net:
            fail(f"the database has no pin {target[0]}/{target[1]}")
        flip = MASK if alias.get(instance, ("", False))[1] else 0
        if synthesis_values[synthesis.pin_net[(instance, pin)]] != database_values[database.pin_net[target]] ^ flip:
            changed.append((instance, pin, target))
        else:
            agreeing.append((instance, pin, target, bool(flip)))
    pairs = [(proof.net(synthesis, "synthesis", synthesis.pin_net[(instance, pin)], alias),
              proof.net(database, "database", database.pin_net[target], None), inverted)
             for instance, pin, target, inverted in agreeing]
    for (instance, pin, target, inverted), same in zip(agreeing, proof.equal(pairs, f"{arguments.out}/sinks.smt2")):
        if not same:
            changed.append((instance, pin, target))
    print(f"function_eco: {len(agreeing)} sinks that agree on the patterns proved by z3, "
          f"{len(agreeing) - sum(1 for item in changed if item[:3] in [entry[:3] for entry in agreeing])} equal")
    database_enables = {database_values[database.pin_net[(name, "ENA")]] for name in gates(database)}
    synthesis_enables = set()
    for name in sorted(gates(synthesis)):
        value = synthesis_values[synthesis.pin_net[(name, "ENA")]]
        synthesis_enables.add(value)
        if value not in database_enables:
            added.append(name)
    lost = [name for name in gates(database)
            if database_values[database.pin_net[(name, "ENA")]] not in synthesis_enables]
    if lost:
        fail(f"{len(lost)} clock gates of the database have an enable that the synthesis lacks, the first {lost[0]}")
    mapped = {existing(name) for name in synthesis.masters if synthesis.kind(name) in ("sequential", "macro")}
    dropped = sorted(name for name in database.masters
                     if database.kind(name) in ("sequential", "macro") and database.pins_of.get(name)
                     and name not in mapped and not database.masters[name].startswith("ICG"))
    if dropped:
        fail(f"{len(dropped)} registers or macros of the database are not in the synthesis, the first {dropped[0]}")
    for instance in added:
        if synthesis.kind(instance) != "sequential":
            fail(f"new macro {instance} cannot be added by this stage")
        if not automatic(instance) and database_name(instance) in database.masters:
            fail(f"new register {instance} has the name of an existing cell of another function")
    print(f"function_eco: {len(changed)} sinks with a new function, {len(added)} new registers and gates")

    # EXPECTED CHANGES
    # The plan lists the registers that the patch changes and adds, and the number of new clock
    # gates. A difference stops the stage.
    found = {f"changed {plain(instance)}/{pin}" for instance, pin, target in changed}
    found |= {f"added {plain(instance)}" for instance in added if not synthesis.masters[instance].startswith("ICG")}
    found.add(f"gates {sum(1 for instance in added if synthesis.masters[instance].startswith('ICG'))}")
    with open(arguments.expect) as source:
        expected = {" ".join(line.split()) for line in source if line.strip() and not line.startswith("#")}
    if found != expected:
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        fail(f"the changes differ from {arguments.expect}: missing {missing[:5]}, unexpected {extra[:5]}")

    # EXISTING NETS BY FUNCTION
    index = {}
    for net, value in database_values.items():
        if net.startswith("const") or rare(value) or net not in database.drivers:
            continue
        index.setdefault(value, []).append(net)

    def load_count(net):
        return sum(1 for instance, pin in database.net_pins[net] if database.directions[(instance, pin)] == "input")

    # Among nets of one function, a net driven by a cell is taken before a port's own net, and
    # then the one ahead of any repair or fanout buffers.
    def best(nets):
        def buffered(net):
            instance = database.drivers[net][0]
            return instance != "" and database.masters[instance].startswith(("BUF", "HB"))
        return min(nets, key=lambda net: (database.drivers[net][0] == "", buffered(net), load_count(net), net))

    # CONES
    # A net of the patched netlist is taken from the database where an existing net has the
    # same function, and its gate is copied otherwise. Every reuse is proved. A refused one takes
    # the next candidate in the next attempt, and after three refusals the net is built from its
    # gate.
    # A later ECO on this database starts its names after the ones in it.
    taken_names = set(database.masters) | set(database.net_pins)
    refused = set()
    refused_pairs = set()
    refusals = collections.Counter()
    for attempt in range(20):
        reused = []
        cells = {}          # new cell: {"master", "inputs": {pin: reference}, "outputs": {pin: net}}
        references = {}     # synthesis net: ("database", net) or ("new", net)
        counters = collections.Counter()
        matched = set()

        def name_for(kind):
            while True:
                counters[kind] += 1
                name = f"eco_{kind}_{counters[kind]}"
                if name not in taken_names:
                    return name

        def create(instance):
            if instance in cells:
                return
            master = synthesis.masters[instance]
            sequential = synthesis.kind(instance) == "sequential"
            if not sequential:
                name = name_for("cell")
            elif master.startswith("ICG"):
                name = name_for("gate")
                master = GATE_MASTER
            elif automatic(instance):
                name = name_for("flop")
            else:
                name = database_name(instance)
            cell = {"name": name, "master": master, "inputs": {}, "outputs": {}, "source": instance}
            cells[instance] = cell
            for (_, pin), direction in synthesis.cell_pins(instance):
                net = synthesis.pin_net[(instance, pin)]
                if direction == "output":
                    new = name_for("net")
                    cell["outputs"][pin] = new
                    references[net] = ("new", new)
            if sequential:
                return
            for (_, pin), direction in synthesis.cell_pins(instance):
                if direction == "input":
                    cell["inputs"][pin] = resolve(synthesis.pin_net[(instance, pin)])

        def resolve(net):
            if net in references:
                return references[net]
            if net in ("const0", "const1"):
                tie = name_for("cell")
                output = name_for("net")
                master = "TIEHIx1_ASAP7_75t_L" if net == "const1" else "TIELOx1_ASAP7_75t_L"
                pin = "H" if net == "const1" else "L"
                cells[tie] = {"name": tie, "master": master, "inputs": {}, "outputs": {pin: output}, "source": None}
                return ("new", output)
            if net not in synthesis.drivers:
                fail(f"synthesis net {net} has no driver")
            instance, pin = synthesis.drivers[net]
            value = synthesis_values[net]
            if instance == "":
                candidates = [candidate for candidate in index.get(value, [])
                              if net not in refused and (net, candidate) not in refused_pairs]
                if candidates:
                    references[net] = ("database", best(candidates))
                    reused.append((net, references[net][1]))
                else:
                    references[net] = ("database", database.pin_net[("", pin)])
                return references[net]
            if synthesis.kind(instance) != "comb":
                match = existing(instance)
                if match is not None and not synthesis.masters[instance].startswith("ICG"):
                    if alias.get(instance, ("", False))[1]:
                        inverter = name_for("cell")
                        output = name_for("net")
                        cells[inverter] = {"name": inverter, "master": "INVx1_ASAP7_75t_L", "outputs": {"Y": output},
                                           "inputs": {"A": ("database", database.pin_net[(match, pin)])},
                                           "source": None}
                        references[net] = ("new", output)
                    else:
                        references[net] = ("database", database.pin_net[(match, pin)])
                    return references[net]
                create(instance)
                return references[net]
            candidates = [candidate for candidate in index.get(value, [])
                          if net not in refused and (net, candidate) not in refused_pairs]
            if not rare(value) and candidates:
                references[net] = ("database", best(candidates))
                matched.add(references[net][1])
                reused.append((net, references[net][1]))
                return references[net]
            create(instance)
            return references[net]

        rewired = {}
        for instance, pin, target in changed:
            rewired[target] = resolve(synthesis.pin_net[(instance, pin)])
        for instance in added:
            create(instance)
        for instance in added:
            cell = cells[instance]
            for (_, pin), direction in synthesis.cell_pins(instance):
                if direction == "input" and pin not in ("SE", "SI") and not synthesis.is_clock_pin(instance, pin):
                    cell["inputs"][pin] = resolve(synthesis.pin_net[(instance, pin)])


        proof_pairs = [(proof.net(synthesis, "synthesis", net, alias), proof.net(database, "database", existing_net, None), False)
                       for net, existing_net in reused]
        verdicts = proof.equal(proof_pairs, f"{arguments.out}/reused.smt2")
        wrong = [pair for pair, same in zip(reused, verdicts) if not same]
        print(f"function_eco: attempt {attempt + 1}, {len(reused)} nets reused, {len(wrong)} refused by z3")
        if not wrong:
            break
        refused_pairs.update(wrong)
        for net, existing_net in wrong:
            refusals[net] += 1
            if refusals[net] >= 3:
                refused.add(net)
    else:
        fail("reused nets still refused after twenty attempts")

    # PLACES
    # A new flop starts at the middle of the cells that drive it, so that it stays beside its
    # logic however far its loads are, and a new clock gate at the middle of its flops. A new
    # gate starts at the middle of the cells it joins, where the outputs of new flops count
    # a fifth, since a flop's output can travel: the counter would otherwise follow word_held
    # halfway across the die. The middles are found by repeated weighted averaging.
    def database_place(net):
        instance, pin = database.drivers[net]
        if instance == "":
            return database.port_places[pin]
        return database.places[instance]

    neighbours = collections.defaultdict(list)
    new_driver = {}
    by_name = {cell["name"]: cell for cell in cells.values()}
    for cell in cells.values():
        for pin, net in cell["outputs"].items():
            new_driver[net] = cell["name"]

    def logic(name):
        cell = by_name[name]
        return cell["source"] is None or synthesis.kind(cell["source"]) == "comb"

    for cell in cells.values():
        name = cell["name"]
        if cell["master"].startswith("ICG"):
            continue
        for pin, reference in cell["inputs"].items():
            kind, net = reference
            if kind == "database":
                neighbours[name].append(("fixed", database_place(net), 1.0))
                continue
            driver = new_driver[net]
            if not logic(name) or logic(driver):
                neighbours[name].append(("cell", driver, 1.0))
            else:
                neighbours[name].append(("cell", driver, 0.2))
            if logic(driver):
                neighbours[driver].append(("cell", name, 1.0))
    for (instance, pin), reference in rewired.items():
        kind, net = reference
        if kind == "new" and instance != "" and logic(new_driver[net]):
            neighbours[new_driver[net]].append(("fixed", database.places[instance], 1.0))
    for cell in cells.values():
        if cell["master"].startswith("ICG"):
            gated = synthesis.pin_net[(cell["source"], "GCLK")]
            for other in cells.values():
                source = other["source"]
                if source and synthesis.kind(source) == "sequential" and \
                        synthesis.pin_net.get((source, "CLK")) == gated:
                    neighbours[cell["name"]].append(("cell", other["name"], 1.0))
    fixed = [place for items in neighbours.values() for kind, place, weight in items if kind == "fixed"]
    if not fixed:
        fail("the patch touches no existing cell")
    middle = (sum(x for x, y in fixed) / len(fixed), sum(y for x, y in fixed) / len(fixed))
    places = {cell["name"]: middle for cell in cells.values()}
    for _ in range(300):
        for cell in cells.values():
            items = neighbours[cell["name"]]
            if not items:
                continue
            total = sum(weight for kind, place, weight in items)
            points = [(place if kind == "fixed" else places[place], weight) for kind, place, weight in items]
            places[cell["name"]] = (sum(x * weight for (x, y), weight in points) / total,
                                    sum(y * weight for (x, y), weight in points) / total)
    places = {name: (int(x), int(y)) for name, (x, y) in places.items()}

    # CLOCKS
    # A new register or gate takes the leaf net of the nearest existing register that has the
    # same clock in the synthesis, so the tree itself is not changed.
    clock_of = {}
    for instance in synthesis.masters:
        if synthesis.kind(instance) == "sequential":
            for (_, pin), direction in synthesis.cell_pins(instance):
                if direction == "input" and synthesis.is_clock_pin(instance, pin):
                    clock_of[instance] = (pin, synthesis.pin_net[(instance, pin)])
    by_clock = collections.defaultdict(list)
    for instance, (pin, net) in clock_of.items():
        match = existing(instance)
        if match is not None and database.masters[match].startswith("SDF"):
            by_clock[net].append(match)
    clock_references = {}
    for instance in added:
        pin, net = clock_of[instance]
        if net in references and references[net][0] == "new":
            clock_references[instance] = (pin, references[net])
            continue
        candidates = by_clock.get(net)
        if not candidates:
            fail(f"no existing register shares the clock of {instance}")
        place = places[cells[instance]["name"]]
        nearest = min(candidates, key=lambda name: (distance(database.places[name], place), name))
        leaf = database.pin_net[(nearest, "CLK")]

        # A pin that synthesis clocks straight from a port must not land behind a gate.
        ungated = synthesis.drivers[net][0] == ""
        trace = leaf
        while True:
            driver, driver_pin = database.drivers[trace]
            if driver == "":
                break
            gate = database.masters[driver].startswith("ICG")
            if gate and ungated:
                fail(f"the clock net {leaf} chosen for {instance} comes from the gate {driver}")
            inputs = [key for key, direction in database.cell_pins(driver)
                      if direction == "input" and (not gate or key[1] == "CLK")]
            if len(inputs) != 1 or not (gate or database.masters[driver].startswith(("BUF", "INV", "HB"))):
                fail(f"the clock net {leaf} chosen for {instance} comes from {driver}, not a buffer, inverter or gate")
            trace = database.pin_net[inputs[0]]
        print(f"function_eco: {instance} clocked from {leaf} beside {nearest}, root {driver_pin}")
        clock_references[instance] = (pin, ("database", leaf))

    # Test enables come from the scan_enable net of the nearest scan flop.
    flops = [name for name in database.masters if database.masters[name].startswith("SDF")]
    enable_references = {}
    for instance in added:
        place = places[cells[instance]["name"]]
        nearest = min(flops, key=lambda name: (distance(database.places[name], place), name))
        enable_references[instance] = ("database", database.pin_net[(nearest, "SE")])

    # SCAN
    # Each new flop goes into a chain of its clock with the fewest flops, so that the chains
    # still differ by at most one, after the nearest flop of that chain that is neither its
    # last nor a synchronizer's first stage.
    chain_clock = {}
    chain_length = {}
    with open(arguments.scan_chains) as source:
        for line in source:
            fields = line.split()
            if fields:
                chain_clock[int(fields[0])] = fields[1]
                chain_length[int(fields[0])] = int(fields[2])
    orders = collections.defaultdict(list)
    with open(arguments.scan_order) as source:
        for line in source:
            fields = line.split()
            if fields:
                orders[int(fields[0])].append(fields[2])
    for chain, order in orders.items():
        if len(order) != chain_length[chain]:
            fail(f"chain {chain} lists {len(order)} flops, not {chain_length[chain]}")

    def root_clock(instance):
        pin, net = clock_of[instance]
        while True:
            driver, driver_pin = synthesis.drivers[net]
            if driver == "":
                return driver_pin
            if driver not in clock_of:
                fail(f"the clock of {instance} comes from {driver}, which is not a clock gate")
            net = clock_of[driver][1]

    new_flops = sorted(instance for instance in added if synthesis.masters[instance].startswith("SDF"))
    insert_after = collections.defaultdict(list)
    for instance in new_flops:
        clock = root_clock(instance)
        chains = [chain for chain in chain_clock if chain_clock[chain] == clock and chain in orders]
        if not chains:
            fail(f"no chain on clock {clock} for {instance}")
        fewest = min(chain_length[chain] for chain in chains)
        place = places[cells[instance]["name"]]
        options = []
        for chain in chains:
            if chain_length[chain] != fewest:
                continue
            order = orders[chain]
            for position, name in enumerate(order[:-1]):
                if "sync.stage1_reg" in name:
                    continue
                options.append((distance(database.places[name], place), chain, position, name))
        options.sort()
        _, chain, position, name = options[0]
        insert_after[(chain, name)].append(instance)
        chain_length[chain] += 1

    scan_inputs = {}
    scan_rewired = {}
    new_orders = {}
    for chain, order in sorted(orders.items()):
        result = []
        for position, name in enumerate(order):
            result.append(name)
            inserted = insert_after.get((chain, name), [])
            if not inserted:
                continue
            following = order[position + 1]
            previous_net = ("database", database.pin_net[(following, "SI")])
            for instance in inserted:
                cell = cells[instance]
                scan_inputs[instance] = previous_net
                previous_net = ("new", cell["outputs"]["QN"])
                result.append(cell["name"])
            scan_rewired[(following, "SI")] = previous_net
        new_orders[chain] = result

    # DEAD GATES
    # A gate whose outputs no longer reach any pin is removed, and so, in turn, are gates that
    # fed only it.
    loads = collections.Counter()
    for net, pins in database.net_pins.items():
        for instance, pin in pins:
            if database.directions[(instance, pin)] == "input":
                loads[net] += 1
    for target in list(rewired) + list(scan_rewired):
        loads[database.pin_net[target]] -= 1
    used = [reference for cell in cells.values() for reference in cell["inputs"].values()]
    used += list(rewired.values()) + list(scan_rewired.values()) + list(scan_inputs.values())
    used += [reference for pin, reference in clock_references.values()] + list(enable_references.values())
    for kind, net in used:
        if kind == "database":
            loads[net] += 1
    removed = []
    queue = [target for target in list(rewired) + list(scan_rewired)]
    queue = [database.pin_net[target] for target in queue]
    seen = set()
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in database.drivers:
            continue
        instance, pin = database.drivers[net]
        if instance == "" or instance in seen or database.kind(instance) != "comb":
            continue
        outputs = [database.pin_net[key] for key, direction in database.cell_pins(instance) if direction == "output"]
        if any(loads[output] > 0 for output in outputs):
            continue
        seen.add(instance)
        removed.append(instance)
        for key, direction in database.cell_pins(instance):
            if direction == "input":
                input_net = database.pin_net[key]
                loads[input_net] -= 1
                queue.append(input_net)

    # EDITS
    lines = []
    emit = lines.append
    emit("set eco_block [ord::get_db_block]")
    emit("set eco_db [ord::get_db]")
    emit("proc eco_inst {name} {")
    emit("  set inst [$::eco_block findInst $name]")
    emit("  if {$inst eq \"NULL\"} { error \"function_eco: no instance $name\" }")
    emit("  return $inst")
    emit("}")
    emit("proc eco_net {name} {")
    emit("  set net [$::eco_block findNet $name]")
    emit("  if {$net eq \"NULL\"} { error \"function_eco: no net $name\" }")
    emit("  return $net")
    emit("}")
    emit("proc eco_new_net {name} {")
    emit("  set net [odb::dbNet_create $::eco_block $name]")
    emit("  if {$net eq \"NULL\"} { error \"function_eco: net $name exists already\" }")
    emit("  return $net")
    emit("}")
    emit("proc eco_new_inst {master name} {")
    emit("  set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]")
    emit("  if {$inst eq \"NULL\"} { error \"function_eco: cell $name ($master) cannot be made\" }")
    emit("  return $inst")
    emit("}")
    emit("proc eco_pin {inst pin} {")
    emit("  set iterm [[eco_inst $inst] findITerm $pin]")
    emit("  if {$iterm eq \"NULL\"} { error \"function_eco: no pin $inst/$pin\" }")
    emit("  return $iterm")
    emit("}")
    emit("")
    emit("# DISCONNECT")
    for instance, pin in sorted(set(rewired) | set(scan_rewired)):
        if instance == "":
            fail(f"output port {pin} changes function, which this stage does not patch")
        emit(f"[eco_pin {tcl_word(instance)} {pin}] disconnect")
    emit("")
    emit("# REMOVE")
    for instance in removed:
        emit(f"odb::dbInst_destroy [eco_inst {tcl_word(instance)}]")
    emit("")
    emit("# NETS")
    new_nets = sorted({net for cell in cells.values() for net in cell["outputs"].values()})
    for net in new_nets:
        emit(f"eco_new_net {net}")
    emit("")
    emit("# CELLS")

    def reference_code(reference):
        kind, net = reference
        return f"[eco_net {tcl_word(net)}]"

    for cell in sorted(cells.values(), key=lambda item: item["name"]):
        name = cell["name"]
        x, y = places[name]
        emit(f"set inst [eco_new_inst {cell['master']} {tcl_word(name)}]")
        emit(f"$inst setLocation {x} {y}")
        emit("$inst setPlacementStatus PLACED")
        connections = dict(cell["inputs"])
        connections.update({pin: ("new", net) for pin, net in cell["outputs"].items()})
        source = cell["source"]
        if source in clock_references:
            pin, reference = clock_references[source]
            connections[pin] = reference
        if source in enable_references:
            connections["SE"] = enable_references[source]
        if source in scan_inputs:
            connections["SI"] = scan_inputs[source]
        for pin, reference in sorted(connections.items()):
            emit(f"[$inst findITerm {pin}] connect {reference_code(reference)}")
        master = library[cell["master"]]
        missing = [pin for pin, direction in master.directions.items()
                   if direction in ("input", "output") and pin not in connections]
        if missing:
            fail(f"{name} ({cell['master']}) leaves {' '.join(missing)} unconnected")
    emit("")
    emit("# REWIRE")
    for (instance, pin), reference in sorted(list(rewired.items()) + list(scan_rewired.items())):
        emit(f"[eco_pin {tcl_word(instance)} {pin}] connect {reference_code(reference)}")
    emit("")
    emit("# EMPTY NETS")
    emit("foreach net [$eco_block getNets] {")
    emit("  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    emit("    odb::dbNet_destroy $net")
    emit("  }")
    emit("}")
    with open(f"{arguments.out}/edits.tcl", "w") as target:
        target.write("\n".join(lines) + "\n")

    # RECORDS
    with open(f"{arguments.out}/scan_order.txt", "w") as target:
        for chain, order in sorted(new_orders.items()):
            for position, name in enumerate(order):
                target.write(f"{chain} {position} {name}\n")
    with open(f"{arguments.out}/scan_chains.txt", "w") as target:
        for chain in sorted(chain_clock):
            target.write(f"{chain} {chain_clock[chain]} {len(new_orders.get(chain, [])) or chain_length[chain]}\n")
    new_names = sorted(cell["name"] for cell in cells.values())
    with open(f"{arguments.out}/patch.txt", "w") as target:
        for instance, pin, _ in sorted(changed):
            target.write(f"changed {database_name(instance) if instance else ''}/{pin}\n")
        for name in new_names:
            target.write(f"added {name}\n")
        for name in sorted(removed):
            target.write(f"removed {name}\n")
        for name in new_names:
            target.write(f"start {name} {places[name][0] / 1000:.3f} {places[name][1] / 1000:.3f}\n")
        for chain, name in sorted(insert_after):
            for instance in insert_after[(chain, name)]:
                target.write(f"scan {chain} {database_name(instance)} after {name}\n")
    print(f"function_eco: {len(new_names)} cells added ({len(added)} registers and gates), {len(removed)} removed, "
          f"{len(matched)} existing nets reused")
    for chain in sorted(new_orders):
        print(f"function_eco: chain {chain} {len(orders[chain])} -> {len(new_orders[chain])} flops")


if __name__ == "__main__":
    main()
