#!/usr/bin/env python3
"""Top outline from the link abstract, as make variables for the floorplan."""
import math
import sys

# Margins and bands in um
MARGIN_X = 1.296
MARGIN_Y = 1.08
CHANNEL_MIN = 10.0
SOUTH_STRIP = 5.4
BAND = 70.2

# Grids: M5 tracks for the link pins, placement sites and rows for the core edges
TRACK = 0.048
SITE = 0.054
ROW = 0.27

# The H-tree's rows to the link clock pins run on M6, double spaced, between the links' north
# edge and the band's first M6 strap pair (flow/iqr_top/pdn.tcl: 0.288 um wide, 5.4 um pitch,
# 0.513 um offset, centres from the core's south edge). Link-13's edge 0.08 um higher than
# link-10's left 1.29 um there, and the global router could not fit them (336 overflows after
# three iterations, none with the links 0.08 or 0.27 um lower). The link row goes down a row at
# a time until 1.35 um are left (link-10 had 1.37).
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_WIDTH = 0.288
STRAP_CLEARANCE = 1.35


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


with open(sys.argv[1]) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
            break
    else:
        sys.exit(f"outline: no SIZE in {sys.argv[1]}")

# The link pitch stays on the M5 tracks, so every link's pins lie on top tracks.
channel = up(width + CHANNEL_MIN, TRACK) - width
core_width = up(4 * width + 3 * channel, SITE)
def strap_clearance(south):
    edge = south + height
    centre = STRAP_OFFSET + math.ceil((edge + STRAP_WIDTH / 2 - STRAP_OFFSET) / STRAP_PITCH) * STRAP_PITCH
    return centre - STRAP_WIDTH / 2 - edge


south = SOUTH_STRIP
while strap_clearance(south) < STRAP_CLEARANCE:
    south = round(south - ROW, 6)
    if south < SOUTH_STRIP - 3 * ROW:
        sys.exit(f"outline: no link row position leaves {STRAP_CLEARANCE} um below the M6 straps")
core_height = up(south + height + BAND, ROW)
core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
die = (0, 0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
print("DIE_AREA='%s' CORE_AREA='%s' IQR_LINK_CHANNEL=%.3f IQR_LINK_SOUTH=%.3f" % (
    " ".join("%.3f" % value for value in die),
    " ".join("%.3f" % value for value in core),
    channel, south))
