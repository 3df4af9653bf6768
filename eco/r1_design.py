"""Write the design file of revision r1 (level delphinium_mmu_r1) from design.json.

The r1 level is built from copies of rtl/ and tb/ with the patches of eco/ applied (eco/r1.mk). Its design file
is design.json with the RTL and bench files moved to those copies, and with the benches that the r1 testbench adds.
Usage: python3 eco/r1_design.py SOURCE_DIR > DESIGN_FILE
"""
import json
import sys

# plusargs of the tests that the r1 testbench patch adds to the released ones
R1_TESTS = []


def main():
    source = sys.argv[1].rstrip("/")
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [source + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [source + "/" + name if name.startswith("tb/") else name for name in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + R1_TESTS
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
