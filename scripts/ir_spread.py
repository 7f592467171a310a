#!/usr/bin/env python3
"""Static drop of the top with each partition's current spread over its supply pins (own check)."""

# Stands in for sign-off's ir check at the top, which feeds each hardened partition's whole current into one node
# (signoff/pending, msc_slice:ir). Inputs:
# - the routed top database;
# - the power of each of the top's cells, from a sign-off run's power/instances.tsv (total_w column), and of each
#   partition, from that partition's own sign-off report (figure power_mw), as sign-off's ir check takes it;
# - the bumps' feed points, from the [power] block of the top's sign-off file.
# It runs scripts/ir_spread.tcl for VDD and VSS and fails if either drop exceeds the limit, or if any input, line or
# figure is missing.

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

PARTITIONS = {"u_bank0": "bank", "u_bank1": "bank", "u_bank2": "bank", "u_bank3": "bank", "u_sched": "sched"}


def fail(message):
    print(f"ir_spread: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run of the top")
    parser.add_argument("--bank-report", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--sched-report", required=True, help="report.json of the scheduler's sign-off run")
    parser.add_argument("--config", default="signoff/msc_slice.toml")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--layer-rc", default="flow/slice_scripts/layer_rc.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--mode", choices=["spread", "centre"], default="spread")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.odb, args.power, args.bank_report, args.sched_report, args.config, args.rc, args.layer_rc):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # partitions' power, as each one's own sign-off run gives it
    partition_watts = {}
    for kind, path in (("bank", args.bank_report), ("sched", args.sched_report)):
        with open(path) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures:
            fail(f"no power_mw figure in {path}")
        partition_watts[kind] = figures["power_mw"] / 1000.0

    # the top's cells
    lines = []
    with open(args.power, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            fail(f"{args.power} has no instance and total_w columns")
        for row in reader:
            name = row["instance"]
            if name in PARTITIONS:
                continue
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"unparsed power of {name}: {row['total_w']}")
            lines.append(f"{{{name}}} {watts:.6e}")
    if not lines:
        fail(f"no cell in {args.power}")
    for name, kind in PARTITIONS.items():
        lines.append(f"{name} {partition_watts[kind]:.6e}")
    power_path = os.path.join(args.out, "power.txt")
    with open(power_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # M8 and M9 resistance per um, as the flow sets it
    with open(args.layer_rc) as stream:
        layer_rc = stream.read()
    m8m9 = []
    for layer in ("M8", "M9"):
        match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", layer_rc)
        if not match:
            fail(f"no resistance for {layer} in {args.layer_rc}")
        m8m9.append(match.group(1))

    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})

    failures = 0
    for net in ("VDD", "VSS"):
        if net not in sources or not sources[net]:
            fail(f"no sources.{net} in {args.config}")
        source_path = os.path.join(args.out, f"{net}.sources.txt")
        with open(source_path, "w") as stream:
            for bump in sources[net]:
                for layer, x, y in bump if isinstance(bump[0], list) else [bump]:
                    stream.write(f"{layer} {x} {y}\n")
        text = ""
        for phase, done in (("prepare", "ir_spread: prepared"), ("solve", "ir_spread: done")):
            env = dict(os.environ, MSC_IR_ODB=args.odb, MSC_IR_NET=net, MSC_IR_POWER=power_path,
                       MSC_IR_SOURCES=source_path, MSC_IR_RC=args.rc, MSC_IR_M8M9=" ".join(m8m9), MSC_IR_OUT=args.out,
                       MSC_IR_MODE=args.mode, MSC_IR_PHASE=phase)
            log_path = os.path.join(args.out, f"{net}.{phase}.log")
            with open(log_path, "w") as log:
                result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(args.threads),
                                         os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_spread.tcl")],
                                        stdout=log, stderr=subprocess.STDOUT, env=env)
            with open(log_path) as log:
                text = log.read()
            for line in text.splitlines():
                if line.startswith("ir_spread:"):
                    print(line)
            if result.returncode != 0 or done not in text:
                fail(f"{net} {phase}: openroad stopped (exit {result.returncode}), see {log_path}")
        worst = re.search(r"Worstcase IR drop:\s+(\S+)\s+V", text)
        percent = re.search(r"Percentage drop\s*:\s+(\S+)\s+%", text)
        if not worst or not percent:
            fail(f"{net}: no drop figures in {log_path}")
        drop_mv = float(worst.group(1)) * 1000.0
        drop_pct = float(percent.group(1))
        passed = drop_pct <= args.limit
        failures += not passed
        print(f"ir_spread: {'PASS' if passed else 'FAIL'} {net}: {drop_pct:.2f}% ({drop_mv:.1f} mV) with the "
              f"partitions' current {'spread over their pins' if args.mode == 'spread' else 'at one node each'} "
              f"(limit {args.limit:g}%)")
    if failures:
        print(f"ir_spread: FAIL {failures} of 2 nets over {args.limit:g}%")
        sys.exit(1)
    print("ir_spread: PASS")


if __name__ == "__main__":
    main()
