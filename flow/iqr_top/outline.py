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
core_height = up(SOUTH_STRIP + height + BAND, ROW)
core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
die = (0, 0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
print("DIE_AREA='%s' CORE_AREA='%s' IQR_LINK_CHANNEL=%.3f IQR_LINK_SOUTH=%.3f" % (
    " ".join("%.3f" % value for value in die),
    " ".join("%.3f" % value for value in core),
    channel, SOUTH_STRIP))
