#!/usr/bin/env python3
"""Planted faults: draw lines and faults into the committed table, and show that CI catches each."""

import argparse
import concurrent.futures
import csv
import functools
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = "tests/faults/table.csv"
FIELDS = ["id", "seed", "file", "module", "block", "line", "operator", "before", "after", "check", "status", "note"]
STATUSES = ("active", "equivalent")

RTL_LIST = "rtl/files.f"
UNIT_LIST = "tests/unit/list.txt"
TEST_LIST = "tests/sim_tests.txt"
KNOWN_MISSES = "tests/known_misses.txt"
LPF = "constraints/fh_shaper.lpf"
FLOW_FILES = [LPF, "scripts/synth.tcl", "scripts/full_run.sh"]
TRELLIS_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

RTL_OPERATORS = ("inverted_condition", "off_by_one", "swapped_operands", "stuck_enable", "changed_comparison")
FLOW_OPERATORS = ("changed_frequency", "changed_io_standard", "moved_pin", "changed_device", "dropped_option")

# A line of a file that has a unit testbench is drawn three times as often as
# any other RTL line, because its fault costs a unit build rather than a build
# of the whole top level. Every RTL line can still be drawn.
UNIT_WEIGHT = 3

# Top-level test for a file without a unit testbench. The smoke test sends
# traffic through the whole main path in about 1 ms. The receive ports and the
# uplink carry no frames in the testbench, so their files use the reset tests
# that watch them.
TOP_TEST = {"rtl/rx/rx_port.sv": "resets_rx", "rtl/uplink/uplink_tx.sv": "resets_up"}
DEFAULT_TOP_TEST = "smoke"

STROBE = re.compile(r"(valid|strobe|_write$|^write$|_read$|^read$|enable|ready|_en$|push|pop|advance|grant|"
                    r"commit|boundary|start|request|_req$|_ack$|clear|load)", re.IGNORECASE)
