"""Tests of scripts/compare_build.py: equal where the clean-build rule allows
a difference, and a failure on every other difference or unreadable input."""

import hashlib
import os
import struct
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "compare_build.py")


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout


def record(rtype, payload=b"", dtype=0):
    return struct.pack(">HBB", 4 + len(payload), rtype, dtype) + payload


def gds(year=2026, name=b"TOP\0", boundary=(0, 0, 10, 10), end=True):
    dates = struct.pack(">12h", year, 12, 27, 10, 0, 0, year, 12, 27, 10, 0, 0)
    points = struct.pack(">10i", boundary[0], boundary[1], boundary[2], boundary[1],
                         boundary[2], boundary[3], boundary[0], boundary[3], boundary[0], boundary[1])
    data = (record(0x00, struct.pack(">h", 600), 2) + record(0x01, dates, 2)
            + record(0x02, b"LIB\0", 6) + record(0x03, b"\0" * 16, 5)
            + record(0x05, dates, 2) + record(0x06, name, 6)
            + record(0x08) + record(0x0d, struct.pack(">h", 1), 2) + record(0x0e, struct.pack(">h", 0), 2)
            + record(0x10, points, 3) + record(0x11) + record(0x07))
    if end:
        data += record(0x04)
    return data


def write(tmp_path, name, data):
    path = tmp_path / name
    path.write_bytes(data if isinstance(data, bytes) else data.encode())
    return str(path)


def test_gds_dates_ignored(tmp_path):
    old = write(tmp_path, "old.gds", gds(2026))
    new = write(tmp_path, "new.gds", gds(2027))
    assert run("files", old, new)[0] == 0


def test_gds_shape_differs(tmp_path):
    old = write(tmp_path, "old.gds", gds())
    new = write(tmp_path, "new.gds", gds(boundary=(0, 0, 10, 12)))
    code, text = run("files", old, new)
    assert code == 1 and "record" in text


def test_gds_name_differs(tmp_path):
    old = write(tmp_path, "old.gds", gds())
    new = write(tmp_path, "new.gds", gds(name=b"TOQ\0"))
    assert run("files", old, new)[0] == 1


def test_gds_truncated_fails(tmp_path):
    old = write(tmp_path, "old.gds", gds())
    new = write(tmp_path, "new.gds", gds()[:-6])
    assert run("files", old, new)[0] == 1


def test_gds_without_endlib_fails(tmp_path):
    old = write(tmp_path, "old.gds", gds(end=False))
    new = write(tmp_path, "new.gds", gds(end=False))
    assert run("files", old, new)[0] == 1


SPEF = '*SPEF "IEEE 1481-1998"\n*DESIGN "top"\n*DATE "{date}"\n*D_NET n1 {cap}\n*END\n'


def test_spef_date_ignored(tmp_path):
    old = write(tmp_path, "a.spef", SPEF.format(date="Sun Dec 27 2026", cap="1.0"))
    new = write(tmp_path, "b.spef", SPEF.format(date="Mon Dec 28 2026", cap="1.0"))
    assert run("files", old, new)[0] == 0


def test_spef_value_differs(tmp_path):
    old = write(tmp_path, "a.spef", SPEF.format(date="x", cap="1.0"))
    new = write(tmp_path, "b.spef", SPEF.format(date="x", cap="1.1"))
    assert run("files", old, new)[0] == 1


def test_spef_without_date_fails(tmp_path):
    text = SPEF.replace('*DATE "{date}"\n', "").format(cap="1.0")
    old = write(tmp_path, "a.spef", text)
    new = write(tmp_path, "b.spef", text)
    assert run("files", old, new)[0] == 1


def test_sdc_order_ignored_and_change_caught(tmp_path):
    old = write(tmp_path, "a.sdc", "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n")
    new = write(tmp_path, "b.sdc", "set_timing_derate -late 1.05\nset_timing_derate -early 0.95\n")
    bad = write(tmp_path, "c.sdc", "set_timing_derate -late 1.06\nset_timing_derate -early 0.95\n")
    assert run("files", old, new)[0] == 0
    assert run("files", old, bad)[0] == 1


def test_bytes_and_missing(tmp_path):
    (tmp_path / "old").mkdir()
    (tmp_path / "new").mkdir()
    write(tmp_path, "old/a.v", "module a; endmodule\n")
    write(tmp_path, "new/a.v", "module a; endmodule\n")
    write(tmp_path, "old/b.v", "module b; endmodule\n")
    write(tmp_path, "new/b.v", "module c; endmodule\n")
    assert run("dirs", str(tmp_path / "old"), str(tmp_path / "new"), "a.v")[0] == 0
    assert run("dirs", str(tmp_path / "old"), str(tmp_path / "new"), "b.v")[0] == 1
    assert run("dirs", str(tmp_path / "old"), str(tmp_path / "new"), "a.v", "c.v")[0] == 1


@pytest.mark.parametrize("content,expected", [("module a; endmodule\n", 0), ("module b; endmodule\n", 1)])
def test_manifest(tmp_path, content, expected):
    (tmp_path / "top").mkdir()
    write(tmp_path, "top/top.v", content)
    digest = hashlib.sha256(b"module a; endmodule\n").hexdigest()
    manifest = write(tmp_path, "m.tsv", f"# header\nlevel\tkind\tfile\tbytes\tsha256\tgenerator\n"
                     f"top\tnetlist\ttop.v\t20\t{digest}\tgen\n")
    assert run("manifest", manifest, str(tmp_path))[0] == expected


def test_manifest_without_rows_fails(tmp_path):
    manifest = write(tmp_path, "m.tsv", "level\tkind\tfile\tbytes\tsha256\tgenerator\n")
    assert run("manifest", manifest, str(tmp_path))[0] == 1
