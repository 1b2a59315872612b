BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys

TB_DIR := $(BUILD)/tb
TB_JOBS ?= 4
TB_PARALLEL ?= 8
TB_SEED ?= 1
TB_TIMEOUT ?= 3600
COVERAGE_BAR ?= 90

# packages first, the shared one ahead of the units' own
RTL_PACKAGES := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*_pkg.sv)))
RTL_SOURCES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
TB_SOURCES := tb/top/tb_pkg.sv tb/top/rx_link_driver.sv tb/top/tx_link_receiver.sv \
              tb/top/qspi_host.sv tb/top/tb_top.sv
TB_HEADERS := tb/top/tb_hooks.svh
MODEL_SOURCES := $(sort $(wildcard model/splitter_model/*.py))

# a case with full_rate_ anywhere in its name (full_rate_*, filter_full_rate_*) runs at line rate for
# hundreds of microseconds, so it belongs to tb-full and never to CI
TB_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/*.json))))
TB_FULL_CASES ?= $(foreach case,$(TB_CASES),$(if $(findstring full_rate_,$(case)),$(case)))
TB_CI_CASES ?= $(filter-out $(TB_FULL_CASES),$(TB_CASES))
TB_SMOKE ?= smoke

VERILATOR_TB_FLAGS := --binary --timing --top-module tb_top -Itb/top -Wno-fatal -Wno-lint -Wno-style \
                      --x-assign unique --x-initial unique -j $(TB_JOBS)
TB_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: lint tb tb-ci tb-full tb-capture-wrong coverage fourstate gatesim mutants ci-all

# lint

# The testbench is linted with the design below it, for errors and every warning
# outside the lint and style groups, which it leaves to the simulation build.
lint:
	@mkdir -p $(TB_DIR)
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps --top-module splitter_top tb/lint.vlt \
	  $(RTL_SOURCES) $(SIM_MODELS) 2>&1 | tee $(TB_DIR)/lint.log
	$(VERILATOR) --lint-only --timing --timescale 1ns/1ps -Wno-lint -Wno-style --top-module tb_top -Itb/top \
	  tb/lint.vlt tb/top/lint.vlt $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES) 2>&1 | tee -a $(TB_DIR)/lint.log
	@if grep -q '^%\(Warning\|Error\)' $(TB_DIR)/lint.log; then \
	  echo "lint: $$(grep -c '^%\(Warning\|Error\)' $(TB_DIR)/lint.log) messages"; exit 1; \
	else echo "lint: clean"; fi

# testbench build, once for every case

$(TB_DIR)/obj/Vtb_top: $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(TB_DIR)/obj
	$(VERILATOR) $(VERILATOR_TB_FLAGS) --Mdir $(TB_DIR)/obj -o Vtb_top \
	  $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

# model output and the flat files the testbench reads

$(TB_DIR)/cases/%/inputs.done: tests/cases/%.json $(MODEL_SOURCES) tb/top/case_inputs.py
	@rm -rf $(TB_DIR)/cases/$*
	@mkdir -p $(TB_DIR)/cases/$*
	PYTHONPATH=$(CURDIR)/model $(PYTHON) -m splitter_model generate $< --out $(TB_DIR)/cases/$*
	$(PYTHON) tb/top/case_inputs.py $(TB_DIR)/cases/$* --case $<
	@touch $@

# one case; the result lines are kept for the summary of tb-ci. The error
# capture gives a second line, tb-capture, which fails when the registers
# match no capture the model allows (the case then fails too) and when the
# run left no verdict.
tb-run-%: $(TB_DIR)/obj/Vtb_top $(TB_DIR)/cases/%/inputs.done
	@start=$$(date +%s); \
	timeout $(TB_TIMEOUT) $(TB_DIR)/obj/Vtb_top +case=$(TB_DIR)/cases/$* +name=$* \
	  +log=$(TB_DIR)/cases/$*/received.txt $(TB_RUN_FLAGS) > $(TB_DIR)/cases/$*/sim.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); status=0; \
	grep -E '^(ERROR|NOTE)' $(TB_DIR)/cases/$*/sim.log | grep -E 'ERROR|latency|counters:|staging peak|error capture' | head -n 20; \
	if [ $$code -eq 0 ] && grep -qx "PASS $*" $(TB_DIR)/cases/$*/sim.log && ! grep -q "^FAIL " $(TB_DIR)/cases/$*/sim.log; then \
	  echo "PASS tb $* $${seconds}s" | tee $(TB_DIR)/cases/$*/result; \
	else \
	  [ $$code -eq 124 ] && echo "wall-clock timeout after $(TB_TIMEOUT)s"; \
	  echo "FAIL tb $* $${seconds}s" | tee $(TB_DIR)/cases/$*/result; status=1; \
	fi; \
	capture=$$(grep -m 1 '^CAPTURE ' $(TB_DIR)/cases/$*/sim.log); \
	case "$$capture" in \
	  "CAPTURE PASS $*") line="PASS tb-capture $*" ;; \
	  "CAPTURE FAIL $*: "*) line="FAIL tb-capture $* ($${capture#CAPTURE FAIL $*: })" ;; \
	  *) line="FAIL tb-capture $* (no error capture verdict)" ;; \
	esac; \
	echo "$$line" | tee -a $(TB_DIR)/cases/$*/result; \
	case "$$line" in FAIL*) status=1 ;; esac; \
	exit $$status

