#!/usr/bin/env python3
"""Runs of the directed benches with and without +strict on sets of RTL, and their verdict."""
import argparse
import pathlib
import shlex
import subprocess
import sys

RUNS = [
    ("sched_mode_write_tb", ["+lead=1"]),
    ("sched_mode_write_tb", ["+lead=0"]),
    ("sched_held_write_tb", []),
]


def sources(folder):
    folder = pathlib.Path(folder)
    package = sorted(folder.glob("sched_pkg.sv"))
    others = sorted(path for path in folder.glob("*.sv") if path.name != "sched_pkg.sv")
    models = sorted(folder.glob("sim/*.v"))
    if not package or not others or not models:
        sys.exit(f"strict_runs: FAIL no RTL in {folder}")
    return [str(path) for path in package + others + models]


def run(simulator, files, top, args, log):
    command = simulator + files + [f"tests/bench/{top}.sv", "--top", top] + args
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            return None, []
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    return code, lines


def verdict(code, lines):
    """PASS, FAIL, or None where the run did not end with a verdict of its own."""
    if code is None:
        return None
    benches = [line for line in lines if line.startswith("BENCH ")]
    if not benches:
        return None
    if code == 0 and benches[-1] == "BENCH PASS" and len(benches) == 1:
        return "PASS"
    if benches[-1].startswith("BENCH FAIL"):
        return "FAIL"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, up to the source files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["pass", "refuse"], required=True)
    parser.add_argument("rtl", nargs="+", help="NAME:FOLDER:PERIOD_NS")
    args = parser.parse_args()

    simulator = shlex.split(args.sim)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    status = 0
    for item in args.rtl:
        name, folder, period = item.split(":")
        files = sources(folder)
        refused = 0
        for top, extra in RUNS:
            label = f"{name} {top} {' '.join(extra)}".strip()
            stem = f"{name}_{top}" + "".join("_" + word.strip("+").replace("=", "") for word in extra)
            strict = verdict(*run(simulator, files, top, extra + ["+strict", f"+period_ns={period}"],
                                  out / f"{stem}_strict.log"))
            if args.expect == "pass":
                if strict == "PASS":
                    print(f"PASS  {label} +strict")
                else:
                    print(f"FAIL  {label} +strict gives {strict or 'no verdict'} (see {out / stem}_strict.log)")
                    status = 1
                continue

            code, lines = run(simulator, files, top, extra + [f"+period_ns={period}"], out / f"{stem}.log")
            plain = verdict(code, lines)
            notes = sum(1 for line in lines if line.startswith("note:"))
            if plain != "PASS" or strict is None:
                print(f"FAIL  {label}: {plain or 'no verdict'} without +strict, {strict or 'no verdict'} with it")
                status = 1
            elif notes and strict == "FAIL":
                refused += 1
                print(f"refused, as it must be: {label} +strict fails on {notes} early releases, and passes without it")
            elif not notes and strict == "PASS":
                print(f"passes: {label}, with no early release in this run")
            else:
                print(f"FAIL  {label}: {notes} notes without +strict, but {strict} with it")
                status = 1
        if args.expect == "refuse" and refused == 0:
            print(f"FAIL  no run refuses the {name} RTL")
            status = 1
    print(f"strict_runs: {'PASS' if status == 0 else 'FAIL'} ({args.expect})")
    return status


if __name__ == "__main__":
    sys.exit(main())
