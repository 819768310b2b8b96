#!/usr/bin/env python3
# Turn one output port of a flat netlist into a plain wire.
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of {source}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {port};", text)
if count != 1:
    sys.exit(f"drop_port: {count} declarations of output {port} in {source}")

open(target, "w").write(text)