# The capture check must fail on a wrong expectation. One case runs once for
# each field, with that field inverted in every allowed capture, and passes
# only when the capture check fails and is the case's one error.
TB_WRONG_CASE ?= error_capture_link
TB_WRONG_FIELDS ?= valid code channel sid position
TB_WRONG_DIR := $(TB_DIR)/capture_wrong

tb-wrong-%: $(TB_DIR)/obj/Vtb_top $(TB_DIR)/cases/$(TB_WRONG_CASE)/inputs.done
	@mkdir -p $(TB_WRONG_DIR)
	@timeout $(TB_TIMEOUT) $(TB_DIR)/obj/Vtb_top +case=$(TB_DIR)/cases/$(TB_WRONG_CASE) +name=$(TB_WRONG_CASE) \
	  +capture_wrong=$* +log=$(TB_WRONG_DIR)/$*.received.txt $(TB_RUN_FLAGS) > $(TB_WRONG_DIR)/$*.log 2>&1; \
	code=$$?; \
	capture=$$(grep -m 1 '^CAPTURE ' $(TB_WRONG_DIR)/$*.log); \
	case "$$capture" in \
	  "CAPTURE FAIL $(TB_WRONG_CASE): "*) \
	    if [ $$code -ne 124 ] && grep -qx "FAIL $(TB_WRONG_CASE) (1 errors)" $(TB_WRONG_DIR)/$*.log; then \
	      line="PASS tb-capture-wrong $* (a wrong $* fails the capture check of $(TB_WRONG_CASE))"; \
	    else line="FAIL tb-capture-wrong $* ($(TB_WRONG_CASE) failed on more than its capture, see $(TB_WRONG_DIR)/$*.log)"; fi ;; \
	  "CAPTURE PASS $(TB_WRONG_CASE)") line="FAIL tb-capture-wrong $* (a wrong $* passes the capture check)" ;; \
	  *) line="FAIL tb-capture-wrong $* (no error capture verdict)" ;; \
	esac; \
	echo "$$line" | tee $(TB_WRONG_DIR)/$*.result; \
	case "$$line" in FAIL*) exit 1 ;; esac

tb-capture-wrong: $(TB_DIR)/obj/Vtb_top
	@$(MAKE) --no-print-directory -k -j $(TB_PARALLEL) $(addprefix tb-wrong-,$(TB_WRONG_FIELDS))

tb:
	@if [ -z "$(CASE)" ]; then echo "usage: make tb CASE=name (cases: $(TB_CASES))"; exit 1; fi
	@if [ ! -f tests/cases/$(CASE).json ]; then echo "tb: no tests/cases/$(CASE).json"; exit 1; fi
	@$(MAKE) --no-print-directory tb-run-$(CASE)

