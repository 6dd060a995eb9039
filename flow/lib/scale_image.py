import pya

# klayout -zz -rd source=big.png -rd target=small.png -rd width=400 -r scale_image.py
image = pya.QImage(source).scaledToWidth(int(width), pya.Qt.SmoothTransformation)
image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save(target)
