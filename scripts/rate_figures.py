#!/usr/bin/env python3
"""Verdicts and measured figures of the rate runs (make rates)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_tests import is_known_miss, read_known_misses, read_test_list  # noqa: E402

FIGURE = re.compile(r"^RATE (?P<test>\S+) (?P<figure>\S+) (?P<value>[-+0-9.eE]+|inf|nan) (?P<unit>\S+)"
                    r"(?: (?P<bound>min|max) (?P<limit>[-+0-9.eE]+) (?P<verdict>PASS|FAIL))?$")
RESULT = re.compile(r"^(?P<verdict>PASS|FAIL) (?P<label>\S+)(?: (?P<reason>.*))?$")


def read_results(path):
    results = {}
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            match = RESULT.match(line)
            if not match:
                raise SystemExit(f"rate_figures.py: {path}: cannot read '{line}'")
            results[match.group("label")] = (match.group("verdict") == "PASS", match.group("reason") or "")
    return results


def read_figures(log_path, name):
    """Figures of one log, and the problems found in it."""
    figures, problems = [], []
    if not os.path.isfile(log_path):
        return figures, [f"no log {log_path}"]
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if not line.startswith("RATE "):
                continue
            match = FIGURE.match(line)
            if not match:
                problems.append(f"unreadable figure line '{line}'")
                continue
            if match.group("test") != name:
                problems.append(f"figure of test {match.group('test')} in the log of {name}")
                continue
            if match.group("value") in ("inf", "nan"):
                problems.append(f"figure {match.group('figure')} is {match.group('value')}")
            figures.append(match.groupdict())
            if match.group("verdict") == "FAIL":
                problems.append(f"{match.group('figure')} {match.group('value')} {match.group('unit')} against "
                                f"{match.group('bound')} {match.group('limit')}")
    if not figures:
        problems.append("no figures")
    elif not any(figure["verdict"] for figure in figures):
        problems.append("no checked figure")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--known-misses", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tests = read_test_list(arguments.list)
    misses = read_known_misses(arguments.known_misses)
    if not os.path.isfile(arguments.results):
        print(f"rate_figures.py: no results file {arguments.results}, so the rate runs did not finish")
        return 1
    results = read_results(arguments.results)

    rows, verdicts = [], []
    for label, name, _plusargs in tests:
        passed, reason = results.get(label, (False, "no result"))
        figures, problems = read_figures(os.path.join(arguments.logs, f"{label}.log"), name)
        if passed and problems:
            passed, reason = False, "; ".join(problems)
        for figure in figures:
            limit = f"{figure['bound']} {figure['limit']}" if figure["bound"] else ""
            rows.append((label, figure["figure"], figure["value"], figure["unit"], limit, figure["verdict"] or ""))
        verdicts.append((f"rates:{label}", passed, reason))

    width = max([len(row[1]) for row in rows] + [6])
    with open(arguments.out, "w", encoding="utf-8") as handle:
        for check, passed, reason in verdicts:
            handle.write(f"{'PASS' if passed else 'FAIL'} {check}{' ' + reason if reason else ''}\n")
        handle.write("\n")
        for label, figure, value, unit, limit, verdict in rows:
            handle.write(f"{label:16} {figure:{width}} {value:>12} {unit:10} {limit:16} {verdict}\n")

    failed = [check for check, passed, _ in verdicts if not passed]
    unexpected = [check for check, passed, reason in verdicts
                  if not passed and not is_known_miss(misses, check, reason)]
    for check, passed, reason in verdicts:
        listed = " (known miss)" if not passed and is_known_miss(misses, check, reason) else ""
        print(f"{'PASS' if passed else 'FAIL'} {check}{listed}{' ' + reason if reason and not passed else ''}")
    print(f"{len(verdicts) - len(failed)} passed, {len(failed)} failed, figures in {arguments.out}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
