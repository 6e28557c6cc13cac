"""Run-time copy of a cell library's LEF in which the full adders' pins are
reached on M2 only.

FAx1 joins each pin's M1 to its M2 by V1 cuts inside the cell. The router
took the pins' M1 for access and dropped its own V1 beside those cuts, at
corner distances that the LEF's cut spacing allows and the kit's DRC deck
(V1.S.2, 23 nm) does not. The M1 of these pins becomes an obstruction, and
each inner V1 an obstruction 5 nm wider on every side."""

import argparse
import os
import re
import sys

CUT_MARGIN = 0.005


def rewrite_macro(lines):
    """Lines of one MACRO, with M1 and V1 moved to OBS from each pin that
    also has M2"""
    kept = []
    moved = {"M1": [], "V1": []}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = [line]
            continue
        if pin is not None:
            pin.append(line)
            if words == ["END", pin[0].split()[1]]:
                kept.extend(rewrite_pin(pin, moved))
                pin = None
            continue
        kept.append(line)
        if words[:1] == ["OBS"]:
            for name, rects in moved.items():
                if rects:
                    kept.append(f"    LAYER {name} ;\n")
                    kept.extend(rects)
    return kept


def rewrite_pin(lines, moved):
    """A pin's lines without its M1 and V1, which go to moved, if it has M2"""
    if not any(line.split() == ["LAYER", "M2", ";"] for line in lines):
        return lines
    kept = []
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in moved:
                continue
        elif words[:1] == ["RECT"] and layer in moved:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if layer == "V1":
                x0, y0, x1, y1 = x0 - CUT_MARGIN, y0 - CUT_MARGIN, x1 + CUT_MARGIN, y1 + CUT_MARGIN
            moved[layer].append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
            continue
        else:
            layer = None if words[:1] in (["END"], ["PORT"]) else layer
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=r"FAx1_ASAP7_75t_\w+")
    args = parser.parse_args()

    pattern = re.compile(args.cells)
    output = []
    macro = None
    rewritten = 0
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"] and pattern.fullmatch(words[1]):
                macro = [line]
                continue
            if macro is not None:
                macro.append(line)
                if words[:1] == ["END"] and len(words) == 2 and macro[0].split()[1] == words[1]:
                    output.extend(rewrite_macro(macro))
                    macro = None
                    rewritten += 1
                continue
            output.append(line)
    if rewritten == 0:
        print(f"{args.source}: no cell matches {args.cells}", file=sys.stderr)
        return 1
    # Written aside and renamed, since makes of two levels may ask for it
    # at once
    partial = f"{args.out}.{os.getpid()}"
    with open(partial, "w") as out:
        out.writelines(output)
    os.replace(partial, args.out)
    print(f"{args.out}: {rewritten} cells reached on M2 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
