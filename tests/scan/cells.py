#!/usr/bin/env python3
import pathlib
import re
import sys

# The kit ships models for the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT ones under the other suffix. The
# flops and clock gates come from cell_models.sv instead of the kit's file.
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
SUFFIXES = ("R", "L", "SL")


def main():
    model_dir = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    text = []
    for group in GROUPS:
        matches = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            sys.exit(f"cells.py: no {group} models in {model_dir}")
        source = matches[0].read_text()
        for suffix in SUFFIXES:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source))
    output.write_text("\n".join(text))


if __name__ == "__main__":
    main()
