"""Idle power ratio: standard-cell power in the idle window over that in the full-load window.

The workload run of the top's bench prints FIGURE full_start_ns, full_end_ns, idle_start_ns and
idle_end_ns. A first run on the netlists of every level finds the windows; a second run dumps the
design's activity from the first window's start to the second's end, and the dump is cut into one VCD
per window. Verilator runs the netlists with cell models that Yosys writes from Liberty; Icarus with
the kit's own models. OpenSTA then reports power for each window at the typical corner;
standard-cell power is the total less the macros."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import (CheckError, PLATFORM_DIR, ROOT, cell_model_library, liberty_cell_library,  # noqa: E402
                          need_file, run_check, run_tool, verdict)

WINDOWS = ("full", "idle")
SRAM_LIBERTY = ("fakeram_256x64", "fakeram7_256x34", "fakeram7_2048x39", "fakeregfile_32x46")


def typical_libraries():
    libraries = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(PLATFORM_DIR, "lib", "NLDM", f"{name}.lib") for name in SRAM_LIBERTY]
    return [path for path in libraries if os.path.isfile(path)]


def workload_bench(design_json):
    """Bench top, files and the workload run's plusargs from the design description."""
    with open(need_file(design_json, "design description")) as source:
        design = json.load(source)
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise CheckError(f"{design_json} names no bench")
    runs = bench.get("plusargs") or [""]
    workload = [run for run in runs if "workload" in run]
    if not workload:
        raise CheckError(f"{design_json} has no workload run")
    period = design["clocks"][0]["period_ns"]
    # The design's RTL gives way to the netlists; its package stays for the bench.
    packages = [path for path in design.get("files", []) if path.endswith("_pkg.sv")]
    files = packages + [path for path in bench["files"] if not path.startswith("rtl/") and path not in packages]
    return bench["top"], files, workload[0].split() + [f"+period_ns={period}"], bench.get("timescale", "1ns/1ps")


def split_vcd(path, windows, unit_ns, rebase=True):
    """Cut a dump into one VCD per window, each opening with the values at its start.

    Each window's times start at 0. OpenSTA's read_vcd counts a net's time high from 0 and
    divides by the window's length, so a net held high through a window that starts late in
    the dump read a duty above 1 (4.6 in the idle window of the workload run), which took the
    state-dependent leakage of a five-input AND in each bank to 0.36 mW. rebase=False keeps the
    dump's own times, to show the duty guard in check_idle_power.tcl refusing them."""
    with open(path) as source:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        values = {}
        outputs = {}
        time = 0
        pending = sorted(windows.items(), key=lambda item: item[1][0])
        active = None

        def open_window():
            name, (start, end) = pending.pop(0)
            out = open(outputs.setdefault(name, f"{os.path.splitext(path)[0]}_{name}.vcd"), "w")
            out.writelines(header)
            origin = time if rebase else 0
            out.write(f"#{time - origin}\n$dumpvars\n")
            out.writelines(f"{value}\n" for value in values.values())
            out.write("$end\n")
            return name, end, out, origin

        for line in source:
            line = line.rstrip("\n")
            if line.startswith("#"):
                time = int(line[1:])
                if active and time * unit_ns >= active[1]:
                    active[2].write(f"#{time - active[3]}\n")
                    active[2].close()
                    active = None
                if not active and pending and time * unit_ns >= pending[0][1][0]:
                    active = open_window()
                    continue
                if active:
                    active[2].write(f"#{time - active[3]}\n")
                continue
            if not line or line.startswith("$"):
                continue
            if line[0] in "bBrR":
                key = line.split()[1]
            else:
                key = line[1:]
            values[key] = line
            if active:
                active[2].write(line + "\n")
        if active:
            active[2].write(f"#{time - active[3]}\n")
            active[2].close()
    if len(outputs) != len(windows):
        raise CheckError(f"the activity dump covers {len(outputs)} of {len(windows)} windows")
    return outputs


def vcd_unit_ns(path):
    with open(path) as source:
        text = source.read(4096)
    match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", text)
    if not match:
        raise CheckError("the activity dump has no time scale")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * scale


