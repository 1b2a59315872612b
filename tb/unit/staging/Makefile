# smoke tests of channel_staging and frame_aligner: make -C tb/unit/staging
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/staging
SEED   ?= 1
VFLAGS := --binary --timing --timescale 1ns/1ps -j 4

PKG     := $(ROOT)/rtl/pkg/splitter_pkg.sv
STAGING := $(ROOT)/rtl/staging/small_fifo.sv $(ROOT)/rtl/staging/drop_table.sv $(ROOT)/rtl/staging/channel_staging.sv
ALIGNER := $(ROOT)/rtl/staging/small_fifo.sv $(ROOT)/rtl/aligner/block_fifo.sv $(ROOT)/rtl/aligner/frame_aligner.sv

.PHONY: all staging aligner
all: staging aligner

# the drop table starts with random contents, which the reset sweep must clear
$(BUILD)/staging_tb/Vstaging_tb: $(PKG) $(STAGING) staging_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --x-initial unique -Mdir $(BUILD)/staging_tb --top-module staging_tb $^

$(BUILD)/aligner_tb/Valigner_tb: $(PKG) $(ALIGNER) aligner_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/aligner_tb --top-module aligner_tb $^

staging: $(BUILD)/staging_tb/Vstaging_tb
	$< +verilator+seed+$(SEED) +verilator+rand+reset+2

aligner: $(BUILD)/aligner_tb/Valigner_tb
	$< +verilator+seed+$(SEED)

# out-of-context timing: make -C tb/unit/staging ooc UNIT=aligner OOC_SEED=2, or
# ooc-seeds for seeds 1 to 4 side by side on one synthesis, one thread each
UNIT     ?= staging
OOC_SEED ?= 1
OOC_TOP_staging := channel_staging
OOC_TOP_aligner := frame_aligner
OOC_SRC_staging := $(PKG) $(STAGING)
OOC_SRC_aligner := $(PKG) $(ALIGNER)

.PHONY: ooc ooc-seeds
$(BUILD)/$(UNIT).json: $(OOC_SRC_$(UNIT))
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth_$(UNIT).log -p "read_slang $(OOC_SRC_$(UNIT)) --top $(OOC_TOP_$(UNIT)); synth_ecp5 -nowidelut -top $(OOC_TOP_$(UNIT)) -json $@.partial; stat" > /dev/null
	mv $@.partial $@

ooc: $(BUILD)/$(UNIT).json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $< \
	  --freq 140 --placer static --threads 1 --seed $(OOC_SEED) --log $(BUILD)/pnr_$(UNIT)_$(OOC_SEED).log > /dev/null 2>&1; \
	status=$$?; grep "Max frequency" $(BUILD)/pnr_$(UNIT)_$(OOC_SEED).log | tail -1; exit $$status

ooc-seeds: $(BUILD)/$(UNIT).json
	-@for seed in 1 2 3 4; do $(MAKE) --no-print-directory ooc OOC_SEED=$$seed > $(BUILD)/ooc_$(UNIT)_$$seed.txt 2>&1 & done; wait
	@grep -E ' (LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$' $(BUILD)/synth_$(UNIT).log | tail -n 5
	@for seed in 1 2 3 4; do echo "seed $$seed: $$(grep 'Max frequency' $(BUILD)/pnr_$(UNIT)_$$seed.log | tail -1)"; done
