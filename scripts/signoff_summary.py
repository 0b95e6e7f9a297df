#!/usr/bin/env python3
"""State of each configuration after make signoff, against the open items of signoff/pending."""

import argparse
import fnmatch
import os
import sys

STATES = ("PASS", "FAIL")


def read_pending(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                raise SystemExit("signoff-summary: FAIL %s line %d has a key and no reason" % (path, number))
            rows[parts[0]] = parts[1]
    return rows


def read_steps(path):
    steps = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            parts = text.split()
            if len(parts) != 2 or parts[1] not in STATES:
                raise SystemExit("signoff-summary: FAIL cannot read line %d of %s: %r" % (number, path, text))
            steps.append((parts[0], parts[1]))
    return steps


def listed(rows, config, step):
    key = "%s/%s" % (config, step)
    return any(":" not in pattern and fnmatch.fnmatchcase(key, pattern) for pattern in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--state", required=True, help="folder of CONFIG.txt files, a step and PASS or FAIL a line")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    print("signoff-summary: %d project rows in %s" % (sum(":" not in key for key in rows), args.pending))

    # Judge each configuration
    unlisted = 0
    used = set()
    for config in args.configs:
        path = os.path.join(args.state, config + ".txt")
        if not os.path.isfile(path):
            print("signoff: %s FAIL, no record of its steps in %s" % (config, path))
            unlisted += 1
            continue
        steps = read_steps(path)
        if not any(step == "signoff" for step, _ in steps):
            steps.append(("signoff", "FAIL"))
        failed = [step for step, state in steps if state == "FAIL"]
        open_steps = [step for step in failed if listed(rows, config, step)]
        used.update("%s/%s" % (config, step) for step in open_steps)
        missing = [step for step in failed if step not in open_steps]
        if missing:
            unlisted += 1
            print("signoff: %s FAIL, not listed in %s: %s" % (config, args.pending, " ".join(missing)))
        elif open_steps:
            print("signoff: %s open, every failure listed in %s: %s" % (config, args.pending, " ".join(open_steps)))
        else:
            print("signoff: %s PASS, %d steps" % (config, len(steps)))

    # Rows of the project that nothing failed under
    for key in sorted(rows):
        if ":" in key:
            continue
        config = key.split("/", 1)[0]
        if config in args.configs and not any(fnmatch.fnmatchcase(item, key) for item in used):
            print("signoff-summary: FAIL row %s of %s has no failure under it and must go" % (key, args.pending))
            unlisted += 1

    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
