# developer checks of rx_link: make -C tb/unit/rx [ci|lint|models|verilator|stall-counts|drop-fault|edge-order-fault|icarus|synth|levels|ooc]
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rx
SEEDS ?= 1 2 3 4
RX_RTL ?= $(ROOT)/rtl/rx

RTL := $(ROOT)/rtl/pkg/splitter_pkg.sv \
       $(ROOT)/rtl/common/sync_bit.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/reset_copy.sv \
       $(ROOT)/rtl/common/cross_reset.sv \
       $(ROOT)/rtl/common/async_fifo.sv \
       $(RX_RTL)/rx_align.sv \
       $(RX_RTL)/rx_deframer.sv \
       $(RX_RTL)/rx_link_manager.sv \
       $(RX_RTL)/rx_fabric.sv \
       $(RX_RTL)/rx_capture.sv \
       $(RX_RTL)/rx_link.sv
MODELS := $(ROOT)/sim/ecp5/ECLKSYNCB.sv $(ROOT)/sim/ecp5/CLKDIVF.sv $(ROOT)/sim/ecp5/IDDRX2F.sv
TB := tb_rx_link.sv

.PHONY: all ci models verilator stall-counts stall-counts-icarus drop-fault edge-order-fault icarus lint synth levels ooc

all: lint verilator icarus

# the shared package holds constants of other units, hence UNUSEDPARAM;
# cross_reset sends its read-side reset across as data, hence SYNCASYNCNET
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps $(RTL) $(MODELS) \
	  --top-module rx_link

$(BUILD)/verilator/Vtb_rx_link: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir $(BUILD)/verilator \
	  --top-module tb_rx_link $(RTL) $(MODELS) $(TB) > $(BUILD)/verilator/build.log 2>&1

verilator: $(BUILD)/verilator/Vtb_rx_link
	@for seed in $(SEEDS); do \
	  echo "verilator seed $$seed"; \
	  $(BUILD)/verilator/Vtb_rx_link +seed=$$seed > $(BUILD)/verilator/seed$$seed.log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS|FAIL)" $(BUILD)/verilator/seed$$seed.log | head -8; \
	  grep -q "^PASS" $(BUILD)/verilator/seed$$seed.log && [ $$rc -eq 0 ] || exit 1; \
	done

# staging standing still while the segment fifo fills: every count decided
# within 12 us of its deciding word, none lost or added at a cut, and
# nothing after a limit cut point counted
STALL_TB    := tb_rx_stall_counts.sv
STALL_SEEDS ?= 1 2

$(BUILD)/stall/Vtb_rx_stall_counts: $(RTL) $(MODELS) $(STALL_TB)
	mkdir -p $(BUILD)/stall
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir $(BUILD)/stall \
	  --top-module tb_rx_stall_counts $(RTL) $(MODELS) $(STALL_TB) > $(BUILD)/stall/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/stall/build.log; exit 1; }

stall-counts: $(BUILD)/stall/Vtb_rx_stall_counts
	@for seed in $(STALL_SEEDS); do \
	  echo "stall-counts seed $$seed"; \
	  $(BUILD)/stall/Vtb_rx_stall_counts +seed=$$seed > $(BUILD)/stall/seed$$seed.log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS|FAIL)" $(BUILD)/stall/seed$$seed.log | head -30; \
	  grep -q "^PASS" $(BUILD)/stall/seed$$seed.log && [ $$rc -eq 0 ] || exit 1; \
	done

$(BUILD)/stall/tb_rx_stall_counts.vvp: $(RTL) $(MODELS) $(STALL_TB)
	mkdir -p $(BUILD)/stall
	iverilog -g2012 -o $@ -s tb_rx_stall_counts $(RTL) $(MODELS) $(STALL_TB)

stall-counts-icarus: $(BUILD)/stall/tb_rx_stall_counts.vvp
	@vvp -n $< +seed=1 > $(BUILD)/stall/icarus.log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS|FAIL)" $(BUILD)/stall/icarus.log | head -20; \
	  grep -q "^PASS" $(BUILD)/stall/icarus.log && [ $$rc -eq 0 ]

# the same test on a copy of the receive RTL with one planted fault, which
# must fail on the drop count: every segment passed over is counted twice
DROP_FAULT_EDIT ?= s/fifo_drop_count + 16.(fifo_drop_step)/fifo_drop_count + 2 * fifo_drop_step/
DROP_FAULT_FILE ?= rx_link_manager.sv
DROP_FAULT_DIR  ?= $(BUILD)/drop_fault

