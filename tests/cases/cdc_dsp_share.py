# The two multipliers share the DSP block of X22 to X27 in row 58, where
# nextpnr gives the second one's clock to CLK1.
SITES = {"u_dsp.": "X22/Y58/MULT18_0", "u_det.": "X27/Y58/MULT18_5"}

for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        for prefix, site in SITES.items():
            if name.startswith(prefix):
                cell.setAttr("BEL", site)
