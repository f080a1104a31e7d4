import argparse
import os
import re
import sys


# Each edit is a piece of text, what replaces it and how often the kit deck must hold it, so that a
# kit update that moves one of these stops the check instead of leaving the lax deck in place. A
# piece ending in "=" stands for the whole line it starts.
# The diode flag goes to 0 and a layer's area counts only while no diode is joined at that layer.
# The floors replace the limits of Ant.b and Ant.d, and those markers are flattened to the top.
def edits(deck_folder, metal_floor, via_floor):
    return [
        ("area(d) > 0.16 ? 1 : 0", "0", 1),
        ("{ var =>", "{ 'd' => diode, var =>", 1),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
        ("script_dir =", f"  script_dir = '{deck_folder}'", 1),
        ("ant_b_ratio =", f"ant_b_ratio = {metal_floor!r}", 1),
        ("ant_d_ratio =", f"ant_d_ratio = {via_floor!r}", 1),
        ("ant_b.output(", "ant_b.flatten.output(", 1),
        ("ant_d.output(", "ant_d.flatten.output(", 1),
    ]


class DeckError(Exception):
    pass


def generate(kit_deck, out, deck_folder, metal_floor, via_floor):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        raise DeckError(f"cannot read the kit deck: {error}")

    missed = []
    for piece, replacement, expected in edits(deck_folder, metal_floor, via_floor):
        pattern = rf"^ *{re.escape(piece)}.*$" if piece.endswith("=") else re.escape(piece)
        text, found = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if found != expected:
            missed.append(f"{piece!r} found {found} times, expected {expected}")
    if missed:
        raise DeckError("the kit deck no longer matches: " + "; ".join(missed))

    with open(out, "w") as deck:
        deck.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_deck")
    parser.add_argument("out")
    parser.add_argument("--metal-floor", type=float, required=True)
    parser.add_argument("--via-floor", type=float, required=True)
    args = parser.parse_args()
    try:
        generate(args.kit_deck, args.out, os.path.dirname(os.path.abspath(args.kit_deck)),
                 args.metal_floor, args.via_floor)
    except DeckError as error:
        print(f"ANTENNA DECK FAIL: {error}")
        sys.exit(1)
    print(f"wrote {args.out}, floors {args.metal_floor:g} (metal) and {args.via_floor:g} (via)")


if __name__ == "__main__":
    main()
