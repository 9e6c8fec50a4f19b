# the flow streams block pins on the pin datatype alone, so the chip's wires and the rule deck see no metal there;
# each pin shape is copied to the drawing datatype of its layer
import pya

pin_datatype = 16
drawing_datatype = 20
metal_layers = (68, 69, 70, 71, 72)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

for number in metal_layers:
    pins = layout.find_layer(number, pin_datatype)
    if pins is None:
        continue
    drawing = layout.layer(number, drawing_datatype)
    top.shapes(drawing).insert(top.shapes(pins))

# a rebuild of the same layout must give the same file, so the library and cell dates are written as zero
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
