"""Write the design file of a level built from patched sources, from design.json.

A functional ECO level is built from copies of rtl/ and tb/ with the patches of eco/ applied (eco/functional.mk). Its
design file is design.json with the RTL and bench files moved to those copies.
Usage: python3 eco/patched_design.py SOURCE_DIR > DESIGN_FILE
"""
import json
import sys


def main():
    source = sys.argv[1].rstrip("/")
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [source + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [source + "/" + name if name.startswith("tb/") else name for name in bench["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
