#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = "build/eco/kit/platform"
ROW_HEIGHT = 0.27

# The kit's cell LEFs give no pin directions, so cell outputs are known by name. read_netlist then
# refuses a net with two drivers or with loads and no driver.
CELL_OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PORT_UNITS = [(r"eng(\d+)_", r"g_engine[\1]"), (r"xlt_", "u_xlt_slice"), (r"ep_treq_", "u_treq_slice"),
              (r"ep_tcpl_", "u_tcpl_slice"), (r"ep_inv_", "u_inv_slice"), (r"ep_icpl_", "u_icpl_slice"),
              (r"apb_", "u_apb_slave")]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# Regions of the wide derivative in die coordinates (um), each a union of boxes on the row grid, with
# the units that the floorplan gives them. Together they hold every row exactly once.
WIDE_REGIONS = [
    ("clock", [(4.320, 119.610, 226.962, 120.690)], []),
    ("slices", [(125.010, 4.320, 245.700, 14.310)],
     ["u_xlt_slice", "u_treq_slice", "u_tcpl_slice", "u_inv_slice", "u_icpl_slice"]),
    ("engines", [(4.320, 4.320, 125.010, 26.460)], ["g_engine[0]", "g_engine[1]", "g_engine[2]", "g_engine[3]"]),
    ("way 0", [(4.320, 71.280, 49.760, 73.440)], ["u_lookup.g_way[0]"]),
    ("way 1", [(49.760, 71.280, 95.200, 73.440)], ["u_lookup.g_way[1]"]),
    ("way 2", [(95.200, 71.280, 140.640, 73.440)], ["u_lookup.g_way[2]"]),
    ("way 3", [(140.640, 71.280, 186.084, 73.440)], ["u_lookup.g_way[3]"]),
    ("tracker", [(110.160, 26.460, 125.010, 71.280), (125.010, 14.310, 186.084, 71.280),
                 (186.084, 14.310, 226.962, 119.610), (226.962, 14.310, 245.700, 34.560)],
     ["u_tracker", "u_park", "u_invalidate", "u_lookup L3"]),
    ("APB", [(4.320, 26.460, 18.360, 71.280)], ["u_apb_slave", "u_registers", "u_clk_reset", "u_apb_reset"]),
    ("middle", [(18.360, 26.460, 110.160, 71.280)], ["u_arbiter", "u_lookup"]),
]


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": None, "outputs": set(), "block": False}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    masters[name]["block"] = True
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name]["outputs"].add(pin)
                elif words == ["END", name]:
                    name = None
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def platform_lefs(platform):
    folder = os.path.join(platform, "lef")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(folder, "fakeram_256x*.lef")))


def area(masters, master, scan_size=False):
    twin = SCAN_TWIN.match(master)
    if scan_size and twin:
        master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
    if master not in masters or masters[master]["size"] is None:
        raise Unreadable(f"no size for master {master}")
    width, height = masters[master]["size"]
    return width * height


def read_netlist(path, masters):
    with open(path) as handle:
        text = handle.read()
    header_end = text.find(");", text.find("module "))
    if header_end < 0 or "endmodule" not in text:
        raise Unreadable(f"{path}: no module")
    body = text[header_end + 2:text.rindex("endmodule")]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)

    cells = {}
    drivers = {}
    loads = defaultdict(list)
    end = 0
    for match in INSTANCE.finditer(body):
        if body[end:match.start()].strip():
            raise Unreadable(f"{path}: cannot read {body[end:match.start()].strip()[:80]}")
        end = match.end()
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        if master not in masters:
            raise Unreadable(f"{path}: unknown master {master} of {name}")
        outputs = masters[master]["outputs"] or CELL_OUTPUTS
        cells[name] = master
        for pin, expression in CONNECTION.findall(connections):
            bits = expression.strip("{} ").split(",") if expression.startswith("{") else [expression]
            for net in (bit.strip().lstrip("\\") for bit in bits):
                if not net or re.match(r"^\d+'[bh]", net):
                    continue
                if pin not in outputs:
                    loads[net].append(name)
                elif net in drivers:
                    raise Unreadable(f"{path}: net {net} has two drivers")
                else:
                    drivers[net] = name
    if body[end:].strip():
        raise Unreadable(f"{path}: cannot read {body[end:].strip()[:80]}")
    for net in loads:
        if net not in drivers and ports.get(net) != "input":
            raise Unreadable(f"{path}: net {net} has loads and no driver")

    fanout = defaultdict(list)
    for net, driver in drivers.items():
        fanout[driver].extend(loads.get(net, []))
        if ports.get(net) == "output":
            fanout[driver].append(net)
    return cells, fanout


