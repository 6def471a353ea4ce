#!/usr/bin/env python3
# Patched copy of the sources

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "model", "tests", "formal"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="folder of the patched copy")
    parser.add_argument("--spec", default="doc/interface.rst", help="specification that the copy names")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Copy the sources afresh
    tree = Path(args.tree)
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for source in SOURCES:
        path = Path(source)
        if not path.exists():
            sys.exit(f"eco_tree: missing source {source}")
        if path.is_dir():
            shutil.copytree(path, tree / path, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (tree / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, tree / path)

    # Apply each patch with no fuzz and no offset
    for patch in args.patches:
        print(f"eco_tree: applying {patch}")
        result = subprocess.run(["patch", "-p1", "-F", "0", "--batch", "--no-backup-if-mismatch", "-d", str(tree), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"eco_tree: {patch} does not apply:\n{result.stderr}")
        loose = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        if loose:
            sys.exit(f"eco_tree: {patch} applies only with an offset or fuzz: {loose[0]}")

    # Point the design's files at the copy, from the project's root
    design = json.loads((tree / "design.json").read_text())
    prefix = tree.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench["defines"] = [f'ZROP_CASES_DIR="{prefix}tests/cases/"']
    design["spec"] = args.spec
    design["model"] = prefix + design["model"]
    (tree / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    print(f"eco_tree: wrote {tree / 'design.json'}")


if __name__ == "__main__":
    main()
