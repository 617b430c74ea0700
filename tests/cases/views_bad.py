#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_bad.py                    Damage that check_views must catch
# ----------------------------------------------------------------------
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the built views")
parser.add_argument("--top-views", required=True, help="views that the top was built on")
parser.add_argument("--bad", required=True, help="folder to write the damaged views to")
parser.add_argument("--sram", required=True, help="SRAM cell name")
args = parser.parse_args()

os.makedirs(os.path.join(args.bad, "top_views"), exist_ok=True)


def read(name):
    with open(os.path.join(args.views, name)) as source:
        return source.read()


def write(name, text):
    with open(os.path.join(args.bad, name), "w") as damaged:
        damaged.write(text)


def link(source, name):
    target = os.path.join(args.bad, name)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def pin_block(text, name):
    if text.startswith("library"):
        pattern = rf'^    pin\("{re.escape(name)}"\) \{{.*?^    \}}$'
    else:
        pattern = rf"^  PIN {re.escape(name)}$.*?^  END {re.escape(name)}$"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"views_bad: no pin {name}")
    return match


def scale(text, name, kinds, factor):
    match = pin_block(text, name)
    block = match.group(0)
    pattern = rf"((?:{'|'.join(kinds)})\([^)]*\) \{{.*?values\(\")([^\"]*)"
    damaged = re.sub(pattern, lambda values: values.group(1) + ",".join(
        f"{float(value) * factor:.5f}" for value in values.group(2).split(",")), block, flags=re.S)
    if damaged == block:
        sys.exit(f"views_bad: no {kinds} arc on {name}")
    return text[:match.start()] + damaged + text[match.end():]


def rename(text, name, new_name):
    match = pin_block(text, name)
    return text[:match.start()] + match.group(0).replace(name, new_name) + text[match.end():]


def move(text, name, dx):
    match = pin_block(text, name)

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT {x1 + dx:g} {y1:g} {x2 + dx:g} {y2:g} ;"

    return text[:match.start()] + re.sub(r"RECT\s+([-\d.\s]+?)\s*;", moved, match.group(0)) + text[match.end():]


# ==================================================================
# Top
# ==================================================================
# LEF: one pin moved by 5 um, one renamed, and the OVERLAP polygon
# widened to the whole die
lef = read("kylite_trg.lef")
lef = move(lef, "trig_word[0]", 5.0)
lef = rename(lef, "apb_psel", "apb_select")
overlap = re.search(r"(LAYER OVERLAP ;\s*POLYGON )([^;]*);", lef)
if not overlap:
    sys.exit("views_bad: no OVERLAP polygon")
lef = lef[:overlap.start(2)] + "0 0 2870 0 2870 2615 0 2615 " + lef[overlap.end(2):]
write("kylite_trg.lef", lef)

# Liberty: one setup arc and one clock-to-output arc scaled
liberty = read("kylite_trg_slow.lib")
liberty = scale(liberty, "pix_nw_data[0]", ["rise_constraint", "fall_constraint"], 1.5)
liberty = scale(liberty, "trig_word[0]", ["cell_rise", "cell_fall"], 1.2)
write("kylite_trg_slow.lib", liberty)

# GDS: one SRAM instance removed
layout = db.Layout()
layout.read(os.path.join(args.views, "kylite_trg.gds"))
top = layout.cell("kylite_trg")
sram = layout.cell(args.sram).cell_index()
for instance in top.each_inst():
    if instance.cell_index == sram:
        instance.delete()
        break
layout.write(os.path.join(args.bad, "kylite_trg.gds"))

link(os.path.join(args.views, "kylite_trg_slow.spef"), "kylite_trg_slow.spef")

# ==================================================================
# Partition
# ==================================================================
# LEF with one pin renamed, which also stands for a partition view that
# differs from the one the top was built on
lef = rename(read("trg_quadrant.lef"), "cand_done", "cand_finished")
write("trg_quadrant.lef", lef)
for name in os.listdir(args.top_views):
    if name != "trg_quadrant.lef":
        link(os.path.join(args.top_views, name), os.path.join("top_views", name))
write(os.path.join("top_views", "trg_quadrant.lef"), lef)

write("trg_quadrant_slow.lib", scale(read("trg_quadrant_slow.lib"), "cand_done", ["cell_rise", "cell_fall"], 1.2))
link(os.path.join(args.views, "trg_quadrant.gds"), "trg_quadrant.gds")

# SPEF with one net renamed
spef = read("trg_quadrant_slow.spef")
net = re.search(r"^\*D_NET (\S+)", spef, re.M).group(1)
spef = re.sub(rf"^\*D_NET {re.escape(net)} ", "*D_NET no_such_net ", spef, count=1, flags=re.M)
write("trg_quadrant_slow.spef", spef)
print(f"views_bad: damaged views in {args.bad}")
