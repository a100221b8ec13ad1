#!/usr/bin/env python3
"""Static IR drop of the lane and the top, each against its share and their sum against the whole limit."""
import re
import sys
import tomllib

TOTAL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = (("lane", "signoff/mimo_lane.limits.toml"), ("top", "signoff/mimo_bank.limits.toml"))

# Lines of the IR report block. The percentage is printed to two decimals only, so the drop is taken in
# volts and the percentage serves as a cross-check of the supply voltage.
FIELD = re.compile(r"^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|"
                   r"Worstcase IR drop|Percentage drop)\s*:\s*(\S+)(?:\s+(W|V|%))?\s*$")
NUMBER_FIELDS = {"Total power", "Supply voltage", "Worstcase voltage", "Average voltage", "Average IR drop",
                 "Worstcase IR drop", "Percentage drop"}


class Miss(Exception):
    pass


def read_report(path, rail):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise Miss(f"no report {path}")
    fields = {}
    blocks = 0
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("Error"):
            raise Miss(f"{path}:{number}: {line}")
        if re.match(r"^#+ IR report #+$", line):
            blocks += 1
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^#+$", line):
            inside = False
            continue
        match = FIELD.match(line)
        if not match:
            raise Miss(f"{path}:{number}: unparsed line '{line}'")
        key, value, _ = match.groups()
        if key in NUMBER_FIELDS:
            try:
                value = float(value)
            except ValueError:
                raise Miss(f"{path}:{number}: unparsed value in '{line}'")
        fields[key] = value
    if blocks != 1 or inside:
        raise Miss(f"{path} holds {blocks} whole IR reports, not one")
    for key in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in fields:
            raise Miss(f"{path} has no '{key}' line")
    if fields["Net"] != rail:
        raise Miss(f"{path} reports net {fields['Net']}, not {rail}")
    return fields


def level_drops(folder, level):
    reports = {rail: read_report(f"{folder}/ir/{rail}.log", rail) for rail in RAILS}

    # VSS reports 0 V as its supply, so both rails are taken against VDD's
    supply = reports["VDD"]["Supply voltage"]
    if supply <= 0:
        raise Miss(f"{level}: supply voltage {supply} V in {folder}/ir/VDD.log")
    drops = {}
    for rail, fields in reports.items():
        drop_pct = 100.0 * fields["Worstcase IR drop"] / supply
        # the volts carry three significant digits, so they agree with the percentage to half a percent of it
        if abs(drop_pct - fields["Percentage drop"]) > 0.01 + 0.005 * fields["Percentage drop"]:
            raise Miss(f"{level} {rail}: {fields['Worstcase IR drop']} V of {supply} V is {drop_pct:.3f}%, "
                       f"the report says {fields['Percentage drop']}%")
        drops[rail] = drop_pct
    return drops


def share_of(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise Miss(f"{limits_file} sets no ir_drop_pct")


def main():
    if len(sys.argv) != 3:
        print("usage: checks/ir_split.py LANE_SIGNOFF_DIR BANK_SIGNOFF_DIR")
        print("IR SPLIT FAIL")
        return 1
    folders = dict(zip(("lane", "top"), sys.argv[1:3]))

    misses = []
    shares = {}
    drops = {}
    for level, limits_file in LEVELS:
        try:
            shares[level] = share_of(limits_file)
            drops[level] = level_drops(folders[level], level)
        except (Miss, OSError, tomllib.TOMLDecodeError) as error:
            misses.append(str(error))

    for rail in RAILS:
        for level, _ in LEVELS:
            if level not in drops:
                continue
            drop = drops[level][rail]
            print(f"FIGURE ir_drop_{level}_{rail.lower()}_pct {drop:.3f}")
            if drop > shares[level]:
                misses.append(f"{rail} drop of the {level} is {drop:.3f}%, over its share of {shares[level]}%")
        if len(drops) == len(LEVELS):
            total = sum(drops[level][rail] for level, _ in LEVELS)
            print(f"FIGURE ir_drop_sum_{rail.lower()}_pct {total:.3f}")
            if total > TOTAL_LIMIT_PCT:
                misses.append(f"{rail} drop of lane and top is {total:.3f}% in all, over {TOTAL_LIMIT_PCT}%")

    for miss in misses:
        print(f"MISS {miss}")
    print("IR SPLIT FAIL" if misses else "IR SPLIT PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
