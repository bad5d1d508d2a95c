#!/usr/bin/env python3
# Partition views against flat timing

import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import REFERENCE_VARIABLES, Unreadable, run_dir, top_references  # noqa: E402
from rebudget import VIEW_FLOOR, number, read_table  # noqa: E402

PART = "hpic_part"
TOP = "hpic_top"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
KINDS = ("view", "flat")
CHECKS = {"setup": "setup_ns", "hold": "hold_ns"}
COLUMNS = ["instance", "port", "direction", "setup_ns", "setup_start", "setup_end", "hold_ns", "hold_start", "hold_end"]

# Corners at which each check's margin was derived: the rebudget measured setup at slow and hold at
# fast, where sign-off and flat timing judge the budgets. At the other corners no margin exists, so the
# optimism is written and shown but not judged. A pin without its paths fails at every corner.
JUDGED = {"setup": "slow", "hold": "fast"}

# The clock pin has no budget, and its slack is that of the paths it clocks
SKIPPED = {"clk": "clock pin, whose paths the other pins carry"}

# Pins that no timed path crosses, by mode, as in the budget table. Every other pin must have a path
# in both sessions, and each of these must have none, so that the list cannot go stale.
NO_PATH = {
    ("scan_mode", "*"): "no load in the partition, which has no reset synchronizer",
    ("scan_en", "*"): "held by case analysis in both modes",
    ("rst_n", "shift"): "in shift, scan_mode holds the top's reset synchronizer output inactive",
}


def no_path_reason(port, mode):
    return NO_PATH.get((port, "*")) or NO_PATH.get((port, mode))


def say(text):
    print(f"view_check: {text}", flush=True)


def margins(table):
    """Each group's margin for the views, as the rebudget takes it: the largest amount by which the views
    were optimistic against flat timing at the group's ports in the table's first measurement, and at
    least the floor that the rebudget keeps for the views' table and load model."""
    rows = read_table(table)
    group_of = {row["port"]: row["group"] for row in rows}
    margin = {}
    for row in rows:
        for check in CHECKS:
            for mode in MODES:
                view = number(row, f"{mode}_view_{check}_ns")
                flat = number(row, f"{mode}_flat_{check}_ns")
                key = (row["group"], check)
                margin.setdefault(key, VIEW_FLOOR)
                if view is not None and flat is not None:
                    margin[key] = max(margin[key], round(view - flat, 4))
    return group_of, margin


def session_specs(args, out):
    """Both kinds of session count the top's port delays from the register that its own sign-off picks, so
    that the reference is the same on both sides and is the top's own."""
    specs = []
    for kind in args.kinds:
        for mode in args.modes:
            for corner in args.corners:
                full = CORNERS[corner]
                settings = dict(top_references(args.top_run, mode, corner),
                                CHECK_KIND=kind, CHECK_MODE=mode, CHECK_CORNER=corner,
                                CHECK_TOP_NETLIST=str(args.top_run / "layout/final.v"),
                                CHECK_TOP_SPEF=str(args.top_run / f"parasitics/{full}.spef"),
                                CHECK_OUT=str(out / f"{kind}_{mode}_{corner}"))
                if kind == "view":
                    settings["CHECK_PART_VIEW"] = str(args.view_dir / f"{PART}_{corner}.lib")
                else:
                    settings["CHECK_PART_NETLIST"] = str(args.part_run / "layout/final.v")
                    settings["CHECK_PART_SPEF"] = str(args.part_run / f"parasitics/{full}.spef")
                specs.append(((kind, mode, corner), settings))
    return specs


def run_sessions(specs, threads, timeout):
    """Run the timing sessions, at most threads at a time; any that does not end cleanly fails the check."""
    pending = list(specs)
    running = {}
    failed = []
    while pending or running:
        while pending and len(running) < threads:
            session, settings = pending.pop(0)
            folder = Path(settings["CHECK_OUT"])
            folder.mkdir(parents=True, exist_ok=True)
            log = open(folder / "sta.log", "w")
            inherited = {name: value for name, value in os.environ.items() if name not in REFERENCE_VARIABLES.values()}
            process = subprocess.Popen(["sta", "-no_splash", "-exit", "scripts/view_check.tcl"],
                                       env=dict(inherited, **settings), stdout=log, stderr=subprocess.STDOUT)
            running[session] = (process, log, time.time())
            say(f"started {' '.join(session)}, log {folder / 'sta.log'}")
        time.sleep(1)
        for session, (process, log, start) in list(running.items()):
            status = process.poll()
            if status is None and time.time() - start > timeout:
                process.kill()
                process.wait()
                status = "timed out"
            if status is None:
                continue
            log.close()
            del running[session]
            say(f"{' '.join(session)} ended ({status}) after {time.time() - start:.0f} s")
            if status != 0:
                failed.append(f"{' '.join(session)} ({status})")
    if failed:
        raise Unreadable(f"timing sessions did not finish: {', '.join(failed)}")


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: unreadable slack '{text}'")


