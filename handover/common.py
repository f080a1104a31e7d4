import hashlib
import json
import os
import subprocess
import sys
import time


class Report:
    """Lines of a hand-off item, written out whether the item passes or fails."""

    def __init__(self, prefix, out):
        self.prefix = prefix
        self.out = out
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)

    def write(self, verdict):
        os.makedirs(os.path.dirname(os.path.abspath(self.out)), exist_ok=True)
        with open(self.out, "w") as handle:
            handle.write("\n".join([verdict] + self.lines).rstrip() + "\n")

    def fail(self, message):
        verdict = f"{self.prefix} FAIL: {message}"
        print(verdict)
        self.write(verdict)
        sys.exit(1)

    def passed(self, message=""):
        verdict = f"{self.prefix} PASS" + (f": {message}" if message else "")
        print(verdict)
        self.write(verdict)


def file_time(path):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(path)))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state(report):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        report.fail(f"cannot read the commit: {error}")
    if not status:
        return f"commit {head}, tree clean"
    untracked = sum(1 for line in status if line.startswith("??"))
    return f"commit {head}, tree not clean ({len(status) - untracked} changed, {untracked} untracked)"


def load_signoff(report, path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        report.fail(f"cannot read the sign-off report {path}: {error}")
    for key in ("version", "verdict", "checks", "figures", "inputs"):
        if key not in data:
            report.fail(f"{path} has no '{key}'")
    return data


def signoff_identity(report, path, data):
    """Where a sign-off output came from: its report's stamp, if any, and its input digests."""
    stamps = [f"{key} {data[key]}" for key in ("run", "run_id", "timestamp", "time", "date") if key in data]
    stamp = ", ".join(stamps) if stamps else f"no run id or time stamp in it, file written {file_time(path)}"
    changed = []
    for name, digest in data["inputs"].items():
        if not os.path.exists(name) or sha256(name) != digest:
            changed.append(name)
    inputs = (f"all {len(data['inputs'])} of its input files match this tree" if not changed else
              f"{len(changed)} of its {len(data['inputs'])} input files differ from this tree: "
              + ", ".join(changed[:5]))
    return [f"sign-off output: {os.path.dirname(path)} (signoff {data['version']}, verdict {data['verdict']})",
            f"  {stamp}",
            f"  {inputs}"], changed
