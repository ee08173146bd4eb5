#!/usr/bin/env python3

import itertools
import pathlib
import sys

CHECK_BITS = 8
DATA_BITS = 64
CODE_BITS = DATA_BITS + CHECK_BITS


def columns():
    result = []

    # DATA COLUMNS OF WEIGHT 3
    for rows in itertools.combinations(range(CHECK_BITS), 3):
        result.append(sum(1 << r for r in rows))

    # DATA COLUMNS OF WEIGHT 5
    for first in range(CHECK_BITS):
        rows = [(first + step) % CHECK_BITS for step in range(5)]
        result.append(sum(1 << r for r in rows))

    # CHECK COLUMNS
    for r in range(CHECK_BITS):
        result.append(1 << r)

    return result


def check(code_columns):
    assert len(code_columns) == CODE_BITS
    assert len(set(code_columns)) == CODE_BITS
    assert all(bin(c).count("1") % 2 == 1 for c in code_columns)
    for r in range(CHECK_BITS):
        data_ones = sum(1 for c in code_columns[:DATA_BITS] if c >> r & 1)
        assert data_ones == 26, (r, data_ones)

    # Odd columns that are all distinct give distance 4, so every double
    # error leaves a nonzero even syndrome. Check it anyway.
    for a, b in itertools.combinations(code_columns, 2):
        syndrome = a ^ b
        assert syndrome != 0 and bin(syndrome).count("1") % 2 == 0


def rule(width):
    return "=" * width


def render(code_columns):
    lines = [".. This file is written by doc/gen_hmatrix.py. Run the script to change it.", ""]

    # ROWS OF H
    lines.append("Rows of H, code bit 0 on the left, in groups of eight bits:")
    lines.append("")
    lines.append("::")
    lines.append("")
    for r in range(CHECK_BITS):
        bits = "".join(str(c >> r & 1) for c in code_columns)
        groups = " ".join(bits[i:i + 8] for i in range(0, CODE_BITS, 8))
        lines.append(f"  s{r}  {groups}")
    lines.append("")

    # COLUMNS OF H
    lines.append("Column of every code bit as a syndrome value (bit r of the value is row r):")
    lines.append("")
    per_line = 4
    height = CODE_BITS // per_line
    header = []
    for _ in range(per_line):
        header += ["bit", "syndrome"]
    widths = [5, 8] * per_line
    border = "  ".join(rule(w) for w in widths)
    lines.append(border)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(border)
    for i in range(height):
        cells = []
        for j in range(per_line):
            k = i + j * height
            cells += [str(k), f"0x{code_columns[k]:02X}"]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines.append(border)
    lines.append("")

    # CHECK BIT EQUATIONS
    lines.append("Data bits that each check bit covers (26 each):")
    lines.append("")
    covered = []
    for r in range(CHECK_BITS):
        covered.append(" ".join(str(k) for k in range(DATA_BITS) if code_columns[k] >> r & 1))
    eq_border = rule(5) + "  " + rule(max(len(text) for text in covered))
    lines.append(eq_border)
    lines.append("check  data bits")
    lines.append(eq_border)
    for r, text in enumerate(covered):
        lines.append(f"{r:<5}  {text}")
    lines.append(eq_border)
    lines.append("")
    return "\n".join(lines)


def main():
    code_columns = columns()
    check(code_columns)
    target = pathlib.Path(__file__).resolve().parent / "hmatrix.rst"
    if len(sys.argv) > 1:
        target = pathlib.Path(sys.argv[1])
    target.write_text(render(code_columns))


if __name__ == "__main__":
    main()
