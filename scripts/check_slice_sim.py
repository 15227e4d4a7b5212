"""Four-state simulation checks of fib_slice in Icarus: unknown control outputs and the bank access latency.

The design is the RTL, the final netlists of every level (--netlist, with the kit's cell models), or
the files given with --design (the self-test's small stand-ins)."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CLOCK_TO_Q, CheckError, ROOT, cell_model_library, need_file, run_check, run_tool, verdict  # noqa: E402

BENCH = "tb/checks/fib_slice_check_tb.sv"
PACKAGE = "rtl/fib_pkg.sv"


def rtl_files():
    files = [PACKAGE]
    for folder in ("common", "bank", "engine", "top"):
        files += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv")))
    return files + sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))


def netlist_files(netlists, build_dir):
    # the flops' clock-to-output delay keeps a flop behind a deeper clock path from taking its
    # neighbour's new output in the same zero-delay time step
    files = [PACKAGE, cell_model_library(os.path.join(ROOT, "build", "checks", "cells"), clock_to_q=CLOCK_TO_Q)]
    files += [need_file(path, "netlist") for path in netlists]
    # The kit's clock gate comes with the cell models; the macros take the project's models.
    files += [path for path in sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
              if not os.path.basename(path).startswith("ICG")]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=["xprop", "bank-latency"])
    parser.add_argument("--netlist", action="extend", nargs="+", default=[], help="final netlists of the levels")
    parser.add_argument("--design", action="extend", nargs="+", default=[], help="design files in place of the RTL")
    parser.add_argument("--root", action="append", default=[], help="another top module, such as a case's defparams")
    parser.add_argument("--name", default="rtl", help="label of the run and its build folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    check = f"check-{args.check} {args.name}"
    build_dir = os.path.join(ROOT, "build", "checks", args.check, args.name)

    def body():
        if args.design:
            files = [PACKAGE] + [need_file(path, "design file") for path in args.design]
        elif args.netlist:
            files = netlist_files(args.netlist, build_dir)
        else:
            files = rtl_files()
        files.append(BENCH)
        os.makedirs(build_dir, exist_ok=True)
        image = os.path.join(build_dir, "bench.vvp")
        code, output = run_tool(["iverilog", "-g2012", "-o", image, "-s", "fib_slice_check_tb"]
                                + [option for root in args.root for option in ("-s", root)] + files,
                                args.timeout, os.path.join(build_dir, "compile.log"))
        if code != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower()][:5]
            raise CheckError("compile failed: " + " | ".join(errors))

        plusarg = "+check=xprop" if args.check == "xprop" else "+check=latency"
        code, output = run_tool(["vvp", "-n", image, plusarg], args.timeout, os.path.join(build_dir, "run.log"))
        verdicts = re.findall(r"^CHECK \S+ (PASS|FAIL)(.*)$", output, flags=re.M)
        if code != 0 or len(verdicts) != 1:
            raise CheckError(f"simulation ended without one verdict (exit {code}), see {build_dir}/run.log")
        passed = verdicts[0][0] == "PASS"
        traffic = re.search(r"^FIGURE results (.*)$", output, flags=re.M)
        details = [f"design: {'netlists ' + ', '.join(args.netlist) if args.netlist else ', '.join(args.design) or 'RTL'}",
                   f"traffic: {traffic.group(1) if traffic else 'not reported'}"]

        if args.check == "xprop":
            samples = re.search(r"^FIGURE x_samples (\d+)", output, flags=re.M)
            events = re.search(r"^FIGURE x_events (\d+)", output, flags=re.M)
            first = re.search(r"^FIRST_X (.*)$", output, flags=re.M)
            if not samples or not events:
                raise CheckError("the bench printed no X figures")
            if first:
                details.append(f"first unknown: {first.group(1)}")
            figure = f"{events.group(1)} unknown control samples in {samples.group(1)} after reset"
            return verdict(check, passed and events.group(1) == "0", figure, details)

        rows = re.findall(r"^LATENCY bank (\d) channel (\d) responses (\d+) min (\d+) max (\d+) unanswered (\d+)",
                          output, flags=re.M)
        if len(rows) != 12:
            raise CheckError(f"{len(rows)} of 12 latency lines")
        channels = ("MAC", "trie 0", "trie 1")
        measured = set()
        for bank, channel, count, low, high, unanswered in rows:
            details.append(f"bank {bank} {channels[int(channel)]:6s}: {count:>5s} responses, {low} to {high} cycles"
                           f"{', ' + unanswered + ' unanswered' if unanswered != '0' else ''}")
            if count != "0":
                measured.update({int(low), int(high)})
        details += [line for line in output.splitlines() if line.startswith("LATENCY_ERROR")][:5]
        figure = f"bank access {'/'.join(str(value) for value in sorted(measured)) or 'not measured'} cycles " \
                 f"(specified 7, every bank)"
        return verdict(check, passed, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
