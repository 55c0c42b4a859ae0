"""Edits that turn a routed database's netlist into a resynthesized netlist of changed RTL.

Usage: netlist_patch.py [--ignore-port PATTERN]... [--drop-edit N] [--keep-unloaded] [--check EDITS] BASE.v NEW.v LIBERTY_AND_LEF_FILES... > EDITS

--drop-edit leaves out the Nth connect edit, as a fault that the final check must find.
--check runs only the final check, on edits written before, and fails where they differ.
--keep-unloaded leaves base cells that no longer drive anything in place, listed in the summary, instead of removing
them, so that no base cell goes.

Both netlists are flat. Registers, clock gates, macros, ports and tie cells keep their names from one synthesis to the
next and are the anchors. A second synthesis maps unchanged logic differently, so every other net is known by its
function instead: both netlists are simulated on the same random values at the anchors, and nets with equal values
in every pattern are taken as equal. The sign-off equivalence check proves the result afterwards.

A register or macro input, or an output port, whose function changed is patched. A base gate that drives only that
input and has the new gate's type keeps its place, and only its inputs that differ are rewired. Anything else is copied
from the new netlist as new cells, down to nets whose function the base already has. New registers are added under
their new names. Base cells that no longer drive anything are listed for removal, or kept (--keep-unloaded).

The edits, one a line:
  cell NAME MASTER          a new cell
  net NAME                  a new net
  connect INSTANCE PIN NET  a pin of a new or base cell onto a net (base nets by their names)
  disconnect INSTANCE PIN   a base pin off its net
  register NAME MASTER      a new register, whose clock and scan pins the ECO stage connects
  remove NAME               a base cell that drives nothing any more
  equivalents NET NET...    nets of one buffer tree, so of one function, that a new load on the first may take
and a summary in lines starting with '#'.
"""

import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1
OUTPUT_PINS = {}
FUNCTIONS = {}
INVERTER = "INVx1_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"
SUBSTITUTE_DEPTH = 6
IGNORED_PORTS = []
ORPHAN_COST = 20
RARE = 256


# LIBRARIES