def named_unit(name):
    match = re.match(r"(g_engine\[\d+\]|u_lookup\.g_way\[\d+\])\.", name)
    if match:
        return match.group(1)
    if re.match(r"u_lookup\.(l3_|xlt_|g_xlt)", name):
        return "u_lookup L3"
    return name.split(".")[0]


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        match = re.match(pattern, port)
        if match:
            return match.expand(unit)
    return "(ports)"


def unnamed_order(cells, fanout):
    unnamed = [name for name in cells if name.startswith("_")]
    pending = Counter(load for name in unnamed for load in fanout[name] if load.startswith("_"))
    ready = [name for name in unnamed if pending[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in fanout[name]:
            if load.startswith("_"):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    if len(order) != len(unnamed):
        raise Unreadable(f"{len(unnamed) - len(order)} cells on combinational loops")
    return order


def assign_units(cells, fanout):
    unit = {name: named_unit(name) for name in cells if not name.startswith("_")}
    order = unnamed_order(cells, fanout)

    # unnamed cells from the registers back, by the unit of most of their loads
    ties = []
    for name in reversed(order):
        votes = Counter(unit[load] if load in unit else port_unit(load) for load in fanout[name])
        if not votes:
            unit[name] = "(unloaded)"
            continue
        top = max(votes.values())
        best = sorted(key for key, count in votes.items() if count == top)
        if len(best) > 1:
            # an even vote goes to the common parent, as u_lookup for two ways, else to the first name
            ties.append(name)
            parents = {key.split(".")[0] for key in best}
            unit[name] = parents.pop() if len(parents) == 1 else best[0]
        else:
            unit[name] = best[0]

    # lookup cells whose fan-in reads the banks of one way only
    ways = defaultdict(set)
    for name in cells:
        match = re.match(r"u_lookup\.g_way\[(\d+)\]\.", name)
        if match:
            for load in fanout[name]:
                ways[load].add(match.group(1))
    for name in order:
        for load in fanout[name]:
            if load.startswith("_") and ways[name]:
                ways[load] |= ways[name]
    split = 0
    for name in order:
        if unit[name] in ("u_lookup", "u_lookup L3") and len(ways[name]) == 1:
            unit[name] = f"u_lookup.g_way[{min(ways[name])}]"
            split += 1
    return unit, ties, split


def read_def(path):
    rows = []
    components = {}
    die = None
    scale = None
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(float(words[index]) / scale for index in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    if words[9] != "1":
                        raise Unreadable(f"{path}: row {words[1]} is not one site high")
                    rows.append((x / scale, y / scale, (x + count * step) / scale))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                raise Unreadable(f"{path}: cannot read component {' '.join(parts)[:80]}")
            place = None
            if "(" in parts:
                index = parts.index("(")
                place = (float(parts[index + 1]) / scale, float(parts[index + 2]) / scale)
            components[parts[1].replace("\\", "")] = (parts[2], place)
    if die is None or not rows:
        raise Unreadable(f"{path}: no DIEAREA or ROWS")
    if declared is None or len(components) != declared:
        raise Unreadable(f"{path}: {len(components)} components read, {declared} declared")
    return rows, components


def region_rows(boxes, rows):
    total = 0.0
    for x0, y0, x1, y1 in boxes:
        for row_x0, row_y, row_x1 in rows:
            dx = min(x1, row_x1) - max(x0, row_x0)
            dy = min(y1, row_y + ROW_HEIGHT) - max(y0, row_y)
            if dx > 0 and dy > 0:
                total += dx * dy
    return total


def regions_with_rows(rows):
    sizes = [(name, boxes, units, region_rows(boxes, rows)) for name, boxes, units in WIDE_REGIONS]
    all_rows = sum((x1 - x0) * ROW_HEIGHT for x0, _, x1 in rows)
    if abs(sum(size for *_, size in sizes) - all_rows) > 0.01:
        raise Unreadable(f"the regions hold {sum(size for *_, size in sizes):.2f} um2 of the {all_rows:.2f} um2 of rows")
    return sizes, all_rows


def region_of(x, y):
    for name, boxes, _ in WIDE_REGIONS:
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
            return name
    return "(outside)"


def report_units(args, masters):
    cells, fanout = read_netlist(args.netlist, masters)
    unit, ties, split = assign_units(cells, fanout)
    table = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, master in cells.items():
        line = table[unit[name]]
        line[0] += 1
        if masters[master]["block"]:
            line[3] += area(masters, master)
        else:
            line[1] += 1 if SCAN_TWIN.match(master) else 0
            line[2] += area(masters, master, scan_size=True)
    cell_total = sum(line[2] for line in table.values())
    macro_total = sum(line[3] for line in table.values())

    print(f"{'unit':<20} {'cells':>7} {'flops':>7} {'cells um2':>10} {'share':>6} {'macros um2':>10}")
    for name in sorted(table, key=lambda key: -table[key][2]):
        count, flops, cell_area, macro_area = table[name]
        print(f"{name:<20} {count:>7} {flops:>7} {cell_area:>10.1f} {100 * cell_area / cell_total:>5.1f}% "
              f"{macro_area:>10.1f}")
    print(f"{'total':<20} {len(cells):>7} {sum(line[1] for line in table.values()):>7} {cell_total:>10.1f} "
          f"{100.0:>5.1f}% {macro_total:>10.1f}")
    print(f"cells and macros {cell_total + macro_total:.1f} um2, flops at their scan size")
    print(f"{split} lookup cells read the banks of one way only and count with that way; "
          f"{len(ties)} cells ({sum(area(masters, cells[name]) for name in ties):.1f} um2) had their loads split evenly")
    if not args.rows:
        return

    rows, _ = read_def(args.rows)
    sizes, all_rows = regions_with_rows(rows)
    placed_units = {name for _, _, units in WIDE_REGIONS for name in units}
    print(f"\n{'region':<8} {'rows um2':>9} {'cells um2':>9} {'density':>8}  units")
    for name, _, units, rows_area in sizes:
        cell_area = sum(table[unit_name][2] for unit_name in units)
        print(f"{name:<8} {rows_area:>9.1f} {cell_area:>9.1f} {100 * cell_area / rows_area:>7.1f}%  {' '.join(units)}")
    print(f"{'all':<8} {all_rows:>9.1f} {cell_total:>9.1f} {100 * cell_total / all_rows:>7.1f}%")
    left = sorted(name for name in table if table[name][2] > 0 and name not in placed_units)
    if left:
        print(f"in no region: {', '.join(f'{name} {table[name][2]:.1f} um2' for name in left)}")


def report_placed(args, masters):
    rows, components = read_def(args.placed)
    sizes, all_rows = regions_with_rows(rows)
    unit = {}
    if args.netlist:
        cells, fanout = read_netlist(args.netlist, masters)
        unit, _, _ = assign_units(cells, fanout)

    placed = defaultdict(float)
    landed = defaultdict(lambda: defaultdict(float))
    for name, (master, place) in components.items():
        if master not in masters:
            raise Unreadable(f"{args.placed}: unknown master {master} of {name}")
        if masters[master]["block"]:
            continue
        if place is None:
            raise Unreadable(f"{args.placed}: {name} has no location")
        width, height = masters[master]["size"]
        region = region_of(place[0] + width / 2, place[1] + height / 2)
        placed[region] += width * height
        kind = unit.get(name, "(tap)" if master.startswith("TAPCELL") else "(added)")
        landed[kind][region] += width * height

    print(f"{'region':<8} {'rows um2':>9} {'cells um2':>9} {'density':>8}")
    for name, _, _, rows_area in sizes:
        print(f"{name:<8} {rows_area:>9.1f} {placed[name]:>9.1f} {100 * placed[name] / rows_area:>7.1f}%")
    if placed["(outside)"]:
        print(f"{'outside':<8} {'':>9} {placed['(outside)']:>9.1f}")
    print(f"{'all':<8} {all_rows:>9.1f} {sum(placed.values()):>9.1f} {100 * sum(placed.values()) / all_rows:>7.1f}%")
    if not unit:
        return

    names = [name for name, _, _ in WIDE_REGIONS] + (["(outside)"] if placed["(outside)"] else [])
    home = {unit_name: name for name, _, units in WIDE_REGIONS for unit_name in units}
    print("\nshare of each unit's placed area by region, percent (* the unit's own region)")
    print(f"{'unit':<20} {'um2':>7} " + " ".join(f"{name[:7]:>8}" for name in names))
    for kind in sorted(landed, key=lambda key: -sum(landed[key].values())):
        total = sum(landed[kind].values())
        shares = []
        for name in names:
            share = 100 * landed[kind][name] / total
            mark = "*" if home.get(kind) == name else " "
            shares.append(f"{share:>7.0f}{mark}" if share >= 0.5 or mark == "*" else f"{'.':>7} ")
        print(f"{kind:<20} {total:>7.1f} " + " ".join(shares))


def main():
    parser = argparse.ArgumentParser(description="cell area by unit from a netlist, and by region in a placed DEF")
    parser.add_argument("--platform", default=PLATFORM, help="platform folder with the cell and SRAM LEFs")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="the area each unit must hold, from the synthesized netlist")
    units.add_argument("netlist")
    units.add_argument("--rows", help="a DEF of the floorplan or later, for the rows of each region")
    placed = commands.add_parser("placed", help="rows, placed cells and density of each region")
    placed.add_argument("placed")
    placed.add_argument("--netlist", help="the synthesized netlist, to show where each unit's cells landed")
    args = parser.parse_args()
    try:
        masters = read_lef(platform_lefs(args.platform))
        if args.command == "units":
            report_units(args, masters)
        else:
            report_placed(args, masters)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"region_area: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
