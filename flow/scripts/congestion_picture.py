#!/usr/bin/env python3
"""Global routing overflow picture"""

import re
import sys

import klayout.lay as lay

BIN_UM = 2.0
SCALE = 4


def main():
    report, die_width, die_height, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]

    # Sum the overflow of each congested gcell into bins of 2 um
    text = open(report).read()
    items = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", text)
    if not items:
        sys.exit(f"picture: no overflow entries in {report}")
    columns = int(die_width / BIN_UM) + 1
    rows = int(die_height / BIN_UM) + 1
    bins = [[0] * columns for _ in range(rows)]
    for overflow, x, y in items:
        bins[int(float(y) / BIN_UM)][int(float(x) / BIN_UM)] += int(overflow)
    peak = max(max(row) for row in bins)
    print(f"picture: {len(items)} congested gcells, {sum(map(sum, bins))} overflow, peak {peak} in a bin")

    # Shade each bin from white to red, saturating at half the peak
    image = lay.PixelBuffer(columns * SCALE, rows * SCALE)
    image.fill(0xffffffff)
    for row in range(rows):
        for column in range(columns):
            level = min(1.0, bins[row][column] / (peak / 2))
            shade = int(255 * (1 - level))
            colour = 0xff000000 | (255 << 16) | (shade << 8) | shade
            for dy in range(SCALE):
                for dx in range(SCALE):
                    image.set_pixel(column * SCALE + dx, (rows - 1 - row) * SCALE + dy, colour)
    image.write_png(target)
    print(f"picture: wrote {target}")


if __name__ == "__main__":
    main()
