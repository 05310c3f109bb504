#!/usr/bin/env python3
"""Check the pin plan of fh_top against the Trellis database and the bank plan."""

import argparse
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
LPF_PATH = ROOT / "constraints" / "fh_shaper.lpf"
PORT_FILE = ROOT / "constraints" / "top_ports.txt"
TOP_SOURCES = [ROOT / "rtl" / "top" / "fh_top.sv", ROOT / "rtl" / "fh_top.sv"]
DOC_PATH = ROOT / "doc" / "pins.rst"
BAD_CASES = ROOT / "tests" / "cases" / "pins_bad"
TABLE_BEGIN = ".. BEGIN GENERATED PIN TABLES"
TABLE_END = ".. END GENERATED PIN TABLES"

VCCIO = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8,
         "LVCMOS15": 1.5, "LVCMOS12": 1.2}
DIFFERENTIAL = {"LVDS"}
SIDE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8

# bank plan
FIXED_BANKS = {
    "ref_clk_25": {1}, "pps_in": {1}, "phy_reset_n": {1},
    "mdc": {0}, "mdio": {0},
    "lvds_in_clk": {7}, "lvds_in_frame": {7}, "lvds_in_data": {7},
    "lvds_out_clk": {2, 3}, "lvds_out_frame": {2, 3}, "lvds_out_data": {2, 3},
    "spi_sck": {6}, "spi_cs_n": {6}, "spi_mosi": {6}, "spi_miso": {6},
}
RGMII_BANK = [0, 0, 1, 1, 6, 6, 2, 3]
RGMII_PER_PORT = {"rgmii_txc": 1, "rgmii_tx_ctl": 1, "rgmii_txd": 4,
                  "rgmii_rxc": 1, "rgmii_rx_ctl": 1, "rgmii_rxd": 4}

# clock plan and flow scripts
CLOCKS_PATH = ROOT / "doc" / "clocks.rst"
FLOW_PATHS = [ROOT / "Makefile", ROOT / "scripts" / "full_run.sh", ROOT / "scripts" / "ooc_run.sh",
              ROOT / "scripts" / "synth.tcl"]
FLOW_BAD_CASES = ROOT / "tests" / "cases" / "flow_bad"
DEVICE_OPTIONS = ["--85k", "--package CABGA381", "--speed 8"]
FORBIDDEN_OPTIONS = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--force"]

INTERFACE_NAMES = {"ref_clk_25": "reference", "pps_in": "1PPS", "phy_reset_n": "PHY reset",
                   "mdc": "MDIO", "mdio": "MDIO", "lvds_in": "ingress LVDS",
                   "lvds_out": "uplink LVDS", "spi": "SPI"}


class CheckError(Exception):
    pass


def base_name(bit):
    return bit.split("[")[0]


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def expected_banks(bit):
    name = base_name(bit)
    if name in FIXED_BANKS:
        return FIXED_BANKS[name]
    if name in RGMII_PER_PORT:
        port = bit_index(bit) // RGMII_PER_PORT[name]
        if port < len(RGMII_BANK):
            return {RGMII_BANK[port]}
    return None


def expected_io_type(bit):
    return "LVDS" if base_name(bit).startswith("lvds_") else "LVCMOS25"


