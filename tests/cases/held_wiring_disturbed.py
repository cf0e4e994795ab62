#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5 or sys.argv[2] not in ("held", "layer", "grid"):
    print("usage: held_wiring_disturbed.py FINAL.def held|layer|grid CHANGED.txt OUTPUT.def", file=sys.stderr)
    sys.exit(2)
final, case, listing, output = sys.argv[1:]
with open(listing) as handle:
    changed = {line.strip() for line in handle if line.strip()}

# held moves the first straight M2 or M3 wire of a held net by one track (36 nm) across its direction,
# layer gives the first changed net an M8 wire above its first point, and grid moves the first M8 stripe
# of the power grid by one M8 track (80 nm)
wire = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M[23] )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
first_point = re.compile(r"^\s+\+ ROUTED M\d+ (?:TAPER )?\( (\d+) (\d+)")
stripe = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M8 \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\d+) (\d+) \)(.*)$")
section = None
name = None
done = None
lines = []
with open(final) as handle:
    for line in handle:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section and done is None:
            if line.lstrip().startswith("- "):
                name = words[1]
            if case == "held" and section == "NETS" and name not in changed:
                found = wire.match(line.rstrip("\n"))
                if found and "*" in found.group(4, 5):
                    start, x1, y1, x2, y2, rest = found.groups()
                    if x2 == "*":
                        x1 = str(int(x1) + 36)
                    else:
                        y1 = str(int(y1) + 36)
                    done = f"{name} {line.strip()}"
                    line = f"{start}( {x1} {y1} ) ( {x2} {y2} ){rest}\n"
            elif case == "layer" and section == "NETS" and name in changed:
                found = first_point.match(line)
                if found:
                    x, y = found.groups()
                    done = f"{name} NEW M8 ( {x} {y} ) ( {int(x) + 400} * )"
                    line = line.rstrip("\n") + f"\n      NEW M8 ( {x} {y} ) ( {int(x) + 400} * )\n"
            elif case == "grid" and section == "SPECIALNETS":
                found = stripe.match(line.rstrip("\n"))
                if found:
                    start, x1, y1, x2, y2, rest = found.groups()
                    done = f"{name} {line.strip()}"
                    line = f"{start}( {x1} {int(y1) + 80} ) ( {x2} {int(y2) + 80} ){rest}\n"
        lines.append(line)
if done is None:
    print(f"nothing to disturb for the {case} case", file=sys.stderr)
    sys.exit(1)
with open(output, "w") as handle:
    handle.writelines(lines)
print(done)
