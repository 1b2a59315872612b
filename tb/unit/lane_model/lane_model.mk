BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator

LANE_MODEL_DIR ?= $(BUILD)/lane_model
LANE_MODEL_SEED ?= 1
LANE_MODEL_JOBS ?= 4
LANE_MODEL_PARALLEL ?= 6
LANE_MODEL_TIMEOUT ?= 900
LANE_MODEL_FLAGS ?=

LANE_MODEL_CASES ?= smoke split_frames concat_requests piggyback corrupt_hcs corrupt_crc sequence_gap \
                    open_at_eob sob_mid_frame unsupported length_elen_over_len disabled_channel \
                    link_cut_clock link_cut_alignment link_cut_crc link_disable corrupt_segment \
                    request_latency filter_gap_at_skip_open_frame filter_gap_in_dropped_burst \
                    filter_first_segment_lost
LANE_MODEL_RANDOM ?= random_1 random_2 random_slow_3 random_slow_4 rate_min_1 rate_line_1 \
                     replay_crowd_8 replay_crowd_12 replay_crowd_16 rate_replay_1 rate_parked_1 \
                     gap_only_1 gap_only_2
LANE_MODEL_ALL := $(LANE_MODEL_CASES) $(LANE_MODEL_RANDOM)

LANE_MODEL_PACKAGES := rtl/pkg/splitter_pkg.sv $(sort $(wildcard rtl/lane/*_pkg.sv))
LANE_MODEL_RTL ?= $(LANE_MODEL_PACKAGES) $(filter-out $(LANE_MODEL_PACKAGES),$(sort $(wildcard rtl/lane/*.sv)))
LANE_MODEL_TB := tb/unit/lane_model/tb_lane_model.sv
LANE_MODEL_SCRIPT := tb/unit/lane_model/lane_case.py

.PHONY: lane-model-test lane-model-bad-expectation

$(LANE_MODEL_DIR)/obj/Vtb_lane_model: $(LANE_MODEL_RTL) $(LANE_MODEL_TB)
	@mkdir -p $(LANE_MODEL_DIR)/obj
	$(VERILATOR) --binary --timing --top-module tb_lane_model -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique -j $(LANE_MODEL_JOBS) --Mdir $(LANE_MODEL_DIR)/obj \
	  -o Vtb_lane_model $(LANE_MODEL_RTL) $(LANE_MODEL_TB) > $(LANE_MODEL_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(LANE_MODEL_DIR)/build.log; exit 1; }

# both lanes of one case; cases not in tests/cases are drawn by lane_case.py from their name
lane-model-run-%: $(LANE_MODEL_DIR)/obj/Vtb_lane_model
	@dir=$(LANE_MODEL_DIR)/cases/$*; rm -rf $$dir; mkdir -p $$dir; \
	case=$*; [ -f tests/cases/$*.json ] && case=tests/cases/$*.json; \
	flags=""; case "$*" in rate_*) flags="+throughput";; random_slow_*) flags="+drain=6 +busy=50";; replay_crowd_*) flags="+busy=0 +admit=100";; esac; \
	code=0; \
	for lane in 0 1; do \
	  PYTHONPATH=$(CURDIR)/model $(PYTHON) $(LANE_MODEL_SCRIPT) $$case --lane $$lane \
	    --seed $(LANE_MODEL_SEED) --out $$dir/lane$$lane > $$dir/lane$$lane.summary 2> $$dir/lane$$lane.model.log \
	    || { cat $$dir/lane$$lane.model.log; code=1; continue; }; \
	  timeout $(LANE_MODEL_TIMEOUT) $(LANE_MODEL_DIR)/obj/Vtb_lane_model +case=$$dir/lane$$lane/lane.txt \
	    +name=$*/lane$$lane +lane=$$lane +seed=$(LANE_MODEL_SEED) $$flags $(LANE_MODEL_FLAGS) > $$dir/lane$$lane.log 2>&1 \
	    || code=1; \
	  grep -E '^(ERROR|NOTE)' $$dir/lane$$lane.log | head -n 12; \
	  grep -qx "PASS $*/lane$$lane" $$dir/lane$$lane.log || code=1; \
	done; \
	if [ $$code -eq 0 ]; then echo "PASS lane-model $*" | tee $$dir/result; \
	else echo "FAIL lane-model $*" | tee $$dir/result; exit 1; fi

# the testbench must fail when one expected descriptor is wrong
lane-model-bad-expectation: $(LANE_MODEL_DIR)/obj/Vtb_lane_model
	@dir=$(LANE_MODEL_DIR)/cases/bad_expectation; rm -rf $$dir; mkdir -p $$dir; \
	PYTHONPATH=$(CURDIR)/model $(PYTHON) $(LANE_MODEL_SCRIPT) tests/cases/smoke.json --lane 0 \
	  --seed $(LANE_MODEL_SEED) --out $$dir > /dev/null || exit 1; \
	awk '!done && $$1 == "D" { $$6 = $$6 + 1; done = 1 } { print }' $$dir/lane.txt > $$dir/bad.txt; \
	timeout $(LANE_MODEL_TIMEOUT) $(LANE_MODEL_DIR)/obj/Vtb_lane_model +case=$$dir/bad.txt \
	  +name=bad_expectation +lane=0 +seed=$(LANE_MODEL_SEED) > $$dir/sim.log 2>&1; \
	if grep -q '^FAIL bad_expectation' $$dir/sim.log && \
	   grep -qE '^ERROR bad_expectation: .* frame 0 at position .* expected start .* len ' $$dir/sim.log; then \
	  echo "PASS lane-model bad_expectation (the wrong descriptor is reported)" | tee $$dir/result; \
	else \
	  echo "FAIL lane-model bad_expectation (the wrong descriptor went unreported)" | tee $$dir/result; exit 1; \
	fi

lane-model-test: $(LANE_MODEL_DIR)/obj/Vtb_lane_model
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(LANE_MODEL_PARALLEL) \
	  lane-model-bad-expectation $(addprefix lane-model-run-,$(LANE_MODEL_ALL)) > $(LANE_MODEL_DIR)/test.log 2>&1; \
	code=$$?; \
	grep -E '^(ERROR|NOTE)' $(LANE_MODEL_DIR)/test.log | head -n 200; \
	for case in bad_expectation $(LANE_MODEL_ALL); do \
	  cat $(LANE_MODEL_DIR)/cases/$$case/result 2>/dev/null || echo "FAIL lane-model $$case (no result)"; \
	done | tee $(LANE_MODEL_DIR)/results; \
	echo "lane-model-test: $$(grep -c '^PASS' $(LANE_MODEL_DIR)/results) pass, $$(grep -c '^FAIL' $(LANE_MODEL_DIR)/results) fail"; \
	! grep -q '^FAIL' $(LANE_MODEL_DIR)/results && [ $$code -eq 0 ]
