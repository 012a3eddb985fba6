#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The placed netlist's scan outputs are left out of the equivalence check: the reference ties them low.
text = Path(sys.argv[1]).read_text()
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out;\n", "", text, flags=re.MULTILINE)
text = re.sub(r"\bscan_out\[(\d+)\]", r"scan_out_cut_\1", text)
text = re.sub(r"\bscan_out\b", "scan_out_cut", text)
declarations = "".join(f"  wire scan_out_cut_{index};\n" for index in range(16))
text = re.sub(r"(^module sbec\b.*?;\n)", lambda match: match.group(1) + declarations, text, count=1, flags=re.MULTILINE | re.DOTALL)
Path(sys.argv[2]).write_text(text)
