#!/usr/bin/env python3
"""Copy the RTL, the testbench and design.json, apply one or more patches to the copy in order, and
point the copy's design.json at the copied files."""
import argparse
import fcntl
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


def digest(paths):
    """The inputs' digests in the form of sha256sum."""
    lines = []
    for path in paths:
        lines.append(f"{hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()}  {path}\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append", help="applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("--stamp", help="digest file of the inputs: the copy is made again only when they change")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stamp records")
    args = parser.parse_args()

    if not args.stamp:
        copy(args)
        return
    # Parallel make runs reach the same copy from several rules, so the check and the copy hold a lock.
    stamp = pathlib.Path(args.stamp)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    with open(stamp.with_suffix(".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        wanted = digest(args.inputs)
        if stamp.exists() and stamp.read_text() == wanted and (pathlib.Path(args.out) / "design.json").exists():
            return
        copy(args)
        stamp.write_text(wanted)


def copy(args):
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
