"""Compare a released level's views and sign-off figures in two build folders.

A released level counts as unchanged when its DEF, netlist, extracted wires and GDS are equal but for their dates and
every sign-off figure is equal. The databases are not compared, since the router numbers its pin-access records
differently from run to run.

Usage: python3 flow/compare_release.py REFERENCE_BUILD NEW_BUILD LEVEL_FOLDER SIGNOFF_FOLDER
for example: python3 flow/compare_release.py /var/cache/release12 build eco eco
Exit status 0 when every item is equal, 1 when one differs, 2 when a file is missing or unreadable.
"""
import json
import os
import struct
import sys

VIEWS = ["8_final.def", "8_final.v", "8_final_slow.spef", "8_final_fast.spef", "8_final.gds"]

# figures that follow the machine rather than the design, such as rtl_simulation_s
TIMED_SUFFIXES = ("_s", "_seconds")

GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502


def text_lines(path):
    with open(path, "rb") as handle:
        lines = handle.read().split(b"\n")
    if path.endswith(".spef"):
        lines = [line for line in lines if not line.startswith(b"*DATE")]
    return lines


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        payload = data[offset + 4:offset + length]
        # the two dates of a library or structure record
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            payload = b"date"
        records.append((kind, payload))
        offset += length
        if kind == 0x0400:
            break
    return records


def compare_view(reference, new):
    if reference.endswith(".gds"):
        first, second = gds_records(reference), gds_records(new)
        unit = "records"
    else:
        first, second = text_lines(reference), text_lines(new)
        unit = "lines"
    if first == second:
        return True, f"equal but for dates ({len(first)} {unit})"
    differing = sum(1 for one, other in zip(first, second) if one != other) + abs(len(first) - len(second))
    return False, f"DIFFERS in {differing} of {len(first)} {unit}"


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    found = report.get("figures")
    if not isinstance(found, dict) or not found:
        raise ValueError(f"{path} has no figures")
    return {name: value for name, value in found.items() if not name.endswith(TIMED_SUFFIXES)}


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    reference_build, new_build, level, signoff_folder = sys.argv[1:]
    equal = True
    try:
        for view in VIEWS:
            same, said = compare_view(os.path.join(reference_build, level, view), os.path.join(new_build, level, view))
            print(f"{level}/{view}: {said}")
            equal = equal and same
        old = figures(os.path.join(reference_build, "signoff", signoff_folder, "report.json"))
        now = figures(os.path.join(new_build, "signoff", signoff_folder, "report.json"))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 2
    changed = sorted(name for name in set(old) | set(now) if old.get(name) != now.get(name))
    for name in changed:
        print(f"figure {name}: {old.get(name)} against {now.get(name)}")
    print(f"sign-off figures: {len(old)} in the reference, {len(changed)} differ")
    equal = equal and not changed
    print(f"pass {level} unchanged" if equal else f"FAIL {level} changed")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
