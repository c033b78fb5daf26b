# Synthesis of the complete image, run by `yosys -y flow/synth.py` from the
# Makefile, which passes the read command, the flags, the top and the output
# folder in OSIER_READ, OSIER_SYNTH_FLAGS, OSIER_TOP and OSIER_SYNTH_DIR.
#
# SMALL SYNCHRONOUS RESETS
# The eight flip-flops of an ECP5 logic tile share one LSR net, and nextpnr
# keeps a tile's flip-flops on one clock and one LSR. synth_ecp5 puts every
# synchronous reset that the RTL implies on LSR, so a reset that logic forms
# for one or two register bits makes a class of its own, and the placer's
# legaliser then has to find a tile whose flip-flops are free for it. On the
# routed images of fc2c791 (seeds 3 and 6) nine in ten flip-flops of the LSR
# nets with one to four flip-flops lay 93 to 101 tiles from their farthest
# input, against 17 to 31 for every larger class, and such a flop ended the
# critical dsp_clk path of seed 3 (the time base's utc_pending). So before
# the flip-flops are mapped, a synchronous reset on SMALL_RESET flip-flops or
# fewer goes into the data input as logic (dffunmap -srst-only), which
# costs at most one LUT input a flip-flop. Asynchronous resets are left on
# LSR: those of few flip-flops are the reset synchronizers.
import os

from pyosys import libyosys as ys

SMALL_RESET = 4
MARK = "\\osier_small_reset"

read = os.environ["OSIER_READ"]
flags = os.environ["OSIER_SYNTH_FLAGS"]
top = os.environ["OSIER_TOP"]
out = os.environ["OSIER_SYNTH_DIR"]

ys.run_pass(read)
ys.run_pass(f"synth_ecp5 {flags} -top {top} -run begin:map_ffs")

# The cell wrappers are kept in `held` to the end: pyosys frees a cell's
# design object when its last wrapper goes, so they must not be dropped.
held = []
groups = {}
design = ys.yosys_get_design()
for module in design.selected_whole_modules_warn():
    for cell in module.selected_cells():
        held.append(cell)
        if cell.type.str().startswith("$_SDFF"):
            net = ys.log_signal(cell.getPort(ys.IdString("\\R")))
            groups.setdefault(net, []).append(cell)
small = [cell for cells in groups.values() if len(cells) <= SMALL_RESET for cell in cells]
for cell in small:
    cell.set_bool_attribute(ys.IdString(MARK), True)
ys.log(f"synth.py: {len(groups)} synchronous reset nets, {len(small)} flip-flops on nets of "
       f"{SMALL_RESET} or fewer take their reset as logic\n")
if small:
    ys.run_pass(f"dffunmap -srst-only a:{MARK[1:]}")

ys.run_pass(f"synth_ecp5 {flags} -top {top} -run map_ffs: -json {out}/osier.json")
ys.run_pass(f"tee -q -o {out}/stat.txt stat")
with open(f"{out}/small_resets.txt", "w") as report:
    report.write(f"{len(groups)} synchronous reset nets, {len(small)} flip-flops on nets of "
                 f"{SMALL_RESET} or fewer unmapped\n")

# pyosys crashes in its teardown after cells were changed through the
# wrappers, so the script leaves at once when every output is written.
os._exit(0)
