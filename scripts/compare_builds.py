#!/usr/bin/env python3
"""Compare the files of two build folders, for a rebuild against the build
that a result came from.

Each file is equal when its bytes are. Where they differ, the parts that
carry no design content are set aside and the rest compared:
  .odb    written out as DEF by OpenROAD (placement, nets, wires, vias)
  .spef   without the *DATE line
  .gds    without the dates of the library and of each structure
Any other file that differs, a missing file, or a tool that fails is a
failure. Prints one line per file and exits 1 unless every file is equal.
"""
import argparse
import hashlib
import os
import subprocess
import sys
import tempfile


def digest(data):
    return hashlib.sha256(data).hexdigest()[:12]


def gds_without_dates(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: broken record at byte {at}")
        kind = bytes(data[at + 2:at + 4])
        if kind in (b"\x01\x02", b"\x05\x02"):  # BGNLIB, BGNSTR carry dates
            data[at + 4:at + length] = bytes(length - 4)
        at += length
        if kind == b"\x04\x00":  # ENDLIB
            break
    return bytes(data)


def spef_without_date(path):
    with open(path, "rb") as handle:
        return b"".join(line for line in handle if not line.startswith(b"*DATE"))


def odb_as_def(path, work):
    out = os.path.join(work, digest(path.encode()) + ".def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write("read_db $::env(ODB)\nwrite_def $::env(DEF)\n")
    env = dict(os.environ, ODB=path, DEF=out)
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script], env=env,
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if run.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"OpenROAD could not write {path} as DEF (exit {run.returncode})")
    data = open(out, "rb").read()
    os.remove(out)
    return data


def compare(name, first, second, work):
    for path in (first, second):
        if not os.path.isfile(path):
            return False, f"FAIL {name}: {path} is missing"
    one, two = open(first, "rb").read(), open(second, "rb").read()
    if one == two:
        return True, f"same {name}: equal bytes, {digest(one)}"
    if name.endswith(".odb"):
        one, two, what = odb_as_def(first, work), odb_as_def(second, work), "DEF"
    elif name.endswith(".spef"):
        one, two, what = spef_without_date(first), spef_without_date(second), "SPEF without *DATE"
    elif name.endswith(".gds"):
        one, two, what = gds_without_dates(first), gds_without_dates(second), "GDS without dates"
    else:
        return False, f"FAIL {name}: the bytes differ"
    if one == two:
        return True, f"same {name}: bytes differ, equal as {what}, {digest(one)}"
    return False, f"FAIL {name}: differs as {what}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="build folder of the rebuild")
    parser.add_argument("second", help="build folder that the results came from")
    parser.add_argument("files", nargs="+", help="paths inside both folders")
    args = parser.parse_args()
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for name in args.files:
            try:
                ok, line = compare(name, os.path.join(args.first, name), os.path.join(args.second, name), work)
            except (OSError, ValueError, RuntimeError) as error:
                ok, line = False, f"FAIL {name}: {error}"
            print(line, flush=True)
            failed += not ok
    print(f"{len(args.files) - failed} of {len(args.files)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
