import argparse
import os
import sys

from common import Report, file_time, git_state, load_signoff, signoff_identity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off output read")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("items", nargs="+", help="hand-off item files")
    args = parser.parse_args()
    report = Report("HANDOVER", args.out)

    # Each item opens with its verdict and a paragraph that stands alone.
    excerpts = []
    for path in args.items:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            report.fail(f"cannot read {path}: {error}")
        if not lines or " PASS" not in lines[0]:
            report.fail(f"{path}: {lines[0] if lines else 'empty'}")
        body = []
        for line in lines[1:]:
            if not line.strip() and len(body) > 1:
                break
            body.append(line)
        excerpts.append((path, lines[0], body))

    report.add(f"Hand-off items, built at {git_state(report)}")
    identity, _ = signoff_identity(report, args.signoff, load_signoff(report, args.signoff))
    for line in identity:
        report.add(line)
    for title, path in (("final layout", args.def_file), ("final GDS", args.gds)):
        if not os.path.isfile(path):
            report.fail(f"no {title} {path}")
        report.add(f"{title}: {path}, written {file_time(path)}")
    report.add(f"views: {args.views}, netlist {args.netlist}")
    for path, verdict, body in excerpts:
        report.add()
        report.add(f"{path}: {verdict}")
        for line in body:
            report.add(f"  {line}" if line else "")
    report.passed(f"{len(excerpts)} items")


if __name__ == "__main__":
    sys.exit(main())