tb-ci: $(TB_DIR)/obj/Vtb_top
	@if [ -z "$(TB_CI_CASES)" ]; then echo "tb-ci: no cases in tests/cases"; exit 1; fi
	@rm -f $(addprefix $(TB_WRONG_DIR)/,$(addsuffix .result,$(TB_WRONG_FIELDS)))
	@$(MAKE) --no-print-directory -k -j $(TB_PARALLEL) $(addprefix tb-run-,$(TB_CI_CASES)) \
	  $(addprefix tb-wrong-,$(TB_WRONG_FIELDS)); \
	code=$$?; \
	for case in $(TB_CI_CASES); do \
	  cat $(TB_DIR)/cases/$$case/result 2>/dev/null || echo "FAIL tb $$case (no result)"; \
	done > $(TB_DIR)/ci-results; \
	for field in $(TB_WRONG_FIELDS); do \
	  cat $(TB_WRONG_DIR)/$$field.result 2>/dev/null || echo "FAIL tb-capture-wrong $$field (no result)"; \
	done >> $(TB_DIR)/ci-results; \
	echo "tb-ci: $$(grep -c "^PASS tb " $(TB_DIR)/ci-results) cases pass, $$(grep -c "^FAIL tb " $(TB_DIR)/ci-results) fail;" \
	  "error capture $$(grep -c "^PASS tb-capture " $(TB_DIR)/ci-results) pass, $$(grep -c "^FAIL tb-capture " $(TB_DIR)/ci-results) fail;" \
	  "wrong capture expectations $$(grep -c "^PASS tb-capture-wrong " $(TB_DIR)/ci-results) caught," \
	  "$$(grep -c "^FAIL tb-capture-wrong " $(TB_DIR)/ci-results) not"; \
	! grep -q '^FAIL' $(TB_DIR)/ci-results && [ $$code -eq 0 ]

tb-full: $(TB_DIR)/obj/Vtb_top
	@if [ -z "$(TB_FULL_CASES)" ]; then echo "tb-full: no *full_rate_* cases in tests/cases"; exit 1; fi
	@$(MAKE) --no-print-directory -k -j $(TB_PARALLEL) $(addprefix tb-run-,$(TB_FULL_CASES))

# line coverage of the RTL over the CI cases

$(TB_DIR)/coverage/obj/Vtb_top: $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES) $(TB_HEADERS) tb/coverage.vlt
	@mkdir -p $(TB_DIR)/coverage/obj
	$(VERILATOR) $(VERILATOR_TB_FLAGS) --coverage-line --Mdir $(TB_DIR)/coverage/obj -o Vtb_top \
	  tb/coverage.vlt $(RTL_SOURCES) $(SIM_MODELS) $(TB_SOURCES) > $(TB_DIR)/coverage/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/coverage/build.log; exit 1; }

coverage-run-%: $(TB_DIR)/coverage/obj/Vtb_top $(TB_DIR)/cases/%/inputs.done
	@timeout $(TB_TIMEOUT) $(TB_DIR)/coverage/obj/Vtb_top +case=$(TB_DIR)/cases/$* +name=$* $(TB_RUN_FLAGS) \
	  +verilator+coverage+file+$(TB_DIR)/coverage/$*.dat > $(TB_DIR)/coverage/$*.log 2>&1; \
	tail -n 1 $(TB_DIR)/coverage/$*.log

