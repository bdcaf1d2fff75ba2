#!/usr/bin/env python3
import sys
from pathlib import Path

source, folder = Path(sys.argv[1]), Path(sys.argv[2])
garbled_line = 1000
folder.mkdir(parents=True, exist_ok=True)
lines = source.read_text().splitlines(keepends=True)

# a cut line, as a truncated write would leave it
garbled = list(lines)
garbled[garbled_line - 1] = garbled[garbled_line - 1].rsplit("\t", 2)[0] + "\t0.0e-\n"
(folder / "garbled.tsv").write_text("".join(garbled))

# the first register of the table 1 mW higher in internal and total power, so the line stays consistent
shifted = list(lines)
shifted_instance = None
for index, line in enumerate(shifted):
    fields = line.rstrip("\n").split("\t")
    if "$_DFF" in fields[0] or "$_SDFF" in fields[0]:
        shifted_instance = fields[0]
        fields[2] = repr(float(fields[2]) + 1e-3)
        fields[5] = repr(float(fields[5]) + 1e-3)
        shifted[index] = "\t".join(fields) + "\n"
        break
else:
    sys.exit(f"no register in {source}")
(folder / "shifted.tsv").write_text("".join(shifted))
print(f"garbled line {garbled_line}, shifted {shifted_instance} by 1 mW")
