SHELL  := /bin/bash
PYTHON ?= python3
BUILD  := build
STAMP  := $(PYTHON) flow/stamp.py

.PHONY: all lint unit top pincheck tables models tools synth crossings pack pnr bitstream ooc faults test release seeds sensitivity
.DELETE_ON_ERROR:

all: test

# SOURCES
TOP        := osier_top
PACKAGES   := $(sort $(wildcard rtl/gen/*_pkg.sv))
RTL        := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
TABLES     := $(sort $(wildcard rtl/gen/*.hex))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF        := constraints/osier.lpf
FLOORPLAN  := constraints/floorplan.py

# Vendor cells reach read_slang as the blackboxes shipped with yosys.
CELLS_BB        := $(shell yosys-config --datdir)/ecp5/cells_bb.v
YOSYS_VERSION   := $(shell yosys -V)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -n 1 | tr -d '"')
DEVICE          := --85k --package CABGA554 --speed 8

# LINT
LINT_KEY := $(shell $(STAMP) key lint --set "$(YOSYS_VERSION)" --set "$$(verilator --version)" \
              --set "$$(iverilog -V 2>&1 | head -n 1)" $(RTL) $(TABLES) $(SIM_MODELS) $(CELLS_BB) flow/lint.vlt)
LINT_DIR := $(BUILD)/lint/$(LINT_KEY)

lint: $(LINT_DIR)/done

$(LINT_DIR)/done:
	mkdir -p $(LINT_DIR)
	@status=0; \
	echo "lint: verilator -Wall"; \
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP) -y sim/ecp5 +libext+.v \
	  flow/lint.vlt $(RTL) > $(LINT_DIR)/verilator.log 2>&1 || status=1; \
	grep -E '^%(Warning|Error)' $(LINT_DIR)/verilator.log; \
	echo "lint: yosys read_slang"; \
	yosys -q -l $(LINT_DIR)/slang.log -p "read_slang $(CELLS_BB) $(RTL) --top $(TOP)" > /dev/null 2>&1 || status=1; \
	grep -E ': error: ' $(LINT_DIR)/slang.log; \
	echo "lint: read_slang warnings: $$(grep -c ': warning: ' $(LINT_DIR)/slang.log)"; \
	echo "lint: icarus elaboration"; \
	iverilog -g2012 -s $(TOP) -y sim/ecp5 -Y .v -o $(LINT_DIR)/osier.vvp $(RTL) \
	  > $(LINT_DIR)/icarus.log 2>&1 || status=1; \
	grep -v 'sorry: constant selects in always_\* processes' $(LINT_DIR)/icarus.log; \
	test $$status -eq 0
	$(STAMP) done $(LINT_DIR)

# TESTS
unit:
	$(PYTHON) tests/run.py unit

top:
	$(PYTHON) tests/run.py top

pincheck:
	$(PYTHON) tools/pincheck.py $(LPF) --sv rtl/top/osier_top.sv --top $(TOP)

tables:
	$(PYTHON) tools/gen_tables.py --check

models:
	$(PYTHON) tests/model/run.py && $(PYTHON) tests/model/float_run.py && $(PYTHON) tests/run.py model

tools:
	$(PYTHON) -m unittest discover -s tests/tools -p 'test_*.py'

# Packet error rate against level on both model chains, all cases, outside CI
# (about an hour on 12 cores of the shared machine).
SENS_CORES ?= 15

sensitivity:
	$(PYTHON) model/py/sensitivity.py run --cores $(SENS_CORES)

# Receive-side RTL against the bit-exact model at full load over one epoch,
# outside CI. The channel samples are generated on FULLLOAD_THREADS threads
# and the Verilator model runs on one.
FULLLOAD_DIR     ?= $(BUILD)/fullload
FULLLOAD_SLOTS   ?= 75
FULLLOAD_LEVEL   ?= -80
FULLLOAD_THREADS ?= 8

.PHONY: fullload-rtl
fullload-rtl:
	mkdir -p $(FULLLOAD_DIR)
	$(MAKE) -C model/cpp OUT=$(abspath $(FULLLOAD_DIR))/model -j2
	verilator --build --Mdir $(FULLLOAD_DIR)/obj --top-module rx_full_dut -O3 --x-assign fast --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps --no-timing +libext+.sv+.v \
	  -y rtl/common -y rtl/rings -y rtl/det -y rtl/top -y rtl/stats -y sim/ecp5 --cc --exe -j 2 \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath model/cpp)" -LDFLAGS "$(abspath $(FULLLOAD_DIR))/model/libosier_model.a -pthread" \
	  rtl/gen/rx_pkg.sv tests/full/rx_full_dut.sv tests/full/fullload.cpp -o fullload > $(FULLLOAD_DIR)/verilator.log 2>&1
	$(FULLLOAD_DIR)/obj/fullload --slots $(FULLLOAD_SLOTS) --level $(FULLLOAD_LEVEL) --threads $(FULLLOAD_THREADS) \
	  2> $(FULLLOAD_DIR)/progress.log | tee $(FULLLOAD_DIR)/fullload.log; test $${PIPESTATUS[0]} -eq 0

faults:
	$(PYTHON) tools/faults.py run

# Murphi models of the host command protocol, each with its planted faults,
# outside CI (about eight minutes on 2 cores). Needs the rumur package.
.PHONY: model
model:
	$(PYTHON) model/murphi/run.py --build $(BUILD)/mur

# SYNTHESIS
SYNTH_FLAGS := -nowidelut
SYNTH_KEY   := $(shell $(STAMP) key synth --set "$(YOSYS_VERSION)" --set "$(SYNTH_FLAGS)" \
                 $(RTL) $(TABLES) $(CELLS_BB) flow/synth.py)
SYNTH_DIR   := $(BUILD)/synth/$(SYNTH_KEY)

synth: $(SYNTH_DIR)/done
	ln -sfn $(SYNTH_KEY)/osier.json $(BUILD)/synth/osier.json
	ln -sfn $(SYNTH_KEY)/stat.txt $(BUILD)/synth/stat.txt
	@sed -n '/=== $(TOP) ===/,$$p' $(SYNTH_DIR)/stat.txt | grep -E '^ +[0-9]+ +(cells|[A-Z_0-9]+)$$' || true

$(SYNTH_DIR)/done:
	mkdir -p $(SYNTH_DIR)
	OSIER_READ="read_slang $(CELLS_BB) $(RTL) --top $(TOP)" OSIER_SYNTH_FLAGS="$(SYNTH_FLAGS)" \
	  OSIER_TOP=$(TOP) OSIER_SYNTH_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/yosys.log -y flow/synth.py
	test -s $(SYNTH_DIR)/osier.json -a -s $(SYNTH_DIR)/stat.txt
	$(STAMP) done $(SYNTH_DIR)

# SYNCHRONIZER STRUCTURE
# The first flop of every listed Gray pointer and sync bit must feed its
# second flop alone, which simulation cannot show.
crossings: synth
	$(PYTHON) tools/cdc_check.py --structure constraints/crossings.tsv --netlist $(SYNTH_DIR)/osier.json

# PACKING
PACK_KEY := $(shell $(STAMP) key pack --set "$(NEXTPNR_VERSION)" --set "$(SYNTH_KEY)" $(LPF))
PACK_DIR := $(BUILD)/pack/$(PACK_KEY)

pack: $(PACK_DIR)/done

$(PACK_DIR)/done: $(SYNTH_DIR)/done
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/osier.json --lpf $(LPF) --pack-only \
	  --log $(PACK_DIR)/nextpnr.log > /dev/null 2>&1
	@$(PACK_CHECK) $(PACK_DIR)/nextpnr.log
	$(STAMP) done $(PACK_DIR)

# The packer finishes with more cells of a kind than the device has, so the
# image fails here above 100 % of any resource, and a log without the
# utilisation table fails too.
PACK_CHECK := awk '/Device utilisation:/ { table = 1; next } \
  table && /^(Info:)?[ \t]*$$/ { table = 0 } \
  table && match($$0, /[A-Za-z0-9_]+: +[0-9]+\/ *[0-9]+/) { \
    split(substr($$0, RSTART, RLENGTH), cell, /[: \/]+/); rows++; \
    if (cell[2] > 0) printf "pack: %-16s %7d / %6d  %5.1f %%\n", cell[1], cell[2], cell[3], 100 * cell[2] / cell[3]; \
    if (cell[2] + 0 > cell[3] + 0) { over++; printf "pack: %s over the device, %d of %d\n", cell[1], cell[2], cell[3] } } \
  END { if (!rows) { print "pack: no utilisation table in the log"; exit 1 } \
    if (over) { printf "pack: %d resources over 100 %%\n", over; exit 1 } }'

# PLACE AND ROUTE
# Every clock takes its FREQUENCY from the LPF; nothing here eases a failure.
# Router1 is the default; router2 negotiates congestion on several threads
# and is run by name (ROUTER=router2) where router1 leaves a seed unrouted.
SEED      ?= 1
ROUTER    ?= router1
PNR_FLAGS := --placer static --router $(ROUTER) --detailed-timing-report
PNR_KEY   := $(shell $(STAMP) key pnr --set "$(NEXTPNR_VERSION)" --set "$(SYNTH_KEY)" --set "seed $(SEED)" \
               --set "$(PNR_FLAGS)" $(LPF) $(FLOORPLAN) flow/pnr_check.py)
PNR_DIR   := $(BUILD)/pnr/$(PNR_KEY)

pnr: $(PNR_DIR)/done

$(PNR_DIR)/done: $(SYNTH_DIR)/done
	mkdir -p $(PNR_DIR)
	echo "seed $(SEED)" > $(PNR_DIR)/seed
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/osier.json --lpf $(LPF) \
	  $(PNR_FLAGS) --seed $(SEED) --pre-place $(FLOORPLAN) --report $(PNR_DIR)/report.json \
	  --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/osier.config \
	  --log $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/nextpnr.out 2>&1; \
	  status=$$?; $(PYTHON) flow/pnr_check.py $(PNR_DIR) $(LPF); check=$$?; \
	  test $$status -eq 0 -a $$check -eq 0
	$(STAMP) done $(PNR_DIR)

# BITSTREAM
BIT_KEY := $(shell $(STAMP) key bitstream --set "$(PNR_KEY)" --set "$$(ecppack --help 2>&1 | head -n 1)")
BIT_DIR := $(BUILD)/bitstream/$(BIT_KEY)

bitstream: $(BIT_DIR)/done

$(BIT_DIR)/done: $(PNR_DIR)/done
	mkdir -p $(BIT_DIR)
	ecppack --compress $(PNR_DIR)/osier.config $(BIT_DIR)/osier.bit
	$(STAMP) done $(BIT_DIR)

# OUT OF CONTEXT
# A unit is timed alone at its clock plus a third.
DSP_UNITS := trim ddc channelizer channel_stats time_base sample_fifo dsp_regs \
             rings burst_detect job_fifo pulse_cross det_copies
DET_UNITS := det_regs iq_exporter export_queue det_top
ETH_UNITS := host_core mac_tx mac_rx packet_builder udp_receiver
UNIT      ?=
OOC_FREQ  := $(if $(filter $(UNIT),$(DSP_UNITS)),136,$(if $(filter $(UNIT),$(DET_UNITS)),102,$(if $(filter $(UNIT),$(ETH_UNITS)),166)))
# A unit with clocks of different targets names each of them, here or in
# flow/ooc_clocks.py.
OOC_CLOCKS_host_core := dsp_clk=136 eth_tx_clk=166 eth_rx_clk=166
OOC_CLOCKS := $(OOC_CLOCKS_$(UNIT))
OOC_KEY   := $(shell $(STAMP) key ooc --set "$(YOSYS_VERSION)" --set "$(NEXTPNR_VERSION)" \
               --set "$(UNIT) $(OOC_FREQ) $(OOC_CLOCKS) seed $(SEED)" $(RTL) $(TABLES) $(CELLS_BB) flow/ooc_clocks.py)
OOC_DIR   := $(BUILD)/ooc/$(UNIT)/$(OOC_KEY)

ooc: $(OOC_DIR)/done

$(OOC_DIR)/done:
	@test -n "$(OOC_FREQ)" || { echo "ooc: UNIT must be one of $(DSP_UNITS) $(DET_UNITS) $(ETH_UNITS)"; exit 1; }
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/yosys.log -p "read_slang $(CELLS_BB) $(RTL) --top $(UNIT); \
	  synth_ecp5 $(SYNTH_FLAGS) -top $(UNIT) -json $(OOC_DIR)/$(UNIT).json; tee -q -o $(OOC_DIR)/stat.txt stat"
	OOC_UNIT="$(UNIT)" OOC_CLOCKS="$(OOC_CLOCKS)" nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(OOC_FREQ) \
	  --pre-pack flow/ooc_clocks.py --placer static --seed $(SEED) \
	  --json $(OOC_DIR)/$(UNIT).json --report $(OOC_DIR)/report.json --log $(OOC_DIR)/nextpnr.log \
	  > /dev/null 2>&1; status=$$?; sed -n '/Routing complete/,$$p' $(OOC_DIR)/nextpnr.log | grep 'Max frequency'; test $$status -eq 0
	$(STAMP) done $(OOC_DIR)

# CI AND RELEASE
test:
	bash flow/ci.sh

RELEASE_SEEDS := 1 2 3 4

seeds: synth
	$(MAKE) --no-print-directory -j 4 $(addprefix seed-,$(RELEASE_SEEDS))
	$(PYTHON) flow/seeds.py $(SEED) $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr/seed-$(seed))

seed-%:
	-$(MAKE) --no-print-directory pnr SEED=$*
	ln -sfn $$($(STAMP) key pnr --set "$(NEXTPNR_VERSION)" --set "$(SYNTH_KEY)" --set "seed $*" \
	  --set "$(PNR_FLAGS)" $(LPF) $(FLOORPLAN) flow/pnr_check.py) $(BUILD)/pnr/seed-$*

release:
	SEED=$(SEED) bash flow/release.sh

# FULL-LENGTH RUNS
# The testbench wrapper fixes SIM_SHORT on, so these runs build from a copy
# of it with the real slot and 1PPS period, and fail if the copy lost the
# override.
FULL_DIR       := $(BUILD)/full
FULL_SCENARIOS := full_rates full_load full_mixed full_export_worst full_failover_a full_failover_b full_pps
FULL_TIMEOUT   ?= 7200
FULL_JOBS      ?= 8
FULL_CPP       := tests/top/harness.cpp tests/top/scenarios.cpp tests/top/scenarios_rx.cpp tests/top/scenarios_full.cpp \
                  tests/common/adc.cpp tests/common/host_model.cpp tests/common/eth.cpp tests/common/rgmii.cpp
FULL_RTL_DIRS  := rtl/common rtl/capture rtl/ddc rtl/chan rtl/stats rtl/host rtl/top rtl/rings rtl/det sim/ecp5

.PHONY: full full-sim

full-sim:
	mkdir -p $(FULL_DIR)
	sed 's/osier_top #(.SIM_SHORT(1'"'"'b1))/osier_top #(.SIM_SHORT(1'"'"'b0))/' tests/top/tb_top.sv > $(FULL_DIR)/tb_top.sv
	grep -q "SIM_SHORT(1'b0)" $(FULL_DIR)/tb_top.sv
	$(MAKE) --no-print-directory -C model/cpp OUT=$(abspath $(FULL_DIR))/model -j2 > $(FULL_DIR)/model.log 2>&1
	verilator --build --Mdir $(FULL_DIR)/obj --top-module tb_top -O3 --x-assign fast --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps +libext+.sv+.v \
	  $(addprefix -y ,$(abspath $(FULL_RTL_DIRS))) -I$(abspath tests/common) --cc --exe --timing -j 2 \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath tests/common) -I$(abspath tests/top) -I$(abspath model/cpp)" \
	  -LDFLAGS "$(abspath $(FULL_DIR))/model/libosier_model.a" \
	  $(abspath $(PACKAGES) rtl/top/osier_top.sv $(FULL_DIR)/tb_top.sv $(FULL_CPP)) -o sim > $(FULL_DIR)/build.log 2>&1

# Each run leaves its log and figures in build/full; a time-out is a failure.
# The run targets are patterns, which make does not search for a phony name,
# and they name no file, so every call runs them.
full-run-%:
	@mkdir -p $(FULL_DIR)
	@git rev-parse --short HEAD > $(FULL_DIR)/$*.commit 2>/dev/null || echo "not a checkout" > $(FULL_DIR)/$*.commit
	@start=$$(date +%s); \
	timeout $(FULL_TIMEOUT) $(FULL_DIR)/obj/sim +scenario=$* $(FULL_ARGS_$*) > $(FULL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^figure ' $(FULL_DIR)/$*.log > $(FULL_DIR)/$*.figures; \
	line=$$(grep -E '^(PASS|FAIL)' $(FULL_DIR)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "FAIL $* timed out after $(FULL_TIMEOUT) s"; \
	elif [ $$status -eq 0 ] && [ "$${line:0:4}" = "PASS" ]; then echo "PASS $* $$seconds s $${line:5}"; \
	else echo "FAIL $* exit $$status after $$seconds s: $${line:-no PASS or FAIL line}"; fi | tee $(FULL_DIR)/$*.verdict

# Each negative run plants faults in the checks it names, and passes only
# when every one of them fails with its text.
FULL_NEGATIVES        := rate load loss rejoin
FULL_NEG_RUN_rate     := full_rates +plant=rate
FULL_NEG_TEXT_rate    := decimator A ran
FULL_NEG_RUN_load     := full_load +slots=1 +plant=drops,wire
FULL_NEG_TEXT_load    := JOB_FIFO_DROPS reads|export at the RGMII pins
FULL_NEG_RUN_loss     := full_failover_a +first_slot=0 +plant=loss
FULL_NEG_TEXT_loss    := no status packet with the clock lost|STATUS did not show the clock lost
FULL_NEG_RUN_rejoin   := full_failover_a +first_slot=0 +slots=4 +plant=rejoin
FULL_NEG_TEXT_rejoin  := messages without both antennas

full-neg-%:
	@mkdir -p $(FULL_DIR)
	@git rev-parse --short HEAD > $(FULL_DIR)/neg_$*.commit 2>/dev/null || echo "not a checkout" > $(FULL_DIR)/neg_$*.commit
	@run="$(FULL_NEG_RUN_$*)"; start=$$(date +%s); \
	timeout $(FULL_TIMEOUT) $(FULL_DIR)/obj/sim +scenario=$$run > $(FULL_DIR)/neg_$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); missing=""; \
	texts="$(FULL_NEG_TEXT_$*)"; IFS="|"; for text in $$texts; do \
	  grep -q "^FAIL .*$$text" $(FULL_DIR)/neg_$*.log || missing="$$missing '$$text'"; done; \
	if [ $$status -eq 124 ]; then echo "FAIL neg_$* timed out after $(FULL_TIMEOUT) s"; \
	elif [ -z "$$missing" ]; then echo "PASS neg_$* $$seconds s, every planted check failed"; \
	else echo "FAIL neg_$* not caught:$$missing"; fi | tee $(FULL_DIR)/neg_$*.verdict

FULL_VERDICTS := $(addsuffix .verdict,$(addprefix $(FULL_DIR)/,$(FULL_SCENARIOS) $(addprefix neg_,$(FULL_NEGATIVES))))

full: full-sim
	-$(MAKE) --no-print-directory -j $(FULL_JOBS) $(addprefix full-run-,$(FULL_SCENARIOS)) \
	  $(addprefix full-neg-,$(FULL_NEGATIVES))
	@cat $(FULL_VERDICTS) > $(FULL_DIR)/summary.txt
	@cat $(FULL_DIR)/summary.txt
	@! grep -q '^FAIL' $(FULL_DIR)/summary.txt
