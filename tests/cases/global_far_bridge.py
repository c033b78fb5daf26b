# The bridge's last flop is held in the lower left corner, far from every
# DCC, so its route to the DCCA is longer than the bound.
for name, cell in ctx.cells:
    if name == "rst_other_bridge_TRELLIS_FF_Q":
        cell.setAttr("BEL", "X4/Y92/SLICEA.FF0")
