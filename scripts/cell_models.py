#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

FLAVORS = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    models = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(models.glob("asap7sc7p5t_*_RVT_*.v")) + [models / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        sys.exit(f"the kit's cell models are missing from {models}")

    # The kit models RVT only. The other flavors have the same functions, so each RVT module
    # is copied under their names, without the shared primitives, which must appear once.
    text = "".join(source.read_text() + "\n" for source in sources)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    flavored = [re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", cells, flags=re.M)
                for flavor in FLAVORS]

    count = len(re.findall(r"^module\s", cells, flags=re.M))
    if count < 200:
        sys.exit(f"only {count} cell modules found in {models}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text + "\n".join(flavored))
    print(f"{count} cells in {len(FLAVORS) + 1} flavors written to {arguments.output}")


if __name__ == "__main__":
    main()
