#!/usr/bin/env python3
# ============================================================================
# scan_break_chain.py : deliberate test bug, one open scan chain link
# ============================================================================

# Deliberate test bug for the scan check. Copies a netlist and ties the
# scan input of one chained flop low, so the chain past it shifts zeros.
# The flop is the middle one, by name, of those whose SCD comes from
# another flop's Q.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\((.*?)\)", re.S)

q_nets = set()
links = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    q_nets.add(pins.get("Q"))
    links.append((match.group(2).strip(), pins.get("SCD"), match))

links = sorted((name, scd, match) for name, scd, match in links if scd in q_nets)
name, scd, match = links[len(links) // 2]

body = match.group(0)
broken = body.replace(f".SCD({scd}", ".SCD(1'b0", 1)
text = text[:match.start()] + broken + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_break_chain: SCD of {name} tied low, was {scd}")
