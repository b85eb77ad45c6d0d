#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME [--replay-failure] --in FILE... [--out FILE...] -- COMMAND...

The digest of every input file's content and of the command line is kept in
build/stamps/NAME.sha256. The command runs when the digest differs, when an output
is missing, or when the last run failed. File dates are never looked at.

With --replay-failure the command is taken to be deterministic (a place and route of
a fixed seed). A run that fails but writes every output is then recorded with its
exit status, and a later call with the same digest and every output present runs
nothing and exits with that status again, saying so. Its outputs are removed before it runs, and
a failure that leaves an output missing, or a run stopped by a signal, is never
recorded.
"""
import hashlib
import os
import subprocess
import sys


def main(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit("usage: stage.py NAME [--replay-failure] --in FILE... [--out FILE...] -- COMMAND...")
    split = argv.index("--")
    name, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, bucket = [], [], None
    replay_failure = False
    for item in options:
        if item == "--replay-failure":
            replay_failure = True
        elif item == "--in":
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
    previous = open(stamp).read().split() if os.path.exists(stamp) else []
    outputs_present = all(os.path.exists(path) for path in outputs)
    if previous == [value] and outputs_present:
        print(f"stage {name}: inputs unchanged, kept")
        return 0
    if (replay_failure and len(previous) == 3 and previous[0] == value
            and previous[1] == "failed" and outputs_present):
        print(f"stage {name}: inputs unchanged, the last run failed with status "
              f"{previous[2]}; not run again")
        return int(previous[2])

    if os.path.exists(stamp):
        os.remove(stamp)
    if replay_failure:
        # a recorded failure's outputs must be its own, never an earlier run's
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
    print(f"stage {name}: running")
    result = subprocess.run(command)
    missing = [path for path in outputs if not os.path.exists(path)]
    if result.returncode != 0:
        # a run stopped by a signal (a time-out or an interrupt) is never recorded
        if replay_failure and result.returncode > 0 and not missing:
            with open(stamp, "w") as handle:
                handle.write(f"{value} failed {result.returncode}\n")
        return result.returncode
    if missing:
        sys.exit(f"stage.py: {name}: outputs not written: {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
