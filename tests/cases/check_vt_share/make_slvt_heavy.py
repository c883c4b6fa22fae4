#!/usr/bin/env python3
# Writes a copy of a netlist with every LVT cell turned into its SLVT twin, so
# that far more than 28% of the cells are SLVT. The copy is a generated test
# input and goes into the build folder, never into the repository.
import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
text, count = re.subn(r"\b(\w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text)
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{count} LVT cells turned into SLVT")
