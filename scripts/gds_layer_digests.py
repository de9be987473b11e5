import argparse
import hashlib
import re
import sys


# The kit names some pairs twice (mcon.drawing and mcon.blockage), and the first name is kept.
def kit_layer_names(path):
    names = {}
    with open(path) as file:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


# A layer's digest covers every cell that holds shapes on it, below the top cell too: the cell's
# name, its own shapes on the layer and its instances of cells that hold the layer, each sorted.
# It changes when the layer's drawn content does, and not with the file's dates or order.
def layer_digests(gds, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    cells = sorted((layout.cell(index) for index in top.called_cells() + [top.cell_index()]), key=lambda cell: cell.name)
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        digest = hashlib.sha256()
        count = 0
        for cell in cells:
            if cell.bbox_per_layer(index).empty():
                continue
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            instances = sorted("%s %s %s" % (instance.cell.name, instance.cplx_trans,
                                             (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else "")
                               for instance in cell.each_inst() if not instance.cell.bbox_per_layer(index).empty())
            digest.update(("cell %s\n" % cell.name).encode())
            digest.update("\n".join(shapes + instances).encode())
            count += len(shapes) if cell is top else 0
        rows.append((pair, names.get(pair, "%d/%d" % pair), digest.hexdigest(), count))
    return sorted(rows)


def read_digests(path):
    layers = {}
    files = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "layer" and len(fields) == 5:
                layers[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "file" and len(fields) == 3:
                files[fields[1]] = fields[2]
            else:
                sys.exit("%s: unparsed line '%s'" % (path, line.rstrip()))
    if not layers:
        sys.exit("%s holds no layer digests" % path)
    return files, layers


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Shapes of one layer that differ between two layouts once merged, read hierarchically.
def merged_difference(first, second, pair):
    import klayout.db as db

    regions = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        store = db.DeepShapeStore()
        regions.append((layout, store, db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*pair)), store)))
    return (regions[0][2] ^ regions[1][2]).count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--file", action="append", default=[], help="NAME=PATH, a file whose checksum is kept or compared")
    parser.add_argument("--output", help="digests of the files and of the GDS, one a line")
    parser.add_argument("--against", help="digests to compare with")
    parser.add_argument("--allowed", default="", help="comma-separated masks that may change")
    parser.add_argument("--start-gds", help="the hand-off GDS of the digests compared with, checked by its checksum")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    names = kit_layer_names(arguments.layer_map)
    files = [entry.split("=", 1) for entry in arguments.file]
    if any(len(entry) != 2 for entry in files):
        sys.exit("--file takes NAME=PATH")
    file_digests = [(name, sha256_of(path)) for name, path in files]
    rows = layer_digests(arguments.gds, names)
    lines = ["file %s %s" % entry for entry in file_digests]
    lines += ["layer %d/%d %s %s %d" % (pair + (name, digest, count)) for pair, name, digest, count in rows]
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write("\n".join(lines) + "\n")
    if not arguments.against:
        return

    # COMPARISON
    # A layer outside the allowed masks whose shapes differ is read again as merged geometry against
    # the start GDS, since a via's enclosure drawn inside a cell's own shape leaves the mask as it is.
    start_files, start = read_digests(arguments.against)
    allowed = {mask for mask in arguments.allowed.split(",") if mask}
    final = {"%d/%d" % pair: (name, digest) for pair, name, digest, count in rows}
    report = ["%s against %s" % (arguments.gds, arguments.against),
              "masks that may change: %s" % (", ".join(sorted(allowed)) or "none")]
    faults = []
    for name, digest in file_digests:
        if name not in start_files:
            faults.append("no digest of %s" % name)
        elif start_files[name] != digest:
            faults.append("%s differs" % name)
        report.append("file %-14s %s %s" % (name, digest[:8], "same" if start_files.get(name) == digest else "FAIL"))
    start_gds_known = False
    if arguments.start_gds:
        start_gds_known = sha256_of(arguments.start_gds) == start_files.get("handoff_gds")
        report.append("start GDS %s %s" % (arguments.start_gds, "matches its digest" if start_gds_known else "FAIL: matches no digest"))
        if not start_gds_known:
            faults.append("start GDS unknown")
    changed_masks = set()
    for key in sorted(set(start) | set(final), key=lambda key: tuple(int(part) for part in key.split("/"))):
        name = (final.get(key) or start.get(key))[0]
        mask = name.split(".")[0]
        if key not in final:
            state = "removed"
        elif key not in start:
            state = "added"
        elif final[key][1] != start[key][1]:
            state = "changed"
        else:
            continue
        if mask in allowed:
            verdict = "allowed"
            changed_masks.add(mask)
        elif state == "changed" and start_gds_known and \
                merged_difference(arguments.start_gds, arguments.gds, tuple(int(part) for part in key.split("/"))) == 0:
            verdict = "same merged geometry, mask unchanged"
        else:
            verdict = "FAIL"
            changed_masks.add(mask)
            faults.append("%s %s" % (name, state))
        report.append("layer %-8s %-18s %-8s %s" % (key, name, state, verdict))
    report.append("masks changed: %d (%s)" % (len(changed_masks), ", ".join(sorted(changed_masks)) or "none"))
    report.append("%s %s" % ("DIGESTS" if not allowed else "MASK LIST", "FAIL: " + ", ".join(faults) if faults else "PASS"))
    text = "\n".join(report)
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write(text + "\n")
    print(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