def interface_of(bit):
    name = base_name(bit)
    if name in RGMII_PER_PORT:
        return "RGMII %d" % (bit_index(bit) // RGMII_PER_PORT[name])
    for prefix in ("lvds_in", "lvds_out", "spi"):
        if name.startswith(prefix):
            return INTERFACE_NAMES[prefix]
    return INTERFACE_NAMES.get(name, name)


# Trellis database

class Pin:
    def __init__(self, ball, row, col, pio, meta):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = meta["bank"]
        self.function = meta.get("function", "")


class Device:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read Trellis database %s: %s" % (path, error))
        if PACKAGE not in data.get("packages", {}):
            raise CheckError("package %s missing from %s" % (PACKAGE, path))
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.pins = {}
        self.by_site = {}
        for ball, site in data["packages"][PACKAGE].items():
            key = (site["row"], site["col"], site["pio"])
            if key not in meta:
                raise CheckError("ball %s has no pio_metadata entry" % ball)
            pin = Pin(ball, site["row"], site["col"], site["pio"], meta[key])
            self.pins[ball] = pin
            self.by_site[key] = pin
        self.max_row = max(p.row for p in self.pins.values())
        self.max_col = max(p.col for p in self.pins.values())

    def complement(self, pin):
        other = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin.pio]
        return self.by_site.get((pin.row, pin.col, other))

    def side(self, bank):
        rows_cols = [(p.row, p.col) for p in self.pins.values() if p.bank == bank]
        if all(r == 0 for r, _ in rows_cols):
            return "top"
        if all(c == 0 for _, c in rows_cols):
            return "left"
        if all(c == self.max_col for _, c in rows_cols):
            return "right"
        return "bottom"

    def ab_pairs(self, bank):
        pairs = 0
        for pin in self.pins.values():
            if pin.bank == bank and pin.pio == "A" and self.complement(pin) is not None:
                pairs += 1
        return pairs


# LPF

class Lpf:
    def __init__(self, path):
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        self.path = str(path)
        self.locates = {}
        self.iobufs = {}
        self.frequencies = {}
        self.order = []
        self.errors = []
        self._parse(text)

    def _parse(self, text):
        statement = ""
        start_line = 0
        for number, line in enumerate(text.splitlines(), 1):
            line = re.split(r"#|//", line, maxsplit=1)[0]
            while line.strip():
                if not statement.strip():
                    start_line = number
                head, semicolon, line = line.partition(";")
                statement += " " + head
                if not semicolon:
                    break
                self._statement(" ".join(statement.split()), start_line)
                statement = ""
        if statement.strip():
            self.errors.append("line %d: statement without ';': %s" % (start_line, statement.strip()))

    def _statement(self, text, line):
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', text, re.IGNORECASE)
        if match:
            port, ball = match.groups()
            self.locates.setdefault(port, []).append((ball, line))
            if port not in self.order:
                self.order.append(port)
            return
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', text, re.IGNORECASE)
        if match:
            port, attributes = match.groups()
            values = dict(item.split("=", 1) for item in attributes.split())
            self.iobufs.setdefault(port, []).append(({k.upper(): v.upper() for k, v in values.items()}, line))
            return
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ', text, re.IGNORECASE)
        if match:
            port, value = match.groups()
            self.frequencies.setdefault(port, []).append((float(value), line))
            return
        self.errors.append("line %d: statement not understood: %s" % (line, text))

    def ball(self, port):
        return self.locates[port][0][0]

    def attributes(self, port):
        return self.iobufs[port][0][0] if port in self.iobufs else {}


# port lists

def parse_port_file(path):
    ports = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 3 or line[0] not in ("input", "output", "inout") or not line[1].isdigit():
            raise CheckError("%s line %d: expected '<direction> <width> <name>'" % (path, number))
        ports.append((line[2], line[0], int(line[1])))
    return ports


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses in the fh_top header")


def parse_top_source(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+fh_top\b", text)
    if not match:
        raise CheckError("%s: no module fh_top" % path)
    position = match.end()
    header = re.match(r"\s*(?:import\s+[\w:*,\s]+;\s*)*", text[position:])
    position += header.end()
    if text[position:].lstrip().startswith("#"):
        position = text.index("(", position)
        position = matching_paren(text, position) + 1
    position = text.index("(", position)
    body = text[position + 1:matching_paren(text, position)]
    ports = []
    direction = None
    for item in body.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:var\s+)?(?:wire|logic|reg|tri)\s*)?"
                             r"(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
        if not match:
            raise CheckError("%s: port declaration not understood: %s" % (path, item))
        direction = match.group(1) or direction
        if direction is None:
            raise CheckError("%s: non-ANSI port list is not supported" % path)
        width = 1
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            if low != 0 or high < low:
                raise CheckError("%s: range of %s must be [n:0]" % (path, match.group(4)))
            width = high + 1
        ports.append((match.group(4), direction, width))
    return ports


