#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...

The digest of every input file's content and of the command line is kept in
build/stamps/NAME.sha256. The command runs when the digest differs, when an output
is missing, or when the last run failed. File dates are never looked at.
"""
import hashlib
import os
import subprocess
import sys


def main(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit("usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...")
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, bucket = [], [], None
    for item in options:
        if item == "--in":
            bucket = inputs
        elif item == "--out":
            bucket = outputs
        elif bucket is None:
            sys.exit(f"stage.py: unexpected argument {item}")
        else:
            bucket.append(item)

    digest = hashlib.sha256()
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: {name}: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    digest.update("\0".join(command).encode())
    value = digest.hexdigest()

    stamp_dir = os.path.join("build", "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, name + ".sha256")
    previous = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if previous == value and all(os.path.exists(path) for path in outputs):
        print(f"stage {name}: inputs unchanged, kept")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {name}: running")
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage.py: {name}: outputs not written: {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
