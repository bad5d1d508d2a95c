#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck.

Writes the reference with gatesyn ref, a copy of the netlist without the scan
outputs, and the job file, then runs eqcheck in the real folder with its
inputs one folder below. Exits with eqcheck's code: only 0 is a proof.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

FINDINGS_WITH_X = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log):
    print("prove: " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def strip_ports(source, target, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    text = source.read_text()
    start = re.search(r"^module\s+\\?" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"prove: no module {top} in {source}")
    end = text.index("endmodule", start.start())
    module = text[start.start():end]
    header_end = module.index(";")
    header, body = module[:header_end], module[header_end:]
    for port in ports:
        header, count = re.subn(r"(,\s*)?\b" + re.escape(port) + r"\b(?=\s*[,)])", "", header, count=1)
        if count != 1:
            raise SystemExit(f"prove: port {port} is not in the header of {top}")
        header = re.sub(r"\(\s*,", "(", header)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"prove: no output declaration of {port} in {top}")
    target.write_text(text[:start.start()] + header + body + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--low", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--proved", required=True, help="file written on a proof")
    parser.add_argument("--budget", type=int, default=1500)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    Path(args.proved).unlink(missing_ok=True)
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)
    sources = [str(Path(line).resolve()) for line in Path(args.file_list).read_text().split() if line]
    libs = [str(Path(lib).resolve()) for lib in args.lib]

    # Reference without the scan outputs, which the RTL ties low
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")] + sources
    if run(command, folder / "ref.log") != 0:
        print((folder / "ref.log").read_text())
        raise SystemExit("prove: the reference was not written")
    findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}

    strip_ports(Path(args.netlist), inputs / "net.v", args.top, args.remove_port)
    shutil.copytree(args.stages, inputs / "stages")

    # Job: registers pair by name, since synthesis keeps them. A register that
    # resets to 1 stores its complement, because the library's only flop with a
    # set pin is a scan flop that the scan swap does not use.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "registers: paired",
        "polarity: either",
        "controls: plain",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.low:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.low) + "}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    undefined = sorted(findings & FINDINGS_WITH_X)
    if undefined:
        print("prove: the reference holds values that the RTL leaves open (" + ", ".join(undefined) +
              "); paired registers compare them as free, so the points behind them can differ")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print("prove: findings of the reference: " + (", ".join(sorted(findings)) or "none"))

    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode
    print(f"prove: eqcheck exit {code} ({'proved' if code == 0 else 'not proved'})")
    if code == 0:
        Path(args.proved).write_text("eqcheck exit 0\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
