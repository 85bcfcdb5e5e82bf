# Marks a fan-in cone and one path on a layout picture (run by the layout viewer's Python, with -rd arguments:
# image, cone, path, die, resolution, output, width).
#   image       picture of the whole die, drawn at `resolution` um a pixel and centred (flow/image.tcl)
#   cone, path  cone.tsv and worst_added.tsv of flow/eco_timing_report.tcl
#   die         "width height" of the die in um
# Cone cells: added logic red, held logic blue, start registers green, the cone's registers yellow; the path in
# magenta, one line a hop between its cells.
import csv
import pya

picture = pya.QImage(image)
if picture.isNull():
    raise SystemExit(f"cone_picture: cannot read {image}")
die_x, die_y = (float(value) for value in die.split())
scale = float(resolution)
left = (picture.width() - die_x / scale) / 2.0
top = (picture.height() - die_y / scale) / 2.0


def pixel(x, y):
    return pya.QPointF(left + x / scale, top + (die_y - y) / scale)


def rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


colours = {
    ("1", "logic"): pya.QColor(230, 30, 30),
    ("0", "logic"): pya.QColor(40, 90, 255),
    ("0", "start"): pya.QColor(0, 200, 60),
    ("1", "start"): pya.QColor(0, 200, 60),
    ("0", "macro"): pya.QColor(0, 200, 60),
    ("1", "register"): pya.QColor(255, 220, 0),
    ("0", "register"): pya.QColor(255, 220, 0),
}
cone_rows = rows(cone)
path_rows = rows(path)
if not cone_rows or not path_rows:
    raise SystemExit("cone_picture: empty cone or path")

painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
radius = 7.0
for row in cone_rows:
    colour = colours.get((row["added"], row["role"]))
    if colour is None:
        raise SystemExit(f"cone_picture: no colour for {row['added']} {row['role']}")
    outline = pya.QPen(pya.QColor(0, 0, 0))
    outline.setWidthF(1.0)
    painter.setPen(outline)
    painter.setBrush(pya.QBrush(colour))
    painter.drawEllipse(pixel(float(row["x_um"]), float(row["y_um"])), radius, radius)
pen = pya.QPen(pya.QColor(255, 0, 255))
pen.setWidthF(4.0)
painter.setPen(pen)
points = [pixel(float(row["x_um"]), float(row["y_um"])) for row in path_rows]
for start, end in zip(points, points[1:]):
    painter.drawLine(start, end)
painter.end()

small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(output):
    raise SystemExit(f"cone_picture: cannot write {output}")
print(f"cone_picture: {len(cone_rows)} cone cells and {len(path_rows)} path stages on {output}")
