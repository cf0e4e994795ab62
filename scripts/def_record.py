#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

record_line = re.compile(r"([0-9a-f]{64})  (\S+)")


def read_record(path):
    hashes = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = record_line.fullmatch(line)
            if not match:
                sys.exit(f"FAIL line {number} of {path} is not a sha256 and a path: {line!r}")
            digest, name = match.groups()
            if name in hashes:
                sys.exit(f"FAIL {name} has two lines in {path}")
            hashes[name] = digest
    if not hashes:
        sys.exit(f"FAIL {path} holds no DEF")
    return hashes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="compare DEFs with their sha256 in a record written by sha256sum")
    parser.add_argument("record")
    parser.add_argument("defs", nargs="+", metavar="def", help="path as the record names it")
    arguments = parser.parse_args()

    hashes = read_record(arguments.record)
    failed = 0
    for name in arguments.defs:
        if name not in hashes:
            print(f"FAIL {name} has no line in {arguments.record}")
            failed += 1
        elif not os.path.isfile(name):
            print(f"FAIL {name} is missing")
            failed += 1
        else:
            found = sha256(name)
            if found == hashes[name]:
                print(f"PASS {name} is the DEF of record")
            else:
                print(f"FAIL {name} differs from the record: sha256 {found}, recorded {hashes[name]}")
                failed += 1
    sys.exit(1 if failed else 0)


main()
