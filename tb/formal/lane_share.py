#!/usr/bin/env python3
# Lane miter with one shared state

# Every register of the mutant copy but its step is read from the RTL copy's
# register of the same name. The mutant's own register stays, now loaded from
# the shared state, and an assertion requires it to equal the RTL register in
# every cycle after the start. Together with the equal start, these assertions
# show by induction over the cycles that the two copies of the original miter
# hold the same registers but the step, so the miter's other assertions carry
# over. The datapath logic of both copies then reads the same bits, which the
# solver merges.

import argparse
import json
from pathlib import Path

FREE = "m.step"


def main():
    parser = argparse.ArgumentParser(description="share the registers of the lane miter's two copies")
    parser.add_argument("source", type=Path, help="flattened miter, JSON")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    design = json.loads(args.source.read_text())
    module = design["modules"]["lane_miter"]
    cells = module["cells"]
    nets = module["netnames"]

    names = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    next_bit = 1 + max(bit for bit in names)

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    template = next(cell for cell in cells.values() if cell["type"] == "$check")
    started = nets["started"]["bits"]
    if len(started) != 1:
        raise SystemExit("lane_share: no single started bit")

    shared = {}
    checks = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$aldff", "$adff", "$dffe", "$adffe"):
            continue
        q_bits = cell["connections"]["Q"]
        mutant_names = [[(n, i) for n, i in names.get(bit, []) if n.startswith("m.")] for bit in q_bits]
        if not any(mutant_names):
            continue
        if not all(mutant_names):
            raise SystemExit(f"lane_share: {cell_name} is partly outside the mutant copy")
        if any(n == FREE for candidates in mutant_names for n, _ in candidates):
            continue
        golden_bits = []
        for bit, candidates in zip(q_bits, mutant_names):
            name, index = candidates[0]
            golden = nets.get("g." + name[2:])
            if golden is None:
                raise SystemExit(f"lane_share: no RTL register for {name}")
            golden_bits.append(golden["bits"][index])
            shared[bit] = golden["bits"][index]
        own = fresh(len(q_bits))
        cell["connections"]["Q"] = own
        label = mutant_names[0][0][0][2:] + f"[{mutant_names[0][0][1]}+:{len(q_bits)}]"
        nets["own." + label] = {"hide_name": 0, "bits": own, "attributes": {}}
        equal = fresh(1)
        cells[f"own_equal.{label}"] = {
            "hide_name": 0, "type": "$eq",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": format(len(q_bits), "b"),
                           "B_WIDTH": format(len(q_bits), "b"), "Y_WIDTH": "1"},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": own, "B": golden_bits, "Y": equal},
        }
        check = json.loads(json.dumps(template))
        check["hide_name"] = 0
        check["parameters"]["FLAVOR"] = "assert"
        check["attributes"] = {"src": f"lane_share.py: own {label}"}
        check["connections"]["A"] = equal
        check["connections"]["EN"] = started
        checks[f"own_check.{label}"] = check

    if not shared:
        raise SystemExit("lane_share: no register of the mutant copy found")

    # the mutant copy now reads the shared registers
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [shared.get(bit, bit) for bit in bits]
    for net in nets.values():
        net["bits"] = [shared.get(bit, bit) for bit in net["bits"]]
    cells.update(checks)

    args.out.write_text(json.dumps(design))
    print(f"lane_share: {len(checks)} registers of the mutant copy read the RTL copy, step kept apart")


if __name__ == "__main__":
    main()
