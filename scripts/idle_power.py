#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 15.0
SLICES = 4


def measure(config, out, defines, jobs, reuse):
    report = Path(out) / "report.json"
    if not reuse:
        command = ["signoff", "run", config, "--only", "power", "-j", str(jobs), "--out", out]
        for define in defines:
            command += ["-D", define]
        print("$", " ".join(command), flush=True)
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.strip().splitlines()
        print("\n".join("  " + line for line in lines[-4:]))
        if not report.is_file():
            raise SystemExit(f"idle_power: FAIL, {report} was not written (exit {run.returncode})")
    elif not report.is_file():
        raise SystemExit(f"idle_power: FAIL, no {report} to reuse")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise SystemExit(f"idle_power: FAIL, {report} has no {' or '.join(missing)}; the power check did not pass")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  power {figures['power_mw']:.4f} mW, macros {figures['macro_power_mw']:.4f} mW, cells {cells:.4f} mW")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="signoff/rde_top.toml")
    parser.add_argument("--slice", default="signoff/rde_slice.toml")
    parser.add_argument("--idle", default="power_test=idle", help="the -D that selects the idle run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="judge the reports of the last runs again")
    parser.add_argument("--build", default="build", help="folder of the signoff --out folders")
    args = parser.parse_args()

    # At the top each slice is a macro that counts with its own run's power,
    # so the top's cells are the spine alone and each slice is measured at its
    # own level on the same bench run.
    levels = [("rde_top", args.top, f"{args.build}/signoff_power_full", f"{args.build}/signoff_power_idle"),
              ("rde_slice", args.slice, f"{args.build}/signoff_power_full_slice", f"{args.build}/signoff_power_idle_slice")]
    cells = {}
    for name, config, full_out, idle_out in levels:
        if not args.reuse and not Path(config).is_file():
            raise SystemExit(f"idle_power: FAIL, no configuration {config}")
        cells[name] = (measure(config, full_out, [], args.jobs, args.reuse),
                       measure(config, idle_out, [args.idle], args.jobs, args.reuse))

    print(f"{'level':<28}{'full mW':>10}{'idle mW':>10}{'idle %':>9}")
    for name, (full, idle) in cells.items():
        print(f"{name:<28}{full:>10.4f}{idle:>10.4f}{100 * idle / full:>9.2f}")
    full = cells["rde_top"][0] + SLICES * cells["rde_slice"][0]
    idle = cells["rde_top"][1] + SLICES * cells["rde_slice"][1]
    share = 100 * idle / full
    print(f"{'engine (spine + 4 x slice)':<28}{full:>10.4f}{idle:>10.4f}{share:>9.2f}")

    if share > LIMIT_PCT:
        print(f"idle_power: FAIL, standard-cell idle power is {share:.2f}% of full load, limit {LIMIT_PCT:g}%")
        return 1
    print(f"idle_power: pass, standard-cell idle power is {share:.2f}% of full load, limit {LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
