#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path


class CannotRun(Exception):
    pass


# LIBERTY
BRACE = re.compile(r'[{}"]|/\*')
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$.]+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
FF = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{')
STATE = re.compile(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(')


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    position = start
    while True:
        match = BRACE.search(text, position)
        if not match:
            raise CannotRun(f"unbalanced Liberty group at offset {start}")
        token = match.group()
        if token == '"':
            close = text.find('"', match.end())
            if close < 0:
                raise CannotRun("unterminated Liberty string")
            position = close + 1
            continue
        if token == "/*":
            close = text.find("*/", match.end())
            if close < 0:
                raise CannotRun("unterminated Liberty comment")
            position = close + 2
            continue
        depth += 1 if token == "{" else -1
        position = match.end()
        if depth == 0:
            return position


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.inputs = []
        self.outputs = {}
        for match in PIN.finditer(text):
            body = text[match.end():group_end(text, match.end() - 1)]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
            if not direction:
                raise CannotRun(f"pin {match.group(1)} of {name} has no direction")
            if direction.group(1) == "input":
                self.inputs.append(match.group(1))
            elif direction.group(1) == "output":
                self.outputs[match.group(1)] = function.group(1) if function else None
            elif direction.group(1) != "internal":
                raise CannotRun(f"pin {match.group(1)} of {name} is {direction.group(1)}")
        self.sequential = bool(STATE.search(text))
        self.combinational = not self.sequential and all(self.outputs.values())
        self.ff = FF.search(text)

    def output_polarity(self, pin):
        """0 when the pin gives the value sampled from D, 1 when it gives its complement."""
        if not self.ff or "D" not in self.inputs:
            raise CannotRun(f"{self.name} is not a D flip-flop")
        body = self.text[self.ff.end():group_end(self.text, self.ff.end() - 1)]
        next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', body)
        if not next_state or not self.outputs.get(pin):
            raise CannotRun(f"{self.name} has no next_state or no function on {pin}")
        values = []
        for data in (0, 1):
            stored = evaluate(next_state.group(1), {name: 0 for name in self.inputs} | {"D": data})
            values.append(evaluate(self.outputs[pin], {self.ff.group(1): stored, self.ff.group(2): 1 - stored}))
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        raise CannotRun(f"pin {pin} of {self.name} follows no polarity of D")


TOKEN = re.compile(r"\s*(\w+|[!'*&+|^()])")


def evaluate(expression, values):
    """Value of a Liberty Boolean function."""
    tokens = TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise CannotRun(f"cannot read Liberty function {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CannotRun(f"cannot read Liberty function {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CannotRun(f"unknown name {token!r} in Liberty function {expression!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = disjunction()
    if peek() is not None:
        raise CannotRun(f"cannot read Liberty function {expression!r}")
    return result


def read_liberty(paths, wanted, folder):
    """The wanted cells of the Liberty files, the first definition of each. Gzipped files are unpacked into folder."""
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"no Liberty file {path}")
        if path.suffix == ".gz":
            unpacked = folder / path.stem
            with gzip.open(path, "rb") as source, open(unpacked, "wb") as target:
                shutil.copyfileobj(source, target)
            path = unpacked
        text = path.read_text(errors="replace")
        found = 0
        for match in CELL.finditer(text):
            found += 1
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, text[match.start():group_end(text, match.end() - 1)])
        if not found:
            raise CannotRun(f"{path} holds no Liberty cell")
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, top, folder, yosys):
        if not Path(path).is_file():
            raise CannotRun(f"no netlist {path}")
        dump = folder / "netlist.json"
        run = subprocess.run([yosys, "-q", "-p", f'read_verilog "{path}"; write_json "{dump}"'],
                             capture_output=True, text=True)
        if run.returncode != 0 or not dump.is_file():
            raise CannotRun(f"yosys cannot read {path}: {(run.stderr or run.stdout).strip()[-400:]}")
        modules = json.loads(dump.read_text())["modules"]
        if top is None:
            used = {cell["type"] for module in modules.values() for cell in module["cells"].values()}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise CannotRun(f"{path} has {len(tops)} top modules: give --top")
            top = tops[0]
        if top not in modules:
            raise CannotRun(f"{path} has no module {top}")
        module = modules[top]
        self.top = top
        self.ports = {name: port for name, port in module["ports"].items()}
        self.cells = {name: (cell["type"], cell["connections"]) for name, cell in module["cells"].items()}
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.names.setdefault(bit, label)

    def connect(self, library):
        """Drivers and readers of every net, from the directions of the Liberty pins. Every pin of a cell
        that the Liberty files lack counts as a reader."""
        self.library = library
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            cell = library.get(kind)
            for pin, bits in pins.items():
                for bit in bits:
                    if cell is not None and pin in cell.outputs:
                        if bit in self.driver:
                            raise CannotRun(f"net {self.label(bit)} has two drivers")
                        self.driver[bit] = (name, pin)
                    elif cell is None or pin in cell.inputs:
                        self.readers[bit].append((name, pin))

    def label(self, bit):
        return self.names.get(bit, str(bit))

    def port_bit(self, name):
        port = self.ports.get(name)
        if not port or port["direction"] != "input" or len(port["bits"]) != 1:
            raise CannotRun(f"{self.top} has no one-bit input {name}")
        return port["bits"][0]

    def cell(self, name):
        return self.library.get(self.cells[name][0])

    def combinational(self, name):
        cell = self.cell(name)
        return cell is not None and cell.combinational

    def output_bits(self, name):
        kind, pins = self.cells[name]
        return [bit for pin in self.library[kind].outputs for bit in pins.get(pin, []) if not isinstance(bit, str)]

    def input_bits(self, name):
        kind, pins = self.cells[name]
        return [pins.get(pin, []) for pin in self.library[kind].inputs]

    def fanout(self, bits, stops=()):
        """Pins of sequential or unknown cells reached from bits through combinational cells, short of stops."""
        seen, front, ends = set(), list(bits), set()
        while front:
            bit = front.pop()
            if bit in stops:
                continue
            for name, pin in self.readers.get(bit, []):
                if not self.combinational(name):
                    ends.add((name, pin))
                elif name not in seen:
                    seen.add(name)
                    front.extend(self.output_bits(name))
        return ends


# CONE
class Cone:
    """The nets where the raw reset meets the last flop of one synchronizer, through combinational cells only."""

    def __init__(self, netlist, instance, reset, test_mode):
        self.netlist = netlist
        self.instance = instance
        self.reset = reset
        self.reset_bit = netlist.port_bit(reset)
        self.test_bit = netlist.port_bit(test_mode)

        prefixes = (instance + ".", instance + "/")
        flops = [name for name in netlist.cells if name.startswith(prefixes)
                 and netlist.cell(name) is not None and netlist.cell(name).sequential]
        if not flops:
            raise CannotRun(f"no flops under {instance}")
        last = [name for name in flops
                if not {end for end, _ in netlist.fanout(netlist.output_bits(name))} & (set(flops) - {name})]
        if len(last) != 1:
            raise CannotRun(f"{instance} has {len(last)} flops that feed no other of its flops: {', '.join(last)}")
        self.flop = last[0]
        if not {end for end, _ in netlist.fanout([self.reset_bit])} & set(flops):
            raise CannotRun(f"{reset} does not reach the flops of {instance}")

        kind, pins = netlist.cells[self.flop]
        cell = netlist.library[kind]
        self.flop_pins = {}
        for pin in cell.outputs:
            for bit in pins.get(pin, []):
                self.flop_pins[bit] = (pin, cell.output_polarity(pin))
        if not self.flop_pins:
            raise CannotRun(f"{self.flop} drives no net")

        self.leaves = {self.reset_bit, self.test_bit} | set(self.flop_pins)
        self.support_memo = {}
        self.nets = []
        seen, front = set(), list(self.flop_pins)
        while front:
            bit = front.pop()
            for name, _ in netlist.readers.get(bit, []):
                if not netlist.combinational(name):
                    continue
                for output in netlist.output_bits(name):
                    if output in seen or self.support(output) is None:
                        continue
                    seen.add(output)
                    front.append(output)
                    if self.reset_bit in self.support(output):
                        self.nets.append(output)
        if not self.nets:
            raise CannotRun(f"no net of {instance} combines {reset} with {self.flop}")
        candidates = set(self.nets)
        self.escapes = sorted(end for end in netlist.fanout([self.reset_bit], candidates) if end[0] not in flops)
        self.outputs = [bit for bit in self.nets
                        if not any(b in candidates for bits in netlist.input_bits(netlist.driver[bit][0]) for b in bits)]

        self.cells = set()
        front = list(self.nets)
        while front:
            bit = front.pop()
            if bit in self.leaves or isinstance(bit, str):
                continue
            name = netlist.driver[bit][0]
            if name not in self.cells:
                self.cells.add(name)
                front.extend(b for bits in netlist.input_bits(name) for b in bits)

    def support(self, bit, active=None):
        """Leaves of the net's combinational cone, or None when a leaf is no raw reset, test_mode or flop pin."""
        if bit in self.support_memo:
            return self.support_memo[bit]
        if bit in ("0", "1"):
            return frozenset()
        if isinstance(bit, str):
            return None
        if bit in self.leaves:
            return frozenset([bit])
        driver = self.netlist.driver.get(bit)
        active = active if active is not None else set()
        if not driver or not self.netlist.combinational(driver[0]) or bit in active:
            self.support_memo[bit] = None
            return None
        active.add(bit)
        leaves = set()
        for bits in self.netlist.input_bits(driver[0]):
            if len(bits) != 1:
                leaves = None
                break
            below = self.support(bits[0], active)
            if below is None:
                leaves = None
                break
            leaves |= below
        active.discard(bit)
        self.support_memo[bit] = None if leaves is None else frozenset(leaves)
        return self.support_memo[bit]

    def verilog(self):
        """The cone as a module, and a proof module that holds two copies, one with a second raw reset."""
        netlist = self.netlist
        wire = lambda bit: f"1'b{bit}" if isinstance(bit, str) else f"n{bit}"
        internal = sorted({bit for name in self.cells for bit in netlist.output_bits(name)} | self.leaves)
        lines = ["module cone (test_mode, raw_reset, flop_value, out);",
                 "  input test_mode;", "  input raw_reset;", "  input flop_value;",
                 f"  output [{len(self.nets) - 1}:0] out;"]
        lines += [f"  wire n{bit};" for bit in internal]
        lines += [f"  assign n{self.reset_bit} = raw_reset;", f"  assign n{self.test_bit} = test_mode;"]
        for bit, (_, polarity) in sorted(self.flop_pins.items()):
            lines.append(f"  assign n{bit} = {'~' if polarity else ''}flop_value;")
        for index, name in enumerate(sorted(self.cells)):
            kind, pins = netlist.cells[name]
            cell = netlist.library[kind]
            used = [f".{pin}({wire(pins[pin][0])})" for pin in cell.inputs]
            used += [f".{pin}({wire(pins[pin][0])})" for pin in cell.outputs if pins.get(pin)]
            lines.append(f"  {kind} c{index} ({', '.join(used)});")
        lines += [f"  assign out[{index}] = {wire(bit)};" for index, bit in enumerate(self.nets)]
        lines += ["endmodule", ""]

        count = len(self.nets)
        lines += ["module proof (test_mode, raw_reset, other_reset, flop_value, net, other_net, independent, same, inverse);",
                  "  input test_mode;", "  input raw_reset;", "  input other_reset;", "  input flop_value;",
                  f"  output [{count - 1}:0] net;", f"  output [{count - 1}:0] other_net;",
                  f"  output [{count - 1}:0] independent;", f"  output [{count - 1}:0] same;",
                  f"  output [{count - 1}:0] inverse;",
                  "  cone first (.test_mode(test_mode), .raw_reset(raw_reset), .flop_value(flop_value), .out(net));",
                  "  cone second (.test_mode(test_mode), .raw_reset(other_reset), .flop_value(flop_value), .out(other_net));",
                  "  assign independent = ~(net ^ other_net);",
                  f"  assign same = ~(net ^ {{{count}{{flop_value}}}});",
                  f"  assign inverse = net ^ {{{count}{{flop_value}}}};",
                  "endmodule", ""]
        return "\n".join(lines)


# PROOF
def prove(cone, folder, yosys):
    """Per net and check (independent, same, inverse): whether it was proved, and the counterexample if not."""
    folder.mkdir(parents=True, exist_ok=True)
    kinds = sorted({cone.netlist.cells[name][0] for name in cone.cells})
    with open(folder / "cone.lib", "w") as stream:
        stream.write("library (cone) {\n")
        for kind in kinds:
            stream.write(cone.netlist.library[kind].text + "\n")
        stream.write("}\n")
    (folder / "cone.v").write_text(cone.verilog())

    checks = [(index, check) for index in range(len(cone.nets)) for check in ("independent", "same", "inverse")]
    script = ["read_liberty cone.lib", "read_verilog cone.v", "hierarchy -check -top proof", "flatten",
              "select -assert-none proof/t:* proof/t:$* %d"]
    for index, check in checks:
        show = " ".join(f"-show {signal}" for signal in
                        ("test_mode", "raw_reset", "other_reset", "flop_value", f"net[{index}]", f"other_net[{index}]"))
        script.append(f"tee -q -o {check}_{index}.log sat -prove {check}[{index}] 1 -set test_mode 0 {show} proof")
    (folder / "proof.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run([yosys, "-q", "-s", "proof.ys"], cwd=folder, capture_output=True, text=True)
    if run.returncode != 0:
        raise CannotRun(f"yosys proof failed to run: {(run.stderr or run.stdout).strip()[-400:]}")

    results = {}
    for index, check in checks:
        log = (folder / f"{check}_{index}.log").read_text()
        if "SAT proof finished - no model found: SUCCESS!" in log:
            results[index, check] = (True, {})
        elif "SAT proof finished - model found: FAIL!" in log:
            rows = re.findall(r"^\s+\\(\w+)(?: (\[\d+\]))?\s+\S+\s+\S+\s+([01x]+)\s*$",
                              log.split("Signal Name", 1)[-1], re.M)
            results[index, check] = (False, {name + select: value for name, select, value in rows})
        else:
            raise CannotRun(f"no verdict in {folder / f'{check}_{index}.log'}")
    return results


def report(cone, results):
    netlist = cone.netlist
    flop_kind = netlist.cells[cone.flop][0]
    pins = ", ".join(f"{pin} {'inverts' if polarity else 'follows'} D" for pin, polarity in cone.flop_pins.values())
    print(f"{cone.instance}: last flop {cone.flop} ({flop_kind}, {pins})")
    print(f"  {len(cone.nets)} net(s) combine {cone.reset} with it, through {len(cone.cells)} cell(s)")
    failed = bool(cone.escapes)
    if cone.escapes:
        print(f"  FAIL    {cone.reset} reaches {len(cone.escapes)} pin(s) other than the synchronizer's flops "
              f"and these nets: {', '.join(f'{name}/{pin}' for name, pin in cone.escapes[:10])}")
    else:
        print(f"  checked {cone.reset} reaches nothing but the synchronizer's flops and these nets")
    copies = {"following the sampled D": 0, "its complement": 0, "neither": 0}
    for index, bit in enumerate(cone.nets):
        name = netlist.label(bit)
        driver = netlist.driver[bit][0]
        role = "bypass output" if bit in cone.outputs else "copy"
        where = f"{role} {name} ({netlist.cells[driver][0]} {driver}, {len(netlist.readers.get(bit, []))} readers)"
        independent, independent_rows = results[index, "independent"]
        same, same_rows = results[index, "same"]
        inverse, _ = results[index, "inverse"]
        relation = ("follows the flop's sampled D" if same else
                    "follows the complement of the flop's sampled D" if inverse else None)

        if independent and role == "copy":
            copies["following the sampled D" if same else "its complement" if inverse else "neither"] += 1
            continue
        if independent and relation:
            print(f"  proved  {where}: with test_mode = 0 it {relation} and does not depend on {cone.reset}")
            continue

        failed = True
        if not independent:
            rows = independent_rows
            print(f"  FAIL    {where} depends on {cone.reset} with test_mode = 0")
            print(f"    counterexample: test_mode={rows.get('test_mode')} D={rows.get('flop_value')} "
                  f"{cone.reset}={rows.get('raw_reset')} gives {name}={rows.get(f'net[{index}]')}, "
                  f"{cone.reset}={rows.get('other_reset')} gives {name}={rows.get(f'other_net[{index}]')}")
        if not relation and role == "bypass output":
            rows = same_rows
            print(f"  FAIL    {where} follows neither the flop's sampled D nor its complement with test_mode = 0")
            print(f"    counterexample: test_mode={rows.get('test_mode')} D={rows.get('flop_value')} "
                  f"{cone.reset}={rows.get('raw_reset')} gives {name}={rows.get(f'net[{index}]')}")
    if any(copies.values()):
        relations = ", ".join(f"{relation}: {count}" for relation, count in copies.items() if count)
        count = sum(copies.values())
        print(f"  proved  {count} {'copy' if count == 1 else 'copies'} of it: with test_mode = 0 none depends on "
              f"{cone.reset} ({relations})")
    return failed


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(
        description="Prove that with test_mode = 0 each reset synchronizer's output is its last flop and not its raw reset.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .gz allowed; repeat")
    parser.add_argument("--synchronizer", action="append", required=True, metavar="INSTANCE=PORT",
                        help="synchronizer instance and its raw reset port; repeat")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--top")
    parser.add_argument("--work", help="folder kept for the proof files")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    try:
        if shutil.which(arguments.yosys) is None:
            raise CannotRun(f"no {arguments.yosys}")
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            work = Path(arguments.work) if arguments.work else scratch / "work"
            work.mkdir(parents=True, exist_ok=True)

            netlist = Netlist(Path(arguments.netlist).resolve(), arguments.top, scratch, arguments.yosys)
            kinds = {kind for kind, _ in netlist.cells.values()}
            library = read_liberty(arguments.liberty, kinds, scratch)
            netlist.connect(library)
            unknown = sorted(kinds - set(library))
            print(f"{arguments.netlist}: {netlist.top}, {len(netlist.cells)} cells"
                  + (f", black boxes: {', '.join(unknown)}" if unknown else ""))

            failed = False
            for item in arguments.synchronizer:
                instance, _, reset = item.partition("=")
                if not reset:
                    raise CannotRun(f"--synchronizer {item} names no reset port")
                cone = Cone(netlist, instance, reset, arguments.test_mode)
                results = prove(cone, work / instance.replace("/", "."), arguments.yosys)
                failed |= report(cone, results)
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
        return 2
    print("FAIL reset bypass proof" if failed else "PASS reset bypass proof")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
