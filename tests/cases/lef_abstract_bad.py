#!/usr/bin/env python3
import re
import sys
from decimal import Decimal
from pathlib import Path

source, target, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
step = Decimal("0.005")
lines = source.read_text().splitlines(keepends=True)

# move the pin's first rectangle one manufacturing grid step along x
inside = False
for index, line in enumerate(lines):
    if line.strip() == f"PIN {pin}":
        inside = True
    elif inside and line.strip().startswith("RECT"):
        tokens = line.split()
        tokens[1] = str(Decimal(tokens[1]) + step)
        tokens[3] = str(Decimal(tokens[3]) + step)
        lines[index] = re.match(r"\s*", line).group(0) + " ".join(tokens) + "\n"
        break
else:
    sys.exit(f"no rectangle of pin {pin} in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"pin {pin}: {lines[index].strip()}")
