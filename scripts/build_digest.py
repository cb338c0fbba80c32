#!/usr/bin/env python3
"""SHA-256 digests of a build's final views, with the writing dates left out.

The GDS carries the time of writing in its library and structure headers, and the SPEF in its
*DATE line. Those fields are zeroed or dropped before hashing, so two builds of the same commit
give the same digests. With --check, the digests are compared with a committed list.
"""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {position}")
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            break
    if position > len(data):
        raise SystemExit(f"{path}: stream ends inside a record")
    return hashlib.sha256(bytes(data)).hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--check", help="committed list of digests and paths")
    arguments = parser.parse_args()

    if arguments.check:
        failed = 0
        entries = 0
        for number, line in enumerate(open(arguments.check), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64:
                raise SystemExit(f"{arguments.check} line {number}: not read: {line.rstrip()}")
            entries += 1
            expected, path = words
            try:
                found = digest(path)
            except OSError as error:
                print(f"FAIL {path}: {error.strerror}")
                failed += 1
                continue
            print(f"{'PASS' if found == expected else 'FAIL'} {path}")
            failed += found != expected
        if not entries:
            raise SystemExit(f"{arguments.check}: no digest")
        print(f"build digest: {entries - failed} of {entries} files equal the committed digests")
        return 1 if failed else 0

    for path in arguments.files:
        print(f"{digest(path)}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