def shown(path):
    try:
        return str(pathlib.Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def load_ports(top_path=None, port_file=None):
    """Returns (ports, notes). Raises CheckError when no list can be read or the lists differ."""
    notes = []
    sources = [top_path] if top_path else [p for p in TOP_SOURCES if p.exists()]
    file_path = port_file or PORT_FILE
    from_file = parse_port_file(file_path) if pathlib.Path(file_path).exists() else None
    if sources:
        ports = parse_top_source(sources[0])
        notes.append("ports from %s" % shown(sources[0]))
        if from_file is not None and sorted(from_file) != sorted(ports):
            only_top = sorted(set(ports) - set(from_file))
            only_file = sorted(set(from_file) - set(ports))
            raise CheckError("%s and %s differ: only in fh_top %s, only in the list %s"
                             % (shown(sources[0]), shown(file_path), only_top, only_file))
        if from_file is not None:
            notes.append("%s agrees" % shown(file_path))
        return ports, notes
    if from_file is None:
        raise CheckError("neither fh_top.sv nor %s found" % shown(file_path))
    notes.append("ports from %s (no fh_top.sv yet)" % shown(file_path))
    return from_file, notes


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        if width == 1:
            bits[name] = direction
        else:
            for index in range(width):
                bits["%s[%d]" % (name, index)] = direction
    return bits


# checks

class Context:
    def __init__(self, lpf, device, bits, clocks_path=CLOCKS_PATH):
        self.lpf = lpf
        self.device = device
        self.bits = bits
        self.clocks_path = clocks_path

    def placed(self):
        """Port bits with exactly one LOCATE on a ball of the package."""
        result = {}
        for bit in self.bits:
            entries = self.lpf.locates.get(bit, [])
            if len(entries) == 1 and entries[0][0] in self.device.pins:
                result[bit] = self.device.pins[entries[0][0]]
        return result

    def io_type(self, bit):
        return self.lpf.attributes(bit).get("IO_TYPE")


def check_parse(ctx):
    return list(ctx.lpf.errors)


def check_locate(ctx):
    problems = []
    for bit in ctx.bits:
        count = len(ctx.lpf.locates.get(bit, []))
        if count != 1:
            problems.append("%s has %d LOCATE statements" % (bit, count))
        buffers = ctx.lpf.iobufs.get(bit, [])
        if len(buffers) != 1:
            problems.append("%s has %d IOBUF statements" % (bit, len(buffers)))
        elif "IO_TYPE" not in buffers[0][0]:
            problems.append("%s has no IO_TYPE" % bit)
    for port in list(ctx.lpf.locates) + list(ctx.lpf.iobufs):
        if port not in ctx.bits:
            problems.append("%s is constrained but is no port bit of fh_top" % port)
    return sorted(set(problems))


def check_balls(ctx):
    problems = []
    for port, entries in ctx.lpf.locates.items():
        for ball, line in entries:
            if ball not in ctx.device.pins:
                problems.append("line %d: %s on %s, which is not a %s ball" % (line, port, ball, PACKAGE))
    return problems


def check_unique(ctx):
    users = {}
    for port, entries in ctx.lpf.locates.items():
        for ball, _ in entries:
            users.setdefault(ball, []).append(port)
    return ["%s used by %s" % (ball, ", ".join(ports)) for ball, ports in sorted(users.items()) if len(ports) > 1]


def check_complement(ctx):
    problems = []
    used = {pin.ball: bit for bit, pin in ctx.placed().items()}
    for bit, pin in ctx.placed().items():
        if ctx.io_type(bit) not in DIFFERENTIAL:
            continue
        if pin.pio not in ("A", "C"):
            problems.append("%s on %s, the complement side (%s) of its pair" % (bit, pin.ball, pin.pio))
            continue
        other = ctx.device.complement(pin)
        if other is None:
            problems.append("%s on %s, whose complement is not bonded" % (bit, pin.ball))
        elif other.ball in used:
            problems.append("%s on %s, complement of %s (%s)" % (used[other.ball], other.ball, bit, pin.ball))
    return problems


def check_lvds_out(ctx):
    problems = []
    for bit, pin in ctx.placed().items():
        if ctx.io_type(bit) in DIFFERENTIAL and ctx.bits[bit] != "input":
            if pin.bank not in SIDE_BANKS or pin.pio != "A" or ctx.device.complement(pin) is None:
                problems.append("%s on %s (bank %d, PIO %s) is not the A side of an A/B pair of a side bank"
                                % (bit, pin.ball, pin.bank, pin.pio))
    return problems


def check_iostd(ctx):
    problems = []
    for bit, direction in ctx.bits.items():
        attributes = ctx.lpf.attributes(bit)
        io_type = attributes.get("IO_TYPE")
        if io_type is None:
            continue
        if io_type not in VCCIO:
            problems.append("%s: unknown IO_TYPE %s" % (bit, io_type))
        elif io_type != expected_io_type(bit):
            problems.append("%s: IO_TYPE %s, planned %s" % (bit, io_type, expected_io_type(bit)))
        termination = attributes.get("DIFFRESISTOR")
        if io_type in DIFFERENTIAL and direction == "input" and termination != "100":
            problems.append("%s: LVDS input without DIFFRESISTOR=100" % bit)
        if termination is not None and not (io_type in DIFFERENTIAL and direction == "input"):
            problems.append("%s: DIFFRESISTOR on a pin that is not an LVDS input" % bit)
        if "DRIVE" in attributes and VCCIO.get(io_type) != 3.3:
            problems.append("%s: DRIVE is ignored by nextpnr below 3.3 V" % bit)
    return problems


def check_vccio(ctx):
    problems = []
    banks = {}
    for bit, pin in ctx.placed().items():
        io_type = ctx.io_type(bit)
        if io_type not in VCCIO:
            problems.append("%s: no VCCIO known for IO_TYPE %s" % (bit, io_type))
            continue
        banks.setdefault(pin.bank, {}).setdefault(VCCIO[io_type], []).append(bit)
    for bank, levels in sorted(banks.items()):
        if bank == CONFIG_BANK:
            problems.append("bank 8 is used by %s" % ", ".join(sum(levels.values(), [])))
        if len(levels) > 1:
            detail = "; ".join("%.1f V: %s" % (v, ", ".join(b[:3])) for v, b in sorted(levels.items()))
            problems.append("bank %d mixes VCCIO levels (%s)" % (bank, detail))
    return problems


def check_rxc(ctx):
    problems = []
    placed = ctx.placed()
    for port in range(8):
        bit = "rgmii_rxc[%d]" % port
        if bit not in placed:
            problems.append("%s is not placed" % bit)
            continue
        pin = placed[bit]
        if not re.fullmatch(r"(PCLKT|GR_PCLK)%d_[01]" % pin.bank, pin.function):
            problems.append("%s on %s (%s) is no PCLKT or GR_PCLK pin of bank %d"
                            % (bit, pin.ball, pin.function or "no function", pin.bank))
    return problems


def check_in_clock(ctx):
    pin = ctx.placed().get("lvds_in_clk")
    if pin is None:
        return ["lvds_in_clk is not placed"]
    if not pin.function.startswith("PCLKT"):
        return ["lvds_in_clk on %s (%s) is not the true side of a PCLK pair"
                % (pin.ball, pin.function or "no function")]
    return []


def check_ref_clock(ctx):
    pin = ctx.placed().get("ref_clk_25")
    if pin is None:
        return ["ref_clk_25 is not placed"]
    if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", pin.function):
        return ["ref_clk_25 on %s (%s) is not a GPLL input" % (pin.ball, pin.function or "no function")]
    return []


def check_banks(ctx):
    problems = []
    for bit, pin in ctx.placed().items():
        banks = expected_banks(bit)
        if banks is None:
            problems.append("%s has no entry in the bank plan" % bit)
        elif pin.bank not in banks:
            problems.append("%s on %s is in bank %d, planned %s"
                            % (bit, pin.ball, pin.bank, " or ".join(str(b) for b in sorted(banks))))
    return problems


def rst_table(lines, start):
    """Rows of the simple table that begins at or after line start, as lists of cells.

    A row whose first cell is empty continues the row above it.
    """
    while start < len(lines) and not re.fullmatch(r"=+( +=+)+", lines[start].strip()):
        start += 1
    if start >= len(lines):
        raise CheckError("no table found")
    spans = [match.span() for match in re.finditer(r"=+", lines[start])]
    rows = []
    rules = 1
    for line in lines[start + 1:]:
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            rules += 1
            if rules == 3:
                return rows
            continue
        if not line.strip():
            continue
        cells = [line[begin:(spans[i + 1][0] if i + 1 < len(spans) else len(line))].strip()
                 for i, (begin, _) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    raise CheckError("table starting at line %d is not closed" % (start + 1))


def planned_frequencies(clocks_path, bits):
    """{port bit: MHz} for every clock of the clock plan that enters on a pin."""
    try:
        lines = pathlib.Path(clocks_path).read_text().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (clocks_path, error))
    try:
        heading = lines.index("Clocks")
    except ValueError:
        raise CheckError("%s has no Clocks section" % shown(clocks_path))
    rows = rst_table(lines, heading)
    if not rows or rows[0][:3] != ["Clock", "Source", "MHz"]:
        raise CheckError("%s: the Clocks table does not start with Clock, Source, MHz" % shown(clocks_path))
    frequencies = {}
    for cells in rows[1:]:
        clock, source, value = cells[0], cells[1], cells[2]
        try:
            mhz = float(value)
        except ValueError:
            raise CheckError("%s: clock %s has no frequency in MHz ('%s')" % (shown(clocks_path), clock, value))
        words = source.split()
        for name in [clock] + words[:1]:
            ports = [name.replace("[p]", "[%d]" % p) for p in range(8)] if "[p]" in name else [name]
            for port in ports:
                if port in bits and bits[port] == "input":
                    frequencies[port] = mhz
    if not frequencies:
        raise CheckError("%s: no clock of the Clocks table enters on a port of fh_top" % shown(clocks_path))
    return frequencies


def check_frequencies(ctx):
    problems = []
    planned = planned_frequencies(ctx.clocks_path, ctx.bits)
    for port, value in sorted(planned.items()):
        entries = ctx.lpf.frequencies.get(port, [])
        if len(entries) != 1:
            problems.append("%s has %d FREQUENCY statements, expected one of %g MHz" % (port, len(entries), value))
        elif abs(entries[0][0] - value) > 1e-6:
            problems.append("%s constrained to %g MHz, the clock plan gives %g MHz" % (port, entries[0][0], value))
    for port in ctx.lpf.frequencies:
        if port not in planned:
            problems.append("FREQUENCY on %s, which is no clock input of the clock plan" % port)
    return problems


def commands(path, tool):
    """(line, command) for every call of tool in a script, continuation lines joined."""
    text = pathlib.Path(path).read_text()
    found = []
    joined = ""
    first = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not joined:
            first = number
        stripped = line.rstrip()
        if stripped.endswith("\\"):
            joined += stripped[:-1] + " "
            continue
        joined += stripped
        code = re.split(r"(?:^|\s)#", joined, maxsplit=1)[0].replace('"', " ")
        for match in re.finditer(r"(?:^|[\s;&|(])%s\s" % re.escape(tool), code + " "):
            if re.search(r"--tool\s+$", code[:match.start() + 1]):
                continue
            rest = code[match.end() - 1:]
            found.append((first, " ".join(re.split(r";|&&|\|\||\||\s\d?>", rest)[0].split())))
        joined = ""
    return found


def check_flow(flow_paths):
    """Device and constraint options of nextpnr, and the synthesis settings, in the flow scripts."""
    problems = []
    nextpnr_calls = 0
    synth_calls = 0
    for path in flow_paths:
        try:
            calls = commands(path, "nextpnr-ecp5")
            synths = commands(path, "synth_ecp5")
        except OSError as error:
            problems.append("cannot read %s: %s" % (path, error))
            continue
        for line, command in calls:
            nextpnr_calls += 1
            options = " %s " % command
            for option in DEVICE_OPTIONS:
                if " %s " % option not in options:
                    problems.append("%s line %d: nextpnr-ecp5 without %s" % (shown(path), line, option))
            for option in FORBIDDEN_OPTIONS:
                if " %s " % option in options:
                    problems.append("%s line %d: nextpnr-ecp5 with %s" % (shown(path), line, option))
            if "--out-of-context" not in options and " --lpf " not in options:
                problems.append("%s line %d: nextpnr-ecp5 on the card without --lpf" % (shown(path), line))
        for line, command in synths:
            synth_calls += 1
            if " -nowidelut " not in " %s " % command:
                problems.append("%s line %d: synth_ecp5 without -nowidelut" % (shown(path), line))
        # A module missing from the file list must stop synthesis rather than
        # leave an empty black box in the netlist.
        if synths:
            checked = [line for line, command in commands(path, "hierarchy") if " -check " in " %s " % command]
            if not checked:
                problems.append("%s line %d: synth_ecp5 without hierarchy -check before it"
                                % (shown(path), synths[0][0]))
            elif checked[0] > synths[0][0]:
                problems.append("%s line %d: hierarchy -check after synth_ecp5" % (shown(path), checked[0]))
    if nextpnr_calls == 0:
        problems.append("no nextpnr-ecp5 call found in %s" % ", ".join(shown(path) for path in flow_paths))
    if synth_calls == 0:
        problems.append("no synth_ecp5 call found in %s" % ", ".join(shown(path) for path in flow_paths))
    return problems


CHECKS = [
    ("parse", "every LPF statement is understood", check_parse),
    ("locate", "every port bit has one LOCATE and one IOBUF with IO_TYPE", check_locate),
    ("balls", "every ball exists in " + PACKAGE, check_balls),
    ("unique", "every ball is used once", check_unique),
    ("complement", "LVDS ports on the true side, no pin on a used complement", check_complement),
    ("lvds_out", "LVDS outputs on A/B pairs of side banks", check_lvds_out),
    ("iostd", "I/O standards and termination as planned", check_iostd),
    ("vccio", "one VCCIO per bank, bank 8 unused", check_vccio),
    ("rxc", "each rgmii_rxc on a PCLKT or GR_PCLK pin of its bank", check_rxc),
    ("in_clock", "lvds_in_clk on a PCLK pair", check_in_clock),
    ("ref_clock", "ref_clk_25 on a GPLL input", check_ref_clock),
    ("banks", "every port bit in its planned bank", check_banks),
    ("frequency", "clock inputs constrained as in the clock plan", check_frequencies),
]


# generated tables for the pin plan

def simple_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    def line(row):
        return "  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def function_used(ctx, bit, pin):
    parts = []
    name = base_name(bit)
    if name == "rgmii_rxc" or bit == "lvds_in_clk":
        parts.append("%s clock input" % pin.function)
    if bit == "ref_clk_25":
        parts.append("%s PLL reference" % pin.function)
    if ctx.io_type(bit) in DIFFERENTIAL:
        other = ctx.device.complement(pin)
        parts.append("pair with %s" % (other.ball if other else "?"))
    return ", ".join(parts)


def generated_tables(ctx):
    placed = ctx.placed()
    used = {}
    users = {}
    for bit, pin in placed.items():
        count = 2 if ctx.io_type(bit) in DIFFERENTIAL else 1
        used[pin.bank] = used.get(pin.bank, 0) + count
        users.setdefault(pin.bank, [])
        if interface_of(bit) not in users[pin.bank]:
            users[pin.bank].append(interface_of(bit))
    bank_rows = []
    for bank in sorted({p.bank for p in ctx.device.pins.values()}):
        bonded = sum(1 for p in ctx.device.pins.values() if p.bank == bank)
        side = ctx.device.side(bank)
        pairs = str(ctx.device.ab_pairs(bank)) if bank in SIDE_BANKS else "none"
        levels = {VCCIO[ctx.io_type(b)] for b, p in placed.items() if p.bank == bank and ctx.io_type(b) in VCCIO}
        vccio = ", ".join("%.1f V" % v for v in sorted(levels)) if levels else "unused"
        bank_rows.append([bank, side, vccio, bonded, pairs, used.get(bank, 0),
                          ", ".join(users.get(bank, [])) or "configuration only"])
    lines = ["Bank summary, from the package data and the LPF:", ""]
    lines += simple_table(["Bank", "Side", "VCCIO", "Bonded", "A/B pairs", "Used", "Interfaces"], bank_rows)
    lines += ["", "Pins, in LPF order:", ""]
    pin_rows = []
    for bit in ctx.lpf.order:
        if bit not in placed:
            continue
        pin = placed[bit]
        attributes = ctx.lpf.attributes(bit)
        standard = attributes.get("IO_TYPE", "?")
        if "DIFFRESISTOR" in attributes:
            standard += ", %s ohm" % attributes["DIFFRESISTOR"]
        vccio = "%.1f V" % VCCIO[attributes["IO_TYPE"]] if attributes.get("IO_TYPE") in VCCIO else "?"
        pin_rows.append([bit, ctx.bits.get(bit, "?"), pin.ball, pin.bank, standard, vccio,
                         function_used(ctx, bit, pin)])
    lines += simple_table(["Port", "Dir", "Ball", "Bank", "I/O standard", "VCCIO", "Function used"], pin_rows)
    return lines


def split_doc(text):
    lines = text.splitlines()
    try:
        begin = lines.index(TABLE_BEGIN)
        end = lines.index(TABLE_END)
    except ValueError:
        raise CheckError("%s lacks the markers '%s' and '%s'" % (DOC_PATH, TABLE_BEGIN, TABLE_END))
    if end < begin:
        raise CheckError("%s has its table markers in the wrong order" % DOC_PATH)
    return lines[:begin + 1], lines[begin + 1:end], lines[end:]


def check_table(ctx, doc_path):
    head, body, tail = split_doc(pathlib.Path(doc_path).read_text())
    wanted = [""] + generated_tables(ctx) + [""]
    if body != wanted:
        return ["%s is out of date, run scripts/check_pins.py --write-table" % shown(doc_path)]
    return []


def write_table(ctx, doc_path):
    head, _, tail = split_doc(pathlib.Path(doc_path).read_text())
    lines = head + [""] + generated_tables(ctx) + [""] + tail
    pathlib.Path(doc_path).write_text("\n".join(lines) + "\n")


# driver

def run_checks(lpf_path, db_path, doc_path=None, quiet=False, top_path=None, port_file=None,
               clocks_path=CLOCKS_PATH, flow_paths=None):
    """Runs every check, prints one line each, returns {key: passed}."""
    results = {}
    def report(key, title, problems):
        results[key] = not problems
        if not quiet:
            print("%s  %-10s %s" % ("PASS" if not problems else "FAIL", key, title))
            for problem in problems[:12]:
                print("            %s" % problem)
            if len(problems) > 12:
                print("            ... and %d more" % (len(problems) - 12))

    setup = []
    lpf = device = bits = None
    try:
        device = Device(db_path)
    except CheckError as error:
        setup.append(str(error))
    try:
        lpf = Lpf(lpf_path)
    except CheckError as error:
        setup.append(str(error))
    try:
        ports, notes = load_ports(top_path, port_file)
        bits = port_bits(ports)
    except (CheckError, OSError) as error:
        setup.append(str(error))
        notes = []
    report("inputs", "LPF, port list and Trellis database read", setup)
    if not quiet:
        for note in notes:
            print("            %s" % note)

    keys = [(k, t, f) for k, t, f in CHECKS]
    if doc_path is not None:
        keys.append(("table", "generated tables in %s are current" % pathlib.Path(doc_path).name,
                     lambda c: check_table(c, doc_path)))
    for key, title, function in keys:
        if setup:
            report(key, title, ["not run, inputs missing"])
            continue
        try:
            problems = function(Context(lpf, device, bits, clocks_path))
        except (CheckError, OSError, KeyError, ValueError) as error:
            problems = ["could not run: %s" % error]
        report(key, title, problems)
    if flow_paths is not None:
        report("flow", "nextpnr on the LFE5U-85F-8BG381 with the LPF and no allow option, "
               "synth_ecp5 -nowidelut after hierarchy -check", check_flow(flow_paths))
    if not quiet:
        print("overall: %s" % ("PASS" if all(results.values()) else "FAIL"))
    return results


def selftest(db_path):
    failures = 0
    print("== good plan %s" % LPF_PATH.relative_to(ROOT))
    results = run_checks(LPF_PATH, db_path, DOC_PATH, flow_paths=FLOW_PATHS)
    if not all(results.values()):
        print("selftest: the committed plan must pass")
        failures += 1
    cases = sorted(BAD_CASES.glob("*.lpf"))
    if not cases:
        print("selftest: no bad cases in %s" % BAD_CASES)
        return 1
    for case in cases:
        expect = None
        for line in case.read_text().splitlines():
            match = re.match(r"#\s*expect:\s*(\w+)", line)
            if match:
                expect = match.group(1)
        results = run_checks(case, db_path, quiet=True)
        failed = sorted(k for k, ok in results.items() if not ok)
        if expect is None or expect not in results:
            verdict = "BAD CASE (no known '# expect:' check)"
            failures += 1
        elif results[expect]:
            verdict = "NOT CAUGHT"
            failures += 1
        else:
            verdict = "caught"
        print("%-10s %-28s expect %-10s failed: %s" % (verdict, case.name, expect, ", ".join(failed)))
    for case in sorted(FLOW_BAD_CASES.glob("*")):
        match = re.search(r"^#\s*expect:\s*(.+)$", case.read_text(), re.MULTILINE)
        if not match:
            print("BAD CASE   flow %s has no '# expect:' line" % case.name)
            failures += 1
            continue
        found = [problem for problem in check_flow([case]) if match.group(1).strip() in problem]
        if not found:
            print("NOT CAUGHT flow %-23s expect '%s'" % (case.name, match.group(1).strip()))
            failures += 1
        else:
            print("caught     flow %-23s %s" % (case.name, found[0]))
    if not any(FLOW_BAD_CASES.glob("*")):
        print("selftest: no bad flow scripts in %s" % FLOW_BAD_CASES)
        failures += 1
    try:
        bits = port_bits(load_ports()[0])
        frequencies = planned_frequencies(CLOCKS_PATH, bits)
        if frequencies.get("ref_clk_25") != 25.0 or frequencies.get("rgmii_rxc[7]") != 125.0:
            print("selftest: clock plan read as %s" % frequencies)
            failures += 1
        for case in sorted(BAD_CASES.glob("*.rst")):
            try:
                planned_frequencies(case, bits)
                print("NOT CAUGHT clocks %s" % case.name)
                failures += 1
            except CheckError as error:
                print("caught     clocks %-21s %s" % (case.name, error))
    except CheckError as error:
        print("selftest: %s" % error)
        failures += 1
    print("selftest: %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=str(LPF_PATH))
    parser.add_argument("--top", help="fh_top source to take the ports from")
    parser.add_argument("--ports", help="port list file, default constraints/top_ports.txt")
    parser.add_argument("--doc", default=str(DOC_PATH), help="pin plan holding the generated tables")
    parser.add_argument("--no-doc", action="store_true", help="skip the generated-table check")
    parser.add_argument("--clocks", default=str(CLOCKS_PATH), help="clock plan holding the Clocks table")
    parser.add_argument("--flow", action="append", default=[],
                        help="flow script to check (repeatable), default the Makefile and scripts")
    parser.add_argument("--write-table", action="store_true", help="regenerate the tables in --doc")
    parser.add_argument("--selftest", action="store_true", help="good plan must pass, every bad case must fail")
    args = parser.parse_args()
    db_path = os.environ.get("TRELLIS_DB", DEFAULT_DB)

    if args.selftest:
        return selftest(db_path)
    if args.write_table:
        try:
            ports, _ = load_ports(args.top, args.ports)
            ctx = Context(Lpf(args.lpf), Device(db_path), port_bits(ports))
            write_table(ctx, args.doc)
        except CheckError as error:
            print("error: %s" % error)
            return 1
        print("wrote the pin tables into %s" % shown(args.doc))
        return 0
    results = run_checks(args.lpf, db_path, None if args.no_doc else args.doc,
                         top_path=args.top, port_file=args.ports, clocks_path=args.clocks,
                         flow_paths=[pathlib.Path(path) for path in args.flow] if args.flow else FLOW_PATHS)
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
