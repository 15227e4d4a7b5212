"""The engine partition's own benches under tb/engine/, built with the engine RTL in Verilator and run.

A run passes when it exits 0, prints BENCH PASS once and prints no failure line. fib_engine_tb runs
twice, the second time with +maint, which adds the register-port trie accesses under mixed traffic.
A --design file takes the place of the RTL file that declares the same module, or is added."""

import argparse
import glob
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CheckError, ROOT, need_file, run_check, run_tool, verdict  # noqa: E402

PACKAGE = "rtl/fib_pkg.sv"

# the engine's macro and clock-gate models: fib_learn_queue's register files and fib_engine's root gate
MODELS = ["tb/models/fakeregfile_32x46.v", "tb/models/ICGx1_ASAP7_75t_R.v"]

BENCHES = {
    "fib_engine_tb": "tb/engine/fib_engine_tb.sv",
    "fib_engine_maint_tb": "tb/engine/fib_engine_maint_tb.sv",
}

# bench, plusargs
RUNS = [
    ("fib_engine_tb", []),
    ("fib_engine_tb", ["+maint"]),
    ("fib_engine_maint_tb", []),
]

# fib_engine_tb prints FAIL lines and ends in $fatal; fib_engine_maint_tb prints ERROR lines and BENCH FAIL
FAILURE_LINE = re.compile(r"^\s*(FAIL|ERROR|BENCH FAIL|%Error|%Fatal)")
PASS_LINE = "BENCH PASS"
SUMMARY_LINE = re.compile(r"^(bench: \d+ lookups|bench: \d+ register trie|cases done)")


def modules_of(path):
    with open(os.path.join(ROOT, path)) as source:
        return set(re.findall(r"^\s*module\s+(\w+)", source.read(), flags=re.M))


def design_files(replacements):
    """The engine RTL, with each replacement in place of the file that declares its module."""
    files = [PACKAGE]
    for folder in ("common", "engine"):
        found = sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv")))
        if not found:
            raise CheckError(f"no RTL under rtl/{folder}")
        files += [os.path.relpath(path, ROOT) for path in found]
    notes = []
    for replacement in replacements:
        need_file(os.path.join(ROOT, replacement), "design file")
        modules = modules_of(replacement)
        if not modules:
            raise CheckError(f"no module in {replacement}")
        replaced = [path for path in files if modules & modules_of(path)]
        files = [path for path in files if path not in replaced] + [replacement]
        notes.append(f"{replacement} in place of {', '.join(replaced)}" if replaced else f"{replacement} added")
    for path in MODELS:
        need_file(os.path.join(ROOT, path), "model")
    return files + MODELS, notes


def build(bench, files, build_dir, jobs, timeout):
    bench_file = need_file(os.path.join(ROOT, BENCHES[bench]), "bench")
    obj_dir = os.path.join(build_dir, bench)
    image = os.path.join(obj_dir, bench)
    # a clean folder: Verilator skips a build whose inputs it has seen, and would leave a removed image unbuilt
    shutil.rmtree(obj_dir, ignore_errors=True)
    # C++ at -O0: the maintenance bench then builds in about 80 s in place of 115 s with the default -Os,
    # and each run still takes under a second
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--top-module", bench, "--Mdir", obj_dir, "-o", bench]
    command += [os.path.join(ROOT, path) for path in files] + [bench_file]
    start = time.monotonic()
    code, output = run_tool(command, timeout, os.path.join(build_dir, f"{bench}_build.log"))
    seconds = time.monotonic() - start
    if code != 0 or not os.path.isfile(image):
        errors = [line for line in output.splitlines() if line.startswith("%Error") or " error" in line][:3]
        return None, seconds, "build failed: " + (" | ".join(errors) or f"exit {code}")
    return image, seconds, None


def run(bench, image, plusargs, build_dir, timeout):
    """Run one bench; return whether it passed and its result text."""
    label = "_".join([bench] + [arg.lstrip("+") for arg in plusargs])
    start = time.monotonic()
    try:
        code, output = run_tool([image] + plusargs, timeout, os.path.join(build_dir, f"{label}_run.log"))
    except CheckError as error:
        return False, f"FAIL, {error}"
    seconds = time.monotonic() - start
    lines = output.splitlines()
    failures = [line.strip() for line in lines if FAILURE_LINE.match(line)]
    passes = sum(1 for line in lines if line.strip() == PASS_LINE)
    summary = [line.strip() for line in lines if SUMMARY_LINE.match(line)]
    passed = code == 0 and passes == 1 and not failures
    text = f"{'PASS' if passed else 'FAIL'} in {seconds:.2f} s, exit {code}, {passes} pass lines, " \
           f"{len(failures)} failure lines"
    if failures:
        text += f", first: {failures[0]}"
    elif summary:
        text += f" ({'; '.join(summary)})"
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="rtl", help="label of the run and its build folder")
    parser.add_argument("--design", action="append", default=[],
                        help="a file in place of the RTL file that declares its module (or added)")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()
    check = f"check-engine-benches {args.name}"
    build_dir = os.path.join(ROOT, "build", "checks", "engine-benches", args.name)

    def body():
        files, notes = design_files(args.design)
        os.makedirs(build_dir, exist_ok=True)
        details = [f"design: engine RTL{'; ' + '; '.join(notes) if notes else ''}"]

        images = {}
        for bench in BENCHES:
            image, seconds, error = build(bench, files, build_dir, args.jobs, args.build_timeout)
            images[bench] = image
            details.append(f"{bench}: built in {seconds:.0f} s" if image else f"{bench}: {error}")

        failed = []
        for bench, plusargs in RUNS:
            label = " ".join([bench] + plusargs)
            if images[bench] is None:
                passed, text = False, "FAIL, not built"
            else:
                passed, text = run(bench, images[bench], plusargs, build_dir, args.run_timeout)
            details.append(f"{label}: {text}")
            if not passed:
                failed.append(label)

        figure = f"{len(RUNS) - len(failed)} of {len(RUNS)} bench runs pass"
        if failed:
            figure += f"; failed: {', '.join(failed)}"
        return verdict(check, not failed, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
