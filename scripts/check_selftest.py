"""Runs every check once on its bad inputs from tests/cases/checks, and on a good one where there is one.

A bad input must make its check fail, and the report must name the planted fault; a good input must
pass. The self-test passes only when every case does what it should."""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import FLOW_HOME, ROOT  # noqa: E402

CASES_DIR = "tests/cases/checks"
BUILD = "build/checks/selftest"
OPENROAD = ["openroad", "-python", "-no_splash", "-exit"]
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CASE_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_32x46.lef"]


def floorplan_cases():
    sys.path.insert(0, os.path.join(ROOT, CASES_DIR))
    import floorplan_cases as generator
    subprocess.run([sys.executable, os.path.join(CASES_DIR, "floorplan_cases.py"), BUILD], cwd=ROOT, check=True)
    lefs = [option for lef in CASE_LEFS for option in ("--lef", os.path.join(LEF_DIR, lef))]
    cases = []
    for name, fault in generator.CASES.items():
        command = OPENROAD + ["scripts/check_floorplan.py", "--level", "fib_bank", "--odb",
                              f"{BUILD}/floorplan_{name}.def", "--config", "flow/bank/config.mk"] + lefs
        cases.append((f"floorplan {name}", command, fault))
    command = OPENROAD + ["scripts/check_floorplan.py", "--level", "fib_bank", "--odb", f"{BUILD}/floorplan_good.def",
                          "--config", f"{CASES_DIR}/floorplan_m7.mk"] + lefs
    cases.append(("floorplan settings M7", command, "MAX_ROUTING_LAYER is M7"))
    return cases


def layout_cases():
    subprocess.run([sys.executable, os.path.join(CASES_DIR, "channel_cases.py"), BUILD], cwd=ROOT, check=True)
    lef = lambda name: os.path.join(LEF_DIR, name)
    channel_lefs = ["--lef", lef(CASE_LEFS[0]), "--lef", lef("fakeram_32x46.lef"),
                    "--lef", f"{CASES_DIR}/channel_blocks.lef"]
    cases = [
        ("channels as planned",
         OPENROAD + ["scripts/check_channels.py", "--odb", f"{BUILD}/channels_good.def", "--limit", "12"]
         + channel_lefs, None),
        ("channels wide centre channel",
         OPENROAD + ["scripts/check_channels.py", "--odb", f"{BUILD}/channels_wide_centre.def", "--limit", "12"]
         + channel_lefs, "channel too wide: u_bank0 E to u_bank1: 20.00 um"),
        ("slvt heavy",
         OPENROAD + ["scripts/check_slvt.py", "--limit", "32", "--level", f"case={CASES_DIR}/slvt_heavy.def",
                     "--lef", lef(CASE_LEFS[0]), "--lef", lef(CASE_LEFS[1]),
                     "--lef", lef("asap7sc7p5t_28_SL_1x_220121a.lef")], "2 of 3 cells SLVT"),
    ]

    # the utilization check reads a results folder: the low-utilization floorplan as every stage
    results = f"{BUILD}/utilization"
    os.makedirs(os.path.join(ROOT, results), exist_ok=True)
    subprocess.run(OPENROAD + [f"{CASES_DIR}/make_odb.py", f"{BUILD}/floorplan_low_utilization.def"]
                   + [lef(name) for name in CASE_LEFS] + ["--"]
                   + [f"{results}/{stage}" for stage in ("2_1_floorplan.odb", "3_place.odb", "6_final.odb")],
                   cwd=ROOT, check=True, capture_output=True)
    cases.append(("utilization low start",
                  OPENROAD + ["scripts/check_utilization.py", "--level", f"fib_bank={results}:53"],
                  "fib_bank: starting utilization 36.2%"))
    return cases


