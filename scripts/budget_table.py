#!/usr/bin/env python3
# Partition port budget table

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import REFERENCE_VARIABLES, Unreadable, group_of, read_budgets, run_dir, top_references  # noqa: E402

PART = "hpic_part"
TOP = "hpic_top"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"slow": "setup", "fast": "hold"}
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")

# Figures that no timed path can give, by port, mode, level and check: the partition alone ("part"), the
# top on the partition's timing views ("view") or both levels flat ("flat"). Every other figure must be
# found, and each of these must stay absent, so that the list cannot go stale.
NO_PATH = {
    ("scan_mode", "*", "*", "*"): "no load in the partition, which has no reset synchronizer",
    ("scan_en", "*", "*", "*"): "held by case analysis in both modes",
    ("rst_n", "shift", "view flat", "*"): "in shift, scan_mode holds the top's reset synchronizer output inactive",
    ("scan_in*", "func", "part", "hold"): "in func, the partition removes scan_in's hold checks, since no flop "
                                             "captures SCD while scan_en is low",
    ("scan_out*", "func", "part", "hold"): "in func, the partition removes scan_out's hold checks, since the "
                                              "pin reaches only the top's scan outputs",
}
LEVELS = ("part", "view", "flat")

# Why a port group's budgets differ between the modes, for the table's mode columns
MODE_REASONS = {
    "test_inputs": {
        "shift": "half the 40 ns shift period to each level; hold from the nearest instance",
        "func": "scan_in bounded to one period without hold check, since scan_en is held low; "
                "scan_en held, scan_mode unloaded",
    },
    "test_outputs": {
        "shift": "half the 40 ns shift period to each level; hold from the nearest instance",
        "func": "scan_out bounded to one period without hold check, since it reaches only the top's scan "
                "outputs, which carry test data in shift only",
    },
}

# Clock pins carry no port budget, so their figures are left out at every level
CLOCK_NOTE = "clock port, whose arrival the clock tree sets"

FIGURES = ("part_setup_ns", "part_hold_ns", "view_setup_ns", "view_hold_ns", "flat_setup_ns", "flat_setup_instance",
           "flat_hold_ns", "flat_hold_instance", "top_setup_share_ns", "top_hold_share_ns")


def say(text):
    print(f"budget_table: {text}", flush=True)


def no_path_reason(port, mode, level, check):
    for (name, in_mode, in_level, in_check), reason in NO_PATH.items():
        if fnmatch.fnmatchcase(port, name) and in_mode in ("*", mode) and in_check in ("*", check) \
                and (in_level == "*" or level in in_level.split()):
            return reason
    return None


def digest(path):
    """Hash of a file's content; a SPEF's *DATE line only says when it was written, so it is left out."""
    data = Path(path).read_bytes()
    if Path(path).suffix == ".spef":
        data = re.sub(rb"^\*DATE [^\n]*\n", b"", data, count=1, flags=re.M)
    return hashlib.sha256(data).hexdigest()


def measured_columns():
    header = ["port", "group", "direction", "budget_max_ns", "budget_min_ns"]
    for stage in ("", "after_"):
        if stage:
            header += ["after_budget_max_ns", "after_budget_min_ns"]
        header += [f"{stage}{mode}_{figure}" for mode in MODES for figure in FIGURES]
    return header


def mode_columns():
    return [f"{mode}_{name}" for mode in MODES for name in ("budget_max_ns", "budget_min_ns", "fit")] + ["mode_note"]


def columns():
    return measured_columns() + mode_columns() + ["note"]