IO_STANDARD_CHANGE = {"LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
DEVICE_CHANGE = {"--85k": "--45k", "--package CABGA381": "--package CABGA256", "--speed 8": "--speed 6"}
DROPPABLE = {"synth_ecp5": ["-nowidelut"], "hierarchy": ["-check"], "nextpnr-ecp5": ["--lpf $lpf"]}

OPERAND = r"(?:[A-Za-z_][\w$]*(?:\[[^\[\]]*\])*(?:\.[A-Za-z_]\w*)?|\d+'[sS]?[dDhHbBoO][0-9a-fA-F_]+|\d+)"
LITERAL = re.compile(r"(?<![\w'$.])(\d+)'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)(?![\w'.])")
DECLARATION = re.compile(r"^(input|output|inout|logic|wire|reg|bit|byte|int|integer|longint|genvar|typedef|"
                         r"import|module|endmodule|package|endpackage|function|endfunction|task|endtask|"
                         r"\(\*|`)\b")


BLOCK_START = re.compile(r"^(always\w*|initial|final|function|task|generate|for|if|else|case[xz]?|unique case)\b|"
                         r"\bbegin(\s*:\s*\w+)?$")


class FaultError(Exception):
    pass


# ---------------------------------------------------------------------------
# Lines and anchors

def code_of(raw, comment):
    """The code of a line without its comment, whitespace collapsed."""
    text = raw.split(comment, 1)[0] if comment else raw
    return " ".join(text.split())


def indent_of(raw):
    return len(raw) - len(raw.lstrip(" \t"))


def scan_rtl(text):
    """(number, code, module, block) for every code line of an RTL file.

    The block is the chain of enclosing always, if, for, case and begin lines,
    found by their indentation.
    """
    lines = []
    module = ""
    parents = []
    in_comment = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw
        if in_comment:
            if "*/" not in line:
                continue
            line = " " * (line.index("*/") + 2) + line[line.index("*/") + 2:]
            in_comment = False
        while "/*" in line.split("//", 1)[0]:
            start = line.index("/*")
            end = line.find("*/", start + 2)
            if end < 0:
                line = line[:start]
                in_comment = True
                break
            line = line[:start] + " " * (end + 2 - start) + line[end + 2:]
        code = code_of(line, "//")
        if not code:
            continue
        match = re.match(r"module\s+(\w+)", code)
        if match:
            module = match.group(1)
            parents = []
        depth = indent_of(line)
        while parents and parents[-1][0] >= depth:
            parents.pop()
        block = " / ".join(parent for _, parent in parents)
        lines.append((number, code, module, block))
        if BLOCK_START.search(code):
            parents.append((depth, code))
    return lines


def scan_flow(text):
    lines = []
    for number, raw in enumerate(text.splitlines(), 1):
        code = code_of(raw, "#")
        if code:
            lines.append((number, code, "", ""))
    return lines


def scan(path, text):
    return scan_rtl(text) if path.endswith((".sv", ".v")) else scan_flow(text)


def find_anchor(row, text):
    """Line number of the row's anchor in text; FaultError when it is not found once."""
    lines = scan(row["file"], text)
    same = [entry for entry in lines if entry[1] == row["line"]]
    if row["module"]:
        same = [entry for entry in same if entry[2] == row["module"]]
    if len(same) > 1:
        numbers = ", ".join(str(entry[0]) for entry in same)
        same = [entry for entry in same if entry[3] == row["block"]]
        if not same:
            raise FaultError(f"{row['id']}: '{row['line']}' is on lines {numbers} of {row['file']}, "
                             "none of them in the row's block")
    if not same:
        raise FaultError(f"{row['id']}: anchor not found in {row['file']}: '{row['line']}'"
                         f"{' in module ' + row['module'] if row['module'] else ''}. If the line was renamed, "
                         "moved or rewritten, the row must follow it.")
    if len(same) > 1:
        numbers = ", ".join(str(entry[0]) for entry in same)
        raise FaultError(f"{row['id']}: anchor matches lines {numbers} of {row['file']}")
    return same[0][0]


def mutate_text(row, text):
    """The file text with the row's fault applied."""
    number = find_anchor(row, text)
    raw_lines = text.splitlines(keepends=True)
    raw = raw_lines[number - 1]
    comment = "//" if row["file"].endswith((".sv", ".v")) else "#"
    code = code_of(raw, comment)
    count = code.count(row["before"])
    if count != 1:
        raise FaultError(f"{row['id']}: '{row['before']}' occurs {count} times in line {number} of {row['file']}")
    body = raw.rstrip("\r\n")
    ending = raw[len(body):]
    _, marker, remark = body.partition(comment)
    tail = f" {comment}{remark}".rstrip() if marker else ""
    mutated = body[:indent_of(body)] + code.replace(row["before"], row["after"]) + tail + ending
    raw_lines[number - 1] = mutated
    return "".join(raw_lines), number


# ---------------------------------------------------------------------------
# Operators

def unique_window(code, start, end, replacement):
    """(before, after) around code[start:end], widened until before occurs once in the line."""
    left, right = start, end
    while True:
        before = code[left:right]
        if code.count(before) == 1:
            return before, code[left:start] + replacement + code[end:right]
        if left == 0 and right == len(code):
            return None
        left = max(0, left - 1)
        right = min(len(code), right + 1)


def paren_end(code, start):
    depth = 0
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def assignment_at(code):
    """Index of the assignment operator of a statement line, or -1.

    That is the first = or <= outside parentheses and brackets, so a case label
    or an if in front of the statement is passed over.
    """
    depth = 0
    for index, character in enumerate(code):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and character == "=" and code[index - 1:index] not in ("=", "!", "<", ">") \
                and code[index + 1:index + 2] != "=":
            return index
        elif depth == 0 and code.startswith("<=", index) and code[index - 1:index] != "<":
            return index
    return -1


def comparisons(code):
    """(start, end, operator) of each relational operator of a line."""
    found = []
    assignment = assignment_at(code)
    for match in re.finditer(r"(?<![<>=!\-])(<=|>=|<|>)(?![<>=])", code):
        if match.start() == assignment:
            continue
        if code[max(0, match.start() - 1):match.start()] == "-" or code.startswith("->", match.start()):
            continue
        found.append((match.start(), match.end(), match.group(1)))
    return found


def sites_inverted_condition(code):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_at = match.end() - 1
        close_at = paren_end(code, open_at)
        if close_at < 0:
            continue
        condition = code[open_at + 1:close_at]
        window = unique_window(code, match.start(), close_at + 1, f"if (!({condition}))")
        if window:
            sites.append(window)
    return sites


def in_brackets(code, position):
    return code[:position].count("[") > code[:position].count("]")


def sites_off_by_one(code, rng):
    if DECLARATION.match(code) and not re.match(r"(localparam|parameter)\b", code):
        return []
    if re.match(r"(localparam|parameter)\b", code) and "=" not in code:
        return []
    sites = []
    for match in LITERAL.finditer(code):
        if in_brackets(code, match.start()):
            continue
        if code[match.end():match.end() + 2].startswith("'("):
            continue
        if match.group(1) is not None:
            size, signed, base, digits = int(match.group(1)), match.group(2), match.group(3), match.group(4)
            if size < 2 or re.search(r"[xXzZ]", digits):
                continue
            radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
            value = int(digits.replace("_", ""), radix)
            step = 1 if value == 0 else rng.choice((1, -1))
            if value + step >= 1 << size:
                step = -1
            new = value + step
            text = {10: str(new), 16: format(new, "X" if digits.upper() == digits else "x"),
                    2: format(new, "b"), 8: format(new, "o")}[radix]
            replacement = f"{size}'{signed}{base}{text}"
        else:
            value = int(match.group(5))
            step = 1 if value == 0 else rng.choice((1, -1))
            replacement = str(value + step)
        window = unique_window(code, match.start(), match.end(), replacement)
        if window:
            sites.append(window)
    return sites


def loose_neighbours(code, start, end, operator):
    """True when the operators on either side bind less tightly than operator, so a swap keeps the grouping."""
    left = code[:start].rstrip()
    right = code[end:].lstrip()
    delimiters = "(&|?:;,="
    if operator == "-":
        delimiters += "<>"
    left_ok = not left or left[-1] in delimiters or start == assignment_at(code) + 2
    right_ok = not right or right[0] in ")&|?:;,=!" + ("<>" if operator == "-" else "")
    if operator == "-" and right.startswith(("<<", ">>")):
        right_ok = False
    if left.endswith(("<<", ">>", "=>", "->")) or (operator == "-" and left.endswith(("<<", ">>"))):
        left_ok = False
    return left_ok and right_ok


def overlapping(pattern, code):
    """Matches of a binary pattern, where one match's right operand may be the next one's left."""
    position = 0
    while True:
        match = pattern.search(code, position)
        if not match:
            return
        yield match
        position = match.start(2)


def sites_swapped_operands(code):
    sites = []
    pattern = re.compile(rf"(?<![\w$'.])({OPERAND})\s*(-|<=|>=|<|>)\s*({OPERAND})(?![\w$'(\[])")
    for match in overlapping(pattern, code):
        operator_at = match.start(2)
        if match.group(2) == "<=" and operator_at == assignment_at(code):
            continue
        if code[match.start(2) - 1:match.start(2)] in "<>=!" or code[match.end(2):match.end(2) + 1] in "<>=":
            continue
        if match.group(2) == "-" and (code[match.end(2):match.end(2) + 1] in "-:>" or
                                      code[match.start(2) - 1:match.start(2)] == "+"):
            continue
        if match.group(2) == "-" and in_brackets(code, match.start()):
            continue
        if match.group(1) == match.group(3) or not loose_neighbours(code, match.start(), match.end(), match.group(2)):
            continue
        between = code[match.end(1):match.start(3)]
        swapped = match.group(3) + between + match.group(1)
        window = unique_window(code, match.start(), match.end(), swapped)
        if window:
            sites.append(window)
    for match in re.finditer(rf"\?\s*({OPERAND})\s*:\s*({OPERAND})(?=\s*[;,)])", code):
        if match.group(1) == match.group(2):
            continue
        between = code[match.end(1):match.start(2)]
        swapped = "?" + code[match.start() + 1:match.start(1)] + match.group(2) + between + match.group(1)
        window = unique_window(code, match.start(), match.end(), swapped)
        if window:
            sites.append(window)
    return sites


def sites_stuck_enable(code, rng):
    sites = []
    match = re.match(r"(?:assign\s+)?([A-Za-z_][\w$]*)((?:\[[^\[\]]*\])*)\s*(<=|=)\s*(.+);$", code)
    if match and STROBE.search(match.group(1)) and not DECLARATION.match(code):
        value = match.group(4).strip()
        tie = {"1'b0": "'1", "'0": "'1", "1'b1": "'0", "'1": "'0"}.get(value, rng.choice(("'0", "'1")))
        start = match.start(4)
        window = unique_window(code, start, start + len(match.group(4)), tie)
        if window:
            sites.append(window)
    for port in re.finditer(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", code):
        if STROBE.search(port.group(1)) and not re.fullmatch(r"'[01]|1'b[01]", port.group(2)):
            tie = rng.choice(("'0", "'1"))
            window = unique_window(code, port.start(2), port.end(2), tie)
            if window:
                sites.append(window)
    return sites


def sites_changed_comparison(code):
    change = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    sites = []
    for start, end, operator in comparisons(code):
        window = unique_window(code, start, end, change[operator])
        if window:
            sites.append(window)
    return sites


def rtl_sites(code, rng):
    """{operator: [(before, after)]} for an RTL line."""
    if code in ("begin", "end", "else", "endcase", "end else begin") or code.startswith(("end ", "//")):
        return {}
    if re.match(r"(module|endmodule|import|typedef|`)", code) or '"' in code:
        return {}
    sites = {
        "inverted_condition": sites_inverted_condition(code),
        "off_by_one": sites_off_by_one(code, rng),
        "swapped_operands": sites_swapped_operands(code) if not DECLARATION.match(code) else [],
        "stuck_enable": sites_stuck_enable(code, rng),
        "changed_comparison": sites_changed_comparison(code) if not DECLARATION.match(code) else [],
    }
    return {name: found for name, found in sites.items() if found}


@functools.lru_cache(maxsize=None)
def package_pins():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_pins
    return check_pins.Device(os.environ.get("TRELLIS_DB", TRELLIS_DB))


def unused_balls_in_bank(ball, used):
    device = package_pins()
    if ball not in device.pins:
        return []
    bank = device.pins[ball].bank
    return sorted(name for name, pin in device.pins.items() if pin.bank == bank and name not in used)


def flow_sites(path, code, rng, lpf_balls):
    sites = {}
    if path.endswith(".lpf"):
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', code, re.IGNORECASE)
        if match:
            value = float(match.group(2))
            new = value * rng.choice((0.8, 1.25))
            sites["changed_frequency"] = [(f"{match.group(2)} MHZ", f"{new:g} MHZ")]
        match = re.search(r"IO_TYPE=(\w+)", code)
        if match and match.group(1).upper() in IO_STANDARD_CHANGE:
            sites["changed_io_standard"] = [(match.group(0), "IO_TYPE=" + IO_STANDARD_CHANGE[match.group(1).upper()])]
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', code)
        if match:
            balls = unused_balls_in_bank(match.group(2), lpf_balls)
            if balls:
                sites["moved_pin"] = [(f'SITE "{match.group(2)}"', f'SITE "{rng.choice(balls)}"')]
        return sites
    tool = next((name for name in DROPPABLE if re.search(rf"(^|\s){re.escape(name)}\s", code)), None)
    if tool is None:
        return sites
    if tool == "nextpnr-ecp5":
        changes = [(before, after) for before, after in DEVICE_CHANGE.items() if code.count(before) == 1]
        if changes:
            sites["changed_device"] = changes
    drops = [(f" {option}", "") for option in DROPPABLE[tool] if code.count(f" {option}") == 1]
    if drops:
        sites["dropped_option"] = drops
    return sites


# ---------------------------------------------------------------------------
# Checks

def read_rtl_list(root):
    files = []
    for raw in open(root / RTL_LIST, encoding="utf-8"):
        line = raw.split("//")[0].split("#")[0].strip()
        if line and not line.startswith("+"):
            files.append(os.path.normpath(line))
    return files


def unit_benches(root):
    """[(name, files, timeout)] of the unit list."""
    benches = []
    for raw in open(root / UNIT_LIST, encoding="utf-8"):
        words = raw.split("#")[0].split()
        if len(words) < 3:
            continue
        timeout = 120
        if words[-1].startswith("timeout="):
            timeout = int(words.pop()[len("timeout="):])
        benches.append((words[0], [os.path.normpath(word) for word in words[2:]], timeout))
    return benches


def check_for(root, path):
    """The cheapest check expected to catch a fault in this file."""
    if not path.endswith((".sv", ".v")):
        return "pins"
    benches = [bench for bench in unit_benches(root) if path in bench[1]]
    if benches:
        return "unit:" + min(benches, key=lambda bench: bench[2])[0]
    return "sim:" + TOP_TEST.get(path, DEFAULT_TOP_TEST)


def known_misses(root):
    names = set()
    path = root / KNOWN_MISSES
    if path.is_file():
        for raw in open(path, encoding="utf-8"):
            words = raw.split("#")[0].split()
            if words:
                names.add(words[0])
    return names


def test_line(root, test):
    for raw in open(root / TEST_LIST, encoding="utf-8"):
        words = raw.split("#")[0].split()
        if words and words[0] == test:
            return " ".join(words)
    raise FaultError(f"test {test} is not in {TEST_LIST}")


def clean_environment():
    """The environment without the variables of a calling make, which would reach the checks' own make."""
    return {name: value for name, value in os.environ.items()
            if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def run_logged(command, cwd, log, timeout, environment=None):
    environment = environment or clean_environment()
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            handle.write(f"cannot run {command[0]}: {error}\n")
            code = 127
    return code, time.monotonic() - start


def builds(root, mutated_path, mutated_text, folder):
    """None when the design with one file replaced passes Verilator, else the error lines."""
    os.makedirs(folder, exist_ok=True)
    replacement = os.path.join(folder, os.path.basename(mutated_path))
    with open(replacement, "w", encoding="utf-8") as handle:
        handle.write(mutated_text)
    sources = sorted(str(path) for path in (root / "sim" / "ecp5").glob("*.sv"))
    sources += [replacement if name == mutated_path else str(root / name) for name in read_rtl_list(root)]
    log = os.path.join(folder, "build.log")
    code, _ = run_logged(["verilator", "--lint-only", "-Wno-fatal", "--timing", "--top-module", "fh_top"]
                         + sources, folder, log, 600)
    if code == 0:
        return None
    errors = [line for line in open(log, encoding="utf-8", errors="replace") if line.startswith("%Error")]
    return "".join(errors[:5]) or f"verilator exit {code}"


def copy_repository(destination):
    """Copy of the checkout's files, tracked and untracked, without build output."""
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 cwd=ROOT, capture_output=True, check=True).stdout.decode().split("\0")
    except (OSError, subprocess.CalledProcessError):
        listing = [str(path.relative_to(ROOT)) for path in ROOT.rglob("*")
                   if path.is_file() and path.relative_to(ROOT).parts[0] not in ("build", ".git")]
    for name in listing:
        if not name or not (ROOT / name).is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)


def run_check(check, copy, build, log, misses):
    """(failed, detail) of one check run in a copy of the repository."""
    os.makedirs(build, exist_ok=True)
    if check == "pins":
        code, seconds = run_logged([sys.executable, "scripts/check_pins.py"], copy, log, 300)
        return code != 0, f"exit {code}", seconds
    if check == "lint":
        code, seconds = run_logged(["make", "--no-print-directory", "lint", f"BUILD={build}"], copy, log, 900)
        return code != 0, f"exit {code}", seconds
    if check.startswith("unit:"):
        name = check[len("unit:"):]
        # The bench's own build limit is meant for an idle machine, and a mutant
        # build runs beside the rest of the suite.
        code, seconds = run_logged([sys.executable, "scripts/run_unit_tests.py", "--out", os.path.join(build, "unit"),
                                    "--only", name, "--jobs", "1", "--build-timeout", "2400"], copy, log, 5400)
        results = os.path.join(build, "unit", "results.txt")
        if not os.path.isfile(results):
            raise FaultError(f"{check} left no results (exit {code}), see {log}")
        line = next((line for line in open(results, encoding="utf-8") if line.split()[1:2] == [f"unit_{name}"]), "")
        if not line:
            raise FaultError(f"{check} has no result line in {results}")
        if "build failed" in line or "build time-out" in line:
            raise FaultError(f"{check}: the bench did not build, see {log}")
        return not line.startswith("PASS"), line.strip(), seconds
    if check.startswith("sim:"):
        test = check[len("sim:"):]
        if f"sim:{test}" in misses:
            raise FaultError(f"{check} is a known miss and cannot show a fault")
        listing = os.path.join(build, "test_list.txt")
        with open(listing, "w", encoding="utf-8") as handle:
            handle.write(test_line(copy, test) + "\n")
        code, seconds = run_logged(["make", "--no-print-directory", "sim", f"BUILD={build}", f"TEST_LIST={listing}",
                                    "JOBS=1", "SIM_BUILD_JOBS=4", "COVERAGE_MIN=0"], copy, log, 5400)
        results = os.path.join(build, "sim", "results.txt")
        if not os.path.isfile(results):
            raise FaultError(f"{check}: the top level did not build or run (exit {code}), see {log}")
        line = next((line for line in open(results, encoding="utf-8") if line.split()[1:2] == [test]), "")
        if not line:
            raise FaultError(f"{check} has no result line in {results}")
        return not line.startswith("PASS"), line.strip(), seconds
    raise FaultError(f"unknown check '{check}'")


# ---------------------------------------------------------------------------
# Table

def read_table(path):
    if not os.path.isfile(path):
        raise FaultError(f"fault table {path} does not exist")
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise FaultError(f"{path}: columns are {reader.fieldnames}, expected {FIELDS}")
        rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, 2):
        if row["id"] in seen:
            raise FaultError(f"{path}:{number}: id {row['id']} is used twice")
        seen.add(row["id"])
        if row["status"] not in STATUSES:
            raise FaultError(f"{path}:{number}: status '{row['status']}' is not one of {', '.join(STATUSES)}")
        if row["operator"] not in RTL_OPERATORS + FLOW_OPERATORS:
            raise FaultError(f"{path}:{number}: unknown operator '{row['operator']}'")
        if row["status"] == "equivalent" and not row["note"].strip():
            raise FaultError(f"{path}:{number}: an equivalent fault needs its reason in the note")
        if not row["before"] or row["before"] == row["after"]:
            raise FaultError(f"{path}:{number}: before and after must differ")
    return rows


