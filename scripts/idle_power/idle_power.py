#!/usr/bin/env python3
"""Idle and full-load standard-cell power of a routed level, from its gate-level workload run."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import shift  # noqa: E402  (cell models from the kit's Liberty)

CheckError = shift.CheckError
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$")
WINDOW_BOUND = re.compile(r"^(\w+)(?:([+-])(\d+))?$")
TRACE_WINDOW = re.compile(r"^trace window (\w+) (\d+) (\d+) ps$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)")
DOMAIN_ORDER = ["core_clk", "can_clk", "can_clk_0", "can_clk_1", "can_clk_2", "can_clk_3", "cfg_clk"]


def run_measured(command, log, timeout):
    """Run a command into its log and return its wall time in seconds and peak memory in MB."""
    started = time.time()
    with open(log, "w") as file:
        try:
            process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT,
                                       env=dict(os.environ, TMPDIR="/tmp"))
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - started
    if seconds >= timeout:
        raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        with open(log) as file:
            tail = file.readlines()[-15:]
        raise CheckError(f"{os.path.basename(command[0])} failed with status {process.returncode}, see {log}:\n"
                         + "".join(tail))
    return seconds, usage.ru_maxrss / 1024


def modules_of(path):
    with open(path) as file:
        return set(MODULE.findall(file.read()))


def kit_masters(paths):
    """Kit cells that the sources instantiate, with whether any instance has pins."""
    _, masters = shift.netlist_cells(paths)
    return {name: pins for name, pins in masters.items() if re.search(r"_ASAP7_75t_\w+$", name)}


def simulation_netlist(source, target):
    """Copy of a netlist for the simulation, with its nets out of the trace and no instance named like a net.

    The power tool reads cell pins alone, and Verilator refuses an instance and a net of one name in a scope.
    """
    with open(source) as file:
        lines = file.readlines()
    nets = set()
    for line in lines:
        match = WIRE.match(line)
        if match:
            nets.add(match.group(1).strip())
    renamed = 0
    with open(target, "w") as file:
        for line in lines:
            if re.match(r"^\s*wire\s", line):
                line = "/*verilator tracing_off*/" + line.rstrip("\n") + " /*verilator tracing_on*/\n"
            match = INSTANCE.match(line)
            if match and match.group(2) not in shift.KEYWORDS and match.group(4).strip() in nets:
                name = match.group(4).strip()
                new_name = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
                line = match.group(1) + match.group(2) + match.group(3) + new_name + match.group(5) \
                    + line[match.end():]
                renamed += 1
            file.write(line)
    return renamed


def trace_ports_only(path):
    """Keep a model file's internal signals out of the trace, since the power tool reads only cell pins."""
    with open(path) as file:
        lines = file.readlines()
    ports = set()
    with open(path, "w") as file:
        for line in lines:
            if line.startswith("module "):
                ports = set(re.findall(r"\b(?:input|output|inout)\s+(\w+)", line))
            match = re.match(r"^\s*(input|output|inout|wire|reg)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match and match.group(1) in ("input", "output", "inout"):
                ports.add(match.group(2))
            elif match and match.group(2) not in ports:
                line = "/*verilator tracing_off*/" + line.rstrip("\n") + " /*verilator tracing_on*/\n"
            file.write(line)


def read_figures(log):
    figures = {}
    last = ""
    with open(log) as file:
        for line in file:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip():
                last = line.strip()
    return figures, last


def bench_verdict(log):
    """Figures of a bench run, which must end with BENCH PASS and report no failure."""
    figures, last = read_figures(log)
    with open(log) as file:
        text = file.read()
    if "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text:
        raise CheckError(f"the bench failed, see {log}")
    if "BENCH PASS" not in text:
        raise CheckError(f"the bench did not pass, see {log} (last line '{last}')")
    return figures


def read_windows(path, figures):
    """Windows in ps from lines 'NAME FROM TO', each bound a bench figure in ns with an optional offset."""
    if not os.path.exists(path):
        raise CheckError(f"window file {path} is missing")
    windows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("full", "idle") or fields[0] in windows:
                raise CheckError(f"{path}:{number}: expected 'full|idle FROM TO' once each")
            bounds = []
            for bound in fields[1:]:
                match = WINDOW_BOUND.match(bound)
                if not match:
                    raise CheckError(f"{path}:{number}: bound '{bound}' is not FIGURE[+-]NS")
                figure, sign, offset = match.groups()
                if figure not in figures:
                    raise CheckError(f"{path}:{number}: the workload run printed no figure {figure}")
                value = figures[figure] + (int(offset) if sign == "+" else -int(offset) if sign else 0)
                bounds.append(int(round(value * 1000)))
            if bounds[1] <= bounds[0]:
                raise CheckError(f"{path}:{number}: window {fields[0]} is empty")
            windows[fields[0]] = tuple(bounds)
    if sorted(windows) != ["full", "idle"]:
        raise CheckError(f"{path} must give both the full and the idle window")
    return windows


def read_power(prefix, domains):
    """Cells of one window with their clock domains, and the count of annotated pins."""
    cells = []
    with open(f"{prefix}.cells.tsv") as file:
        for line in file:
            name, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if name not in domains:
                raise CheckError(f"cell {name} of {prefix}.cells.tsv has no clock domain")
            master, kind, domain = domains[name]
            cells.append((name, master, kind, domain, float(internal), float(switching), float(leakage),
                          float(total)))
    if len(cells) != len(domains):
        raise CheckError(f"{prefix}.cells.tsv holds {len(cells)} cells, the design {len(domains)}")
    summary = {}
    with open(f"{prefix}.summary.txt") as file:
        for line in file:
            key, value = line.split()
            summary[key] = int(value)
    return cells, summary


def read_domains(path):
    domains = {}
    with open(path) as file:
        for line in file:
            name, master, kind, domain = line.rstrip("\n").split("\t")
            domains[name] = (master, kind, domain)
    return domains


def part_of(name, blocks):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in blocks else "own"


def totals(cells, key):
    """Power in mW by a key of each cell, macros apart."""
    result = {}
    for cell in cells:
        group = key(cell)
        result[group] = result.get(group, 0.0) + cell[7] * 1e3
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design JSON with the RTL, the bench and its runs")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:SPEF",
                        help="final netlist and parasitics of a hardened block placed in the level")
    parser.add_argument("--instance", help="the level's instance in the bench; default the design's bench instance, "
                                           "else dut")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--windows", required=True, help="file that places the full and idle windows")
    parser.add_argument("--limit-pct", type=float, default=15.0, help="highest idle power in %% of full load")
    parser.add_argument("--annotated-pct", type=float, default=99.0,
                        help="lowest share of cell pins whose activity comes from the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--cflags", default="-O0",
                        help="C++ options of the simulation builds; the build, not the run, takes the time")
    args = parser.parse_args()
    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    label = f"idle_power {args.level}"

    # Inputs
    blocks = []
    for entry in args.block:
        if entry.count(":") != 1:
            raise CheckError(f"--block {entry} is not NETLIST:SPEF")
        blocks.append(tuple(entry.split(":")))
    inputs = [args.design, args.netlist, args.spef, args.sdc, args.windows] + args.model + args.macro_lib \
        + [path for block in blocks for path in block]
    for path in inputs:
        if not os.path.exists(path):
            raise CheckError(f"{path} is missing")
    # The layout is read from copies, since a stage that runs meanwhile may replace its files.
    layout = f"{out}/layout"
    os.makedirs(layout, exist_ok=True)
    copies = {}
    for path in [args.netlist, args.spef] + [path for block in blocks for path in block]:
        folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
        copies[path] = f"{layout}/{folder}_{os.path.basename(path)}"
        shutil.copyfile(path, copies[path])
    netlist_copy = copies[args.netlist]
    spef_copy = copies[args.spef]
    blocks = [(copies[netlist], copies[spef]) for netlist, spef in blocks]

    with open(args.design) as file:
        design = json.load(file)
    bench = design["bench"]
    instance = args.instance or bench.get("instance") or "dut"
    workload = [entry for entry in bench["plusargs"] if re.search(r"(^|\s)\+test=workload(\s|$)", entry)]
    if len(workload) != 1:
        raise CheckError(f"{args.design} has no single workload run")
    plusargs = workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}",
                                      f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    sources = []
    for path in design["files"] + bench["files"]:
        if path not in sources:
            sources.append(path)
    for path in sources:
        if not os.path.exists(path):
            raise CheckError(f"{path} is missing")

    # Netlists for the simulation
    netlists = []
    for path in [netlist_copy] + [block[0] for block in blocks]:
        target = f"{out}/{os.path.basename(path)}"
        renamed = simulation_netlist(path, target)
        if renamed:
            print(f"{label}: {renamed} instances of {path} renamed in the simulation copy")
        netlists.append(target)
    netlist_modules = set()
    for path in netlists:
        netlist_modules |= modules_of(path)
    if args.level not in netlist_modules:
        raise CheckError(f"{args.netlist} has no module {args.level}")
    rtl = [path for path in sources if not modules_of(path) & netlist_modules]

    # Kit cell models
    masters = kit_masters(netlists + sources)
    models = shift.write_cell_models(masters, set(), args.platform, out)
    for path in models:
        trace_ports_only(path)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", bench["top"], "--prefix", "Vbench",
               "-CFLAGS", args.cflags, "-Mdir", f"{out}/obj_gate", "-o", "bench"]

    # Gate-level build
    # Signals of the bench and the remaining RTL stay out of the trace, so that only the pins of cells and macros
    # are written. A tracing_off on a netlist file would drop the pins of the cells inlined into it as well.
    config = f"{out}/trace.vlt"
    with open(config, "w") as file:
        file.write("`verilator_config\n")
        for path in rtl:
            file.write(f'tracing_off -file "{os.path.abspath(path)}"\n')
    build_seconds, build_mb = run_measured(
        command + [config] + models + args.model + netlists + rtl
        + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "trace_main.cpp")],
        f"{out}/gate_build.log", args.timeout)
    print(f"{label}: gate-level build {build_seconds:.0f} s, peak {build_mb:.0f} MB")

    # Windows from a first run
    # The netlist's run places the windows itself, since its timing may differ from the RTL's by some cycles.
    first_seconds, _ = run_measured([f"{out}/obj_gate/bench"] + plusargs, f"{out}/gate_first.log", args.timeout)
    first_figures = bench_verdict(f"{out}/gate_first.log")
    windows = read_windows(args.windows, first_figures)
    for name in ("full", "idle"):
        print(f"{label}: {name} window {windows[name][0] / 1000:.1f} to {windows[name][1] / 1000:.1f} ns")

    # Traced run
    trace_plusargs = [f"+trace_scope={bench['top']}.{instance}"]
    for name in sorted(windows, key=lambda key: windows[key][0]):
        trace_plusargs.append(f"+trace_window={name},{windows[name][0]},{windows[name][1]},{out}/{name}.vcd")
    for name in windows:
        if os.path.exists(f"{out}/{name}.vcd"):
            os.remove(f"{out}/{name}.vcd")
    run_seconds, run_mb = run_measured([f"{out}/obj_gate/bench"] + plusargs + trace_plusargs,
                                       f"{out}/gate_run.log", args.timeout)
    print(f"{label}: gate-level workload runs {first_seconds:.0f} s, traced {run_seconds:.0f} s, "
          f"peak {run_mb:.0f} MB")
    run_figures = bench_verdict(f"{out}/gate_run.log")
    if run_figures != first_figures:
        raise CheckError("the traced run printed other figures than the first, so the windows do not hold the "
                         "same work")
    traced = {}
    with open(f"{out}/gate_run.log") as file:
        for line in file:
            match = TRACE_WINDOW.match(line.strip())
            if match:
                traced[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in windows:
        if traced.get(name) != windows[name] or not os.path.exists(f"{out}/{name}.vcd"):
            raise CheckError(f"the gate-level run wrote no complete trace of the {name} window")
        print(f"{label}: {name}.vcd {os.path.getsize(f'{out}/{name}.vcd') / 1e6:.0f} MB")

    # Parasitics of each placed block
    block_spefs = []
    if blocks:
        with open(netlist_copy) as file:
            text = file.read()
        for block_netlist, block_spef in blocks:
            for module in modules_of(block_netlist):
                for placed in re.findall(rf"^\s*{module}\s+(\S+)\s*\(", text, re.M):
                    block_spefs += [placed, os.path.abspath(block_spef)]
        if not block_spefs:
            raise CheckError(f"{args.netlist} places no instance of the blocks given")

    # Macro views for the power runs
    # OpenSTA's activity propagation does not cross a macro's clock-to-output arc, so the read data behind an SRAM
    # would keep no activity. These copies give the arc as combinational, which changes nothing but that.
    power_libs = []
    os.makedirs(f"{out}/power_libs", exist_ok=True)
    for path in args.macro_lib:
        with open(path) as file:
            text = file.read()
        text, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;", text)
        if not count:
            raise CheckError(f"{path} has no clock-to-output arc")
        power_libs.append(f"{out}/power_libs/{os.path.basename(path)}")
        with open(power_libs[-1], "w") as file:
            file.write(text)

    # Clock domains and the power of each window, all at once
    processes = {}
    power_started = time.time()
    common_environment = dict(os.environ, TMPDIR="/tmp", PLATFORM_DIR=args.platform, LEVEL=args.level,
                              NETLISTS=" ".join([block[0] for block in blocks] + [netlist_copy]),
                              SDC=os.path.abspath(args.sdc), SPEF=spef_copy, BLOCK_SPEFS=" ".join(block_spefs),
                              VCD_SCOPE="/".join([bench["top"]] + instance.split(".")))
    tasks = {"domains": dict(TASK="domains", POWER_OUT=f"{out}/design", VCD="",
                             MACRO_LIBS=" ".join(os.path.abspath(path) for path in args.macro_lib))}
    for name in windows:
        tasks[name] = dict(TASK="power", POWER_OUT=f"{out}/{name}", VCD=f"{out}/{name}.vcd",
                           MACRO_LIBS=" ".join(power_libs))
    for name, settings in tasks.items():
        for suffix in ("domains.tsv", "cells.tsv", "summary.txt", "report.txt", "unannotated.txt"):
            if os.path.exists(f"{settings['POWER_OUT']}.{suffix}"):
                os.remove(f"{settings['POWER_OUT']}.{suffix}")
        log = open(f"{out}/{name}_sta.log", "w")
        try:
            processes[name] = (subprocess.Popen(
                ["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "power.tcl")],
                stdout=log, stderr=subprocess.STDOUT, env=dict(common_environment, **settings)), log)
        except FileNotFoundError:
            raise CheckError("sta is not installed")
    for name, (process, log) in processes.items():
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"sta ran past {args.timeout} s on task {name}")
        log.close()
        result = f"{tasks[name]['POWER_OUT']}.{'domains.tsv' if name == 'domains' else 'summary.txt'}"
        if process.returncode != 0 or not os.path.exists(result):
            with open(f"{out}/{name}_sta.log") as file:
                tail = file.readlines()[-15:]
            raise CheckError(f"sta failed on task {name}, see {out}/{name}_sta.log:\n" + "".join(tail))
    print(f"{label}: clock domains and power of both windows {time.time() - power_started:.0f} s")

    # Results
    faults = 0
    block_instances = set(block_spefs[0::2])
    power = {}
    domains = read_domains(f"{out}/design.domains.tsv")
    for name in ("full", "idle"):
        cells, summary = read_power(f"{out}/{name}", domains)
        pins = summary["pins_annotated"] + summary["pins_other"]
        share = 100.0 * summary["pins_annotated"] / pins if pins else 0.0
        verdict = "PASS" if share >= args.annotated_pct else "FAIL"
        faults += verdict == "FAIL"
        print(f"{label}: {name} window, {summary['pins_annotated']} of {pins} cell pins annotated from the run "
              f"({share:.2f}%, at least {args.annotated_pct:g}%): {verdict}")
        power[name] = cells

    rows = []
    for name in ("full", "idle"):
        cells = power[name]
        standard = [cell for cell in cells if cell[2] != "macro"]
        rows.append({
            "total": sum(cell[7] for cell in standard) * 1e3,
            "leakage": sum(cell[6] for cell in standard) * 1e3,
            "macro": sum(cell[7] for cell in cells if cell[2] == "macro") * 1e3,
            "domain": totals(standard, lambda cell: cell[3]),
            "kind": totals(standard, lambda cell: cell[2]),
            "part": totals(standard, lambda cell: part_of(cell[0], block_instances)),
            "domain_part": totals(standard, lambda cell: f"{cell[3]} {part_of(cell[0], block_instances)}"),
            "cells": len(standard),
        })
    full, idle = rows
    if full["total"] <= 0:
        raise CheckError("the full-load window gives no power")

    # Report
    lines = [f"Standard-cell power of {args.level} at TT with {os.path.basename(args.spef)}, in mW",
             f"Full-load window {windows['full'][0] / 1000:.1f} to {windows['full'][1] / 1000:.1f} ns, "
             f"idle window {windows['idle'][0] / 1000:.1f} to {windows['idle'][1] / 1000:.1f} ns", ""]

    def table(title, key, order):
        names = sorted(set(full[key]) | set(idle[key]),
                       key=lambda item: (order.index(item) if item in order else len(order), item))
        lines.append(f"{title:<24} {'idle':>10} {'full load':>10} {'of full':>10}")
        for item in names:
            lines.append(f"{item:<24} {idle[key].get(item, 0.0):>10.4f} {full[key].get(item, 0.0):>10.4f} "
                         f"{100.0 * idle[key].get(item, 0.0) / full['total']:>9.2f}%")
        lines.append("")

    table("Clock domain", "domain", DOMAIN_ORDER + ["several", "none"])
    table("Cell kind", "kind", ["clock_tree", "register", "logic"])
    if block_instances:
        table("Part", "part", ["own"] + sorted(block_instances))
        table("Clock domain and part", "domain_part",
              [f"{domain} {part}" for domain in DOMAIN_ORDER + ["several", "none"]
               for part in ["own"] + sorted(block_instances)])
    lines.append(f"{'Leakage':<24} {idle['leakage']:>10.4f} {full['leakage']:>10.4f}")
    lines.append(f"{'Standard cells':<24} {idle['total']:>10.4f} {full['total']:>10.4f}")
    lines.append(f"{'Macros, apart':<24} {idle['macro']:>10.4f} {full['macro']:>10.4f}")
    lines.append("")
    lines.append("Domains: clock-tree cells and clock gates by the clock at their output, flops by the clock at "
                 "their clock pin, other cells by the clocks of the data at their outputs; 'several' and 'none' "
                 "are cells reached by more than one clock or by none.")
    with open(f"{out}/idle_power.rpt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    ratio = 100.0 * idle["total"] / full["total"]
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    faults += verdict == "FAIL"
    print(f"{label}: idle {idle['total']:.4f} mW is {ratio:.2f}% of full load {full['total']:.4f} mW "
          f"(at most {args.limit_pct:g}%): {verdict}")
    print(f"{label}: gate-level build {build_seconds:.0f} s ({build_mb:.0f} MB), runs {first_seconds:.0f} s and "
          f"{run_seconds:.0f} s ({run_mb:.0f} MB), total {time.time() - started:.0f} s")
    if faults:
        print(f"{label}: FAIL with {faults} faults")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"idle_power: FAIL: {error}")
        sys.exit(1)
