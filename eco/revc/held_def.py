#!/usr/bin/env python3
import argparse
import re
import sys
import time

ROUTING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
ROUTING_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    return [name for name in names if name and not name.startswith("#")]


def read_lef(paths, units):
    layers = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        for line in read_lines(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if via is not None:
                if words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    vias[via].append(words[1])
                continue
            if layer is not None:
                if words[0] == "END" and words[1:2] == [layer]:
                    layer = None
                elif words[0] == "TYPE":
                    layers[layer]["type"] = words[1]
                elif words[0] in ("WIDTH", "SPACING") and len(words) == 3 and words[2] == ";":
                    layers[layer].setdefault(words[0].lower(), round(float(words[1]) * units))
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {}
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
    return layers, vias


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = {}
        self.units = 1000
        inside = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if inside is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif len(words) >= 3 and words[2] == ";" and words[1].isdigit():
                    inside = words[0]
                    self.sections[inside] = [number, None]
            elif words[0] == "END" and words[1:2] == [inside]:
                self.sections[inside][1] = number
                inside = None
        if inside is not None:
            raise DefError(f"{path}: section {inside} has no END")

    def statements(self, section):
        if section not in self.sections:
            return []
        first, last = self.sections[section]
        found = []
        text = []
        for line in self.lines[first + 1:last]:
            if not text and not line.strip():
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                found.append(text)
                text = []
        if text:
            raise DefError(f"{self.path}: unfinished statement in {section}: {text[0][:80]}")
        declared = int(self.lines[first].split()[1])
        if len(found) != declared:
            raise DefError(f"{self.path}: {len(found)} statements in {section}, {declared} declared")
        return found

    def via_layers(self):
        layers = {}
        for text in self.statements("VIAS"):
            words = TOKEN.findall(" ".join(text))
            name = words[1]
            if "LAYERS" in words:
                start = words.index("LAYERS") + 1
                layers[name] = words[start:start + 3]
            else:
                layers[name] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        return layers

    def rules(self):
        rules = {}
        for text in self.statements("NONDEFAULTRULES"):
            words = " ".join(text).split()
            name = words[1]
            rules[name] = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    values = {}
                    position = index + 2
                    while position + 1 < len(words) and words[position] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        values[words[position].lower()] = int(words[position + 1])
                        position += 2
                    rules[name][words[index + 1]] = values
        return rules


def net_name(text):
    words = text[0].split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"cannot read net {text[0][:80]}")
    return words[1]


def split_net(text):
    joined = "\n".join(text)
    found = ROUTING_START.search(joined)
    if not found:
        return joined.rstrip()[:-1].rstrip(), ""
    header = joined[:found.start()].rstrip()
    routing = joined[found.start():].rstrip()[:-1].rstrip()
    return header, routing


def header_words(header):
    words = TOKEN.findall(header)
    return {words[index + 1]: words[index + 2] for index in range(len(words) - 2) if words[index] == "+"}


class Technology:
    def __init__(self, design, lef_paths):
        self.layers, self.vias = read_lef(lef_paths, design.units)
        self.vias.update(design.via_layers())
        self.rules = design.rules()

    def width(self, layer, rule):
        if rule is not None:
            values = self.rules[rule].get(layer, {})
            if "width" in values:
                return values["width"]
        if "width" not in self.layers.get(layer, {}):
            raise DefError(f"no width for layer {layer}")
        return self.layers[layer]["width"]

    def extension(self, layer, rule, width):
        if rule is not None and self.rules[rule].get(layer, {}).get("wireext", 0):
            return self.rules[rule][layer]["wireext"]
        return width // 2

    def other_layer(self, via, layer):
        if via not in self.vias:
            raise DefError(f"via {via} is not defined")
        routing = [name for name in self.vias[via] if self.layers.get(name, {}).get("type") == "ROUTING"]
        if layer not in routing or len(routing) != 2:
            raise DefError(f"via {via} does not land on {layer}")
        return routing[1] if routing[0] == layer else routing[0]


