#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# Cells that pass a chain on from A to Y, and those that invert it
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
SRAM = re.compile(r"^fakeram\w*$")
OUTPUTS = ("Y", "CON", "SN", "H", "L")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that the layout writes: ports, wires, assigns and cell instances.
class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []   # (cell, name, {pin: [bit nets, most significant first]})
        self.aliases = []     # (left bit, right bit)


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_modules(path):
    words = tokens_of(pathlib.Path(path).read_text())
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
            if position == len(words):
                raise NetlistError(f"{path} ends inside a statement")
        position += 1
        return words[start:position - 1]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        position += 2
        statement()
        while words[position] != "endmodule":
            body = statement()
            keyword = body[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = body[1:]
                vector = names[0] == "["
                width, low = 1, 0
                if vector:
                    width = abs(int(names[1]) - int(names[3])) + 1
                    low = min(int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.widths[name] = (width, low, vector)
            elif keyword == "assign":
                split = body.index("=")
                left = bits_of(module, body[1:split])
                right = bits_of(module, body[split + 1:])
                module.aliases.extend(zip(left, right))
            else:
                module.instances.append(read_instance(module, body))
        position += 1
        modules[module.name] = module
    return modules


def read_instance(module, body):
    cell, name = body[0], body[1]
    if body[2] == "#":
        raise NetlistError(f"parameters on instance {name} are not expected in a layout netlist")
    pins = {}
    position = 3
    while position < len(body) - 1:
        if body[position] == ".":
            pin = body[position + 1]
            depth, start = 0, position + 2
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bits_of(module, body[start + 1:end])
            position = end + 1
        else:
            position += 1
    return cell, name, pins


def bits_of(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        for word in words[1:-1]:
            if word == "," and part.count("{") == part.count("}"):
                bits.extend(bits_of(module, part))
                part = []
            else:
                part.append(word)
        bits.extend(bits_of(module, part))
        return bits
    if re.match(r"\d+'", words[0]):
        return [f"constant {words[0]}"]
    name = words[0]
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    width, low, vector = module.widths.get(name, (1, 0, False))
    if vector:
        return [f"{name}[{index}]" for index in range(low + width - 1, low - 1, -1)]
    return [name]


# CONNECTIVITY
class Graph:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.scan_flops = {}
        self.drivers = {}
        self.state_bits = {}
        self.cones = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        for cell, name, pins in module.instances:
            self.outputs[name] = pins
            self.add_drivers(cell, name, pins)
            if cell in blocks:
                for index, net in enumerate(reversed(pins.get("scan_in", []))):
                    self.add_load(net, ("block", name, (cell, index)))
            elif PASS_CELL.match(cell) and pins.get("A"):
                self.add_load(pins["A"][0], ("pass", name, cell))
            elif SCAN_FLOP.match(cell):
                self.scan_flops[name] = cell
                if pins.get("SI"):
                    self.add_load(pins["SI"][0], ("flop", name, cell))
        for net in bits_of(module, ["scan_out"]):
            self.add_load(net, ("port", net, None))

    def add_load(self, net, load):
        self.loads.setdefault(self.find(net), []).append(load)

    # SOURCES OF UNKNOWNS
    # The chains load every scan flop, so a capture can only see an unknown from state that they do not load:
    # the read data of an SRAM and the output of a flop that is on no chain.
    def add_drivers(self, cell, name, pins):
        if SRAM.match(cell):
            for bit, net in enumerate(reversed(pins.get("rd_out", []))):
                self.state_bits[self.find(net)] = (name, "rd_out", bit)
        elif SEQUENTIAL.match(cell):
            if not SCAN_FLOP.match(cell) and not cell.startswith("ICG"):
                for pin in ("Q", "QN"):
                    for net in pins.get(pin, []):
                        self.state_bits[self.find(net)] = (name, pin, None)
        elif cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            inputs = [bits[0] for pin, bits in pins.items() if pin not in OUTPUTS and bits]
            for pin in OUTPUTS:
                for net in pins.get(pin, []):
                    self.drivers[self.find(net)] = inputs

    # The state bits that reach a net through logic, as (instance, pin, bit). The search keeps its own stack,
    # since a path through the logic can be deeper than Python's recursion allows.
    def cone(self, net):
        stack = [(self.find(net), False)]
        while stack:
            root, done = stack.pop()
            if done:
                self.cones[root] = frozenset().union(*(self.cones[self.find(source)]
                                                        for source in self.drivers.get(root, [])))
            elif root not in self.cones:
                if root in self.state_bits:
                    self.cones[root] = frozenset([self.state_bits[root]])
                    continue
                self.cones[root] = frozenset()
                stack.append((root, True))
                stack.extend((self.find(source), False) for source in self.drivers.get(root, [])
                             if self.find(source) not in self.cones)
        return self.cones[self.find(net)]

    # A flop's sources as [instance path, pin, bits], with no bits for a single-bit output.
    def sources(self, name):
        grouped = {}
        for instance, pin, bit in self.cone(self.outputs[name].get("D", ["constant"])[0]):
            grouped.setdefault((instance, pin), [])
            if bit is not None:
                grouped[(instance, pin)].append(bit)
        return [[[instance], pin, sorted(bits)] for (instance, pin), bits in sorted(grouped.items())]

    # Follows one net through buffers and inverters to the chain elements that it reaches.
    def ends(self, net, inverted, depth=0):
        found = []
        for kind, name, cell in self.loads.get(self.find(net), []):
            if kind == "pass":
                if depth < 64 and self.outputs[name].get("Y"):
                    found.extend(self.ends(self.outputs[name]["Y"][0], inverted ^ bool(INVERTING.match(cell)),
                                           depth + 1))
            else:
                found.append((kind, name, cell, inverted))
        return found

    # Each flop of a chain is kept as its hierarchical name, the inversion from the chain's scan input to its
    # scan input, and its output pin.
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length, inverted, flops, path, order = 0, False, [], [], []
        while True:
            ends = self.ends(net, inverted)
            if not ends:
                raise NetlistError(f"chain {chain} is cut after {length} flops: net {net} reaches no scan input")
            if len(ends) > 1:
                names = ", ".join(end[1] for end in ends[:4])
                raise NetlistError(f"chain {chain} forks after {length} flops at net {net}: {names}")
            kind, name, cell, inverted = ends[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends at {name}")
                return {"length": length, "inverted": inverted, "flops": flops, "path": path, "order": order}
            if kind == "flop":
                if name in flops:
                    raise NetlistError(f"chain {chain} loops back to {name}")
                output = "QN" if "QN" in self.outputs[name] else "Q"
                order.append([[name], inverted, output, self.sources(name)])
                inverted ^= output == "QN"
                length += 1
                flops.append(name)
                bits = self.outputs[name].get(output, [])
            else:
                master, index = cell
                if index not in self.blocks[master]:
                    raise NetlistError(f"no chain {index} of {master} in its table")
                inner = self.blocks[master][index]
                if "flops" not in inner or any(len(entry) != 4 for entry in inner["flops"]):
                    raise NetlistError(f"the table of {master} lists no flops with their sources for its chain {index}")
                order.extend([[name] + flop, inverted ^ parity, output,
                              [[[name] + path, pin, bits] for path, pin, bits in sources]]
                             for flop, parity, output, sources in inner["flops"])
                length += inner["length"]
                inverted ^= inner["inverted"]
                path.append(f"{name} chain {index}")
                bits = list(reversed(self.outputs[name].get("scan_out", [])))[index:index + 1]
            if not bits:
                raise NetlistError(f"chain {chain} is cut after {length} flops: {name} drives no net")
            net = bits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=CHAINS.json",
                        help="chains of a hardened block, from an earlier run of this script")
    parser.add_argument("--json", required=True, type=pathlib.Path)
    parser.add_argument("--svh", required=True, type=pathlib.Path)
    parser.add_argument("--flops-svh", type=pathlib.Path,
                        help="the output, D and clock pins of every chain flop, read by hierarchy below --scope")
    parser.add_argument("--scope", default="dut", help="the testbench's instance of the level")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        cell, path = entry.split("=", 1)
        blocks[cell] = {int(key): value for key, value in json.loads(pathlib.Path(path).read_text()).items()}

    try:
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]
        width = module.widths.get("scan_in", (0, 0, False))[0]
        if width == 0 or module.widths.get("scan_out", (0, 0, False))[0] != width:
            raise NetlistError("scan_in and scan_out are missing or of different widths")
        graph = Graph(module, blocks)
        chains = {chain: graph.trace(chain) for chain in range(width)}

        # every scan flop of this level on exactly one chain
        on_chain = {}
        for chain, result in chains.items():
            for flop in result["flops"]:
                if flop in on_chain:
                    raise NetlistError(f"flop {flop} is on chains {on_chain[flop]} and {chain}")
                on_chain[flop] = chain
        missing = sorted(set(graph.scan_flops) - set(on_chain))
        if missing:
            raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
        for chain, result in chains.items():
            if len(result["order"]) != result["length"]:
                raise NetlistError(f"chain {chain} has {result['length']} flops but lists {len(result['order'])}")
    except NetlistError as error:
        sys.exit(f"scan chains of {arguments.top}: {error}")

    for chain, result in chains.items():
        through = f" through {', '.join(result['path'])}" if result["path"] else ""
        print(f"chain {chain:2d}: {result['length']:5d} flops, {'inverting' if result['inverted'] else 'in phase'}"
              f"{through}")
    print(f"{len(graph.scan_flops)} scan flops of {arguments.top} on {len(chains)} chains")
    fed = [entry for result in chains.values() for entry in result["order"] if entry[3]]
    srams = {tuple(path) for entry in fed for path, pin, bits in entry[3] if pin == "rd_out"}
    others = {tuple(path) for entry in fed for path, pin, bits in entry[3] if pin != "rd_out"}
    print(f"{len(fed)} chain flops have {len(srams)} SRAMs or {len(others)} flops off the chains in their fan-in")

    arguments.json.parent.mkdir(parents=True, exist_ok=True)
    arguments.json.write_text(json.dumps(
        {chain: {"length": result["length"], "inverted": result["inverted"], "flops": result["order"]}
         for chain, result in chains.items()},
        indent=1))
    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(width))
    inversions = ", ".join(str(int(chains[chain]["inverted"])) for chain in range(width))
    arguments.svh.write_text(
        f"localparam int CHAINS = {width};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inversions}}};\n")
    if arguments.flops_svh:
        arguments.flops_svh.write_text(flops_svh(chains, width, arguments.scope))


# FLOP TABLE
# Both values of a flop are given as the scan input bit that stands for them: chain_state[chain][position]
# is the bit that was shifted in to reach the flop's present state, and chain_next the bit for its D pin.
# chain_clock is its clock pin, which a clock gate may hold low. Position 0 is next to scan_in.
# chain_source is the first source of its fan-in whose bits are unknown, or SOURCES where none is.
def flops_svh(chains, width, scope):
    longest = max(result["length"] for result in chains.values())
    blocks = ", ".join('"' + ",".join(entry.split()[0] for entry in chains[chain]["path"]) + '"'
                       for chain in range(width))
    # SRAMs are numbered first, so that a source's number is also its case in sram_access.
    sources = sorted({(tuple(path), pin) for chain in range(width)
                      for *_, found in chains[chain]["order"] for path, pin, bits in found},
                     key=lambda source: (source[1] != "rd_out", source))
    index = {source: number for number, source in enumerate(sources)}
    names = ", ".join('"' + ".".join(part.lstrip("\\") for part in path) + '"' for path, pin in sources) or '""'
    kinds = ", ".join(str(int(pin == "rd_out")) for path, pin in sources) or "0"
    lines = [f"localparam int CHAIN_LONGEST = {longest};",
             f"localparam string CHAIN_BLOCK [CHAINS] = '{{{blocks}}};",
             f"localparam int SOURCES = {len(sources)};",
             f"localparam string SOURCE_NAME [{max(len(sources), 1)}] = '{{{names}}};",
             f"localparam bit SOURCE_SRAM [{max(len(sources), 1)}] = '{{{kinds}}};",
             "wire [CHAIN_LONGEST-1:0] chain_state [CHAINS];",
             "wire [CHAIN_LONGEST-1:0] chain_next [CHAINS];",
             "wire [CHAIN_LONGEST-1:0] chain_clock [CHAINS];",
             "wire [15:0] chain_source [CHAINS][CHAIN_LONGEST];"]
    for chain in range(width):
        for position, (path, parity, output, found) in enumerate(chains[chain]["order"]):
            state = "~" if parity ^ (output == "QN") else ""
            following = "~" if parity else ""
            numbered = sorted((index[(tuple(source_path), pin)], selects(scope, source_path, pin, bits))
                              for source_path, pin, bits in found)
            first = "".join(f"(^{{{bits}}} === 1'bx) ? 16'd{number} : " for number, bits in numbered)
            lines.append(f"assign chain_state[{chain}][{position}] = {state}{reference(scope, path, output)};")
            lines.append(f"assign chain_next[{chain}][{position}] = {following}{reference(scope, path, 'D')};")
            lines.append(f"assign chain_clock[{chain}][{position}] = {reference(scope, path, 'CLK')};")
            lines.append(f"assign chain_source[{chain}][{position}] = {first}16'd{len(sources)};")
    return "\n".join(lines + sram_svh(scope, [path for path, pin in sources if pin == "rd_out"])) + "\n"


# SRAM ACCESS
# The macros' pins and memory arrays by hierarchy: the access at an edge, a fill of every word, and a read
# forced across one edge.
def sram_svh(scope, srams):
    def pin(path, name):
        return reference(scope, list(path), name)

    lines = ["", "// {ce_in, we_in, addr_in unknown, word at addr_in unknown}",
             "function automatic logic [3:0] sram_access(int source);", "  case (source)"]
    for number, path in enumerate(srams):
        address = pin(path, 'addr_in')
        lines.append(f"    {number}: return {{{pin(path, 'ce_in')}, {pin(path, 'we_in')}, $isunknown({address}), "
                     f"$isunknown({pin(path, 'memory')}[{address}])}};")
    lines += ["    default: return 'x;", "  endcase", "endfunction", "", "task automatic sram_fill();"]
    for path in srams:
        lines.append(f"  for (int word = 0; word < $size({pin(path, 'memory')}); word++) "
                     f"{pin(path, 'memory')}[word] = {{$urandom(), $urandom()}};")
    lines += ["endtask", "", "task sram_read_force();"]
    for path in srams:
        lines += [f"  force {pin(path, 'ce_in')} = 1'b1;", f"  force {pin(path, 'we_in')} = 1'b0;"]
    lines += ["endtask", "", "task sram_read_release();"]
    for path in srams:
        lines += [f"  release {pin(path, 'ce_in')};", f"  release {pin(path, 'we_in')};"]
    lines.append("endtask")
    return lines


# The bits of a source as part-selects, one for each run.
def selects(scope, path, pin, bits):
    if not bits:
        return reference(scope, path, pin)
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    whole = reference(scope, path, pin)
    return ", ".join(f"{whole}[{high}:{low}]" if high != low else f"{whole}[{low}]" for low, high in runs)


# An escaped name ends at white space, so a space comes before the dot that follows it.
def reference(scope, path, pin):
    parts = [scope] + path + [pin]
    return "".join(part + (" ." if part.startswith("\\") else ".") for part in parts[:-1]) + parts[-1]


if __name__ == "__main__":
    main()
