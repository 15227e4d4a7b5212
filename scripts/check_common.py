"""Shared pieces of the project's own checks: verdict lines, tool runs and flow settings."""

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODEL_DIR = os.path.join(PLATFORM_DIR, "verilog", "stdcell")
VT_SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    """A check that cannot run: a missing file, tool or report line."""


def verdict(check, passed, figure, details=()):
    """Print the detail lines and the verdict line, and return the exit code."""
    for line in details:
        print(f"  {line}")
    print(f"{'PASS' if passed else 'FAIL'} {check}: {figure}")
    sys.stdout.flush()
    return 0 if passed else 1


def run_check(check, body):
    """Run body(); a CheckError or any crash fails the check."""
    try:
        return body()
    except CheckError as error:
        return verdict(check, False, f"cannot run: {error}")
    except Exception as error:
        return verdict(check, False, f"crashed: {type(error).__name__}: {error}")


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} ({path or 'not given'})")
    return path


def run_tool(command, timeout, log_path=None, cwd=None):
    """Run a tool with a time-out; return its output. A time-out or a missing tool is a CheckError."""
    try:
        result = subprocess.run(command, cwd=cwd or ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"tool {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
    output = result.stdout + result.stderr
    if log_path:
        os.makedirs(os.path.dirname(log_path), exist_ok=True)
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n" + output)
    return result.returncode, output


def flow_settings(config, names):
    """Values of ORFS variables as the flow's own Makefile resolves them for one design config."""
    need_file(os.path.join(ROOT, config), "flow config")
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={config}", f"WORK_HOME={os.path.join(ROOT, 'build', 'checks', 'settings')}"]
    command += [f"print-{name}" for name in names]
    code, output = run_tool(command, 120)
    values = {}
    for line in output.splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if code != 0 or missing:
        raise CheckError(f"flow settings of {config} not read ({', '.join(missing) or 'make failed'})")
    return values


def delay_storage_output(module, clock_to_q):
    """A flop or latch model with its output buffer delayed, and whether it was one.

    Other cells, the clock gates too, stay as they are."""
    if not re.search(r"^\s*altos_(dff|latch)", module, flags=re.M) or re.search(r"\bGCLK\b", module):
        return module, False
    module, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf #({clock_to_q}) (\2,", module, flags=re.M)
    if count != 1:
        raise CheckError(f"no single output buffer in the model of {module.split()[1]}")
    return module, True


# A flop model's clock-to-output delay (ns) for zero-delay netlist simulation: without it, a flop
# behind a deeper clock path than its neighbour's takes the neighbour's new output in the same time
# step (the count of clock buffers decides the order of events, not any real delay).
CLOCK_TO_Q = 0.05


def cell_model_library(build_dir, clock_to_q=None):
    """A run-time copy of the kit's cell models with the L and SL twins of every R cell.

    The kit ships the RVT models only; the other flavours differ in timing, not in function,
    so each module is repeated under their names. The UDPs are written once. With clock_to_q
    (ns), every flop and latch output switches that long after its clock edge."""
    tag = "" if clock_to_q is None else f"_cq{round(clock_to_q * 1000)}ps"
    target = os.path.join(build_dir, f"asap7_cells{tag}.v")
    sources = sorted(name for name in os.listdir(CELL_MODEL_DIR) if re.match(r"asap7sc7p5t_.*\.v$", name))
    if not sources:
        raise CheckError(f"no cell models in {CELL_MODEL_DIR}")
    newest = max([os.path.getmtime(os.path.join(CELL_MODEL_DIR, name)) for name in sources]
                 + [os.path.getmtime(os.path.abspath(__file__))])
    if os.path.isfile(target) and os.path.getmtime(target) >= newest:
        return target

    modules = []
    primitives = {}
    for name in sources:
        with open(os.path.join(CELL_MODEL_DIR, name)) as source:
            text = source.read()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)

    os.makedirs(build_dir, exist_ok=True)
    with open(target + ".tmp", "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        delayed = []
        for module in modules:
            if clock_to_q is not None:
                module, storage = delay_storage_output(module, clock_to_q)
                if storage:
                    delayed.append(module.split()[1])
            for suffix in VT_SUFFIXES:
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module) + "\n`endcelldefine\n\n")
        for suffix in VT_SUFFIXES:
            for filler in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2",
                           "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {filler}_ASAP7_75t_{suffix}; endmodule\n")
    if clock_to_q is not None and not any(name.startswith("SDFH") for name in delayed):
        raise CheckError("the kit's SDFH models were not found for the clock-to-Q delay")
    os.replace(target + ".tmp", target)
    return target


def orfs_results(level_dir, design):
    return os.path.join(ROOT, level_dir, "results", "asap7", design, "base")


def liberty_cell_library(build_dir):
    """Cell models for Verilator, written by Yosys from the kit's typical Liberty (Verilator has no UDPs).

    Liberty gives no function for the clock gate; the project's own model stands in for it."""
    target = os.path.join(build_dir, "asap7_cells_liberty.v")
    if os.path.isfile(target):
        return target
    libraries = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "FAKE" not in path]
    if not libraries:
        raise CheckError("no typical Liberty in the platform")
    os.makedirs(build_dir, exist_ok=True)
    script = os.path.join(build_dir, "liberty_cells.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"write_verilog -noattr {target}.tmp\n")
    code, output = run_tool(["yosys", "-q", "-s", script], 600, os.path.join(build_dir, "liberty_cells.log"))
    if code != 0:
        raise CheckError("Yosys could not write the cell models from Liberty")
    os.replace(target + ".tmp", target)
    return target
