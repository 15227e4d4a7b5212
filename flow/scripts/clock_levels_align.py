"""Aligns the clock arrival of the port registers across the levels, by the flavours of the top's clock cells.

The port registers of every level (the engine's and the banks' registers on their ports and the top's
crossbar registers on the other side) must reach their clock within the port-register window of
their mean arrival at the slow and the fast corner. The partitions are signed off and stay as they
are; the top's clock cells (its trunk to the partitions' clock pins, its own tree's buffers and root
gates) change flavour (R, L or SL, same size and pins, no wire moves), so the arrivals are measured
in flat timing: every level's final netlist and parasitics, one OpenSTA session a corner
(clock_levels_server.tcl), with the registers of the project's clock-levels measurement.

Each round measures every flavour change of every clock cell alone at both corners, searches the
combination that brings the registers closest to their mean at the worse corner (a model that adds
the measured shifts of each leaf), applies it in both sessions and measures again. The top's own
port registers are held within a margin of the mean of all the top's registers (sign-off's rule at
one level). The result is a list of flavour changes for eco_apply.tcl and a report of the arrivals
and the flat timing before and after."""

import argparse
import glob
import json
import math
import os
import random
import subprocess
import sys
import threading

CORNERS = ("slow", "fast")
CORNER_CODES = {"slow": "SS", "fast": "FF"}
MEMORIES = ("fakeram_256x64", "fakeram7_256x34", "fakeram7_2048x39", "fakeregfile_32x46")


def corner_libraries(platform, corner):
    """The standard cells of the corner, every flavour, and the memories' single views."""
    code = CORNER_CODES[corner]
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{code}_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "FAKE" not in path]
    libraries += [os.path.join(folder, f"{name}.lib") for name in MEMORIES]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing or len(libraries) <= len(MEMORIES):
        raise SystemExit(f"clock_levels_align: missing Liberty at {code}: {missing or folder}")
    return libraries


def database_name(name):
    """The name of an instance in the layout database, which escapes the brackets of a flattened name."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Session:
    """One corner's OpenSTA session, driven through its standard input."""

    def __init__(self, corner, environment, server, threads, log):
        self.corner = corner
        self.log = open(log, "w")
        self.process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(threads), server],
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, env=environment, bufsize=1)
        self.marker = 0

    def read_until(self, marker):
        lines = []
        for line in self.process.stdout:
            self.log.write(line)
            line = line.rstrip("\n")
            while line.startswith("% "):
                line = line[2:]
            if line == marker:
                self.log.flush()
                return lines
            if line.startswith("Error") or "Error:" in line[:40]:
                raise RuntimeError(f"{self.corner}: {line}")
            lines.append(line)
        raise RuntimeError(f"{self.corner}: the session ended before {marker}")

    def call(self, command):
        self.marker += 1
        marker = f"ALIGN_DONE_{self.marker}"
        self.process.stdin.write(f"{command}\nputs {marker}\n")
        self.process.stdin.flush()
        return self.read_until(marker)

    def close(self):
        self.process.stdin.write("exit\n")
        self.process.stdin.flush()
        self.process.wait(timeout=600)
        self.log.close()


