import pya

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_cases")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# A gate of 0.2 um2 whose poly is contacted up to Metal2.
def gate(x):
    box(ACTIV, x, 0.0, x + 2.0, 1.0)
    box(GATPOLY, x + 0.9, -0.5, x + 1.1, 1.5)
    box(GATPOLY, x + 0.8, 1.5, x + 1.2, 2.0)
    box(CONT, x + 0.92, 1.67, x + 1.08, 1.83)
    box(METAL1, x + 0.8, 1.55, x + 1.3, 1.95)
    box(VIA1, x + 0.9, 1.65, x + 1.09, 1.84)


# A diffusion of 1 um2 contacted up to Metal2.
def diode(x, y):
    box(ACTIV, x, y, x + 1.0, y + 1.0)
    box(CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(METAL1, x + 0.2, y + 0.2, x + 0.8, y + 0.8)
    box(VIA1, x + 0.4, y + 0.4, x + 0.59, y + 0.59)


# CASES
# Each gate carries a Metal2 run of 50 um2, a ratio of 250 against the
# limit of 200. The unprotected gate must fail. The diode that reaches the
# run only through Metal3 protects nothing while Metal2 is etched, so its
# gate must fail as well. The diode on the run's own Metal2 protects it.
gate(0.0)
box(METAL2, 0.8, 1.55, 1.0, 251.55)

gate(400.0)
box(METAL2, 400.8, 1.55, 401.0, 251.55)
diode(410.0, 250.0)
box(METAL2, 410.2, 250.2, 410.8, 250.8)
box(VIA2, 400.81, 251.2, 401.0, 251.39)
box(VIA2, 410.4, 250.4, 410.59, 250.59)
box(METAL3, 400.7, 250.1, 410.9, 251.5)

gate(800.0)
box(METAL2, 800.8, 1.55, 801.0, 251.55)
diode(810.0, 250.0)
box(METAL2, 800.8, 250.2, 810.8, 250.8)

layout.write(output)
