# README picture: the routed layout picture scaled to 800 pixels wide, in 256 colours.
# Run as: klayout -zz -rd source=ROUTED.png -rd target=README.png -r scripts/readme_picture.py
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"readme_picture: cannot read {source}")

small = image.scaledToWidth(800, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG", 9):
    raise RuntimeError(f"readme_picture: cannot write {target}")
print(f"readme_picture: {target} {small.width()} x {small.height()}")
