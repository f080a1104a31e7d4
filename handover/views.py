import argparse
import os

from common import Report, file_time, git_state, load_signoff, sha256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of make views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--gds", required=True, help="final GDS of the GDS stage")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    report = Report("VIEWS", args.out)

    # EXPECTED FILES
    view = lambda name: os.path.join(args.views, name)
    items = [("GDS", view(f"{args.top}.gds")), ("LEF", view(f"{args.top}.lef")),
             ("netlist", view(f"{args.top}.v"))]
    items += [(f"Liberty {corner}", view(f"{args.top}_{corner}.lib")) for corner in args.corners]
    items += [(f"SPEF {corner}", view(f"{args.top}_{corner}.spef")) for corner in args.corners]
    items += [(f"SDC {mode}", view(f"{args.top}_{mode}.sdc")) for mode in args.modes]
    items.append(("final GDS", args.gds))
    same_netlist = os.path.normpath(args.netlist) == os.path.normpath(view(f"{args.top}.v"))
    if not same_netlist:
        items.append(("final netlist", args.netlist))
    missing = [path for _, path in items if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        report.add("Build the views once with make views THREADS=4.")
        report.fail(f"missing or empty: {', '.join(missing)}")

    # LISTING
    digests = {path: sha256(path) for _, path in items}
    width = max(len(path) for _, path in items)
    report.add(f"Hand-off views of {args.top} in {args.views}, with the final GDS and netlist.")
    report.add()
    report.add(f"{'view':<24} {'file':<{width}} {'bytes':>11}  {'written':<23}  sha256")
    for name, path in items:
        report.add(f"{name:<24} {path:<{width}} {os.path.getsize(path):>11}  {file_time(path):<23}  {digests[path]}")
    report.add()

    # AGAINST THE FINAL LAYOUT AND THE SIGN-OFF
    gds_view = view(f"{args.top}.gds")
    if digests[gds_view] != digests[args.gds]:
        report.fail(f"{gds_view} is not a copy of {args.gds}")
    report.add(f"{gds_view} is a copy of {args.gds}.")
    if same_netlist:
        report.add(f"The netlist view is the final netlist, written from the final layout database.")
    signed = {os.path.normpath(name): digest for name, digest in load_signoff(report, args.signoff)["inputs"].items()}
    gds_key = os.path.normpath(args.gds)
    if gds_key not in signed:
        report.add(f"The sign-off report lists no digest of {args.gds}.")
    elif signed[gds_key] == digests[args.gds]:
        report.add(f"{args.gds} is the GDS that the sign-off in {os.path.dirname(args.signoff)} checked.")
    else:
        report.fail(f"{args.gds} differs from the GDS that the sign-off checked")
    report.add(f"built at {git_state(report)}")
    report.passed(f"{len(items)} files")


if __name__ == "__main__":
    main()