def simulation_cases():
    standin = f"{CASES_DIR}/slice_standin.sv"
    simulate = [sys.executable, "scripts/check_slice_sim.py"]
    scan = [sys.executable, "scripts/check_scan_shift.py", "--netlist", f"{CASES_DIR}/scan_cases.v"]
    clock = [sys.executable, "scripts/check_clock_levels.py", "--netlist", f"{CASES_DIR}/clock_levels_case.v",
             "--sdc", f"{CASES_DIR}/clock_levels_case.sdc", "--corner", "slow", "--corner", "fast", "--bank", "u_bank0"]
    power = [sys.executable, "scripts/check_idle_power.py", "--bench-top", "power_case_tb",
             "--bench-file", f"{CASES_DIR}/power_case_tb.sv", "--top", "power_case",
             "--sdc", f"{CASES_DIR}/clock_levels_case.sdc", "--limit", "15"]
    return [
        ("scan shift as stitched", scan + ["--top", "scan_case_good", "--name", "selftest_good"], None),
        ("scan shift enable tied low", scan + ["--top", "scan_case_enable_tied", "--name", "selftest_tied"],
         "chain 1: 3 stages, inverted 0:"),
        ("scan shift behind a clock gate", scan + ["--top", "scan_case_clock_tree", "--name", "selftest_tree"], None),
        ("scan shift gate closed", scan + ["--top", "scan_case_gate_closed", "--name", "selftest_closed"],
         "chain 0: 3 stages, inverted 0: 128 of 128 bits wrong"),
        ("scan shift link cut", scan + ["--top", "scan_case_link_cut", "--name", "selftest_cut"],
         "chain 1 ends after 1 flops, behind f2"),
        ("scan shift links swapped", scan + ["--top", "scan_case_links_swapped", "--name", "selftest_swapped"],
         "1 scan flops or block chains on no chain: f3"),
        ("scan shift chains crossed", scan + ["--top", "scan_case_chains_crossed", "--name", "selftest_crossed"],
         "chain 0 ends on scan_out[2]"),
        ("clock levels as planned", clock + ["--top", "clock_case_good", "--name", "selftest_good"], None),
        ("clock levels late bank", clock + ["--top", "clock_case_late_bank", "--name", "selftest_late"],
         "u_bank0/input_reg at 97.0 ps"),
        ("idle power gated", power + ["--netlist", f"{CASES_DIR}/power_case_gated.v", "--name", "selftest_gated"], None),
        ("idle power free-running", power + ["--netlist", f"{CASES_DIR}/power_case_free.v", "--name", "selftest_free"],
         "FAIL check-idle-power selftest_free: idle"),
        ("xprop stand-in", simulate + ["--check", "xprop", "--name", "selftest_good", "--design", standin], None),
        ("xprop unreset credit return",
         simulate + ["--check", "xprop", "--name", "selftest_unreset", "--design", standin,
                     "--design", f"{CASES_DIR}/xprop_unreset_valid.sv", "--root", "xprop_unreset_valid"],
         "first unknown: u_bank2.rsp_write_retired"),
        ("bank latency stand-in",
         simulate + ["--check", "bank-latency", "--name", "selftest_good", "--design", standin], None),
        ("bank latency one cycle late",
         simulate + ["--check", "bank-latency", "--name", "selftest_late", "--design", standin,
                     "--design", f"{CASES_DIR}/latency_off_by_one.sv", "--root", "latency_off_by_one"],
         "bank 3 MAC   :   662 responses, 8 to 8 cycles"),
    ]


def bench_cases():
    # the fault breaks both benches: their first failure lines and the count of failed runs are expected
    benches = [sys.executable, "scripts/check_engine_benches.py"]
    return [
        ("engine benches hash without key bit 0",
         benches + ["--name", "selftest_hash", "--design", f"{CASES_DIR}/engine_hash_bit0.sv"],
         ("0 of 3 bench runs pass", "fib_engine_tb: FAIL", "first: FAIL lookup 0: bank 0 read key",
          "fib_engine_maint_tb: FAIL", "bench hash differs from fib_hash")),
    ]


def report_cases():
    ir = [sys.executable, "scripts/check_ir_levels.py", "--limit", "3"]
    folder = f"{CASES_DIR}/ir_levels"
    return [
        ("ir levels within the limit",
         ir + ["--top", f"{folder}/top", "--partition", f"{folder}/partition"], None),
        ("ir levels top too high",
         ir + ["--top", f"{folder}/top_high", "--partition", f"{folder}/partition"],
         "VSS: top 2.400% + partition 0.800% = 3.200%"),
        ("ir levels unparsed figure",
         ir + ["--top", f"{folder}/top", "--partition", f"{folder}/partition_unparsed"], "unparsed ir item drop/VSS"),
        ("ir levels rail missing",
         ir + ["--top", f"{folder}/top", "--partition", f"{folder}/partition_one_rail"], "no drop figure for VSS"),
    ]


def main():
    os.makedirs(os.path.join(ROOT, BUILD), exist_ok=True)
    cases = floorplan_cases() + layout_cases() + simulation_cases() + bench_cases() + report_cases()

    wrong = []
    for name, command, fault in cases:
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output, code = "time-out", None
        verdict_lines = [line for line in output.splitlines() if line.startswith(("PASS check-", "FAIL check-"))]
        last = verdict_lines[-1] if verdict_lines else "(no verdict line)"
        if fault is None:
            ok = code == 0 and last.startswith("PASS")
            expected = "PASS"
        else:
            faults = fault if isinstance(fault, tuple) else (fault,)
            ok = code not in (0, None) and last.startswith("FAIL") and all(text in output for text in faults)
            expected = "FAIL naming " + ", ".join(f"'{text}'" for text in faults)
        print(f"{'ok   ' if ok else 'WRONG'} {name}: expected {expected}, got {last}")
        if not ok:
            wrong.append(name)
            with open(os.path.join(ROOT, BUILD, name.replace(" ", "_") + ".log"), "w") as log:
                log.write(" ".join(command) + "\n" + output)

    figure = f"{len(cases) - len(wrong)} of {len(cases)} cases as expected"
    print(f"{'PASS' if not wrong else 'FAIL'} check-selftest: {figure}")
    return 0 if not wrong else 1


if __name__ == "__main__":
    sys.exit(main())
