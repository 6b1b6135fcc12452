import argparse
import glob
import os
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--slots", help="slice_slots.tsv, to mark the scripted registers")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# cell sizes from the platform's LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for path in glob.glob(os.path.join(platform, "*.lef")):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
slotted = set()
if args.slots:
    for line in open(args.slots):
        slotted.add(line.split("\t")[0].replace("\\", ""))

# colours by kind, drawn in this order
kinds = {"logic": (200, 204, 210), "flop": (232, 160, 60), "clock": (60, 150, 80), "slice": (200, 40, 40), "macro": (40, 70, 140), "spare": (190, 0, 190)}
boxes = {kind: [] for kind in kinds}
for entry in section.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = int(x) / dbu, int(y) / dbu
    if master.startswith("fake"):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "spare"
    elif name.replace("\\", "") in slotted:
        kind = "slice"
    elif master.startswith(("SDF", "DFF", "DLL", "DHL")):
        kind = "flop"
    elif master.startswith(("ICG", "CLKBUF")) or "clk" in name:
        kind = "clock"
    else:
        kind = "logic"
    boxes[kind].append((x0, y0, x0 + width, y0 + height))

# raster, y up
scale = args.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
pixels = [bytearray([255, 255, 255] * args.width) for _ in range(height)]
for kind, colour in kinds.items():
    for x0, y0, x1, y1 in boxes[kind]:
        left = max(0, int((x0 - die[0]) * scale))
        right = min(args.width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height - int((y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale)))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = bytes(colour) * (right - left)

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png, "wb").write(png)
print(f"wrote {args.png} ({args.width} x {height}): " + ", ".join(f"{len(boxes[kind])} {kind}" for kind in kinds))