def parse_routing(routing, rule, technology):
    """Items of the routing of a regular net: wires, vias and patches, in DEF order."""
    words = TOKEN.findall(routing)
    items = []
    index = 0
    kind = None

    def point(at, last):
        if words[at] != "(":
            raise DefError(f"expected a point at {' '.join(words[at:at + 6])}")
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) not in (2, 3):
            raise DefError(f"cannot read point {' '.join(words[at:close + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), close + 1

    while index < len(words):
        if words[index] == "+" and words[index + 1] in ROUTING_KINDS:
            kind = words[index + 1]
            index += 2
        elif words[index] == "NEW":
            index += 1
        else:
            raise DefError(f"unexpected {' '.join(words[index:index + 6])}")
        layer = words[index]
        index += 1
        path_rule = rule
        while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[index] == "TAPER":
                path_rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                path_rule = words[index + 1]
                index += 2
            else:
                raise DefError(f"{words[index]} is not supported")
        items.append(("path", layer, kind, path_rule))
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                current, index = point(index, last)
                if last is not None:
                    width = technology.width(layer, path_rule)
                    default = technology.extension(layer, path_rule, width)
                    items.append(("wire", layer, width, path_rule, last, current, default))
                items.append(("point",) + current)
                last = current
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"cannot read patch {' '.join(words[index:index + 7])}")
                offsets = [int(value) for value in words[index + 2:index + 6]]
                items.append(("rect", layer, last, offsets, path_rule))
                index += 7
            elif word in ("VIRTUAL", "MASK"):
                raise DefError(f"{word} is not supported")
            else:
                if last is None:
                    raise DefError(f"via {word} without a point")
                orient = None
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                if orient not in (None, "N"):
                    raise DefError(f"via {word} with orientation {orient} is not supported")
                items.append(("via", layer, word, last))
                layer = technology.other_layer(word, layer)
                index += 1
    return items


def end_extension(point, default):
    return default if point[2] is None else point[2]


