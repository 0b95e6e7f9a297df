#!/usr/bin/env python3
"""Write the patched copy of the sources for release 1.1, or for a grade built from them

Copies rtl/, tb/, model/, tests/cases and design.json into the output folder (with --also-copy, more), applies the
patches of eco/patch/ in a fixed order and then those of --also-patch, and points the copy's design description at
the copied files. A file is rewritten only when its content changes.
"""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]
PATCHES = ["rtl.patch", "model.patch", "tb.patch", "design.patch"]


LABEL = "step-scale-src"


def fail(message):
    print(f"{LABEL}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the repository")
    parser.add_argument("--also-copy", action="append", default=[],
                        help="a further file or folder of the repository to copy, such as constraints")
    parser.add_argument("--also-patch", action="append", default=[],
                        help="a further patch, applied after those of eco/patch")
    parser.add_argument("--label", default="step-scale-src", help="name that the messages start with")
    args = parser.parse_args()
    global LABEL
    LABEL = args.label
    out = Path(args.out)
    if out.is_absolute():
        fail("give the folder relative to the repository, since the design description names it")

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch) / "src"
        work.mkdir()
        for name in COPIED + args.also_copy:
            source = ROOT / name
            if source.is_dir():
                (work / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copytree(source, work / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
            else:
                shutil.copy2(source, work / name)
        for name in [f"eco/patch/{name}" for name in PATCHES] + args.also_patch:
            patch = ROOT / name
            if not patch.is_file():
                fail(f"{name} is missing")
            if patch.stat().st_size == 0:
                continue  # an empty patch changes nothing
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(work),
                                     "-i", str(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{name} does not apply:\n{result.stdout}{result.stderr}")
            leftovers = list(work.rglob("*.rej")) + list(work.rglob("*.orig"))
            if leftovers:
                fail(f"{name} left {leftovers[0].name}")

        # The copy's design description names its files from the repository's root
        design_path = work / "design.json"
        design = json.loads(design_path.read_text())
        prefix = out.as_posix().rstrip("/")

        copied_tops = {"rtl", "tb", "model"} | {name.split("/", 1)[0] for name in args.also_copy}

        def moved(name):
            first = name.split("/", 1)[0]
            return f"{prefix}/{name}" if first in copied_tops else name

        design["files"] = [moved(name) for name in design["files"]]
        design["inc"] = [moved(name) for name in design["inc"]]
        design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
        design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
        design["model"] = moved(design["model"])
        if design.get("flow") and design["flow"].get("sdc"):
            design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
        for macro in design["macros"]:
            macro["model"] = [moved(name) for name in macro["model"]]
        design_path.write_text(json.dumps(design, indent=2) + "\n")

        # Bring the output folder to the new content, and drop what the copy no longer holds
        target = ROOT / out
        changed = 0
        new_files = {path.relative_to(work) for path in work.rglob("*") if path.is_file()}
        if target.exists():
            for path in sorted(target.rglob("*"), reverse=True):
                relative = path.relative_to(target)
                if path.is_file() and relative not in new_files:
                    path.unlink()
                    changed += 1
        for relative in sorted(new_files):
            source = work / relative
            destination = target / relative
            if destination.is_file() and filecmp.cmp(source, destination, shallow=False):
                continue
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)
            changed += 1
    print(f"{LABEL}: {out} holds the patched copy, {len(new_files)} files, {changed} changed")


if __name__ == "__main__":
    main()
