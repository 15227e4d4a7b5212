"""Scan shift simulation through every chain of one level's netlist, in Icarus with the kit's cell models.

Each chain is traced in the netlist (through the partitions' netlists at the top) for its length and
its inversion: every SDFH stage inverts, and a chain may end in an inverter. Every scan flop must lie on
exactly one chain, and every chain must end on its own scan_out. A random pattern is then
shifted in with scan_en at 1 and must come out of scan_out exactly that many cycles later.

The cell models switch QN in the same time step as the clock edge, and the clock tree's buffers and gates,
which have no delay here, only order the edges within that step: a flop whose clock passes more cells than
its neighbour's then captures the neighbour's new QN, and the bit before it is lost. The flops therefore get
a clock-to-Q delay, so that every QN changes after every clock edge of the step. Hold on the shift paths is
signoff's to judge, not this simulation's."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CLOCK_TO_Q, CheckError, ROOT, cell_model_library, need_file, run_check, run_tool, verdict  # noqa: E402
import fib_netlist  # noqa: E402

BENCH = "tb/checks/fib_scan_shift_tb.sv"
CLOCK_PORTS = ("clk", "reg_clk")


def netlist_from_odb(odb_path, build_dir):
    target = os.path.join(build_dir, os.path.basename(odb_path).replace(".odb", ".v"))
    script = os.path.join(build_dir, "write_verilog.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {odb_path}\nwrite_verilog {target}\n")
    code, output = run_tool(["openroad", "-no_splash", "-exit", script], 1800, os.path.join(build_dir, "write_verilog.log"))
    if code != 0 or not os.path.isfile(target):
        raise CheckError(f"no netlist written from {odb_path}")
    return target


def write_wrapper(module, chains, path):
    """scan_shift_dut: the level's top with its clocks on one shift clock and every other input at 0."""
    lines = ["// scan shift wrapper, written by check_scan_shift.py",
             "module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic scan_en,",
             "  input  logic [63:0] scan_in,",
             "  output logic [63:0] scan_out",
             ");",
             f"  logic [{chains - 1}:0] chain_out;",
             f"  assign scan_out = 64'(chain_out);",
             f"  {module.name} u_level ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.ranges.get(port)
        bits = abs(width[0] - width[1]) + 1 if width else 1
        if port in CLOCK_PORTS:
            connections.append(f"    .{port}(clk)")
        elif port == "scan_en":
            connections.append(f"    .{port}(scan_en)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in[{chains - 1}:0])")
        elif port == "scan_out":
            connections.append(f"    .{port}(chain_out)")
        elif direction == "input":
            connections.append(f"    .{port}({bits}'b0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the level, then of its partitions")
    parser.add_argument("--odb", help="database of the level, written out as its netlist")
    parser.add_argument("--name", help="label of the run and its build folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = args.name or args.top
    check = f"check-scan-shift {name}"
    build_dir = os.path.join(ROOT, "build", "checks", "scan-shift", name)

    def body():
        os.makedirs(build_dir, exist_ok=True)
        netlists = [need_file(path, "netlist") for path in args.netlist]
        if args.odb:
            netlists.insert(0, netlist_from_odb(need_file(args.odb, "database"), build_dir))
        if not netlists:
            raise CheckError("no netlist or database given")

        modules = fib_netlist.parse(netlists)
        if args.top not in modules:
            raise CheckError(f"module {args.top} not in {', '.join(netlists)}")
        top = modules[args.top]
        chain_count = len(fib_netlist.port_bits(top, "scan_in"))
        if "scan_in" not in top.ranges or chain_count != len(fib_netlist.port_bits(top, "scan_out")):
            raise CheckError("scan_in and scan_out are not buses of one width")
        traced = {}
        chains = fib_netlist.trace_chains(modules, args.top, range(chain_count), traced)

        # a chain cut, joined to another or leaving flops out fails before any simulation
        faults = [f"chain {index} {chain.fault}" for index, chain in chains.items() if chain.fault]
        left = fib_netlist.unchained_flops(modules, args.top, chains, traced)
        if faults or left:
            details = faults[:]
            if left:
                details.append(f"{len(left)} scan flops or block chains on no chain: {', '.join(left[:8])}"
                               + (", ..." if len(left) > 8 else ""))
            figure = (f"{chain_count - len(faults)} of {chain_count} chains run from scan_in to scan_out, "
                      f"{len(left)} scan flops or block chains on none")
            return verdict(check, False, figure, details)

        table = os.path.join(build_dir, "chains.hex")
        with open(table, "w") as out:
            for index in range(chain_count):
                out.write(f"{chains[index].length:08x}\n{chains[index].inverted:08x}\n")
        wrapper = os.path.join(build_dir, "scan_shift_dut.sv")
        write_wrapper(top, chain_count, wrapper)
        cycles = max(chain.length for chain in chains.values()) + 128

        models = [path for path in sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
                  if not os.path.basename(path).startswith("ICG")]
        cells = cell_model_library(os.path.join(ROOT, "build", "checks", "cells"), clock_to_q=CLOCK_TO_Q)
        image = os.path.join(build_dir, "shift.vvp")
        code, output = run_tool(["iverilog", "-g2012", "-o", image, "-s", "fib_scan_shift_tb", cells]
                                + models + netlists + [wrapper, BENCH], args.timeout, os.path.join(build_dir, "compile.log"))
        if code != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower()][:5]
            raise CheckError("compile failed: " + " | ".join(errors))
        code, output = run_tool(["vvp", "-n", image, f"+chains={chain_count}", f"+cycles={cycles}",
                                 f"+chain_file={table}"], args.timeout, os.path.join(build_dir, "run.log"))
        verdicts = re.findall(r"^CHECK scan (PASS|FAIL)", output, flags=re.M)
        rows = re.findall(r"^SCAN chain (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) first (-?\d+)",
                          output, flags=re.M)
        if code != 0 or len(verdicts) != 1 or len(rows) != chain_count:
            raise CheckError(f"simulation ended without a verdict for every chain, see {build_dir}/run.log")
        details = [f"netlists: {', '.join(os.path.relpath(path, ROOT) for path in netlists)}"]
        bad = 0
        for index, length, inverted, compared, mismatches, first in rows:
            if mismatches != "0" or int(compared) < 64:
                bad += 1
                details.append(f"chain {index}: {length} stages, inverted {inverted}: {mismatches} of {compared} "
                               f"bits wrong, first at cycle {first}")
        lengths = [int(row[1]) for row in rows]
        details.append(f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
                       f"{sum(1 for row in rows if row[2] == '1')} inverting, {cycles} shift cycles")
        figure = f"{chain_count - bad} of {chain_count} chains shift correctly ({sum(lengths)} flops)"
        return verdict(check, verdicts[0] == "PASS" and bad == 0, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
