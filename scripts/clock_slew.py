#!/usr/bin/env python3
# Clock network slew against the SDC's limit

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

LEVELS = ("hpic_part", "hpic_top", "flat")
CORNERS = flat_timing.CORNERS
WORST_COUNT = 20


class Unreadable(Exception):
    pass


def say(text):
    print(f"clock_slew: {text}", flush=True)


def level_inputs(level, corner, args):
    """The files that one level's session reads at one corner."""
    if level == "flat":
        top, top_spefs, _ = flat_timing.level_inputs(flat_timing.TOP, "final", None, {c: None for c in CORNERS})
        part, part_spefs, _ = flat_timing.level_inputs(flat_timing.PART, "final", None, {c: None for c in CORNERS})
        return {"SLEW_TOP_NETLIST": top, "SLEW_PART_NETLIST": part,
                "SLEW_TOP_SPEF": top_spefs[corner], "SLEW_PART_SPEF": part_spefs[corner]}
    run = flat_timing.run_dir(level)
    files = {"SLEW_ODB": Path(args.odb) if args.odb else run / "layout/final.odb",
             "SLEW_SPEF": Path(args.spef) if args.spef else run / f"parasitics/{CORNERS[corner]}.spef"}
    if args.netlist:
        files["SLEW_NETLIST"] = Path(args.netlist)
        del files["SLEW_ODB"]
    if level == "hpic_top":
        files["SLEW_PART_LIB"] = Path(f"build/{flat_timing.PART}/{flat_timing.PART}_{corner}.lib")
    if args.spef == "none":
        files["SLEW_SPEF"] = "none"
    missing = [str(path) for path in files.values() if path != "none" and not Path(path).is_file()]
    if missing:
        raise Unreadable(f"{level} {corner}: cannot read {', '.join(missing)}")
    return files


def read_limits(path):
    """The clock path slew limits that the timer holds, by clock and edge."""
    limits = {}
    for line in Path(path).read_text().splitlines():
        if re.match(r"set_units\b", line) and re.search(r"-time\s+(?!ns\b)", line):
            raise Unreadable(f"{path}: time unit is not ns: {line}")
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        match = re.fullmatch(r"set_max_transition((?: -clock_path| -rise| -fall)+) (\d+(?:\.\d*)?) "
                             r"\[get_clocks \{([^}]*)\}\]", line.strip())
        if not match:
            raise Unreadable(f"{path}: cannot parse {line.strip()}")
        flags, value, clocks = match.groups()
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        for clock in clocks.split():
            for edge in edges:
                limits[(clock, edge)] = float(value)
    return limits


