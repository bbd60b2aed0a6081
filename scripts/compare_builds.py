#!/usr/bin/env python3
"""Compare two flow builds of the same inputs: the routed database, the DEF and
the netlists byte for byte, and the GDS record by record past the dates in its
library and structure headers."""
import argparse
import hashlib
import pathlib
import sys

DATABASE = "orfs/results/asap7/tnr/base/6_final.odb"
TEXT_FILES = ["synth/tnr.v", "final/tnr.def", "orfs/results/asap7/tnr/base/6_final.v"]
GDS = "final/tnr.gds"

# record types whose bodies are dates
DATED_RECORDS = {0x01, 0x05}


def digest(data):
    return hashlib.sha256(data).hexdigest()[:16]


def text_digest(path):
    data = path.read_bytes()
    return digest(data), data.count(b"\n")


def gds_digest(path):
    data = path.read_bytes()
    hasher = hashlib.sha256()
    offset = 0
    count = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        kind = data[offset + 2]
        hasher.update(data[offset + 2:offset + 4])
        if kind not in DATED_RECORDS:
            hasher.update(data[offset + 4:offset + length])
        offset += length
        count += 1
    return hasher.hexdigest()[:16], count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = pathlib.Path(args.first)
    second = pathlib.Path(args.second)
    failed = False

    for name in [DATABASE] + TEXT_FILES + [GDS]:
        paths = [first / name, second / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            failed = True
            continue
        if name == DATABASE:
            results = [(digest(path.read_bytes()), path.stat().st_size) for path in paths]
            unit = "bytes"
        elif name == GDS:
            results = [gds_digest(path) for path in paths]
            unit = "records"
        else:
            results = [text_digest(path) for path in paths]
            unit = "lines"
        same = results[0] == results[1]
        failed |= not same
        print(f"{'same' if same else 'FAIL'} {name}: {results[0][0]} {results[1][0]} ({results[0][1]} and {results[1][1]} {unit})")

    print("builds differ" if failed else "builds equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
