#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order_bad.py                Damage that pin_table must catch
# ----------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of trg_quadrant")
parser.add_argument("damaged", help="copy to write")
args = parser.parse_args()

text = open(args.lef).read()


def pin_block(name):
    pattern = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pin_order_bad: no pin {name}")
    return match


def shift(name, dx, dy):
    global text
    match = pin_block(name)

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"

    block = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", moved, match.group(0))
    text = text[:match.start()] + block + text[match.end():]


# Horizontal pair broken: the output moves onto the free track, two
# tracks from its input
shift("xh_out_pix[0]", 0.0, 0.68)

# Diagonal input gone, so its output has no partner
match = pin_block("xd_in_pers[0]")
text = text[:match.start()] + text[match.end():]

# Configuration pin off its track
shift("cfg_gain[0]", 0.1, 0.0)

open(args.damaged, "w").write(text)
print(f"pin_order_bad: wrote {args.damaged}")
