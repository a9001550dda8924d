#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO_ROOT = HERE.parents[1]
TESTBENCH = HERE / "scan_shift_tb.sv"
TESTBENCH_TOP = "scan_shift_tb"
MODEL_DIR = REPO_ROOT / "models"
DEFAULT_KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# Ports that the testbench drives or reads, with every other input tied low
TESTBENCH_PORTS = {"scan_clk", "scan_en", "test_mode", "scan_in", "scan_out", "core_clk", "ring_clk"}

# Cells that a scan path may pass: name pattern, role, input followed, inverting
PATH_CELLS = [
    (re.compile(r"^SDF"), "flop", "SI", True),
    (re.compile(r"^(DLL|DHL)"), "lockup", "D", False),
    (re.compile(r"^(BUF|HB)"), "buffer", "A", False),
    (re.compile(r"^(INV|CKINV)"), "buffer", "A", True),
]

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


class CheckError(Exception):
    pass


def report(message):
    print(f"scan-sim: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>[()\[\]{}.,;:=])|(?P<other>.)",
    re.S,
)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()


class Netlist:
    """One flat module: ports, instances with their pin nets, and assigns."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def parse(self):
        tokens = list(tokenize(self.text))
        position = 0

        def line_of(index):
            return self.text.count("\n", 0, tokens[min(index, len(tokens) - 1)][2]) + 1

        def statement_end(start):
            end = start
            while end < len(tokens) and tokens[end][1] != ";":
                end += 1
            if end == len(tokens):
                raise CheckError(f"netlist line {line_of(start)}: statement without ';'")
            return end

        while position < len(tokens) and tokens[position][1] != "module":
            position += 1
        if position == len(tokens):
            raise CheckError("netlist has no module")
        end = statement_end(position)
        self.module = tokens[position + 1][1]
        position = end + 1

        while position < len(tokens):
            kind, word, offset = tokens[position]
            if word == "endmodule":
                return
            end = statement_end(position)
            statement = tokens[position:end]
            if word in ("input", "output", "inout"):
                self.read_declaration(statement, word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                pass
            elif word == "assign":
                self.read_assign(statement, offset)
            elif kind in ("name", "escaped") and len(statement) > 2:
                self.read_instance(statement, offset, tokens[end][2] + 1)
            else:
                raise CheckError(f"netlist line {line_of(position)}: cannot read statement '{word}'")
            position = end + 1
        raise CheckError("netlist module has no endmodule")

    def read_declaration(self, statement, direction):
        words = [value for _, value, _ in statement[1:]]
        width = 1
        if words and words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            width = abs(msb - lsb) + 1
            words = words[5:]
        for name in words:
            if name != ",":
                self.ports[name] = (direction, width)

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def read_assign(self, statement, offset):
        text = "".join(value for _, value, _ in statement[1:])
        left, _, right = text.partition("=")
        if not right:
            raise CheckError(f"netlist line {self.line(offset)}: cannot read assign")
        self.aliases[left] = right

    def read_instance(self, statement, start, end):
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        index = 2
        if statement[index][1] != "(":
            raise CheckError(f"netlist line {self.line(start)}: cannot read instance {name}")
        index += 1
        while index < len(statement):
            value = statement[index][1]
            if value == ".":
                pin = statement[index + 1][1]
                depth, index = 0, index + 2
                net = []
                while True:
                    word = statement[index][1]
                    if word == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(word)
                    index += 1
                pins[pin] = "".join(net)
            elif value not in (",", ")"):
                raise CheckError(f"netlist line {self.line(start)}: instance {name} has positional connections")
            index += 1
        self.instances[name] = (cell, pins, start, end)

    def cells(self):
        return {cell for cell, _, _, _ in self.instances.values()}


# Cell models

DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*"
    r"([\w\s,]+?)(?=[;)]|\b(?:input|output|inout)\b)")


def module_ports(path):
    """Ports and directions of each module of a Verilog file."""
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        name, header, body = match.group(1), match.group(3) or "", match.group(4)
        ports = {}
        for declaration in DECLARATION.finditer(header + ";" + body):
            for port in re.split(r"[\s,]+", declaration.group(3).strip()):
                if port:
                    ports[port] = declaration.group(1)
        order = [port.strip() for port in header.split(",") if re.fullmatch(r"\s*\w+\s*", port)]
        modules[name] = (order or list(ports), ports)
    return modules


def find_models(netlist, kit_dir):
    """Choose a model file for every cell and write wrappers for the other flavours."""
    project = {}
    for path in sorted(MODEL_DIR.glob("*.sv")):
        for name, ports in module_ports(path).items():
            project[name] = (path, ports)

    # Read the cell files before the other files beside them, so a cell
    # defined twice takes the model written from the library
    kit = {}
    kit_files = sorted(kit_dir.glob("asap7sc7p5t_*.v")) + sorted(
        path for path in kit_dir.glob("*.v") if not path.name.startswith("asap7sc7p5t_"))
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    for path in kit_files:
        for name, ports in module_ports(path).items():
            kit.setdefault(name, (path, ports))

    sources, libraries, wrappers, directions = set(), set(), [], {}
    for cell in sorted(netlist.cells()):
        flavour = FLAVOUR.match(cell)
        model = cell if not flavour else flavour.group(1) + "R"
        if model in project:
            sources.add(project[model][0])
            directions[cell] = project[model][1][1]
        elif model in kit:
            libraries.add(kit[model][0])
            directions[cell] = kit[model][1][1]
        else:
            raise CheckError(f"no model for cell {cell}")
        if flavour:
            order, ports = (project.get(model) or kit[model])[1]
            wrappers.append(wrapper(cell, model, order, ports))
    return sorted(sources), sorted(libraries), wrappers, directions


def wrapper(cell, model, order, ports):
    lines = [f"module {cell} ({', '.join(order)});"]
    for direction in ("output", "inout", "input"):
        names = [port for port in order if ports[port] == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    connections = ", ".join(f".{port}({port})" for port in order)
    lines.append(f"  {model} u_model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


# Chain report

def read_chain_report(path):
    chains, lockups = {}, {}
    chain_line = re.compile(r"chain\s+(\d+):\s+(\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\], last (\S+)$")
    lockup_line = re.compile(r"chain\s+(\d+): lockup latch (\S+) from (\w+) to (\w+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := chain_line.match(line):
            index = int(match.group(1))
            if int(match.group(3)) != index or int(match.group(4)) != index:
                raise CheckError(f"{path.name} line {number}: chain {index} is not on its own pins")
            if index in chains:
                raise CheckError(f"{path.name} line {number}: chain {index} listed twice")
            chains[index] = (int(match.group(2)), match.group(5).replace("\\", ""))
        elif match := lockup_line.match(line):
            lockups.setdefault(int(match.group(1)), []).append(match.group(2))
        else:
            raise CheckError(f"{path.name} line {number}: cannot read '{line}'")
    return chains, lockups


# Chain trace through the netlist

def drivers_of(netlist, directions):
    drivers = {}
    for name, (cell, pins, _, _) in netlist.instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return drivers


def trace_chain(netlist, drivers, index):
    """Walk back from scan_out to scan_in, and return the flops, lockups, inversions and where it stopped."""
    net = f"scan_out[{index}]"
    flops, lockups, inversions, seen = [], [], 0, set()
    while True:
        if net == f"scan_in[{index}]":
            return flops, lockups, inversions, None
        if net in seen:
            return flops, lockups, inversions, f"a loop at net {net}"
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            return flops, lockups, inversions, f"net {net}, which no cell drives"
        name, _ = drivers[net]
        cell, pins = netlist.instances[name][:2]
        for pattern, role, pin, inverting in PATH_CELLS:
            if pattern.match(cell):
                break
        else:
            return flops, lockups, inversions, f"{cell} {name}"
        if role == "flop":
            flops.append(name)
        elif role == "lockup":
            lockups.append(name)
        inversions += inverting
        net = pins.get(pin, "")


def check_netlist(netlist, chains, lockup_report, directions):
    """Compare each chain in the netlist with the report, and return the polarities and failures by chain."""
    failures = {}
    polarity = {}
    drivers = drivers_of(netlist, directions)
    scan_flops = {name for name, (cell, _, _, _) in netlist.instances.items() if cell.startswith("SDF")}
    traced = set()
    for index, (length, last) in sorted(chains.items()):
        flops, lockups, inversions, stop = trace_chain(netlist, drivers, index)
        problems = []
        if stop:
            problems.append(f"trace from scan_out[{index}] stops at {stop} after {len(flops)} flops")
        elif len(flops) != length:
            problems.append(f"{len(flops)} flops between the pins, report {length}")
        if flops and flops[0] != last:
            problems.append(f"last flop {flops[0]}, report {last}")
        if sorted(lockups) != sorted(lockup_report.get(index, [])):
            problems.append(f"lockup latches {lockups or 'none'}, report {lockup_report.get(index, 'none')}")
        if traced & set(flops):
            problems.append("shares flops with another chain")
        traced |= set(flops)

        # Every scan flop inverts, so an unfinished trace falls back on the
        # report's length for the polarity the simulation expects
        polarity[index] = inversions % 2 if not stop else length % 2
        sense = "inverting" if polarity[index] else "non-inverting"
        if problems:
            failures[index] = problems
            report(f"netlist chain {index:2d}: FAIL, {'; '.join(problems)}")
        else:
            report(f"netlist chain {index:2d}: {len(flops)} flops, {len(lockups)} lockup latches, {sense}")
    left_out = scan_flops - traced
    if left_out:
        example = sorted(left_out)[0]
        failures.setdefault(-1, []).append(f"{len(left_out)} scan flops on no chain, such as {example}")
        report(f"netlist: FAIL, {len(left_out)} scan flops on no chain, such as {example}")
    return polarity, failures


# Testbench set-up

def write_setup(run_dir, netlist, chains, polarity):
    count = len(chains)
    lengths = ", ".join(str(chains[index][0]) for index in range(count))
    inverted = ", ".join(str(polarity[index]) for index in range(count))
    (run_dir / "scan_chains.svh").write_text(
        "// Written by tb/scan/scan_sim.py from the chain report and the netlist\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"localparam int LONGEST = {max(length for length, _ in chains.values())};\n")

    connections = []
    for port, (direction, _) in netlist.ports.items():
        if port in TESTBENCH_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    (run_dir / "scan_dut.svh").write_text(
        "// Written by tb/scan/scan_sim.py from the netlist's ports\n"
        f"{netlist.module} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_file_list(path, run_dir, netlist_path, sources, libraries):
    lines = [f"+incdir+{run_dir}", str(TESTBENCH), str(netlist_path), str(run_dir / "cell_flavours.v")]
    lines += [str(source) for source in sources]
    lines += [f"-v {library}" for library in libraries]
    path.write_text("\n".join(lines) + "\n")


# Simulation run

CHAIN_RESULT = re.compile(r"chain\s+(\d+): length (\S+) \(report (\d+)\).*: (PASS|FAIL)$")
FINAL_RESULT = re.compile(r"scan shift: (PASS|FAIL)\b")


def run_simulation(command, log_path, timeout):
    """Run the simulator, echo its output, and return the exit status and lines."""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)

        def pump():
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                print(f"  {line}", end="", flush=True)

        reader = threading.Thread(target=pump)
        reader.start()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        reader.join()
    return status, lines


def snapshot(source, copy):
    if source.resolve() != copy.resolve():
        shutil.copyfile(source, copy)
    return copy


def simulate(netlist_path, report_path, run_dir, kit_dir, simulator, timeout):
    """Check and simulate one netlist; return the failures by chain (an empty dict passes)."""
    started = time.monotonic()
    for path in (netlist_path, report_path, TESTBENCH):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    run_dir.mkdir(parents=True, exist_ok=True)

    # Work on copies, so a layout run that rewrites the inputs meanwhile
    # cannot hand the simulator another netlist than the one checked
    report(f"testing {netlist_path} against {report_path}")
    netlist_path = snapshot(netlist_path, run_dir / "netlist.v")
    report_path = snapshot(report_path, run_dir / "scan_chains.rpt")

    # Read the report and the netlist
    chains, lockups = read_chain_report(report_path)
    report(f"report: {len(chains)} chains, {sum(length for length, _ in chains.values())} flops, "
           f"{sum(len(names) for names in lockups.values())} lockup latches")

    netlist = Netlist(netlist_path)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError(f"{netlist.module} has no scan_in or scan_out port")
    width = netlist.ports["scan_out"][1]
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        raise CheckError(f"the report lists chains {sorted(chains)}, the netlist has {width} (missing {missing})")
    report(f"{netlist.module}: {len(netlist.instances)} instances, {width} scan outputs")

    # Choose the models and trace the chains
    sources, libraries, wrappers, directions = find_models(netlist, kit_dir)
    (run_dir / "cell_flavours.v").write_text(
        "// Written by tb/scan/scan_sim.py, which runs the LVT and SLVT cells on the RVT models\n"
        + "\n\n".join(wrappers) + "\n")
    report(f"models: {len(libraries)} kit files, {len(sources)} project models, {len(wrappers)} flavour wrappers")

    polarity, failures = check_netlist(netlist, chains, lockups, directions)

    # Write the testbench set-up and run it
    write_setup(run_dir, netlist, chains, polarity)
    file_list = run_dir / "files.f"
    write_file_list(file_list, run_dir, netlist_path, sources, libraries)

    command = shlex.split(simulator.format(files=file_list, top=TESTBENCH_TOP))
    report(f"simulating in {run_dir}, time-out {timeout} s")
    status, lines = run_simulation(command, run_dir / "simulation.log", timeout)
    if status is None:
        failures.setdefault(-1, []).append(f"time-out after {timeout} s")
    elif status != 0:
        failures.setdefault(-1, []).append(f"simulator exit status {status}")

    # Judge the testbench's own lines: one per chain and a final verdict
    results = {}
    for line in lines:
        if match := CHAIN_RESULT.search(line):
            index = int(match.group(1))
            if index in results:
                failures.setdefault(index, []).append("two results in the simulation")
            results[index] = match.group(4)
            if match.group(4) != "PASS":
                failures.setdefault(index, []).append("simulation mismatch")
    missing = [index for index in chains if index not in results]
    if len(missing) == len(chains):
        failures.setdefault(-1, []).append("no chain results in the simulation")
    for index in missing:
        failures.setdefault(index, []).append("no result in the simulation")
    verdicts = [FINAL_RESULT.search(line).group(1) for line in lines if FINAL_RESULT.search(line)]
    if verdicts != ["PASS"] and not any(key >= 0 for key in failures):
        failures.setdefault(-1, []).append(f"testbench verdict {verdicts or 'missing'}")

    # Report the verdict
    elapsed = time.monotonic() - started
    for index, problems in sorted(failures.items()):
        if index >= 0 and len(missing) < len(chains):
            report(f"chain {index}: {'; '.join(problems)}")
        elif index < 0:
            report(f"run: {'; '.join(problems)}")
    if failures:
        failed = sorted(index for index in failures if index >= 0)
        report(f"FAIL, chains {failed or 'none'} failed, {len(chains)} checked, {elapsed:.0f} s")
    else:
        report(f"PASS, {len(chains)} chains, {elapsed:.0f} s")
    return failures


# Self-test

def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


def replace_pin(netlist, instance, pin, net):
    """Text of an instance statement with one pin moved to another net."""
    _, _, start, end = netlist.instances[instance]
    statement = netlist.text[start:end]
    match = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)" % pin, statement)
    if not match:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return statement[:match.start()] + f".{pin}({verilog_name(net)})" + statement[match.end():]


def break_chain(netlist_path, broken_path, kit_dir, chain):
    """Copy the netlist with one flop of a chain bypassed, and return the rewired flop and the bypassed one."""
    netlist = Netlist(netlist_path)
    _, _, _, directions = find_models(netlist, kit_dir)
    flops, _, _, stop = trace_chain(netlist, drivers_of(netlist, directions), chain)
    if stop or len(flops) < 4:
        raise CheckError(f"chain {chain} of {netlist_path} cannot be traced, so it cannot be broken")

    # Feed a flop in the middle from the scan input of the flop before it,
    # which drops that flop from the chain and shortens it by one
    middle = len(flops) // 2
    victim, skipped = flops[middle], flops[middle + 1]
    statement = replace_pin(netlist, victim, "SI", netlist.instances[skipped][1]["SI"])
    start, end = netlist.instances[victim][2:]
    broken_path.write_text(netlist.text[:start] + statement + netlist.text[end:])
    return victim, skipped


def selftest(arguments, simulator):
    run_dir = arguments.out or REPO_ROOT / "build/scan_sim/selftest"
    run_dir.mkdir(parents=True, exist_ok=True)
    chain = arguments.chain
    report(f"self-test: breaking chain {chain} of {arguments.netlist}")
    victim, skipped = break_chain(arguments.netlist, run_dir / "netlist.v", arguments.kit_models, chain)
    report_copy = snapshot(arguments.report, run_dir / "scan_chains.rpt")
    report(f"self-test: {victim} now takes its scan input from ahead of {skipped}")
    failures = simulate(run_dir / "netlist.v", report_copy, run_dir, arguments.kit_models, simulator,
                        arguments.timeout)

    # The broken chain must fail in the simulation and no other chain may.
    # The bypassed flop is left off every chain, which is the one finding
    # allowed beside them.
    problems = []
    if "simulation mismatch" not in failures.get(chain, []):
        problems.append(f"chain {chain} shows no simulation mismatch")
    others = sorted(index for index in failures if index not in (chain, -1))
    if others:
        problems.append(f"chains {others} fail too")
    problems += [problem for problem in failures.get(-1, []) if "on no chain" not in problem]
    if problems:
        report(f"self-test: FAIL, {'; '.join(problems)}")
        return 1
    report(f"self-test: PASS, the simulation fails chain {chain} alone")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report", type=Path, help="scan chain report (default: scan_chains.rpt beside the netlist)")
    parser.add_argument("--out", type=Path, help="run folder (default: build/scan_sim/NETLIST_NAME)")
    parser.add_argument("--kit-models", type=Path, default=DEFAULT_KIT_MODELS)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR"),
                        help="simulator command with {files} and {top} (default: $SIMULATOR)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--selftest", action="store_true",
                        help="break one chain of a copy and require a failure there")
    parser.add_argument("--chain", type=int, default=5, help="chain that the self-test breaks")
    arguments = parser.parse_args()
    arguments.report = arguments.report or arguments.netlist.parent / "scan_chains.rpt"

    try:
        if not arguments.simulator or "{files}" not in arguments.simulator:
            raise CheckError("give the simulator command with {files} and {top}, in --simulator or $SIMULATOR")
        if arguments.selftest:
            return selftest(arguments, arguments.simulator)
        run_dir = arguments.out or REPO_ROOT / "build/scan_sim" / arguments.netlist.stem
        failures = simulate(arguments.netlist, arguments.report, run_dir, arguments.kit_models,
                            arguments.simulator, arguments.timeout)
        return 1 if failures else 0
    except (CheckError, OSError) as error:
        report(f"FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
