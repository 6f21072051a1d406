#!/usr/bin/env python3

import argparse
import hashlib
import struct
import sys

# a GDS stream carries its write time in BGNLIB and in every BGNSTR, so two builds of one layout differ
# there alone; the hash is taken with those dates zeroed
DATED_RECORDS = {0x0102, 0x0502}
END_OF_LIBRARY = 0x0400


def gds_hash(path):
    digest = hashlib.sha256()
    raw = hashlib.sha256()
    dated = 0
    ended = False
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                if length == 0 and ended:
                    # padding after ENDLIB
                    raw.update(header)
                    digest.update(header)
                    continue
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: cut record body")
            raw.update(header + body)
            if kind in DATED_RECORDS:
                if len(body) != 24:
                    raise ValueError(f"{path}: dated record of {len(body)} bytes")
                body = bytes(24)
                dated += 1
            digest.update(header + body)
            if kind == END_OF_LIBRARY:
                ended = True
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), raw.hexdigest(), dated


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--list", required=True, help="revision and path pairs, as in runs/layout_hashes.tsv")
    parser.add_argument("--check", action="store_true", help="compare with the hashes in the list")
    args = parser.parse_args()

    rows = []
    with open(args.list) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "revision":
                continue
            if len(fields) != 5:
                print(f"layout hashes: unparsed line: {line.rstrip()}")
                return 1
            rows.append(fields)
    if not rows:
        print(f"layout hashes: no rows in {args.list}")
        return 1

    differing = 0
    print("revision\tfile\tsha256\traw_sha256")
    for revision, kind, path, expected, _ in rows:
        full = f"{args.build}/{path}"
        try:
            if kind == "gds":
                found, raw, dated = gds_hash(full)
                if dated == 0:
                    print(f"layout hashes: {full} has no dated record")
                    return 1
            elif kind == "def":
                found = raw = file_hash(full)
            else:
                print(f"layout hashes: unknown kind {kind}")
                return 1
        except (OSError, ValueError) as error:
            print(f"layout hashes: {error}")
            return 1
        print(f"{revision}\t{path}\t{found}\t{raw}")
        if args.check and found != expected:
            print(f"layout hashes: {path} differs from the recorded {expected}")
            differing += 1
    if args.check:
        print(f"layout hashes: {len(rows) - differing} of {len(rows)} equal to {args.list}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
