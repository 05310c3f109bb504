#!/usr/bin/env python3
"""Line coverage of the RTL from the Verilator coverage files of the test runs."""

import argparse
import glob
import os
import subprocess
import sys
import tempfile


class CoverageError(Exception):
    pass


def parse_info(path):
    """Per-file line hit counts from an lcov info file: {path: {line: count}}."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path} does not exist")
    files = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith(("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:")):
                continue
            if line.startswith("SF:"):
                current = os.path.normpath(line[3:])
                files.setdefault(current, {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path}:{number}: unparsed line: {line}")
                lines = files[current]
                lines[int(fields[0])] = max(lines.get(int(fields[0]), 0), int(fields[1]))
            elif line.startswith(("LF:", "LH:")):
                continue
            elif line == "end_of_record":
                current = None
            else:
                raise CoverageError(f"{path}:{number}: unparsed line: {line}")
    return files


def rtl_sources(list_path):
    if not os.path.isfile(list_path):
        raise CoverageError(f"RTL file list {list_path} does not exist")
    sources = []
    for raw in open(list_path, encoding="utf-8"):
        line = raw.split("//")[0].split("#")[0].strip()
        if line and not line.startswith("+"):
            sources.append(os.path.normpath(line))
    return sources


def summarize(files, sources, root):
    """Table lines and the total percentage, for the RTL sources only."""
    by_relative = {}
    for name, lines in files.items():
        relative = os.path.normpath(os.path.relpath(name, root)) if os.path.isabs(name) else name
        by_relative[relative] = lines
    rows = []
    found_total = 0
    hit_total = 0
    for source in sources:
        lines = by_relative.get(source)
        if not lines:
            rows.append(f"{source:<48}{'':>8}{'':>8}   no line points")
            continue
        found = len(lines)
        hit = sum(1 for count in lines.values() if count > 0)
        found_total += found
        hit_total += hit
        rows.append(f"{source:<48}{hit:>8}{found:>8}{100.0 * hit / found:>8.1f}%")
    if found_total == 0:
        raise CoverageError("no coverage point falls in an RTL source")
    total = 100.0 * hit_total / found_total
    header = [f"{'File':<48}{'Hit':>8}{'Lines':>8}{'':>9}"]
    footer = [f"{'RTL total':<48}{hit_total:>8}{found_total:>8}{total:>8.1f}%"]
    return header + rows + footer, total


def verilator_coverage(arguments):
    result = subprocess.run(["verilator_coverage"] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage {' '.join(arguments)} failed:\n{result.stdout}{result.stderr}")


def listed_tests(path):
    """Run labels of a test list, as run_tests.py names their coverage files."""
    if not os.path.isfile(path):
        raise CoverageError(f"test list {path} does not exist")
    labels = []
    seen = {}
    for raw in open(path, encoding="utf-8"):
        words = raw.split("#")[0].split()
        if not words:
            continue
        seen[words[0]] = seen.get(words[0], 0) + 1
        labels.append(words[0] if seen[words[0]] == 1 else f"{words[0]}.{seen[words[0]]}")
    return labels


def gate(total, minimum, missing):
    """The verdict line of the report, and whether the gate passed."""
    passed = total >= minimum and not missing
    text = f"Gate: {total:.1f}% of RTL lines against the required {minimum:.1f}%"
    if missing:
        text += f", no coverage data from {', '.join(missing)}"
    return f"{text}: {'PASS' if passed else 'FAIL'}", passed


def report(arguments):
    data = sorted(glob.glob(os.path.join(arguments.data, "*.dat")))
    if not data:
        raise CoverageError(f"no coverage data in {arguments.data}")
    missing = []
    if arguments.test_list:
        present = {os.path.basename(name)[:-len(".dat")] for name in data}
        missing = [label for label in listed_tests(arguments.test_list) if label not in present]
    merged = os.path.join(arguments.work, "coverage.dat")
    info = os.path.join(arguments.work, "coverage.info")
    annotated = os.path.join(arguments.work, "annotated")
    verilator_coverage(["-write", merged] + data)
    verilator_coverage(["-write-info", info, merged])
    verilator_coverage(["--annotate", annotated, "--annotate-min", "1", merged])
    lines, total = summarize(parse_info(info), rtl_sources(arguments.rtl_list), os.getcwd())
    verdict, passed = gate(total, arguments.minimum, missing)
    text = [f"Line coverage of the RTL over {len(data)} test runs (annotated sources in {annotated})", ""] + lines
    text += ["", verdict]
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if passed else 1


def selftest(_arguments):
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        info = os.path.join(folder, "bad.info")
        with open(info, "w", encoding="utf-8") as handle:
            handle.write("SF:rtl/a.sv\nDA:3,x\nend_of_record\n")
        try:
            parse_info(info)
            failures.append("garbled DA line")
        except CoverageError:
            pass
        with open(info, "w", encoding="utf-8") as handle:
            handle.write("SF:tb/tb_top.sv\nDA:3,1\nend_of_record\n")
        try:
            summarize(parse_info(info), ["rtl/a.sv"], folder)
            failures.append("no RTL file covered")
        except CoverageError:
            pass
        with open(info, "w", encoding="utf-8") as handle:
            handle.write("SF:rtl/a.sv\nDA:3,1\nDA:4,0\nDA:4,2\nDA:5,0\nend_of_record\n")
        _, total = summarize(parse_info(info), ["rtl/a.sv"], folder)
        if abs(total - 200.0 / 3) > 0.01:
            failures.append(f"two of three lines gave {total:.2f}%")

        # gate
        if gate(total, 90.0, [])[1]:
            failures.append(f"{total:.1f}% passed a 90% gate")
        if not gate(90.0, 90.0, [])[1]:
            failures.append("exactly 90% failed a 90% gate")
        if gate(95.0, 90.0, ["smoke"])[1]:
            failures.append("a test without coverage data passed the gate")
        listing = os.path.join(folder, "tests.txt")
        with open(listing, "w", encoding="utf-8") as handle:
            handle.write("# list\nsmoke\ndrift +LVDS_PPM=-90\nsmoke +PHY_PPM=10\n")
        if listed_tests(listing) != ["smoke", "drift", "smoke.2"]:
            failures.append(f"test list read as {listed_tests(listing)}")
    for name in failures:
        print(f"coverage selftest: {name} was not handled")
    print(f"coverage selftest: {7 - len(failures)} of 7 cases behaved")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("report")
    run.add_argument("--data", required=True, help="folder of per-test .dat files")
    run.add_argument("--work", required=True)
    run.add_argument("--rtl-list", default="rtl/files.f")
    run.add_argument("--test-list", help="every test of this list must have left coverage data")
    run.add_argument("--out", required=True)
    run.add_argument("--minimum", type=float, default=0.0)
    run.set_defaults(function=report)
    test = commands.add_parser("selftest")
    test.set_defaults(function=selftest)
    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except CoverageError as error:
        print(f"coverage.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