def write_rows(path, rows):
    exists = os.path.isfile(path)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "a", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if not exists:
            writer.writeheader()
        for row in rows:
            writer.writerow(row)


# ---------------------------------------------------------------------------
# Commands

def candidates(paths, rng, lpf_balls, drawn):
    """[(weight, path, number, code, module, block, sites)] of every line that a fault applies to."""
    found = []
    benches = unit_benches(ROOT)
    for path in paths:
        text = (ROOT / path).read_text(encoding="utf-8")
        rtl = path.endswith((".sv", ".v"))
        weight = UNIT_WEIGHT if rtl and any(path in bench[1] for bench in benches) else 1
        for number, code, module, block in scan(path, text):
            if (path, code) in drawn:
                continue
            sites = rtl_sites(code, rng) if rtl else flow_sites(path, code, rng, lpf_balls)
            if not sites:
                continue
            row = {"file": path, "module": module, "block": block, "line": code}
            try:
                if find_anchor({**row, "id": "draw"}, text) != number:
                    continue
            except FaultError:
                continue
            found.append((weight, path, number, code, module, block, sites))
    return found


def draw(arguments):
    rng = random.Random(arguments.seed)
    table = arguments.table
    rows = read_table(table) if os.path.isfile(table) else []
    drawn = {(row["file"], row["line"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    lpf_text = (ROOT / LPF).read_text(encoding="utf-8")
    lpf_balls = set(re.findall(r'SITE "([^"]+)"', lpf_text))
    flow_paths = [path for path in FLOW_FILES if (ROOT / path).is_file()]
    missing = [path for path in FLOW_FILES if path not in flow_paths]
    if missing:
        raise FaultError("flow files missing: " + ", ".join(missing))
    # The LPF holds nearly every flow line, so a draw aimed at the flow scripts
    # names them.
    if arguments.flow_from:
        unknown = [path for path in arguments.flow_from if path not in FLOW_FILES]
        if unknown:
            raise FaultError("not a flow file: " + ", ".join(unknown))
        flow_paths = arguments.flow_from

    new_rows = []
    for pool_paths, count in ((read_rtl_list(ROOT), arguments.rtl), (flow_paths, arguments.flow)):
        pool = candidates(pool_paths, rng, lpf_balls, drawn)
        added = 0
        while added < count:
            if not pool:
                raise FaultError("no line left to draw from")
            choice = rng.choices(range(len(pool)), weights=[entry[0] for entry in pool])[0]
            _, path, number, code, module, block, sites = pool.pop(choice)
            operator = rng.choice(sorted(sites))
            before, after = rng.choice(sites[operator])
            row = {"id": f"F{next_id:03d}", "seed": str(arguments.seed), "file": path, "module": module,
                   "block": block, "line": code, "operator": operator, "before": before, "after": after,
                   "check": check_for(ROOT, path), "status": "active", "note": ""}
            text = (ROOT / path).read_text(encoding="utf-8")
            mutated, _ = mutate_text(row, text)
            if path.endswith((".sv", ".v")):
                with tempfile.TemporaryDirectory() as folder:
                    error = builds(ROOT, path, mutated, folder)
                if error:
                    print(f"draw: {path}:{number} {operator} does not build, not added\n{error}")
                    continue
            print(f"draw: {row['id']} {path}:{number} {operator}: '{before}' -> '{after}', check {row['check']}")
            new_rows.append(row)
            drawn.add((path, code))
            next_id += 1
            added += 1
    write_rows(table, new_rows)
    print(f"draw: {len(new_rows)} rows added to {table} with seed {arguments.seed}")
    return 0


def run(arguments):
    rows = read_table(arguments.table)
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
        if not rows:
            raise FaultError("no row matches --only")
    misses = known_misses(ROOT)
    work = pathlib.Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    # The copies go to a temporary folder outside the checkout, and only the logs
    # are kept in the work folder.
    scratch = pathlib.Path(tempfile.mkdtemp(prefix="fh_faults_"))
    lock = threading.Lock()

    def say(text):
        with lock:
            print(text, flush=True)

    def reference(check):
        name = "reference-" + check.replace(":", "-")
        folder = scratch / name
        copy = folder / "repo"
        log = work / f"{name}.log"
        copy_repository(copy)
        try:
            failed, detail, seconds = run_check(check, copy, str(folder / "build"), str(log), misses)
        except FaultError as error:
            return check, False, str(error)
        finally:
            if not arguments.keep:
                shutil.rmtree(folder, ignore_errors=True)
        passed = not failed
        say(f"{'PASS' if passed else 'FAIL'} reference {check} ({seconds:.0f} s) {detail}")
        return check, passed, detail

    def one(row):
        folder = scratch / row["id"]
        copy = folder / "repo"
        log = work / f"{row['id']}.log"
        start = time.monotonic()
        try:
            copy_repository(copy)
            target = copy / row["file"]
            if not target.is_file():
                raise FaultError(f"{row['id']}: {row['file']} does not exist")
            text = target.read_text(encoding="utf-8")
            mutated, number = mutate_text(row, text)
            if mutated == text:
                raise FaultError(f"{row['id']}: the fault changes nothing")
            target.write_text(mutated, encoding="utf-8")
            if row["status"] == "equivalent":
                verdict, detail = "EQUIVALENT", f"applied at line {number}, not run: {row['note']}"
            else:
                if row["file"].endswith((".sv", ".v")):
                    error = builds(copy, row["file"], mutated, str(folder / "builds"))
                    if error:
                        raise FaultError(f"{row['id']}: the mutant does not build, so the row leaves the table:\n{error}")
                failed, detail, _ = run_check(row["check"], copy, str(folder / "build"), str(log), misses)
                verdict = "CAUGHT" if failed else "MISSED"
                detail = f"line {number}, {detail}"
        except FaultError as error:
            verdict, detail = "ERROR", str(error)
        finally:
            if not arguments.keep:
                shutil.rmtree(folder, ignore_errors=True)
        seconds = time.monotonic() - start
        say(f"{verdict} {row['id']} {row['file']} {row['operator']} by {row['check']} ({seconds:.0f} s) {detail}")
        return row, verdict, detail, seconds

    # Slow checks start first, so that the cheap ones fill the gaps.
    cost = {"sim": 0, "unit": 1, "lint": 2, "pins": 3}
    order = sorted(rows, key=lambda row: cost.get(row["check"].split(":")[0], 0))
    checks = sorted({row["check"] for row in rows if row["status"] == "active"},
                    key=lambda check: cost.get(check.split(":")[0], 0))
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            references = [pool.submit(reference, check) for check in checks] if arguments.reference else []
            finished = {row["id"]: result for row, result in zip(order, pool.map(one, order))}
            reference_results = [future.result() for future in references]
    finally:
        if not arguments.keep:
            shutil.rmtree(scratch, ignore_errors=True)
    results = [finished[row["id"]] for row in rows]

    bad_references = {check: detail for check, passed, detail in reference_results if not passed}
    lines = []
    failures = 0
    for row, verdict, detail, seconds in results:
        if verdict == "CAUGHT" and row["check"] in bad_references:
            verdict, detail = "ERROR", f"{row['check']} fails on the design without the fault too"
        if verdict in ("MISSED", "ERROR"):
            failures += 1
        lines.append(f"{verdict} {row['id']} {row['file']} {row['operator']} {row['check']} {seconds:.0f} s {detail}")
    for check, detail in sorted(bad_references.items()):
        lines.append(f"REFERENCE-FAIL {check} {detail}")
    with open(work / "results.txt", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    caught = sum(1 for _, verdict, _, _ in results if verdict == "CAUGHT")
    active = sum(1 for row in rows if row["status"] == "active")
    print(f"faults: {caught} of {active} active faults caught, {len(rows) - active} equivalent, "
          f"{failures} missed or not judged")
    return 1 if failures else 0


def selftest(_arguments):
    """Operators and anchors on small inputs, among them inputs that must be refused."""
    failures = []
    rng = random.Random(1)
    expected = {
        "if (a && b) begin": ("inverted_condition", ("if (a && b)", "if (!(a && b))")),
        "count <= count - 4'd3;": ("swapped_operands", ("count - 4'd3", "4'd3 - count")),
        "assign full = level >= LIMIT;": ("changed_comparison", (">=", ">")),
        "out_valid <= in_valid;": ("stuck_enable", None),
    }
    for code, (operator, site) in expected.items():
        found = rtl_sites(code, rng).get(operator, [])
        if not found or (site and site not in found):
            failures.append(f"{operator} on '{code}' gave {found}")
    for code in ("x <= a + b - c;", "if (value >= 1 << size)", "logic [3:0] count;", "end"):
        for operator, found in rtl_sites(code, rng).items():
            if operator in ("swapped_operands", "changed_comparison") and code != "if (value >= 1 << size)" \
                    or operator == "off_by_one" and code.startswith("logic"):
                failures.append(f"{operator} applied to '{code}': {found}")
    if any(before == "1 << size" or before.startswith("value >= 1")
           for before, _ in rtl_sites("if (value >= 1 << size)", rng).get("swapped_operands", [])):
        failures.append("swapped operands across a shift")

    text = ("module m;\n  always_ff @(posedge clk) begin\n    if (go) begin\n      x <= 1'b0; // clear\n"
            "    end\n    if (stop) begin\n      x <= 1'b0;\n    end\n  end\nendmodule\n")
    row = {"id": "T1", "file": "m.sv", "module": "m", "line": "x <= 1'b0;", "before": "1'b0", "after": "'1",
           "block": "always_ff @(posedge clk) begin / if (go) begin"}
    try:
        mutated, number = mutate_text(row, text)
        if number != 4 or "x <= '1; // clear" not in mutated or mutated.count("'1") != 1:
            failures.append(f"anchor with a block found line {number}:\n{mutated}")
    except FaultError as error:
        failures.append(f"anchor with a block: {error}")
    for label, change in (("missing line", {"line": "y <= 1'b0;"}), ("ambiguous line", {"block": ""}),
                          ("other module", {"module": "n"}), ("before not in line", {"before": "2'b0"})):
        try:
            mutate_text({**row, **change}, text)
            failures.append(f"{label} was accepted")
        except FaultError:
            pass
    for failure in failures:
        print(f"plant_faults selftest: {failure}")
    print(f"plant_faults selftest: {'PASS' if not failures else 'FAIL (%d)' % len(failures)}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(ROOT / TABLE))
    commands = parser.add_subparsers(dest="action", required=True)

    drawing = commands.add_parser("draw", help="append rows drawn at random to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=0, help="rows to draw from the RTL of rtl/files.f")
    drawing.add_argument("--flow", type=int, default=0, help="rows to draw from the constraints and flow settings")
    drawing.add_argument("--flow-from", action="append", default=[],
                         help="draw the flow rows from this file only (repeatable)")
    drawing.set_defaults(function=draw)

    running = commands.add_parser("run", help="apply each row to a copy and run its check")
    running.add_argument("--work", default="build/faults", help="folder for the logs and results.txt")
    running.add_argument("--keep", action="store_true", help="keep the copies in the temporary folder")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--only", action="append", default=[], help="run this row only (repeatable)")
    running.add_argument("--no-reference", dest="reference", action="store_false",
                         help="do not run each check on the design without faults first")
    running.set_defaults(function=run)

    testing = commands.add_parser("selftest", help="operators and anchors on small inputs")
    testing.set_defaults(function=selftest)

    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except FaultError as error:
        print(f"plant_faults.py: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
