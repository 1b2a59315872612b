MURPHI_RUN := formal/murphi/run.sh
export MURPHI_BUILD := $(or $(BUILD),build)/murphi

# drop filter configurations of the message model
MURPHI_FILTER := FILTERED_CHANNELS=1 SEGMENTS_CHANNEL0=3 SEGMENTS_CHANNEL1=1 SEGMENTS_CHANNEL2=1 LOSSES=1 WHOLE_THEN_HEAD=true
MURPHI_FILTER_LINKS := FILTERED_CHANNELS=3 SEGMENTS_CHANNEL1=1 LOSSES=1
MURPHI_FILTER_CHANNEL0 := FILTERED_CHANNELS=1 SEGMENTS_CHANNEL0=3 SEGMENTS_CHANNEL1=0 SEGMENTS_CHANNEL2=0 LOSSES=1

.PHONY: model

model:
# message model
	$(MURPHI_RUN) link_flush pass --deadlock=stuck
	$(MURPHI_RUN) link_flush "page used while it is not held" ALIGNER_IN_ORDER_RELEASE=false --deadlock=stuck
	$(MURPHI_RUN) link_flush deadlock POOL_LINK0=3 --deadlock=stuck
	$(MURPHI_RUN) link_flush "sequence gap missed" MUTANT=1 --deadlock=stuck
	$(MURPHI_RUN) link_flush "walk met an unexpected fragment" MUTANT=2 --deadlock=stuck
	$(MURPHI_RUN) link_flush "every walked page is freed" MUTANT=3 --deadlock=stuck
	$(MURPHI_RUN) link_flush "overtook an earlier frame of its kind" MUTANT=4 --deadlock=stuck
	$(MURPHI_RUN) link_flush "every committed frame is delivered" MUTANT=5 --deadlock=stuck
	$(MURPHI_RUN) link_flush "page freed that is not held" MUTANT=6 --deadlock=stuck
	$(MURPHI_RUN) link_flush deadlock MUTANT=7 --deadlock=stuck
	$(MURPHI_RUN) link_flush "delivered a frame that is not deliverable" MUTANT=8 --deadlock=stuck
	$(MURPHI_RUN) link_flush "delivered a frame that is not deliverable" MUTANT=9 --deadlock=stuck
	$(MURPHI_RUN) link_flush "overtook an earlier frame of its kind" MUTANT=10 --deadlock=stuck
	$(MURPHI_RUN) link_flush "flush_done for a link that is not cut" MUTANT=11 --deadlock=stuck
	$(MURPHI_RUN) link_flush "queue overflow" MUTANT=12 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 1" PROBE=1 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 2" PROBE=2 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 3" PROBE=3 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 4" PROBE=4 --deadlock=stuck
# message model with the drop filter
	$(MURPHI_RUN) link_flush pass $(MURPHI_FILTER) --deadlock=stuck
	$(MURPHI_RUN) link_flush pass $(MURPHI_FILTER) TRUNCATED_BURSTS=true --deadlock=stuck
	$(MURPHI_RUN) link_flush pass $(MURPHI_FILTER_LINKS) --deadlock=stuck
	$(MURPHI_RUN) link_flush "segment decided against its own SID" $(MURPHI_FILTER) CONTINUE_UNEXPECTED=true --deadlock=stuck
	$(MURPHI_RUN) link_flush "false sequence gap" $(MURPHI_FILTER) MUTANT=13 --deadlock=stuck
	$(MURPHI_RUN) link_flush 'invariant "an open frame outlived its flush" failed' $(MURPHI_FILTER) MUTANT=14 --deadlock=stuck
	$(MURPHI_RUN) link_flush "sequence gap missed" $(MURPHI_FILTER) MUTANT=15 --deadlock=stuck
	$(MURPHI_RUN) link_flush "segment decided against its own SID" $(MURPHI_FILTER) MUTANT=16 --deadlock=stuck
	$(MURPHI_RUN) link_flush "delivered a frame of a dropped SID" $(MURPHI_FILTER) MUTANT=17 --deadlock=stuck
	$(MURPHI_RUN) link_flush "gap-only descriptor away from the end of the walked segments" $(MURPHI_FILTER) MUTANT=18 --deadlock=stuck
	$(MURPHI_RUN) link_flush 'invariant "every walked page is freed" failed' $(MURPHI_FILTER) MUTANT=19 --deadlock=stuck
	$(MURPHI_RUN) link_flush "page used while it is not held" $(MURPHI_FILTER) MUTANT=20 --deadlock=stuck
	$(MURPHI_RUN) link_flush "segment decided against its own SID" $(MURPHI_FILTER) MUTANT=21 --deadlock=stuck
	$(MURPHI_RUN) link_flush "false sequence gap" $(MURPHI_FILTER) MUTANT=22 --deadlock=stuck
	$(MURPHI_RUN) link_flush "queue overflow" $(MURPHI_FILTER) MUTANT=23 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 5" $(MURPHI_FILTER) PROBE=5 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 6" $(MURPHI_FILTER) PROBE=6 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 7" $(MURPHI_FILTER) PROBE=7 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 8" $(MURPHI_FILTER) PROBE=8 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 9" $(MURPHI_FILTER) PROBE=9 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 10" $(MURPHI_FILTER) PROBE=10 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 11" $(MURPHI_FILTER) PROBE=11 --deadlock=stuck
	$(MURPHI_RUN) link_flush "probe 12" $(MURPHI_FILTER_CHANNEL0) TRUNCATED_BURSTS=true PROBE=12 --deadlock=stuck
