#!/usr/bin/env python3
"""Planted faults: draw mutated lines into the fault table, then check that the project's checks catch each one.

`planted.py draw --count N --seed S` appends rows to the table and never rewrites old ones.
`planted.py run` copies the tree once per active row, plants the fault and runs the checks of
its category; it fails unless every active row is caught.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/cases/planted_faults.csv"
FIELDS = ["id", "category", "file", "line", "original", "operator", "mutated", "status"]

TARGETS = {
    "rtl": "rtl/*.sv",
    "compiler": "tools/nxc/*.py",
    "constraints": "constraints/nx_top.lpf",
}

# Operators by category: name, pattern, replacement. Each applies to the first match in the line.
OPERATORS = {
    "rtl": [
        ("equal to unequal", r"(?<![=!<>])==(?!=)", "!="),
        ("unequal to equal", r"!=(?!=)", "=="),
        ("and to or", r"&&", "||"),
        ("or to and", r"\|\|", "&&"),
        ("less to less-or-equal", r"(?<=\w|\)|\]) < (?=[\w(])", " <= "),
        ("greater to greater-or-equal", r"(?<=\w|\)|\]) > (?=[\w(])", " >= "),
        ("one to zero", r"1'b1", "1'b0"),
        ("zero to one", r"1'b0", "1'b1"),
        ("increment by two", r"\+ 1(?![\d'])", "+ 2"),
        ("decrement by two", r"- 1(?![\d'])", "- 2"),
        ("drop inversion", r"(?<![~!=<>])[~!](?=[\w(])", ""),
    ],
    "compiler": [
        ("equal to unequal", r"==", "!="),
        ("unequal to equal", r"!=", "=="),
        ("and to or", r"\band\b", "or"),
        ("or to and", r"\bor\b", "and"),
        ("less to less-or-equal", r" < ", " <= "),
        ("less-or-equal to less", r" <= ", " < "),
        ("greater to greater-or-equal", r" > ", " >= "),
        ("increment by two", r"\+ 1\b", "+ 2"),
        ("decrement by two", r"- 1\b", "- 2"),
        ("true to false", r"\bTrue\b", "False"),
    ],
    "constraints": [
        ("halve a clock constraint", r'(FREQUENCY PORT "\w+" )(\d+)', None),
        ("differential output to single-ended", r"IO_TYPE=LVDS(?= |;)", "IO_TYPE=LVCMOS25"),
        ("true pin to its complement", r'SITE "([A-Z]+)(\d+)"', None),
        ("3.3 V bank to 2.5 V", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ],
}

SKIP_LINE = {
    "rtl": re.compile(r"^\s*(//|`|import|module|endmodule|parameter|localparam|input|output|logic|typedef|package)"),
    "compiler": re.compile(r'^\s*(#|"""|import|from|def |class )'),
    "constraints": re.compile(r"^\s*(#|$)"),
}


def mutate(category, operator, line):
    for name, pattern, replacement in OPERATORS[category]:
        if name != operator:
            continue
        if replacement is not None:
            return re.sub(pattern, replacement, line, count=1)
        if operator == "halve a clock constraint":
            return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) // 2), line, count=1)
        if operator == "true pin to its complement":
            return complement_site(line)
    raise ValueError(f"unknown operator {operator}")


def complement_site(line):
    import json
    iodb = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
    package = iodb["packages"]["CABGA554"]
    by_place = {(v["row"], v["col"], v["pio"]): k for k, v in package.items()}
    site = re.search(r'SITE "(\w+)"', line).group(1)
    place = package[site]
    other = {"A": "B", "B": "A", "C": "D", "D": "C"}[place["pio"]]
    partner = by_place.get((place["row"], place["col"], other))
    return line.replace(f'SITE "{site}"', f'SITE "{partner}"') if partner else line


def candidates(category):
    import glob
    found = []
    for path in sorted(glob.glob(TARGETS[category])):
        for number, line in enumerate(open(path).read().splitlines(), 1):
            if SKIP_LINE[category].match(line):
                continue
            for name, pattern, _ in OPERATORS[category]:
                if re.search(pattern, line):
                    found.append((path, number, line, name))
    return found


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def save(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, categories):
    rows = load()
    chooser = random.Random(seed + len(rows))
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    for index in range(count):
        category = categories[index % len(categories)]
        pool = [c for c in candidates(category) if (c[0], str(c[1]), c[3]) not in taken]
        path, number, line, operator = chooser.choice(pool)
        mutated = mutate(category, operator, line)
        if mutated == line:
            continue
        rows.append({"id": f"F{len(rows) + 1:02d}", "category": category, "file": path, "line": number,
                     "original": line.strip(), "operator": operator, "mutated": mutated.strip(), "status": ""})
        taken.add((path, str(number), operator))
        print(f"drew F{len(rows):02d}: {path}:{number} {operator}")
    save(rows)


def checks(category, tree, build):
    python = sys.executable
    # The checks of a category run in order until one fails. The unit runs stop at their
    # first failure, so they go before the smoke scenario, whose build takes longer.
    if category == "rtl":
        return [["make", "-C", tree, "lint"],
                [python, "flow/run_unit.py", "--fail-fast", "--build", f"{build}/unit"],
                [python, "tb/run_tb.py", "smoke_short", "--sim", "verilator", "--build", f"{build}/tb"]]
    if category == "compiler":
        return [[python, "-m", "pytest", "-q", "-x", "tests/test_compiler.py"]]
    return [[python, "flow/check_constraints.py"]]


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    lines = open(path).read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        # A line that edits above it have moved is followed if it is still there exactly once
        matches = [index + 1 for index, line in enumerate(lines) if line.strip() == row["original"]]
        if len(matches) != 1:
            return False
        print(f"note {row['id']}: {row['file']}:{row['line']} moved to line {matches[0]}")
        number = matches[0]
    indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["mutated"]
    open(path, "w").write("\n".join(lines))
    return True


def run(build, only):
    rows = [row for row in load() if not row["status"] and (not only or row["id"] in only)]
    if not rows:
        sys.exit("planted: no active rows in the fault table")
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    caught = missed = 0
    for row in rows:
        tree = os.path.abspath(os.path.join(build, row["id"]))
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            os.makedirs(os.path.dirname(os.path.join(tree, name)) or tree, exist_ok=True)
            shutil.copy2(name, os.path.join(tree, name))
        if not plant(row, tree):
            print(f"MISS {row['id']}: line {row['file']}:{row['line']} is gone, update the fault table")
            missed += 1
            continue
        env = dict(os.environ, PYTHONPATH=os.path.join(tree, "tools"))
        failed_check = None
        for command in checks(row["category"], tree, os.path.join(tree, "build")):
            log = os.path.join(build, f"{row['id']}.log")
            with open(log, "a") as f:
                result = subprocess.run(command, cwd=tree, env=env, stdout=f, stderr=subprocess.STDOUT,
                                        timeout=1800)
            if result.returncode != 0:
                failed_check = " ".join(command[:3])
                break
        if failed_check:
            caught += 1
            print(f"ok   {row['id']} caught by {failed_check}")
        else:
            missed += 1
            print(f"MISS {row['id']}: {row['file']}:{row['line']} {row['operator']} passed every check")
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command")
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--categories", default="rtl,compiler,constraints")
    r = sub.add_parser("run")
    r.add_argument("--build", required=True)
    r.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.categories.split(","))
    elif args.command == "run":
        os.makedirs(args.build, exist_ok=True)
        run(args.build, set(args.ids))
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
