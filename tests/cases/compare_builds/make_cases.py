#!/usr/bin/env python3
"""Writes the bad inputs of scripts/compare_builds.py into two build folders,
first/ and second/, under the folder given: a GDS and a SPEF that differ only
in their dates (equal), and a GDS and a SPEF that differ in one coordinate or
one capacitance (each must fail)."""
import os
import sys


def record(kind, data=b""):
    return (4 + len(data)).to_bytes(2, "big") + kind + data


def gds(date, x):
    dates = b"".join(value.to_bytes(2, "big") for value in date) * 2
    box = [0, 0, x, 0, x, 100, 0, 100, 0, 0]
    return b"".join([
        record(b"\x00\x02", (600).to_bytes(2, "big")),                       # HEADER
        record(b"\x01\x02", dates),                                           # BGNLIB
        record(b"\x02\x06", b"CASES\x00"),                                    # LIBNAME
        record(b"\x03\x05", bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),  # UNITS
        record(b"\x05\x02", dates),                                           # BGNSTR
        record(b"\x06\x06", b"BOX\x00"),                                      # STRNAME
        record(b"\x08\x00"),                                                  # BOUNDARY
        record(b"\x0d\x02", (1).to_bytes(2, "big")),                          # LAYER
        record(b"\x0e\x02", (0).to_bytes(2, "big")),                          # DATATYPE
        record(b"\x10\x03", b"".join(v.to_bytes(4, "big", signed=True) for v in box)),  # XY
        record(b"\x11\x00"),                                                  # ENDEL
        record(b"\x07\x00"),                                                  # ENDSTR
        record(b"\x04\x00"),                                                  # ENDLIB
    ])


def spef(date, cap):
    return (f'*SPEF "IEEE 1481-1998"\n*DESIGN "cases"\n*DATE "{date}"\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n'
            f'*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*D_NET n1 {cap}\n*CONN\n*I a:Y O\n*I b:A I\n*CAP\n'
            f'1 n1 {cap}\n*END\n').encode()


def main():
    root = sys.argv[1]
    for side in ("first", "second"):
        os.makedirs(os.path.join(root, side), exist_ok=True)
    files = {
        "dated.gds": (gds((2026, 1, 1, 0, 0, 0), 200), gds((2026, 12, 21, 9, 30, 0), 200)),
        "moved.gds": (gds((2026, 1, 1, 0, 0, 0), 200), gds((2026, 1, 1, 0, 0, 0), 201)),
        "dated.spef": (spef("09:00:00 Monday December 21, 2026", 1.5), spef("01:44:25 Monday December 21, 2026", 1.5)),
        "loaded.spef": (spef("09:00:00 Monday December 21, 2026", 1.5), spef("09:00:00 Monday December 21, 2026", 1.6)),
    }
    for name, (first, second) in files.items():
        open(os.path.join(root, "first", name), "wb").write(first)
        open(os.path.join(root, "second", name), "wb").write(second)


if __name__ == "__main__":
    main()
