# ============================================================================
# Makefile
# Tests, synthesis and full-size runs
# ============================================================================

BUILD    ?= build
CHANNELS ?= 262144
SEED     ?= 1
UPGRADE  ?= 0
TOP      := dedop_top
FILES    := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)
DEVICE   := --85k --package CABGA554 --speed 8

# UPGRADE=1 builds the release 1.1 image (mask and chaining) in its own folders
VARIANT  := $(if $(filter 1,$(UPGRADE)),_upgrade,)

.PHONY: test lint synth pack pnr full model clean-build

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test:
	bash tests/run_all.sh

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -Wno-DECLFILENAME \
	  -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -y sim/ecp5 --top-module $(TOP) \
	  -GCHANNELS=4096 $(FILES) > $(BUILD)/lint.log 2>&1; \
	status=$$?; grep -E '%(Error|Warning)' $(BUILD)/lint.log | sort | uniq -c | sort -rn | head -n 20; \
	! grep -q '%Error' $(BUILD)/lint.log && [ $$status -eq 0 ]
	yosys -q -l $(BUILD)/elaborate.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  sim/ecp5/DP16KD.sv sim/ecp5/BB.sv sim/ecp5/OFS1P3DX.sv sim/ecp5/IFS1P3DX.sv $(FILES) \
	  --top $(TOP) -G CHANNELS=4096; hierarchy -check -top $(TOP)" > /dev/null

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
synth:
	CHANNELS=$(CHANNELS) FIELD_UPGRADE=$(UPGRADE) OUT=$(BUILD)/synth$(VARIANT) bash flow/synth.sh
	python3 tools/synth_report.py $(BUILD)/synth$(VARIANT)/stat.txt

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth$(VARIANT)/$(TOP).json --lpf constraints/dedop.lpf --pack-only \
	  -l $(BUILD)/synth$(VARIANT)/pack.log > /dev/null 2>&1
	grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO):" \
	  $(BUILD)/synth$(VARIANT)/pack.log

# ----------------------------------------------------------------------------
# Full-size runs, outside CI
# ----------------------------------------------------------------------------
pnr: synth
	SYNTH=$(BUILD)/synth$(VARIANT) PNR=$(BUILD)/pnr$(VARIANT) bash flow/pnr.sh $(SEED)

full:
	bash flow/full.sh

model:
	bash model/protocol/run.sh

clean-build:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/synth_upgrade $(BUILD)/pnr_upgrade
