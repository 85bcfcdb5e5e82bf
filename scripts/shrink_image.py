# Scales a layout picture down to a given width, in 256 colours (run by the layout viewer's Python: input, output, width)
import pya

image = pya.QImage(input)
if image.isNull():
    raise SystemExit(f"shrink_image: cannot read {input}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(output):
    raise SystemExit(f"shrink_image: cannot write {output}")
