# usage: klayout -zz -rd source=PNG -rd target=PNG -r flow/picture_scale.py
import pya

image = pya.QImage(source)
small = image.scaledToWidth(1000, pya.Qt.SmoothTransformation)
gray = small.convertToFormat(pya.QImage.Format_Grayscale8)
if not gray.save(target, "PNG"):
    raise RuntimeError(f"cannot write {target}")
