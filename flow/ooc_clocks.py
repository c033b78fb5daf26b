import os

# PER-CLOCK TARGETS
# Each item is NET=MHZ; clocks not named keep the --freq target. A unit whose
# clocks are not all at one target lists them here under its module name,
# picked by OOC_UNIT, and OOC_CLOCKS names more or overrides them.
UNIT_CLOCKS = {
    "iq_exporter": "clk=102.4",
    "export_queue": "clk=102.4 eth_tx_clk=166",
    "det_top": "clk=102.4 eth_tx_clk=166",
    "rings": "dsp_clk=136 det_clk=102.4",
    "burst_detect": "clk=136",
    "det_copies": "clk=136",
    "job_fifo": "dsp_clk=136 det_clk=102.4",
    "pulse_cross": "dsp_clk=136 det_clk=102.4",
    "det_decode": "clk=102.4",
}

targets = {}
for item in UNIT_CLOCKS.get(os.environ.get("OOC_UNIT", ""), "").split() + os.environ.get("OOC_CLOCKS", "").split():
    name, mhz = item.split("=")
    targets[name] = float(mhz)

for name, mhz in targets.items():
    ctx.addClock(name, mhz)
    print(f"ooc_clocks: {name} at {mhz:g} MHz")
