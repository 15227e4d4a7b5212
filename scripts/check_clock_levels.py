"""Clock skew and insertion delay across the levels at the port registers, one OpenSTA session a corner.

The engine's and the banks' port registers and the top's crossbar registers are found from the
partitions' port pins in the linked netlists of every level, with each level's SPEF. The bound is the
sign-off rule for port registers on ASAP7 as the sign-off command applies it at one level: 5% of the
period, not less than 30 ps (its clocks check holds the top's port registers to 44.4 ps at the 888.9 ps
clock). Every register's clock arrival must lie within it of the mean arrival, at every corner. The
figure is max - min."""

import argparse
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CheckError, PLATFORM_DIR, ROOT, need_file, run_check, run_tool, verdict  # noqa: E402

CORNERS = {"slow": "SS", "fast": "FF"}
SRAM_LIBERTY = ("fakeram_256x64", "fakeram7_256x34", "fakeram7_2048x39", "fakeregfile_32x46")


def corner_libraries(corner):
    code = CORNERS[corner]
    libraries = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lib", "NLDM", f"asap7sc7p5t_*_{code}_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(PLATFORM_DIR, "lib", "NLDM", f"{name}.lib") for name in SRAM_LIBERTY]
    return [path for path in libraries if os.path.isfile(path)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fib_slice")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="FILE or FILE=INSTANCE for a partition copy; {corner} in FILE is the corner's SPEF name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", action="append", required=True,
                        help="slow or fast, with =NAME when its SPEF files are named otherwise")
    parser.add_argument("--engine", default="u_engine")
    parser.add_argument("--bank", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--floor-ps", type=float, default=30.0, help="the bound's least value")
    parser.add_argument("--name", default="flat")
    args = parser.parse_args()
    check = f"check-clock-levels {args.name}"
    build_dir = os.path.join(ROOT, "build", "checks", "clock-levels", args.name)

    def body():
        os.makedirs(build_dir, exist_ok=True)
        netlists = [need_file(path, "netlist") for path in args.netlist]
        details = [f"netlists: {', '.join(os.path.relpath(path, ROOT) for path in netlists)}",
                   f"parasitics: {len(args.spef)} SPEF files" if args.spef else "parasitics: none (wire load zero)"]
        passed = True
        figures = []
        for corner_entry in args.corner:
            corner, spef_corner = corner_entry.split("=", 1) if "=" in corner_entry else (corner_entry, corner_entry)
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
            spef = []
            for entry in args.spef:
                path, instance = entry.split("=", 1) if "=" in entry else (entry, "-")
                spef += [need_file(path.replace("{corner}", spef_corner), "SPEF"), instance]
            output = os.path.join(build_dir, f"arrivals_{corner}.txt")
            if os.path.exists(output):
                os.remove(output)
            environment = dict(os.environ, CHECK_LIBERTY=" ".join(corner_libraries(corner)),
                               CHECK_NETLISTS=" ".join(netlists), CHECK_TOP=args.top, CHECK_SPEF=" ".join(spef),
                               CHECK_SDC=need_file(args.sdc, "SDC"), CHECK_OUTPUT=output,
                               CHECK_ENGINE=args.engine, CHECK_BANKS=" ".join(args.bank), CHECK_CLOCK=args.clock)
            os.environ.update(environment)
            code, log = run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                  os.path.join(ROOT, "scripts", "check_clock_levels.tcl")], 3600,
                                 os.path.join(build_dir, f"sta_{corner}.log"))
            if code != 0 or not os.path.isfile(output):
                raise CheckError(f"sta failed at the {corner} corner (exit {code}), see {build_dir}/sta_{corner}.log")
            with open(output) as result:
                text = result.read()
            rows = re.findall(r"^ARRIVAL (\w+) (\S+) (\S+) (\S+)$", text, flags=re.M)
            period = re.search(r"^PERIOD (\S+)", text, flags=re.M)
            if not rows or not period:
                raise CheckError(f"no port register found at the {corner} corner")
            bound = max(0.05 * float(period.group(1)), args.floor_ps)
            groups = {}
            for group, name, late, early in rows:
                groups.setdefault(group, []).append((float(late), name))
            missing = [group for group in ("engine", "bank", "crossbar") if group not in groups]
            if missing:
                raise CheckError(f"no {', '.join(missing)} port registers found at the {corner} corner")
            arrivals = [value for members in groups.values() for value, _ in members]
            mean = statistics.mean(arrivals)
            spread = max(arrivals) - min(arrivals)
            outside = [(value, name) for members in groups.values() for value, name in members
                       if abs(value - mean) > bound]
            for group, members in sorted(groups.items()):
                values = [value for value, _ in members]
                details.append(f"{corner}: {group} {len(values)} registers, clock arrival {min(values):.1f} to "
                               f"{max(values):.1f} ps")
            details.append(f"{corner}: mean {mean:.1f} ps, max - min {spread:.1f} ps, bound +/- {bound:.1f} ps "
                           f"of the mean, {len(outside)} registers outside")
            for value, name in sorted(outside)[:6]:
                details.append(f"{corner}: {name} at {value:.1f} ps")
            passed = passed and not outside
            figures.append(f"{corner} {spread:.1f} ps")
        figure = f"port register clock skew {', '.join(figures)} (each within {bound:.1f} ps of the mean)"
        return verdict(check, passed, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
