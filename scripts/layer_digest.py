import hashlib
import re
import sys

import pya

# klayout -b -r scripts/layer_digest.py -rd gds=LAYOUT.gds -rd out=DIGEST.tsv [-rd lyp=LAYERS.lyp]
# klayout -b -r scripts/layer_digest.py -rd gds=LAYOUT.gds -rd expect=DIGEST.tsv [-rd list=1] [-rd lyp=LAYERS.lyp]
# The digest of a layer is the sum, modulo 2^128, of a hash of each of its shapes, flattened into the top cell, so it
# does not depend on the order in which the shapes were written. The GDS's own checksum cannot serve, because the
# file carries the time of its writing.
if "gds" not in globals():
    print("layer digest: give -rd gds=...")
    sys.exit(1)
if "out" not in globals() and "expect" not in globals():
    print("layer digest: give -rd out=... or -rd expect=...")
    sys.exit(1)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_sum(texts):
    total = 0
    for text in texts:
        total += int.from_bytes(hashlib.sha256(text.encode()).digest()[:16], "big")
    return total % (1 << 128)


# layer names from the kit's layer properties, where given
names = {}
if "lyp" in globals():
    with open(lyp) as stream:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)\s+(\w+)", stream.read()):
            names[f"{match.group(1)}/{match.group(2)}"] = f"{match.group(3)} {match.group(4)}"

layout = pya.Layout()
layout.read(gds)
tops = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area(), reverse=True)
if not tops or tops[0].bbox().empty():
    print(f"layer digest: {gds} has no drawn top cell")
    sys.exit(1)
top = tops[0]

rows = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    polygons = pya.Region(top.begin_shapes_rec(index))
    labels = pya.Texts(top.begin_shapes_rec(index))
    count = polygons.count() + labels.count()
    if count == 0:
        continue
    total = (shape_sum(str(polygon) for polygon in polygons.each())
             + shape_sum("text " + str(label) for label in labels.each())) % (1 << 128)
    rows[f"{info.layer}/{info.datatype}"] = (count, f"{total:032x}")

# write
if "out" in globals():
    with open(out, "w") as stream:
        stream.write(f"# {top.name} {file_sha256(gds)}\n")
        stream.write("layer\tname\tshapes\tdigest\n")
        for layer in sorted(rows, key=lambda key: tuple(map(int, key.split("/")))):
            stream.write(f"{layer}\t{names.get(layer, '-')}\t{rows[layer][0]}\t{rows[layer][1]}\n")
    print(f"layer digest: {len(rows)} layers of {top.name} written to {out}")
    sys.exit(0)

# compare
wanted = {}
with open(expect) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "layer":
            continue
        if len(fields) != 4:
            print(f"FAIL digest: unreadable line in {expect}: {line.strip()}")
            sys.exit(1)
        wanted[fields[0]] = (int(fields[2]), fields[3])
if not wanted:
    print(f"FAIL digest: {expect} lists no layer")
    sys.exit(1)

changed = 0
for layer in sorted(set(wanted) | set(rows), key=lambda key: tuple(map(int, key.split("/")))):
    old = wanted.get(layer, (0, "-"))
    new = rows.get(layer, (0, "-"))
    state = "same" if old == new else "changed"
    changed += state == "changed"
    print(f"{state}\t{layer}\t{names.get(layer, '-')}\t{old[0]}\t{new[0]}\t{new[0] - old[0]:+d}")
if changed and "list" not in globals():
    print(f"FAIL digest: {changed} of {len(wanted)} layers differ from {expect}")
    sys.exit(1)
print(f"{'PASS' if not changed else 'LIST'} digest: {changed} of {len(wanted)} layers differ from {expect}")
