# ============================================================================
# scale_picture.py  --  PNG of the flow's final picture, scaled down
# ============================================================================
#
# klayout -zz -r scripts/scale_picture.py -rd src=IN.png -rd out=OUT.png -rd width=900

import pya

image = pya.QImage(src)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(out, "PNG")
