#!/usr/bin/env python3
"""Build and run the unit testbenches of tests/unit/list.txt under Verilator."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time

VERDICT = re.compile(r"^TEST (?P<name>\S+) (?P<verdict>PASS|FAIL)(?: (?P<reason>.*))?$")


class ListError(Exception):
    pass


def read_list(path, rtl_list, default_timeout):
    """[(name, top, [files], timeout)] from the unit list, every file checked against the RTL list
    or the primitive models.

    A line is a name, a top module and RTL files, and may end with timeout=<seconds>
    for a bench that needs longer than the default.
    """
    if not os.path.isfile(path):
        raise ListError(f"unit list {path} does not exist")
    if not os.path.isfile(rtl_list):
        raise ListError(f"RTL file list {rtl_list} does not exist")
    # The behavioural models of the ECP5 primitives may be named too.
    known = {os.path.normpath(model) for model in glob.glob(os.path.join("sim", "ecp5", "*.sv"))}
    for raw in open(rtl_list, encoding="utf-8"):
        line = raw.split("//")[0].split("#")[0].strip()
        if line and not line.startswith("+"):
            known.add(os.path.normpath(line))

    benches = []
    names = set()
    for number, raw in enumerate(open(path, encoding="utf-8"), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        timeout = default_timeout
        if words and words[-1].startswith("timeout="):
            value = words.pop()[len("timeout="):]
            if not value.isdigit() or int(value) == 0:
                raise ListError(f"{path}:{number}: bad time-out '{value}'")
            timeout = float(value)
        if len(words) < 3:
            raise ListError(f"{path}:{number}: needs a name, a top module and at least one RTL file")
        name, top, files = words[0], words[1], words[2:]
        if name in names:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        names.add(name)
        for file in files:
            if os.path.normpath(file) not in known:
                raise ListError(f"{path}:{number}: {file} is not in {rtl_list}")
            if not os.path.isfile(file):
                raise ListError(f"{path}:{number}: {file} does not exist")
        bench = os.path.join("tests", "unit", name, f"tb_{name}.sv")
        if not os.path.isfile(bench):
            raise ListError(f"{path}:{number}: {bench} does not exist")
        benches.append((name, top, files + [bench], timeout))
    if not benches:
        raise ListError(f"unit list {path} names no testbench")
    return benches


def judge(name, output, code, timed_out):
    """(passed, reason): the bench's own verdict line and a zero exit are both needed."""
    if timed_out:
        return False, "time-out"
    verdicts = [match for match in (VERDICT.match(line.strip()) for line in output.splitlines()) if match]
    if not verdicts:
        return False, f"no verdict line (exit {code})"
    last = verdicts[-1]
    if last.group("name") != name:
        return False, f"verdict is for {last.group('name')}, not {name}"
    if last.group("verdict") == "FAIL":
        return False, last.group("reason") or "failed without a reason"
    if code != 0:
        return False, f"printed PASS but exited {code}"
    return True, ""


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout, stdin=subprocess.DEVNULL)
        output, code, timed_out = result.stdout, result.returncode, False
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code, timed_out = -1, True
    except OSError as error:
        output, code, timed_out = f"cannot run {command[0]}: {error}\n", -1, False
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(output)
    return output, code, timed_out, time.monotonic() - start