def read_session(folder):
    """{(instance, port): {check: slack}} of one session, with its instances, held to its own summary."""
    summary_path = folder / "summary.tsv"
    if not summary_path.is_file():
        raise Unreadable(f"{summary_path} is missing, so the session did not finish")
    summary = {}
    for number_, line in enumerate(summary_path.read_text().splitlines(), 1):
        fields = line.split("\t", 1)
        if len(fields) != 2:
            raise Unreadable(f"{summary_path}:{number_}: unreadable line '{line}'")
        summary[fields[0]] = fields[1]
    if summary.get("complete") != "yes":
        raise Unreadable(f"{summary_path} does not show a finished session")
    instances = summary.get("instances", "").split()
    if not instances:
        raise Unreadable(f"{summary_path} names no instance")
    path = folder / "ports.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path} does not begin with the header {' '.join(COLUMNS)}")
    figures = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["instance"] not in instances:
            raise Unreadable(f"{where}: instance {row['instance']} is not one of the session's")
        key = (row["instance"], row["port"])
        if key in figures:
            raise Unreadable(f"{where}: {key[0]}/{key[1]} is listed twice")
        figures[key] = {check: slack(row[column], where) for check, column in CHECKS.items()}
    if len(figures) != int(summary.get("pins", -1)):
        raise Unreadable(f"{path} has {len(figures)} rows, the session timed {summary.get('pins')}")

    # Every instance must carry every port
    ports = {port for _, port in figures}
    for instance in instances:
        missing = sorted(port for port in ports if (instance, port) not in figures)
        if missing:
            raise Unreadable(f"{path} has no row for {instance}/{missing[0]}"
                             + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return figures, instances, summary.get("reference", "the SDC's own mean arrival")


def compare(view, flat, group_of, margin, session):
    """Each pin's view slack less its flat slack, against its group's margin."""
    view_figures, view_instances, _ = view
    flat_figures, flat_instances, _ = flat
    if view[2] != flat[2]:
        raise Unreadable(f"{session}: the view session counts the top's port delays from {view[2]}, "
                         f"the flat one from {flat[2]}")
    if view_instances != flat_instances:
        raise Unreadable(f"{session}: the view session has instances {view_instances}, the flat one {flat_instances}")
    if set(view_figures) != set(flat_figures):
        only = sorted(set(view_figures) ^ set(flat_figures))[0]
        side = "view" if only in view_figures else "flat"
        raise Unreadable(f"{session}: {only[0]}/{only[1]} is timed only in the {side} session")
    results = []
    for (instance, port) in sorted(view_figures):
        if port in SKIPPED:
            continue
        if port not in group_of:
            raise Unreadable(f"{session}: {port} has no group in the budget table")
        group = group_of[port]
        for check in CHECKS:
            seen = view_figures[(instance, port)][check]
            real = flat_figures[(instance, port)][check]
            expected = no_path_reason(port, session.split("_")[0])
            if seen is None and real is None:
                verdict = "no path" if expected else "no path in either session"
                results.append((session, instance, port, group, check, None, None, None, margin[(group, check)], verdict))
                continue
            if expected:
                results.append((session, instance, port, group, check, seen, real, None, margin[(group, check)],
                                f"a path where none is expected ({expected})"))
                continue
            if seen is None or real is None:
                results.append((session, instance, port, group, check, seen, real, None, margin[(group, check)],
                                f"a path only in the {'flat' if seen is None else 'view'} session"))
                continue
            optimism = round(seen - real, 4)
            allowed = margin[(group, check)]
            if JUDGED[check] != session.split("_")[1]:
                verdict = "not judged"
            else:
                verdict = "over the margin" if optimism > allowed + 1e-9 else "ok"
            results.append((session, instance, port, group, check, seen, real, optimism, allowed, verdict))
    return results


def write_results(path, results):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["session", "instance", "port", "group", "check", "view_ns", "flat_ns", "optimism_ns",
                         "margin_ns", "verdict"])
        for row in results:
            writer.writerow(["" if value is None else (f"{value:.4f}" if isinstance(value, float) else value)
                             for value in row])


