#!/usr/bin/env python3
# ============================================================================
# wide_spacing.py : signal wires too close to wide supply straps
# ============================================================================
# The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of
# them is wider than 2.5 um and they run side by side for more than 50 um.
# The technology LEF gives TopMetal2 a single spacing of 2.0 um, so the
# router may place a signal wire one track from a 10 um strap. This script
# reads a routed DEF and prints, for a layer, the straps wider than the
# threshold as 'strap X1 Y1 X2 Y2' and the signal nets that break the rule
# as 'net NAME', all in DEF units.
#
#   wide_spacing.py DEF LAYER WIDE_UM SPACE_UM RUN_UM

import re
import sys


def segments(body, layer, default_width):
    """Rectangles of one net's routing on the layer, from its DEF body."""
    rects = []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", body)[1:]:
        words = statement.split()
        if not words or words[0] != layer:
            continue
        width = default_width
        if len(words) > 1 and words[1].isdigit():
            width = int(words[1])
        text = statement.split("RECT")[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)", text)
        last = None
        for x, y, _ in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                half = width // 2
                rects.append((min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
    return merged(rects)


def merged(rects):
    """Rectangles on one track that touch or overlap, joined, since the
    rule counts the whole length that runs beside a strap."""
    out = []
    for key in (0, 1):
        lines = {}
        for rect in rects:
            x1, y1, x2, y2 = rect
            horizontal = (x2 - x1) >= (y2 - y1)
            if horizontal != (key == 0):
                continue
            track = (y1, y2) if horizontal else (x1, x2)
            span = (x1, x2) if horizontal else (y1, y2)
            lines.setdefault(track, []).append(span)
        for track, spans in lines.items():
            spans.sort()
            start, end = spans[0]
            for low, high in spans[1:] + [(None, None)]:
                if low is not None and low <= end:
                    end = max(end, high)
                    continue
                if key == 0:
                    out.append((start, track[0], end, track[1]))
                else:
                    out.append((track[0], start, track[1], end))
                if low is not None:
                    start, end = low, high
    return out


def straps_of(section, layer, wide):
    """Special-wire rectangles on the layer that are wider than 'wide'."""
    rects = []
    pattern = re.compile(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)" % layer)
    for match in pattern.finditer(section):
        width, x1, y1, x2, y2 = match.groups()
        width, x1, y1 = int(width), int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if width <= wide:
            continue
        half = width // 2
        if y1 == y2:
            rects.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            rects.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return rects


def main():
    path, layer, wide_um, space_um, run_um = sys.argv[1:6]
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wide = round(float(wide_um) * dbu)
    space = round(float(space_um) * dbu)
    run = round(float(run_um) * dbu)

    lef_width = 2 * dbu
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    straps = straps_of(special, layer, wide)
    if not straps:
        print("error: no strap on %s wider than %s um in %s" % (layer, wide_um, path), file=sys.stderr)
        return 1

    offenders = []
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", nets, re.S):
        name, body = match.groups()
        if layer not in body:
            continue
        for x1, y1, x2, y2 in segments(body, layer, lef_width):
            hit = False
            for sx1, sy1, sx2, sy2 in straps:
                gap_y = max(sy1 - y2, y1 - sy2)
                gap_x = max(sx1 - x2, x1 - sx2)
                run_x = min(x2, sx2) - max(x1, sx1)
                run_y = min(y2, sy2) - max(y1, sy1)
                if 0 <= gap_y < space and run_x > run:
                    hit = True
                elif 0 <= gap_x < space and run_y > run:
                    hit = True
                if hit:
                    break
            if hit:
                offenders.append(name.replace("\\", ""))
                break

    for rect in straps:
        print("strap %d %d %d %d" % rect)
    for name in offenders:
        print("net %s" % name)
    print("summary %d straps, %d nets closer than %s um along more than %s um" %
          (len(straps), len(offenders), space_um, run_um), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
