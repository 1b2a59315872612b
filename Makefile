# build results live under build/, a link to a cache folder on a developer
# machine and a plain folder on a clean clone
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model

.PHONY: all ci release model-test pins-test flow-test host-test rx-test staging-test tx-test pack-check timing-check crossings-check hold-check \
  gearbox-phase-check release-seeds

all: ci

-include flow/flow.mk
-include tb/tb.mk
-include formal/murphi/model.mk
-include tb/unit/lane_model/lane_model.mk

model-test:
	$(PYTHON) -m pytest -q tests/model tests/model_spec

# the pin tables of the pinout document are generated from the LPF, so a
# moved ball shows as a stale document
pins-test:
	$(PYTHON) scripts/gen_pinout_doc.py --check
	$(PYTHON) -m pytest -q tests/pins

# the flow's own checkers on small netlists and reports written by the tests
flow-test:
	$(PYTHON) -m pytest -q tests/flow

# Packing needs a routed design even while a clock fails, so this run lets
# nextpnr finish on failed timing. Timing itself is judged by timing-check
# here and by the pnr target, which has no such option.
PACK_DIR := $(BUILD)/pack

$(PACK_DIR)/splitter_top.config: $(SYNTH_DIR)/splitter_top.json $(FLOW_LPF) flow/floorplan.py flow/clock_arrival.py
	@mkdir -p $(@D)
	CLOCK_ARRIVAL_OUT=$(PACK_DIR)/clock_arrival.json timeout $(PNR_TIME_LIMIT) $(NEXTPNR) $(NEXTPNR_ARGS) --seed $(SEED) --timing-allow-fail \
	  --post-route flow/clock_arrival.py \
	  --report $(PACK_DIR)/report.json --textcfg $@.partial -l $(PACK_DIR)/nextpnr.log > /dev/null 2>&1
	mv $@.partial $@

$(PACK_DIR)/splitter_top.bit: $(PACK_DIR)/splitter_top.config
	ecppack --compress --input $< --bit $@.partial
	mv $@.partial $@

pack-check: $(PACK_DIR)/splitter_top.bit
	$(PYTHON) scripts/check_pins.py $(FLOW_LPF) --netlist $(SYNTH_DIR)/splitter_top.json

# nextpnr's figure for every clock, then the path report with the data setup
# it leaves out, also for every clock
timing-check: $(PACK_DIR)/splitter_top.config
	$(PYTHON) flow/check_timing.py $(PACK_DIR)/report.json $(PACK_DIR)/nextpnr.log $(SYNTH_DIR)/splitter_top.json; \
	  timing_status=$$?; \
	  $(PYTHON) flow/path_report.py $(PACK_DIR)/report.json --every-clock --show 10; \
	  path_status=$$?; test $$timing_status -eq 0 && test $$path_status -eq 0

crossings-check: $(PACK_DIR)/splitter_top.config
	$(PYTHON) flow/check_crossings.py $(PACK_DIR)/report.json $(SYNTH_DIR)/splitter_top.json

hold-check: $(PACK_DIR)/splitter_top.config
	$(PYTHON) flow/check_hold.py $(PACK_DIR)/report.json $(SYNTH_DIR)/splitter_top.json --assume-missing \
	  --arrivals $(PACK_DIR)/clock_arrival.json

gearbox-phase-check: $(PACK_DIR)/splitter_top.config
	$(PYTHON) flow/check_gearbox_phase.py $(PACK_DIR)/clock_arrival.json $(SYNTH_DIR)/splitter_top.json

# the host port, register bank and statistics on their own, three seeds,
# then once more with a fault planted in the counter memory, which must
# fail, and the two lanes with statistics and the register bank under
# re-arms around one beat's errors
host-test:
	@mkdir -p $(BUILD)/host
	@$(MAKE) --no-print-directory -k -C tb/unit/host BUILD=$(abspath $(BUILD))/host lint verilator broken capture \
	  > $(BUILD)/host/test.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ]; then echo "host testbench: $$(grep -c '^PASS tb_host' $(BUILD)/host/test.log) seeds pass, the planted counter fault is caught, capture rounds pass"; \
	  else grep -E '^(ERROR|FAIL|PASS|broken)|Error' $(BUILD)/host/test.log | head -n 30; fi; exit $$code

# one job for both, so the routed design is made once
flow-ci:
	@if $(MAKE) --no-print-directory pack-check; then echo "PASS pack (synthesized, routed and packed)"; \
	  else echo "FAIL pack"; fi
	@mkdir -p $(PACK_DIR)
	@if $(MAKE) --no-print-directory timing-check > $(PACK_DIR)/timing_check.txt 2>&1; \
	  then echo "PASS timing (every clock met)"; else echo "FAIL timing (see $(PACK_DIR)/nextpnr.log)"; fi; \
	  sed 's/^/  /' $(PACK_DIR)/timing_check.txt
	@if $(MAKE) --no-print-directory crossings-check > $(PACK_DIR)/crossings_check.txt 2>&1; \
	  then echo "PASS crossings (routed clock-domain crossings)"; else echo "FAIL crossings"; fi; \
	  sed 's/^/  /' $(PACK_DIR)/crossings_check.txt
	@if $(MAKE) --no-print-directory hold-check > $(PACK_DIR)/hold_check.txt 2>&1; \
	  then echo "PASS hold (earliest arrivals against the Trellis hold figures, routed clock skew)"; \
	  else echo "FAIL hold"; fi; \
	  sed 's/^/  /' $(PACK_DIR)/hold_check.txt
	@if $(MAKE) --no-print-directory gearbox-phase-check > $(PACK_DIR)/gearbox_phase.txt 2>&1; \
	  then echo "PASS gearbox phase (transmit slow clock against edge clock, routed)"; \
	  else echo "FAIL gearbox phase"; fi; \
	  sed 's/^/  /' $(PACK_DIR)/gearbox_phase.txt

