#!/usr/bin/env python3
"""Database chain of both flows, read from a dry run of a clean build."""
import argparse
import os
import re
import subprocess
import sys

LEVEL = re.compile(r"DESIGN_CONFIG=\S*/flow/(plane|compositor)/config\.mk")
RUN_SCRIPT = re.compile(r"RUN_SCRIPT=(\S+)")
VARIABLE = re.compile(r"\b(ECO_INPUT|ECO_OUTPUT|TIMING_STEP)=(\S+)")
COPY = re.compile(r"^cp (\S+)/(plane|compositor)/base/(\w+)\.odb \S+/(plane|compositor)/base/(\w+)\.odb$")
ROUTER_TARGETS = {"do-route", "do-5_2_route"}


def dry_run(root, target):
    env = dict(os.environ, HOME=os.environ.get("HOME", "/tmp"))
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "-C", root, target],
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        sys.exit(f"stage order: make -n {target} failed:\n{result.stderr}")
    lines = []
    pending = ""
    for line in result.stdout.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        # Each command of a shell line is judged on its own
        lines.extend(" ".join(command.split()) for command in (pending + line).split(";"))
        pending = ""
    return lines


def script_databases(path, variables):
    """The database that a run script loads and the one that it writes, with its names resolved."""
    with open(path) as script:
        text = script.read()
    names = {}
    for name, env in re.findall(r"^set (\w+) \[file rootname \$::env\((\w+)\)\]", text, re.M):
        names[name] = env

    def resolve(word):
        word = re.sub(r"\.odb$", "", word)
        match = re.fullmatch(r"\$(\w+)", word) or re.fullmatch(r"\$::env\((\w+)\)", word)
        if not match:
            return word
        env = names.get(match.group(1), match.group(1))
        if env not in variables:
            sys.exit(f"stage order: {path} reads {env}, which its command does not set")
        return re.sub(r"\.odb$", "", variables[env])

    loads = re.findall(r"^load_design (\S+) ", text, re.M)
    writes = re.findall(r"^\s*orfs_write_db \$::env\(RESULTS_DIR\)/(\S+)$", text, re.M)
    if len(loads) != 1:
        sys.exit(f"stage order: {path} has {len(loads)} load_design lines, not one")
    return resolve(loads[0]), [resolve(word) for word in writes]


def check(root, lines):
    current = {}
    finished = set()
    steps = 0
    faults = []
    for line in lines:
        level_match = LEVEL.search(line)
        copy = COPY.match(line)
        if copy:
            level, source, target = copy.group(2), copy.group(3), copy.group(5)
            reads, writes, what = source, [target], f"copy of {source}.odb to {target}.odb"
        elif level_match:
            level = level_match.group(1)
            tokens = set(line.split())
            variables = dict(VARIABLE.findall(line))
            script = RUN_SCRIPT.search(line)
            if tokens & ROUTER_TARGETS:
                current[level] = {"5_2_route", "5_route"}
                steps += 1
                continue
            if "do-finish" in tokens:
                reads, writes, what = "5_route", ["6_final"], "finish"
                finished.add(level)
            elif script:
                path = re.sub(r"^/mnt/compositor/", root + "/", script.group(1))
                reads, writes = script_databases(path, variables)
                # Extraction steps write parasitics only
                if os.path.basename(path) == "extract.tcl" or variables.get("TIMING_STEP") == "extract":
                    writes = []
                what = os.path.basename(path) + "".join(f" {key}={value}" for key, value in sorted(variables.items()))
            else:
                continue
        else:
            continue
        steps += 1
        if level not in current:
            faults.append(f"{level}: {what} reads {reads}.odb before the router has written a database")
        elif reads not in current[level]:
            faults.append(f"{level}: {what} reads {reads}.odb, but the last database written is "
                          f"{' or '.join(sorted(current[level]))}.odb")
        if writes:
            current[level] = set(writes)
        print(f"{level:10} {what:60} reads {reads}.odb" + (f", writes {', '.join(writes)}.odb" if writes else ""))
    for level in ("plane", "compositor"):
        if level not in finished:
            faults.append(f"{level}: the dry run has no finish step")
    return steps, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("--target", default="compositor-finish")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    steps, faults = check(root, dry_run(root, args.target))
    if steps == 0:
        sys.exit("stage order: the dry run lists no stage")
    for fault in faults:
        print("stage order: FAIL " + fault)
    if faults:
        return 1
    print(f"stage order: PASS, {steps} steps, each reading the database that the step before it wrote")
    return 0


if __name__ == "__main__":
    sys.exit(main())