def write_wrapper(path, bench_top, dut):
    """One top over the bench that dumps the design from +dump_start_ns to +dump_end_ns."""
    with open(path, "w") as out:
        out.write(f"""// activity dump around the workload bench, written by check_idle_power.py
`timescale 1ns / 1ps
module fib_power_top;
  real dump_start;
  real dump_end;
  string dump_file;
  {bench_top} bench ();
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_start_ns=%f", dump_start)
        && $value$plusargs("dump_end_ns=%f", dump_end)) begin
      $dumpfile(dump_file);
      #(dump_start);
      $dumpvars(0, bench.{dut});
      #(dump_end - dump_start);
      $display("POWER_WINDOW done at %0t", $time);
      $dumpoff;
    end
  end
endmodule
""")


def standard_cell_power(report):
    groups = {}
    for line in report.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    if "Total" not in groups:
        raise CheckError("report_power printed no total")
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design-json", default="designs/fib_slice.json")
    parser.add_argument("--bench-top", help="in place of the design description's bench")
    parser.add_argument("--bench-file", action="extend", nargs="+", default=[])
    parser.add_argument("--plusarg", action="extend", nargs="+", default=[])
    parser.add_argument("--dut", default="dut", help="the design's instance in the bench")
    parser.add_argument("--top", default="fib_slice")
    parser.add_argument("--netlist", action="extend", nargs="+", required=True)
    parser.add_argument("--model", action="extend", nargs="+", default=[], help="macro models")
    parser.add_argument("--spef", action="append", default=[], help="FILE or FILE=INSTANCE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle ratio in percent")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--name", default="flat")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--keep-window-times", action="store_true",
                        help="windows keep the dump's own times (to show the duty guard refusing them)")
    args = parser.parse_args()
    check = f"check-idle-power {args.name}"
    build_dir = os.path.join(ROOT, "build", "checks", "idle-power", args.name)

    def body():
        os.makedirs(build_dir, exist_ok=True)
        if args.bench_top:
            bench_top, bench_files, plusargs, timescale = args.bench_top, args.bench_file, args.plusarg, "1ns/1ps"
        else:
            bench_top, bench_files, plusargs, timescale = workload_bench(os.path.join(ROOT, args.design_json))
        bench_files = [need_file(path, "bench file") for path in bench_files]

        # The cell models set 1ns/10ps; the bench gets its own time unit back ahead of its files.
        bench_timescale = os.path.join(build_dir, "bench_timescale.v")
        with open(bench_timescale, "w") as out:
            out.write(f"`timescale {timescale}\n")
        netlists = [need_file(path, "netlist") for path in args.netlist]
        models = [need_file(path, "macro model") for path in args.model]
        wrapper = os.path.join(build_dir, "fib_power_top.sv")
        write_wrapper(wrapper, bench_top, args.dut)

        # one simulation image serves both runs
        cell_dir = os.path.join(ROOT, "build", "checks", "cells")
        if args.simulator == "verilator":
            # the clock gate in each flavour that the netlists place, from the project's behavioural models
            gates = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_*.v")))
            cells = [liberty_cell_library(cell_dir)] + gates
            image = os.path.join(build_dir, "obj_dir", "workload")
            # --trace-underscore: Yosys names most nets _NNNNN_, which --trace alone leaves out, and OpenSTA's
            # estimate for an unannotated net runs far above the clock's rate behind XOR trees
            command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace",
                       "--trace-underscore",
                       "-j", "4", "--top-module", "fib_power_top", "--Mdir", os.path.dirname(image), "-o", "workload"]
            command += [f"-I{folder}" for folder in sorted({os.path.dirname(path) for path in bench_files})]
            command += cells + models + netlists + [bench_timescale] + bench_files + [wrapper]
            run = [image]
        else:
            cells = [cell_model_library(cell_dir)]
            image = os.path.join(build_dir, "workload.vvp")
            command = ["iverilog", "-g2012", "-o", image, "-s", "fib_power_top"] + cells + models + netlists
            command += [f"-I{folder}" for folder in sorted({os.path.dirname(path) for path in bench_files})]
            command += [bench_timescale] + bench_files + [wrapper]
            run = ["vvp", "-n", image]
        code, output = run_tool(command, args.timeout, os.path.join(build_dir, "compile.log"))
        if code != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower()][:5]
            raise CheckError("compile failed: " + " | ".join(errors))

        code, output = run_tool(run + plusargs, args.timeout, os.path.join(build_dir, "windows.log"))
        windows = {}
        for window in WINDOWS:
            edges = []
            for edge in ("start", "end"):
                match = re.search(rf"FIGURE {window}_{edge}_ns\s+([0-9.]+)", output)
                if not match:
                    raise CheckError(f"the workload run printed no FIGURE {window}_{edge}_ns")
                edges.append(float(match.group(1)))
            windows[window] = tuple(edges)
        first, second = sorted(windows.values())
        if first[1] > second[0]:
            raise CheckError("the full-load and idle windows overlap")

        dump = os.path.join(build_dir, "windows.vcd")
        code, output = run_tool(run + plusargs + [f"+dump_file={dump}", f"+dump_start_ns={first[0]}",
                                                  f"+dump_end_ns={second[1]}"], args.timeout,
                                os.path.join(build_dir, "dump.log"))
        if "POWER_WINDOW done" not in output or not os.path.isfile(dump):
            raise CheckError(f"the activity dump did not finish, see {build_dir}/dump.log")
        parts = split_vcd(dump, windows, vcd_unit_ns(dump), rebase=not args.keep_window_times)
        os.remove(dump)

        spef = []
        for entry in args.spef:
            path, instance = entry.split("=", 1) if "=" in entry else (entry, "-")
            spef += [need_file(path, "SPEF"), instance]
        power = {}
        details = [f"bench {bench_top} {' '.join(plusargs)} in {args.simulator} on "
                   f"{', '.join(os.path.relpath(path, ROOT) for path in netlists)}"]
        for window in WINDOWS:
            report = os.path.join(build_dir, f"power_{window}.rpt")
            os.environ.update(CHECK_LIBERTY=" ".join(typical_libraries()), CHECK_NETLISTS=" ".join(netlists),
                              CHECK_TOP=args.top, CHECK_SPEF=" ".join(spef), CHECK_SDC=need_file(args.sdc, "SDC"),
                              CHECK_VCD=parts[window], CHECK_SCOPE=f"fib_power_top/bench/{args.dut}", CHECK_OUTPUT=report)
            code, log = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                  os.path.join(ROOT, "scripts", "check_idle_power.tcl")], args.timeout,
                                 os.path.join(build_dir, f"sta_{window}.log"))
            if code != 0 or not os.path.isfile(report):
                raise CheckError(f"sta failed on the {window} window, see {build_dir}/sta_{window}.log")
            over = re.search(r"DUTY_ABOVE_ONE (\d+) (\S+) ([0-9.eE+-]+)", log)
            if not over:
                raise CheckError(f"sta printed no duty count for the {window} window, see {build_dir}/sta_{window}.log")
            if over.group(1) != "0":
                raise CheckError(f"{over.group(1)} pins read a duty above 1 in the {window} window "
                                 f"(first {over.group(2)}, {over.group(3)}): the activity is misread")
            annotated = re.search(r"Annotated (\d+) pin activities", log)
            if not annotated or annotated.group(1) == "0":
                raise CheckError(f"no activity of the {window} window reached the netlist (scope fib_power_top/bench/{args.dut})")
            with open(report) as source:
                power[window], groups = standard_cell_power(source.read())
            details.append(f"{window}: {windows[window][0]:.0f} to {windows[window][1]:.0f} ns, "
                           f"{annotated.group(1)} pins annotated, "
                           f"standard cells {power[window] * 1e3:.3f} mW (sequential {groups.get('Sequential', 0) * 1e3:.3f}, "
                           f"combinational {groups.get('Combinational', 0) * 1e3:.3f}, clock {groups.get('Clock', 0) * 1e3:.3f}), "
                           f"macros {groups.get('Macro', 0) * 1e3:.3f} mW")
        if power["full"] <= 0:
            raise CheckError("no standard-cell power in the full-load window")
        ratio = 100.0 * power["idle"] / power["full"]
        details.append("typical corner; " + ("parasitics from SPEF" if spef else "no parasitics read (pin loads only)"))
        figure = f"idle {ratio:.1f}% of full-load standard-cell power (limit {args.limit:.0f}%)"
        return verdict(check, ratio <= args.limit, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
