#!/usr/bin/env python3
"""Parsers for the yosys and nextpnr reports, and the short summaries made from them."""

import argparse
import json
import os
import re
import sys
import tempfile

DEVICE = "LFE5U-85F-8BG381"
DEVICE_LUTS = 83640
DEVICE_FFS = 83640
DEVICE_RAMS = 208

FMAX_LINE = re.compile(
    r"^(?:Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
    r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")

# Hold lines of nextpnr's timing report, printed only when violations exist
HOLD_COUNT_LINE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH_LINE = re.compile(
    r"^(?:Info|Warning|ERROR): Hold/min time violation for "
    r"(?:clock '(?P<clock>[^']+)'|path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)'):$")
ROUTED_LINE = re.compile(r"^Info: (Routing complete\.|Router2 time [0-9.]+s)$")
TIMING_REPORT_LINE = re.compile(r"^(?:Info|Warning|ERROR): (Max frequency for clock|Critical path report for|"
                                r"No Fmax available)")

# Lines of sdf_timing.py's report
SDF_HOLD_LINE = re.compile(r"^hold (?P<clock>\S+): (?P<count>\d+) violations, worst slack (?P<worst>-?[0-9.]+ ns|none)$")
CROSSING_ROW = re.compile(r"^X[0-9A-Z]*\s.*(PASS|FAIL|no bound|no path found)$")


class ReportError(Exception):
    pass


def load_json(path, what):
    if not os.path.isfile(path):
        raise ReportError(f"{what} {path} does not exist")
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{what} {path} is not valid JSON: {error}") from error


def percent(used, available):
    return f"{100.0 * used / available:5.1f}%"


# ---------------------------------------------------------------------------
# yosys

def yosys_cells(stat_path):
    stat = load_json(stat_path, "yosys stat report")
    design = stat.get("design")
    if not isinstance(design, dict) or "num_cells_by_type" not in design:
        raise ReportError(f"{stat_path} has no design section with cell counts")
    cells = design["num_cells_by_type"]
    if not cells:
        raise ReportError(f"{stat_path} counts no cells")
    # Tristate drivers of top-level pins stay as $_TBUF_ after synth_ecp5, and
    # nextpnr folds each one into its I/O buffer.
    internal = sorted(name for name in cells if name.startswith("$") and name != "$_TBUF_")
    if internal:
        raise ReportError(f"{stat_path} still has unmapped cells: {', '.join(internal)}")
    return {name: int(count) for name, count in cells.items()}


def read_count(path):
    """A 'select -count' result, written as 'N objects.'"""
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    text = open(path, encoding="utf-8").read()
    match = re.search(r"^(\d+) objects\.$", text, re.MULTILINE)
    if not match:
        raise ReportError(f"{path} holds no object count")
    return int(match.group(1))


def synth_summary(arguments):
    cells = yosys_cells(arguments.stat)
    luts = cells.get("LUT4", 0)
    carries = cells.get("CCU2C", 0)
    flops = cells.get("TRELLIS_FF", 0)
    rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    distributed = cells.get("TRELLIS_DPR16X4", 0)
    named = {"LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"}
    lut_equivalent = luts + 2 * carries + 4 * distributed
    lines = [
        f"Synthesis of {arguments.top} for the {DEVICE}",
        "",
        f"{'Cell':<24}{'Count':>9}{'Device':>9}",
        f"{'LUT4':<24}{luts:>9}",
        f"{'CCU2C (2 LUTs each)':<24}{carries:>9}",
        f"{'TRELLIS_DPR16X4':<24}{distributed:>9}",
        f"{'LUTs in all':<24}{lut_equivalent:>9}{percent(lut_equivalent, DEVICE_LUTS):>9}",
        f"{'TRELLIS_FF':<24}{flops:>9}{percent(flops, DEVICE_FFS):>9}",
        f"{'DP16KD':<24}{cells.get('DP16KD', 0):>9}",
        f"{'PDPW16KD':<24}{cells.get('PDPW16KD', 0):>9}",
        f"{'Block RAMs in all':<24}{rams:>9}{percent(rams, DEVICE_RAMS):>9}",
    ]
    others = sorted(name for name in cells if name not in named)
    lines += [f"{name:<24}{cells[name]:>9}" for name in others]
    if arguments.kept_before:
        before = read_count(arguments.kept_before)
        after = read_count(arguments.kept_after)
        lines += ["", f"Flops marked keep: {before} word-level cells before mapping, {after} cells after"]
        if before > 0 and after == 0:
            raise ReportError("every kept flop was lost in mapping")
    write_text(arguments.out, lines)
    return 0


# ---------------------------------------------------------------------------
# nextpnr

def fmax_lines(log_path):
    """Last Max frequency line of each clock in a nextpnr log."""
    if not os.path.isfile(log_path):
        raise ReportError(f"nextpnr log {log_path} does not exist")
    clocks = {}
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if "Max frequency for clock" not in line:
                continue
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            clocks[match.group("clock")] = (float(match.group("achieved")), float(match.group("target")),
                                            match.group("verdict"))
    return clocks


def utilization(report):
    table = report.get("utilization")
    if not isinstance(table, dict) or not table:
        raise ReportError("the nextpnr report has no utilization section")
    return {name: (int(entry["used"]), int(entry["available"])) for name, entry in table.items()}


def pack_summary(arguments):
    report = load_json(arguments.report, "nextpnr report")
    table = utilization(report)
    lines = [f"Packing for the {DEVICE}", "", f"{'Resource':<18}{'Used':>9}{'Available':>11}{'':>9}"]
    for name in sorted(table):
        used, available = table[name]
        if used:
            lines.append(f"{name:<18}{used:>9}{available:>11}{percent(used, available):>9}")
    if len(lines) == 3:
        raise ReportError(f"{arguments.report} lists no used resource")
    write_text(arguments.out, lines)
    return 0


def path_total(path):
    return sum(float(step.get("delay", 0.0)) for step in path.get("path", []))


def path_ends(path):
    steps = path.get("path", [])
    if not steps:
        return "?", "?"
    first = steps[0].get("from", {})
    last = steps[-1].get("to", {})
    return f"{first.get('cell', '?')}.{first.get('port', '?')}", f"{last.get('cell', '?')}.{last.get('port', '?')}"


def nextpnr_hold(log_path):
    """nextpnr's own hold result: (analysed, count, listed clocks). The count line is
    printed only when violations exist, so a log counts as analysed only when a timing
    report follows the end of routing."""
    if not os.path.isfile(log_path):
        raise ReportError(f"nextpnr log {log_path} does not exist")
    routed = analysed = False
    count = 0
    listed = {}
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if ROUTED_LINE.match(line):
                routed, analysed, count, listed = True, False, 0, {}
            elif routed and TIMING_REPORT_LINE.match(line):
                analysed = True
            if "Hold/min time violation" not in line:
                continue
            match = HOLD_COUNT_LINE.match(line)
            if match:
                count = int(match.group(1))
                continue
            match = HOLD_PATH_LINE.match(line)
            if not match:
                raise ReportError(f"{log_path}: unparsed line: {line}")
            clock = match.group("clock") or f"{match.group('launch')} -> {match.group('capture')}"
            listed[clock] = listed.get(clock, 0) + 1
    return analysed, count, listed


def sdf_hold(directory):
    """Per-clock hold results and crossing rows written by sdf_timing.py, or None with
    the reason when the check did not run."""
    path = os.path.join(directory, "hold_check.txt")
    if not os.path.isfile(path):
        reason = "no hold_check.txt"
        error_path = os.path.join(directory, "hold_check.err")
        if os.path.isfile(error_path):
            text = open(error_path, encoding="utf-8", errors="replace").read().strip()
            reason = text.splitlines()[-1] if text else reason
        return None, reason
    clocks = {}
    crossings = []
    result = None
    for line in open(path, encoding="utf-8", errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("hold "):
            match = SDF_HOLD_LINE.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            clocks[match.group("clock")] = (int(match.group("count")), match.group("worst"))
        elif line.startswith("Result:"):
            if line not in ("Result: PASS", "Result: FAIL"):
                raise ReportError(f"{path}: unparsed line: {line}")
            result = line.split()[1]
        elif CROSSING_ROW.match(line) or line.startswith("unlisted crossing"):
            crossings.append(line)
    if not clocks or result is None:
        raise ReportError(f"{path} has no hold lines or no result")
    return (clocks, crossings, result), None


def hold_summary(log_path, directory):
    lines = []
    analysed, count, listed = nextpnr_hold(log_path)
    met = True
    if not analysed:
        lines.append("  hold (nextpnr): no timing report after routing, so hold was not analysed")
        met = False
    else:
        shown = ", ".join(f"{clock} {number}" for clock, number in sorted(listed.items()))
        lines.append(f"  hold (nextpnr): {count} violations{f' (listed: {shown})' if shown else ''}")
        met = met and count == 0
    checked, reason = sdf_hold(directory)
    if checked is None:
        lines.append(f"  hold (routed SDF): not checked, {reason}")
        return lines, False, False
    clocks, crossings, result = checked
    for clock, (number, worst) in sorted(clocks.items()):
        lines.append(f"  hold (routed SDF) {clock:<28}{number:>6} violations, worst slack {worst}")
        met = met and number == 0
    lines += [f"  crossing {line.strip()}" for line in crossings if not line.endswith("no bound")]
    crossings_met = bool(crossings) and not any(line.startswith("unlisted") or line.endswith(("FAIL", "no path found"))
                                                for line in crossings)
    lines.append(f"  crossings {'met' if crossings_met else 'NOT met'}")
    return lines, met, crossings_met


def seed_summary(seed, directory):
    """Summary lines of one place-and-route run and whether it met timing."""
    report_path = os.path.join(directory, "report.json")
    log_path = os.path.join(directory, "nextpnr.log")
    status_path = os.path.join(directory, "status.txt")
    if not os.path.isfile(status_path):
        return [f"Seed {seed}: no exit status, the run was interrupted"], False, False
    clocks = fmax_lines(log_path)
    status = dict(line.split("=", 1) for line in open(status_path, encoding="utf-8").read().split() if "=" in line)
    if "exit" not in status or "seconds" not in status:
        raise ReportError(f"{status_path} lacks exit or seconds")
    lines = [f"Seed {seed}: nextpnr exit {status['exit']}, {int(float(status['seconds']))} s"]
    if not clocks:
        stopped = " (stopped by the time limit)" if status["exit"] == "124" else ""
        return lines + [f"  no clock report, placement or routing did not finish{stopped}"], False, False
    met = status["exit"] == "0"
    if os.path.isfile(report_path):
        report = load_json(report_path, "nextpnr report")
        table = utilization(report)

        def used(name):
            return table.get(name, (0, 1))

        for label, name in (("LUTs (TRELLIS_COMB)", "TRELLIS_COMB"), ("Flops", "TRELLIS_FF"),
                            ("Block RAMs", "DP16KD"), ("Globals (DCCA)", "DCCA"), ("I/O", "TRELLIS_IO")):
            count, available = used(name)
            lines.append(f"  {label:<22}{count:>8} of {available:<8}{percent(count, available)}")
        fmax = report.get("fmax", {})
        for clock, entry in sorted(fmax.items()):
            if clock not in clocks:
                clocks[clock] = (float(entry["achieved"]), float(entry["constraint"]),
                                 "PASS" if entry["achieved"] >= entry["constraint"] else "FAIL")
        failing = [path for path in report.get("critical_paths", [])
                   if clocks.get(path.get("to", "").replace("posedge ", "").replace("negedge ", ""),
                                 (0, 0, "PASS"))[2] == "FAIL"]
    else:
        lines.append("  no report JSON was written, so the clock figures below are the last")
        lines.append("  estimates in the log, possibly from before routing")
        failing = []
    lines.append(f"  {'Clock':<34}{'Achieved':>10}{'Target':>10}")
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        lines.append(f"  {clock:<34}{achieved:>10.2f}{target:>10.2f}  {verdict}")
        met = met and verdict == "PASS"
    for path in sorted(failing, key=path_total, reverse=True)[:5]:
        start, end = path_ends(path)
        lines.append(f"  failing path {path.get('from')} -> {path.get('to')}: {path_total(path):.2f} ns, "
                     f"{start} -> {end}")
    hold_lines, hold_met, crossings_met = hold_summary(log_path, directory)
    lines += hold_lines
    met = met and hold_met
    lines.append(f"  timing {'met' if met else 'NOT met'}")
    return lines, met, crossings_met


def full_summary(arguments):
    lines = [f"Place and route of fh_top on the {DEVICE}, {arguments.placer} placer", ""]
    results = {}
    crossings = {}
    for seed in arguments.seeds:
        directory = os.path.join(arguments.dir, f"seed{seed}")
        seed_lines, met, crossings_met = seed_summary(seed, directory)
        results[seed] = met
        crossings[seed] = crossings_met
        lines += seed_lines + [""]
    committed = arguments.seeds[0]
    others = [seed for seed in arguments.seeds[1:] if results[seed]]
    verdict = results[committed] and bool(others) and crossings[committed]
    lines.append(f"Committed seed {committed}: {'met' if results[committed] else 'NOT met'}; "
                 f"other seeds meeting timing: {', '.join(others) if others else 'none'}")
    lines.append(f"Crossing bounds on the committed seed: {'met' if crossings[committed] else 'NOT met'}")
    lines.append(f"Result: {'PASS' if verdict else 'FAIL'}")
    write_text(arguments.out, lines)
    print("\n".join(lines))
    return 0 if verdict else 1


def ooc_summary(arguments):
    lines = [f"Out-of-context run of {arguments.unit} on the {DEVICE}", ""]
    if arguments.stat:
        cells = yosys_cells(arguments.stat)
        luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
        rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
        lines += [f"Synthesized alone: {luts} LUTs, {cells.get('TRELLIS_FF', 0)} flops, {rams} block RAMs", ""]
    lines.append(f"{'Seed':<8}{'Clock':<28}{'Achieved':>10}{'Target':>10}")
    met_seeds = []
    best = {}
    for seed in arguments.seeds:
        clocks = fmax_lines(os.path.join(arguments.dir, f"seed{seed}", "nextpnr.log"))
        if not clocks:
            lines.append(f"{seed:<8}no clock report, placement or routing did not finish")
            continue
        for clock, (achieved, target, verdict) in sorted(clocks.items()):
            lines.append(f"{seed:<8}{clock:<28}{achieved:>10.2f}{target:>10.2f}  {verdict}")
            if clock not in best or achieved > best[clock][0]:
                best[clock] = (achieved, target)
        if all(verdict == "PASS" for _, _, verdict in clocks.values()):
            met_seeds.append(seed)
    lines.append("")
    for clock, (achieved, target) in sorted(best.items()):
        lines.append(f"Best {clock}: {achieved:.2f} MHz against {target:.2f} MHz")
    if not best:
        raise ReportError(f"no seed of {arguments.unit} reported a clock")
    lines.append(f"Seeds meeting every clock: {', '.join(met_seeds) if met_seeds else 'none'}")
    write_text(arguments.out, lines)
    print("\n".join(lines))
    return 0 if met_seeds else 1


def write_text(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Self-test on bad inputs

def selftest(_arguments):
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def expect_error(name, function):
            try:
                function()
            except ReportError:
                return
            failures.append(name)

        log = os.path.join(folder, "nextpnr.log")
        with open(log, "w", encoding="utf-8") as handle:
            handle.write("Info: Max frequency for clock 'core_clk': 95.1 MHz (PASS at 93.75 MHz)\n")
            handle.write("Info: Max frequency for clock 'tx_clk': about 120 MHz\n")
        expect_error("garbled frequency line", lambda: fmax_lines(log))

        stat = os.path.join(folder, "stat.json")
        with open(stat, "w", encoding="utf-8") as handle:
            json.dump({"modules": {}}, handle)
        expect_error("stat without a design section", lambda: yosys_cells(stat))

        with open(stat, "w", encoding="utf-8") as handle:
            json.dump({"design": {"num_cells_by_type": {"LUT4": 3, "$dff": 1}}}, handle)
        expect_error("stat with unmapped cells", lambda: yosys_cells(stat))

        report = os.path.join(folder, "report.json")
        with open(report, "w", encoding="utf-8") as handle:
            json.dump({"fmax": {}}, handle)
        expect_error("report without utilization", lambda: utilization(load_json(report, "report")))
        expect_error("missing log", lambda: fmax_lines(os.path.join(folder, "absent.log")))

        with open(log, "w", encoding="utf-8") as handle:
            handle.write("Info: Max frequency for clock 'core_clk': 95.10 MHz (PASS at 93.75 MHz)\n")
            handle.write("ERROR: Max frequency for clock 'tx_clk': 78.35 MHz (FAIL at 125.00 MHz)\n")
        if fmax_lines(log) != {"core_clk": (95.10, 93.75, "PASS"), "tx_clk": (78.35, 125.0, "FAIL")}:
            failures.append("good frequency lines")

        with open(log, "w", encoding="utf-8") as handle:
            handle.write("Info: Routing complete.\n")
            handle.write("Info: Max frequency for clock 'core_clk': 95.10 MHz (PASS at 93.75 MHz)\n")
            handle.write("Info: 2 Hold/min time violations (showing 10 worst paths):\n")
            handle.write("ERROR: Hold/min time violation for clock 'core_clk':\n")
            handle.write("ERROR: Hold/min time violation for path 'a' -> 'b':\n")
        if nextpnr_hold(log) != (True, 2, {"core_clk": 1, "a -> b": 1}):
            failures.append("nextpnr hold lines")
        with open(log, "a", encoding="utf-8") as handle:
            handle.write("ERROR: Hold/min time violation for clk 'core_clk'\n")
        expect_error("garbled hold line", lambda: nextpnr_hold(log))

        with open(log, "w", encoding="utf-8") as handle:
            handle.write("Info: Max frequency for clock 'core_clk': 95.10 MHz (PASS at 93.75 MHz)\n")
        if nextpnr_hold(log)[0]:
            failures.append("log without routing taken as hold analysed")

        with open(os.path.join(folder, "hold_check.txt"), "w", encoding="utf-8") as handle:
            handle.write("Hold and clock crossing check\nResult: PASS\n")
        expect_error("SDF check without hold lines", lambda: sdf_hold(folder))
        os.remove(os.path.join(folder, "hold_check.txt"))
        if sdf_hold(folder)[0] is not None:
            failures.append("missing SDF check taken as checked")
    for name in failures:
        print(f"report_util selftest: {name} was not caught")
    print(f"report_util selftest: {11 - len(failures)} of 11 cases behaved")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)

    synth = commands.add_parser("synth")
    synth.add_argument("--stat", required=True)
    synth.add_argument("--top", default="fh_top")
    synth.add_argument("--kept-before")
    synth.add_argument("--kept-after")
    synth.add_argument("--out", required=True)
    synth.set_defaults(function=synth_summary)

    pack = commands.add_parser("pack")
    pack.add_argument("--report", required=True)
    pack.add_argument("--out", required=True)
    pack.set_defaults(function=pack_summary)

    full = commands.add_parser("full")
    full.add_argument("--dir", required=True)
    full.add_argument("--placer", default="static")
    full.add_argument("--out", required=True)
    full.add_argument("seeds", nargs="+")
    full.set_defaults(function=full_summary)

    ooc = commands.add_parser("ooc")
    ooc.add_argument("--dir", required=True)
    ooc.add_argument("--unit", required=True)
    ooc.add_argument("--stat")
    ooc.add_argument("--out", required=True)
    ooc.add_argument("seeds", nargs="+")
    ooc.set_defaults(function=ooc_summary)

    test = commands.add_parser("selftest")
    test.set_defaults(function=selftest)

    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except ReportError as error:
        print(f"report_util.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