def summarize(results):
    """Worst optimism by session, group and check, and every miss."""
    worst = {}
    for session, instance, port, group, check, _, _, optimism, allowed, verdict in results:
        if optimism is None:
            continue
        key = (session, group, check)
        if key not in worst or optimism > worst[key][0]:
            worst[key] = (optimism, allowed, f"{instance}/{port}", verdict == "not judged")
    for (session, group, check), (optimism, allowed, where, unjudged) in sorted(worst.items()):
        if unjudged:
            mark = "  not judged, no margin at this corner"
        else:
            mark = "" if optimism <= allowed + 1e-9 else "  OVER"
        say(f"{session:18} {group:16} {check:5} worst {optimism:+.4f} ns at {where}, margin {allowed:.4f} ns{mark}")
    misses = [row for row in results if row[9] not in ("ok", "no path", "not judged")]
    for session, instance, port, group, check, seen, real, optimism, allowed, verdict in misses:
        figures = f"{optimism:+.4f} ns optimistic, margin {allowed:.4f} ns" if optimism is not None else \
            f"view {seen}, flat {real}"
        say(f"FAIL {session} {instance}/{port} {check}: {verdict} ({figures})")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Top on the partition's views against flat timing, at every partition pin")
    parser.add_argument("--out", type=Path, default=Path("build/view_check"))
    parser.add_argument("--top-run", type=Path, default=run_dir(TOP))
    parser.add_argument("--part-run", type=Path, default=Path(f"build/signoff/{PART}"))
    parser.add_argument("--view-dir", type=Path, default=Path(f"build/{PART}"))
    parser.add_argument("--table", type=Path, default=Path("runs/budget-table.csv"))
    parser.add_argument("--kinds", nargs="+", choices=KINDS, default=list(KINDS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--flat-from", type=Path, help="take the flat sessions from this earlier run")
    parser.add_argument("--compare-only", action="store_true", help="judge the sessions already in --out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()

    try:
        group_of, margin = margins(args.table)
        say(f"margins from {args.table}: " + ", ".join(
            f"{group} {check} {value:.4f}" for (group, check), value in sorted(margin.items())))
        kinds = [kind for kind in args.kinds if not (kind == "flat" and args.flat_from)]
        if not args.compare_only:
            args.kinds = kinds
            run_sessions(session_specs(args, args.out), args.threads, args.timeout)
        flat_dir = args.flat_from or args.out
        results = []
        for mode in args.modes:
            for corner in args.corners:
                session = f"{mode}_{corner}"
                view = read_session(args.out / f"view_{session}")
                flat = read_session(flat_dir / f"flat_{session}")
                expected = " ".join(f"{variable}={pin}" for variable, pin in top_references(args.top_run, mode, corner).items())
                if view[2] != expected:
                    raise Unreadable(f"{session}: the sessions count the top's port delays from {view[2]}, "
                                     f"not from its own sign-off's {expected}")
                part = compare(view, flat, group_of, margin, session)
                say(f"{session}: {len(part)} figures compared over {len(view[1])} instances, "
                    f"{sum(row[9] == 'no path' for row in part)} with no path in either, as expected")
                results += part
        if not results:
            raise Unreadable("nothing was compared")
        write_results(args.out / "comparison.tsv", results)
        misses = summarize(results)
        compared = sum(row[9] == "ok" for row in results)
        shown = sum(row[9] == "not judged" for row in results)
        if misses:
            say(f"FAIL {len(misses)} of {len(results)} figures over the margin or unmatched, results in "
                f"{args.out / 'comparison.tsv'}")
            return 1
        say(f"PASS {compared} figures within the margin and {shown} shown unjudged, results in "
            f"{args.out / 'comparison.tsv'}")
        return 0
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"FAIL cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
