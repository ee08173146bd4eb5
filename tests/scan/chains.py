#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

TOP_CHAINS = 24
BANKS = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,]")
PIN = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text
    return re.sub(r"\s+", "", text)


def split_concat(text):
    text = text.strip()
    if not text.startswith("{"):
        return [net_name(text)] if text else []
    return [net_name(item) for item in TOKEN.findall(text[1:-1]) if item != ","]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for statement in body.split(";"):
            self.read_statement(statement.strip())

    def read_statement(self, statement):
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            return
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            instance = f"assign {net_name(target)}"
            self.add_cell(instance, "ASSIGN", {"A": [net_name(source)], "Y": [net_name(target)]})
            return
        head = statement.find("(")
        words = statement[:head].split()
        if len(words) != 2:
            return
        cell, instance = words
        pins = {}
        position = head + 1
        while True:
            match = PIN.search(statement, position)
            if not match:
                break
            depth = 1
            end = match.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            pins[match.group(1)] = split_concat(statement[match.end():end - 1])
            position = end
        self.add_cell(instance, cell, pins)

    def add_cell(self, instance, cell, pins):
        self.cells[instance] = (cell, pins)
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = len(nets) - 1 - index
                self.pin_net[(instance, pin, bit)] = net
                self.loads[net].append((instance, pin, bit))


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        body = body[body.find(";") + 1:]
        modules[match.group(1)] = Module(match.group(1), body)
    return modules


def cell_kind(cell):
    if cell == "ASSIGN" or re.match(r"(BUF|HB|CKBUF)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("SDFH"):
        return "flop"
    return None


class Tracer:
    def __init__(self, top, bank):
        self.top = top
        self.bank = bank
        self.flops_seen = set()

    def next_stop(self, module, net, prefix):
        # Search the buffer and inverter tree behind a net for the one chain
        # element it feeds: a scan input, a partition's scan_in or scan_out.
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverters = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append(("out", int(current[9:-1]), current, inverters))
            for instance, pin, bit in module.loads.get(current, []):
                cell, pins = module.cells[instance]
                kind = cell_kind(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = pins.get("Y", [None])[0]
                    pending.append((output, inverters + (kind == "inverter")))
                elif kind == "flop" and pin == "SI":
                    stops.append(("flop", instance, pins["QN"][0], inverters))
                elif cell == "ocm_bank" and pin == "scan_in":
                    stops.append(("bank", (instance, bit), None, inverters))
        if len(stops) != 1:
            where = f"{prefix}{net}"
            found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ValueError(f"net {where} feeds {found}")
        return stops[0]

    def trace(self, module, net, prefix, end_port):
        flops = 0
        inverters = 0
        path = []
        while True:
            kind, item, output, stage_inverters = self.next_stop(module, net, prefix)
            inverters += stage_inverters
            if kind == "out":
                if item != end_port:
                    raise ValueError(f"{prefix}scan_in[{end_port}] ends at scan_out[{item}]")
                return flops, inverters, path
            if kind == "flop":
                name = prefix + item
                if name in self.flops_seen:
                    raise ValueError(f"flop {name} is on two chains or a loop")
                self.flops_seen.add(name)
                flops += 1
                net = output
                continue
            instance, chain = item
            bank_flops, bank_inverters, _ = self.trace(self.bank, f"scan_in[{chain}]", instance + ".", chain)
            flops += bank_flops
            inverters += bank_inverters
            path.append(f"{instance}.{chain}")
            net = module.pin_net[(instance, "scan_out", chain)]


def main():
    top_path, bank_path, header_path = sys.argv[1:4]
    top = read_modules(top_path)["ocm"]
    bank = read_modules(bank_path)["ocm_bank"]
    tracer = Tracer(top, bank)
    lengths = []
    inverted = []
    failed = False
    for chain in range(TOP_CHAINS):
        try:
            flops, inverters, path = tracer.trace(top, f"scan_in[{chain}]", "", chain)
        except ValueError as error:
            print(f"chains: chain {chain} broken: {error}")
            failed = True
            flops, inverters, path = 0, 0, []
        lengths.append(flops)
        inverted.append((flops + inverters) % 2)
        print(f"chain {chain:2d}  flops {flops:4d}  inverters {inverters:2d}  "
              f"{'inverted' if inverted[-1] else 'true'}  {' '.join(path)}")

    # Spare flops (spare_*) stand on no chain and no clock until a metal-only change uses them.
    def count(module, spare):
        return sum(1 for name, (cell, _) in module.cells.items()
                   if cell_kind(cell) == "flop" and name.lstrip("\\").startswith("spare_") == spare)

    total = count(top, False) + BANKS * count(bank, False)
    spares = count(top, True) + BANKS * count(bank, True)
    on_chains = sum(1 for name in tracer.flops_seen if not name.split(".")[-1].lstrip("\\").startswith("spare_"))
    print(f"chains: {on_chains} of {total} scan flops on the chains; {spares} spare flops, "
          f"{len(tracer.flops_seen) - on_chains} of them on a chain")
    if on_chains != total:
        print("chains: some scan flops are on no chain")
        failed = True

    with open(header_path, "w") as header:
        header.write(f"localparam int CHAIN_LENGTH [{TOP_CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [{TOP_CHAINS}] = '{{{', '.join(map(str, inverted))}}};\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
