#!/usr/bin/env python3
"""Checksums of a final DEF and GDS that two builds of the same inputs share."""

import argparse
import hashlib
import re
import struct
import sys

# GDSII record types
ENDLIB = 0x04
BGNLIB = 0x01
BGNSTR = 0x05
TIMESTAMP_RECORDS = (BGNLIB, BGNSTR)


class ChecksumError(Exception):
    pass


def def_sum(path):
    # The flow's DEF holds no date or path: three builds of one commit gave the
    # same bytes, so it is hashed as it is.
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sum(path):
    # BGNLIB and BGNSTR carry the write time twice (modified, accessed), six
    # 16-bit fields each. They are zeroed. Every other record is hashed as written.
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ChecksumError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ChecksumError(f"{path}: bad record length {length} at byte {position}")
        if record in TIMESTAMP_RECORDS:
            if length != 28:
                raise ChecksumError(f"{path}: time stamp record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ChecksumError(f"{path}: no ENDLIB record")

    # Writers may pad the stream to a block size with zeros after ENDLIB.
    if any(data[position:]):
        raise ChecksumError(f"{path}: data after ENDLIB")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def read_expected(path):
    expected = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(def|gds) sha256 ([0-9a-f]{64})", line)
            if not match:
                raise ChecksumError(f"{path}:{number}: unparsed line: {line}")
            expected[match.group(1)] = match.group(2)
    for kind in ("def", "gds"):
        if kind not in expected:
            raise ChecksumError(f"{path}: no {kind} sum")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect", help="file of expected sums to compare with")
    args = parser.parse_args()

    try:
        sums = {"def": def_sum(args.def_file), "gds": gds_sum(args.gds)}
        expected = read_expected(args.expect) if args.expect else None
    except (OSError, ChecksumError) as error:
        print(f"layout_checksum: {error}", file=sys.stderr)
        return 2

    for kind, value in sums.items():
        print(f"{kind} sha256 {value}")
    if expected is None:
        return 0

    differing = [kind for kind in sums if sums[kind] != expected[kind]]
    for kind in differing:
        print(f"layout_checksum: {kind} differs from {args.expect}: expected {expected[kind]}")
    if differing:
        return 1
    print(f"layout_checksum: both sums match {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
