#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_RUN_KEPT = 2
CLOCK_RUN_LONGEST = 2 * CLOCK_RUN_KEPT + 2
WIRE_DELAY_SHOWN = 1.0
INDENT = "    "

NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")
PIN = re.compile(r"^[v^] (\S+) \((\S+)\)$")
HEADING = re.compile(r"^paths of mode (\S+) at the (\S+) corner, ")
SUMMARY = re.compile(r"^(worst|hop) (setup|hold) slack -?\d+\.\d+ ps, \S+ to \S+$")
BORROW = re.compile(r"^(.*\S)\s+(-?\d+\.\d+)$")


class ReportError(Exception):
    pass


class Row:
    def __init__(self, number, text):
        self.number = number
        self.text = text
        fields = text.split()
        values = []
        while fields and NUMBER.match(fields[0]):
            values.append(float(fields.pop(0)))
        if not values:
            raise ReportError(f"line {number} has no time: {text.strip()}")
        # Columns are filled from the right, since a pin input has no load and a note has only a delay and a time.
        self.time = values[-1]
        self.delay = values[-2] if len(values) > 1 else None
        self.has_load = len(values) == 4
        self.description = " ".join(fields)
        match = PIN.match(self.description)
        self.pin = match.group(1) if match else None
        self.cell = match.group(2) if match else None


def compress_clock(rows, column):
    kept = []
    run = []
    for row in rows + [None]:
        if row is not None and row.pin is not None:
            run.append(row)
            continue
        if len(run) > CLOCK_RUN_LONGEST:
            omitted = len(run) - 2 * CLOCK_RUN_KEPT
            kept += [r.text for r in run[:CLOCK_RUN_KEPT]]
            kept.append(" " * column + f"... {omitted} clock lines omitted")
            kept += [r.text for r in run[-CLOCK_RUN_KEPT:]]
        else:
            kept += [r.text for r in run]
        run = []
        if row is not None:
            kept.append(row.text)
    return kept


def carries_delay(row):
    if row.pin is None or row.has_load:
        return True
    return row.delay is not None and abs(row.delay) >= WIRE_DELAY_SHOWN


def point(lines, index, label):
    line = lines[index][1] if index < len(lines) else ""
    if not line.startswith(label):
        number = lines[index][0] if index < len(lines) else "end"
        raise ReportError(f"line {number} should begin with '{label}': {line.strip()}")
    text = line[len(label):].strip()
    index += 1
    while index < len(lines) and lines[index][1].startswith(" ") and lines[index][1].strip().startswith("("):
        text += " " + lines[index][1].strip()
        index += 1
    return text, index


def excerpt_path(lines):
    body = [(n, line) for n, line in lines if line.strip()]
    if len(body) == 1 and body[0][1].strip() == "No paths found.":
        return ["No paths found."]
    if not body:
        raise ReportError("a section is empty")

    index = 0
    startpoint, index = point(body, index, "Startpoint:")
    endpoint, index = point(body, index, "Endpoint:")
    group, index = point(body, index, "Path Group:")
    kind, index = point(body, index, "Path Type:")
    number, header = body[index]
    if not re.match(r"^\s*Cap\s+Slew\s+Delay\s+Time\s+Description$", header):
        raise ReportError(f"line {number} is not the column header of slew and cap fields: {header.strip()}")
    column = header.index("Description")
    index += 1
    if not set(body[index][1].strip()) <= {"-"}:
        raise ReportError(f"line {body[index][0]} should be a rule under the header")
    index += 1

    rows = []
    slack = None
    borrow = []
    while index < len(body):
        number, line = body[index]
        index += 1
        stripped = line.strip()
        if set(stripped) <= {"-"}:
            continue
        if stripped == "Time Borrowing Information":
            while index < len(body):
                number, line = body[index]
                index += 1
                if set(line.strip()) <= {"-"}:
                    continue
                match = BORROW.match(line)
                if not match:
                    raise ReportError(f"line {number} is no time-borrowing figure: {line.strip()}")
                if match.group(1).endswith("time borrow"):
                    borrow.append(line)
            break
        row = Row(number, line)
        if row.description.startswith("slack ("):
            slack = row
        elif slack is None:
            rows.append(row)
        else:
            raise ReportError(f"line {number} follows the slack: {stripped}")
    if slack is None:
        raise ReportError(f"the path from {startpoint} has no slack")

    arrivals = [i for i, row in enumerate(rows) if row.description == "data arrival time"]
    if not arrivals:
        raise ReportError(f"the path from {startpoint} has no data arrival time")
    launch = rows[:arrivals[0] + 1]
    required = []
    for row in rows[arrivals[0] + 1:]:
        required.append(row)
        if row.description == "data required time":
            break
    if not required or required[-1].description != "data required time":
        raise ReportError(f"the path from {startpoint} has no data required time")

    if "input port" in startpoint:
        starts = [i for i, row in enumerate(launch) if row.description.endswith("input external delay")]
    else:
        instance = startpoint.split(" (")[0]
        starts = [i + 1 for i, row in enumerate(launch) if row.pin and row.pin.startswith(instance + "/")]
    if not starts:
        raise ReportError(f"the data path of {startpoint} cannot be told from its clock")
    data_start = starts[0]

    kept = [f"Startpoint: {startpoint}", f"Endpoint: {endpoint}", f"Path Group: {group}, {kind}", header]
    kept += compress_clock(launch[:data_start], column)
    data = launch[data_start:]
    kept += [row.text for i, row in enumerate(data) if carries_delay(row) or i == len(data) - 2]
    kept.append("")
    kept += compress_clock(required, column)
    kept.append(slack.text)
    kept += borrow
    return kept


def parse(path):
    with open(path) as handle:
        lines = [(n, line.rstrip("\n")) for n, line in enumerate(handle, 1)]
    if not lines or not HEADING.match(lines[0][1]):
        raise ReportError("the first line does not name the mode and corner")
    summary = []
    sections = []
    for number, line in lines[1:]:
        if line.startswith("section "):
            sections.append((line[len("section "):], []))
        elif sections:
            sections[-1][1].append((number, line))
        elif SUMMARY.match(line) or line.startswith("FAIL "):
            summary.append(line)
        elif line.strip():
            raise ReportError(f"line {number} is neither a summary nor a section: {line.strip()}")
    if not sections:
        raise ReportError("the report has no path section")
    return lines[0][1], summary, sections


def main():
    parser = argparse.ArgumentParser(description="Excerpt of a paths report, indented as a reStructuredText literal block.")
    parser.add_argument("report")
    parser.add_argument("--section", action="append", default=[],
                        help="keep only the sections whose title begins with this text, such as 'worst setup'")
    arguments = parser.parse_args()
    try:
        heading, summary, sections = parse(arguments.report)
        chosen = [s for s in sections if not arguments.section or any(s[0].startswith(t) for t in arguments.section)]
        if not chosen:
            raise ReportError(f"no section begins with {' or '.join(arguments.section)}")
        output = [heading.split(",")[0]] + summary
        for title, lines in chosen:
            output += ["", title] + excerpt_path(lines)
    except ReportError as error:
        sys.exit(f"{arguments.report}: {error}")
    except OSError as error:
        sys.exit(f"{arguments.report}: {error.strerror}")
    for line in output:
        print((INDENT + line).rstrip())


if __name__ == "__main__":
    main()
