#!/usr/bin/env python3
"""A copy of a patched netlist for the equivalence proof: the spares that the patch left unused are
taken out (their outputs are open, so nothing reads them), and the spare flop that became a register
of the RTL takes that register's name, so that the prover pairs it by name as it pairs every other."""
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: proof_netlist.py NETLIST USED_SPARES ROLE REGISTER OUT")
netlist, used_path, role, register, out = sys.argv[1:]

used = {}
for line in open(used_path):
    fields = line.split()
    if len(fields) >= 2:
        used[fields[0]] = fields[1]
flops = [name for name, what in used.items() if what == role]
if len(flops) != 1:
    sys.exit(f"expected one used spare as {role}, found {len(flops)}")

text = open(netlist).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
removed = 0
kept = []
position = 0
for match in statement.finditer(text):
    master, name = match.group(1), match.group(2).lstrip("\\")
    if name.startswith("spare_") and name not in used and not master.startswith("TIE"):
        kept.append(text[position:match.start()])
        position = match.end()
        removed += 1
kept.append(text[position:])
text = "".join(kept)

escaped = "\\" + register + " "
count = len(re.findall(r"\b" + re.escape(flops[0]) + r"\s*\(", text))
if count != 1:
    sys.exit(f"spare {flops[0]} found {count} times")
text = re.sub(r"\b" + re.escape(flops[0]) + r"(\s*\()", lambda m: escaped + m.group(1), text)
open(out, "w").write(text)
print(f"unused spares taken out: {removed}; {flops[0]} named {register}")