def judge(folder):
    """One session's clock network pins against its limit."""
    summary = {}
    path = folder / "summary.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing; see {folder / 'session.log'}")
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        summary[key] = value
    if summary.get("complete") != "yes":
        raise Unreadable(f"{path} is not from a finished session")
    limits = read_limits(folder / "effective.sdc")
    if not limits:
        raise Unreadable(f"{summary.get('sdc')} sets no clock_path slew limit (set_max_transition -clock_path)")
    clocks = summary.get("clocks", "").split()
    unlimited = [clock for clock in clocks if (clock, "rise") not in limits or (clock, "fall") not in limits]
    if unlimited:
        raise Unreadable(f"{summary.get('sdc')} sets no clock_path slew limit on {', '.join(unlimited)}")

    pins = []
    with open(folder / "pins.tsv") as stream:
        for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), start=2):
            try:
                edges = {"rise": float(row["slew_rise_ns"]), "fall": float(row["slew_fall_ns"])}
                names = row["clocks"].split(",")
                if not row["pin"] or not row["clocks"]:
                    raise ValueError("no pin or no clock")
                margin = min(min(limits[(clock, edge)] for clock in names) - slew for edge, slew in edges.items())
                worst_edge = max(edges, key=lambda edge: edges[edge] - min(limits[(clock, edge)] for clock in names))
            except (KeyError, TypeError, ValueError) as error:
                raise Unreadable(f"{folder / 'pins.tsv'} line {number} cannot be read ({error}): {row}")
            limit = min(limits[(clock, worst_edge)] for clock in names)
            pins.append({"pin": row["pin"], "cell": row["cell"], "net": row["net"], "driver": row["driver"],
                         "edge": worst_edge, "slew": edges[worst_edge], "limit": limit, "margin": margin})
    if len(pins) != int(summary.get("pins", -1)):
        raise Unreadable(f"{folder / 'pins.tsv'} has {len(pins)} pins, the session wrote {summary.get('pins')}")
    if not pins:
        raise Unreadable(f"{folder}: the session found no clock network pin")
    pins.sort(key=lambda pin: pin["margin"])
    return summary, pins


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock network pin against the SDC's clock_path limit")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--out", default="build/clock_slew")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sdc", help="one SDC for every session, instead of constraints/LEVEL.MODE.sdc")
    parser.add_argument("--odb", help="one level's layout, instead of its sign-off run's")
    parser.add_argument("--netlist", help="one level's netlist, timed without its layout")
    parser.add_argument("--spef", help="one level's parasitics, or none, instead of its sign-off run's")
    parser.add_argument("--accept-stale", action="store_true",
                        help="read a sign-off run's layout even where it is not the flow's present one")
    parser.add_argument("--tables-only", action="store_true", help="only judge the sessions of an earlier run")
    args = parser.parse_args()
    if (args.odb or args.netlist or args.spef) and (len(args.levels) != 1 or "flat" in args.levels):
        parser.error("--odb, --netlist and --spef name the files of one level, not of flat")
    out = Path(args.out)

    # Find every session's inputs
    sessions = []
    try:
        if not (args.odb or args.netlist or args.spef or args.tables_only):
            stale = []
            names = [flat_timing.PART, flat_timing.TOP] if "flat" in args.levels else args.levels
            for name in names:
                current, words = flat_timing.provenance(name)
                say(f"{name}: {words}")
                if not current:
                    stale.append(words)
            if stale and not args.accept_stale:
                raise Unreadable("the sign-off layout may not be the present one: " + "; ".join(stale))
        for level in args.levels:
            for mode in args.modes:
                design = flat_timing.TOP if level == "flat" else level
                sdc = Path(args.sdc or f"constraints/{design}.{mode}.sdc")
                if not sdc.is_file():
                    raise Unreadable(f"cannot read {sdc}")
                for corner in args.corners:
                    files = {} if args.tables_only else level_inputs(level, corner, args)
                    # Give flat sessions the top's own reference registers, as flat timing does
                    if level == "flat" and not args.tables_only:
                        files.update(flat_timing.top_references(str(flat_timing.run_dir(flat_timing.TOP)), mode, corner))
                    sessions.append((level, mode, corner, sdc, files))
    except (OSError, ValueError, flat_timing.Unreadable, Unreadable) as error:
        say(f"FAIL cannot read the inputs: {error}")
        return 2

    # Run the sessions, a few at a time
    failed = []
    if not args.tables_only:
        waiting = list(sessions)
        running = []
        while waiting or running:
            while waiting and len(running) < max(1, args.jobs):
                level, mode, corner, sdc, files = waiting.pop(0)
                folder = out / level / f"{mode}_{corner}"
                folder.mkdir(parents=True, exist_ok=True)
                inherited = {name: value for name, value in os.environ.items()
                             if name not in flat_timing.REFERENCE_VARIABLES.values()}
                environment = dict(inherited, SLEW_LEVEL=level, SLEW_MODE=mode, SLEW_CORNER=corner,
                                   SLEW_SDC=str(sdc), SLEW_OUT=str(folder),
                                   **{key: str(value) for key, value in files.items()})
                command = ["sta", "-no_splash", "-exit"] if level == "flat" or args.netlist else \
                    ["openroad", "-no_splash", "-no_init", "-exit"]
                log = open(folder / "session.log", "w")
                process = subprocess.Popen(command + ["scripts/clock_slew.tcl"], env=environment,
                                           stdout=log, stderr=subprocess.STDOUT)
                running.append(((level, mode, corner), process, log, time.time()))
                say(f"started {level} {mode} {corner}, log {folder / 'session.log'}")
            time.sleep(1)
            for entry in list(running):
                key, process, log, start = entry
                status = process.poll()
                if status is None and time.time() - start > args.timeout:
                    process.kill()
                    process.wait()
                    status = "timed out"
                if status is None:
                    continue
                log.close()
                running.remove(entry)
                say(f"{' '.join(key)} ended ({status}) after {time.time() - start:.0f} s")
                if status != 0:
                    failed.append(key)

    # Judge every session
    rows = []
    lines = []
    for level, mode, corner, sdc, _ in sessions:
        folder = out / level / f"{mode}_{corner}"
        label = f"{level} {mode} {corner}"
        if (level, mode, corner) in failed:
            rows.append({"label": label, "verdict": "FAIL", "reason": f"the session failed, see {folder / 'session.log'}"})
            continue
        try:
            summary, pins = judge(folder)
        except (OSError, ValueError, Unreadable) as error:
            rows.append({"label": label, "verdict": "FAIL", "reason": str(error)})
            continue
        over = [pin for pin in pins if pin["margin"] < 0]
        worst = pins[0]
        rows.append({"label": label, "verdict": "FAIL" if over else "PASS", "pins": len(pins),
                     "marked": summary.get("clock_net_pins", "none"), "over": len(over), "worst": worst,
                     "reason": f"{len(over)} pins over the limit" if over else ""})
        lines += [f"{label}: worst {WORST_COUNT} of {len(pins)} clock network pins", "",
                  f"  {'pin':44} {'cell':16} {'edge':4} {'slew ns':>8} {'limit':>6} {'margin':>7}  net (driver)"]
        for pin in pins[:WORST_COUNT]:
            lines.append(f"  {pin['pin']:44} {pin['cell']:16} {pin['edge']:4} {pin['slew']:8.3f} {pin['limit']:6.3f} "
                         f"{pin['margin']:7.3f}  {pin['net']} ({pin['driver']})")
        lines.append("")

        # Show each placed partition's own worst pin, which the top's trunk hides in the list above
        if level == "flat":
            for instance in sorted({pin["pin"].split("/")[0] for pin in pins if pin["pin"].startswith("u_part")}):
                inside = [pin for pin in pins if pin["pin"].startswith(instance + "/")]
                pin = inside[0]
                lines.append(f"  {instance}: {len(inside)} pins, worst {pin['pin']} {pin['slew']:.3f} ns "
                             f"({pin['edge']}), margin {pin['margin']:.3f} ns")
            lines.append("")

    # Write the table, then one line per session
    out.mkdir(parents=True, exist_ok=True)
    table = [f"{'level':9} {'mode':5} {'corner':6} {'pins':>6} {'marked':>6} {'worst pin':44} {'slew ns':>8} "
             f"{'limit':>6} {'over':>5}  verdict", ""]
    with open(out / "table.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "mode", "corner", "pins", "clock_net_pins", "worst_pin", "worst_cell", "edge",
                         "worst_slew_ns", "limit_ns", "pins_over", "verdict", "reason"])
        for row in rows:
            level, mode, corner = row["label"].split()
            if "worst" not in row:
                table.append(f"{level:9} {mode:5} {corner:6} {'-':>6} {'-':>6} {'-':44} {'-':>8} {'-':>6} {'-':>5}  "
                             f"FAIL {row['reason']}")
                writer.writerow([level, mode, corner, "", "", "", "", "", "", "", "", "FAIL", row["reason"]])
                continue
            worst = row["worst"]
            table.append(f"{level:9} {mode:5} {corner:6} {row['pins']:6} {row['marked']:>6} {worst['pin']:44} "
                         f"{worst['slew']:8.3f} {worst['limit']:6.3f} {row['over']:5}  {row['verdict']}")
            writer.writerow([level, mode, corner, row["pins"], row["marked"], worst["pin"], worst["cell"], worst["edge"],
                             f"{worst['slew']:.4f}", f"{worst['limit']:.4f}", row["over"], row["verdict"], row["reason"]])
    text = "\n".join(["Clock network slew at every pin against the SDC's clock_path limit", ""] + table + [""] + lines)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    for row in rows:
        say(f"{row['verdict']} {row['label']}" + (f": {row['reason']}" if row["reason"] else ""))
    verdict = all(row["verdict"] == "PASS" for row in rows)
    say(("PASS" if verdict else "FAIL") + f", {sum(row['verdict'] == 'PASS' for row in rows)} of {len(rows)} sessions passed")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