# lane pipeline model
	$(MURPHI_RUN) lane_pipeline pass
	$(MURPHI_RUN) lane_pipeline pass FLUSH_RULE=2
	$(MURPHI_RUN) lane_pipeline "descriptor emitted on the wrong side of its link's flush" FLUSH_RULE=0
	$(MURPHI_RUN) lane_pipeline "flush cleared a context before its write-back" FLUSH_RULE=2 MUTANT=3
	$(MURPHI_RUN) lane_pipeline "context read while another segment owns it" MUTANT=1
	$(MURPHI_RUN) lane_pipeline "bypass from a segment that does not own the context" MUTANT=2
	$(MURPHI_RUN) lane_pipeline "flush cleared a context before its write-back" MUTANT=3
	$(MURPHI_RUN) lane_pipeline deadlock MUTANT=4
	$(MURPHI_RUN) lane_pipeline 'liveness property "the lane drains" violated' MUTANT=4 --deadlock=off
	$(MURPHI_RUN) lane_pipeline "segment started from the wrong context" MUTANT=5
	$(MURPHI_RUN) lane_pipeline "context read before its link's flush cleared it" MUTANT=6
	$(MURPHI_RUN) lane_pipeline "probe 1" PROBE=1
	$(MURPHI_RUN) lane_pipeline "probe 2" PROBE=2
	$(MURPHI_RUN) lane_pipeline "probe 3" PROBE=3
	$(MURPHI_RUN) lane_pipeline "probe 4" PROBE=4
# lane context store model
	$(MURPHI_RUN) lane_stores pass
	$(MURPHI_RUN) lane_stores pass UNWRITTEN=1
	$(MURPHI_RUN) lane_stores pass DRAIN_CHECK=1
	$(MURPHI_RUN) lane_stores "walk read missed the last completed write" MUTANT=1
	$(MURPHI_RUN) lane_stores "walk read missed the last completed write" MUTANT=2
	$(MURPHI_RUN) lane_stores "residue read missed the last completed write" MUTANT=3
	$(MURPHI_RUN) lane_stores "residue read missed the last completed write" MUTANT=4
	$(MURPHI_RUN) lane_stores "state read missed the last completed write" MUTANT=5
	$(MURPHI_RUN) lane_stores "state read missed the last completed write" MUTANT=6
	$(MURPHI_RUN) lane_stores "walk read while another segment owns the context" MUTANT=7
	$(MURPHI_RUN) lane_stores "residue bypass from a segment that does not own the context" MUTANT=8
	$(MURPHI_RUN) lane_stores "release: segment started from the wrong context" MUTANT=9
	$(MURPHI_RUN) lane_stores "tail read missed the last completed write" MUTANT=10
	$(MURPHI_RUN) lane_stores "flush cleared a context before its write-back" MUTANT=11
	$(MURPHI_RUN) lane_stores "state read missed the last completed write" MUTANT=12
	$(MURPHI_RUN) lane_stores deadlock MUTANT=13
	$(MURPHI_RUN) lane_stores 'liveness property "the lane drains" violated' MUTANT=13 DRAIN_CHECK=1 HOLD=0 MAX_BEATS=2 --deadlock=off
	$(MURPHI_RUN) lane_stores "segment queue overflow" MUTANT=14
	$(MURPHI_RUN) lane_stores "back read missed the last completed write" MUTANT=15
	$(MURPHI_RUN) lane_stores "back read missed the last completed write" MUTANT=16
	$(MURPHI_RUN) lane_stores "walk read missed the last completed write" MUTANT=17
	$(MURPHI_RUN) lane_stores "probe 1" PROBE=1
	$(MURPHI_RUN) lane_stores "probe 2" PROBE=2
	$(MURPHI_RUN) lane_stores "probe 3" PROBE=3
	$(MURPHI_RUN) lane_stores "probe 4" PROBE=4
	$(MURPHI_RUN) lane_stores "probe 5" PROBE=5
	$(MURPHI_RUN) lane_stores "probe 6" PROBE=6
	$(MURPHI_RUN) lane_stores "probe 7" PROBE=7
	$(MURPHI_RUN) lane_stores "probe 8" PROBE=8
	$(MURPHI_RUN) lane_stores "probe 9" PROBE=9
	$(MURPHI_RUN) lane_stores "probe 10" PROBE=10