def wire_box(item):
    _, layer, width, _, start, end, default = item
    start_extension = end_extension(start, default)
    end_extension_ = end_extension(end, default)
    half = width // 2
    if start[1] == end[1]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension_)])
        return layer, (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension_)])
        return layer, (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    raise DefError(f"diagonal wire on {layer} from {start[:2]} to {end[:2]}")


def special_wiring(items):
    paths = []
    rects = []
    for item in items:
        if item[0] == "wire":
            _, layer, width, _, start, end, default = item
            paths.append(f"{layer} {width} ( {start[0]} {start[1]} {end_extension(start, default)} )"
                         f" ( {end[0]} {end[1]} {end_extension(end, default)} )")
        elif item[0] == "via":
            _, layer, via, at = item
            paths.append(f"{layer} 0 ( {at[0]} {at[1]} ) {via}")
        elif item[0] == "rect":
            _, layer, at, offsets, _ = item
            rects.append(f"+ RECT {layer} ( {at[0] + offsets[0]} {at[1] + offsets[1]} )"
                         f" ( {at[0] + offsets[2]} {at[1] + offsets[3]} )")
    lines = []
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    return lines


def special_header(header):
    """The name, the connections and the use of a net, the only parts that a special net takes over."""
    words = TOKEN.findall(header)
    end = words.index("+") if "+" in words else len(words)
    text = "    " + " ".join(words[:end])
    use = header_words(header).get("USE")
    return text + (f" + USE {use}" if use else "")


def keepout_boxes(items, rule, technology):
    """Boxes around the wires of a net with a rule, widened by what its spacing adds to the layer's."""
    boxes = []
    for item in items:
        if item[0] == "wire" and item[3] == rule:
            layer, box = wire_box(item)
        elif item[0] == "rect" and item[4] == rule:
            _, layer, at, offsets, _ = item
            box = (at[0] + offsets[0], at[1] + offsets[1], at[0] + offsets[2], at[1] + offsets[3])
        else:
            continue
        spacing = technology.rules[rule].get(layer, {}).get("spacing", 0)
        margin = spacing - technology.layers[layer].get("spacing", 0)
        if margin > 0:
            boxes.append((layer, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
    return boxes


def scratch(arguments):
    design = Def(arguments.patched)
    technology = Technology(design, arguments.lef)
    changed = set(read_names(arguments.changed))
    if not changed:
        raise DefError(f"{arguments.changed} lists no net")
    for section in ("SPECIALNETS", "NETS"):
        if section not in design.sections:
            raise DefError(f"{arguments.patched} has no {section} section")

    special = []
    regular = []
    keepouts = []
    old_routing = []
    found = set()
    kept = 0
    shapes = 0
    nets = design.statements("NETS")
    for text in nets:
        name = net_name(text)
        header, routing = split_net(text)
        rule = header_words(header).get("NONDEFAULTRULE")
        if name in changed:
            found.add(name)
            regular.append(header + " ;")
            if routing:
                old_routing.extend(routing_instructions(name, routing, technology, rule))
            continue
        items = parse_routing(routing, rule, technology) if routing else []
        if rule is not None:
            regular.extend(text)
            keepouts.extend(keepout_boxes(items, rule, technology))
            kept += 1
            continue
        shapes += sum(1 for item in items if item[0] in ("wire", "via", "rect"))
        special.append(special_header(header))
        special.extend(special_wiring(items))
        special.append("      ;")
    missing = sorted(changed - found)
    if missing:
        raise DefError(f"changed nets not in {arguments.patched}: {' '.join(missing[:10])}")
    existing = design.statements("SPECIALNETS")
    for text in existing:
        if net_name(text) in changed:
            raise DefError(f"changed net {net_name(text)} is a special net")

    held = len(nets) - len(found) - kept
    output = []
    lines = design.lines
    nets_first, nets_last = design.sections["NETS"]
    special_first, special_last = design.sections["SPECIALNETS"]
    number = 0
    while number < len(lines):
        line = lines[number]
        if number == special_first:
            output.append(f"SPECIALNETS {len(existing) + held} ;")
        elif number == special_last:
            output.extend(special)
            output.append(line)
        elif number == nets_first:
            output.append(f"NETS {len(found) + kept} ;")
            output.extend(regular)
            output.append("END NETS")
            number = nets_last
        else:
            output.append(line)
        number += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    with open(arguments.keepouts, "w") as handle:
        handle.writelines(f"{layer} {' '.join(str(value) for value in box)}\n" for layer, box in keepouts)
    with open(arguments.old_routing, "w") as handle:
        handle.writelines(line + "\n" for line in old_routing)
    print(f"held nets made special: {held}, with {shapes} wires, vias and patches")
    print(f"held nets with a non-default rule, left regular with their wiring: {kept}")
    print(f"changed nets left to route: {len(found)}")


def routing_instructions(name, routing, technology, rule):
    lines = [f"net {name}"]
    for item in parse_routing(routing, rule, technology):
        if item[0] == "path":
            _, layer, kind, path_rule = item
            lines.append(f"path {layer} {kind} {path_rule or '-'}")
        elif item[0] == "point":
            _, x, y, extension = item
            lines.append(f"point {x} {y}" + ("" if extension is None else f" {extension}"))
        elif item[0] == "via":
            lines.append(f"via {item[2]}")
        elif item[0] == "rect":
            lines.append("rect " + " ".join(str(value) for value in item[3]))
    return lines


def sorted_routing(text):
    return sorted(" ".join(piece.split()) for piece in re.split(r"\sNEW\s|\+\s+ROUTED\s", split_net(text)[1]))


def section_text(design, section):
    """Statements of a section in one form; a pin of a net that was made special is marked so."""
    return sorted(" ".join(" ".join(text).split()).replace(" + SPECIAL ", " ") for text in design.statements(section))


def splice(arguments):
    design = Def(arguments.patched)
    routed = Def(arguments.routed)
    technology = Technology(design, arguments.lef)
    changed = set(read_names(arguments.changed))

    # the router added no cell, moved none and left the tracks
    for section in ("COMPONENTS", "PINS"):
        if section_text(design, section) != section_text(routed, section):
            raise DefError(f"the routed scratch design changed the {section} section")
    tracks = [line.split() for line in design.lines if line.startswith("TRACKS")]
    routed_tracks = [line.split() for line in routed.lines if line.startswith("TRACKS")]
    if sorted(tracks) != sorted(routed_tracks):
        raise DefError("the routed scratch design has other tracks")

    new_routing = {}
    held_roots = {}
    for text in routed.statements("NETS"):
        name = net_name(text)
        if name in changed:
            new_routing[name] = split_net(text)[1]
        else:
            held_roots[name] = sorted_routing(text)
    for text in design.statements("NETS"):
        name = net_name(text)
        if name in held_roots and held_roots.pop(name) != sorted_routing(text):
            raise DefError(f"the router moved the wiring of the clock root {name}")
    if held_roots:
        raise DefError(f"the routed scratch design has regular nets that are not in the patched one: {' '.join(held_roots)}")
    missing = sorted(changed - set(new_routing))
    if missing:
        raise DefError(f"changed nets missing after routing: {' '.join(missing[:10])}")

    first, last = design.sections["NETS"]
    output = design.lines[:first + 1]
    instructions = []
    unrouted = []
    for text in design.statements("NETS"):
        name = net_name(text)
        if name not in changed:
            output.extend(text)
            continue
        header, _ = split_net(text)
        routing = new_routing[name]
        if not routing:
            unrouted.append(name)
            output.append(header + " ;")
            continue
        rule = header_words(header).get("NONDEFAULTRULE")
        instructions.extend(routing_instructions(name, routing, technology, rule))
        routing_lines = ("      " + routing).split("\n")
        routing_lines[-1] += " ;"
        output.append(header)
        output.extend(routing_lines)
    output.extend(design.lines[last:])
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    with open(arguments.instructions, "w") as handle:
        handle.write("\n".join(instructions) + "\n")
    print(f"changed nets spliced: {len(changed) - len(unrouted)}, without wiring: {len(unrouted)}")
    for name in unrouted:
        print(f"without wiring: {name}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("scratch")
    make.add_argument("patched")
    make.add_argument("changed")
    make.add_argument("output")
    make.add_argument("keepouts")
    make.add_argument("old_routing")
    make.add_argument("--lef", nargs="+", required=True)
    join = commands.add_parser("splice")
    join.add_argument("patched")
    join.add_argument("routed")
    join.add_argument("changed")
    join.add_argument("output")
    join.add_argument("instructions")
    join.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        if arguments.command == "scratch":
            scratch(arguments)
        else:
            splice(arguments)
        print(f"run time: {time.monotonic() - started:.0f} s")
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
