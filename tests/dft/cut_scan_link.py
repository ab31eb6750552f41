#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: cut_scan_link.py NETLIST OUTPUT FLOP_INDEX")
source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# Tie the scan input of the n-th scan flop low, so that its chain breaks there.
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[index]
body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"{flop.group(1)} has {count} SCD connections")
open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
print(f"cut the scan input of {flop.group(1).strip()}")