def one_bench(bench, arguments, coverage_dir):
    name, top, files, timeout = bench
    label = f"unit_{name}"
    folder = os.path.join(arguments.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    build = ["verilator", "--binary", "--timing", "--coverage-line", "--no-sched-zero-delay", "-CFLAGS", "-O2", "-Wno-fatal",
             "--timescale", "1ns/1ps", "-j", "2",
             "--top-module", top, "-Mdir", os.path.join(folder, "obj"), "-o", f"V{top}"] + files
    output, code, timed_out, _ = run(build, os.path.join(folder, "build.log"), arguments.build_timeout)
    binary = os.path.join(folder, "obj", f"V{top}")
    if timed_out or code != 0 or not os.access(binary, os.X_OK):
        reason = "build time-out" if timed_out else f"build failed (exit {code}), see {folder}/build.log"
        return label, False, reason, 0.0

    coverage = os.path.join(coverage_dir, f"{label}.dat")
    command = [binary, f"+verilator+coverage+file+{coverage}"] + arguments.plusarg
    output, code, timed_out, seconds = run(command, os.path.join(folder, "run.log"), timeout)
    passed, reason = judge(label, output, code, timed_out)
    if passed and not os.path.isfile(coverage):
        passed, reason = False, f"no coverage file {coverage}"
    return label, passed, reason, seconds


def selftest():
    """The verdict and list rules on inputs that must fail."""
    wrong = []
    cases = [
        ("pass", "TEST unit_a PASS\n", 0, False, True),
        ("fail line", "TEST unit_a FAIL bad head\n", 1, False, False),
        ("no verdict", "done\n", 0, False, False),
        ("pass with bad exit", "TEST unit_a PASS\n", 1, False, False),
        ("time-out", "TEST unit_a PASS\n", 0, True, False),
        ("other bench", "TEST unit_b PASS\n", 0, False, False),
        ("fail after pass", "TEST unit_a PASS\nTEST unit_a FAIL late\n", 0, False, False),
    ]
    for label, output, code, timed_out, expected in cases:
        if judge("unit_a", output, code, timed_out)[0] != expected:
            wrong.append(label)

    with tempfile.TemporaryDirectory() as folder:
        rtl_list = os.path.join(folder, "files.f")
        with open(rtl_list, "w", encoding="utf-8") as handle:
            handle.write("rtl/fh_pkg.sv\n")
        lists = {
            "empty list": "# nothing\n",
            "file outside the RTL list": "secded tb_secded rtl/queue/secded_decoder.sv\n",
            "missing top": "secded rtl/fh_pkg.sv\n",
            "bad time-out": "secded tb_secded rtl/fh_pkg.sv timeout=x\n",
            "bench without its file": "nothing tb_nothing rtl/fh_pkg.sv\n",
        }
        for label, text in lists.items():
            path = os.path.join(folder, "list.txt")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
            try:
                read_list(path, rtl_list, 10)
                wrong.append(label)
            except ListError:
                pass

    for label in wrong:
        print(f"run_unit_tests selftest: case '{label}' judged wrongly")
    total = len(cases) + 5
    print(f"run_unit_tests selftest: {total - len(wrong)} of {total} cases judged right")
    return 1 if wrong else 0


def main():
    if sys.argv[1:] == ["selftest"]:
        return selftest()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default="tests/unit/list.txt")
    parser.add_argument("--rtl-list", default="rtl/files.f")
    parser.add_argument("--out", default="build/unit", help="build folder, one subfolder a bench")
    parser.add_argument("--coverage", default=None, help="folder for the .dat files (default OUT/coverage)")
    parser.add_argument("--only", action="append", default=[], help="run this bench only (repeatable)")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to every bench run")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=120, help="default run time-out of a bench, seconds")
    parser.add_argument("--build-timeout", type=float, default=600)
    arguments = parser.parse_args()

    try:
        benches = read_list(arguments.list, arguments.rtl_list, arguments.timeout)
    except ListError as error:
        print(f"run_unit_tests.py: {error}")
        print("TEST unit_list FAIL unreadable unit list")
        return 1
    if arguments.only:
        unknown = sorted(set(arguments.only) - {bench[0] for bench in benches})
        if unknown:
            print(f"run_unit_tests.py: not in the list: {' '.join(unknown)}")
            return 1
        benches = [bench for bench in benches if bench[0] in arguments.only]
    if shutil.which("verilator") is None:
        print("run_unit_tests.py: verilator is not on the PATH")
        return 1

    # Only the data of the benches about to run is removed, so --only keeps the rest.
    coverage_dir = arguments.coverage or os.path.join(arguments.out, "coverage")
    os.makedirs(coverage_dir, exist_ok=True)
    for bench in benches:
        stale = os.path.join(coverage_dir, f"unit_{bench[0]}.dat")
        if os.path.exists(stale):
            os.remove(stale)

    lock = threading.Lock()

    def task(bench):
        result = one_bench(bench, arguments, coverage_dir)
        label, passed, reason, seconds = result
        with lock:
            print(f"{'PASS' if passed else 'FAIL'} {label} ({seconds:.0f} s){' ' + reason if reason else ''}",
                  flush=True)
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(task, benches))

    with open(os.path.join(arguments.out, "results.txt"), "w", encoding="utf-8") as handle:
        for label, passed, reason, _ in results:
            handle.write(f"{'PASS' if passed else 'FAIL'} {label}{' ' + reason if reason else ''}\n")
    failed = sum(1 for _, passed, _, _ in results if not passed)
    print(f"unit tests: {len(results) - failed} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
