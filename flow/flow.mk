# synthesis, place and route and packing of the whole design

BUILD ?= build
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
PYTHON ?= python3

# the committed seed meets every clock on the present netlist, and the release
# reports it with the three seeds after it (runs/pnr_closure.rst, twenty-fifth run)
SEED ?= 13
SEEDS ?= 13 14 15 16

SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
BITSTREAM_DIR := $(BUILD)/bitstream
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

# packages first, the shared one ahead of the units' own
FLOW_PACKAGES := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*_pkg.sv)))
FLOW_SOURCES ?= $(FLOW_PACKAGES) $(sort $(filter-out $(FLOW_PACKAGES),$(wildcard rtl/*/*.sv)))
FLOW_LPF ?= constraints/splitter.lpf

.PHONY: synth pnr pnr-seeds bitstream flow-force
.PRECIOUS: $(PNR_DIR)/seed%/inputs.sha256 $(PNR_DIR)/seed%/splitter_top.config

# A stamp holds the hash of a stage's inputs and the tool version, and is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a change of date alone.
# Two makes can reach one stamp at once (the release runs its steps side by
# side), so each writes its own temporary file.
define stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } | sha256sum > $@.new.$$PPID; \
	if cmp -s $@.new.$$PPID $@; then rm -f $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

# synthesis

$(SYNTH_DIR)/inputs.sha256: flow-force
	$(call stamp,$(YOSYS) -V,$(FLOW_SOURCES) flow/synth.ys flow/io_blackboxes.v flow/flow.mk)

$(SYNTH_DIR)/splitter_top.json: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(YOSYS_DATDIR)" || { echo "synth: yosys-config not found"; exit 1; }
	$(YOSYS) -q -l $(SYNTH_DIR)/yosys.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v \
	  -v flow/io_blackboxes.v $(FLOW_SOURCES) --top splitter_top; script flow/synth.ys; \
	  write_json $@.partial; tee -q -o $(SYNTH_DIR)/utilization.txt stat"
	mv $@.partial $@
	@grep -E ' (LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$$' $(SYNTH_DIR)/utilization.txt | tail -n 6

synth: $(SYNTH_DIR)/splitter_top.json

# place and route, one folder per seed

$(PNR_DIR)/seed%/inputs.sha256: $(SYNTH_DIR)/splitter_top.json flow-force
	$(call stamp,$(NEXTPNR) --version 2>&1; echo seed $*,$(SYNTH_DIR)/splitter_top.json $(FLOW_LPF) flow/flow.mk \
	  flow/check_timing.py flow/check_crossings.py flow/check_hold.py flow/path_report.py flow/report_names.py \
	  flow/floorplan.py flow/clock_arrival.py flow/check_gearbox_phase.py \
	  flow/dump_placement.py flow/draw_placement.py)

# The placement picture and the clock check are made even when nextpnr
# stops on a failed clock, and the stage then fails with nextpnr's status.
# The routed clock arrivals feed the hold check's skew and the transmit
# gearbox phase check. A seed meets its clocks only when the path report, which
# adds the setup time nextpnr leaves out of a flip-flop's data input, finds
# no late endpoint of any clock either.
# router2 is used because router1 had not resolved the congestion of the
# whole design after 40 minutes, where router2 needs about 10.
NEXTPNR_ARGS = --85k --package CABGA381 --speed 8 --json $(SYNTH_DIR)/splitter_top.json \
  --lpf $(FLOW_LPF) --placer static --router router2 --detailed-timing-report \
  --pre-place flow/floorplan.py

# A seed takes 13 to 15 minutes on the whole design. One whose router does
# not converge is stopped at the time limit and fails.
PNR_TIME_LIMIT ?= 2700

$(PNR_DIR)/seed%/splitter_top.config: $(PNR_DIR)/seed%/inputs.sha256
	rm -f $@ $(@D)/report.json $(@D)/placement.txt $(@D)/placement.png $(@D)/clock_arrival.json
	PLACEMENT_OUT=$(@D)/placement.txt CLOCK_ARRIVAL_OUT=$(@D)/clock_arrival.json timeout $(PNR_TIME_LIMIT) \
	  $(NEXTPNR) $(NEXTPNR_ARGS) --seed $* \
	  --pre-route flow/dump_placement.py --post-route flow/clock_arrival.py --report $(@D)/report.json \
	  --textcfg $@.partial -l $(@D)/nextpnr.log > /dev/null 2>&1; \
	nextpnr_status=$$?; \
	test $$nextpnr_status -ne 124 || echo "ERROR: nextpnr stopped after $(PNR_TIME_LIMIT) s" | tee -a $(@D)/nextpnr.log; \
	grep -E '^(ERROR|Info: Max frequency)' $(@D)/nextpnr.log | tail -n 24; \
	test ! -f $(@D)/placement.txt || $(PYTHON) flow/draw_placement.py $(@D)/placement.txt \
	  $(@D)/placement.png > $(@D)/placement_cells.txt; \
	$(PYTHON) flow/check_timing.py $(@D)/report.json $(@D)/nextpnr.log $(SYNTH_DIR)/splitter_top.json > $(@D)/timing_check.txt; \
	check_status=$$?; cat $(@D)/timing_check.txt; \
	$(PYTHON) flow/check_crossings.py $(@D)/report.json $(SYNTH_DIR)/splitter_top.json > $(@D)/crossings_check.txt; \
	crossings_status=$$?; cat $(@D)/crossings_check.txt; \
	$(PYTHON) flow/check_hold.py $(@D)/report.json $(SYNTH_DIR)/splitter_top.json --assume-missing \
	  --arrivals $(@D)/clock_arrival.json > $(@D)/hold_check.txt; \
	hold_status=$$?; cat $(@D)/hold_check.txt; \
	$(PYTHON) flow/check_gearbox_phase.py $(@D)/clock_arrival.json $(SYNTH_DIR)/splitter_top.json \
	  > $(@D)/gearbox_phase.txt; \
	phase_status=$$?; cat $(@D)/gearbox_phase.txt; \
	$(PYTHON) flow/path_report.py $(@D)/report.json --every-clock > $(@D)/clock_paths.txt; \
	path_status=$$?; sed -n '1,/^path_report: [0-9]* of [0-9]* endpoints/p' $(@D)/clock_paths.txt | head -n 12; \
	test $$nextpnr_status -eq 0 && test $$check_status -eq 0 && test $$crossings_status -eq 0 \
	  && test $$hold_status -eq 0 && test $$phase_status -eq 0 && test $$path_status -eq 0
	mv $@.partial $@

pnr: $(PNR_DIR)/seed$(SEED)/splitter_top.config

pnr-seeds: $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)/splitter_top.config)

# packing

$(BITSTREAM_DIR)/splitter_top.bit: $(PNR_DIR)/seed$(SEED)/splitter_top.config
	@mkdir -p $(@D)
	$(ECPPACK) --compress --input $< --bit $@.partial
	mv $@.partial $@

bitstream: $(BITSTREAM_DIR)/splitter_top.bit

# out-of-context timing of the output merge and the transmit word path

OOC_DIR := $(BUILD)/ooc_merge_tx
OOC_SOURCES := -v flow/io_blackboxes.v rtl/pkg/splitter_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
  rtl/tx/output_merge.sv rtl/tx/request_queue.sv rtl/tx/tx_word_path.sv rtl/tx/word_fifo.sv \
  rtl/tx/word_memory.sv flow/ooc/merge_tx_ooc.sv

.PHONY: ooc-merge-tx

ooc-merge-tx:
	@mkdir -p $(OOC_DIR)
	$(YOSYS) -q -l $(OOC_DIR)/yosys.log -p "read_slang $(OOC_SOURCES) --top merge_tx_ooc; \
	  synth_ecp5 -nowidelut -top merge_tx_ooc -json $(OOC_DIR)/merge_tx.json; tee -q -o $(OOC_DIR)/utilization.txt stat"
	$(NEXTPNR) --85k --package CABGA381 --speed 8 --out-of-context --json $(OOC_DIR)/merge_tx.json \
	  --pre-pack flow/ooc/merge_tx_clocks.py --placer static --seed $(SEED) \
	  --report $(OOC_DIR)/report_seed$(SEED).json -l $(OOC_DIR)/nextpnr_seed$(SEED).log > /dev/null 2>&1 \
	  ; grep -E '^(ERROR|Info): Max frequency' $(OOC_DIR)/nextpnr_seed$(SEED).log | tail -n 3


# Register-to-register paths whose logic spans two or more units, from a
# synthesis that keeps the hierarchy until the look-up tables are mapped, so
# that each cell's name carries its unit. An estimate that ranks paths
# before placement; the routed timing is judged by check_timing.py.

HIER_DIR := $(BUILD)/hier

$(HIER_DIR)/inputs.sha256: flow-force
	$(call stamp,$(YOSYS) -V,$(FLOW_SOURCES) flow/synth.ys flow/io_blackboxes.v flow/flow.mk)

$(HIER_DIR)/splitter_top.json: $(HIER_DIR)/inputs.sha256
	$(YOSYS) -q -l $(HIER_DIR)/yosys.log -p "read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v \
	  -v flow/io_blackboxes.v $(FLOW_SOURCES) --top splitter_top --keep-hierarchy; hierarchy -check -top splitter_top; \
	  synth_ecp5 -nowidelut -noflatten -top splitter_top; flatten; write_json $@.partial"
	mv $@.partial $@

.PHONY: cross-unit
cross-unit: $(HIER_DIR)/splitter_top.json
	$(PYTHON) flow/cross_unit_paths.py $< --clock-net core_clk --require-unit g_lane[0].lane \
	  --require-unit g_link[3].staging --require-unit merge > $(HIER_DIR)/cross_unit.txt; \
	  status=$$?; cat $(HIER_DIR)/cross_unit.txt; exit $$status

flow-force:
