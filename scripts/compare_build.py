#!/usr/bin/env python3
"""Compare a rebuild with an earlier build or with a hand-off manifest.

Equality follows the rule of the clean-build record (r28):
  * databases, DEF, netlists, LEF and Liberty: byte for byte;
  * GDS: record by record, apart from the dates in BGNLIB and BGNSTR;
  * SPEF: line by line, apart from the *DATE line;
  * SDC: the same lines in any order.

  compare_build.py files OLD NEW [--kind KIND]
  compare_build.py dirs OLD_DIR NEW_DIR NAME...
  compare_build.py manifest MANIFEST.tsv HANDOFF_DIR [--kinds lef,liberty,...]

Each mode prints one line a file and exits 1 if any file differs, is
missing or cannot be read; a file is never passed unread.
"""

import argparse
import hashlib
import os
import struct
import sys

# GDSII record types whose payload holds the stream's dates
GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_ENDLIB = 0x04


class Unreadable(Exception):
    pass


def kind_of(path):
    name = os.path.basename(path)
    for suffix, kind in ((".gds", "gds"), (".spef", "spef"), (".sdc", "sdc")):
        if name.endswith(suffix):
            return kind
    return "bytes"


def read(path):
    try:
        with open(path, "rb") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def gds_records(path):
    """Yield (offset, type, payload) for each record; dated payloads as None."""
    data = read(path)
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # only zero padding may follow ENDLIB
            if data[offset:].strip(b"\0"):
                raise Unreadable(f"{path}: data after ENDLIB at byte {offset}")
            return
        if offset + 4 > len(data):
            raise Unreadable(f"{path}: truncated record header at byte {offset}")
        length, rtype = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: bad record length {length} at byte {offset}")
        payload = data[offset + 4:offset + length]
        if rtype in GDS_DATED:
            if length != 28:
                raise Unreadable(f"{path}: {GDS_DATED[rtype]} of {length} bytes at byte {offset}")
            payload = None
        yield offset, rtype, data[offset + 3], payload
        if rtype == GDS_ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise Unreadable(f"{path}: no ENDLIB record")


def compare_gds(old, new):
    count = 0
    dated = 0
    old_iter = gds_records(old)
    new_iter = gds_records(new)
    while True:
        a = next(old_iter, None)
        b = next(new_iter, None)
        if a is None and b is None:
            return True, f"{count} records equal ({dated} dated headers not compared)"
        if a is None or b is None:
            return False, f"record {count}: one stream ends before the other"
        if a[1:] != b[1:]:
            return False, f"record {count} differs (type 0x{a[1]:02x} at byte {a[0]}, 0x{b[1]:02x} at byte {b[0]})"
        count += 1
        dated += a[3] is None


def compare_spef(old, new):
    a = read(old).split(b"\n")
    b = read(new).split(b"\n")
    if len(a) != len(b):
        return False, f"{len(a)} lines against {len(b)}"
    skipped = 0
    for number, (x, y) in enumerate(zip(a, b), 1):
        if x.startswith(b"*DATE") and y.startswith(b"*DATE"):
            skipped += 1
            continue
        if x != y:
            return False, f"line {number} differs"
    if skipped != 1:
        return False, f"{skipped} *DATE lines, expected one"
    return True, f"{len(a)} lines equal apart from the *DATE line"


def compare_sdc(old, new):
    a = read(old).split(b"\n")
    b = read(new).split(b"\n")
    if a == b:
        return True, f"{len(a)} lines equal in order"
    if sorted(a) == sorted(b):
        moved = sum(1 for x, y in zip(a, b) if x != y)
        return True, f"{len(a)} lines equal, {moved} in another order"
    return False, "the line sets differ"


def compare_bytes(old, new):
    a = read(old)
    b = read(new)
    if a == b:
        return True, f"{len(a)} bytes equal"
    first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
    return False, f"differ from byte {first} ({len(a)} and {len(b)} bytes)"


COMPARE = {"gds": compare_gds, "spef": compare_spef, "sdc": compare_sdc, "bytes": compare_bytes}


def compare(old, new, kind=None):
    kind = kind or kind_of(new)
    try:
        return COMPARE[kind](old, new)
    except Unreadable as error:
        return False, str(error)


def report(label, equal, text):
    print(f"{'EQUAL' if equal else 'DIFF '}  {label}: {text}", flush=True)
    return equal


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    files = sub.add_parser("files", help="compare two files")
    files.add_argument("old")
    files.add_argument("new")
    files.add_argument("--kind", choices=sorted(COMPARE))
    dirs = sub.add_parser("dirs", help="compare the named files of two build folders")
    dirs.add_argument("old")
    dirs.add_argument("new")
    dirs.add_argument("names", nargs="+")
    man = sub.add_parser("manifest", help="compare a hand-off folder with a manifest's checksums")
    man.add_argument("manifest")
    man.add_argument("folder")
    man.add_argument("--kinds", default="lef,liberty,netlist,def,sdc",
                     help="kinds whose checksum must be equal (default %(default)s)")
    args = parser.parse_args()

    good = True
    if args.mode == "files":
        good = report(args.new, *compare(args.old, args.new, args.kind))
    elif args.mode == "dirs":
        for name in args.names:
            old = os.path.join(args.old, name)
            new = os.path.join(args.new, name)
            missing = [p for p in (old, new) if not os.path.isfile(p)]
            if missing:
                good = report(name, False, "missing " + ", ".join(missing)) and good
                continue
            good = report(name, *compare(old, new)) and good
    else:
        kinds = set(args.kinds.split(","))
        rows = 0
        with open(args.manifest) as stream:
            for line in stream:
                if line.startswith("#") or line.startswith("level\t") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    good = report(args.manifest, False, f"cannot read the line '{line.strip()}'") and good
                    continue
                level, kind, name, size, digest, _ = fields
                if kind not in kinds:
                    continue
                rows += 1
                path = os.path.join(args.folder, level, name)
                label = f"{level}/{name}"
                if not os.path.isfile(path):
                    good = report(label, False, "missing") and good
                    continue
                ours = sha256(path)
                good = report(label, ours == digest,
                              "checksum equal" if ours == digest else f"checksum {ours[:12]} against {digest[:12]}") and good
        if rows == 0:
            good = report(args.manifest, False, f"no row of the kinds {args.kinds}")
    print("compare: " + ("every file equal" if good else "FILES DIFFER"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
