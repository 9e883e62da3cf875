#!/usr/bin/env python3
# ===========================================================================
# equiv_report.py : the registers that sign-off's equiv left undecided
# ===========================================================================
"""Usage: equiv_report.py SIGNOFF_DIR GOLD_NETLIST GATE_DATABASE OUT_FILE

Reads report.json and equiv/points.txt of one sign-off run and writes to
OUT_FILE, one a line, the registers whose next states that run's equiv
check left undecided. It stops with a line 'FAIL equiv_points: ...' and
exit 1 when:
- report.json is missing or can't be read, or has no equiv check;
- the report's input hashes of GOLD_NETLIST and GATE_DATABASE are missing
  or differ from those files (the report belongs to other netlists);
- an equiv item other than 'registers' did not pass, or the 'registers'
  item says anything but 'N of M registers' next states are undecided';
- equiv did not pass and points.txt is missing, or has a line that is not
  'undecided registers NAME', a name twice, or another count than N;
- equiv passed and points.txt names any point.
With equiv passed and nothing listed, OUT_FILE is left empty.
"""
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL equiv_points: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_hash(inputs, path):
    """The report's hash of PATH, its keys being relative to the project root."""
    wanted = os.path.realpath(path)
    for key, value in inputs.items():
        if os.path.realpath(key) == wanted:
            return value
    return None


def main():
    if len(sys.argv) != 5:
        fail("usage: equiv_report.py SIGNOFF_DIR GOLD_NETLIST GATE_DATABASE OUT_FILE")
    folder, gold, gate_db, out_file = sys.argv[1:]
    report_path = os.path.join(folder, "report.json")
    points_path = os.path.join(folder, "equiv", "points.txt")

    try:
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"sign-off's report {report_path} can't be read: {error}")
    if not isinstance(report, dict):
        fail(f"{report_path} holds no report")
    equiv = report.get("checks", {}).get("equiv")
    if not isinstance(equiv, dict) or "status" not in equiv:
        fail(f"{report_path} has no equiv check (not run in that sign-off)")

    inputs = report.get("inputs", {})
    for path in (gold, gate_db):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        recorded = input_hash(inputs, path)
        if recorded is None:
            fail(f"{report_path} names no hash of {path}, so it can't be tied to these netlists")
        if recorded != sha256(path):
            fail(f"{path} is not the file that sign-off compared ({report_path} has another hash)")

    count = None
    for item in equiv.get("items", []):
        name, status, text = item.get("name"), item.get("status"), item.get("text", "")
        if status == "pass":
            continue
        match = re.match(r"(\d+) of (\d+) registers' next states are undecided", text)
        if name != "registers" or not match:
            fail(f"sign-off's equiv item '{name}' is {status}: {text} "
                 "(only undecided register next states are stood in for)")
        count = int(match.group(1))
    if equiv["status"] != "pass" and count is None:
        fail(f"sign-off's equiv is {equiv['status']} with no undecided registers item")

    registers = []
    if os.path.isfile(points_path):
        with open(points_path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                match = re.fullmatch(r"undecided registers (\S+)", line)
                if not match:
                    fail(f"{points_path} line {number} is not an undecided register: {line!r}")
                if match.group(1) in registers:
                    fail(f"{points_path} names {match.group(1)} twice")
                registers.append(match.group(1))
    elif count is not None:
        fail(f"sign-off's list of undecided points {points_path} is missing")

    if count is None and registers:
        fail(f"{points_path} lists {len(registers)} undecided registers where sign-off's equiv passed")
    if count is not None and len(registers) != count:
        fail(f"{points_path} lists {len(registers)} undecided registers where the equiv item counts {count}")

    with open(out_file, "w", encoding="utf-8") as handle:
        handle.writelines(f"{name}\n" for name in registers)
    print(f"sign-off's equiv ({report_path}): status {equiv['status']}, "
          f"{len(registers)} undecided registers")


if __name__ == "__main__":
    main()
