#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")

# Clock to output of the scan flop models, in ns. The kit models have no delay,
# so without it a flop behind a deeper branch of the clock tree would take the
# new value of its predecessor in the same edge.
CLOCK_TO_OUTPUT = 0.1


class SetupError(Exception):
    pass


def run(command, log, timeout, env=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise SetupError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise SetupError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise SetupError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


# CHAIN TABLES
def read_trace(path):
    chains, flops, errors = {}, {}, {}
    total = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "chain":
            index = int(fields[1])
            chains[index] = (fields[2], int(fields[3]), int(fields[4]))
        elif len(fields) == 3 and fields[0] == "flop":
            flops.setdefault(int(fields[1]), []).append(fields[2])
        elif len(fields) >= 3 and fields[0] == "error":
            errors[int(fields[1])] = " ".join(fields[2:])
        elif len(fields) == 3 and fields[0] == "total":
            total = (int(fields[1]), int(fields[2]))
        else:
            raise SetupError(f"{path}:{number}: unparsed line '{line}'")
    if total is None:
        raise SetupError(f"{path}: no total line, the trace did not finish")
    return chains, flops, errors, total


def read_report(path):
    report = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise SetupError(f"{path}:{number}: unparsed line '{line}'")
        index = int(fields[0])
        domain, names = report.setdefault(index, (fields[1], []))
        if fields[1] != domain:
            raise SetupError(f"{path}:{number}: chain {index} listed on {domain} and {fields[1]}")
        names.append(fields[2])
    if not report:
        raise SetupError(f"{path}: no chains")
    return report


def compare(index, traced, flops, report):
    if index not in report:
        return "missing from the report"
    domain, names = report[index]
    if domain != traced[0]:
        return f"report says {domain}"
    if len(names) != traced[1]:
        return f"report says {len(names)} flops"
    for position, (ours, theirs) in enumerate(zip(flops, names)):
        if ours != theirs:
            return f"flop {position} is {ours}, report says {theirs}"
    return ""


# CELL MODELS
def kit_models(kit, flavours):
    # The kit ships RVT models only, so each module is repeated for every flavour in use.
    primitives = {}
    modules = {}
    for group in KIT_GROUPS:
        paths = glob.glob(f"{kit}/asap7sc7p5t_{group}_RVT_*.v")
        if len(paths) != 1:
            raise SetupError(f"expected one {group} model file in {kit}, found {len(paths)}")
        text = Path(paths[0]).read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if re.match(r"(SDF|DFF)", match.group(1)):
                body, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);",
                                      rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", body)
                if count != 1:
                    raise SetupError(f"cannot add the output delay to {match.group(1)}")
            for flavour in flavours:
                name = f"{match.group(1)}_ASAP7_75t_{flavour}"
                modules[name] = body.replace(f"{match.group(1)}_ASAP7_75t_R", name, 1)
    return primitives, modules


def write_models(path, kit, masters):
    flavours = sorted({m.group(1) for name in masters
                       if (m := re.search(r"_ASAP7_75t_(\w+)$", name)) and m.group(1) in FLAVOURS})
    primitives, modules = kit_models(kit, flavours)

    macro_files = []
    for model in sorted((REPOSITORY / "tb/models").glob("*.v")):
        names = re.findall(r"^module (\w+)", model.read_text(), re.M)
        if any(name in masters and name not in modules for name in names):
            macro_files.append(model)
            modules.update({name: None for name in names})

    empty = []
    for name, signals in sorted(masters.items()):
        if name in modules:
            continue
        if signals:
            raise SetupError(f"no simulation model for {name}")
        empty.append(name)

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for name, text in modules.items():
            if text is not None and name in masters:
                handle.write(text + "\n\n")
        for name in empty:
            handle.write(f"module {name};\nendmodule\n\n")
    return macro_files, empty


def read_masters(path):
    masters = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "master":
            raise SetupError(f"{path}:{number}: unparsed line '{line}'")
        masters[fields[1]] = int(fields[2])
    return masters


# BENCH HEADER
def write_header(path, chains, count, cycles):
    active = on_apb = parity = 0
    lengths = []
    for index in reversed(range(count)):
        domain, length, inversion = chains.get(index, ("", 0, 0))
        active = (active << 1) | (index in chains)
        on_apb = (on_apb << 1) | (domain == "apb_pclk")
        parity = (parity << 1) | inversion
        lengths.append(f"16'd{length}")
    path.write_text(
        f"localparam integer CHAINS = {count};\n"
        f"localparam integer CYCLES = {cycles};\n"
        f"localparam [CHAINS-1:0] ACTIVE = {count}'b{active:0{count}b};\n"
        f"localparam [CHAINS-1:0] ON_APB = {count}'b{on_apb:0{count}b};\n"
        f"localparam [CHAINS-1:0] PARITY = {count}'b{parity:0{count}b};\n"
        f"localparam [16*CHAINS-1:0] LENGTHS = {{{', '.join(lengths)}}};\n")