def read_tsv(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_summary(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    summary = dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)
    if summary.get("complete") != "yes":
        raise Unreadable(f"{path} is not complete")
    return summary


def slack_value(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: unreadable slack '{text}'")


def session_specs(part_run, top_run, sdc_dir, work):
    """The partition alone on its sign-off run's layout, and the top on the partition's timing views with the
    port delays' reference registers of the top's own sign-off."""
    specs = []
    for mode in MODES:
        for corner in CORNERS:
            specs.append(("part", mode, corner, dict(
                PORT_DESIGN=PART, PORT_NETLIST=str(part_run / "layout/final.v"),
                PORT_SPEF=str(part_run / f"parasitics/{CORNERS[corner]}.spef"),
                PORT_SDC=str(sdc_dir / f"{PART}.{mode}.sdc"), PORT_CORNER=corner,
                PORT_OUT=str(work / f"part_{mode}_{corner}"), PORT_SETTINGS=f"flow/settings/{PART}.tcl")))
            specs.append(("view", mode, corner, dict(
                top_references(top_run, mode, corner), PORT_DESIGN=TOP, PORT_NETLIST=str(top_run / "layout/final.v"),
                PORT_SPEF=str(top_run / f"parasitics/{CORNERS[corner]}.spef"),
                PORT_SDC=str(sdc_dir / f"{TOP}.{mode}.sdc"), PORT_CORNER=corner,
                PORT_OUT=str(work / f"view_{mode}_{corner}"), PORT_SETTINGS=f"flow/settings/{TOP}.tcl",
                PORT_VIEWS=f"build/{PART}/{PART}_{corner}.lib", PORT_BLOCK=PART)))
    return specs


def run_sessions(specs, threads, timeout):
    """Run the timing sessions, at most threads at a time."""
    pending = list(specs)
    running = {}
    failed = []
    while pending or running:
        while pending and len(running) < threads:
            level, mode, corner, settings = pending.pop(0)
            folder = Path(settings["PORT_OUT"])
            folder.mkdir(parents=True, exist_ok=True)
            log = open(folder / "sta.log", "w")
            inherited = {name: value for name, value in os.environ.items() if name not in REFERENCE_VARIABLES.values()}
            process = subprocess.Popen(["sta", "-no_splash", "-exit", "scripts/budget_table.tcl"],
                                       env=dict(inherited, **settings), stdout=log, stderr=subprocess.STDOUT)
            running[(level, mode, corner)] = (process, log, time.time())
            say(f"started {level} {mode} {corner}, log {folder / 'sta.log'}")
        time.sleep(1)
        for session, (process, log, start) in list(running.items()):
            status = process.poll()
            if status is None and time.time() - start > timeout:
                process.kill()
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


def read_sessions(level, run, work, instances):
    """Each port's slack by mode and check, worst over the instances, held to the run's own worst slack."""
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    slack = {}
    directions = {}
    for mode in MODES:
        for corner, check in CHECKS.items():
            folder = work / f"{level}_{mode}_{corner}"
            summary = read_summary(folder / "summary.tsv")
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                raise Unreadable(f"{run / 'report.json'} has no figure {key}")
            if abs(float(summary["wns_ns"]) - figures[key]) > 0.0005:
                raise Unreadable(f"the {level} {mode} {corner} session's worst {check} slack {summary['wns_ns']} ns "
                                 f"is not the sign-off run's {figures[key]:.4f} ns, so its port figures do not "
                                 f"stand for that run")
            rows = read_tsv(folder / "ports.tsv")
            if len(rows) != int(summary["ports"]):
                raise Unreadable(f"{folder / 'ports.tsv'} has {len(rows)} rows, the session timed {summary['ports']}")
            seen = {}
            for row in rows:
                directions[row["port"]] = row["direction"]
                seen[(row["port"], row["instance"])] = slack_value(row[f"{check}_slack_ns"], folder / "ports.tsv")
            for port in {port for port, _ in seen}:
                for instance in instances:
                    if (port, instance) not in seen:
                        raise Unreadable(f"{folder / 'ports.tsv'} has no row for {instance}/{port}")
                timed = [seen[(port, instance)] for instance in instances if seen[(port, instance)] is not None]
                if timed and len(timed) != len(instances):
                    raise Unreadable(f"{folder / 'ports.tsv'}: {port} is timed in only {len(timed)} instances")
                slack[(port, mode, check)] = min(timed) if timed else None
            say(f"{level} {mode} {corner}: {len(seen)} port pins, worst {check} {float(summary['wns_ns']):.4f} ns "
                f"(sign-off run {figures[key]:.4f} ns)")
    return slack, directions, report.get("verdict", "unknown")


def read_flat(flat, runs, ports):
    """Each port's worst flat slack over the instances, with the instance, by mode and check."""
    for (level, run), full in ((pair, full) for pair in runs.items() for full in CORNERS.values()):
        pairs = [(run / "layout/final.v", flat / f"inputs/{level}/layout_final.v"),
                 (run / f"parasitics/{full}.spef", flat / f"inputs/{level}/parasitics_{full}.spef")]
        for ours, theirs in pairs:
            if not theirs.is_file():
                raise Unreadable(f"{theirs} is missing, so the layout that the flat run read is unknown")
            if digest(ours) != digest(theirs):
                raise Unreadable(f"the flat run read {theirs}, which differs from {ours}")
    worst = {}
    for mode in MODES:
        for corner, check in CHECKS.items():
            folder = flat / f"{mode}_{corner}"
            summary = read_summary(folder / "summary.tsv")
            if summary.get("check") != check or summary.get("clocks") != "propagated":
                raise Unreadable(f"{folder / 'summary.tsv'} is not a {check} run with propagated clocks")
            seen = {}
            for row in read_tsv(folder / "ports.tsv"):
                value = slack_value(row[f"{check}_slack_ns"], folder / "ports.tsv")
                seen[(row["port"], row["instance"])] = value
            for port in ports:
                for instance in INSTANCES:
                    if (port, instance) not in seen:
                        raise Unreadable(f"{folder / 'ports.tsv'} has no row for {instance}/{port}")
                timed = [(seen[(port, instance)], instance) for instance in INSTANCES
                         if seen[(port, instance)] is not None]
                if timed and len(timed) != len(INSTANCES):
                    raise Unreadable(f"{folder / 'ports.tsv'}: {port} is timed in only {len(timed)} instances")
                worst[(port, mode, check)] = min(timed) if timed else (None, "")
            extra = {port for port, _ in seen} - set(ports)
            if extra:
                raise Unreadable(f"{folder / 'ports.tsv'} has ports that the partition lacks: {sorted(extra)[:3]}")
            say(f"flat {mode} {corner}: {len(ports)} ports in {len(INSTANCES)} instances")
    return worst


def lef_pins(path):
    text = Path(path).read_text()
    pins = set()
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        if not re.search(r"^\s*USE (POWER|GROUND)", match.group(2), re.M):
            pins.add(match.group(1))
    return pins


def check_run_budgets(part_run, groups_by_mode, port_group):
    """The budgets that the sign-off run applied must be the SDC's, mode by mode."""
    for mode in MODES:
        groups = {name: group for name, group in groups_by_mode[mode].items() if group["budget"]}
        applied = part_run / f"timing/{mode}/{CORNERS['slow']}/effective.sdc"
        if not applied.is_file():
            raise Unreadable(f"{applied} is missing")
        pattern = re.compile(r"^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(\S+)\}\]\s*$")
        found = set()
        for line in applied.read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            _, value, side, port = match.groups()
            if port_group[port] not in groups:
                raise Unreadable(f"the sign-off run applied {side} {float(value):.3f} ns to {port} in {mode}, "
                                 f"where the SDC gives {port_group[port]} no budget")
            budget = groups[port_group[port]]["budget"][side]
            if abs(float(value) - budget) > 1e-6:
                raise Unreadable(f"the sign-off run applied {side} {float(value):.3f} ns to {port} in {mode}, "
                                 f"the SDC gives {budget:.3f} ns")
            found.add((port, side))
        budgeted = {(port, side) for port, group in port_group.items() if group in groups for side in ("min", "max")}
        if found != budgeted:
            raise Unreadable(f"{applied} sets no budget on {sorted(budgeted - found)[:3]}, "
                             f"or one on a port the SDC leaves free: {sorted(found - budgeted)[:3]}")


def measure(args, work):
    """Every figure of the table from the two sign-off runs and the flat run, by port."""
    part_run = Path(args.part_run)
    top_run = Path(args.top_run)
    flat = Path(args.flat)
    groups_by_mode = {mode: read_budgets(args.sdc, mode)[0] for mode in MODES}
    groups, clocks = read_budgets(args.sdc, MODES[0])
    if not args.tables_only:
        run_sessions(session_specs(part_run, top_run, Path(args.sdc).parent, work), args.threads, args.timeout)
    part_slack, directions, verdict = read_sessions("part", part_run, work, ["-"])
    view_slack, view_directions, _ = read_sessions("view", top_run, work, INSTANCES)
    if view_directions != directions:
        raise Unreadable("the partition's ports and the pins of its instances at the top differ")
    ports = sorted(directions)
    if args.lef:
        pins = lef_pins(args.lef)
        if pins != set(ports):
            raise Unreadable(f"{args.lef} and the netlist differ in {sorted(pins ^ set(ports))[:5]}")
        say(f"{args.lef}: the same {len(pins)} signal pins as the netlist")
    port_group = {port: group_of(port, groups, clocks) for port in ports}
    order = list(groups) + ["clock"]
    ports.sort(key=lambda port: (order.index(port_group[port]), port))
    check_run_budgets(part_run, groups_by_mode, port_group)
    flat_slack = read_flat(flat, {"part": part_run, "top": top_run}, ports)

    rows = {}
    missing = []
    for port in ports:
        group = groups.get(port_group[port])
        row = {"port": port, "group": port_group[port], "direction": directions[port],
               "budget_max_ns": "" if group is None or not group["budget"] else f"{group['budget']['max']:.2f}",
               "budget_min_ns": "" if group is None or not group["budget"] else f"{group['budget']['min']:.2f}"}
        notes = set()
        if group is None:
            row.update({f"{mode}_{figure}": "" for mode in MODES for figure in FIGURES}, note=CLOCK_NOTE)
            rows[port] = row
            continue
        for mode in MODES:
            figures = {"part_setup_ns": part_slack[(port, mode, "setup")],
                       "part_hold_ns": part_slack[(port, mode, "hold")],
                       "view_setup_ns": view_slack[(port, mode, "setup")],
                       "view_hold_ns": view_slack[(port, mode, "hold")]}
            for check in ("setup", "hold"):
                value, instance = flat_slack[(port, mode, check)]
                figures[f"flat_{check}_ns"] = value
                figures[f"flat_{check}_instance"] = instance
            for level in LEVELS:
                for check in ("setup", "hold"):
                    reason = no_path_reason(port, mode, level, check)
                    present = figures[f"{level}_{check}_ns"] is not None
                    if reason and present:
                        missing.append(f"{port} {mode} {level} {check} has a path, but is listed as having none")
                    elif not reason and not present:
                        missing.append(f"{port} {mode} {level} {check}: no timed path")
                    if reason:
                        notes.add(reason)
            # The share needs the mode's clocked budget; a bounded port has none
            budget = groups_by_mode[mode][port_group[port]]["budget"]
            if budget and None not in (figures["part_setup_ns"], figures["flat_setup_ns"]):
                figures["top_setup_share_ns"] = budget["max"] + figures["part_setup_ns"] - figures["flat_setup_ns"]
            if budget and None not in (figures["part_hold_ns"], figures["flat_hold_ns"]):
                figures["top_hold_share_ns"] = budget["min"] + figures["flat_hold_ns"] - figures["part_hold_ns"]
            for figure in FIGURES:
                value = figures.get(figure)
                row[f"{mode}_{figure}"] = "" if value is None else value
        row["note"] = "; ".join(sorted(notes))
        rows[port] = row
    if missing:
        raise Unreadable(f"{len(missing)} figures are missing or unexpected, such as: " + "; ".join(missing[:4]))
    say(f"{len(rows)} ports measured; the partition's sign-off run ended in {verdict}")
    return rows


def text(value):
    return f"{value:.4f}" if isinstance(value, float) else str(value)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if not line.startswith("#")]
    rows = list(csv.DictReader(body))
    # A table written before the mode columns is read too, and gets them when written again
    if not rows or list(rows[0]) not in (columns(), measured_columns() + ["note"]):
        raise Unreadable(f"{path} does not have the table's columns")
    return comments, rows


def write_table(path, comments, rows):
    with open(path, "w", newline="") as stream:
        for line in comments:
            stream.write(line + "\n")
        writer = csv.DictWriter(stream, fieldnames=columns(), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: text(row.get(key, "")) for key in columns()})


