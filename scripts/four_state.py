#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_sim import CheckError, kit_models  # noqa: E402

# each level's bench, its windows in order, and the number of figures on each WINDOW line
LEVELS = {
    "cluster": {"design": "design.json", "bench": "scripts/four_state_tb.sv", "top": "four_state_tb",
                "windows": ["power_on", "core_reset", "apb_reset", "both_resets"], "figures": 4},
    "partition": {"design": "designs/tfp_partition.json", "bench": "scripts/four_state_partition_tb.sv",
                  "top": "four_state_partition_tb", "windows": ["power_on", "core_reset", "shift", "after_test"],
                  "figures": 7},
}


def stop(message):
    print(f"FAIL four-state simulation could not run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="cluster")
    parser.add_argument("--contexts", type=int, help="the partition's CONTEXTS (4 to 12); partition level only")
    parser.add_argument("--design", help="default: the level's design file")
    parser.add_argument("--bench", help="default: the level's bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, to run a patched copy of one file")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    level = LEVELS[args.level]
    args.design = args.design or level["design"]
    args.bench = args.bench or level["bench"]
    if args.contexts is not None and (args.level != "partition" or not 4 <= args.contexts <= 12):
        stop("--contexts is the partition's CONTEXTS, 4 to 12, and only for --level partition")

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        files = design["files"]
    except (OSError, KeyError, ValueError) as error:
        stop(f"{args.design}: {error}")
    replaced = dict(item.split("=", 1) for item in args.replace)
    for original in replaced:
        if original not in files:
            stop(f"{original} is not a file of the design")

    # Icarus 13 does not parse concurrent assertions, so the run-time copies leave them out; the
    # bench runs keep them.
    os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
    sources = []
    dropped = 0
    text_all = ""
    for path in files:
        source = replaced.get(path, path)
        if not os.path.isfile(source):
            stop(f"missing {source}")
        with open(source) as stream:
            text = stream.read()
        text, count = re.subn(r"\bassert\s+property\b.*?;", "", text, flags=re.S)
        dropped += count
        text_all += text
        copy = os.path.join(args.out, "rtl", os.path.basename(path))
        with open(copy, "w") as stream:
            stream.write(text)
        sources.append(os.path.abspath(copy))
    models = sorted(glob.glob("sim/*.sv"))
    if not models:
        stop("no macro models in sim/")
    cells = set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", text_all))
    try:
        cell_lines = kit_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), cells)
    except (CheckError, OSError) as error:
        stop(str(error))
    with open(os.path.join(args.out, "cells.v"), "w") as stream:
        stream.write("\n".join(cell_lines) + "\n")
    if not os.path.isfile(args.bench):
        stop(f"missing {args.bench}")

    command = ["iverilog", "-g2012", "-o", "four_state.vvp", "-s", level["top"]]
    if args.contexts is not None:
        command += [f"-P{level['top']}.CONTEXTS={args.contexts}"]
    command += [os.path.abspath(args.bench)]
    command += sources + [os.path.abspath(m) for m in models] + ["cells.v"]
    try:
        result = subprocess.run(command, cwd=args.out, capture_output=True, text=True, timeout=args.timeout)
        if result.returncode != 0:
            stop(f"iverilog exit {result.returncode}: {(result.stdout + result.stderr).strip()[:800]}")
        result = subprocess.run(["vvp", "-n", "four_state.vvp"], cwd=args.out, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"time-out after {args.timeout} s")
    except OSError as error:
        stop(str(error))
    with open(os.path.join(args.out, "sim.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        stop(f"vvp exit {result.returncode}")

    windows = {}
    notes = []
    timeouts = []
    done = False
    contexts = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "WINDOW" and len(fields) == 2 + level["figures"]:
            windows[fields[1]] = [int(f) for f in fields[2:]]
        elif fields[0] in ("UNKNOWN", "HIGH"):
            notes.append(line)
        elif fields[0] == "TIMEOUT":
            timeouts.append(line)
        elif fields[0] == "CONTEXTS" and len(fields) == 2 and args.level == "partition":
            contexts = int(fields[1])
        elif fields == ["DONE"]:
            done = True
        else:
            stop(f"unparsed simulation line: {line[:120]}")
    if not done and not timeouts:
        stop("the bench did not finish")

    failures = 0
    print(f"{len(files)} RTL files, {len(cells)} kit cells from the kit's models, {dropped} concurrent assertion "
          f"left out for Icarus" + (f", patched: {', '.join(replaced)}" if replaced else ""))
    if args.level == "partition":
        expected = 12 if args.contexts is None else args.contexts
        ok = contexts == expected
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} tfp_partition's context array elaborated with {contexts} entries "
              f"(CONTEXTS {expected})")
    for line in timeouts:
        failures += 1
        print(f"FAIL {line.lower()}")
    for name in level["windows"]:
        if name not in windows:
            failures += 1
            print(f"FAIL {name}: not reached")
            continue
        if args.level == "cluster":
            samples, unknown, data_samples, data_unknown = windows[name]
            ok = samples > 0 and unknown == 0 and data_unknown == 0
            failures += 0 if ok else 1
            print(f"{'PASS' if ok else 'FAIL'} {name}: {samples} samples of desc_ready, verdict_valid, scan_out, "
                  f"pready and pslverr with {unknown} unknown; {data_samples} valid verdicts and APB responses with "
                  f"{data_unknown} unknown data")
            continue
        samples, unknown, scan_high, data_samples, data_unknown, results, responses = windows[name]
        # the traffic windows must have carried results and management responses, or their data checks judged nothing
        traffic = name == "shift" or (results > 0 and responses > 0)
        ok = samples > 0 and unknown == 0 and scan_high == 0 and data_unknown == 0 and traffic
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {samples} cycles of dispatch_ready, result_valid, "
              f"mgmt_request_ready, mgmt_response_valid and scan_out with {unknown} unknown and {scan_high} with "
              f"scan_out not low; {results} results and {responses} management responses, {data_unknown} of "
              f"{data_samples} with unknown data")
    for line in notes:
        print(line)
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