drop-fault:
	rm -rf $(DROP_FAULT_DIR) && mkdir -p $(DROP_FAULT_DIR)/rtl
	cp $(ROOT)/rtl/rx/*.sv $(DROP_FAULT_DIR)/rtl/
	sed -i '$(DROP_FAULT_EDIT)' $(DROP_FAULT_DIR)/rtl/$(DROP_FAULT_FILE)
	@if cmp -s $(ROOT)/rtl/rx/$(DROP_FAULT_FILE) $(DROP_FAULT_DIR)/rtl/$(DROP_FAULT_FILE); then \
	  echo "drop-fault: the edit changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory RX_RTL=$(DROP_FAULT_DIR)/rtl BUILD=$(DROP_FAULT_DIR) \
	  $(DROP_FAULT_DIR)/verilator/Vtb_rx_link > /dev/null \
	  || { tail -n 20 $(DROP_FAULT_DIR)/verilator/build.log; echo "drop-fault: the build failed"; exit 1; }
	@log=$(DROP_FAULT_DIR)/verilator/seed1.log; \
	  $(DROP_FAULT_DIR)/verilator/Vtb_rx_link +seed=1 > $$log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS|FAIL)" $$log | head -8; \
	  if [ $$rc -ne 0 ] && grep -q "^FAIL: fifo drop count" $$log && ! grep -q "^PASS" $$log; then \
	    echo "drop-fault: caught"; \
	  else echo "drop-fault: the planted fault was not caught"; exit 1; fi

# the same test with ECLKSYNCB STOP held low, so the divider and the
# gearboxes leave reset with their edge clock running, which the primitive
# models must stop
edge-order-fault: $(BUILD)/verilator/Vtb_rx_link
	@log=$(BUILD)/verilator/edge_order_fault.log; \
	  $(BUILD)/verilator/Vtb_rx_link +seed=1 +edge_stop_fault > $$log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS)|RST released|restarted too soon" $$log | head -4; \
	  if [ $$rc -ne 0 ] && grep -q "RST released .* with the edge clock running" $$log && ! grep -q "^PASS" $$log; then \
	    echo "edge-order-fault: caught"; \
	  else echo "edge-order-fault: a release with the edge clock running was not caught"; exit 1; fi

# the receive primitive models on their own, in both simulators: a runt in
# a clock stop puts the gearbox out of step and the start-up sequence brings
# it back, and a reset released with the edge clock running must stop the run
MODEL_TB := tb_edge_start.sv

$(BUILD)/models/Vtb_edge_start: $(MODELS) $(MODEL_TB)
	mkdir -p $(BUILD)/models
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --Mdir $(BUILD)/models \
	  --top-module tb_edge_start $(MODELS) $(MODEL_TB) > $(BUILD)/models/build.log 2>&1

$(BUILD)/models/tb_edge_start.vvp: $(MODELS) $(MODEL_TB)
	mkdir -p $(BUILD)/models
	iverilog -g2012 -o $@ -s tb_edge_start $(MODELS) $(MODEL_TB)

models: $(BUILD)/models/Vtb_edge_start $(BUILD)/models/tb_edge_start.vvp
	@for run in verilator icarus; do \
	  if [ $$run = verilator ]; then sim=$(BUILD)/models/Vtb_edge_start; else sim="vvp -n $(BUILD)/models/tb_edge_start.vvp"; fi; \
	  $$sim > $(BUILD)/models/$$run.log 2>&1; rc=$$?; \
	  grep -q "^PASS" $(BUILD)/models/$$run.log && [ $$rc -eq 0 ] \
	    || { cat $(BUILD)/models/$$run.log; echo "models: $$run run failed"; exit 1; }; \
	  $$sim +order_fault > $(BUILD)/models/$$run.fault.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "RST released .* with the edge clock running" $(BUILD)/models/$$run.fault.log \
	    && ! grep -q "^PASS" $(BUILD)/models/$$run.fault.log; then :; \
	  else echo "models: $$run did not stop at a release with the edge clock running"; exit 1; fi; \
	done; echo "models: runt, start-up sequence and release order pass in Verilator and Icarus"

# lint, every seed and the planted faults, with one line at the end
ci:
	@start=$$(date +%s); failed=; \
	  for step in lint models verilator stall-counts drop-fault edge-order-fault; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ -z "$$failed" ]; then echo "rx ci: PASS (lint, models, seeds $(SEEDS), stall-counts, drop-fault, edge-order-fault) in $$seconds s"; \
	  else echo "rx ci: FAIL in$$failed after $$seconds s"; exit 1; fi

$(BUILD)/icarus/tb_rx_link.vvp: $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $@ -s tb_rx_link $(RTL) $(MODELS) $(TB)

icarus: $(BUILD)/icarus/tb_rx_link.vvp
	@for seed in 1 5; do \
	  echo "icarus seed $$seed"; \
	  vvp -n $< +seed=$$seed > $(BUILD)/icarus/seed$$seed.log 2>&1; rc=$$?; \
	  grep -E "^(seed|PASS|FAIL)" $(BUILD)/icarus/seed$$seed.log | head -8; \
	  grep -q "^PASS" $(BUILD)/icarus/seed$$seed.log && [ $$rc -eq 0 ] || exit 1; \
	done

# resources of the whole link, primitives included
synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL) --top rx_link; \
	  synth_ecp5 -nowidelut -top rx_link -json $(BUILD)/rx_link.json; tee -o $(BUILD)/rx_link_stat.txt stat"
	grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4|DP16KD|IDDRX2F|CLKDIVF|ECLKSYNCB" $(BUILD)/rx_link_stat.txt

# out-of-context timing of everything behind the gearboxes, which an
# out-of-context run cannot place
FABRIC := $(filter-out %/rx_capture.sv %/rx_link.sv,$(RTL))
SEED ?= 1

$(BUILD)/rx_fabric.json: $(FABRIC)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/ooc_synth.log -p "read_slang $(FABRIC) --top rx_fabric; \
	  synth_ecp5 -nowidelut -top rx_fabric -json $@"

# look-up levels between rx_sclk registers, with the limit the deframer is held to
LEVEL_LIMIT ?= 4

levels: $(BUILD)/rx_fabric.json
	python3 $(ROOT)/flow/ooc/logic_levels.py $< --top rx_fabric --clock rx_sclk --limit $(LEVEL_LIMIT)

ooc: $(BUILD)/rx_fabric.json ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $(BUILD)/rx_fabric.json \
	  --placer static --pre-pack ooc_clocks.py --threads 1 --seed $(SEED) \
	  --report $(BUILD)/ooc_seed$(SEED).json --log $(BUILD)/ooc_seed$(SEED).log > /dev/null 2>&1; \
	  rc=$$?; grep -E "Max frequency" $(BUILD)/ooc_seed$(SEED).log | tail -2; exit $$rc