def summary_by_group(rows, stage=""):
    """Worst figures of each port group over its ports and both modes."""
    groups = {}
    for row in rows:
        groups.setdefault(row["group"], []).append(row)
    lines = [f"{'group':16} {'dir':6} {'max':>6} {'min':>6} {'part su':>8} {'view su':>8} {'flat su':>8} {'share su':>9} "
             f"{'part ho':>8} {'view ho':>8} {'flat ho':>8} {'share ho':>9}  worst flat setup / worst flat hold"]
    for name, members in groups.items():
        def pick(figure, choose):
            found = [(float(row[f"{stage}{mode}_{figure}"]), row["port"], mode, row)
                     for row in members for mode in MODES if row[f"{stage}{mode}_{figure}"] != ""]
            # Name the func mode where both modes give the same figure
            if choose is max:
                return max(found, key=lambda entry: (entry[0], entry[2] == "func")) if found else None
            return min(found, key=lambda entry: (entry[0], entry[2] != "func")) if found else None
        part_setup = pick("part_setup_ns", min)
        part_hold = pick("part_hold_ns", min)
        view_setup = pick("view_setup_ns", min)
        view_hold = pick("view_hold_ns", min)
        flat_setup = pick("flat_setup_ns", min)
        flat_hold = pick("flat_hold_ns", min)
        share_setup = pick("top_setup_share_ns", max)
        share_hold = pick("top_hold_share_ns", min)
        if stage:
            budget = (members[0]["after_budget_max_ns"], members[0]["after_budget_min_ns"])
        else:
            budget = (members[0]["budget_max_ns"], members[0]["budget_min_ns"])

        def show(entry):
            return "-" if entry is None else f"{entry[0]:.3f}"

        def where(entry, figure):
            if entry is None:
                return "-"
            return f"{entry[3][f'{stage}{entry[2]}_{figure}_instance']}/{entry[1]} {entry[2]}"
        lines.append(f"{name:16} {members[0]['direction']:6} {str(budget[0]):>6} {str(budget[1]):>6} "
                     f"{show(part_setup):>8} {show(view_setup):>8} {show(flat_setup):>8} {show(share_setup):>9} "
                     f"{show(part_hold):>8} {show(view_hold):>8} {show(flat_hold):>8} {show(share_hold):>9}  "
                     f"{where(flat_setup, 'flat_setup')} / {where(flat_hold, 'flat_hold')}")
    return lines