def read_bench(path):
    results, mismatches = {}, {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"CHAIN (\d+) CHECKED (\d+) ERRORS (\d+)", line):
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif match := re.fullmatch(r"MISMATCH chain (\d+) (edge \d+ expected \S got \S)", line):
            mismatches[int(match.group(1))] = match.group(2)
        elif line == "BENCH DONE":
            done = True
        elif line.startswith("BENCH TIMEOUT"):
            raise SetupError(f"{path}: {line}")
        else:
            raise SetupError(f"{path}:{number}: unparsed line '{line}'")
    if not done:
        raise SetupError(f"{path}: the bench did not finish")
    return results, mismatches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate-level netlist")
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    # INPUTS
    for path in (args.db, args.report):
        if not path.is_file():
            raise SetupError(f"{path} not found")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    if not kit.is_dir():
        raise SetupError(f"{kit} not found")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SetupError(f"{tool} not found")
    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.txt", "masters.txt", "netlist.v", "cells.v", "scan_chains.vh", "scan_tb.vvp", "sim.log"):
        (args.out / stale).unlink(missing_ok=True)

    # NETLIST AND CHAINS
    env = dict(os.environ, SCAN_DB=str(args.db.resolve()), SCAN_OUT=str(args.out.resolve()))
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                   str(HERE / "scan_trace.tcl")], args.out / "trace.log", args.timeout, env)
    chains, flops, errors, (count, scan_flops) = read_trace(args.out / "chains.txt")
    if count == 0:
        raise SetupError(f"{args.db}: no scan_in ports")
    report = read_report(args.report)
    renamed = re.search(r"^renamed (\d+) nets", (args.out / "trace.log").read_text(), re.M)
    print(f"database {args.db}: {count} chains, {scan_flops} scan flops, "
          f"{sum(length for _, length, _ in chains.values())} on traced chains ({seconds:.0f} s)")
    print(f"netlist: {renamed.group(1) if renamed else 'no'} nets renamed off port names")
    for index in sorted(set(report) - set(range(count))):
        errors[index] = "in the report but has no scan_in port"

    # A chain that disagrees with the report is still shifted with its traced length.
    for index in chains:
        reason = compare(index, chains[index], flops.get(index, []), report)
        if reason:
            errors[index] = reason

    # MODELS AND BENCH
    masters = read_masters(args.out / "masters.txt")
    macro_files, empty = write_models(args.out / "cells.v", kit, masters)
    longest = max((length for _, length, _ in chains.values()), default=1)
    cycles = 2 * longest + 8
    write_header(args.out / "scan_chains.vh", chains, count, cycles)
    print(f"models: kit cells, {', '.join(path.name for path in macro_files)}, "
          f"{len(empty)} empty ({' '.join(empty)})")

    seconds = run(["iverilog", "-g2012", "-s", "scan_tb", "-I", str(args.out),
                   "-o", str(args.out / "scan_tb.vvp"), str(HERE / "scan_tb.sv"),
                   str(args.out / "cells.v"), *map(str, macro_files), str(args.out / "netlist.v")],
                  args.out / "compile.log", args.timeout)
    print(f"compiled in {seconds:.0f} s")
    seconds = run(["vvp", "-n", str(args.out / "scan_tb.vvp"), f"+seed={args.seed}"],
                  args.out / "sim.log", args.timeout)
    print(f"shifted {cycles} cycles in {seconds:.0f} s")
    results, mismatches = read_bench(args.out / "sim.log")

    # RESULTS
    passed = failed = 0
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'parity':>6}  {'checked':>7}  result")
    for index in sorted(set(range(count)) | set(errors)):
        domain, length, parity = chains.get(index, ("-", 0, 0))
        checked, wrong = results.get(index, (0, 0))
        reason = errors.get(index, "")
        if not reason and index not in results:
            reason = "no result from the bench"
        elif not reason and wrong:
            reason = f"{wrong} wrong bits, first at {mismatches.get(index, '?')}"
        elif not reason and checked != cycles - length + 1:
            reason = f"{checked} bits checked, {cycles - length + 1} expected"
        if reason:
            failed += 1
        else:
            passed += 1
        print(f"{index:>5}  {domain:<8}  {length:>6}  {parity:>6}  {checked:>7}  "
              + (f"FAIL {reason}" if reason else "pass"))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SetupError, OSError, ValueError) as error:
        print(f"scan-sim: cannot run: {error}")
        sys.exit(2)
