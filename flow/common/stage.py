#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs or its command changed.

The stamp beside the outputs holds a digest of the command line, the named
environment variables and every input file, so dates play no part.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, variables):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in sorted(variables):
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="folder of the stamp and the log")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--env", dest="variables", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command")

    try:
        expected = digest(command, arguments.inputs, arguments.variables)
    except FileNotFoundError as missing:
        print(f"stage {arguments.name}: missing input {missing}", file=sys.stderr)
        return 1

    os.makedirs(arguments.dir, exist_ok=True)
    stamp = os.path.join(arguments.dir, f"{arguments.name}.stamp")
    log = os.path.join(arguments.dir, f"{arguments.name}.log")
    outputs_present = all(os.path.isfile(path) for path in arguments.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp, encoding="ascii") as stream:
            if stream.read().strip() == expected:
                print(f"stage {arguments.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {arguments.name}: running, log in {log}")
    start = time.time()
    with open(log, "w", encoding="utf-8") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"stage {arguments.name}: failed with exit code {result.returncode} after {seconds:.0f} s",
              file=sys.stderr)
        with open(log, encoding="utf-8", errors="replace") as stream:
            sys.stderr.write("".join(stream.readlines()[-30:]))
        return result.returncode
    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {arguments.name}: command ended without writing {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w", encoding="ascii") as stream:
        stream.write(expected + "\n")
    print(f"stage {arguments.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
