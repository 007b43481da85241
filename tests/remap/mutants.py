#!/usr/bin/env python3
"""Mutants of the class remap, each run on the remap bench lines."""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

# The bench lines that set the remap, and the released floor line, which
# reads FLOOR back
RUN_PATTERNS = [r"\bfloor_readback\b", r"\+test=remap_", r"\+from="]


def parse_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) != 3 or len(fields[2]) < 4 or fields[2][0] != "s":
                sys.exit(f"{path}:{number}: expected NAME FILE s@OLD@NEW@")
            name, file, expression = fields
            delimiter = expression[1]
            parts = expression[2:].split(delimiter)
            if len(parts) != 3 or parts[2] != "" or not parts[0]:
                sys.exit(f"{path}:{number}: expected NAME FILE s{delimiter}OLD{delimiter}NEW{delimiter}")
            mutants.append((name, file, parts[0], parts[1]))
    names = [mutant[0] for mutant in mutants]
    if len(set(names)) != len(names) or "unmutated" in names:
        sys.exit(f"{path}: mutant names must be unique and not 'unmutated'")
    if not mutants:
        sys.exit(f"{path}: no mutants")
    return mutants


def select_runs(design):
    lines = design["bench"]["plusargs"]
    runs = []
    for pattern in RUN_PATTERNS:
        found = [(index, args) for index, args in enumerate(lines, 1) if re.search(pattern, args)]
        if not found:
            sys.exit(f"no bench line matches {pattern}")
        runs += [run for run in found if run not in runs]
    return sorted(runs)


# Copies the source and plants one change. Returns an error text when
# the change cannot be planted.
def plant(source, copy, file, old, new):
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    if file is None:
        return None
    path = os.path.join(copy, file)
    if not os.path.isfile(path):
        return f"{file} is not in the copy"
    with open(path) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        return f"'{old}' occurs {count} times in {file}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return None


# Runs one bench line and returns pass, fail (the bench's own verdict) or
# broken (no verdict: the copy did not compile, the run crashed or hung).
def run_line(command, files, args, log, cache, timeout):
    line = (command.replace("{files}", " ".join(shlex.quote(file) for file in files))
            .replace("{args}", args).replace("{log}", shlex.quote(log)).replace("{cache}", shlex.quote(cache)))
    try:
        status = subprocess.run(["bash", "-c", line], timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "broken"
    verdict = False
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            verdict = any(text.startswith(("BENCH PASS", "BENCH FAIL")) for text in handle)
    if status == 0 and verdict:
        return "pass"
    return "fail" if verdict else "broken"


def run_variant(name, arguments, runs, files):
    work = os.path.join(arguments.work, name)
    cache = os.path.join(work, "cache")
    results = {}
    for index, args in runs:
        log = os.path.join(work, f"run{index}.log")
        results[index] = run_line(arguments.run, files[name], args, log, cache, arguments.timeout)

    # each variant's compiled cache takes about 100 MB
    shutil.rmtree(cache, ignore_errors=True)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="copy of rtl/ and tb/, which each mutant copies again")
    parser.add_argument("--design", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", default=os.environ.get("REMAP_MUTANT_RUN"),
                        help="shell command of one run with {files} {args} {log} {cache}; exits 0 on a pass")
    parser.add_argument("--timeout", type=float, default=600)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if not arguments.run:
        sys.exit("no run command (--run or REMAP_MUTANT_RUN)")

    with open(arguments.design) as handle:
        design = json.load(handle)
    mutants = parse_list(arguments.list)
    runs = select_runs(design)
    for index, args in runs:
        print(f"run {index}: {args}")

    # bench files in the order of the design's own bench, each from the copy
    source = os.path.normpath(arguments.source)
    models = sorted(glob.glob("tb/models/*.sv"))
    relative = [os.path.normpath(file) for file in models + design["files"] + design["bench"]["files"]]
    for file in relative:
        if not os.path.isfile(os.path.join(source, file)):
            sys.exit(f"{file} is not in the copy {source}")

    os.makedirs(arguments.work, exist_ok=True)
    files = {}
    unplanted = {}
    for name, file, old, new in [("unmutated", None, None, None)] + mutants:
        copy = os.path.join(arguments.work, name, "src")
        error = plant(source, copy, file, old, new)
        if error:
            unplanted[name] = error
        files[name] = [os.path.join(copy, file) for file in relative]

    # unmutated copy first: a mutant cannot be caught against a failing bench
    results = run_variant("unmutated", arguments, runs, files)
    failing = [f"{index} {result}" for index, result in results.items() if result != "pass"]
    if failing:
        print(f"unmutated copy does not pass: runs {', '.join(failing)} (logs in {arguments.work}/unmutated)")
        return 1
    print("unmutated passes every run")

    planted = caught = survived = 0
    for name, file, old, new in mutants:
        if name in unplanted:
            print(f"{name} FAILS to plant: {unplanted[name]}")
            continue
        planted += 1
        results = run_variant(name, arguments, runs, files)
        failed = [str(index) for index, result in results.items() if result == "fail"]
        broken = [str(index) for index, result in results.items() if result == "broken"]
        if broken:
            print(f"{name} SURVIVED: runs {' '.join(broken)} gave no verdict (logs in {arguments.work}/{name})")
            survived += 1
        elif failed:
            print(f"{name} caught by runs {' '.join(failed)}")
            caught += 1
        else:
            print(f"{name} SURVIVED every run")
            survived += 1

    print(f"summary: {planted} planted, {caught} caught, {survived} survived, {len(unplanted)} failed to plant")
    return 0 if survived == 0 and not unplanted else 1


if __name__ == "__main__":
    sys.exit(main())
