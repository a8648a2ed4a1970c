# deliberate test bug: 100,000 SLVT cells in a copy of the layout's cell count by flavour, over a
# third of all cells
s/^SL\t[0-9]+$/SL\t100000/
