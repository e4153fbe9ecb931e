#!/usr/bin/env python3
#------------------------------------------------------------------
# changed_nets.py  Nets whose routing differs between two DEFs
#------------------------------------------------------------------
import sys


def routing(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            if name is None:
                continue
            if "+ ROUTED" in text or text.startswith("NEW") or lines:
                lines.append(text)
            if text.endswith(";"):
                nets[name] = "\n".join(lines)
                name = None
    sys.exit(f"changed_nets: no complete NETS section in {path}")


before = routing(sys.argv[1])
after = routing(sys.argv[2])
if not before or not after:
    sys.exit("changed_nets: a DEF holds no nets")
print(" ".join(name for name, wires in after.items() if before.get(name) != wires))