coverage: $(TB_DIR)/coverage/obj/Vtb_top
	@if [ -z "$(TB_CI_CASES)" ]; then echo "coverage: no cases in tests/cases"; exit 1; fi
	@rm -f $(TB_DIR)/coverage/*.dat
	@$(MAKE) --no-print-directory -k -j $(TB_PARALLEL) $(addprefix coverage-run-,$(TB_CI_CASES)) || true
	verilator_coverage --write-info $(TB_DIR)/coverage/lines.info $(TB_DIR)/coverage/*.dat
	$(PYTHON) tb/coverage_report.py $(TB_DIR)/coverage/lines.info --root $(CURDIR) --bar $(COVERAGE_BAR) \
	  $(RTL_SOURCES)

# four-state run of the smoke case in Icarus

# Icarus cannot read the RTL's SystemVerilog, so yosys elaborates it first
# (read_slang and proc only, no optimization), and the primitives stay
# instances of the project's models.
FOURSTATE_NS ?= 0
FOURSTATE_MODELS ?= $(SIM_MODELS)
TB_YOSYS_DATDIR = $(shell $(YOSYS)-config --datdir)

$(TB_DIR)/fourstate/design.v: $(RTL_SOURCES) flow/io_blackboxes.v
	@mkdir -p $(TB_DIR)/fourstate
	$(YOSYS) -q -l $(TB_DIR)/fourstate/yosys.log -p "read_slang -v $(TB_YOSYS_DATDIR)/ecp5/cells_bb.v \
	  -v flow/io_blackboxes.v $(RTL_SOURCES) --top splitter_top; hierarchy -top splitter_top; \
	  proc; opt_clean; bwmuxmap; demuxmap; write_verilog -noattr $@.partial" > /dev/null 2>&1 \
	  || { tail -n 20 $(TB_DIR)/fourstate/yosys.log; exit 1; }
	mv $@.partial $@

$(TB_DIR)/fourstate/tb.vvp: $(TB_DIR)/fourstate/design.v $(FOURSTATE_MODELS) $(TB_SOURCES) $(TB_HEADERS)
	$(IVERILOG) -g2012 -Itb/top -s tb_top -o $@ $(TB_DIR)/fourstate/design.v $(FOURSTATE_MODELS) $(TB_SOURCES) \
	  > $(TB_DIR)/fourstate/build.log 2>&1 || { tail -n 40 $(TB_DIR)/fourstate/build.log; exit 1; }

fourstate: $(TB_DIR)/fourstate/tb.vvp $(TB_DIR)/cases/$(TB_SMOKE)/inputs.done
	@timeout $(TB_TIMEOUT) $(VVP) -n $< +case=$(TB_DIR)/cases/$(TB_SMOKE) +name=$(TB_SMOKE) \
	  +stop_after_ns=$(FOURSTATE_NS) > $(TB_DIR)/fourstate/sim.log 2>&1; \
	code=$$?; grep -E '^ERROR|unknown|^PASS|^FAIL' $(TB_DIR)/fourstate/sim.log | head -n 20; \
	[ $$code -eq 0 ] && grep -qx "PASS $(TB_SMOKE)" $(TB_DIR)/fourstate/sim.log

# smoke case on the synthesized netlist with yosys's own cell models

GATE_NETLIST := $(BUILD)/synth/splitter_top.json
YOSYS_CELLS = $(TB_YOSYS_DATDIR)/ecp5/cells_sim.v

$(TB_DIR)/gate/netlist.v: $(GATE_NETLIST)
	@mkdir -p $(TB_DIR)/gate
	$(YOSYS) -q -p "read_json $<; write_verilog -noattr $@"

# The netlist's evaluation code is split into small functions and compiled at
# -O1 because the compiler runs out of stack on it as one function. A module
# that yosys's library only declares as a black box (DP16KD) has its
# model in tb/gate, placed first because Verilator keeps the first of two
# declarations. The project's primitive models cover what the library lacks.
GATE_MODELS := $(sort $(wildcard tb/gate/*.sv))

$(TB_DIR)/gate/obj/Vtb_top: $(TB_DIR)/gate/netlist.v $(SIM_MODELS) $(GATE_MODELS) $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(TB_DIR)/gate/obj
	@cells=$(YOSYS_CELLS); test -f $$cells || { echo "gatesim: no $$cells"; exit 1; }; \
	models=""; for model in $(SIM_MODELS); do \
	  name=$$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' $$model | head -n 1); \
	  cat $$cells $$(dirname $$cells)/*.vh | grep -q "^module[[:space:]]*$$name\b" \
	    || models="$$models $$model"; \
	done; \
	echo "gatesim: project models used:$$models"; \
	ulimit -s unlimited; \
	$(VERILATOR) $(VERILATOR_TB_FLAGS) -DTB_GATE -Wno-MULTIDRIVEN -Wno-MODDUP -Wno-SPECIFYIGN -I$$(dirname $$cells) \
	  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 \
	  --Mdir $(TB_DIR)/gate/obj -o Vtb_top $(GATE_MODELS) $$models $$cells $(TB_DIR)/gate/netlist.v \
	  $(TB_SOURCES) > $(TB_DIR)/gate/build.log 2>&1 || { tail -n 40 $(TB_DIR)/gate/build.log; exit 1; }

gatesim: $(TB_DIR)/gate/obj/Vtb_top $(TB_DIR)/cases/$(TB_SMOKE)/inputs.done
	@timeout $(TB_TIMEOUT) $(TB_DIR)/gate/obj/Vtb_top +case=$(TB_DIR)/cases/$(TB_SMOKE) +name=$(TB_SMOKE) \
	  $(TB_RUN_FLAGS) > $(TB_DIR)/gate/sim.log 2>&1; \
	code=$$?; grep -E '^ERROR|^PASS|^FAIL' $(TB_DIR)/gate/sim.log | head -n 20; \
	[ $$code -eq 0 ] && grep -qx "PASS $(TB_SMOKE)" $(TB_DIR)/gate/sim.log

# planted bugs

MUTANT_JOBS ?= 4

mutants:
	$(PYTHON) scripts/plant_bugs.py run --table tests/mutants/table.csv --out $(BUILD)/mutants \
	  --jobs $(MUTANT_JOBS) --build-jobs $(TB_JOBS) --cases "$(TB_CI_CASES)"

# continuous integration: every check runs in parallel and leaves its own result lines

CI_CHECKS ?= lint model-test pins-test tb-ci mutants
CI_JOBS ?= 8

ci-all:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-check-,$(CI_CHECKS)) || true
	@cat $(addprefix $(BUILD)/ci/,$(addsuffix .result,$(CI_CHECKS))) > $(BUILD)/ci/results 2>/dev/null || true
	@for check in $(CI_CHECKS); do \
	  test -s $(BUILD)/ci/$$check.result || echo "FAIL $$check (no result)" >> $(BUILD)/ci/results; \
	done
	@$(PYTHON) .ci/misses.py $(BUILD)/ci/results tests/known_misses.txt || echo "FAIL known misses" >> $(BUILD)/ci/results
	@grep '^MISS' $(BUILD)/ci/results || true
	@! grep -q '^FAIL' $(BUILD)/ci/results

ci-check-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* > $(BUILD)/ci/$*.log 2>&1 < /dev/null; code=$$?; \
	$(PYTHON) .ci/result.py $* $$code $$(( $$(date +%s) - start )) $(BUILD)/ci/$*.log > $(BUILD)/ci/$*.result; \
	cat $(BUILD)/ci/$*.result

# the transmit word fifo alone, run dry and refilled, against the order of
# the words written; a read latency off by a cycle fails it
TX_FIFO_DIR := $(BUILD)/tx_fifo

tx-fifo-test:
	@mkdir -p $(TX_FIFO_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TB_JOBS) --Mdir $(TX_FIFO_DIR) \
	  --top-module tb_word_fifo rtl/common/sync_bit.sv rtl/tx/word_memory.sv rtl/tx/word_fifo.sv \
	  sim/ecp5/DP16KD.sv tb/unit/tx/tb_word_fifo.sv > $(TX_FIFO_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TX_FIFO_DIR)/build.log; exit 1; }
	$(TX_FIFO_DIR)/Vtb_word_fifo | tee $(TX_FIFO_DIR)/run.log
	@grep -qx PASS $(TX_FIFO_DIR)/run.log
