#!/usr/bin/env python3
# Slice budget views for the top-level flow

import argparse
import re
import sys


def say(message):
    print(f"budget_view: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


# Read the slice's functional input budgets
def read_budgets(sdc_file):
    text = open(sdc_file).read()
    period = re.search(r"^set period ([0-9.]+)", text, re.M)
    if not period:
        stop(f"no period in {sdc_file}")
    groups = []
    for match in re.finditer(r"^constrain_inputs \{?([^}\n]*?)\}? (-?[0-9.]+) (-?[0-9.]+)\s*$", text, re.M):
        ports, early, late = match.group(1).split(), float(match.group(2)), float(match.group(3))
        # Scan ports take their budget against the shift clock
        if any(port.startswith("scan_") for port in ports):
            continue
        patterns = [re.compile("^" + re.escape(port).replace(r"\[\*\]", r"\[[0-9]+\]") + "$") for port in ports]
        groups.append({"ports": " ".join(ports), "patterns": patterns, "early": early, "late": late, "pins": 0, "raised": 0})
    if not groups:
        stop(f"no input budget in {sdc_file}")
    return float(period.group(1)), groups


def read_number(file_name, what):
    try:
        return float(open(file_name).read().split()[0])
    except (OSError, IndexError, ValueError):
        stop(f"no {what} in {file_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    args = parser.parse_args()

    period, groups = read_budgets(args.sdc)
    insertion = read_number(args.insertion, "insertion delay")
    timing_type = f"{args.check}_rising"
    say(f"{args.lib}: {args.check} at the input budgets of {args.sdc}, period {period} ps, "
        f"register clock arrival {insertion} ps, top uncertainty {args.uncertainty} ps")

    # The top checks an input at the pin against the slice's clock pin, so
    # the constraint that holds it to its budget counts from the pin's clock
    # to the registers' mean arrival. The top's own uncertainty is taken
    # back out, because the budget leaves it to the slice.
    def limit(group):
        if args.check == "setup":
            return period * (1 - group["late"] / 100) - insertion - args.uncertainty
        return insertion + period * group["early"] / 100 - args.uncertainty

    lines = open(args.lib).read().split("\n")
    pin_group = None
    in_arc = False
    for index, line in enumerate(lines):
        pin = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin:
            pin_group = next((group for group in groups if any(p.match(pin.group(1)) for p in group["patterns"])), None)
            in_arc = False
            if pin_group:
                pin_group["pins"] += 1
            continue
        if pin_group is None:
            continue
        kind = re.match(r"\s*timing_type : (\S+);", line)
        if kind:
            in_arc = kind.group(1) == timing_type
            continue
        value = re.match(r'(\s*values\(")(-?[0-9.eE+-]+)("\);\s*)$', line)
        if in_arc and value:
            old = float(value.group(2))
            new = max(old, limit(pin_group))
            if new > old:
                pin_group["raised"] += 1
            lines[index] = f"{value.group(1)}{new:.5f}{value.group(3)}"
        elif in_arc and "values(" in line:
            stop(f"unparsed constraint line {index + 1}: {line.strip()}")

    # Report each group and write the view
    for group in groups:
        if group["pins"] == 0:
            stop(f"no pin of {group['ports']} in {args.lib}")
        say(f"{group['ports']}: {group['pins']} pins, {args.check} limit {limit(group):.1f} ps, "
            f"{group['raised']} constraints raised")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    say(f"wrote {args.out}")


main()
