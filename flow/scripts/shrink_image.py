# -----------------------------------------------------------------------------
# shrink_image.py  Layout picture to an indexed palette
# -----------------------------------------------------------------------------

# The layout view draws cell outlines with smoothed edges, which no PNG
# compresses well. An indexed palette keeps the picture at a tenth of the size.
import pya

picture = pya.QImage(image)
indexed = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not indexed.save(image, "PNG", 9):
    raise RuntimeError("cannot write " + image)
