ROOT := $(abspath ../../..)

.PHONY: lane-model-test lane-model-bad-expectation

lane-model-test lane-model-bad-expectation:
	$(MAKE) -C $(ROOT) -f tb/unit/lane_model/lane_model.mk $@
