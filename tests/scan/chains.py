#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced through SI, SE and QN, held to the scan architecture."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402

# Scan architecture of each level: chains and the longest chain allowed
LEVELS = {
    "pb_partition": {"chains": 6, "longest": 1000},
    "edremit_pb": {"chains": 40, "longest": 1000, "partition": "pb_partition", "partition_chains": 6,
                   "partitions": 4},
}

# Off the chains by the plan: the first two flops of each reset synchronizer (the only flops with an
# asynchronous reset) and both flops of each two-flop synchronizer (pb_sync, registers meta and q).
EXEMPT = re.compile(r"DFFASRHQN")
EXEMPT_PATH = re.compile(r"(^|\.)u_\w+_sync\.(meta|q)(\$|\[|$)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
MACRO_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(digit in "xz?" for digit in digits):
            raise ValueError(f"constant {text} is not binary")
        number = int(digits, {"h": 16, "o": 8, "d": 10}[base])
        digits = format(number, "b")
    size = int(size) if size else len(digits)
    digits = digits.rjust(size, "0")[-size:]
    return [("const", "z" if digit == "?" else digit) for digit in digits]


class Parser:
    def __init__(self, text, source):
        self.stream = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"{self.source}: expected '{expected}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "id":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()[1]
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise SyntaxError(f"{self.source}: parameterised instance of {cell}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[0] == "const":
            return constant_bits(token[1])
        if token[0] != "id":
            raise SyntaxError(f"{self.source}: unexpected '{token[1]}' in module {module.name}")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
        else:
            bounds = module.ranges.get(name)
            if bounds is None:
                return [(name, None)]
            msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Library:
    """Pin directions of the leaf cells: the kit's cells and the macro models."""

    def __init__(self, root):
        self.kit, _ = kit_cells.load_kit()
        self.macros = {}
        for path in glob.glob(os.path.join(root, "rtl", "macro", "*.sv")):
            with open(path) as handle:
                text = handle.read()
            name = re.search(r"\bmodule\s+(\w+)", text).group(1)
            self.macros[name] = {match.group(3): (match.group(1), None) for match in MACRO_PORT.finditer(text)}

    def pins(self, cell):
        if cell in self.macros:
            return self.macros[cell]
        name = kit_cells.kit_name(cell)
        if name in self.kit:
            return {pin: (direction, None) for pin, direction in self.kit[name][0].items()}
        return None


class Flat:
    """A netlist flattened to leaf cells, with nets merged across ports and assigns."""

    def __init__(self, modules, library, top):
        self.parent = []
        self.names = {}
        self.library = library
        self.modules = modules
        self.leaves = []
        self.constants = {value: self.new(f"1'b{value}") for value in "01xz"}
        self.ports = {}
        module = modules[top]
        binding = {}
        for port in module.ports:
            bits = self.signal_bits(module, port)
            ids = [self.new(self.bit_name("", bit)) for bit in bits]
            binding.update(zip(bits, ids))
            self.ports[port] = (module.directions[port], ids)
        self.flatten(module, "", binding)
        self.leaves = [(path, cell, {pin: [self.find(net) for net in nets] for pin, nets in pins.items()})
                       for path, cell, pins in self.leaves]
        self.ports = {port: (direction, [self.find(net) for net in nets])
                      for port, (direction, nets) in self.ports.items()}

    def new(self, name):
        self.parent.append(len(self.parent))
        self.names[len(self.parent) - 1] = name
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants and ports keep their names
            if second < first:
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def bit_name(path, bit):
        name, index = bit
        return f"{path}{name}" if index is None else f"{path}{name}[{index}]"

    @staticmethod
    def signal_bits(module, name):
        bounds = module.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def flatten(self, module, path, binding):
        local = dict(binding)

        def net(bit):
            if bit[0] == "const":
                return self.constants[bit[1]]
            if bit not in local:
                local[bit] = self.new(self.bit_name(path, bit))
            return local[bit]

        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.union(net(first), net(second))

        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            if child is not None:
                child_binding = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise ValueError(f"{path}{name}: {cell} has no port {pin}")
                    child_bits = self.signal_bits(child, pin)
                    if len(bits) != len(child_bits):
                        raise ValueError(f"{path}{name}.{pin}: {len(bits)} bits on a {len(child_bits)}-bit port")
                    for child_bit, bit in zip(child_bits, bits):
                        child_binding[child_bit] = net(bit)
                self.flatten(child, f"{path}{name}/", child_binding)
                continue
            if self.library.pins(cell) is None:
                raise ValueError(f"{path}{name}: no model of cell {cell}")
            self.leaves.append((f"{path}{name}", cell, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))


class Scan:
    """Chains found from the scan inputs, with the checks of the scan architecture."""

    def __init__(self, flat, level):
        self.flat = flat
        self.level = level
        self.faults = []
        self.chains = []
        self.on_chain = {}
        self.unchained = []
        self.unscanned = []
        self.drivers = {}
        self.loads = {}
        for leaf, (path, cell, pins) in enumerate(flat.leaves):
            directions = flat.library.pins(cell)
            for pin, nets in pins.items():
                if pin not in directions:
                    raise ValueError(f"{path}: {cell} has no pin {pin}")
                for net in nets:
                    if directions[pin][0] == "output":
                        self.drivers.setdefault(net, []).append((leaf, pin))
                    else:
                        self.loads.setdefault(net, []).append((leaf, pin))
        self.port_of = {}
        for port, (direction, nets) in flat.ports.items():
            for index, net in enumerate(reversed(nets)):
                name = port if len(nets) == 1 else f"{port}[{index}]"
                self.port_of.setdefault(net, []).append((direction, name))

    def fault(self, text):
        self.faults.append(text)

    def leaf(self, index):
        return self.flat.leaves[index]

    def pin_net(self, leaf, pin):
        nets = self.leaf(leaf)[2].get(pin, [])
        return nets[0] if nets else None

    @staticmethod
    def is_flop(cell):
        return cell.startswith("SDFH")

    @staticmethod
    def is_repeater(cell):
        return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None

    @staticmethod
    def inverts(cell):
        return re.match(r"(INV|CKINV)", cell) is not None

    def forward(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with inversions."""
        inputs, ports = [], []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, name in self.port_of.get(net, []):
                if direction == "output" and name.startswith("scan_out"):
                    ports.append((name, parity))
            for leaf, pin in self.loads.get(net, []):
                cell = self.leaf(leaf)[1]
                if self.is_flop(cell) and pin == "SI":
                    inputs.append((leaf, parity))
                elif self.is_repeater(cell):
                    output = self.pin_net(leaf, "Y")
                    if output is not None:
                        pending.append((output, parity ^ self.inverts(cell)))
        return inputs, ports

    def source(self, leaf, pin):
        """The input port behind a pin, through buffers, inverters and clock gates, with inversions."""
        net = self.pin_net(leaf, pin)
        parity = 0
        for _ in range(256):
            if net is None:
                return "open", parity
            for direction, name in self.port_of.get(net, []):
                if direction == "input":
                    return name, parity
            if net == self.flat.constants["0"] or net == self.flat.constants["1"]:
                return self.flat.names[net], parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {self.flat.names[net]}", parity
            driver, _ = drivers[0]
            cell = self.leaf(driver)[1]
            if cell.startswith("ICG"):
                net = self.pin_net(driver, "CLK")
            elif self.is_repeater(cell):
                parity ^= self.inverts(cell)
                net = self.pin_net(driver, "A")
            else:
                return f"{cell} {self.leaf(driver)[0]}", parity
        return "a loop", parity

    def trace(self):
        architecture = LEVELS[self.level]
        scan_in = self.flat.ports.get("scan_in")
        scan_out = self.flat.ports.get("scan_out")
        if scan_in is None or scan_out is None:
            self.fault("the netlist has no scan_in or scan_out port")
            return []
        count = len(scan_in[1])
        if count != architecture["chains"] or len(scan_out[1]) != count:
            self.fault(f"{count} scan_in and {len(scan_out[1])} scan_out ports, the architecture has "
                       f"{architecture['chains']} chains")

        chains = []
        on_chain = {}
        for index in range(count):
            net = scan_in[1][count - 1 - index]
            flops = []
            parity = 0
            ends = []
            while True:
                inputs, ports = self.forward(net)
                if flops and ports:
                    ends = ports
                if not flops and ports:
                    self.fault(f"chain {index}: scan_in[{index}] reaches {ports[0][0]} without a flop")
                if len(inputs) > 1:
                    names = ", ".join(self.leaf(leaf)[0] for leaf, _ in inputs[:3])
                    self.fault(f"chain {index}: splits after {len(flops)} flops into {len(inputs)} scan inputs "
                               f"({names})")
                    break
                if not inputs:
                    break
                leaf, inversions = inputs[0]
                if leaf in on_chain:
                    self.fault(f"chain {index}: {self.leaf(leaf)[0]} is already on chain {on_chain[leaf]}")
                    break
                if ports:
                    self.fault(f"chain {index}: {ports[0][0]} taps the chain after {len(flops)} flops")
                on_chain[leaf] = index
                flops.append(leaf)
                parity ^= inversions ^ 1
                net = self.pin_net(leaf, "QN")
                if net is None:
                    break
            end_parity = 0
            reached = [name for name, _ in ends]
            if reached != [f"scan_out[{index}]"]:
                where = self.leaf(flops[-1])[0] if flops else f"scan_in[{index}]"
                self.fault(f"chain {index}: ends after {len(flops)} flops at {where}, which reaches "
                           f"{', '.join(reached) if reached else 'no scan_out'} instead of scan_out[{index}]")
            else:
                end_parity = ends[0][1]
            chains.append({"flops": flops, "invert": parity ^ end_parity})
        self.chains = chains
        self.on_chain = on_chain
        return chains

    def check(self):
        architecture = LEVELS[self.level]
        chains = self.chains

        # lengths and clock domains
        for index, chain in enumerate(chains):
            if len(chain["flops"]) > architecture["longest"]:
                self.fault(f"chain {index}: {len(chain['flops'])} flops, longer than {architecture['longest']}")
            domains = {}
            for leaf in chain["flops"]:
                root, parity = self.source(leaf, "CLK")
                domains.setdefault((root, parity), []).append(self.leaf(leaf)[0])
            chain["domains"] = sorted(f"{'inverted ' if parity else ''}{root}" for root, parity in domains)
            if len(domains) > 1:
                detail = "; ".join(f"{'inverted ' if parity else ''}{root}: {len(names)} flops, e.g. {names[0]}"
                                   for (root, parity), names in domains.items())
                self.fault(f"chain {index}: more than one clock domain ({detail})")
            for root, parity in domains:
                if root not in ("clk", "pclk") or parity:
                    self.fault(f"chain {index}: flops clocked from {'inverted ' if parity else ''}{root}, "
                               f"not from a clock port")

        # chain 6p+k is chain k of partition p, the top's own chains hold no partition flop
        if "partition" in architecture:
            per_part = architecture["partition_chains"]
            own_first = per_part * architecture["partitions"]
            for index, chain in enumerate(chains):
                paths = [self.leaf(leaf)[0] for leaf in chain["flops"]]
                if index < own_first:
                    prefix = f"u_part{index // per_part}/"
                    strays = [path for path in paths if not path.startswith(prefix)]
                else:
                    strays = [path for path in paths if re.match(r"u_part\d+/", path)]
                if strays:
                    self.fault(f"chain {index}: {len(strays)} flops outside its place, e.g. {strays[0]}")

        # every scan flop on a chain, with SE on scan_en
        unchained = []
        enables = []
        for leaf, (path, cell, _) in enumerate(self.flat.leaves):
            if self.is_flop(cell) or cell.startswith("ICG"):
                root, parity = self.source(leaf, "SE")
                if root != "scan_en" or parity:
                    enables.append(f"{path} from {'inverted ' if parity else ''}{root}")
            if self.is_flop(cell) and leaf not in self.on_chain:
                root, _ = self.source(leaf, "SI")
                unchained.append(f"{path} (SI from {root})")
        if unchained:
            self.fault(f"{len(unchained)} scan flops on no chain: {', '.join(unchained[:3])}")
        if enables:
            self.fault(f"{len(enables)} scan flops or clock gates with SE not on scan_en: {', '.join(enables[:3])}")
        self.unchained = unchained

        # flops off the chains
        self.unscanned = []
        for path, cell, _ in self.flat.leaves:
            if re.match(r"(DFF|SDFL|DHL|DLL)", cell):
                self.unscanned.append((path, cell))
                if not EXEMPT.match(cell) and not EXEMPT_PATH.search(path):
                    self.fault(f"{path} is a {cell}, a flop that no chain passes through")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


def write_bench(scan, path, top):
    """The shift bench's half that follows the netlist: chain table and the design's instance."""
    chains = scan.chains
    module = scan.flat.modules[top]
    lines = ["// Generated by tests/scan/chains.py from the netlist", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {max([len(chain['flops']) for chain in chains] + [1])};")
    lines.append("int length [CHAINS];")
    lines.append("bit invert [CHAINS];")
    lines.append("initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"  length[{index}] = {len(chain['flops'])};")
        lines.append(f"  invert[{index}] = {chain['invert']};")
    lines.append("end")
    lines.append("")
    lines.append("logic [CHAINS-1:0] scan_in;")
    lines.append("wire [CHAINS-1:0] scan_out;")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("clk", "pclk"):
            value = "shift_clock"
        elif port in ("scan_en", "test_mode", "rst_n", "presetn"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stop(text):
    print(f"chains: {text}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--bench", required=True, help="include file for the shift bench")
    parser.add_argument("--cells", required=True, help="list of the leaf cells in the netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
    except (OSError, SyntaxError, ValueError) as error:
        stop(str(error))
    if arguments.level not in modules:
        stop(f"no module {arguments.level} in {' '.join(arguments.netlists)}")
    architecture = LEVELS[arguments.level]
    partition = architecture.get("partition")
    if partition is not None:
        uses = {cell for cell, _, _ in modules[arguments.level].instances}
        if partition in uses and partition not in modules:
            stop(f"the top instantiates {partition}, and no netlist of it was given")
    library = Library(arguments.root)
    try:
        flat = Flat(modules, library, arguments.level)
        scan = Scan(flat, arguments.level)
    except ValueError as error:
        stop(str(error))
    scan.trace()
    scan.check()

    # the partition's own chains, traced in its netlist alone, must be the ones seen through the top
    if partition is not None and partition in modules:
        try:
            inner = Scan(Flat(modules, library, partition), partition)
        except ValueError as error:
            stop(str(error))
        inner.trace()
        per_part = architecture["partition_chains"]
        for index in range(per_part * architecture["partitions"]):
            part, chain = divmod(index, per_part)
            if chain >= len(inner.chains) or index >= len(scan.chains):
                continue
            expected = [f"u_part{part}/{inner.leaf(leaf)[0]}" for leaf in inner.chains[chain]["flops"]]
            seen = [scan.leaf(leaf)[0] for leaf in scan.chains[index]["flops"]]
            if expected != seen:
                scan.fault(f"chain {index}: does not follow chain {chain} of the partition ({len(seen)} flops seen, "
                           f"{len(expected)} expected)")
        for text in inner.faults:
            scan.fault(f"{partition}: {text}")

    cells = sorted({cell for _, cell, _ in flat.leaves if cell not in library.macros})
    with open(arguments.cells, "w") as handle:
        handle.write("\n".join(cells) + "\n")
    write_bench(scan, arguments.bench, arguments.level)

    lines = []
    for index, chain in enumerate(scan.chains):
        lines.append(f"stitched chain {index}: {len(chain['flops'])} flops, inverted {chain['invert']}, "
                     f"clock {' '.join(chain.get('domains', [])) or 'none'}")
    scanned = sum(len(chain["flops"]) for chain in scan.chains)
    total = sum(1 for _, cell, _ in flat.leaves if Scan.is_flop(cell))
    lines.append(f"{scanned} of {total} scan flops on {len(scan.chains)} chains, "
                 f"longest {max([len(chain['flops']) for chain in scan.chains] + [0])}")
    lines.append(f"{len(scan.unchained)} scan flops on no chain")
    lines.extend(f"  {text}" for text in scan.unchained)
    lines.append(f"{len(scan.unscanned)} flops without scan:")
    lines.extend(f"  {cell} {path}" for path, cell in sorted(scan.unscanned))
    lines.extend(f"FAULT {text}" for text in scan.faults)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    sys.exit(1 if scan.faults else 0)


if __name__ == "__main__":
    main()
