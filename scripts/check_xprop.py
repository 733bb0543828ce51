#!/usr/bin/env python3
# Four-state run of the RTL top through both resets (tests/xprop_tb.sv):
# no control output may be unknown afterwards.
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

MODELS = ["tb/models/sram_activity.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
          "tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/AO22x1_ASAP7_75t_R.sv"]
BENCH = "tests/xprop_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default=BENCH, help="the four-state bench (the ECO's patched copy)")
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=COPY: simulate COPY in place of the design's FILE")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/xprop"))
    parser.add_argument("--top", default="xprop_tb", help="the bench's top module")
    parser.add_argument("--verdict", default="check-xprop", help="the name on the bench's PASS and FAIL lines")
    parser.add_argument("plusargs", nargs="*", help="+NAME=VALUE for the bench")
    args = parser.parse_args()
    name = args.verdict

    simulator = shlex.split(os.environ.get("SIM_RTL", ""))
    if not simulator:
        print(f"FAIL {name}: SIM_RTL names no simulator")
        return 1
    try:
        files = json.loads(pathlib.Path(args.design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: no RTL list in {args.design}: {error}")
        return 1
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            print(f"FAIL {name}: {original} is not among the design's files")
            return 1
        files[files.index(original)] = copy
    files += MODELS + [args.bench]
    missing = [file for file in files if not pathlib.Path(file).exists()]
    if missing:
        print(f"FAIL {name}: no file {', '.join(missing)}")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    listing = args.work / "files.f"
    listing.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in files))
    run = subprocess.run(simulator + ["-f", str(listing.resolve()), "--top", args.top] + args.plusargs,
                         cwd=args.work, capture_output=True, text=True)
    text = run.stdout + run.stderr
    (args.work / "sim.log").write_text(text)
    for line in text.splitlines():
        if line.startswith("MISS:"):
            print(line)
    passed = [line for line in text.splitlines() if line.startswith(f"PASS {name}")]
    if run.returncode == 0 and passed:
        print(passed[-1])
        return 0
    verdict = re.search(rf"FAIL {re.escape(name)}: .*", text)
    if verdict:
        print(verdict.group(0))
        return 1
    for line in [line for line in text.splitlines() if line.strip()][-3:]:
        print(f"    {line}")
    print(f"FAIL {name}: the run ended with status {run.returncode}"
          f"{' and no PASS line' if not passed else ''}, see {args.work / 'sim.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
