#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{}.,;:#=+\-~&|^!?<>*/])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}

# ASAP7 cell names end in the threshold: R, L, SL (SLVT) or SRAM.
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class CannotRun(Exception):
    pass


def tokens(path):
    text = path.read_text()
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(path):
    """Yields (line, [token values]) for each statement, with endmodule as a statement of its own."""
    current = []
    for kind, value, line in tokens(path):
        if kind == "name" and value == "endmodule" and not current:
            yield line, [value]
            continue
        current.append((value, line))
        if value == ";":
            yield current[0][1], [token for token, _ in current]
            current = []
    if current:
        raise CannotRun(f"{path}:{current[0][1]}: statement without an end")


def closing(words, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(words)):
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def modules(path):
    """{module: Counter of instance masters} for each module in a structural netlist."""
    found = {}
    current = None
    for line, words in statements(path):
        where = f"{path}:{line}"
        if words[0] == "module":
            if current is not None or len(words) < 3:
                raise CannotRun(f"{where}: unexpected module header")
            current = found.setdefault(words[1], Counter())
            continue
        if words[0] == "endmodule":
            if current is None:
                raise CannotRun(f"{where}: endmodule outside a module")
            current = None
            continue
        if current is None:
            raise CannotRun(f"{where}: statement outside a module")
        if words[0] in DECLARATIONS:
            continue

        # INSTANCE
        # MASTER [#(...)] NAME [range] (connections);
        index = 1
        if words[index:index + 2] == ["#", "("]:
            index = closing(words, index + 1) + 1
            if index == 0:
                raise CannotRun(f"{where}: unbalanced parameter list")
        name_at = index
        index += 1
        if index < len(words) and words[index] == "[":
            index = words.index("]", index) + 1 if "]" in words[index:] else len(words)
        if (not re.match(r"^[A-Za-z_\\]", words[0]) or name_at >= len(words)
                or not re.match(r"^[A-Za-z_\\]", words[name_at])
                or index >= len(words) or words[index] != "("
                or closing(words, index) != len(words) - 2):
            raise CannotRun(f"{where}: cannot read statement '{' '.join(words[:6])} ...'")
        current[words[0].removeprefix("\\")] += 1
    if current is not None:
        raise CannotRun(f"{path}: module without endmodule")
    if not found:
        raise CannotRun(f"{path}: no module")
    return found


def count_level(level, path, macros):
    """Counter of thresholds over the level's cells, through any submodules of its own netlist."""
    found = modules(path)
    if level not in found:
        raise CannotRun(f"{path} has no module {level}")
    totals = Counter()

    def walk(module, copies, trail):
        if module in trail:
            raise CannotRun(f"{path}: module {module} instantiates itself")
        for master, number in found[module].items():
            cell = CELL.match(master)
            if master in found:
                walk(master, copies * number, trail + (module,))
            elif master in macros:
                totals["macro"] += copies * number
            elif cell and cell["base"].startswith(PHYSICAL):
                totals["physical"] += copies * number
            elif cell:
                totals[cell["vt"]] += copies * number
            else:
                raise CannotRun(f"{path}: {master} in {module} is neither a kit cell nor a known macro")

    walk(level, 1, ())
    return totals


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells at each level, from its final netlist.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--macro", action="append", default=[], help="a master counted as a macro, not a cell")
    parser.add_argument("--figures", type=Path, help="TSV file for the summary")
    arguments = parser.parse_args()

    try:
        levels = []
        for entry in arguments.netlists:
            level, separator, path = entry.partition("=")
            if not separator or not level or not path:
                raise CannotRun(f"'{entry}' is not LEVEL=NETLIST")
            levels.append((level, Path(path)))
        for level, path in levels:
            if not path.is_file():
                raise CannotRun(f"cannot read {path}")
        # Each level's other levels stand in its netlist as macros.
        names = {level for level, _ in levels}
        counts = [(level, count_level(level, path, set(arguments.macro) | (names - {level})))
                  for level, path in levels]
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print(f"cannot run: {error}")
        return 2

    missed = 0
    rows = []
    for level, totals in counts:
        cells = totals["R"] + totals["L"] + totals["SL"] + totals["SRAM"]
        if cells == 0:
            print(f"cannot run: {level} has no cells")
            return 2
        share = 100.0 * totals["SL"] / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict:4}  {level:15} SLVT {totals['SL']:7,} of {cells:7,} cells  {share:5.1f}%  "
              f"(RVT {totals['R']:,}, LVT {totals['L']:,}, SRAM {totals['SRAM']:,})  at most {LIMIT_PCT:g}%")
        rows.append(f"{level}\t{cells}\t{totals['R']}\t{totals['L']}\t{totals['SL']}\t{totals['SRAM']}\t"
                    f"{share:.2f}\t{LIMIT_PCT:g}\t{verdict.lower()}")

    if arguments.figures:
        arguments.figures.parent.mkdir(parents=True, exist_ok=True)
        arguments.figures.write_text("level\tcells\trvt\tlvt\tslvt\tsram\tslvt_pct\tlimit_pct\tverdict\n"
                                     + "\n".join(rows) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
