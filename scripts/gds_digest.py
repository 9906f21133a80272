#!/usr/bin/env python3
# Digest of a GDS without its dates
import argparse
import hashlib
import sys

# Record types whose 24 bytes of data are the creation and modification dates
DATED = (0x01, 0x05)


def digest(path):
    """Return the sha256 of a GDS stream with every library and structure date set to zero."""
    data = bytearray(open(path, "rb").read())
    position = 0
    dated = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record at byte {position}")
        if data[position + 2] in DATED:
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        if data[position + 2] == 0x04:
            return hashlib.sha256(bytes(data[:position + length])).hexdigest(), dated
        position += length
    raise ValueError(f"{path}: no end of library")


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
args = parser.parse_args()
status = 0
for path in args.gds:
    try:
        value, dated = digest(path)
        print(f"{value}  {path}  ({dated} dated records)")
    except (OSError, ValueError) as error:
        print(f"FAIL gds_digest: {error}")
        status = 1
sys.exit(status)
