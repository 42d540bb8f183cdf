#!/usr/bin/env python3
"""Turns one output port of a flat netlist into an internal wire."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_output_port.py PORT IN.v OUT.v")
port, source, target = sys.argv[1:]
text = open(source).read()

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, declarations = declaration.subn(lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";", text, count=1)

header_end = text.index(");")
header = text[:header_end]
listed = re.compile(r",\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,")
header, listings = listed.subn("", header, count=1)

if declarations != 1 or listings != 1:
    sys.exit(f"drop_output_port.py: output {port} not found once in {source}")
open(target, "w").write(header + text[header_end:])
