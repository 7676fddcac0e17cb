#!/usr/bin/env python3
"""Content key of one flow stage: stage_key.py STAGE KEY VARS FILE...

The key is a SHA-256 over the given files and over the flow variables that
the stage reads, as the flow's variables.yaml assigns them to stages.
Variables that it does not list are the project's own and count for every
stage. KEY is rewritten only when the key changes, so make sees a new time
stamp only then.
"""
import hashlib
import os
import re
import sys

import yaml

# Make-internal and per-run variables, which would change the key without
# changing any result.
VOLATILE = {"RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V", "MAKEFLAGS", "MAKELEVEL", "MFLAGS", "MAKEOVERRIDES", "OLDPWD", "SHLVL", "_"}


def stage_variables(stage, assignments):
    table_path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(table_path) as table_file:
        table = yaml.safe_load(table_file)
    chosen = []
    for name, value in sorted(assignments.items()):
        if name in VOLATILE:
            continue
        stages = table.get(name, {}).get("stages")
        if stages and "All stages" not in stages and stage not in stages:
            continue
        chosen.append(f"{name}={value}")
    return chosen


def main():
    stage, key_path, vars_path, *files = sys.argv[1:]
    assignments = {}
    with open(vars_path) as vars_file:
        for line in vars_file:
            found = re.match(r"export (\w+)=(.*)$", line.rstrip("\n"))
            if found:
                assignments[found.group(1)] = found.group(2)

    digest = hashlib.sha256()
    for path in sorted(set(files)):
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as content:
            digest.update(hashlib.sha256(content.read()).digest())
    for line in stage_variables(stage, assignments):
        digest.update(line.encode() + b"\n")
    key = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(key_path):
        with open(key_path) as key_file:
            old = key_file.read()
    if key != old:
        with open(key_path, "w") as key_file:
            key_file.write(key)


if __name__ == "__main__":
    main()
