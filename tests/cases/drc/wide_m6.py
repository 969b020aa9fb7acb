import pya

# one M6 plate 2 um wide and 1 um tall, over the 0.64 um limit of M6.W.2
layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("spray_pa")
m6 = layout.layer(60, 0)
top.shapes(m6).insert(pya.DBox(10.0, 10.0, 12.0, 11.0))
layout.write(out_gds)
