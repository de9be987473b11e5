#!/usr/bin/env python3
"""Global-route overflow by region: macro channels with their mouths, the bands around the macros, the rest."""
import re
import sys

MOUTH_UM = 60.0      # how far a channel's region reaches past the macro edges at each open end
BAND_UM = 60.0       # the band around a macro that is not in a channel
MASTERS = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
           "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}


def macros(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        if master not in MASTERS:
            continue
        width, height = MASTERS[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        label = re.sub(r"\\", "", name)
        label = re.sub(r"g_bin\[(\d+)\].*", r"bin \1", label)
        label = re.sub(r"u_profile_accum.g_macro\[(\d+)\].*", r"profile \1", label)
        found.append((label, (x0, y0, x0 + width, y0 + height)))
    if len(found) != 8:
        sys.exit("report_congestion_regions: %d macros in %s, expected 8" % (len(found), def_path))
    return sorted(found)


def channels(boxes):
    """Regions between neighbouring macros, at most 200 um apart, with their mouths."""
    regions = []
    for index, (first, a) in enumerate(boxes):
        for second, b in boxes[index + 1:]:
            if min(a[3], b[3]) > max(a[1], b[1]):          # side by side
                gap = max(b[0] - a[2], a[0] - b[2])
                if 0 < gap <= 200:
                    regions.append(("channel %s | %s" % (first, second),
                                    (min(a[2], b[2]), max(a[1], b[1]) - MOUTH_UM,
                                     max(a[0], b[0]), min(a[3], b[3]) + MOUTH_UM)))
            elif min(a[2], b[2]) > max(a[0], b[0]):        # one above the other
                gap = max(b[1] - a[3], a[1] - b[3])
                if 0 < gap <= 200:
                    regions.append(("channel %s | %s" % (first, second),
                                    (max(a[0], b[0]) - MOUTH_UM, min(a[3], b[3]),
                                     min(a[2], b[2]) + MOUTH_UM, max(a[1], b[1]))))
    return regions


def gcells(report_path):
    text = open(report_path).read()
    entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\)", text)
    listed = text.count("violation type:")
    if len(entries) != listed:
        sys.exit("report_congestion_regions: %d of %d entries read in %s" % (len(entries), listed, report_path))
    return [(int(congestion), ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
            for capacity, usage, congestion, x0, y0, x1, y1 in entries]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: report_congestion_regions.py PLACED.def CONGESTION.rpt [REPORT]")
    boxes = macros(sys.argv[1])
    regions = channels(boxes)
    regions += [("around %s" % name, (box[0] - BAND_UM, box[1] - BAND_UM, box[2] + BAND_UM, box[3] + BAND_UM))
                for name, box in boxes]
    totals = {name: [0, 0] for name, _ in regions}
    totals["elsewhere"] = [0, 0]
    for overflow, (x, y) in gcells(sys.argv[2]):
        name = next((name for name, (x0, y0, x1, y1) in regions if x0 <= x <= x1 and y0 <= y <= y1), "elsewhere")
        totals[name][0] += 1
        totals[name][1] += overflow
    lines = ["# Global-route overflow by region, from %s on %s" % (sys.argv[2], sys.argv[1]),
             "%-36s %7s %9s" % ("region", "gcells", "overflow")]
    for name, (cells, overflow) in totals.items():
        if cells:
            lines.append("%-36s %7d %9d" % (name, cells, overflow))
    lines.append("%-36s %7d %9d" % ("total", sum(v[0] for v in totals.values()), sum(v[1] for v in totals.values())))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
