#!/usr/bin/env python3
"""Cell counts of a Yosys stat report: total, buffers, inverters, flops, SLVT, area."""
import re
import sys

for path in sys.argv[1:]:
    text = open(path).read()
    # The last module block is the top, or the design hierarchy summary.
    counts = {}
    for number, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+)$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(number)
    total = sum(counts.values())
    buffers = sum(n for c, n in counts.items() if c.startswith(("BUF", "HB")))
    inverters = sum(n for c, n in counts.items() if c.startswith("INV"))
    flops = sum(n for c, n in counts.items() if c.startswith(("DFF", "SDF")))
    gates = sum(n for c, n in counts.items() if c.startswith("ICG"))
    slvt = sum(n for c, n in counts.items() if c.endswith("_SL"))
    area = re.findall(r"Chip area for (?:module|top module) '\\?(\S+)': ([\d.]+)", text)
    print(f"{path}: {total} cells, {total - buffers} without buffers ({buffers} buffers, "
          f"{inverters} inverters), {flops} flops, {gates} clock gates, SLVT {100.0 * slvt / max(total, 1):.1f}%, "
          f"area {area[-1][1] if area else '?'} um2")