def read_lef_directions(path):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            OUTPUT_PINS.setdefault(macro, set())
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
            OUTPUT_PINS[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def read_liberty_functions(path):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    for line in opener(path, "rt"):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
        if found and cell and pin:
            FUNCTIONS[(cell, pin)] = compile_function(found.group(1))


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & MASK")


# NETLISTS

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]\.]+)\s*=\s*(\\\S+|[\w$\[\]\.']+)\s*$")


class Netlist:
    def __init__(self, path):
        self.cells = {}                    # name: (master, {pin: net})
        self.driver = {}                   # net: (cell, pin), or ("<port>", name)
        self.loads = defaultdict(list)     # net: [(cell, pin)]
        self.alias = {}                    # assigned net: source net
        self.outputs = []
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("wire", "reg"):
                continue
            if keyword in ("input", "output", "inout"):
                self.declare_port(statement)
                continue
            if keyword == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    raise SystemExit(f"netlist_patch: assignment not understood in {path}: {statement[:120]}")
                self.alias[clean(found.group(1))] = clean(found.group(2))
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise SystemExit(f"netlist_patch: statement not understood in {path}: {statement[:120]}")
            master, name = found.group(1), clean(found.group(2))
            if master not in OUTPUT_PINS:
                raise SystemExit(f"netlist_patch: no LEF for cell type {master} ({name}) in {path}")
            pins = {}
            for pin, net in PIN.findall(found.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare_port(self, statement):
        words = statement.replace(",", " ").split()
        width = None
        names = []
        for word in words[1:]:
            if word.startswith("["):
                high, low = word[1:-1].split(":")
                width = (int(high), int(low))
            elif word not in ("wire", "logic"):
                names.append(clean(word))
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if words[0] == "input":
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.outputs.append(bit)

    def support(self, net):
        """The anchors, ports and open nets in a net's combinational cone, as a bit mask over SOURCES. Two nets of one
        function have one functional support, and a synthesized net's structural support is that, give or take logic
        that synthesis left redundant. So a value match between two nets with different supports is refused: it is
        how a function that differs from another only under a rare condition (a write strobe) shows, where random
        values cannot tell them apart."""
        net = self.resolve(net)
        memo = self.__dict__.setdefault("support_memo", {})
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                memo[current] = 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                memo[current] = source_bit(("open", current))
                stack.pop()
                continue
            cell, pin = driver
            if cell == "<port>":
                memo[current] = source_bit(("port", pin))
                stack.pop()
                continue
            master, pins = self.cells[cell]
            kind = base_type(master)
            if kind.startswith(("TIEHI", "TIELO")):
                memo[current] = 0
                stack.pop()
                continue
            if is_anchor(master):
                memo[current] = source_bit(("anchor", cell, pin))
                stack.pop()
                continue
            inputs = [self.resolve(input_net) for input_pin, input_net in pins.items()
                      if input_pin not in OUTPUT_PINS[master]]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            mask = 0
            for input_net in inputs:
                mask |= memo[input_net]
            memo[current] = mask
            stack.pop()
        return memo[net]

    def rare_cone(self, net):
        """Whether a net's combinational cone holds a net that is 1, or 0, in fewer than RARE patterns (a decode), other
        than a constant."""
        net = self.resolve(net)
        memo = self.__dict__.setdefault("rare_memo", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            ones = bin(self.value(current)).count("1")
            own = not RARE <= ones <= PATTERN_BITS - RARE and self.support(current) != 0
            driver = self.driver.get(current)
            if own or driver is None or driver[0] == "<port>" or is_anchor(self.cells[driver[0]][0]):
                memo[current] = own
                stack.pop()
                continue
            master, pins = self.cells[driver[0]]
            inputs = [self.resolve(input_net) for input_pin, input_net in pins.items()
                      if input_pin not in OUTPUT_PINS[master]]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = any(memo[input_net] for input_net in inputs)
            stack.pop()
        return memo[net]

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def simulate(self):
        """Each net's values over the random patterns, with anchors and ports drawn from their names."""
        values = {}

        def value(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            if net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = MASK
            elif net not in self.driver:
                result = random_value(("open", net))
            else:
                cell, pin = self.driver[net]
                if cell == "<port>":
                    result = random_value(("port", pin))
                else:
                    master, pins = self.cells[cell]
                    kind = base_type(master)
                    if kind.startswith("TIEHI"):
                        result = MASK
                    elif kind.startswith("TIELO"):
                        result = 0
                    elif is_anchor(master):
                        result = random_value(("anchor", cell, pin))
                    else:
                        function = FUNCTIONS.get((master, pin))
                        if function is None:
                            raise SystemExit(f"netlist_patch: no Liberty function for {master}.{pin}")
                        inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                                  if input_pin not in OUTPUT_PINS[master]}
                        result = function(inputs)
            values[net] = result
            return result

        for net in list(self.driver) + list(self.alias) + self.outputs:
            value(net)
        self.value = value
        return values


SALT = [""]
SOURCES = {}


def source_bit(key):
    """One bit for each anchor output, port and open net, by the same key in both netlists."""
    if key not in SOURCES:
        SOURCES[key] = len(SOURCES)
    return 1 << SOURCES[key]


def random_value(key):
    """A third of the patterns draw each bit evenly, a third mostly 0 and a third mostly 1 (one in eight), so that
    a decode of a ten-bit address, which even patterns hit once in 1,024, is hit in many."""
    third = PATTERN_BITS // 3
    words = [int.from_bytes(hashlib.shake_256(f"{SALT[0]}{key!r}/{draw}".encode()).digest(PATTERN_BITS // 8), "little")
             for draw in range(3)]
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    high = MASK ^ low ^ middle
    return (words[0] & low) | (words[0] & words[1] & words[2] & middle) | ((words[0] | words[1] | words[2]) & high)


def unlike(one, one_net, other, other_net):
    """Whether two nets with equal values may still be different functions: their supports differ and a cone holds a
    rare net. Random values cannot tell a function from one that differs under a rare condition (the base's reset net
    from the new "reset or write of 0x028"), but the condition's inputs show in the support. Supports also differ
    where a synthesis left an input redundant, which is common in datapaths, so a difference alone is not judged."""
    if one.support(one_net) == other.support(other_net):
        return False
    return one.rare_cone(one_net) or other.rare_cone(other_net)


def base_type(master):
    """Cell type without drive strength or threshold voltage: AO21x1_ASAP7_75t_R gives AO21."""
    kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+\w*|xp\d+\w*)$", "", kind)


def is_anchor(master):
    kind = base_type(master)
    return (kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "TIE", "fakeram"))
            or not kind[:1].isupper())


def is_buffer(master):
    kind = base_type(master)
    return kind == "BUF" or kind.startswith("HB")

def check_edits(base, new, edits):
    """The base with the edits applied, simulated on other random values than the search used, must give every
    register, clock-gate and macro input and every compared output port of the new netlist."""
    cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
    for edit in edits:
        words = edit.split()
        if words[0] in ("cell", "register"):
            cells[words[1]] = (words[2], {})
        elif words[0] == "connect":
            cells[words[1]][1][words[2]] = words[3]
        elif words[0] == "disconnect":
            del cells[words[1]][1][words[2]]
        elif words[0] == "remove":
            del cells[words[1]]
        elif words[0] not in ("equivalents", "net"):
            raise SystemExit(f"netlist_patch: edit not understood: {edit}")
    edited = Netlist.__new__(Netlist)
    edited.cells = cells
    edited.alias = base.alias
    edited.outputs = base.outputs
    edited.driver = {net: driver for net, driver in base.driver.items() if driver[0] == "<port>"}
    edited.loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS[master]:
                edited.driver[net] = (name, pin)
            else:
                edited.loads[net].append((name, pin))
    # Inputs whose cone the edits reach: only there is a support that differs judged, since the two syntheses differ
    # in redundant inputs of unchanged logic (219 inputs of the dequantizer and the entropy decoder's aligner).
    touched_cells = {edit.split()[1] for edit in edits if edit.split()[0] in ("cell", "register", "connect", "disconnect")}
    reached = {}

    def reaches_edit(net):
        net = edited.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reached:
                stack.pop()
                continue
            driver = edited.driver.get(current)
            if driver is None or driver[0] == "<port>":
                reached[current] = False
                stack.pop()
                continue
            master, pins = cells[driver[0]]
            if driver[0] in touched_cells:
                reached[current] = True
                stack.pop()
                continue
            if is_anchor(master):
                reached[current] = False
                stack.pop()
                continue
            inputs = [edited.resolve(input_net) for input_pin, input_net in pins.items()
                      if input_pin not in OUTPUT_PINS[master]]
            waiting = [input_net for input_net in inputs if input_net not in reached]
            if waiting:
                stack.extend(waiting)
                continue
            reached[current] = any(reached[input_net] for input_net in inputs)
            stack.pop()
        return reached[net]

    SALT[0] = "check"
    edited.simulate()
    new.simulate()
    SALT[0] = ""
    differences = []
    for name, (master, pins) in new.cells.items():
        if not is_anchor(master) or base_type(master).startswith("TIE"):
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS[master] or pin in ("CLK", "clk"):
                continue
            if name not in cells or pin not in cells[name][1]:
                differences.append(f"{name}.{pin} not connected")
            elif edited.value(cells[name][1][pin]) != new.value(net):
                differences.append(f"{name}.{pin}")
            elif (name in touched_cells or reaches_edit(cells[name][1][pin])) and unlike(edited, cells[name][1][pin], new, net):
                differences.append(f"{name}.{pin} support")
    for port in new.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in IGNORED_PORTS):
            if edited.value(port) != new.value(port):
                differences.append(port)
            elif reaches_edit(port) and unlike(edited, port, new, port):
                differences.append(f"{port} support")
    return differences


def main():
    arguments = sys.argv[1:]
    drop = None
    keep_unloaded = False
    check_only = None
    while arguments[0] in ("--ignore-port", "--drop-edit", "--keep-unloaded", "--check"):
        if arguments[0] == "--check":
            check_only = arguments[1]
            arguments = arguments[2:]
            continue
        if arguments[0] == "--keep-unloaded":
            keep_unloaded = True
            arguments = arguments[1:]
            continue
        if arguments[0] == "--ignore-port":
            IGNORED_PORTS.append(arguments[1])
        else:
            drop = int(arguments[1])
        arguments = arguments[2:]
    base_path, new_path, libraries = arguments[0], arguments[1], arguments[2:]
    for path in libraries:
        if path.endswith(".lef"):
            read_lef_directions(path)
        else:
            read_liberty_functions(path)
    base = Netlist(base_path)
    new = Netlist(new_path)
    base_values = base.simulate()
    new.simulate()
    if check_only is not None:
        edits = [line.strip() for line in open(check_only) if line.strip() and not line.startswith("#")]
        differences = check_edits(base, new, edits)
        print(f"# differences after the edits, on fresh random values {len(differences)}")
        for difference in differences[:50]:
            print(f"# differs {difference}")
        if differences:
            raise SystemExit(f"netlist_patch: {len(differences)} inputs differ from the new netlist after the edits")
        return

    # Nets of the new netlist that depend on a new register are never taken from the base, even where the random
    # patterns did not tell them apart.
    new_anchors = {name for name, (master, _) in new.cells.items()
                   if is_anchor(master) and not base_type(master).startswith("TIE") and name not in base.cells}
    depends = {}

    def depends_on_new(net):
        net = new.resolve(net)
        if net in depends:
            return depends[net]
        result = False
        driver = new.driver.get(net)
        if driver and driver[0] != "<port>":
            master, pins = new.cells[driver[0]]
            if is_anchor(master):
                result = driver[0] in new_anchors
            else:
                result = any(depends_on_new(input_net) for input_pin, input_net in pins.items()
                             if input_pin not in OUTPUT_PINS[master])
        depends[net] = result
        return result

    # Base nets by value: the net nearest the logic's own driver, ahead of any buffer. A value that is 1, or 0, in fewer
    # than RARE patterns is never matched, since a rare condition (an address decode) is where two different functions
    # can agree on every pattern. Such logic is copied instead, which is always right.
    by_value = {}
    # Nets of one buffer tree carry exactly the same function. The ECO stage joins each new load to the member
    # nearest to it.
    def tree_root(net):
        net = base.resolve(net)
        while net in base.driver and base.driver[net][0] != "<port>" and is_buffer(base.cells[base.driver[net][0]][0]):
            net = base.resolve(base.cells[base.driver[net][0]][1]["A"])
        return net

    tree = defaultdict(list)
    for net in base.driver:
        tree[tree_root(net)].append(net)
    for net, value in base_values.items():
        if not RARE <= bin(value).count("1") <= PATTERN_BITS - RARE:
            continue
        driver = base.driver.get(net)
        rooted = driver is not None and (driver[0] == "<port>" or not is_buffer(base.cells[driver[0]][0]))
        by_value.setdefault(value, []).append((not rooted, net))
    for candidates in by_value.values():
        candidates.sort(key=lambda candidate: candidate[0])

    def match(net, value):
        """The base net, rooted first, with this value on every pattern and not unlike the new net, or None."""
        for _, candidate in by_value.get(value, ()):
            if not unlike(base, candidate, new, net):
                return candidate
        return None

    edits = []
    copied = {}
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}{counter[0]}"

    def realize(net):
        """A database net that carries the new netlist's net, copying its logic where the base lacks it."""
        net = new.resolve(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            if net not in copied:
                name = fresh("cell_")
                target = fresh("net_")
                tie, pin = ("TIEHIx1_ASAP7_75t_R", "H") if net.endswith("1") else ("TIELOx1_ASAP7_75t_R", "L")
                edits.extend([f"net {target}", f"cell {name} {tie}", f"connect {name} {pin} {target}"])
                copied[net] = target
            return copied[net]
        value = new.value(net)
        found = None if depends_on_new(net) else match(net, value)
        if found:
            return found
        if net in copied:
            return copied[net]
        # The base may hold the same function in the other polarity, which one inverter turns round.
        found = None if depends_on_new(net) else match(net, value ^ MASK)
        if found:
            name = fresh("cell_")
            target = fresh("net_")
            edits.append(f"net {target}")
            edits.append(f"cell {name} {INVERTER}")
            edits.append(f"connect {name} A {found}")
            edits.append(f"connect {name} Y {target}")
            copied[net] = target
            return target
        if net not in new.driver:
            raise SystemExit(f"netlist_patch: {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        if cell == "<port>":
            raise SystemExit(f"netlist_patch: input port {pin} is not in the base")
        master, pins = new.cells[cell]
        if base_type(master).startswith("TIE"):
            name = fresh("cell_")
            target = fresh("net_")
            edits.extend([f"net {target}", f"cell {name} {master}", f"connect {name} {pin} {target}"])
            copied[net] = target
            return target
        # Synthesis buffers are left to the ECO's own repair, which sizes for the placed wires.
        if is_buffer(master):
            copied[net] = realize(pins["A"])
            return copied[net]
        target = fresh("net_")
        edits.append(f"net {target}")
        copied[net] = target
        if is_anchor(master):
            if cell in base.cells:
                raise SystemExit(f"netlist_patch: {cell}.{pin} has no net in the base")
            return target
        name = fresh("cell_")
        edits.append(f"cell {name} {master}")
        edits.append(f"connect {name} {pin} {target}")
        for input_pin, input_net in sorted(pins.items()):
            if input_pin not in OUTPUT_PINS[master]:
                edits.append(f"connect {name} {input_pin} {realize(input_net)}")
        return target

    rewired = []

    def new_candidates(net, limit=150):
        """Nets of the new netlist's cone of net that depend on a new register, nearest first."""
        found = []
        seen = {new.resolve(net)}
        queue = [new.resolve(net)]
        while queue and len(found) < limit:
            current = queue.pop(0)
            if depends_on_new(current):
                found.append(current)
            driver = new.driver.get(current)
            if not driver or driver[0] == "<port>":
                continue
            master, pins = new.cells[driver[0]]
            if is_anchor(master):
                continue
            for input_pin, input_net in sorted(pins.items()):
                input_net = new.resolve(input_net)
                if input_pin not in OUTPUT_PINS[master] and input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    def copy_size(net, seen=None):
        """Gates that realize() would copy for a net of the new netlist."""
        seen = set() if seen is None else seen
        net = new.resolve(net)
        if net in seen or net in copied:
            return 0
        seen.add(net)
        value = new.value(net)
        if not depends_on_new(net) and (match(net, value) or match(net, value ^ MASK)):
            return 0
        driver = new.driver.get(net)
        if not driver or driver[0] == "<port>" or is_anchor(new.cells[driver[0]][0]):
            return 0
        master, pins = new.cells[driver[0]]
        return 1 + sum(copy_size(input_net, seen) for input_pin, input_net in pins.items()
                       if input_pin not in OUTPUT_PINS[master])

    extended = []

    def extend(cell, pin, new_net):
        """A new function that only adds ones to the old (a read path given a new address): an OR gate at the pin,
        fed by the old logic and by a net of the new netlist that covers what was added and nothing outside it."""
        old_net = base.resolve(base.cells[cell][1][pin])
        old_value = base.value(old_net)
        new_value = new.value(new_net)
        if old_value & ~new_value & MASK:
            return False
        added_ones = new_value & ~old_value & MASK
        best = None
        for candidate in new_candidates(new_net):
            value = new.value(candidate)
            if value & ~new_value & MASK or added_ones & ~value & MASK:
                continue
            size = copy_size(candidate)
            if best is None or size < best[1]:
                best = (candidate, size)
        if best is None:
            return False
        term = realize(best[0])
        name = fresh("cell_")
        target = fresh("net_")
        edits.extend([f"net {target}", f"cell {name} {OR_GATE}", f"connect {name} A {old_net}",
                      f"connect {name} B {term}", f"connect {name} Y {target}",
                      f"disconnect {cell} {pin}", f"connect {cell} {pin} {target}"])
        extended.append((cell, pin))
        return True

    substituted = []
    moved_pins = {}

    def substitute(cell, pin, new_net):
        """A base net of the old cone that, replaced by a net of the new netlist at the loads on the way to this pin,
        gives the new function. The loads on the way must drive nothing else. The deepest such net is taken."""
        root = base.resolve(base.cells[cell][1][pin])
        target_value = new.value(new_net)
        # The old cone to SUBSTITUTE_DEPTH gates, with each net's loads inside it
        depth_of = {root: 0}
        order = [root]
        for current in order:
            if depth_of[current] >= SUBSTITUTE_DEPTH:
                continue
            driver = base.driver.get(current)
            if not driver or driver[0] == "<port>" or is_anchor(base.cells[driver[0]][0]):
                continue
            master, pins = base.cells[driver[0]]
            for input_pin, input_net in pins.items():
                input_net = base.resolve(input_net)
                if input_pin not in OUTPUT_PINS[master] and input_net not in depth_of:
                    depth_of[input_net] = depth_of[current] + 1
                    order.append(input_net)
        candidates = sorted(new_candidates(new_net), key=copy_size)
        best = None
        for net in order[1:]:
            # Gates between this net and the pin, which must all lie inside the cone and drive only it
            path = ancestors(net, root, depth_of)
            if path is None:
                continue
            loads = [(load_cell, load_pin) for load_cell, load_pin in base.loads[net]
                     if load_cell in path["cells"]]
            if not loads or any((load_cell, load_pin) in moved_pins for load_cell, load_pin in loads):
                continue
            for candidate in candidates:
                if best is not None and copy_size(candidate) > best[0]:
                    break
                # Either polarity: the other takes one inverter more.
                for inverted in (False, True):
                    value = new.value(candidate) ^ (MASK if inverted else 0)
                    if evaluate(root, net, value, path) == target_value:
                        # A net that loses every load takes its driver with it: avoided where another serves.
                        orphaned = len(loads) == len(base.loads[net])
                        cost = (copy_size(candidate) + inverted + ORPHAN_COST * orphaned, -depth_of[net])
                        if best is None or cost < best[:2]:
                            best = (cost[0], cost[1], net, candidate, loads, inverted)
                        break
        if best is None:
            return False
        _, _, net, candidate, loads, inverted = best
        replacement = realize(candidate)
        if inverted:
            replacement = invert(replacement)
        for load_cell, load_pin in loads:
            edits.append(f"disconnect {load_cell} {load_pin}")
            edits.append(f"connect {load_cell} {load_pin} {replacement}")
            moved_pins[(load_cell, load_pin)] = replacement
            rewired.append((load_cell, load_pin, net))
        substituted.append((cell, pin, net, best[0]))
        return True

    inverted_nets = {}

    def invert(net):
        if net not in inverted_nets:
            name = fresh("cell_")
            target = fresh("net_")
            edits.extend([f"net {target}", f"cell {name} {INVERTER}", f"connect {name} A {net}",
                          f"connect {name} Y {target}"])
            inverted_nets[net] = target
        return inverted_nets[net]

    def ancestors(net, root, depth_of):
        """Cells and nets from net up to root, if each drives only nets on that way (root's own loads aside)."""
        cells = set()
        nets = {root}
        changed_nets = [root]
        # Walk down from root and keep the nets whose cone holds net
        holds = {}

        def reaches(current):
            if current == net:
                return True
            if current in holds:
                return holds[current]
            holds[current] = False
            if current not in depth_of or depth_of[current] >= depth_of.get(net, 0):
                return False
            driver = base.driver.get(current)
            if not driver or driver[0] == "<port>" or is_anchor(base.cells[driver[0]][0]):
                return False
            master, pins = base.cells[driver[0]]
            result = False
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS[master] and reaches(base.resolve(input_net)):
                    result = True
            holds[current] = result
            return result

        if not reaches(root):
            return None
        on_way = [current for current, value in holds.items() if value] + [root]
        for current in on_way:
            cells.add(base.driver[current][0])
            nets.add(current)
        for current in on_way:
            if current == root:
                continue
            for load_cell, _ in base.loads[current]:
                if load_cell not in cells:
                    return None
        return {"cells": cells, "nets": nets, "order": sorted(on_way, key=lambda item: -depth_of[item])}

    def evaluate(root, net, value, path):
        values = {net: value}

        def compute(current):
            if current in values:
                return values[current]
            if current not in path["nets"]:
                return base.value(current)
            master, pins = base.cells[base.driver[current][0]]
            inputs = {input_pin: compute(base.resolve(input_net)) for input_pin, input_net in pins.items()
                      if input_pin not in OUTPUT_PINS[master]}
            values[current] = FUNCTIONS[(master, base.driver[current][1])](inputs)
            return values[current]

        return compute(root)

    def logical_driver(net):
        """The base cell behind a net, through buffers, if every net on the way has this one load."""
        net = base.resolve(net)
        while len(base.loads[net]) == 1 and net in base.driver and base.driver[net][0] != "<port>":
            cell = base.driver[net][0]
            master, pins = base.cells[cell]
            if not is_buffer(master):
                return cell
            net = base.resolve(pins["A"])
        return None

    def patch_pin(cell, pin, new_net):
        """Make a base cell's input carry the new netlist's net, rewiring the base's own gates where they serve."""
        base_net = base.resolve(base.cells[cell][1][pin])
        if (base.value(base_net) == new.value(new_net) and not unlike(base, base_net, new, new_net)
                and not depends_on_new(new_net)):
            return
        new_net = new.resolve(new_net)
        source = new.driver.get(new_net)
        driver = logical_driver(base_net)
        if (source and source[0] != "<port>" and driver and not is_anchor(new.cells[source[0]][0])
                and new.cells[source[0]][0] in OUTPUT_PINS
                and base_type(base.cells[driver][0]) == base_type(new.cells[source[0]][0])):
            new_master, new_pins = new.cells[source[0]]
            for input_pin, input_net in sorted(new_pins.items()):
                if input_pin not in OUTPUT_PINS[new_master]:
                    patch_pin(driver, input_pin, input_net)
            return
        target = realize(new_net)
        edits.append(f"disconnect {cell} {pin}")
        edits.append(f"connect {cell} {pin} {target}")
        rewired.append((cell, pin, base_net))

    # NEW AND CHANGED ANCHORS
    added = []
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not is_anchor(master) or base_type(master).startswith("TIE"):
            continue
        if name not in base.cells:
            added.append(name)
            continue
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS[master] or pin not in base.cells[name][1] or pin in ("CLK", "clk"):
                continue
            if base.value(base.cells[name][1][pin]) != new.value(net) or depends_on_new(net):
                changed.append((name, pin))
    missing = [name for name, (master, _) in base.cells.items()
               if is_anchor(master) and not base_type(master).startswith("TIE") and name not in new.cells]
    ports_changed = [port for port in new.outputs if base.value(port) != new.value(port)
                     and not any(fnmatch.fnmatchcase(port, pattern) for pattern in IGNORED_PORTS)]

    for name in added:
        master, pins = new.cells[name]
        edits.append(f"register {name} {master}")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS[master]:
                net = new.resolve(net)
                if net not in copied:
                    copied[net] = fresh("net_")
                    edits.append(f"net {copied[net]}")
                edits.append(f"connect {name} {pin} {copied[net]}")
    for name in added:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin not in OUTPUT_PINS[master] and pin != "CLK":
                edits.append(f"connect {name} {pin} {realize(net)}")
    for name, pin in changed:
        new_net = new.cells[name][1][pin]
        if not (extend(name, pin, new_net) or substitute(name, pin, new_net)):
            patch_pin(name, pin, new_net)

    # CELLS LEFT WITHOUT LOADS
    new_masters = {edit.split()[1]: edit.split()[2] for edit in edits if edit.startswith(("cell ", "register "))}
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    outputs = {base.resolve(port) for port in base.outputs}
    for _, _, net in rewired:
        load_count[net] -= 1
    for edit in edits:
        words = edit.split()
        if words[0] == "connect" and not words[3].startswith("eco_"):
            master = new_masters.get(words[1]) or base.cells[words[1]][0]
            if words[2] not in OUTPUT_PINS[master]:
                load_count[base.resolve(words[3])] = load_count.get(base.resolve(words[3]), 0) + 1
    removed = []
    pending = [net for _, _, net in rewired]
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in outputs or net not in base.driver:
            continue
        cell = base.driver[net][0]
        if cell == "<port>" or cell in removed or is_anchor(base.cells[cell][0]):
            continue
        master, pins = base.cells[cell]
        removed.append(cell)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS[master]:
                input_net = base.resolve(input_net)
                load_count[input_net] -= 1
                pending.append(input_net)
    unloaded = []
    if keep_unloaded:
        unloaded, removed = removed, []
    edits.extend(f"remove {cell}" for cell in removed)

    print(f"# registers added {len(added)}")
    print(f"# register and macro inputs changed {len(changed)}")
    print(f"# output ports changed {len(ports_changed)}")
    print(f"# base anchors not in the new netlist {len(missing)}")
    print(f"# gates added {sum(1 for edit in edits if edit.startswith('cell '))}")
    print(f"# base pins rewired {len(rewired)}")
    print(f"# base cells removed {len(removed)}")
    print(f"# base cells kept without loads {len(unloaded)}")
    print(f"# inputs extended by an OR gate {len(extended)}")
    print(f"# inputs mended by replacing one net of the old cone {len(substituted)}")
    for name in added:
        print(f"# added {name}")
    for name, pin in changed:
        print(f"# changed {name} {pin}")
    for port in ports_changed:
        print(f"# port {port}")
    for cell, pin, net, size in substituted:
        print(f"# mended {cell} {pin} at {net}, {size} gates copied")
    for name in missing:
        print(f"# not in the new netlist {name}")
    for cell in removed:
        print(f"# removed {cell} {base.cells[cell][0]}")
    for cell in unloaded:
        print(f"# unloaded {cell} {base.cells[cell][0]}")
    used = sorted({edit.split()[3] for edit in edits if edit.startswith("connect ") and not edit.split()[3].startswith("eco_")})
    for net in used:
        members = [member for member in tree[tree_root(net)] if member != net]
        if members:
            edits.append(f"equivalents {net} {' '.join(sorted(members))}")
    # A deliberate fault for testing the check: the given connect edit is left out.
    if drop is not None:
        connects = [index for index, edit in enumerate(edits) if edit.startswith("connect ")]
        print(f"# left out on purpose: {edits[connects[drop]]}")
        del edits[connects[drop]]
    differences = check_edits(base, new, edits)
    print(f"# differences after the edits, on fresh random values {len(differences)}")
    for difference in differences[:50]:
        print(f"# differs {difference}")
    print("\n".join(edits))
    if differences:
        raise SystemExit(f"netlist_patch: {len(differences)} inputs differ from the new netlist after the edits")
    if ports_changed:
        raise SystemExit("netlist_patch: output ports changed, which this ECO does not handle")


if __name__ == "__main__":
    main()
