#!/usr/bin/env python3
# ============================================================================
# stamp_check.py : stage stamps as a fresh make computes them
# ============================================================================
"""Check that a fresh make computes every stage stamp as it is stored.

A stage is redone when the content stamp of its inputs changes
(flow/common/stamp.py). A stamp whose input list depends on when make was
started (a list expanded while make reads its files, before the files it
names are built) is written one way by the make that builds the stage and
computed another way by the next make, which then builds the stage again.

This script asks make what it would run for the given targets (make -n),
takes every stamp.py command from that, runs each into a scratch file in
place of the stored stamp, and compares the two. Arguments are passed to
make as they are (targets, -C DIR, -f FILE, VAR=VALUE).

Exit 0 when every stamp equals the stored one, 1 when one differs, 2 when
the check cannot run: make -n fails, no stamp command is found, a stored
stamp is missing, or stamp.py fails.
"""

import os
import re
import shlex
import subprocess
import sys
import tempfile

STAMP_COMMAND = re.compile(r"(?P<head>.*?\bstamp\.py)\s+(?P<stamp>\S+)(?P<tail>.*)$")


def make_dir(args):
    """The folder that make runs in, from -C DIR among the arguments."""
    folder = "."
    for index, arg in enumerate(args):
        if arg == "-C" and index + 1 < len(args):
            folder = os.path.join(folder, args[index + 1])
        elif arg.startswith("-C") and len(arg) > 2:
            folder = os.path.join(folder, arg[2:])
    return folder


def stamp_commands(args):
    result = subprocess.run(["make", "-n", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make -n {' '.join(args)} failed:\n{result.stderr.strip()}")
    joined = re.sub(r"\\\n", " ", result.stdout)
    commands = []
    for line in joined.splitlines():
        line = line.strip().lstrip("@")
        match = STAMP_COMMAND.match(line)
        if match:
            commands.append(match)
    return commands


def main(args):
    if not args:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder = make_dir(args)
    try:
        commands = stamp_commands(args)
    except (OSError, RuntimeError) as error:
        print(f"stamp_check: ERROR: {error}")
        return 2
    if not commands:
        print(f"stamp_check: ERROR: make -n {' '.join(args)} runs no stamp.py command")
        return 2
    differ = []
    with tempfile.TemporaryDirectory() as scratch:
        for index, match in enumerate(commands):
            stamp = match.group("stamp")
            stored = os.path.join(folder, stamp)
            if not os.path.isfile(stored):
                print(f"stamp_check: ERROR: stored stamp {stamp} is missing")
                return 2
            fresh = os.path.join(scratch, f"{index}.stamp")
            command = f"{match.group('head')} {shlex.quote(fresh)}{match.group('tail')}"
            run = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True)
            if run.returncode != 0 or not os.path.isfile(fresh):
                print(f"stamp_check: ERROR: {stamp}: {(run.stderr or run.stdout).strip()}")
                return 2
            with open(stored) as handle:
                old = handle.read().splitlines()
            with open(fresh) as handle:
                new = handle.read().splitlines()
            if old == new:
                print(f"same    {stamp}")
                continue
            differ.append(stamp)
            print(f"DIFFERS {stamp}")
            for line in sorted(set(old) - set(new)):
                print(f"          stored only: {line}")
            for line in sorted(set(new) - set(old)):
                print(f"          fresh only:  {line}")
    if differ:
        print(f"stamp_check: FAIL: {len(differ)} of {len(commands)} stamps differ "
              f"from a fresh make's: {', '.join(differ)}")
        return 1
    print(f"stamp_check: PASS: {len(commands)} stamps equal a fresh make's")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
