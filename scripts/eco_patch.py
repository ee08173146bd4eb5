#!/usr/bin/env python3
"""Functional patch of a routed netlist from two syntheses.

The registers that the change names (--registers) and whose input cones differ
between the synthesis of the earlier RTL (from which the layout was built) and
that of the changed RTL, or that are new, are the changed sinks. Each one's
cone is copied from the new synthesis down to nets that the layout's final
netlist has already: a net of the new synthesis is taken as equal to a net of
the final netlist when both have the same values over biased random patterns,
with the same values at the same registers, ports and partition pins. The
equivalence check of the patched netlist against the new synthesis proves
those pairs or refutes them.

Writes a Tcl file of patch steps for flow/scripts/eco_logic.tcl and a summary.
Registers keep their names; new gates and nets get the prefix eco_.

    eco_patch.py --old OLD.v --new NEW.v --final FINAL.v --lef A.lef ... --liberty A.lib ... \
        --registers PATTERN ... --tcl OUT.tcl --summary OUT.txt
"""
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,]")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
KIND = re.compile(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(L|R|SL)$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if not text.startswith("{"):
        return [net_name(text)]
    return [net_name(item) for item in TOKEN.findall(text[1:-1]) if item != ","]


def read_lef_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Netlist:
    """A flat netlist of one module: cells with their pins' nets, and port directions."""

    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.directions = directions
        self.ports = {}
        self.cells = {}            # name -> (master, {pin: [nets]})
        self.driver = {}           # net -> (cell, pin, index) or ("<port>", name)
        self.loads = defaultdict(list)
        self.unknown = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                rest = statement[len(word):].strip()
                width = None
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                    rest = match.group(3)
                for name in rest.split(","):
                    name = net_name(name)
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                    else:
                        self.ports[name] = word
                continue
            if word in ("wire", "reg", "supply0", "supply1"):
                continue
            if word == "assign":
                sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
            head = statement.index("(")
            words = statement[:head].split()
            if len(words) != 2:
                sys.exit(f"{path}: unread statement: {statement[:80]}")
            master, name = words[0], net_name(words[1])
            pins = {}
            for match in re.finditer(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\{[^}]*\})*)\)", statement[head + 1:]):
                pins[match.group(1)] = split_nets(match.group(2))
            self.cells[name] = (master, pins)
            pin_directions = directions.get(master)
            if pin_directions is None:
                self.unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = pin_directions.get(pin, pin_directions.get(f"{pin}[0]"))
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin} in the LEFs")
                # A bus pin's first net is its highest bit.
                for position, net in enumerate(nets):
                    index = len(nets) - 1 - position if len(nets) > 1 else None
                    if direction == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port, None)
            else:
                self.loads[port].append(("<port>", port, None))
        if self.unknown:
            sys.exit(f"{path}: masters without LEF: {' '.join(sorted(self.unknown))}")

    def kind(self, cell):
        master = self.cells[cell][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if not KIND.match(master):
            return "macro"
        return "gate"


def read_liberty_functions(paths):
    """{cell: {output pin: Python expression over input pins}} from Liberty files."""
    functions = defaultdict(dict)
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    function_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_re.match(line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[cell][pin] = compile(text.strip(), f"{cell}.{pin}", "eval")
    return functions


class Simulation:
    """Values of every net over random patterns, with the same values at the same register, port or macro pin in
    both netlists. Each block of 64 patterns draws its bits with its own probability of a one, so that wide
    conditions such as a counter near saturation are met too."""

    BIASES = (0.5, 0.5, 0.5, 0.5, 0.05, 0.95, 0.01, 0.99, 0.2, 0.8, 0.002, 0.998)
    WIDTH = 64 * len(BIASES)

    def __init__(self, netlist, functions, extra=()):
        """extra: further patterns, each a dict of input key to 0 or 1 (a key left out is 0)."""
        self.netlist = netlist
        self.functions = functions
        self.extra = list(extra)
        self.MASK = (1 << (self.WIDTH + len(self.extra))) - 1
        self.memo = {}

    def source(self, key):
        rng = random.Random(hashlib.sha1(key.encode()).digest())
        value = 0
        for bias in self.BIASES:
            word = 0
            for bit in range(64):
                if rng.random() < bias:
                    word |= 1 << bit
            value = (value << 64) | word
        for position, pattern in enumerate(self.extra):
            if pattern.get(key):
                value |= 1 << (self.WIDTH + position)
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.memo[current] = self.MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.source("U:" + current)
                stack.pop()
                continue
            cell, pin, index = driver
            if cell == "<port>":
                self.memo[current] = self.source("P:" + pin)
                stack.pop()
                continue
            kind = self.netlist.kind(cell)
            if kind == "register":
                self.memo[current] = self.source(f"R:{register_key(cell)}:{pin}")
                stack.pop()
                continue
            if kind in ("clock_gate", "macro"):
                self.memo[current] = self.source(f"M:{cell}:{pin}:{index}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"no Liberty function for {master} pin {pin}")
            inputs = {name: nets[0] for name, nets in pins.items()
                      if self.netlist.directions[master].get(name) != "output"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.memo[n] for name, n in inputs.items()}
            self.memo[current] = eval(function, {}, values) & self.MASK
            stack.pop()
        return self.memo[net]


class PairProof:
    """Proves pairs of nets of two netlists equal, each pair an output of a combinational miter over the registers,
    ports and partition pins, with ABC (fraiging, then SAT on what is left). Returns the pairs that ABC refutes or
    leaves undecided."""

    def __init__(self, functions, abc, work):
        self.functions = functions
        self.abc = abc
        self.work = work
        self.inputs = {}
        self.lines = []
        self.done = set()

    def input_name(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"pi{len(self.inputs)}"
        return self.inputs[key]

    def name(self, prefix, netlist, net):
        """The BLIF name of a net, and its cone written on first use."""
        stack = [net]
        while stack:
            current = stack.pop()
            if (prefix, current) in self.done:
                continue
            self.done.add((prefix, current))
            target = f"{prefix}_{current}"
            if re.fullmatch(r"1'b[01]", current):
                self.lines.append(f".names {target}\n{'1' if current.endswith('1') else ''}")
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.lines.append(f".names {self.input_name('U:' + current)} {target}\n1 1")
                continue
            cell, pin, index = driver
            if cell == "<port>":
                key = "P:" + pin
            elif netlist.kind(cell) == "register":
                key = f"R:{register_key(cell)}:{pin}"
            elif netlist.kind(cell) in ("clock_gate", "macro"):
                key = f"M:{cell}:{pin}:{index}"
            else:
                key = None
            if key is not None:
                self.lines.append(f".names {self.input_name(key)} {target}\n1 1")
                continue
            master, pins = netlist.cells[cell]
            inputs = sorted(name for name in pins if netlist.directions[master].get(name) != "output")
            function = self.functions[master][pin]
            rows = []
            for bits in range(1 << len(inputs)):
                values = {name: (bits >> i) & 1 for i, name in enumerate(inputs)}
                if eval(function, {}, values) & 1:
                    rows.append("".join(str(values[name]) for name in inputs) + " 1")
            nets = [pins[name][0] for name in inputs]
            self.lines.append(f".names {' '.join(f'{prefix}_{n}' for n in nets)} {target}\n" + "\n".join(rows))
            stack.extend(nets)
        return f"{prefix}_{net}"

    def refuted(self, pairs, first, second):
        """pairs: list of (net of first, net of second). Returns the indexes of the pairs not proved equal."""
        outputs = []
        for i, (a, b) in enumerate(pairs):
            left = self.name("a", first, a)
            right = self.name("b", second, b)
            self.lines.append(f".names {left} {right} po{i}\n10 1\n01 1")
            outputs.append(f"po{i}")
        blif = self.work / "miter.blif"
        with open(blif, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")
        cases = self.work / "miter.cases"
        script = (f"read_blif {blif}; strash; &get -n; &fraig -x -C 1000; &sat -a -z -C 100000; "
                  f"&w {self.work / 'miter.rest.aig'}; &put; write_cex {cases}")
        if cases.exists():
            cases.unlink()
        result = subprocess.run([self.abc, "-c", script], capture_output=True, text=True, timeout=1800)
        (self.work / "miter.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.exit(f"ABC failed on the miter, see {self.work / 'miter.log'}")
        # Each counterexample is read back as input values; what is left unproved is the rest that ABC writes,
        # which holds no gate once every output is proved.
        keys = {name: key for key, name in self.inputs.items()}
        order = list(self.inputs.values())
        counterexamples = []
        if cases.exists():
            for line in cases.read_text().splitlines():
                line = re.sub(r"#( DONE)?$", "", line.strip())
                if line.startswith("#") or not line:
                    continue
                if len(line) != len(order) or set(line) - {"0", "1"}:
                    sys.exit(f"unread counterexample line in {cases}: {line[:60]}")
                counterexamples.append({keys[name]: int(bit) for name, bit in zip(order, line)})
        check = subprocess.run([self.abc, "-c", f"&r {self.work / 'miter.rest.aig'}; &ps"], capture_output=True,
                               text=True, timeout=600)
        (self.work / "miter.rest.log").write_text(check.stdout + check.stderr)
        match = re.search(r"and\s*=\s*(\d+)", re.sub(r"\x1b\[[0-9;]*m", "", check.stdout))
        if not match:
            sys.exit(f"unread ABC report in {self.work / 'miter.rest.log'}")
        return counterexamples, int(match.group(1)) == 0


def register_key(name):
    """A register's name without the synthesis suffix that tells its reset and enable."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return self.set(net, f"C:{net}")
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", current):
                    self.set(current, f"C:{current}")
                else:
                    self.set(current, f"U:{current}")
                stack.pop()
                continue
            cell, pin, index = driver
            if cell == "<port>":
                self.set(current, f"P:{pin}")
                stack.pop()
                continue
            kind = self.netlist.kind(cell)
            if kind == "register":
                self.set(current, f"R:{register_key(cell)}:{pin}")
                stack.pop()
                continue
            if kind in ("clock_gate", "macro"):
                self.set(current, f"M:{cell}:{pin}:{index}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            inputs = [(name, nets[0]) for name, nets in sorted(pins.items())
                      if self.netlist.directions[master].get(name) != "output"]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = KIND.match(master).group(1)
            # Buffers and inverter pairs do not change a net's function.
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.set(current, self.memo[inputs[0][1]])
                stack.pop()
                continue
            if function == "INV" and len(inputs) == 1:
                below = self.memo[inputs[0][1]]
                self.set(current, below[2:] if below.startswith("N:") else "N:" + below)
                stack.pop()
                continue
            text = function + ":" + pin + "(" + ",".join(f"{name}={self.memo[n]}" for name, n in inputs) + ")"
            self.set(current, "G:" + hashlib.sha1(text.encode()).hexdigest())
            stack.pop()
        return self.memo[net]

    def set(self, net, value):
        self.memo[net] = value
        return value


def sinks(netlist):
    """Every input of a register, clock gate or macro, and every output port: (key, net)."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        kind = netlist.kind(cell)
        if kind == "gate":
            continue
        key_cell = register_key(cell) if kind == "register" else cell
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                index = len(nets) - 1 - position if len(nets) > 1 else None
                if netlist.driver.get(net, (None,))[0] == cell and netlist.driver[net][1] == pin:
                    continue
                found[(kind, key_cell, pin, index)] = (cell, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port, None, None)] = ("<port>", port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves the pairs of equal nets")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns (* wildcard) of the registers whose next state the change alters")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    final = Netlist(args.final, directions)
    old_sig = Signatures(old)
    new_sig = Signatures(new)

    # Nets of the layout's final netlist by their values over random patterns, with the same values at the same
    # registers, ports and partition pins as the new synthesis. A net of the new synthesis with the same values is
    # taken as equal to it; the equivalence check of the patched netlist proves or refutes that. The final netlist
    # is read rather than the earlier synthesis, since repair there may have moved a net's function to another net
    # (an inverter's output, say, taken behind a second inverter). A net that a port drives is left out, so that
    # logic hangs on the port's buffer, and among equal nets the one that no buffer drives is taken, the root of
    # its tree.
    functions = read_liberty_functions(args.liberty)

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    # Only the registers that the change names are patched; every other sink is taken as equal, which the
    # equivalence check of the patched netlist against the new synthesis then proves or refutes.
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in args.registers]
    unmatched = [p for p, rx in zip(args.registers, patterns)
                 if not any(rx.match(key[1]) for key in new_sinks if key[0] == "register")]
    if unmatched:
        sys.exit("register patterns that match no register of the new synthesis: " + " ".join(unmatched))
    changed = []
    for key, (cell, net) in sorted(new_sinks.items(), key=lambda item: str(item[0])):
        if key[0] != "register" or not any(rx.match(key[1]) for rx in patterns) or key[2] == "CLK":
            continue
        signature = new_sig.of(net)
        if key not in old_sinks:
            changed.append((key, cell, net, "new"))
        elif old_sig.of(old_sinks[key][1]) != signature:
            changed.append((key, cell, net, "changed"))
    gone = sorted(str(key) for key in old_sinks if key not in new_sinks)
    if gone:
        # A register or pin that the new RTL no longer has would need its removal scripted too.
        sys.exit("sinks of the earlier synthesis that the new one lacks: " + ", ".join(gone[:20]))

    new_registers = sorted({cell for (kind, _, _, _), cell, _, why in changed
                            if kind == "register" and why == "new"})
    with open(args.summary + ".sinks", "w") as out:
        for key, cell, net, why in changed:
            out.write(f"{why} {key}\n")
    for kind, key_cell, pin, index in [c[0] for c in changed]:
        if kind in ("macro", "clock_gate", "port"):
            sys.exit(f"a changed {kind} input ({key_cell} {pin}) is not handled by this patch")

    def simulate(extra):
        new_sim = Simulation(new, functions, extra)
        final_sim = Simulation(final, functions, extra)
        final_by_value = {}
        for net, (cell, pin, index) in final.driver.items():
            if cell == "<port>":
                continue
            value = final_sim.of(net)
            buffered = final.kind(cell) == "gate" and \
                KIND.match(final.cells[cell][0]).group(1) in ("BUF", "HB1", "HB2", "HB3", "HB4")
            if value not in final_by_value or (final_by_value[value][1] and not buffered):
                final_by_value[value] = (net, buffered)
        return new_sim, final_by_value

    def build(new_sim, final_by_value):
        """The patch steps, for the nets that the values pair."""
        # Copy each changed sink's cone from the new synthesis.
        steps = []
        copied = {}        # new-synthesis gate -> eco instance name
        net_ref = {}       # new-synthesis net -> Tcl reference
        counter = [0]
        reused = {}        # new-synthesis net -> net of the layout

        def reference(net):
            if net in net_ref:
                return net_ref[net]
            signature = new_sig.of(net)
            if signature.startswith("C:"):
                raise SystemExit(f"constant {net} in a copied cone is not handled")
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"net {net} of the new synthesis has no driver")
            cell, pin, index = driver
            if cell != "<port>" and new.kind(cell) == "register" and cell in new_registers:
                ref = f"{{new_register {{{cell}}} {pin}}}"
                net_ref[net] = ref
                return ref
            value = new_sim.of(net)
            if value in final_by_value and value not in (0, new_sim.MASK):
                ref = f"{{net {{{final_by_value[value][0]}}}}}"
                net_ref[net] = ref
                reused[net] = final_by_value[value][0]
                return ref
            if cell == "<port>" or new.kind(cell) != "gate":
                raise SystemExit(f"net {net} ({signature}) is not in the layout and is not a gate's output")
            # Copy the gate, with a net of its own for each output.
            counter[0] += 1
            instance = f"eco_{counter[0]}"
            copied[cell] = instance
            master, pins = new.cells[cell]
            outputs = {name: nets[0] for name, nets in pins.items() if new.directions[master].get(name) == "output"}
            for name, output in outputs.items():
                net_ref[output] = f"{{eco_net {instance}_{name}}}"
            connections = []
            for name, nets in sorted(pins.items()):
                if name in outputs:
                    connections.append(f"{name} {net_ref[nets[0]]}")
                else:
                    connections.append(f"{name} {reference(nets[0])}")
            steps.append(f"eco_gate {instance} {master} {{{' '.join(connections)}}}")
            return net_ref[net]

        sink_steps = []
        for (kind, key_cell, pin, index), cell, net, why in changed:
            if pin in ("CLK",):
                continue
            ref = reference(net)
            if why == "new":
                continue
            # The final netlist's register of the same key.
            final_cells = [c for c in final.cells if register_key(c) == key_cell and final.kind(c) == "register"]
            if len(final_cells) != 1:
                sys.exit(f"register {key_cell}: {len(final_cells)} cells of that name in the final netlist")
            sink_steps.append(f"eco_sink {{{final_cells[0]}}} {pin} {ref}")

        register_steps = []
        for cell in new_registers:
            master, pins = new.cells[cell]
            data = reference(pins["D"][0])
            clock_signature = new_sig.of(pins["CLK"][0])
            if not clock_signature.startswith("P:"):
                sys.exit(f"new register {cell} is clocked by {clock_signature}, not by a clock port")
            register_steps.append(f"eco_register {{{cell}}} {master} {pins['CLK'][0]} {data} "
                                  f"{{{' '.join(p for p in pins if p not in ('D', 'CLK'))}}}")
        return register_steps, steps, sink_steps, copied, reused

    # Each pair of a new net and the layout's net taken for it is proved equal by ABC. A counterexample joins the
    # patterns, which parts the nets that it tells apart, and the patch is built again until every pair is proved.
    proof_dir = Path(args.tcl).parent / "proof"
    proof_dir.mkdir(parents=True, exist_ok=True)
    extra = []
    for round_number in range(1, 21):
        new_sim, final_by_value = simulate(extra)
        register_steps, steps, sink_steps, copied, reused = build(new_sim, final_by_value)
        pairs = sorted(reused.items())
        proof = PairProof(functions, args.abc, proof_dir)
        counterexamples, proved = proof.refuted(pairs, new, final)
        print(f"round {round_number}: {len(pairs)} nets of the layout taken, {len(counterexamples)} counterexamples")
        if proved and not counterexamples:
            break
        if not counterexamples:
            sys.exit(f"ABC left pairs undecided, see {proof_dir}")
        extra.extend(counterexamples)
    else:
        sys.exit("pairs still refuted after 20 rounds")

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the functional patch of the layout's netlist.\n")
        out.write(f"# earlier synthesis {args.old}, new synthesis {args.new}, layout netlist {args.final}\n")
        for line in register_steps + steps + sink_steps:
            out.write(line + "\n")

    with open(args.summary, "w") as out:
        out.write(f"changed sinks {len(changed)}: new {sum(1 for c in changed if c[3] == 'new')}, "
                  f"changed {sum(1 for c in changed if c[3] == 'changed')}\n")
        out.write(f"new registers {len(new_registers)}: {' '.join(new_registers)}\n")
        out.write(f"gates copied {len(copied)}, nets of the layout reused {len(reused)}, each proved equal by ABC "
                  f"after {round_number} rounds and {len(extra)} counterexamples\n")
        for (kind, key_cell, pin, index), cell, net, why in changed:
            out.write(f"  {why:8s} {kind} {key_cell} {pin}{'' if index is None else f'[{index}]'}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
