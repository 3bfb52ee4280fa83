# =============================================================================
# eco1_diff.py : changed register cones between two synthesized netlists
# =============================================================================

import argparse
import ast
import random
import re
import subprocess
import sys
from collections import defaultdict

# =============================================================================
# Liberty
# =============================================================================

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")


def read_liberty(path):
    """Pin directions and output functions of every cell in a Liberty file."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            if cell is not None and "clock_gating_integrated_cell" in text:
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and depth == pin_depth + 1:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        sys.exit(f"eco1_diff: no cells in {path}")
    return cells


def python_function(function):
    """A Liberty function as a Python expression over pin values."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, function, "eval")


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){}.,;\[\]:]")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Ports and cell instances of a flat Yosys netlist."""
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    body = text.split(");", 1)[1]
    for master, name, connections in pattern.findall(body):
        if master in ("module", "wire", "input", "output", "assign", "reg"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                items = [net_name(item) for item in re.findall(r"\\\S+|[\w$]+(?:\s*\[\d+\])?", value[1:-1])]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif value:
                pins[pin] = net_name(value)
        cells.append((master, net_name(name), pins))
    if not cells:
        sys.exit(f"eco1_diff: no cells in {path}")
    return ports, cells


# =============================================================================
# Simulation
# =============================================================================

class Design:
    def __init__(self, ports, cells, library):
        self.ports = ports
        self.cells = cells
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.ends = {}
        self.logic = []
        for port, direction in self.ports.items():
            if direction == "input":
                self.sources[port] = ("port", port)
            else:
                self.ends[("port", port)] = port
        for index, (master, name, pins) in enumerate(self.cells):
            cell = library.get(master)
            for pin, net in pins.items():
                output = self.is_output(master, pin)
                if output:
                    self.driver[net] = (index, pin)
                    if cell is None or cell["sequential"] or cell["outputs"].get(pin) is None:
                        self.sources[net] = ("pin", name, pin)
                else:
                    self.loads[net].append((index, pin))
                    if cell is None or cell["sequential"]:
                        self.ends[("pin", name, pin)] = net
            if cell is not None and not cell["sequential"] and any(cell["outputs"].values()):
                self.logic.append(index)
        self.order = self.topological()

    def is_output(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return pin.startswith("A_DOUT")
        return pin in cell["outputs"]

    def topological(self):
        placed = set(self.sources)
        pending = list(self.logic)
        order = []
        while pending:
            waiting = []
            for index in pending:
                master, name, pins = self.cells[index]
                inputs = [pins[pin] for pin in self.library[master]["inputs"] if pin in pins]
                if all(net in placed for net in inputs):
                    order.append(index)
                    for pin in self.library[master]["outputs"]:
                        if pin in pins:
                            placed.add(pins[pin])
                else:
                    waiting.append(index)
            if len(waiting) == len(pending):
                sys.exit(f"eco1_diff: {len(waiting)} cells in a loop or undriven, such as {self.cells[waiting[0]][1]}")
            pending = waiting
        return order

    def simulate(self, stimulus, mask, signatures=None, varying=None):
        values = {}
        for net, key in self.sources.items():
            values[net] = stimulus(key)
        for index in self.order:
            master, name, pins = self.cells[index]
            cell = self.library[master]
            arguments = {pin: values[pins[pin]] for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins and function is not None:
                    values[pins[pin]] = eval(cell["compiled"][pin], {}, arguments) & mask
        if signatures is not None:
            for net, value in values.items():
                signatures[net] = hash((signatures.get(net, 0), value))
                if value not in (0, mask):
                    varying.add(net)
        return {key: values.get(net, 0) for key, net in self.ends.items()}


def random_stimulus(seed, density, width):
    """Random words whose bits are 1 with probability 1 - 2**-n (n > 0) or 2**n (n < 0)."""
    memory = {}
    mask = (1 << width) - 1

    def stimulus(key):
        if key not in memory:
            generator = random.Random(f"{seed}:{density}:{key}")
            value = generator.getrandbits(width)
            for _ in range(abs(density) - 1):
                word = generator.getrandbits(width)
                value = value | word if density > 0 else value & word
            memory[key] = value & mask
        return memory[key]
    return stimulus


# =============================================================================
# Proof
# =============================================================================

class Blif:
    """A netlist's logic between its sources and ends as two-input gates."""

    def __init__(self, channel, prefix):
        self.channel = channel
        self.prefix = prefix
        self.count = 0

    def temporary(self):
        self.count += 1
        return f"{self.prefix}t{self.count}"

    def names(self, inputs, output, rows):
        self.channel.write(".names " + " ".join(inputs + [output]) + "\n")
        for row in rows:
            self.channel.write(row + "\n")

    def node(self, tree, pins):
        if isinstance(tree, ast.Name):
            return pins[tree.id]
        if isinstance(tree, ast.Constant):
            output = self.temporary()
            self.names([], output, ["1"] if tree.value else [])
            return output
        if isinstance(tree, ast.UnaryOp):
            source = self.node(tree.operand, pins)
            output = self.temporary()
            self.names([source], output, ["0 1"])
            return output
        left = self.node(tree.left, pins)
        right = self.node(tree.right, pins)
        output = self.temporary()
        rows = {ast.BitAnd: ["11 1"], ast.BitOr: ["1- 1", "-1 1"], ast.BitXor: ["10 1", "01 1"]}
        self.names([left, right], output, rows[type(tree.op)])
        return output

    def alias(self, source, output):
        self.names([source], output, ["1 1"])


def write_blif(design, path, prefix, ends):
    """Sources and ends keep one name in both netlists, inner nets get a prefix."""
    def source_name(key):
        return "s:" + ":".join(key[1:])

    def end_name(key):
        return "e:" + ":".join(key[1:])

    with open(path, "w") as channel:
        blif = Blif(channel, prefix)
        nets = {net: source_name(key) for net, key in design.sources.items()}
        channel.write(f".model {prefix}\n.inputs {' '.join(sorted(set(nets.values())))}\n")
        channel.write(f".outputs {' '.join(end_name(key) for key in ends)}\n")

        def name(net):
            return nets.get(net, prefix + net)
        for index in design.order:
            master, instance, pins = design.cells[index]
            cell = design.library[master]
            arguments = {pin: name(pins[pin]) for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins and function is not None:
                    tree = ast.parse(function.replace("!", "~").replace("*", "&").replace("+", "|"), mode="eval").body
                    blif.alias(blif.node(tree, arguments), name(pins[pin]))
        for key in ends:
            net = design.ends[key]
            if net not in nets and net not in design.driver:
                sys.exit(f"eco1_diff: end {key} has no driver")
            blif.alias(name(net), end_name(key))
        channel.write(".end\n")


def prove(base, patched, ends, folder):
    """Ends that ABC finds different, or None once all are proved equal."""
    write_blif(base, f"{folder}/base.blif", "b_", ends)
    write_blif(patched, f"{folder}/patched.blif", "p_", ends)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 {folder}/base.blif {folder}/patched.blif"],
                            capture_output=True, text=True, timeout=3600)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    match = re.search(r"^Verification failed for at least \d+ outputs?:(.*)$", text, re.M)
    if "NOT EQUIVALENT" not in text or not match or not match.group(1).split():
        sys.exit(f"eco1_diff: ABC gave no verdict\n{text[-2000:]}")
    return match.group(1).split()


# =============================================================================
# Cones
# =============================================================================

def tcl_quote(text):
    return "{" + text + "}"


def through_buffers(design, net):
    """The net that a chain of buffers repeats. Synthesis buffers are left out
    of the patch, since the layout repair buffers the new nets itself."""
    while net in design.driver and net not in design.sources:
        index, pin = design.driver[net]
        master, name, pins = design.cells[index]
        cell = design.library[master]
        if len(cell["inputs"]) != 1 or cell["outputs"].get(pin) != cell["inputs"][0]:
            break
        net = pins[cell["inputs"][0]]
    return net


def build_patch(patched, changed, reuse, signatures, varying, whole):
    """Cells of the changed ends' cones, cut where a base net computes the same."""
    cells = set()
    stack = [through_buffers(patched, patched.ends[key]) for key in changed]
    roots = list(stack)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched.sources:
            continue
        if not whole and net in varying and signatures.get(net) in reuse:
            continue
        if net not in patched.driver:
            sys.exit(f"eco1_diff: net {net} of a cone has no driver")
        index, pin = patched.driver[net]
        cells.add(index)
        master, name, pins = patched.cells[index]
        for input_pin in patched.library[master]["inputs"]:
            if input_pin in pins:
                stack.append(through_buffers(patched, pins[input_pin]))

    # Nets that the new cells drive, and the others that they read
    driven = {}
    for index in cells:
        master, name, pins = patched.cells[index]
        for pin in patched.library[master]["outputs"]:
            if pin in pins:
                driven[pins[pin]] = index
    leaves = {}
    for net in list(roots) + [through_buffers(patched, pins[pin]) for index in cells
                              for master, name, pins in [patched.cells[index]]
                              for pin in patched.library[master]["inputs"] if pin in pins]:
        if net in driven:
            continue
        if net in patched.sources:
            leaves[net] = patched.sources[net]
        else:
            leaves[net] = ("net",) + reuse[signatures[net]][1:]
    return sorted(cells), leaves


def patched_base(base, patched, changed, cells, leaves):
    """The base netlist with the new cells added and the changed ends moved to them."""
    base_nets = {}
    for net, key in base.sources.items():
        base_nets[key] = net
    for net, (index, pin) in base.driver.items():
        base_nets[("net", base.cells[index][1], pin)] = net
        base_nets[("pin", base.cells[index][1], pin)] = net

    def net_of(net):
        net = through_buffers(patched, net)
        if net in leaves:
            return base_nets[leaves[net]]
        return "eco1_" + net

    new_cells = [(master, name, dict(pins)) for master, name, pins in base.cells]
    positions = {name: index for index, (master, name, pins) in enumerate(new_cells)}
    for index in cells:
        master, name, pins = patched.cells[index]
        new_cells.append((master, "eco1_" + name, {pin: net_of(net) for pin, net in pins.items()}))
    for key in changed:
        master, name, pins = new_cells[positions[key[1]]]
        pins[key[2]] = net_of(patched.ends[key])
    return Design(base.ports, new_cells, base.library)


def layout_instances(path):
    names = set()
    with open(path) as channel:
        for line in channel:
            match = re.match(r"^\s*(?:sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)", line)
            if match:
                names.add(net_name(match.group(1)))
    if not names:
        sys.exit(f"eco1_diff: no instances in {path}")
    return names


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--critical", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=2)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: python_function(function)
                            for pin, function in cell["outputs"].items() if function is not None}
    base = Design(*read_netlist(options.base), library)
    patched = Design(*read_netlist(options.patched), library)
    layout = layout_instances(options.layout)
    with open(options.critical) as channel:
        critical = {line.strip().replace("\\", "") for line in channel if line.strip()}
    if not critical:
        sys.exit(f"eco1_diff: no cell in {options.critical}")

    # Registers, gates and macros keep their names, so both netlists must have
    # the same ends and the same sources.
    missing = sorted(set(patched.ends) ^ set(base.ends))
    if missing:
        sys.exit(f"eco1_diff: {len(missing)} ends in one netlist only, such as {missing[:5]}")
    missing = sorted(set(patched.sources.values()) - set(base.sources.values()))
    if missing:
        sys.exit(f"eco1_diff: {len(missing)} sources in the patched netlist only, such as {missing[:5]}")
    missing = sorted(key[1] for key in base.sources.values() if key[0] == "pin" and key[1] not in layout)
    if missing:
        sys.exit(f"eco1_diff: {len(missing)} registers or macros not in the layout, such as {missing[:5]}")

    # Random patterns at several densities of ones, so that wide compares and
    # counters at their top value are reached too
    width = options.patterns
    mask = (1 << width) - 1
    changed = set()
    base_signatures = {}
    patched_signatures = {}
    base_varying = set()
    patched_varying = set()
    for density in (1, 5, -5, 2, -2, 3, -3):
        for round_number in range(options.rounds):
            stimulus = random_stimulus(round_number, density, width)
            base_values = base.simulate(stimulus, mask, base_signatures, base_varying)
            patched_values = patched.simulate(stimulus, mask, patched_signatures, patched_varying)
            for key, value in patched_values.items():
                if base_values[key] != value:
                    changed.add(key)

    # ABC proves the other ends equal. Each end that it finds different
    # joins the changed ones, and the proof runs again without it.
    keys = {"e:" + ":".join(key[1:]): key for key in patched.ends}
    while True:
        ends = sorted(key for key in patched.ends if key not in changed)
        different = prove(base, patched, ends, options.work)
        if different is None:
            break
        for name in different:
            if name not in keys:
                sys.exit(f"eco1_diff: ABC named an unknown output {name}")
            print(f"eco1_diff: the proof found {name}", flush=True)
            changed.add(keys[name])

    clock_ends = [key for key in changed if key[0] == "pin" and key[2] in ("CLK", "A_CLK")]
    if clock_ends:
        sys.exit(f"eco1_diff: clock pins changed, such as {clock_ends[:5]}")
    ports = [key for key in changed if key[0] == "port"]
    if ports:
        sys.exit(f"eco1_diff: output ports changed, such as {ports[:5]}; the patch rewires no port")

    # Base nets that the cones may read instead of new logic: those of a cell
    # that is still in the layout, that vary under the patterns, and that lie
    # on no near-critical path of the layout. Gates on such paths are copied
    # into the cones instead; registers and macros are read all the same.
    reuse = {}
    avoided = 0
    for net, (index, pin) in sorted(base.driver.items()):
        master, name, pins = base.cells[index]
        if net not in base_varying or name not in layout or net not in base_signatures:
            continue
        if name in critical and not library.get(master, {"sequential": True})["sequential"]:
            avoided += 1
            continue
        reuse.setdefault(base_signatures[net], (net, name, pin))

    # The patched base must equal the patched netlist at every end. Where it
    # does not, a reused net only looked alike, and that end takes its whole
    # cone instead.
    whole = False
    while True:
        cells, leaves = build_patch(patched, changed, reuse, patched_signatures, patched_varying, whole)
        candidate = patched_base(base, patched, changed, cells, leaves)
        different = prove(candidate, patched, sorted(patched.ends), options.work)
        if different is None:
            break
        if whole:
            sys.exit(f"eco1_diff: the patched base differs at {different[:5]} even with whole cones")
        print(f"eco1_diff: the patched base differs at {different[:5]}, whole cones taken", flush=True)
        whole = True

    with open(options.out, "w") as channel:
        channel.write("# Generated by flow/eco1_diff.py from the base and patched netlists\n\n")
        channel.write("set eco1_nets {\n")
        for net, key in sorted(leaves.items()):
            pin = key[2] if len(key) > 2 else "{}"
            channel.write(f"  {{{tcl_quote(net)} {key[0]} {tcl_quote(key[1])} {pin}}}\n")
        channel.write("}\n\nset eco1_cells {\n")
        for index in cells:
            master, name, pins = patched.cells[index]
            connections = " ".join(f"{pin} {tcl_quote(through_buffers(patched, net))}"
                                   for pin, net in sorted(pins.items()))
            channel.write(f"  {{{tcl_quote(name)} {master} {{{connections}}}}}\n")
        channel.write("}\n\nset eco1_ends {\n")
        for key in sorted(changed):
            root = through_buffers(patched, patched.ends[key])
            channel.write(f"  {{{tcl_quote(key[1])} {key[2]} {tcl_quote(root)}}}\n")
        channel.write("}\n")

    kinds = defaultdict(int)
    for key in changed:
        kinds[key[2]] += 1
    leaf_kinds = defaultdict(int)
    for key in leaves.values():
        leaf_kinds[key[0]] += 1
    masters = defaultdict(int)
    for index in cells:
        masters[patched.cells[index][0]] += 1
    with open(options.report, "w") as channel:
        channel.write(f"ends compared           {len(patched.ends)}\n")
        channel.write(f"ends changed            {len(changed)}\n")
        for pin, count in sorted(kinds.items()):
            channel.write(f"  pin {pin:<20}{count}\n")
        channel.write(f"cone cells              {len(cells)}\n")
        for master, count in sorted(masters.items()):
            channel.write(f"  {master:<24}{count}\n")
        channel.write(f"cone inputs             {len(leaves)}\n")
        for kind, count in sorted(leaf_kinds.items()):
            channel.write(f"  {kind:<24}{count}\n")
        channel.write(f"near-critical nets      {avoided} not read\n")
        channel.write(f"whole cones             {'yes' if whole else 'no'}\n")
        channel.write("patched base            proved equal to the patched netlist at every end\n")
        for key in sorted(changed):
            channel.write(f"changed {key[1]}/{key[2]}\n")
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
