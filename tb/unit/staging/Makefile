# smoke tests of channel_staging and frame_aligner: make -C tb/unit/staging
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/staging
SEED   ?= 1
VFLAGS := --binary --timing --timescale 1ns/1ps -j 4

# C++ optimisation of the model. The fault builds use -O0, which compiles
# about three times faster, because each of them runs only once.
CXX_OPT ?=
ifneq ($(CXX_OPT),)
VFLAGS += -MAKEFLAGS "OPT_FAST=$(CXX_OPT) OPT_SLOW=$(CXX_OPT) OPT_GLOBAL=$(CXX_OPT)"
endif

PKG     := $(ROOT)/rtl/pkg/splitter_pkg.sv
STAGING := $(ROOT)/rtl/staging/small_fifo.sv $(ROOT)/rtl/common/block_fifo.sv $(ROOT)/rtl/staging/drop_table.sv $(ROOT)/rtl/staging/channel_staging.sv
ALIGNER := $(ROOT)/rtl/staging/small_fifo.sv $(ROOT)/rtl/common/block_fifo.sv $(ROOT)/rtl/aligner/frame_aligner.sv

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

# planted faults, each of which the staging testbench must catch
FAULT_JOBS ?= 4

.PHONY: faults ci ci-staging ci-aligner ci-faults ci-resources
faults:
	python3 faults.py --build $(BUILD)/faults --seed $(SEED) --jobs $(FAULT_JOBS)

# ci: staging seeds 1 to 4, aligner seed 1, the faults and the staging unit's
# resources side by side, with every line that is not a pass and one summary
# line, logs in $(BUILD)/ci
CI_SEEDS ?= 1 2 3 4

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 4 ci-staging ci-aligner ci-faults ci-resources > $(BUILD)/ci/make.log 2>&1; \
	for check in staging aligner faults resources; do \
	  test -s $(BUILD)/ci/$$check.result || echo "FAIL $$check: no result, see $(BUILD)/ci/make.log" > $(BUILD)/ci/$$check.result; \
	  cat $(BUILD)/ci/$$check.result; \
	done > $(BUILD)/ci/results; \
	grep -v '^PASS' $(BUILD)/ci/results; \
	faults=$$(sed -n 's/^[A-Z]* faults: \([0-9]* of [0-9]* caught\).*/\1/p' $(BUILD)/ci/results); \
	echo "$$(grep -q -v '^PASS' $(BUILD)/ci/results && echo FAIL || echo PASS) staging ci:" \
	  "staging seeds $$(grep -c '^PASS staging seed' $(BUILD)/ci/results) of $(words $(CI_SEEDS)) pass," \
	  "aligner seed 1 $$(grep -q '^PASS aligner' $(BUILD)/ci/results && echo passes || echo fails)," \
	  "faults $${faults:-without a result}," \
	  "resources $$(grep -q '^PASS resources' $(BUILD)/ci/results && echo within || echo not within) the drop filter's limit," \
	  "$$(( $$(date +%s) - start )) s"; \
	! grep -q -v '^PASS' $(BUILD)/ci/results

ci-staging: $(BUILD)/staging_tb/Vstaging_tb
	@for seed in $(CI_SEEDS); do \
	  $(MAKE) --no-print-directory staging SEED=$$seed > $(BUILD)/ci/staging_$$seed.log 2>&1 \
	    && grep -q '^PASS staging_tb' $(BUILD)/ci/staging_$$seed.log \
	    && echo "PASS staging seed $$seed" \
	    || echo "FAIL staging seed $$seed: $$(grep -m1 -E '^(FAIL|%Error)' $(BUILD)/ci/staging_$$seed.log)"; \
	done > $(BUILD)/ci/staging.result

ci-aligner: $(BUILD)/aligner_tb/Valigner_tb
	@$(MAKE) --no-print-directory aligner SEED=1 > $(BUILD)/ci/aligner.log 2>&1 \
	  && grep -q '^PASS aligner_tb' $(BUILD)/ci/aligner.log \
	  && echo "PASS aligner seed 1" > $(BUILD)/ci/aligner.result \
	  || echo "FAIL aligner seed 1: $$(grep -m1 -E '^(FAIL|%Error)' $(BUILD)/ci/aligner.log)" > $(BUILD)/ci/aligner.result

# caught faults stay in the log, and a non-zero exit without a FAIL line is
# reported as one
ci-faults:
	@python3 faults.py --build $(BUILD)/faults --seed 1 --jobs $(FAULT_JOBS) > $(BUILD)/ci/faults.log 2>&1; \
	code=$$?; \
	grep -v -E '^(caught|passes) ' $(BUILD)/ci/faults.log > $(BUILD)/ci/faults.result; \
	[ $$code -eq 0 ] || grep -q '^FAIL' $(BUILD)/ci/faults.result || echo "FAIL faults: exit code $$code" >> $(BUILD)/ci/faults.result

# a staging unit with its drop filter takes at most 110% of each release 1.0
# figure out of context on this flow: 1,648 LUT4 and CCU2C together, 70
# DPR16X4, 1,299 flip-flops and 18 block RAMs, counted in the netlist that
# ooc places
STAGING_LIMITS := LUT4+CCU2C=1648 TRELLIS_DPR16X4=70 TRELLIS_FF=1299 DP16KD+PDPW16KD=18

.PHONY: resources
resources:
	@$(MAKE) --no-print-directory UNIT=staging $(BUILD)/staging.json > /dev/null
	python3 $(ROOT)/flow/check_resources.py $(BUILD)/staging.json --top channel_staging \
	  $(addprefix --limit ,$(STAGING_LIMITS))

ci-resources:
	@$(MAKE) --no-print-directory resources > $(BUILD)/ci/resources.log 2>&1; \
	code=$$?; \
	grep -E '^(PASS|FAIL) resources' $(BUILD)/ci/resources.log > $(BUILD)/ci/resources.result; \
	grep '^FAIL channel_staging' $(BUILD)/ci/resources.log >> $(BUILD)/ci/resources.result; \
	[ $$code -eq 0 ] || grep -q '^FAIL' $(BUILD)/ci/resources.result || echo "FAIL resources: exit code $$code" >> $(BUILD)/ci/resources.result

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
