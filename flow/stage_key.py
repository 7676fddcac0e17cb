#!/usr/bin/env python3
"""Content key of one flow stage: stage_key.py STAGE KEY VARS FILE...

The key is a SHA-256 over the given files and over the flow variables that
the stage reads, as the flow's variables.yaml assigns them to stages. Of the
variables that it does not list, only those that the project's settings name
(flow/config.mk and the tool include) count, for every stage: the rest of the
environment, such as a THREADS given on make's command line, changes no
result. KEY is rewritten only when the key changes, so make sees a new time
stamp only then.
"""
import hashlib
import os
import re
import sys

import yaml

# The flow's globs of its own results folder, which change once a stage has
# written its files and would key every stage anew, and make's thread count,
# which the flow keys as NUM_CORES.
VOLATILE = {"RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V", "THREADS"}

PROJECT_SETTINGS = ["flow/config.mk", "tools/tools.mk"]


def project_names():
    names = set()
    for path in PROJECT_SETTINGS:
        with open(path) as settings:
            names.update(re.findall(r"\b[A-Z][A-Z0-9_]+\b", settings.read()))
    return names


def stage_variables(stage, assignments):
    table_path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(table_path) as table_file:
        table = yaml.safe_load(table_file)
    own = project_names()
    chosen = []
    for name, value in sorted(assignments.items()):
        if name in VOLATILE:
            continue
        if name in table:
            stages = table[name].get("stages")
            if stages and "All stages" not in stages and stage not in stages:
                continue
        elif name not in own:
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
