# ============================================================================
# netsim.py : bit-parallel logic simulation of a mapped netlist
# ============================================================================

import glob
import gzip
import random
import re

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_liberty(paths):
    """Cell name -> (input pins, {output pin: function}, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_name] = function.group(1) if function else None
            sequential = bool(re.search(r"\n\s*(ff|latch)\s*\(", body))
            cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(text):
    """Liberty boolean expression -> Python expression on masked ints."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(\w|\]|\))\s+(?=v\[|\(|~)", r"\1 & ", expression)
    return compile(expression.strip(), "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    """Instances, ports and assigns of one flat module."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    text = text[start.start(): text.index("endmodule", start.start())]
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": [], "output": []}
    widths = {}
    declaration = r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\])?\s*([^;]*);"
    for kind, msb, lsb, names in re.findall(declaration, text, re.M):
        for name in re.findall(NAME, names):
            name = clean(name)
            if msb:
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            else:
                bits = [name]
            widths[name] = bits
            if kind != "wire":
                ports[kind].extend(bits)
    assigns = []
    for left, right in re.findall(r"\bassign\s+" + NAME + r"\s*=\s*" + r"([^;]+);", text):
        assigns.append((clean(left), right.strip()))
    instances = []
    body_re = re.compile(r"\n\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S)
    for cell, name, body in body_re.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = clean(net)
        instances.append((cell, clean(name), pins))
    return ports, assigns, instances, widths


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, netlist, top, liberty_paths):
        self.cells = read_liberty(liberty_paths)
        self.ports, self.assigns, self.instances, self.widths = read_netlist(netlist, top)
        self.by_name = {name: (cell, pins) for cell, name, pins in self.instances}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in self.instances:
            info = self.cells.get(cell)
            outputs = info[1] if info else {}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[cell][1][pin])
        return self.functions[key]

    def simulate(self, width, seed, fixed, free_seed=0):
        """Values of every net over width random patterns.

        Flip-flops, macros and input ports take random values unless fixed
        names them; a flip-flop's stored bit is state[name], its output pins
        follow from it."""
        mask = (1 << width) - 1

        # Each free value is drawn from its own name, so that two netlists
        # with the same registers and ports see the same states
        def draw(name):
            return random.Random(f"{seed}:{name}").getrandbits(width)

        value = {"1'b0": 0, "1'b1": mask}
        state = {}
        for port in self.ports["input"]:
            value[port] = fixed.get(port, draw(port))
        pending = []
        for cell, name, pins in self.instances:
            info = self.cells.get(cell)
            if info is None:
                continue
            inputs, outputs, sequential = info
            if sequential or any(function is None for function in outputs.values()):
                stored = fixed.get(name, draw(name))
                state[name] = stored
                for pin, net in pins.items():
                    if pin in outputs:
                        if pin == "QN":
                            value[net] = ~stored & mask
                        elif pin in ("Q", "GCLK"):
                            value[net] = stored
                        else:
                            value[net] = draw(f"{name}/{pin}")
            elif not inputs:
                for pin, net in pins.items():
                    if pin in outputs:
                        value[net] = mask if outputs[pin].strip() in ("1", "\"1\"") else 0
            else:
                pending.append((cell, name, pins, inputs, outputs))
        for left, right in self.assigns:
            pending.append(("assign", left, right, None, None))

        # Evaluate in rounds until every gate has its inputs
        while pending:
            remaining = []
            for item in pending:
                cell, name, pins, inputs, outputs = item
                if cell == "assign":
                    source = clean(pins)
                    if source in value:
                        value[name] = value[source]
                    else:
                        remaining.append(item)
                    continue
                if any(pins.get(pin) not in value for pin in inputs if pin in pins):
                    remaining.append(item)
                    continue
                local = {pin: value[pins[pin]] for pin in inputs if pin in pins}
                for pin in outputs:
                    if pin in pins:
                        value[pins[pin]] = eval(self.function(cell, pin), {}, {"v": local}) & mask
            if len(remaining) == len(pending):
                # Outputs of macros and other cells without a function are
                # free inputs, like the flip-flops
                driven = set()
                for cell, name, pins, inputs, outputs in remaining:
                    if cell == "assign":
                        driven.add(name)
                    else:
                        driven.update(pins[pin] for pin in outputs if pin in pins)
                free = set()
                for cell, name, pins, inputs, outputs in remaining:
                    if cell == "assign":
                        needed = [clean(pins)]
                    else:
                        needed = [pins[pin] for pin in inputs if pin in pins]
                    free.update(net for net in needed if net not in value and net not in driven)
                if not free:
                    raise RuntimeError(f"netsim: a loop through {remaining[0][1]}")
                for net in sorted(free):
                    value[net] = draw(f"{free_seed}:{net}")
                self.free_nets = getattr(self, "free_nets", set()) | free
            pending = remaining

        # Every gate must agree with its inputs once all nets are known
        for cell, name, pins in self.instances:
            info = self.cells.get(cell)
            if info is None or info[2] or not info[0] or any(f is None for f in info[1].values()):
                continue
            local = {pin: value[pins[pin]] for pin in info[0] if pin in pins}
            for pin in info[1]:
                if pin in pins and eval(self.function(cell, pin), {}, {"v": local}) & mask != value[pins[pin]]:
                    raise RuntimeError(f"netsim: {name}/{pin} disagrees with its inputs")
        return value, state, mask


def default_liberty(lib_dir):
    return sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib"))
