import re
import sys

# Verilator's SAIF counts toggles and high time from the start of the trace, but gives the whole
# simulated time as the duration and books the time before the trace as low. The nets of the
# design and its cells are copied out with the window as their duration and their low time made up afresh.
source, target, begin_ns, end_ns = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
design = ["idle_power_window", "bench", "dut"]
entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")

scope = []
in_nets = False
timescale = None
body = []
nets = 0
duration = (end_ns - begin_ns) * 1000
with open(source) as handle:
    for line in handle:
        text = line.strip()
        inside = scope[:len(design)] == design
        if text.startswith("(TIMESCALE"):
            timescale = text
        elif text.startswith("(INSTANCE "):
            name = text.split(maxsplit=1)[1]
            scope.append(name)
            if scope[:len(design)] == design and len(scope) > len(design):
                body.append(" " * len(scope) + "(INSTANCE " + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name))
        elif text == "(NET":
            in_nets = True
            if inside:
                body.append(" " * len(scope) + " (NET")
        elif text == ")":
            if in_nets:
                in_nets = False
                if inside:
                    body.append(" " * len(scope) + " )")
            elif scope:
                if inside and len(scope) > len(design):
                    body.append(" " * len(scope) + ")")
                scope.pop()
        elif in_nets:
            if not inside:
                continue
            found = entry.match(text)
            if not found:
                sys.exit(f"FAIL unreadable SAIF line: {text}")
            name, _, high, floating, unknown, toggles = found.groups()
            low = duration - int(high) - int(floating) - int(unknown)
            if low < 0:
                sys.exit(f"FAIL {name} is high for longer than the window")
            body.append(f"{' ' * len(scope)}  ({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TC {toggles}))")
            nets += 1

if timescale != "(TIMESCALE 1ps)":
    sys.exit(f"FAIL SAIF time scale {timescale}, where 1 ps is expected")
if not nets:
    sys.exit(f"FAIL no net of {'/'.join(design)} in {source}")

with open(target, "w") as handle:
    handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
    handle.write(f"(TIMESCALE 1ps)\n(DURATION {duration})\n(INSTANCE dut\n")
    handle.write("\n".join(body))
    handle.write("\n)\n)\n")
print(f"{nets} nets over {end_ns - begin_ns} ns")
