#!/usr/bin/env python3
"""Copy the RTL, the testbench and design.json, apply one or more patches to the copy in order, and
point the copy's design.json at the copied files."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"ECO SOURCE FAIL: {patch} does not apply cleanly to this checkout")

    # Sources and bench files move into the copy; data, model and documents stay where they are.
    design = json.loads((out / "design.json").read_text())
    moved = lambda name: str(out / name) if name.startswith(("rtl/", "tb/")) else name
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "rtl.f").write_text("\n".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
