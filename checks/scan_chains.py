import argparse
import sys

CHAIN_COUNT = 8


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


# Lines of the stitch script's chain file:
#   chain K FLOPS SCAN_IN_PIN SCAN_OUT_PIN
#   K INDEX FLOP CLOCK_ROOT [rise|fall]
#   lockup K INDEX LATCH        (ahead of flop INDEX; a lockup latch adds no shift cycle)
def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    declared = {}
    flops = {k: [] for k in range(CHAIN_COUNT)}
    latches = {k: 0 for k in range(CHAIN_COUNT)}
    seen = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit():
            chain = int(fields[1])
            if chain not in flops or chain in declared:
                fail(f"{where}: chain {chain} outside 0..{CHAIN_COUNT - 1} or declared twice")
            declared[chain] = int(fields[2])
        elif fields[0] == "lockup" and len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
            chain = int(fields[1])
            if chain not in declared or int(fields[2]) != len(flops[chain]):
                fail(f"{where}: lockup latch out of place")
            latches[chain] += 1
        elif len(fields) in (4, 5) and fields[0].isdigit() and fields[1].isdigit():
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            edge = fields[4] if len(fields) == 5 else "rise"
            if chain not in declared:
                fail(f"{where}: flop of chain {chain} before its 'chain' line")
            if position != len(flops[chain]):
                fail(f"{where}: chain {chain} position {position}, expected {len(flops[chain])}")
            if edge not in ("rise", "fall"):
                fail(f"{where}: clock edge '{edge}' is neither rise nor fall")
            if instance in seen:
                fail(f"{where}: {instance} listed twice")
            seen.add(instance)
            flops[chain].append((instance, edge, len(fields) == 5))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    for chain in range(CHAIN_COUNT):
        if chain not in declared:
            fail(f"chain {chain} is missing")
        if declared[chain] != len(flops[chain]) or not flops[chain]:
            fail(f"chain {chain} declares {declared[chain]} flops and lists {len(flops[chain])}")
    return flops, latches


# Shift cycles from the first rising clk edge that takes a bit in to the falling edge after which
# it shows at the output. Clock events are numbered R1=1, F1=2, R2=3 and so on: a flop takes its
# neighbour's bit at its next own edge, so a rising flop after a falling one (or the reverse)
# takes it half a cycle later, and two flops on the same edge a whole cycle later.
def shift_cycles(edges):
    event = 1 if edges[0] == "rise" else 2
    for before, after in zip(edges, edges[1:]):
        event += 2 if before == after else 1
    return (event + 1) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain file of the stitch script")
    parser.add_argument("--plusargs", help="write the expected shift cycles as simulator plusargs")
    args = parser.parse_args()

    flops, latches = read_chains(args.chains)
    cycles = []
    for chain in range(CHAIN_COUNT):
        edges = [edge for _, edge, _ in flops[chain]]
        cycles.append(shift_cycles(edges))
        falling = edges.count("fall")
        assumed = sum(1 for *_, given in flops[chain] if not given)
        notes = [f"{falling} on the falling edge"] if falling else []
        if latches[chain]:
            notes.append(f"{latches[chain]} lockup latches")
        if assumed:
            notes.append(f"{assumed} without an edge, taken as rising")
        print(f"chain {chain}: {len(edges)} flops, {cycles[-1]} shift cycles"
              + (f" ({', '.join(notes)})" if notes else ""))
    total = sum(len(flops[chain]) for chain in range(CHAIN_COUNT))
    lengths = [len(flops[chain]) for chain in range(CHAIN_COUNT)]
    print(f"{total} flops in {CHAIN_COUNT} chains, {min(lengths)} to {max(lengths)} long")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, count in enumerate(cycles):
                out.write(f"+chain_length{chain}={count}\n")


if __name__ == "__main__":
    main()
