#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset run of the RTL in Icarus
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--model", nargs="*", default=[])
parser.add_argument("--replace", nargs="*", default=[])
parser.add_argument("--front", choices=["rtl", "slang"], default="slang")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


def finish():
    print(f"xcheck: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if not Path(args.design).is_file():
    verdict("inputs", False, f"{args.design} is missing")
    finish()
design = json.loads(Path(args.design).read_text())
replacements = {Path(path).name: path for path in args.replace}
files = [replacements.get(Path(path).name, path) for path in design["files"]]
for path in files + args.model + [args.bench]:
    if not Path(path).is_file():
        verdict("inputs", False, f"{path} is missing")
if failures:
    finish()
for path in args.replace:
    print(f"note: {Path(path).name} replaced by {path}")


def simulate(name, sources):
    image = work / f"{name}.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb", *sources],
                            capture_output=True, text=True)
    (work / f"{name}_iverilog.log").write_text(result.stdout + result.stderr)
    errors = [line for line in result.stderr.splitlines() if "error" in line]
    if result.returncode != 0:
        verdict(f"{name} compile", False, f"{len(errors)} errors in iverilog, first: {errors[0] if errors else result.stderr.strip()[:200]}")
        return
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        verdict(f"{name} run", False, f"vvp ran past {args.timeout} s")
        return
    (work / f"{name}_vvp.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    unknowns = [line for line in lines if line.startswith("ERROR")]
    passed = any(line.startswith("XCHECK PASS") for line in lines) and not unknowns and result.returncode == 0
    detail = f"{len(unknowns)} unknown control outputs after reset" + (f", first: {unknowns[0]}" if unknowns else "")
    if not any(line.startswith("XCHECK") for line in lines):
        detail = f"no verdict from the bench, see {work / (name + '_vvp.log')}"
    verdict(f"{name} run", passed, detail)


# ----------------------------------------------------------------------------
# Icarus on the RTL
# ----------------------------------------------------------------------------

if args.front == "rtl":
    simulate("rtl", files + args.model + [args.bench])

# ----------------------------------------------------------------------------
# Icarus on the RTL as read_slang elaborates it
# ----------------------------------------------------------------------------

# Icarus cannot index some multi-dimensional packed arrays by a variable, so
# by default the bench runs on the design after read_slang and proc, which
# keeps every process and register and maps no cell. --front rtl also tries
# the RTL as written.
elaborated = work / f"{design['top']}_elaborated.v"
script = (f"read_verilog -sv -lib {' '.join(args.model)}; "
          f"read_slang {' '.join(files)} --top {design['top']}; proc; bwmuxmap; "
          f"write_verilog -noattr {elaborated}")
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
(work / "yosys.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    verdict("elaborated compile", False, f"yosys failed, see {work / 'yosys.log'}")
    finish()
simulate("elaborated", [str(elaborated)] + args.model + [args.bench])

finish()
