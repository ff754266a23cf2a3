#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

Usage: by_content.py NAME OUTPUT -- INPUT... -- COMMAND...
"""

import glob
import hashlib
import os
import subprocess
import sys


def digest(patterns):
    files = sorted({path for pattern in patterns for path in glob.glob(pattern) if os.path.isfile(path)})
    if not files:
        sys.exit(f"by_content: no input matches {' '.join(patterns)}")
    total = hashlib.sha256()
    for path in files:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    arguments = sys.argv[1:]
    if arguments.count("--") != 2 or len(arguments) < 6:
        sys.exit(__doc__)
    first = arguments.index("--")
    second = arguments.index("--", first + 1)
    name, output = arguments[:first]
    inputs, command = arguments[first + 1:second], arguments[second + 1:]

    stamp = os.path.join("build", "stamps", name + ".sha256")
    current = digest(inputs)
    if os.path.exists(output) and os.path.exists(stamp) and open(stamp).read().strip() == current:
        print(f"{name}: inputs unchanged, {output} kept")
        return 0

    # Files from a checkout are newer than the kept results, so make would redo every stage.
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    if not os.path.exists(output):
        sys.exit(f"{name}: the command ended without writing {output}")
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
