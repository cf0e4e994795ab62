#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRING_START = re.compile(r"\s(?=(?:NEW|\+\s+(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON|VIA))\s)")


class Unreadable(Exception):
    pass


def statements(path, wanted):
    """Statements of the wanted sections, each as one line of text."""
    found = {section: [] for section in wanted}
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    declared = 0
    text = []
    seen = set()
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in wanted and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared = int(words[1])
                seen.add(section)
            continue
        if words[:2] == ["END", section]:
            if text:
                raise Unreadable(f"{path}: unfinished statement in {section}")
            if len(found[section]) != declared:
                raise Unreadable(f"{path}: {len(found[section])} statements in {section}, {declared} declared")
            section = None
            continue
        if not words and not text:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            found[section].append(" ".join(" ".join(text).split()))
            text = []
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in seen:
            raise Unreadable(f"{path}: no {name} section")
    return found


def split_statement(text):
    """The header, with connections sorted, and the sorted pieces of wiring, each with its kind."""
    if not text.startswith("- "):
        raise Unreadable(f"cannot read statement {text[:80]}")
    pieces = WIRING_START.split(text[:-1].rstrip())
    words = TOKEN.findall(pieces[0])
    name = words[1]
    connections = []
    properties = []
    index = 2
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            connections.append(" ".join(words[index + 1:close]))
            index = close + 1
        else:
            properties.append(words[index])
            index += 1
    wiring = []
    kind = None
    for piece in pieces[1:]:
        piece = piece.strip()
        if piece.startswith("+"):
            kind = piece.split()[1]
            body = piece.split(None, 2)[2] if len(piece.split()) > 2 else ""
        else:
            body = piece.split(None, 1)[1]
        wiring.append(f"{kind} {body}")
    return name, (sorted(connections), " ".join(properties)), sorted(wiring)


def via_layers(paths, def_vias):
    layers = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if via is None:
                    if words[0] == "VIA" and len(words) >= 2:
                        via = words[1]
                        layers[via] = set()
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    layers[via].add(words[1])
    for text in def_vias:
        words = TOKEN.findall(text)
        if "LAYERS" in words:
            start = words.index("LAYERS") + 1
            layers[words[1]] = set(words[start:start + 3])
        else:
            layers[words[1]] = {words[index + 1] for index, word in enumerate(words) if word == "RECT"}
    return layers


def piece_layers(piece, vias):
    """Layers that a piece of wiring touches, those of its vias included."""
    words = TOKEN.findall(piece)
    if words[0] in ("RECT", "POLYGON"):
        return {words[1]}
    found = {next(word for word in words[1:] if word not in ("+", "SHAPE", "MASK", "TAPER", "STYLE")
                  and not word.isdigit())}
    for before, word in zip(words, words[1:]):
        if before == ")" and word not in ("(", "RECT", "MASK", "VIRTUAL", "+"):
            if word not in vias:
                raise Unreadable(f"via {word} is defined neither in the DEF nor in the LEF files")
            found |= vias[word]
    return found


def by_name(texts):
    return {name: (header, wiring) for name, header, wiring in map(split_statement, texts)}


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changed", help="nets whose wiring may differ, one name a line")
    parser.add_argument("--new", help="nets that only the final DEF has, one name a line")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that define the vias")
    parser.add_argument("--layers", nargs="*", default=[], help="layers on which no wiring may change")
    arguments = parser.parse_args()

    sections = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    try:
        allowed = read_names(arguments.changed)
        listed_new = read_names(arguments.new) if arguments.new else set()
        start = statements(arguments.start, sections)
        final = statements(arguments.final, sections)
        vias = via_layers(arguments.lef, start["VIAS"] + final["VIAS"])
        start_nets = by_name(start["NETS"])
        final_nets = by_name(final["NETS"])
        start_special = by_name(start["SPECIALNETS"])
        final_special = by_name(final["SPECIALNETS"])
        held_layers = set(arguments.layers)
        frozen_changes = []
        for name in allowed & set(start_nets) & set(final_nets):
            before = [piece for piece in start_nets[name][1] if piece_layers(piece, vias) & held_layers]
            after = [piece for piece in final_nets[name][1] if piece_layers(piece, vias) & held_layers]
            if before != after:
                frozen_changes.append(name)
        only_final = set(final_nets) - set(start_nets)
        new = sorted(listed_new & only_final)
        for name in new:
            if any(piece_layers(piece, vias) & held_layers for piece in final_nets[name][1]):
                frozen_changes.append(name)
    except (OSError, ValueError, IndexError, StopIteration, Unreadable) as error:
        print(f"FAIL cannot compare: {error}")
        sys.exit(1)

    failures = []
    for section in ("COMPONENTS", "PINS"):
        if sorted(start[section]) != sorted(final[section]):
            failures.append(f"the {section} sections differ")
    if start_special != final_special:
        names = sorted(name for name in set(start_special) | set(final_special)
                       if start_special.get(name) != final_special.get(name))
        failures.append(f"special nets differ: {' '.join(names)}")
    for name in sorted(set(start_nets) - set(final_nets)):
        failures.append(f"net {name} is only in the start DEF")
    for name in sorted(only_final - listed_new):
        failures.append(f"net {name} is only in the final DEF and is not listed as new")

    changed = []
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name] == final_nets[name]:
            continue
        changed.append(name)
        if name not in allowed:
            part = "connections" if start_nets[name][0] != final_nets[name][0] else "wiring"
            failures.append(f"net {name} is held, but its {part} differs")
    for name in sorted(frozen_changes):
        failures.append(f"net {name} changes wiring on the held layers {' '.join(sorted(held_layers))}")

    print(f"nets: {len(start_nets)} in {arguments.start}, {len(final_nets)} in {arguments.final}")
    print(f"special nets compared: {len(start_special)}, held layers: {' '.join(sorted(held_layers)) or 'none'}")
    print(f"nets that differ: {len(changed)}, of {len(allowed)} listed as changed")
    print(f"nets only in the final DEF: {len(only_final)}, listed as new: {len(listed_new)}")
    for name in changed:
        print(f"changed {name}{'' if name in allowed else ' (not listed)'}")
    for name in new:
        print(f"new {name}")
    for name in sorted(allowed - set(changed) - only_final):
        print(f"listed but unchanged {name}")
    for name in sorted(listed_new & set(start_nets)):
        print(f"listed as new but in the start DEF {name}")
    for name in sorted(listed_new - set(start_nets) - set(final_nets)):
        print(f"listed as new but not in the final DEF {name}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every net that is not listed keeps its wiring")


if __name__ == "__main__":
    main()
