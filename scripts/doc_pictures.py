# klayout -zz -r scripts/doc_pictures.py
# writes the pictures in doc/images from the flow's reports, scaled for the documents
import pya

pictures = [
    ("build/ddf_top/reports/final_overview.png", "doc/images/top_final.png"),
    ("build/ddf_top/reports/groute_layout.png", "doc/images/top_groute.png"),
    ("build/ddf_top/reports/groute_congestion.png", "doc/images/top_congestion.png"),
    ("build/ddf_slice/reports/slice_placed.png", "doc/images/slice_placed.png"),
]
for source, target in pictures:
    image = pya.QImage(source)
    if image.isNull():
        raise RuntimeError(f"no picture at {source}")
    image.scaledToWidth(1200, pya.Qt.SmoothTransformation).save(target)
    print(f"{target} from {source}")
