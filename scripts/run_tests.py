#!/usr/bin/env python3
"""Test list runner for the simulation binary, and the CI suite behind make test."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

VERDICT = re.compile(r"^TEST (?P<name>\S+) (?P<verdict>PASS|FAIL)(?: (?P<reason>.*))?$")


def judge(name, output, exit_code, timed_out):
    """(passed, reason) for one run: its own verdict line and a zero exit are both needed."""
    if timed_out:
        return False, "time-out"
    verdicts = [match for match in (VERDICT.match(line.strip()) for line in output.splitlines()) if match]
    if not verdicts:
        return False, f"no verdict line (exit {exit_code})"
    last = verdicts[-1]
    if last.group("name") != name:
        return False, f"verdict is for {last.group('name')}, not {name}"
    if last.group("verdict") == "FAIL":
        return False, last.group("reason") or "failed without a reason"
    if exit_code != 0:
        return False, f"printed PASS but exited {exit_code}"
    return True, ""


def run_command(command, log_path, timeout, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout, cwd=cwd, stdin=subprocess.DEVNULL)
        output, code, timed_out = result.stdout, result.returncode, False
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code, timed_out = -1, True
    except OSError as error:
        output, code, timed_out = f"cannot run {command[0]}: {error}\n", -1, False
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(output)
    return output, code, timed_out, time.monotonic() - start


# ---------------------------------------------------------------------------
# Test list

def read_test_list(path):
    if not os.path.isfile(path):
        raise SystemExit(f"run_tests.py: test list {path} does not exist")
    tests = []
    seen = {}
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            name, plusargs = words[0], words[1:]
            bad = [word for word in plusargs if not word.startswith("+")]
            if bad:
                raise SystemExit(f"run_tests.py: {path}: '{' '.join(bad)}' is not a plusarg")
            seen[name] = seen.get(name, 0) + 1
            label = name if seen[name] == 1 else f"{name}.{seen[name]}"
            tests.append((label, name, plusargs))
    if not tests:
        raise SystemExit(f"run_tests.py: test list {path} names no test")
    return tests


def run_simulation(arguments):
    binary = os.path.abspath(arguments.binary)
    if not os.access(binary, os.X_OK):
        print(f"run_tests.py: simulation binary {arguments.binary} is missing", file=sys.stderr)
        return 2
    tests = read_test_list(arguments.list)
    log_dir = os.path.join(arguments.out, "logs")
    coverage_dir = os.path.join(arguments.out, "coverage")
    for folder in (log_dir, coverage_dir):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

    print_lock = threading.Lock()

    def one(test):
        label, name, plusargs = test
        coverage = os.path.join(coverage_dir, f"{label}.dat")
        command = [binary, f"+TEST={name}", f"+verilator+coverage+file+{coverage}"] + plusargs
        output, code, timed_out, seconds = run_command(command, os.path.join(log_dir, f"{label}.log"),
                                                       arguments.timeout)
        passed, reason = judge(name, output, code, timed_out)
        with print_lock:
            print(f"{'PASS' if passed else 'FAIL'} {label} ({seconds:.0f} s){' ' + reason if reason else ''}",
                  flush=True)
        return label, passed, reason

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one, tests))

    with open(os.path.join(arguments.out, "results.txt"), "w", encoding="utf-8") as handle:
        for label, passed, reason in results:
            handle.write(f"{'PASS' if passed else 'FAIL'} {label}{' ' + reason if reason else ''}\n")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"simulation: {len(results) - failed} of {len(results)} tests passed")
    return 1 if failed else 0


def judge_planted(name, output, exit_code, timed_out, expected):
    """(passed, reason) for a run on a planted fault: it must fail, for the expected reason."""
    passed, reason = judge(name, output, exit_code, timed_out)
    if passed:
        return False, "passed on a planted fault"
    if not any(match and match.group("name") == name and match.group("verdict") == "FAIL"
               for match in (VERDICT.match(line.strip()) for line in output.splitlines())):
        return False, f"did not fail by its own verdict ({reason})"
    if expected not in reason:
        return False, f"failed for another reason: {reason}"
    return True, f"failed as planted: {reason}"


def run_check(arguments):
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    output, code, timed_out, seconds = run_command(command, arguments.log, arguments.timeout)
    if arguments.expect_fail is None:
        passed, reason = judge(arguments.name, output, code, timed_out)
    else:
        passed, reason = judge_planted(arguments.name, output, code, timed_out, arguments.expect_fail)
    print(output, end="")
    print(f"{'PASS' if passed else 'FAIL'} {arguments.name} ({seconds:.0f} s){' ' + reason if reason else ''}")
    return 0 if passed else 1


# ---------------------------------------------------------------------------
# CI suite

def read_known_misses(path):
    """Checks listed as known misses: name -> (the text their failure must contain, reason)."""
    misses = {}
    if not os.path.isfile(path):
        return misses
    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            if not line:
                continue
            name, _, rest = line.partition(" ")
            match = re.match(r'"([^"]+)"\s+(\S.*)$', rest.strip())
            if not match:
                raise SystemExit(f"run_tests.py: {path}: '{name}' needs its expected failure text in quotes, then a reason")
            misses[name] = (match.group(1), match.group(2))
    return misses


def is_known_miss(misses, name, detail):
    """A failure counts as the listed miss only when it fails for the listed reason."""
    return name in misses and misses[name][0] in detail


class Suite:
    def __init__(self, log_dir, known_misses=None):
        self.log_dir = log_dir
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0
        self.unlisted = 0
        self.known_misses = known_misses or {}
        self.results = {}

    # A failing check that is listed as a known miss is still counted as failed,
    # but only unlisted failures make the suite fail.
    def record(self, name, passed, detail=""):
        with self.lock:
            listed = is_known_miss(self.known_misses, name, detail)
            if passed:
                self.passed += 1
            else:
                self.failed += 1
                if not listed:
                    self.unlisted += 1
            verdict = "PASS" if passed else ("FAIL (known miss)" if listed else "FAIL")
            print(f"{verdict} {name}{' ' + detail if detail else ''}", flush=True)
            if passed and name in self.known_misses:
                print(f"note: {name} is listed as a known miss but passed", flush=True)
            elif not passed and not listed and name in self.known_misses:
                print(f"note: {name} is listed as a known miss failing with "
                      f"'{self.known_misses[name][0]}', and failed otherwise", flush=True)

    def stage(self, name, command, needs=(), timeout=3600):
        for other in needs:
            if not self.results.get(other, False):
                self.results[name] = False
                self.record(name, False, f"could not run, {other} failed")
                return False
        log = os.path.join(self.log_dir, f"{name}.log")
        output, code, timed_out, seconds = run_command(command, log, timeout)
        passed = code == 0 and not timed_out
        detail = f"({seconds:.0f} s)"
        if not passed:
            detail += " time-out" if timed_out else f" exit {code}, log {log}"
            tail = output.splitlines()[-25:]
            with self.lock:
                print(f"---- {name}: last lines of {log}")
                print("\n".join(tail))
                print("----")
        self.results[name] = passed
        self.record(name, passed, detail)
        return passed


def run_suite(arguments):
    os.makedirs(arguments.log_dir, exist_ok=True)
    suite = Suite(arguments.log_dir, read_known_misses(arguments.known_misses))
    make = ["make", "--no-print-directory"]

    def quick():
        suite.stage("stage-selftest", ["python3", "scripts/stage.py", "selftest"])
        suite.stage("report-selftest", ["python3", "scripts/report_util.py", "selftest"])
        suite.stage("coverage-selftest", ["python3", "scripts/coverage.py", "selftest"])
        suite.stage("runner-selftest", ["python3", "scripts/run_tests.py", "selftest"])
        suite.stage("faults-selftest", ["python3", "scripts/plant_faults.py", "selftest"])
        suite.stage("lint", make + ["lint"])
        if os.path.isfile("scripts/check_pins.py"):
            suite.stage("pins", ["python3", "scripts/check_pins.py"])
            suite.stage("pins-selftest", ["python3", "scripts/check_pins.py", "--selftest"])
        else:
            suite.record("pins", False, "scripts/check_pins.py does not exist")
            suite.record("pins-selftest", False, "scripts/check_pins.py does not exist")
        suite.stage("model-selftest", ["sh", "-c", f"MODEL_BUILD={arguments.build}/model sh tests/cases/model_selftest/run.sh"])
        suite.stage("prim-verilator", make + ["prim-verilator"])
        suite.stage("prim-icarus", make + ["prim-icarus"])
        suite.stage("hold", ["bash", "tests/hold/run.sh", os.path.join(arguments.build, "hold")])

    def count_results(prefix, results):
        for line in open(results, encoding="utf-8"):
            verdict, _, rest = line.strip().partition(" ")
            label, _, reason = rest.partition(" ")
            suite.record(f"{prefix}:{label}", verdict == "PASS", reason)

    def units():
        if not os.path.isfile("tests/unit/list.txt"):
            return
        suite.stage("unit", make + ["unit"])
        results = os.path.join(arguments.build, "unit", "results.txt")
        if os.path.isfile(results):
            count_results("unit", results)

    def simulation():
        results = os.path.join(arguments.build, "sim", "results.txt")
        coverage = os.path.join(arguments.build, "sim", "coverage.txt")
        start = time.time()
        log = os.path.join(arguments.log_dir, "sim.log")
        output, code, timed_out, seconds = run_command(make + ["sim"], log, arguments.sim_timeout)

        # make sim fails when any test fails or coverage is short. The stage itself
        # passes when the tests ran to a fresh result and coverage report, the
        # coverage gate passed, and every failing test is a listed known miss, since
        # each test is counted on its own below.
        fresh = all(os.path.isfile(path) and os.path.getmtime(path) >= start for path in (results, coverage))
        failing = []
        gate = ""
        if fresh:
            for line in open(results, encoding="utf-8"):
                verdict, _, rest = line.strip().partition(" ")
                if verdict != "PASS":
                    label, _, reason = rest.partition(" ")
                    failing.append((f"sim:{label}", reason))
            gate = next((line.strip() for line in open(coverage, encoding="utf-8") if line.startswith("Gate:")), "")
        gate_passed = gate.endswith(": PASS")
        suite.record("sim:coverage", gate_passed, gate or "no coverage gate verdict")
        only_known = fresh and gate_passed and all(is_known_miss(suite.known_misses, name, reason)
                                                           for name, reason in failing)
        passed = not timed_out and (code == 0 or only_known)
        detail = f"({seconds:.0f} s)"
        if not passed:
            detail += " time-out" if timed_out else f" exit {code}, log {log}"
            with suite.lock:
                print(f"---- sim: last lines of {log}")
                print("\n".join(output.splitlines()[-25:]))
                print("----")
        elif code != 0:
            detail += ", failing tests are all known misses"
        suite.results["sim"] = passed
        suite.record("sim", passed, detail)
        if os.path.isfile(results):
            count_results("sim", results)
        else:
            try:
                tests = read_test_list(arguments.test_list)
            except SystemExit as error:
                suite.record("sim:list", False, str(error))
                return
            for label, _, _ in tests:
                suite.record(f"sim:{label}", False, "could not run")

    # The four-state run takes a few minutes of one core, so it has a thread of its own.
    def four_state():
        suite.stage("fourstate", make + ["fourstate"])
        suite.stage("fourstate-faults", make + ["fourstate-faults"])

    def implementation():
        suite.stage("synth", make + ["synth"])
        suite.stage("pack", make + ["pack"], needs=("synth",))

    # The clean design's checks are the suite's own stages, so the fault stage
    # skips its reference runs.
    def faults():
        if not os.path.isfile("scripts/plant_faults.py"):
            suite.record("faults", False, "scripts/plant_faults.py does not exist")
            return
        suite.stage("faults", make + ["faults", "FAULT_OPTIONS=--no-reference", f"FAULT_JOBS={arguments.fault_jobs}"],
                    timeout=arguments.sim_timeout)
        results = os.path.join(arguments.build, "faults", "results.txt")
        if os.path.isfile(results):
            for line in open(results, encoding="utf-8"):
                verdict, _, rest = line.strip().partition(" ")
                if verdict in ("CAUGHT", "MISSED", "ERROR"):
                    label, _, detail = rest.partition(" ")
                    suite.record(f"faults:{label}", verdict == "CAUGHT", detail)

    threads = [threading.Thread(target=task) for task in (quick, units, simulation, four_state, implementation, faults)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    listed = suite.failed - suite.unlisted
    if listed:
        print(f"{listed} of the failures are known misses listed in {arguments.known_misses}")
    print(f"{suite.passed} passed, {suite.failed} failed")
    return 1 if suite.unlisted else 0


# ---------------------------------------------------------------------------
# Self-test of the verdict rules

def selftest(_arguments):
    cases = [
        ("pass", "TEST smoke PASS\n", 0, False, True),
        ("fail line", "TEST smoke FAIL credit overrun\n", 1, False, False),
        ("no verdict", "all good\n", 0, False, False),
        ("pass with bad exit", "TEST smoke PASS\n", 3, False, False),
        ("time-out", "TEST smoke PASS\n", 0, True, False),
        ("other name", "TEST other PASS\n", 0, False, False),
        ("fail after pass", "TEST smoke PASS\nTEST smoke FAIL late\n", 0, False, False),
    ]
    wrong = [label for label, output, code, timed_out, expected in cases
             if judge("smoke", output, code, timed_out)[0] != expected]

    # runs on a planted fault that must fail naming "tx_ctl"
    planted = [
        ("planted caught", "TEST smoke FAIL tx_ctl is x\n", 0, False, True),
        ("planted missed", "TEST smoke PASS\n", 0, False, False),
        ("planted other reason", "TEST smoke FAIL mdc is x\n", 0, False, False),
        ("planted crash", "segmentation fault\n", 139, False, False),
        ("planted time-out", "TEST smoke FAIL tx_ctl is x\n", 0, True, False),
        ("planted other name", "TEST other FAIL tx_ctl is x\n", 0, False, False),
    ]
    wrong += [label for label, output, code, timed_out, expected in planted
              if judge_planted("smoke", output, code, timed_out, "tx_ctl")[0] != expected]
    # known misses match on their expected failure text
    misses = {"sim:late": ("F dropped late", "reason")}
    listed = [
        ("known miss, listed failure", "sim:late", "run: F dropped late at t0 + 12", True),
        ("known miss, other failure", "sim:late", "model: no grant while flow 2 was eligible", False),
        ("unlisted check", "sim:other", "run: F dropped late at t0 + 12", False),
    ]
    wrong += [label for label, name, detail, expected in listed
              if is_known_miss(misses, name, detail) != expected]
    total = len(cases) + len(planted) + len(listed)
    for label in wrong:
        print(f"run_tests selftest: case '{label}' judged wrongly")
    print(f"run_tests selftest: {total - len(wrong)} of {total} cases judged right")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)

    sim = commands.add_parser("sim", help="run the test list in parallel")
    sim.add_argument("--binary", required=True)
    sim.add_argument("--list", required=True)
    sim.add_argument("--out", required=True)
    sim.add_argument("--jobs", type=int, default=12)
    sim.add_argument("--timeout", type=float, default=900)
    sim.set_defaults(function=run_simulation)

    check = commands.add_parser("check", help="run one self-checking bench and judge its verdict")
    check.add_argument("--name", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--timeout", type=float, default=900)
    check.add_argument("--expect-fail", metavar="TEXT",
                       help="the bench runs on a planted fault and must fail with TEXT in its reason")
    check.add_argument("command", nargs=argparse.REMAINDER)
    check.set_defaults(function=run_check)

    suite = commands.add_parser("suite", help="the CI test command")
    suite.add_argument("--build", default="build")
    suite.add_argument("--log-dir", default="build/logs")
    suite.add_argument("--test-list", default="tests/sim_tests.txt")
    suite.add_argument("--sim-timeout", type=float, default=5400)
    suite.add_argument("--known-misses", default="tests/known_misses.txt")
    suite.add_argument("--fault-jobs", type=int, default=2, help="planted faults checked at once")
    suite.set_defaults(function=run_suite)

    test = commands.add_parser("selftest")
    test.set_defaults(function=selftest)

    arguments = parser.parse_args()
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
