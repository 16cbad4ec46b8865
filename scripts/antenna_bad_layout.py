"""Write a small layout that check_antenna.sh must fail on, in two places.

usage: klayout -b -r antenna_bad_layout.py -rd output=OUT.gds

Gate A (at x = 1 um) carries 100 um2 of Metal1 on 0.2 um2 of gate, ratio 500, with no diode: the
kit's deck fails it too. Gate B (at x = 201 um) carries 60 um2 of Metal2 that joins a 4 um2 diffusion
only through Metal3, ratio 303.2 after Metal2: the kit's deck counts the diffusion from the first
metal and passes it, while check_antenna.sh must fail it at Ant.b_Metal2.
"""
import pya as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = (
    layout.layer(number, 0) for number in (1, 5, 6, 8, 10, 19, 29, 30))


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def gate(x):
    box(ACTIV, x, 0, x + 2, 1)
    box(GATPOLY, x + 0.9, -0.5, x + 1.1, 3)
    box(CONT, x + 0.92, 2.5, x + 1.08, 2.66)


gate(0)
box(METAL1, 0.5, 2, 100.5, 3)

x = 200
gate(x)
box(METAL1, x + 0.6, 2.2, x + 1.4, 3.0)
box(VIA1, x + 0.9, 2.5, x + 1.09, 2.69)
box(METAL2, x + 0.5, 2.2, x + 100.5, 2.8)
box(VIA2, x + 100, 2.4, x + 100.19, 2.59)
box(METAL3, x + 99.5, 2.2, x + 110.5, 2.8)
box(VIA2, x + 110, 2.4, x + 110.19, 2.59)
box(METAL2, x + 109.6, 2.2, x + 110.6, 2.8)
box(VIA1, x + 110, 2.4, x + 110.19, 2.59)
box(METAL1, x + 109.6, 0, x + 110.6, 2.8)
box(ACTIV, x + 109, -1, x + 111, 1)
box(CONT, x + 110, 0, x + 110.16, 0.16)

layout.write(output)  # noqa: F821, set by klayout's -rd