def parallel(sessions, method, *args):
    results = {}
    errors = []

    def run(session):
        try:
            results[session.corner] = method(session, *args)
        except Exception as error:  # noqa: BLE001 - reported below
            errors.append(f"{session.corner}: {error}")

    threads = [threading.Thread(target=run, args=(session,)) for session in sessions.values()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    if errors:
        raise RuntimeError("; ".join(errors))
    return results


def read_registers(session):
    registers = {}
    for line in session.call("align_registers"):
        if line.startswith("REG "):
            _, name, leaf, arrival, categories = line.split(" ")
            registers[name] = (leaf, float(arrival), set(categories.split(",")))
    if not registers:
        raise RuntimeError(f"{session.corner}: no register")
    return registers


def read_knobs(session):
    knobs = {}
    for line in session.call("align_knob_list"):
        if line.startswith("KNOB "):
            parts = line.split(" ")
            alternatives = parts[3].split(",") if len(parts) > 3 and parts[3] else []
            knobs[parts[1]] = (parts[2], alternatives)
    return knobs


def parse_leaves(fields):
    leaves = {}
    for field in fields:
        leaf, value = field.rsplit("=", 1)
        leaves[leaf] = float(value)
    return leaves


def read_sensitivity(session):
    base = None
    trials = {}
    for line in session.call("align_sensitivity"):
        parts = line.split(" ")
        if parts[0] == "BASE":
            base = parse_leaves(parts[1:])
        elif parts[0] == "TRIAL":
            trials[(parts[1], parts[2])] = parse_leaves(parts[3:])
    if base is None:
        raise RuntimeError(f"{session.corner}: no sensitivity")
    shifts = {}
    for key, leaves in trials.items():
        shifts[key] = {leaf: value - base[leaf] for leaf, value in leaves.items() if abs(value - base[leaf]) > 0.005}
    return shifts


def read_paths(session, slack_ps):
    """Timing paths near failing whose two clock pins the top's cells may move apart, reduced to the
    worst slack of each kind and pair of clock pins."""
    kinds = ("max", "min") if session.corner == "slow" else ("min",)
    worst = {}
    for kind in kinds:
        lines = session.call(f"align_paths {kind} {slack_ps}")
        counted = [line for line in lines if line.startswith("PATHS ")]
        if not counted:
            raise RuntimeError(f"{session.corner}: no path list for {kind}")
        for line in lines:
            if line.startswith("PATH "):
                _, path_kind, slack, launch, capture, port = line.split(" ")
                key = (path_kind, launch, capture)
                slack_before, port_before = worst.get(key, (math.inf, False))
                worst[key] = (min(slack_before, float(slack)), port_before or port == "1")
    return [(kind, slack, launch, capture, port) for (kind, launch, capture), (slack, port) in worst.items()]


def read_timing(session):
    for line in session.call("align_timing"):
        if line.startswith("TIMING "):
            _, setup, hold = line.split(" ")
            return float(setup), float(hold)
    raise RuntimeError(f"{session.corner}: no timing")


class Model:
    """Arrivals of the registers grouped by leaf, with the measured shifts of each flavour change."""

    def __init__(self, registers, shifts, paths=None, margin_ps=5.0, mend_failing=False, port_margin_ps=None):
        self.paths = paths or {corner: [] for corner in CORNERS}
        self.margin = margin_ps
        self.mend_failing = mend_failing
        self.port_margin = margin_ps if port_margin_ps is None else port_margin_ps
        self.leaves = {}
        for corner in CORNERS:
            for name, (leaf, arrival, categories) in registers[corner].items():
                entry = self.leaves.setdefault(leaf, {c: {"port": [], "top": [], "top_port": []} for c in CORNERS})
                for category in categories:
                    key = "port" if category in ("engine", "crossbar", "bank") else category
                    entry[corner][key].append(arrival)
        self.summary = {}
        for leaf, entry in self.leaves.items():
            self.summary[leaf] = {}
            for corner in CORNERS:
                port = entry[corner]["port"]
                top = entry[corner]["top"]
                top_port = entry[corner]["top_port"]
                self.summary[leaf][corner] = (len(port), sum(port), min(port, default=None), max(port, default=None),
                                              len(top), sum(top), min(top_port, default=None),
                                              max(top_port, default=None))
        self.shifts = shifts
        self.top_mean = {}
        for corner in CORNERS:
            tn = sum(summary[corner][4] for summary in self.summary.values())
            ts = sum(summary[corner][5] for summary in self.summary.values())
            self.top_mean[corner] = ts / tn

    def model_required(self, slack, port=False, kind="max"):
        """The slack a path keeps: the margin (for a path from or to a port, the port margin), or its own
        where it has less; with mend_failing a failing path is held to the margin too, so that the
        search also brings it back. A failing hold path from or to a port keeps its own slack: the
        stage times the ports from its own reference register, not sign-off's, and a trial that
        held those to the margin took the slow corner from 43.3 to 48.8 ps from the mean for hold
        misses of up to 5.5 ps that exist only against that reference."""
        margin = self.port_margin if port else self.margin
        if self.mend_failing and slack < 0.0 and (kind == "max" or not port):
            return margin
        return min(margin, slack)

    def leaf_shifts(self, assignment, corner):
        total = {}
        for name, master in assignment.items():
            for leaf, value in self.shifts[corner].get((name, master), {}).items():
                total[leaf] = total.get(leaf, 0.0) + value
        return total

    def evaluate(self, assignment):
        result = {}
        for corner in CORNERS:
            shift = self.leaf_shifts(assignment, corner)
            count = total = top_count = top_total = 0.0
            high = top_port_high = -math.inf
            low = top_port_low = math.inf
            for leaf, summaries in self.summary.items():
                n, s, lo, hi, tn, ts, tplo, tphi = summaries[corner]
                d = shift.get(leaf, 0.0)
                if n:
                    count += n
                    total += s + n * d
                    high = max(high, hi + d)
                    low = min(low, lo + d)
                if tn:
                    top_count += tn
                    top_total += ts + tn * d
                if tplo is not None:
                    top_port_high = max(top_port_high, tphi + d)
                    top_port_low = min(top_port_low, tplo + d)
            mean = total / count
            top_mean = top_total / top_count
            top_shift = top_mean - self.top_mean[corner]
            worst = {"max": math.inf, "min": math.inf}
            violation = 0.0
            for kind, slack, launch, capture, port in self.paths[corner]:
                launch_shift = top_shift if launch == "PORT" else shift.get(launch, 0.0)
                capture_shift = top_shift if capture == "PORT" else shift.get(capture, 0.0)
                if kind == "max":
                    new = slack + capture_shift - launch_shift
                else:
                    new = slack + launch_shift - capture_shift
                worst[kind] = min(worst[kind], new)
                required = self.model_required(slack, port, kind)
                if new < required:
                    violation += required - new
            result[corner] = {"mean": mean, "low": low, "high": high, "deviation": max(high - mean, mean - low),
                              "port_skew": max(top_port_high - top_mean, top_mean - top_port_low),
                              "setup": worst["max"], "hold": worst["min"], "violation": violation}
        return result


def cost(model, assignment, port_skew_limit):
    result = model.evaluate(assignment)
    worst = max(result[c]["deviation"] for c in CORNERS)
    both = sum(result[c]["deviation"] for c in CORNERS)
    penalty = sum(max(0.0, result[c]["port_skew"] - port_skew_limit) * 10.0 for c in CORNERS)
    penalty += sum(result[c]["violation"] * 2.0 for c in CORNERS)
    slvt = sum(1 for master in assignment.values() if master.endswith("_SL"))
    return worst + 0.05 * both + penalty + 0.15 * len(assignment) + 0.05 * slvt


class Annealer:
    """The model's figures kept up to date move by move, for the search: a move changes one knob's
    flavour, which shifts the leaves below it; only the paths that end at those leaves are timed
    again."""

    def __init__(self, model, port_skew_limit):
        self.model = model
        self.limit = port_skew_limit
        self.shift = {c: {} for c in CORNERS}
        self.leaf_rows = {c: [] for c in CORNERS}
        self.port_count = {}
        self.port_total = {}
        self.top_count = {}
        self.top_total = {}
        for corner in CORNERS:
            n_total = s_total = t_count = t_total = 0.0
            for leaf, summaries in model.summary.items():
                n, s, lo, hi, tn, ts, tplo, tphi = summaries[corner]
                n_total += n
                s_total += s
                t_count += tn
                t_total += ts
                self.leaf_rows[corner].append((leaf, n, lo, hi, tn, tplo, tphi))
            self.port_count[corner] = n_total
            self.port_total[corner] = s_total
            self.top_count[corner] = t_count
            self.top_total[corner] = t_total
        self.pairs = {c: model.paths[c] for c in CORNERS}
        self.by_key = {c: {} for c in CORNERS}
        for corner in CORNERS:
            for index, (kind, slack, launch, capture, port) in enumerate(self.pairs[corner]):
                for key in {launch, capture}:
                    self.by_key[corner].setdefault(key, []).append(index)
        self.pair_violation = {c: [self.violation(c, i) for i in range(len(self.pairs[c]))] for c in CORNERS}
        self.total_violation = {c: sum(self.pair_violation[c]) for c in CORNERS}
        self.assignment = {}

    def key_shift(self, corner, key):
        if key == "PORT":
            count = self.top_count[corner]
            return sum(tn * self.shift[corner].get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi
                       in self.leaf_rows[corner] if tn) / count
        return self.shift[corner].get(key, 0.0)

    def violation(self, corner, index):
        kind, slack, launch, capture, port = self.pairs[corner][index]
        launch_shift = self.key_shift(corner, launch)
        capture_shift = self.key_shift(corner, capture)
        new = slack + (capture_shift - launch_shift if kind == "max" else launch_shift - capture_shift)
        required = self.model.model_required(slack, port, kind)
        return required - new if new < required else 0.0

    def figures(self):
        worst = both = penalty = 0.0
        for corner in CORNERS:
            shift = self.shift[corner]
            weighted = sum(n * shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi in self.leaf_rows[corner] if n)
            mean = (self.port_total[corner] + weighted) / self.port_count[corner]
            high = max(hi + shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi in self.leaf_rows[corner] if n)
            low = min(lo + shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi in self.leaf_rows[corner] if n)
            top_weighted = sum(tn * shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi
                               in self.leaf_rows[corner] if tn)
            top_mean = (self.top_total[corner] + top_weighted) / self.top_count[corner]
            port_high = max(tphi + shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi
                            in self.leaf_rows[corner] if tplo is not None)
            port_low = min(tplo + shift.get(leaf, 0.0) for leaf, n, lo, hi, tn, tplo, tphi
                           in self.leaf_rows[corner] if tplo is not None)
            deviation = max(high - mean, mean - low)
            worst = max(worst, deviation)
            both += deviation
            penalty += max(0.0, max(port_high - top_mean, top_mean - port_low) - self.limit) * 10.0
            penalty += self.total_violation[corner] * 2.0
        slvt = sum(1 for master in self.assignment.values() if master.endswith("_SL"))
        return worst + 0.05 * both + penalty + 0.15 * len(self.assignment) + 0.05 * slvt

    def move(self, name, master, current):
        """Sets a knob's flavour; returns what undo needs."""
        old = self.assignment.get(name, current)
        changed = {}
        for corner in CORNERS:
            before = self.model.shifts[corner].get((name, old), {})
            after = self.model.shifts[corner].get((name, master), {})
            keys = set(before) | set(after)
            shift = self.shift[corner]
            for key in keys:
                shift[key] = shift.get(key, 0.0) + after.get(key, 0.0) - before.get(key, 0.0)
            changed[corner] = keys
        if master == current:
            self.assignment.pop(name, None)
        else:
            self.assignment[name] = master
        saved = {}
        for corner in CORNERS:
            indices = set()
            for key in changed[corner] | {"PORT"}:
                indices.update(self.by_key[corner].get(key, ()))
            saved[corner] = [(i, self.pair_violation[corner][i]) for i in indices]
            for i in indices:
                value = self.violation(corner, i)
                self.total_violation[corner] += value - self.pair_violation[corner][i]
                self.pair_violation[corner][i] = value
        return (name, old, master, current, saved)

    def undo(self, record):
        name, old, master, current, saved = record
        for corner in CORNERS:
            before = self.model.shifts[corner].get((name, old), {})
            after = self.model.shifts[corner].get((name, master), {})
            shift = self.shift[corner]
            for key in set(before) | set(after):
                shift[key] = shift.get(key, 0.0) - after.get(key, 0.0) + before.get(key, 0.0)
            for i, value in saved[corner]:
                self.total_violation[corner] += value - self.pair_violation[corner][i]
                self.pair_violation[corner][i] = value
        if old == current:
            self.assignment.pop(name, None)
        else:
            self.assignment[name] = old


def search(model, knobs, current, port_skew_limit, seeds, steps):
    """Simulated annealing over the flavour of each knob, from the current flavours."""
    names = sorted(knobs)
    best = (cost(model, {}, port_skew_limit), {})
    for seed in range(seeds):
        generator = random.Random(seed)
        state = Annealer(model, port_skew_limit)
        value = state.figures()
        temperature = 3.0
        cooling = math.exp(math.log(0.02 / 3.0) / max(1, steps))
        for _ in range(steps):
            name = generator.choice(names)
            choice = generator.choice(knobs[name][1])
            if choice == state.assignment.get(name, current[name]):
                continue
            record = state.move(name, choice, current[name])
            trial_value = state.figures()
            if trial_value < value or generator.random() < math.exp((value - trial_value) / temperature):
                value = trial_value
                if value < best[0]:
                    best = (value, dict(state.assignment))
            else:
                state.undo(record)
            temperature = max(0.02, temperature * cooling)
    return best


def exact(registers):
    """Deviation from the mean of the port registers, and the top's port skew, from measured arrivals."""
    port = [arrival for leaf, arrival, categories in registers.values() if categories & {"engine", "crossbar", "bank"}]
    top = [arrival for leaf, arrival, categories in registers.values() if "top" in categories]
    top_port = [arrival for leaf, arrival, categories in registers.values() if "top_port" in categories]
    mean = sum(port) / len(port)
    top_mean = sum(top) / len(top)
    return {"mean": mean, "low": min(port), "high": max(port), "deviation": max(max(port) - mean, mean - min(port)),
            "port_skew": max(max(top_port) - top_mean, top_mean - min(top_port))}


def group_lines(registers, corner):
    groups = {}
    for name, (leaf, arrival, categories) in registers.items():
        for category in categories & {"engine", "crossbar", "bank"}:
            key = category
            if category == "bank":
                key = name.split("/")[0]
            elif category == "crossbar":
                key = name.split(".")[0] if name.startswith("g_xbar") else "crossbar"
            groups.setdefault(key, []).append(arrival)
    return [f"{corner}: {key:<12} {len(values):5d} registers, {min(values):7.1f} to {max(values):7.1f} ps, "
            f"mean {sum(values) / len(values):7.1f}" for key, values in sorted(groups.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True, help="FILE or FILE=INSTANCE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--engine", default="u_engine")
    parser.add_argument("--bank", action="append", default=[])
    parser.add_argument("--swaps", required=True, help="flavour changes for eco_apply.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--window-ps", type=float, required=True, help="the port-register window")
    parser.add_argument("--port-skew-ps", type=float, required=True, help="the top's port registers, from its mean")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--path-slack-ps", type=float, default=100.0, help="paths kept in the model")
    parser.add_argument("--timing-margin-ps", type=float, default=5.0, help="slack kept on every such path")
    parser.add_argument("--port-margin-ps", type=float, default=None,
                        help="slack kept on paths from or to a port (default: the timing margin)")
    parser.add_argument("--mend-failing", action="store_true",
                        help="hold failing paths to the timing margin as well, not to their own slack")
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--steps", type=int, default=30000)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    server = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_levels_server.tcl")

    spef = []
    for entry in args.spef:
        path, instance = entry.split("=", 1) if "=" in entry else (entry, "-")
        spef += [path, instance]
    for path in args.netlist + [args.sdc] + spef[0::2]:
        if not os.path.isfile(path):
            raise SystemExit(f"clock_levels_align: missing file {path}")
    def start(corners, reference):
        started = {}
        for corner in corners:
            libraries = " ".join(corner_libraries(args.platform, corner))
            environment = dict(os.environ, ALIGN_LIBERTY=libraries, ALIGN_NETLISTS=" ".join(args.netlist),
                               ALIGN_SPEF=" ".join(spef), ALIGN_SDC=args.sdc, ALIGN_ENGINE=args.engine,
                               ALIGN_BANKS=" ".join(args.bank), ALIGN_WORK=os.path.abspath(args.work),
                               ALIGN_CORNER=corner, ALIGN_REFERENCE=reference)
            started[corner] = Session(corner, environment, server, args.threads,
                                      os.path.join(args.work, f"sta_{corner}{'' if reference else '_reference'}.log"))
        parallel(started, lambda session: session.read_until("ALIGN_READY"))
        return started

    # the register that sign-off will time the top's ports from, then both corners with it
    first = start(("slow",), "")
    reference = [line.split(" ", 1)[1] for line in first["slow"].call("align_reference")
                 if line.startswith("REFERENCE ")]
    first["slow"].close()
    if not reference:
        raise SystemExit("clock_levels_align: no reference register for the ports")
    sessions = start(CORNERS, reference[0])

    report = [f"ports timed from {reference[0]}, the top's register nearest the mean of the top's registers at SS"]
    registers = parallel(sessions, read_registers)
    timing_before = parallel(sessions, read_timing)
    knobs = read_knobs(sessions["slow"])
    original = {name: master for name, (master, _) in knobs.items()}
    current = dict(original)
    before = {corner: exact(registers[corner]) for corner in CORNERS}
    for corner in CORNERS:
        report += group_lines(registers[corner], corner)
    report.append(f"knobs: {len(knobs)} clock cells of the top, flavours R, L and SL")
    measured = before
    measured_setup = timing_before["slow"][0]
    print("clock_levels_align: before " + ", ".join(
        f"{c} {before[c]['deviation']:.1f} ps from the mean, port skew {before[c]['port_skew']:.1f}" for c in CORNERS),
        flush=True)

    for round_number in range(1, args.rounds + 1):
        paths = parallel(sessions, read_paths, args.path_slack_ps)
        shifts = parallel(sessions, read_sensitivity)
        model = Model(registers, shifts, paths, args.timing_margin_ps, args.mend_failing, args.port_margin_ps)
        with open(os.path.join(args.work, f"model_round{round_number}.json"), "w") as dump:
            json.dump({"registers": {c: {n: [leaf, a, sorted(cat)] for n, (leaf, a, cat) in registers[c].items()}
                                     for c in CORNERS},
                       "shifts": {c: [[n, m, v] for (n, m), v in shifts[c].items()] for c in CORNERS},
                       "paths": paths, "current": current,
                       "knobs": {n: [m, alts] for n, (m, alts) in knobs.items()}}, dump)
        knob_choices = {name: (current[name], alternatives) for name, (_, alternatives) in knobs.items()
                        if alternatives}
        value, assignment = search(model, knob_choices, current, args.port_skew_ps, args.seeds, args.steps)
        check = cost(model, assignment, args.port_skew_ps)
        if abs(check - value) > 0.01:
            raise SystemExit(f"clock_levels_align: the search's figure {value:.3f} is not the model's {check:.3f}")
        predicted = model.evaluate(assignment)
        if not assignment:
            report.append(f"round {round_number}: no change found")
            break
        for name, master in assignment.items():
            parallel(sessions, lambda session, n=name, m=master: session.call(f"align_swap {{{n}}} {m}"))
        trial_registers = parallel(sessions, read_registers)
        trial = {corner: exact(trial_registers[corner]) for corner in CORNERS}
        trial_timing = parallel(sessions, read_timing)
        for corner, session in sessions.items():
            kinds = ("max", "min") if corner == "slow" else ("min",)
            for kind in kinds:
                report += [f"{corner}: {line}" for line in session.call(f"align_worst_paths {kind} 5")
                           if line.startswith("WORST ")]
        line = (f"round {round_number}: {sum(len(p) for p in paths.values())} path pairs, {len(assignment)} changes; "
                "model " + ", ".join(f"{c} {predicted[c]['deviation']:.1f} (setup {predicted[c]['setup']:.1f}, "
                                     f"hold {predicted[c]['hold']:.1f})" for c in CORNERS) + "; measured " +
                ", ".join(f"{c} {trial[c]['deviation']:.1f} (port skew {trial[c]['port_skew']:.1f})"
                          for c in CORNERS) + "; flat timing " +
                ", ".join(f"{c} setup {trial_timing[c][0]:.1f} hold {trial_timing[c][1]:.1f}" for c in CORNERS))
        print("clock_levels_align: " + line, flush=True)
        report.append(line)
        report += [f"  {name}: {current[name]} -> {master}" for name, master in sorted(assignment.items())]
        worse = max(trial[c]["deviation"] for c in CORNERS) >= max(measured[c]["deviation"] for c in CORNERS) - 0.2
        if args.mend_failing and measured_setup < 0.0:
            # a round that brings a failing flat setup path back counts as a gain, if the arrivals stay
            # within the window
            mended = trial_timing["slow"][0] > measured_setup + 0.5
            inside = max(trial[c]["deviation"] for c in CORNERS) <= args.window_ps
            worse = worse and not (mended and inside)
        skew_broken = any(trial[c]["port_skew"] > args.port_skew_ps for c in CORNERS)
        timing_broken = (trial_timing["slow"][0] < min(0.0, timing_before["slow"][0]) or
                         any(trial_timing[c][1] < min(0.0, timing_before[c][1]) for c in CORNERS))
        if worse or skew_broken or timing_broken:
            for name in assignment:
                parallel(sessions, lambda session, n=name: session.call(f"align_swap {{{n}}} {current[n]}"))
            cause = "no gain" if worse else "port skew" if skew_broken else "flat timing"
            report.append(f"round {round_number}: taken back ({cause})")
            break
        current.update(assignment)
        registers = trial_registers
        measured = trial
        measured_setup = trial_timing["slow"][0]
        if (max(trial[c]["deviation"] for c in CORNERS) < args.window_ps - 8.0
                and (not args.mend_failing or measured_setup >= 0.0)):
            break

    timing_after = parallel(sessions, read_timing)
    for corner in CORNERS:
        report += group_lines(registers[corner], corner)
    for corner in CORNERS:
        report.append(f"{corner}: port registers from the mean {before[corner]['deviation']:.1f} -> "
                      f"{measured[corner]['deviation']:.1f} ps (window {args.window_ps:.1f}), spread "
                      f"{before[corner]['high'] - before[corner]['low']:.1f} -> "
                      f"{measured[corner]['high'] - measured[corner]['low']:.1f} ps; top port skew "
                      f"{before[corner]['port_skew']:.1f} -> {measured[corner]['port_skew']:.1f} ps")
        report.append(f"{corner}: flat worst setup {timing_before[corner][0]:.1f} -> {timing_after[corner][0]:.1f} ps, "
                      f"hold {timing_before[corner][1]:.1f} -> {timing_after[corner][1]:.1f} ps")
    changed = {name: master for name, master in current.items() if master != original[name]}
    with open(args.swaps, "w") as swaps:
        for name in sorted(changed):
            swaps.write(f"{database_name(name)} {original[name]} {changed[name]} clock-levels\n")
    report.append(f"{len(changed)} clock cells change flavour")
    for name in sorted(changed):
        report.append(f"  {name}: {original[name]} -> {changed[name]}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    for session in sessions.values():
        session.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