# a unit testbench's own ci target, its log kept and only its summary line
# shown unless it fails
define unit_ci
	@mkdir -p $(BUILD)/$(1)
	@$(MAKE) --no-print-directory -C tb/unit/$(1) BUILD=$(abspath $(BUILD))/$(1) ci > $(BUILD)/$(1)/test.log 2>&1; \
	  code=$$?; tail -n 1 $(BUILD)/$(1)/test.log; test $$code -eq 0 || tail -n 30 $(BUILD)/$(1)/test.log; exit $$code
endef

# the receive link on its own: lint, the receive primitive models alone,
# four seeds with the FIFO filled, counts read in their decision window and
# runts in clock stops, and planted faults in the FIFO drop count and the
# edge clock start-up order that must fail
rx-test:
	$(call unit_ci,rx)

# channel staging and its drop filter on their own: four seeds, the frame
# aligner, the planted faults of tb/unit/staging/faults.txt, each of which
# must fail, and the unit's cell counts against the drop filter's limit
staging-test:
	$(call unit_ci,staging)

# the transmit status crossing on its own, four seeds, with a synchronizer
# model in which a changing bit can resolve a cycle late
tx-test:
	$(call unit_ci,tx)

CI_CHECKS := lint model-test pins-test tb-ci lane-model-test tx-fifo-test host-test rx-test staging-test tx-test flow-ci \
  cross-unit flow-test mutants

ci: ci-all

# full-size runs for a release, outside CI: four seeds side by side, the
# full-rate cases, coverage, the four-state and gate-level runs and the
# protocol models. Synthesis runs first, because the seeds and the
# gate-level run both need it and two makes must not write its stamp at once.
# The image is packed from the committed seed (SEED in flow/flow.mk), which
# must meet every clock, as must at least one of the other three; the
# summary lists the seeds that met.
RELEASE_CHECKS := pnr-seeds tb-full coverage fourstate gatesim model

release:
	@mkdir -p $(BUILD)/release
	@$(MAKE) --no-print-directory synth > $(BUILD)/release/synth.log 2>&1; \
	  echo "synth exit $$?" | tee $(BUILD)/release/summary.txt
	@for check in $(RELEASE_CHECKS); do echo $$check; done | \
	  xargs -P 8 -I{} sh -c '$(MAKE) -k -j 4 --no-print-directory {} > $(BUILD)/release/{}.log 2>&1 < /dev/null; \
	    echo "{} exit $$?"' | tee -a $(BUILD)/release/summary.txt
	@$(MAKE) --no-print-directory release-seeds | tee -a $(BUILD)/release/summary.txt
	@met=$$(for seed in $(SEEDS); do test -f $(PNR_DIR)/seed$$seed/splitter_top.config && echo $$seed; done | tr "\n" " "); \
	  echo "seeds that met every clock: $${met:-none} of $(SEEDS)" | tee -a $(BUILD)/release/summary.txt; \
	  others=$$(echo $$met | tr ' ' '\n' | grep -vx '$(SEED)' | grep -c .); \
	  if echo " $$met " | grep -q ' $(SEED) ' && [ $$others -ge 1 ]; then \
	    $(MAKE) --no-print-directory bitstream SEED=$(SEED) > $(BUILD)/release/bitstream.log 2>&1; \
	    echo "bitstream from seed $(SEED) exit $$?" | tee -a $(BUILD)/release/summary.txt; \
	  else echo "bitstream exit 1 (seed $(SEED) and at least one other must meet every clock)" \
	    | tee -a $(BUILD)/release/summary.txt; fi
	@! grep -v -e ' exit 0$$' -e '^pnr-seeds exit' -e '^seeds that met' -e '^seed [0-9]*: ' $(BUILD)/release/summary.txt

# one line per seed: the clock check and the path report of every clock
release-seeds:
	@for seed in $(SEEDS); do \
	  echo "seed $$seed: $$(grep -h '^check_timing:' $(PNR_DIR)/seed$$seed/timing_check.txt 2>/dev/null || echo 'no timing check')," \
	    "$$(grep -h ' core_clk ' $(PNR_DIR)/seed$$seed/timing_check.txt 2>/dev/null | head -n 1 | tr -s ' ');" \
	    "$$(head -n 1 $(PNR_DIR)/seed$$seed/clock_paths.txt 2>/dev/null || echo 'no path report')"; \
	done