def latest_stage(rows):
    """The after columns once the runs on the new budgets have filled them, else the first ones."""
    return "after_" if any(row[f"after_{mode}_{figure}"] != "" for row in rows for mode in MODES
                           for figure in FIGURES) else ""


def fit_rows(rows, sdc):
    """Hold the top's measured share of every port to the SDC's budget of each mode.

    The share comes from the worst of the four instances, so a fit there is a fit at every instance.
    Fills each row's mode columns and returns one line per port group and mode, and the misses.
    """
    stage = latest_stage(rows)
    groups_by_mode = {mode: read_budgets(sdc, mode)[0] for mode in MODES}
    lines = [f"{'group':16} {'mode':5} {'max':>6} {'min':>6} {'share su':>9} {'share ho':>9}  "
             f"{'verdict':7} worst setup share / worst hold share"]
    misses = []
    by_group = {}
    for row in rows:
        by_group.setdefault(row["group"], []).append(row)
    for name, members in by_group.items():
        for mode in MODES:
            group = groups_by_mode[mode].get(name)
            budget = {} if group is None else group["budget"]
            shares = {}
            for check in ("setup", "hold"):
                found = [(float(row[f"{stage}{mode}_top_{check}_share_ns"]), row)
                         for row in members if row[f"{stage}{mode}_top_{check}_share_ns"] != ""]
                unmeasured = [row["port"] for row in members if row[f"{stage}{mode}_top_{check}_share_ns"] == ""
                              and not any(no_path_reason(row["port"], mode, level, check) for level in LEVELS)]
                shares[check] = (found, unmeasured)
            verdicts = {}
            for row in members:
                row[f"{mode}_budget_max_ns"] = f"{budget['max']:.2f}" if budget else ""
                row[f"{mode}_budget_min_ns"] = f"{budget['min']:.2f}" if budget else ""
                row["mode_note"] = "; ".join(f"{key}: {text}" for key, text in MODE_REASONS.get(name, {}).items())
                if group is None:
                    row[f"{mode}_fit"] = "clock"
                    continue
                if not budget:
                    row[f"{mode}_fit"] = "unbudgeted"
                    continue
                setup = row[f"{stage}{mode}_top_setup_share_ns"]
                hold = row[f"{stage}{mode}_top_hold_share_ns"]
                faults = []
                if setup != "" and float(setup) > budget["max"] + 5e-5:
                    faults.append("setup")
                if hold != "" and float(hold) < budget["min"] - 5e-5:
                    faults.append("hold")
                for check, value in (("setup", setup), ("hold", hold)):
                    if value == "" and row["port"] in shares[check][1]:
                        faults.append(f"{check} unmeasured")
                if faults:
                    row[f"{mode}_fit"] = "FAIL " + " ".join(faults)
                elif setup == "" and hold == "":
                    row[f"{mode}_fit"] = "no path"
                else:
                    row[f"{mode}_fit"] = "fits"
                verdicts[row["port"]] = row[f"{mode}_fit"]
            if group is None:
                continue
            worst_setup = max(shares["setup"][0], key=lambda entry: entry[0], default=None)
            worst_hold = min(shares["hold"][0], key=lambda entry: entry[0], default=None)

            def show(entry):
                return "-" if entry is None else f"{entry[0]:.3f}"

            def where(entry, check):
                if entry is None:
                    return "-"
                return f"{entry[1][f'{stage}{mode}_flat_{check}_instance']}/{entry[1]['port']}"
            failed = sorted(port for port, verdict in verdicts.items() if verdict.startswith("FAIL"))
            if not budget:
                verdict = "none"
            elif failed:
                verdict = "FAIL"
            elif worst_setup is None and worst_hold is None:
                verdict = "no path"
            else:
                verdict = "fits"
            limits = [f"{budget[side]:.2f}" if budget else "-" for side in ("max", "min")]
            line = (f"{name:16} {mode:5} {limits[0]:>6} {limits[1]:>6} "
                    f"{show(worst_setup):>9} {show(worst_hold):>9}  {verdict:7} "
                    f"{where(worst_setup, 'setup')} / {where(worst_hold, 'hold')}")
            if not budget:
                line += f"  ({MODE_REASONS.get(name, {}).get(mode, 'no clocked budget')})"
            lines.append(line)
            if failed:
                misses.append(f"{name} {mode}: " + ", ".join(f"{port} {verdicts[port][5:]}" for port in failed))
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Budget, own slack and flat slack of every partition port")
    parser.add_argument("stage", choices=["before", "after", "fit"],
                        help="before: write the table; after: fill its after columns from the runs on the new budgets; "
                             "fit: hold the table's measured shares to the SDC's budgets of each mode")
    parser.add_argument("--sdc", default=f"constraints/{PART}.sdc")
    parser.add_argument("--part-run", default=f"build/signoff/{PART}", help="the partition's sign-off run folder")
    parser.add_argument("--top-run", default=str(run_dir(TOP)), help="the top's sign-off run folder")
    parser.add_argument("--flat", default="build/flat/final", help="the flat timing run folder")
    parser.add_argument("--part-name", help="the partition run's name in the run records")
    parser.add_argument("--top-name", help="the top run's name in the run records")
    parser.add_argument("--flat-name", help="the flat run's name in the run records")
    parser.add_argument("--lef", default=f"build/{PART}/{PART}.lef")
    parser.add_argument("--table", default="runs/budget-table.csv")
    parser.add_argument("--work", default="build/budget")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tables-only", action="store_true", help="reuse the timing sessions of an earlier run")
    args = parser.parse_args()
    if args.stage != "fit" and None in (args.part_name, args.top_name, args.flat_name):
        parser.error("before and after need --part-name, --top-name and --flat-name")

    work = Path(args.work) / args.stage
    if args.stage == "fit":
        return fit_stage(args)
    try:
        measured = measure(args, work)
        if args.stage == "before":
            comments = [f"# Generated by scripts/budget_table.py (make budget-table) from runs {args.part_name}, "
                        f"{args.top_name} and {args.flat_name}; do not edit."]
            rows = []
            for port, row in measured.items():
                rows.append(dict(row, **{key: "" for key in columns() if key.startswith("after_")}))
        else:
            comments, rows = read_table(args.table)
            if {row["port"] for row in rows} != set(measured):
                raise Unreadable(f"{args.table} and the new runs differ in their ports")
            for row in rows:
                new = measured[row["port"]]
                if new["group"] != row["group"] or new["direction"] != row["direction"]:
                    raise Unreadable(f"{row['port']} changed group or direction since the table was written")
                row["after_budget_max_ns"] = new["budget_max_ns"]
                row["after_budget_min_ns"] = new["budget_min_ns"]
                for mode in MODES:
                    for figure in FIGURES:
                        row[f"after_{mode}_{figure}"] = new[f"{mode}_{figure}"]
            comments = [line for line in comments if not line.startswith("# After:")]
            comments.append(f"# After: runs {args.part_name}, {args.top_name} and {args.flat_name}, "
                            f"by scripts/budget_table.py after.")
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1

    try:
        _, misses = fit_rows(rows, args.sdc)
    except (KeyError, ValueError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1
    for miss in misses:
        say(f"does not fit: {miss} (see make budget-fit)")
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    write_table(args.table, comments, rows)
    say(f"{len(rows)} rows written to {args.table}")
    _, rows = read_table(args.table)
    lines = ["Worst figures of each port group over its ports and both modes, ns "
             "(setup at the slow corner, hold at the fast corner)", ""]
    lines += summary_by_group(rows, "after_" if args.stage == "after" else "")
    print("\n".join(lines), flush=True)
    (Path(args.work) / f"summary_{args.stage}.txt").write_text("\n".join(lines) + "\n")
    say("PASS")
    return 0


def fit_stage(args):
    """Write the mode columns of the table and say, group by group, whether each share fits."""
    try:
        comments, rows = read_table(args.table)
        stage = latest_stage(rows)
        say(f"{args.table}: {len(rows)} ports, shares from the {'after' if stage else 'before'} columns, "
            f"budgets of each mode from {args.sdc}")
        lines, misses = fit_rows(rows, args.sdc)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1
    comments = [line for line in comments if not line.startswith("# Modes:")]
    comments.append(f"# Modes: budget, min and fit columns by scripts/budget_table.py fit from {args.sdc}.")
    write_table(args.table, comments, rows)
    say(f"{len(rows)} rows written to {args.table}")
    lines = ["Top's measured share at the worst of the four instances against each mode's budget, ns "
             "(setup at the slow corner, hold at the fast corner)", ""] + lines
    print("\n".join(lines), flush=True)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    (Path(args.work) / "summary_fit.txt").write_text("\n".join(lines) + "\n")
    for miss in misses:
        say(f"FAIL {miss}")
    if misses:
        return 1
    say("PASS every share fits its budget in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
