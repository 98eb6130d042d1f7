#!/usr/bin/env python3
"""Halve a layout picture, averaging each two by two pixels, and lay names over it.

Reads the two PNG files that flow/floorplan_picture.tcl writes: the picture
at twice the committed size (build/picture/floorplan_full.png) and
the same view at the committed size with the partitions' names
(build/picture/floorplan_labels.png). Writes the halved picture with
the names' letters and their outlines copied from the second file
(runs/stoat_amo_floorplan.png). The layout viewer draws a standard cell only
when its row is at least a pixel high, and draws names at a fixed size, hence
the two files. Needs KLayout's Python module for the PNG files.
"""

import argparse

import klayout.lay as lay


def channels(argb):
    """Return the red, green and blue of a pixel."""
    return (argb >> 16) & 0xFF, (argb >> 8) & 0xFF, argb & 0xFF


def halve(source):
    """Return a PixelBuffer of half the size, each pixel the mean of four."""
    width, height = source.width() // 2, source.height() // 2
    result = lay.PixelBuffer(width, height)
    for y in range(height):
        for x in range(width):
            total = [0, 0, 0, 0]
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                argb = source.pixel(2 * x + dx, 2 * y + dy)
                for channel in range(4):
                    total[channel] += (argb >> (8 * channel)) & 0xFF
            result.set_pixel(x, y, sum(((value + 2) // 4) << (8 * channel) for channel, value in enumerate(total)))
    return result


def lay_names(picture, labels):
    """Copy the viewer's yellow names and their dark outlines from labels; return the pixels copied."""
    if (labels.width(), labels.height()) != (picture.width(), picture.height()):
        raise SystemExit(f"picture_halve: labels are {labels.width()} x {labels.height()}, "
                         f"the halved picture {picture.width()} x {picture.height()}")
    letters = set()
    for y in range(labels.height()):
        for x in range(labels.width()):
            red, green, blue = channels(labels.pixel(x, y))
            if red > 150 and green > 150 and blue < 80 and abs(red - green) < 16:
                letters.add((x, y))
    copied = 0
    for x, y in {(x + dx, y + dy) for x, y in letters for dx in (-1, 0, 1) for dy in (-1, 0, 1)}:
        if 0 <= x < labels.width() and 0 <= y < labels.height():
            red, green, blue = channels(labels.pixel(x, y))
            # The letters and their outline are shades of yellow down to black
            if blue < 0x20 and abs(red - green) < 16:
                picture.set_pixel(x, y, labels.pixel(x, y))
                copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="PNG to halve")
    parser.add_argument("target", help="PNG to write")
    parser.add_argument("--labels", help="PNG of the target's size with the names to lay over it")
    args = parser.parse_args()
    source = lay.PixelBuffer.read_png(args.source)
    target = halve(source)
    note = ""
    if args.labels:
        note = f", {lay_names(target, lay.PixelBuffer.read_png(args.labels))} pixels of names"
    target.write_png(args.target)
    print(f"picture: {args.target}, {target.width()} x {target.height()} from "
          f"{source.width()} x {source.height()}{note}")


if __name__ == "__main__":
    main()
