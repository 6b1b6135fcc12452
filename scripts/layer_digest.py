import collections
import hashlib
import re
import sys

import pya

# klayout -b -r scripts/layer_digest.py -rd gds=LAYOUT.gds -rd out=DIGEST.tsv [-rd lyp=LAYERS.lyp]
# klayout -b -r scripts/layer_digest.py -rd gds=LAYOUT.gds -rd expect=DIGEST.tsv [-rd list=1] [-rd lyp=LAYERS.lyp]
# klayout -b -r scripts/layer_digest.py -rd gds=REVISION.gds -rd base=BASE.gds [-rd lyp=LAYERS.lyp]
# The digest of a layer is the sum, modulo 2^128, of a hash of each of its shapes, flattened into the top cell, so it
# does not depend on the order in which the shapes were written. The GDS's own checksum cannot serve, because the
# file carries the time of its writing.
if "gds" not in globals():
    print("layer digest: give -rd gds=...")
    sys.exit(1)
if "out" not in globals() and "expect" not in globals() and "base" not in globals():
    print("layer digest: give -rd out=..., -rd expect=... or -rd base=...")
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

def read_top(path):
    layout = pya.Layout()
    layout.read(path)
    tops = sorted(layout.top_cells(), key=lambda cell: cell.bbox().area(), reverse=True)
    if not tops or tops[0].bbox().empty():
        print(f"layer digest: {path} has no drawn top cell")
        sys.exit(1)
    return layout, tops[0]


def layer_texts(layout, top, index):
    yield from (str(polygon) for polygon in pya.Region(top.begin_shapes_rec(index)).each())
    yield from ("text " + str(label) for label in pya.Texts(top.begin_shapes_rec(index)).each())


layout, top = read_top(gds)

# shapes added and removed against a base layout, layer by layer
if "base" in globals():
    base_layout, base_top = read_top(base)
    indexes = {}
    for which, each in ((0, base_layout), (1, layout)):
        for index in each.layer_indexes():
            info = each.get_info(index)
            indexes.setdefault(f"{info.layer}/{info.datatype}", [None, None])[which] = index
    print("state\tlayer\tname\tbase\trevision\tremoved\tadded")
    changed = 0
    for layer in sorted(indexes, key=lambda key: tuple(map(int, key.split("/")))):
        base_index, index = indexes[layer]
        old = collections.Counter(layer_texts(base_layout, base_top, base_index)) if base_index is not None else collections.Counter()
        new = collections.Counter(layer_texts(layout, top, index)) if index is not None else collections.Counter()
        removed = sum((old - new).values())
        added = sum((new - old).values())
        state = "changed" if removed or added else "same"
        changed += state == "changed"
        print(f"{state}\t{layer}\t{names.get(layer, '-')}\t{sum(old.values())}\t{sum(new.values())}\t{removed}\t{added}")
    print(f"LIST masks: {changed} of {len(indexes)} layers differ from {base}")
    sys.exit(0)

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
