#!/usr/bin/env python3
# ==============================================================================
# layout_digest.py
# SHA-256 digests of DEF and GDS files
# ==============================================================================

"""Print 'LABEL DIGEST' for each LABEL=PATH argument.

A DEF is hashed as it is. A GDS is hashed record by record with the dates of
its library and structure headers set to zero, since the writer stamps the time
of each run there. Every other byte counts, so two GDS files with equal digests
are equal byte for byte outside those dates.
"""

import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0 and records > 0 and not data[offset:].strip(b"\0"):
            # Zero padding after ENDLIB
            digest.update(data[offset:])
            break
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: header record of {length} bytes at byte {offset}")
            record[4:] = bytes(DATE_BYTES)
        digest.update(record)
        offset += length
        records += 1
    if records == 0:
        raise ValueError(f"{path}: no GDS records")
    return digest.hexdigest()


def def_digest(path):
    data = open(path, "rb").read()
    if b"DESIGN " not in data[:4096]:
        raise ValueError(f"{path}: no DESIGN statement")
    return hashlib.sha256(data).hexdigest()


def main(arguments):
    if not arguments:
        print("usage: layout_digest.py LABEL=PATH ...", file=sys.stderr)
        return 2
    for argument in arguments:
        label, separator, path = argument.partition("=")
        if not separator or not label or not path:
            print(f"layout_digest: bad argument {argument}", file=sys.stderr)
            return 2
        try:
            if path.endswith(".gds"):
                value = gds_digest(path)
            elif path.endswith(".def"):
                value = def_digest(path)
            else:
                raise ValueError(f"{path}: neither .def nor .gds")
        except (OSError, ValueError) as error:
            print(f"layout_digest: {error}", file=sys.stderr)
            return 1
        print(f"{label} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
