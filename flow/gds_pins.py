# Pin shapes of the top cell copied from the pin datatype (16) to drawing (20) on
# li1 to met5, so that wires of the chip that end on a pin meet drawn metal
import pya

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
for layer in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    top.shapes(layout.layer(layer, 20)).insert(top.shapes(pins))
layout.write(output_gds)
