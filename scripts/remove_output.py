#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Copies a flat netlist with one output port of the top turned into a wire.
source, target, module, port = sys.argv[1:5]
text = Path(source).read_text()

header = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"remove_output: no module {module} in {source}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"remove_output: {module} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = r"\boutput\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;"
text, count = re.subn(declaration, lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_output: no output declaration of {port}")
Path(target).write_text(text)
