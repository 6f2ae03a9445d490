#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure, on both levels' runs."""

import argparse
import csv
import glob
import os
import re
import sys

# plan, Timing (typical corner) and Power
SUPPLY_V = 0.70
IR_LIMIT_PCT = 3.0
RAM_FIGURES_MW = {"fakeram_256x128": 4.0, "fakeram7_256x32": 2.0, "fakeregfile_64x64": 1.5}
BANKS = 4
CORNERS = ("SS", "TT", "FF")


class Unusable(Exception):
    """A missing file or a line that can't be read, which fails its check."""


results = []


def report(passed, item, text, sources):
    results.append(passed)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {item}: {text} [{', '.join(sources)}]")


def need(path):
    if not os.path.isfile(path):
        raise Unusable(f"missing {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unusable(f"unparsable value {text!r} in {where}") from None


# IR drop: the top's drop at each bank's supply pins plus the bank's own worst drop, per rail

def rail_drops(path):
    """{instance: worst drop in volts} of one rail's voltage file, and whether the rail is a ground."""
    with open(need(path), newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise Unusable(f"no Instance and Voltage columns in {path}")
    volts = []
    for row in rows:
        instance = (row["Instance"] or "").replace("\\", "")
        if instance:
            volts.append((instance, number(row["Voltage"], path)))
    if not volts:
        raise Unusable(f"no instance rows in {path}")
    ground = max(value for _, value in volts) < SUPPLY_V / 2
    drops = {}
    for instance, value in volts:
        drop = value if ground else SUPPLY_V - value
        drops[instance] = max(drop, drops.get(instance, drop))
    return drops, ground


def check_ir(top_run, bank_run):
    limit = SUPPLY_V * IR_LIMIT_PCT / 100
    nets = sorted({os.path.basename(path)[:-len(".voltage.csv")]
                   for run in (top_run, bank_run) for path in glob.glob(f"{run}/ir/*.voltage.csv")})
    if not nets:
        report(False, "ir_drop", "no voltage files", [f"{top_run}/ir", f"{bank_run}/ir"])
        return
    for net in nets:
        top_file = f"{top_run}/ir/{net}.voltage.csv"
        bank_file = f"{bank_run}/ir/{net}.voltage.csv"
        try:
            top, _ = rail_drops(top_file)
            bank, ground = rail_drops(bank_file)
            at_banks = {name: drop for name, drop in top.items() if re.fullmatch(r"u_bank_\d+", name)}
            if len(at_banks) != BANKS:
                raise Unusable(f"{len(at_banks)} of {BANKS} bank instances in {top_file}")
            inside = max(bank.values())
            worst = max(at_banks, key=at_banks.get)
            total = at_banks[worst] + inside
            kind = "ground" if ground else "supply"
            report(total <= limit, f"ir_drop/{net}",
                   f"{total * 1e3:.2f} mV ({100 * total / SUPPLY_V:.2f}%) on the {kind} rail at {worst}: "
                   f"{at_banks[worst] * 1e3:.2f} mV at its pins and {inside * 1e3:.2f} mV inside the bank, "
                   f"limit {limit * 1e3:.1f} mV ({IR_LIMIT_PCT:g}% of {SUPPLY_V:.2f} V)", [top_file, bank_file])
        except Unusable as fault:
            report(False, f"ir_drop/{net}", str(fault), [top_file, bank_file])


# clock slew at every clock tree pin, where a constraint file limits it

def slew_limits(constraints):
    """{(level, mode): (limit in ps, file)} from set_max_transition -clock_path."""
    limits = {}
    for path in sorted(glob.glob(f"{constraints}/*.sdc")):
        level, mode = os.path.basename(path)[:-len(".sdc")].rsplit(".", 1)
        variables = {}
        with open(path) as stream:
            for line in stream:
                setting = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if setting:
                    variables[setting[1]] = setting[2]
                command = re.match(r"\s*set_max_transition\s+(.*)", line)
                if not command or "-clock_path" not in command[1]:
                    continue
                words = [word for word in re.sub(r"\[[^\]]*\]", " ", command[1]).split()
                         if not word.startswith("-")]
                if not words:
                    raise Unusable(f"no value in {path}: {line.strip()}")
                value = words[0]
                if value.startswith("$"):
                    value = variables.get(value[1:], value)
                limit = number(value, path)
                key = (level, mode)
                limits[key] = (min(limit, limits.get(key, (limit,))[0]), path)
    return limits


def check_clock_slew(constraints, flat):
    try:
        limits = slew_limits(constraints)
    except Unusable as fault:
        report(False, "clock_slew", str(fault), [constraints])
        return
    if not limits:
        report(True, "clock_slew", "no constraint file limits the slew on clock paths, so there is no limit to hold",
               [f"{constraints}/*.sdc"])
        return
    for (level, mode), (limit, sdc) in sorted(limits.items()):
        for corner in CORNERS:
            path = f"{flat}/{mode}_{corner}.clock_slew.tsv"
            item = f"clock_slew/{level}/{mode}/{corner}"
            try:
                worst = None
                pins = 0
                with open(need(path)) as stream:
                    for row in stream:
                        fields = row.rstrip("\n").split("\t")
                        if len(fields) != 4:
                            raise Unusable(f"unparsable line in {path}: {row.strip()}")
                        part, count, slew, pin = fields
                        if (part == "top") != (level == "seaspray_lfe"):
                            continue
                        pins += int(number(count, path))
                        slew = number(slew, path)
                        if worst is None or slew > worst[0]:
                            worst = (slew, pin)
                if worst is None:
                    raise Unusable(f"no clock pins of {level} in {path}")
                report(worst[0] <= limit, item, f"worst {worst[0]:.1f} ps at {worst[1]} over {pins} pins, "
                       f"limit {limit:g} ps", [path, sdc])
            except Unusable as fault:
                report(False, item, str(fault), [path, sdc])


# read latency of each bank, from simulation and from flat timing

def check_latency(top_run, bank_run, flat, plan):
    for run in (top_run, bank_run):
        path = f"{run}/bench/run.test=workload.log"
        item = f"read_latency/simulation/{os.path.basename(run.rstrip('/'))}"
        try:
            with open(need(path)) as stream:
                found = dict(re.findall(r"^FIGURE read_latency_bank(\d+) (\S+)$", stream.read(), re.M))
            if sorted(found) != [str(bank) for bank in range(BANKS)]:
                raise Unusable(f"read latency of banks {sorted(found)} only, not of all {BANKS}, in {path}")
            cycles = [int(number(found[str(bank)], path)) for bank in range(BANKS)]
            report(all(value == plan for value in cycles), item,
                   f"banks 0 to {BANKS - 1}: {' '.join(map(str, cycles))} cycles, plan {plan}", [path])
        except Unusable as fault:
            report(False, item, str(fault), [path])

    item = "read_latency/flat_timing"
    files = [path for path in sorted(glob.glob(f"{flat}/*.tsv")) if not path.endswith(".clock_slew.tsv")]
    try:
        if not files:
            raise Unusable(f"no flat timing results in {flat}")
        cycles = {}
        for path in files:
            with open(path) as stream:
                for row in stream:
                    fields = row.rstrip("\n").split("\t")
                    if fields[0] == "session" and fields[-1] != "propagated":
                        raise Unusable(f"{path} was timed on {fields[-1]} clocks, not on the routed trees")
                    if fields[0] == "latency":
                        if len(fields) < 3:
                            raise Unusable(f"unparsable line in {path}: {row.strip()}")
                        cycles.setdefault(fields[1], set()).add(int(number(fields[2], path)))
        banks = [f"u_bank_{bank}" for bank in range(BANKS)]
        if missing := [bank for bank in banks if bank not in cycles]:
            raise Unusable(f"no read latency of {', '.join(missing)} in {flat}")
        text = " ".join("/".join(map(str, sorted(cycles[bank]))) for bank in banks)
        report(all(cycles[bank] == {plan} for bank in banks), item,
               f"banks 0 to {BANKS - 1}: {text} cycles in {len(files)} sessions, plan {plan}", files)
    except Unusable as fault:
        report(False, item, str(fault), files or [flat])


# power of each RAM in the workload run against its figure

def check_ram_power(top_run, bank_run):
    for run in (top_run, bank_run):
        path = f"{run}/power/instances.tsv"
        level = os.path.basename(run.rstrip("/"))
        try:
            with open(need(path)) as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
            if not rows or not {"instance", "cell", "total_w"} <= rows[0].keys():
                raise Unusable(f"no instance, cell and total_w columns in {path}")
            worst = {}
            for row in rows:
                if row["cell"] in RAM_FIGURES_MW:
                    milliwatts = 1e3 * number(row["total_w"], path)
                    count, top = worst.get(row["cell"], (0, (milliwatts, row["instance"])))
                    worst[row["cell"]] = (count + 1, max(top, (milliwatts, row["instance"])))
            if not worst:
                raise Unusable(f"no RAM instance in {path}")
            for cell, (count, (milliwatts, instance)) in sorted(worst.items()):
                figure = RAM_FIGURES_MW[cell]
                report(milliwatts <= figure, f"ram_power/{level}/{cell}",
                       f"worst {milliwatts:.3f} mW at {instance} of {count}, figure {figure:g} mW", [path])
        except Unusable as fault:
            report(False, f"ram_power/{level}", str(fault), [path])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off output folder of seaspray_lfe")
    parser.add_argument("--bank-run", required=True, help="sign-off output folder of reassembly_bank")
    parser.add_argument("--flat", required=True, help="output folder of flat timing")
    parser.add_argument("--constraints", required=True, help="folder of the levels' SDC files")
    parser.add_argument("--read-latency", type=int, required=True, help="the plan's read latency in cycles")
    arguments = parser.parse_args()

    check_ir(arguments.top_run, arguments.bank_run)
    check_clock_slew(arguments.constraints, arguments.flat)
    check_latency(arguments.top_run, arguments.bank_run, arguments.flat, arguments.read_latency)
    check_ram_power(arguments.top_run, arguments.bank_run)

    print(f"check_signoff_targets: {sum(results)} of {len(results)} pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
