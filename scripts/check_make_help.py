#!/usr/bin/env python3
"""Holds make help to the phony targets of the Makefile and its includes."""

import argparse
import os
import re
import subprocess
import sys

# run only by other targets
EXEMPT = {
    "help": "prints the list itself",
    "eco-design-file": "writes the description that eco-design compares and eco-design-update copies",
    "views-run": "records the views' layout run, so that views and views-files rebuild on a new one",
    "power-modes-table": "the gated job that power-modes starts",
    "power-modes-open": "the gates-open reference job that power-modes starts",
}


def make(makefile, *arguments):
    # The check may itself run under make, whose flags and command-line variables would leak in.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["LC_ALL"] = "C"
    return subprocess.run(["make", "--no-print-directory", "-f", makefile, *arguments], capture_output=True,
                          text=True, env=environment)


def phony_targets(makefile):
    # make -q exits 1 for a target that is out of date, which help always is.
    done = make(makefile, "-r", "-p", "-q", "help")
    if done.returncode not in (0, 1):
        sys.exit(f"HELP CHECK FAIL: make could not read {makefile}: {done.stderr.strip()}")
    phony = set()
    ruled = set()
    for block in done.stdout.split("\n\n"):
        lines = [line for line in block.split("\n") if line]
        if not lines or lines[0] == "# Not a target:":
            continue
        head = next((line for line in lines if not line.startswith("#")), "")
        match = re.match(r"([^\s:#=]+):(?![=:])\s*(.*)$", head)
        if not match:
            continue
        name, prerequisites = match.groups()
        if name == ".PHONY":
            phony.update(prerequisites.split())
        elif prerequisites or any(line.startswith("#  recipe to execute") for line in lines):
            ruled.add(name)
    if not phony:
        sys.exit(f"HELP CHECK FAIL: no .PHONY line in the database of {makefile}")
    return phony, ruled


def listed_targets(makefile):
    done = make(makefile, "help")
    if done.returncode != 0:
        sys.exit(f"HELP CHECK FAIL: make help exited {done.returncode}: {done.stderr.strip()}")
    listed = set()
    for line in done.stdout.splitlines():
        command = re.split(r"\s{2,}", line.strip(), maxsplit=1)[0]
        words = [word for word in re.split(r"[\s,]+", command) if word]
        if words[:1] != ["make"]:
            continue
        listed.update(word for word in words[1:] if "=" not in word)
    if not listed:
        sys.exit("HELP CHECK FAIL: make help printed no line that starts with make")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--makefile", default="Makefile")
    makefile = parser.parse_args().makefile

    phony, ruled = phony_targets(makefile)
    targets = phony & ruled
    listed = listed_targets(makefile)
    problems = []
    for name in sorted(targets - listed - EXEMPT.keys()):
        problems.append(f"{name} is a phony target that make help does not list")
    for name in sorted(listed - targets):
        problems.append(f"make help lists {name}, which is no phony target with a rule")
    for name in sorted(EXEMPT.keys() - targets):
        problems.append(f"{name} is exempt but is no phony target with a rule")

    if unruled := sorted(phony - ruled):
        print(f"note: declared phony without a rule, not counted: {' '.join(unruled)}")
    for problem in problems:
        print(f"HELP CHECK ERROR {problem}")
    if problems:
        print(f"HELP CHECK FAIL: {len(problems)} problems")
        return 1
    print(f"HELP CHECK PASS: {len(targets & listed)} targets listed, {len(EXEMPT)} internal ones exempt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
