import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from layout_files import read_macros, statements  # noqa: E402

width = int(globals().get("width", "1400"))


def placements(def_path):
    units = 1000.0
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    places = {}
    for words in statements(def_path, "COMPONENTS"):
        if words[0] != "-" or "(" not in words:
            continue
        at = words.index("(")
        places[words[1]] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    return places


def die_of(def_path):
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return max(numbers[0::2]) / 1000.0, max(numbers[1::2]) / 1000.0
    raise RuntimeError(f"{def_path} has no DIEAREA")


macros = read_macros(lef_files.split())
start = placements(start_def)
final = placements(final_def)
die_width, die_height = die_of(final_def)
scale = width / die_width
height = int(round(die_height * scale))
band = 30

image = pya.QImage(width, height + band, pya.QImage.Format_RGB32)
image.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(image)


def box(master, x, y, orientation, color, outline=None, least=0.0):
    size_x, size_y = macros[master][1], macros[master][2]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    left, top = x * scale, band + (die_height - y - size_y) * scale
    painter.fillRect(pya.QRectF(left, top, max(size_x * scale, least), max(size_y * scale, least)), color)
    if outline is not None:
        painter.setPen(outline)
        painter.drawRect(pya.QRectF(left, top, size_x * scale, size_y * scale))


# A metal-only ECO gives the mapping of its cells onto spares, whose used
# cells are marked instead.
used = set()
if globals().get("mapping"):
    with open(mapping) as listing:
        for line in listing:
            words = line.split()
            if len(words) > 2 and words[2].startswith("spare_"):
                used.add(words[2])

# blocks, cells of the release, cells the ECO removed and added
released = pya.QColor(70, 80, 100)
for name, (master, x, y, orientation) in final.items():
    if macros[master][0].startswith("BLOCK"):
        box(master, x, y, orientation, pya.QColor(40, 60, 40), pya.QColor(150, 200, 130))
    elif name in start and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        box(master, x, y, orientation, released)
removed = [entry for name, entry in start.items() if name not in final and not entry[0].startswith("FILLER")]
added = [entry for name, entry in final.items() if name not in start and not entry[0].startswith("FILLER")]
for master, x, y, orientation in removed:
    box(master, x, y, orientation, pya.QColor(60, 200, 230), least=2.0)
for master, x, y, orientation in added:
    box(master, x, y, orientation, pya.QColor(255, 150, 30), least=2.0)
for name, (master, x, y, orientation) in final.items():
    if name.startswith("spare_"):
        box(master, x, y, orientation, pya.QColor(255, 230, 40) if name in used else pya.QColor(150, 110, 200), least=2.0)
painter.setPen(pya.QColor(160, 160, 160))
painter.drawRect(pya.QRectF(0, band, width - 1, height - 1))

painter.setPen(pya.QColor(230, 230, 230))
font = pya.QFont("DejaVu Sans")
font.setPixelSize(16)
painter.setFont(font)
if used:
    spares = sum(1 for name in final if name.startswith("spare_") and not name.endswith("_tie"))
    painter.drawText(pya.QPointF(10, 22), f"release 1.3 ECO: {len(used)} spare cells used (yellow), "
                     f"{spares - len(used)} left (violet), {len(added)} cells added, {len(removed)} removed")
else:
    painter.drawText(pya.QPointF(10, 22), f"release 1.1 ECO: {len(added)} cells added (orange), {len(removed)} removed (cyan)")
painter.end()

if not image.save(picture_file):
    raise RuntimeError(f"cannot write {picture_file}")
print(f"picture: {picture_file}, {width} x {height} pixels, {len(added)} added, {len(removed)} removed")
