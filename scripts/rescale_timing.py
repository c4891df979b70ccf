#!/usr/bin/env python3
"""Release 1.2 setup slack rescaled to the 1.5 GHz grade, by launch and capture clock."""

import argparse
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "scripts/rescale_timing.tcl"
CLOCKS = ["clk_core", "clk_half", "clk_quarter", "clk_apb"]
DERIVED = {"clk_core": 1, "clk_half": 2, "clk_quarter": 4}
UNCERTAINTY_NAMES = {"clk_core": "core_setup", "clk_half": "half_setup", "clk_quarter": "quarter_setup"}
UNCLOCKED = "unclocked"
# Sign-off's own figure may differ from this session's by rounding and by its timer views.
WORST_TOLERANCE = 2.0


class Failure(Exception):
    pass


# Grade figures

def read_grade(path):
    """The variables that a clock file of the constraints sets (ps)."""
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    wanted = ["core_period", "crossing_bound"] + list(UNCERTAINTY_NAMES.values())
    missing = [name for name in wanted if name not in values]
    if missing:
        raise Failure(f"{path} sets no {', '.join(missing)}")
    return values


def window_units(row, clocks):
    """Launch edge to capture edge of a path between the core-derived clocks, in half core periods.
    The capture edge is the timer's, taken at its nearest occurrence after the launch edge."""
    half_core = clocks["clk_core"][0] / 2
    launch_period, launch_rise, launch_fall = clocks[row["start_clock"]]
    capture_period = clocks[row["capture_clock"]][0]
    launch = round((launch_rise if row["launch_edge"] == "^" else launch_fall) / half_core)
    capture = round(row["capture_edge_time"] / half_core)
    launch_step = round(launch_period / half_core)
    capture_step = round(capture_period / half_core)
    common = launch_step * capture_step // math.gcd(launch_step, capture_step)
    gaps = [capture + k * capture_step - launch - j * launch_step
            for j in range(common // launch_step) for k in range(common // capture_step + 2)]
    return min(gap for gap in gaps if gap > 0)


WINDOW_TEXT = {1: "half a core period", 2: "one core period", 4: "one half period", 8: "one quarter period"}


def path_loss(row, clocks, base, grade):
    """(window text, window at 1.35 GHz, window at 1.5 GHz, uncertainty drop, loss) of one path."""
    if row["bounded"]:
        # OpenSTA takes no clock uncertainty off a set_max_delay, so only the bound moves.
        return "set_max_delay", base["crossing_bound"], grade["crossing_bound"], 0.0, \
            base["crossing_bound"] - grade["crossing_bound"]
    launch, capture = row["start_clock"], row["capture_clock"]
    if launch in DERIVED and capture in DERIVED:
        units = window_units(row, clocks)
        base_window = units * base["core_period"] / 2
        grade_window = units * grade["core_period"] / 2
        drop = base[UNCERTAINTY_NAMES[capture]] - grade[UNCERTAINTY_NAMES[capture]]
        text = WINDOW_TEXT.get(units, f"{units} half core periods")
    elif launch == capture:
        # APB keeps its period and uncertainty at both grades.
        period, rise, fall = clocks[launch]
        launch_time = rise if row["launch_edge"] == "^" else fall
        base_window = grade_window = (row["capture_edge_time"] - launch_time) % period or period
        drop = 0.0
        text = f"one {launch} period" if base_window == period else f"{base_window:.0f} ps of {launch}"
    else:
        raise Failure(f"{row['endpoint']}: {launch} to {capture} is not bounded by a set_max_delay")
    return text, base_window, grade_window, drop, base_window - grade_window - drop


# Timer session

def run_session(args, table):
    env = dict(os.environ, RESCALE_DEF=os.path.abspath(args.def_path), RESCALE_SPEF=os.path.abspath(args.spef),
               RESCALE_SDC=args.sdc, RESCALE_TABLE=os.path.abspath(table), FSE_THREADS=str(args.threads))
    if os.path.exists(table):
        os.remove(table)
    log_path = os.path.join(args.out, "session.log")
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"timer session timed out after {args.timeout} s, see {log_path}")
    with open(log_path) as log:
        errors = [line.strip() for line in log if line.startswith("Error") or "[ERROR" in line]
    if code != 0 or errors:
        raise Failure(f"timer session failed (exit {code}): {errors[0] if errors else 'no error line'}, see {log_path}")
    print(f"timer session {time.time() - started:.0f} s, log {log_path}")


def parse_table(path):
    if not os.path.isfile(path):
        raise Failure(f"no endpoint table {path}")
    session = {"clocks": {}, "ends": [], "all": {}, "unclocked": [], "worst": None, "done": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "session":
                    session["inputs"] = dict(zip(fields[1::2], fields[2::2]))
                elif kind == "clock" and len(fields) == 5:
                    session["clocks"][fields[1]] = tuple(float(value) for value in fields[2:])
                elif kind == "unclocked" and len(fields) == 2:
                    session["unclocked"] = fields[1].split()
                elif kind == "end" and len(fields) == 13:
                    (launch, capture, endpoint, slack, start, start_clock, launch_edge, capture_clock,
                     capture_edge, capture_edge_time, bounded, role) = fields[1:]
                    row = {"launch": launch, "capture": capture, "endpoint": endpoint, "slack": float(slack),
                           "start": start, "start_clock": start_clock, "launch_edge": launch_edge,
                           "capture_clock": capture_clock, "capture_edge": capture_edge,
                           "capture_edge_time": float(capture_edge_time), "bounded": bounded == "1", "role": role}
                    if bounded not in ("0", "1") or launch_edge not in ("^", "v", "none"):
                        raise ValueError(bounded)
                    if launch == "all":
                        # An endpoint can sit in a clock's path group and in the bounded group both.
                        known = session["all"].get(endpoint)
                        if known is None or row["slack"] < known["slack"]:
                            session["all"][endpoint] = row
                    else:
                        session["ends"].append(row)
                elif kind == "worst" and len(fields) == 2:
                    session["worst"] = float(fields[1])
                elif kind == "done" and len(fields) == 1:
                    session["done"] = True
                else:
                    raise ValueError(kind)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()[:120]}'")
    if not session["done"]:
        raise Failure(f"{path} ends before its last line")
    missing = [clock for clock in CLOCKS if clock not in session["clocks"]]
    if missing:
        raise Failure(f"{path} has no clock {', '.join(missing)}")
    if not session["ends"] or not session["all"] or session["worst"] is None:
        raise Failure(f"{path} holds no endpoints")
    return session


# Checks of the session

def check_session(session, base, expected_worst):
    clocks = session["clocks"]
    core = clocks["clk_core"][0]
    if abs(core - base["core_period"]) > 0.01:
        raise Failure(f"clk_core was timed at {core:.2f} ps, not the {base['core_period']:.2f} ps of the release grade")
    # Every edge of the divided clocks must fall on a core edge, or the windows below do not hold.
    for clock, cycles in DERIVED.items():
        period, rise, fall = clocks[clock]
        if abs(period - cycles * core) > 0.01:
            raise Failure(f"{clock} was timed at {period:.2f} ps, not {cycles} core periods")
        for edge in (rise, fall):
            if abs(edge / (core / 2) - round(edge / (core / 2))) > 1e-4:
                raise Failure(f"{clock} has an edge at {edge:.2f} ps, off the half core period grid")
    for row in session["ends"]:
        if row["capture_clock"] != row["capture"]:
            raise Failure(f"{row['endpoint']} in {row['launch']} to {row['capture']} is captured by {row['capture_clock']}")
        if row["launch"] != UNCLOCKED and row["start_clock"] != row["launch"]:
            raise Failure(f"{row['endpoint']} in {row['launch']} to {row['capture']} starts on {row['start_clock']}")
        if row["launch"] == UNCLOCKED and not row["bounded"]:
            raise Failure(f"{row['endpoint']} from the unclocked input {row['start']} is not bounded")

    # Every endpoint of the session must sit in some pair, with the same worst slack.
    worst_of = {}
    for row in session["ends"]:
        if row["endpoint"] not in worst_of or row["slack"] < worst_of[row["endpoint"]]:
            worst_of[row["endpoint"]] = row["slack"]
    uncovered = sorted(set(session["all"]) - set(worst_of))
    if uncovered:
        raise Failure(f"{len(uncovered)} endpoints are in no launch and capture pair, such as {uncovered[0]}")
    differing = [name for name, row in session["all"].items() if abs(row["slack"] - worst_of[name]) > 0.01]
    if differing:
        name = differing[0]
        raise Failure(f"{len(differing)} endpoints have a worst slack unlike their pairs' worst, "
                      f"such as {name} ({session['all'][name]['slack']:.3f} against {worst_of[name]:.3f} ps)")
    worst = min(worst_of.values())
    print(f"endpoints {len(session['all'])}, in pairs {len(worst_of)}, worst slack {worst:+.2f} ps "
          f"(timer {session['worst']:+.2f} ps)")
    if abs(worst - session["worst"]) > 0.01:
        raise Failure(f"the worst endpoint slack {worst:+.2f} ps differs from the timer's {session['worst']:+.2f} ps")
    if expected_worst is not None:
        gap = worst - expected_worst
        verdict = "agrees" if abs(gap) <= WORST_TOLERANCE else "DIFFERS"
        print(f"sign-off worst {expected_worst:+.2f} ps, this session {worst:+.2f} ps, {gap:+.2f} ps: {verdict}")
        if verdict != "agrees":
            raise Failure(f"the session's worst slack is {gap:+.2f} ps from sign-off's")


# Tables

def unit_of(endpoint, ports):
    if endpoint in ports or "/" not in endpoint:
        return "ports"
    parts = endpoint.rsplit("/", 1)[0].split(".")
    if len(parts) == 1:
        return "scan lockup" if parts[0].startswith("scan_lockup") else "top level"
    if parts[0] == "u_level_sel" and parts[1].startswith("u_square"):
        return ".".join(parts[:2])
    return parts[0]


def tabulate(session, base, grade, out):
    ports = {row["endpoint"] for row in session["ends"] if "/" not in row["endpoint"]}
    groups = {}
    for row in session["ends"]:
        text, base_window, grade_window, drop, loss = path_loss(row, session["clocks"], base, grade)
        row.update(window=text, loss=loss, projected=row["slack"] - loss, unit=unit_of(row["endpoint"], ports))
        key = (row["launch"], row["capture"], text, base_window, grade_window, drop, loss)
        groups.setdefault(key, []).append(row)
    order = [UNCLOCKED] + CLOCKS
    keys = sorted(groups, key=lambda key: (order.index(key[0]), CLOCKS.index(key[1]), -key[3]))

    pair_lines = [f"{'launch':<11} {'capture':<11} {'window':<19} {'at 1.35':>8} {'at 1.5':>8} "
                  f"{'unc drop':>8} {'loss':>6} {'ends':>6} {'worst':>8} {'under':>6} {'projected':>9}"]
    lines = []
    for key in keys:
        launch, capture, text, base_window, grade_window, drop, loss = key
        members = groups[key]
        worst = min(row["slack"] for row in members)
        under = [row for row in members if row["projected"] < 0]
        lines.append(((order.index(launch), CLOCKS.index(capture), -base_window),
                      f"{launch:<11} {capture:<11} {text:<19} {base_window:>8.2f} {grade_window:>8.2f} "
                      f"{drop:>8.1f} {loss:>6.1f} {len(members):>6} {worst:>+8.1f} {len(under):>6} "
                      f"{worst - loss:>+9.1f}"))
    timed_pairs = {key[:2] for key in keys}
    for launch in order:
        for capture in CLOCKS:
            if (launch, capture) not in timed_pairs:
                lines.append(((order.index(launch), CLOCKS.index(capture), 0),
                              f"{launch:<11} {capture:<11} {'no paths':<19}{'':>34} {0:>6}"))
    pair_lines += [line for _, line in sorted(lines)]
    rows = [row for key in keys for row in groups[key]]

    under = sorted((row for row in rows if row["projected"] < 0), key=lambda row: row["projected"])
    units = {}
    for row in under:
        units.setdefault((row["unit"], row["launch"], row["capture"]), []).append(row)
    unit_lines = [f"{'unit':<24} {'launch':<11} {'capture':<11} {'ends':>5} {'projected':>9}  worst endpoint"]
    for key in sorted(units, key=lambda key: units[key][0]["projected"]):
        members = units[key]
        unit_lines.append(f"{key[0]:<24} {key[1]:<11} {key[2]:<11} {len(members):>5} "
                          f"{members[0]['projected']:>+9.1f}  {members[0]['endpoint']}")

    columns = ["unit", "launch", "capture", "endpoint", "slack", "loss", "projected", "window", "role", "start"]
    for name, selection in (("endpoints.tsv", sorted(rows, key=lambda row: row["projected"])), ("under.tsv", under)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in selection:
                handle.write("\t".join([row["unit"], row["launch"], row["capture"], row["endpoint"],
                                        f"{row['slack']:.2f}", f"{row['loss']:.2f}", f"{row['projected']:.2f}",
                                        row["window"], row["role"], row["start"]]) + "\n")
    with open(os.path.join(out, "pairs.txt"), "w") as handle:
        handle.write("\n".join(pair_lines) + "\n")
    with open(os.path.join(out, "units.txt"), "w") as handle:
        handle.write("\n".join(unit_lines) + "\n")
    print("\n".join(pair_lines))
    print()
    print("\n".join(unit_lines))
    print(f"\nendpoints under their threshold {len(under)} of {len(rows)} pair rows, "
          f"in {len({row['endpoint'] for row in under})} endpoints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed release 1.2 layout")
    parser.add_argument("--spef", required=True, help="sign-off parasitics of the layout at SS")
    parser.add_argument("--sdc", default="constraints/fse_func.sdc")
    parser.add_argument("--base-clocks", default="constraints/fse_clocks_1350.sdc")
    parser.add_argument("--grade-clocks", default="constraints/fse_clocks_1500.sdc")
    parser.add_argument("--out", default="build/rescale")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--signoff-worst", type=float, help="sign-off's worst setup slack of the layout (ps)")
    parser.add_argument("--table", help="tabulate an endpoint table of an earlier session instead of timing")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    try:
        os.chdir(ROOT)
        inputs = [args.sdc, SCRIPT] + ([args.table] if args.table else [args.def_path, args.spef])
        for path in inputs:
            if not os.path.isfile(path):
                raise Failure(f"missing input {path}")
        base = read_grade(args.base_clocks)
        grade = read_grade(args.grade_clocks)
        os.makedirs(args.out, exist_ok=True)
        table = args.table or os.path.join(args.out, "session.tsv")
        if not args.table:
            run_session(args, table)
        session = parse_table(table)
        check_session(session, base, args.signoff_worst)
        tabulate(session, base, grade, args.out)
    except Failure as failure:
        print(f"rescale_timing: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
