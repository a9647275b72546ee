# A GDS with one more box in its top cell, as the layer diff's bad input
# Run as: klayout -zz -r tests/cases/layer_diff/extra_shape.py -rd gds=FILE -rd out=FILE
#         -rd layer=60/0 -rd box="X1 Y1 X2 Y2" (um)
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
number, datatype = (int(value) for value in layer.split("/"))
corners = [float(value) for value in box.split()]
top.shapes(layout.layer(number, datatype)).insert(db.DBox(*corners))
layout.write(out)
print(f"wrote {out}: {top.name} with a box {box} um on {layer}")
