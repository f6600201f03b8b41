#!/usr/bin/env python3
# copies a Liberty model with every setup value of fe0_data[0] raised by 0.1 ns
import re
import sys
from pathlib import Path

source, output = map(Path, sys.argv[1:3])
text = source.read_text()
pin = re.search(r'pin\("fe0_data\[0\]"\)\s*\{', text)
if not pin:
    sys.exit(f"no pin fe0_data[0] in {source}")
end = text.index("\n    pin(", pin.end())
body = text[pin.start():end]
setup = re.search(r"timing_type : setup_rising;(.*?)\n      \}", body, re.S)
if not setup:
    sys.exit(f"no setup arc on fe0_data[0] in {source}")
moved = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.1:.5f}", setup.group(1))
body = body[:setup.start(1)] + moved + body[setup.end(1):]
output.write_text(text[:pin.start()] + body + text[end:])
print(f"moved the setup of fe0_data[0] by 0.1 ns in {output}")
