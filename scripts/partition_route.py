#!/usr/bin/env python3
# Repeaters on a partition pin's route

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_func_check import Unreadable, read_liberty, read_netlist  # noqa: E402


def say(text):
    print(f"partition_route: {text}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="List the buffers and inverters between a block's output pin "
                                                 "and the cells that load its route")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN of a block's output, such as u_part3/job_credit[2]")
    parser.add_argument("--end", help="the register that the route must end at, such as "
                                      "u_sched.u_credit.credit_q[11]")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        _, _, instances = read_netlist(args.netlist)
        say(f"{args.netlist}: {len(instances)} instances")
        loads = {}
        for name, (master, pins) in instances.items():
            if master not in cells:
                continue
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin, {}).get("direction") == "input":
                    loads.setdefault(net, []).append((name, pin))

        # Find the net on the block's pin
        instance, _, pin = args.pin.partition("/")
        if instance not in instances or pin not in instances[instance][1]:
            raise Unreadable(f"{args.netlist} has no pin {args.pin}")
        net = instances[instance][1][pin]

        # Follow the route through buffers and inverters, in order from the pin
        repeaters = []
        ends = []
        diodes = 0
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for name, load_pin in sorted(loads.get(net, [])):
                master = instances[name][0]
                cell = cells[master]
                if cell["kind"] in ("buffer", "inverter"):
                    repeaters.append((depth, plain(name), master))
                    pending.append((instances[name][1][cell["outputs"][0]], depth + 1))
                elif cell["kind"] == "diode":
                    diodes += 1
                else:
                    ends.append(f"{plain(name)}/{load_pin} ({master})")
        if not ends:
            raise Unreadable(f"{args.pin} reaches no cell but buffers, inverters and diodes")
        if args.end and not any(end.startswith(args.end) for end in ends):
            raise Unreadable(f"{args.pin} does not reach {args.end}; it reaches {', '.join(ends)}")
    except (OSError, Unreadable) as error:
        say(f"FAIL {error}")
        return 1

    # Print the chain, then a count by master
    for depth, name, master in repeaters:
        say(f"  {'  ' * depth}{name} {master}")
    for end in ends:
        say(f"  ends at {end}")
    counts = {}
    for _, _, master in repeaters:
        counts[master] = counts.get(master, 0) + 1
    summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    say(f"{args.pin}: {len(repeaters)} repeaters ({summary or 'none'}), {diodes} antenna diodes, "
        f"{len(ends)} end(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
