# Murphi models of the protocol core, run by hand and never in CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT_S := 300

# The interface specification now spills only the stored beats of a message
# still arriving and tags its tail, the fix of CE7 (SPILL_TAIL_TAGGED), which
# the two tail runs check. Most other runs set SPILL_ARRIVING false, so that
# the spill engine leaves messages still arriving to the mover, and check
# everything else at larger sizes. The earlier rule, which reserved a whole
# message and fails on CE7, is no longer run. In every message run the link
# layer may lose tails, and the USER and DROP entries that wait for them
# expire at prescaler ticks.
MODEL_RUNS := messages_whole messages_match messages_resets messages_cam2 \
  pipeline_whole pipeline_eco pipeline_cam2 messages_tail pipeline_tail

# Each run is a model file, the constants it sets (NAME=VALUE, each checked
# in the edited file), a word of each cover that its size cannot reach, and
# Rumur's deadlock mode. The cycle model always has its clock rule enabled,
# so it needs the stuttering mode.
MODEL_SOURCE_messages_whole := model/umb_messages.m
MODEL_SET_messages_whole := SPILL_ARRIVING=false MATCH_RESETS=0
MODEL_UNCOVERED_messages_whole := scan equal overflow sweep
MODEL_DEADLOCK_messages_whole := stuck

MODEL_SOURCE_messages_match := model/umb_messages.m
MODEL_SET_messages_match := SPILL_ARRIVING=false CORE_RESETS=0 BAD_RELEASES=0 CHUNKS=2
MODEL_UNCOVERED_messages_match := overflow held release.refused sweep
MODEL_DEADLOCK_messages_match := stuck

MODEL_SOURCE_messages_resets := model/umb_messages.m
MODEL_SET_messages_resets := SPILL_ARRIVING=false SOURCES=1 BAD_RELEASES=0 CHUNKS=2
MODEL_UNCOVERED_messages_resets := full.CAM overflow release.refused sweep
MODEL_DEADLOCK_messages_resets := stuck

MODEL_SOURCE_messages_cam2 := model/umb_messages.m
MODEL_SET_messages_cam2 := SPILL_ARRIVING=false CAM_ENTRIES=2 MATCH_RESETS=0 BAD_RELEASES=0
MODEL_UNCOVERED_messages_cam2 := scan equal overflow full.CAM release.refused
MODEL_DEADLOCK_messages_cam2 := stuck

MODEL_SOURCE_messages_tail := model/umb_messages.m
MODEL_SET_messages_tail := SPILL_ARRIVING=true SPILL_TAIL_TAGGED=true MATCH_RESETS=0 CHUNKS=2
MODEL_UNCOVERED_messages_tail := scan equal overflow sweep
MODEL_DEADLOCK_messages_tail := stuck

MODEL_SOURCE_pipeline_whole := model/umb_pipeline.m
MODEL_SET_pipeline_whole := SPILL_ARRIVING=false
MODEL_DEADLOCK_pipeline_whole := stuttering

MODEL_SOURCE_pipeline_eco := model/umb_pipeline.m
MODEL_SET_pipeline_eco := SPILL_ARRIVING=false ECO_REVISION=true
MODEL_DEADLOCK_pipeline_eco := stuttering

MODEL_SOURCE_pipeline_cam2 := model/umb_pipeline.m
MODEL_SET_pipeline_cam2 := SPILL_ARRIVING=false CAM_ENTRIES=2 DISCARDS=false
MODEL_UNCOVERED_pipeline_cam2 := full.CAM without.an.entry discarded
MODEL_DEADLOCK_pipeline_cam2 := stuttering

MODEL_SOURCE_pipeline_tail := model/umb_pipeline.m
MODEL_SET_pipeline_tail := SPILL_ARRIVING=true SPILL_TAIL_TAGGED=true
MODEL_DEADLOCK_pipeline_tail := stuttering

.PHONY: model model-tool $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "make model: $(words $(MODEL_RUNS)) runs passed"

model-tool:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed; install the Debian package with 'apt-get install rumur'"; exit 1; }
	@command -v cc > /dev/null || { echo "make model: no C compiler (cc) for the verifiers"; exit 1; }

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# A run passes only when every edit applied and the verifier ends in time,
# exits 0 and reports no error.
$(MODEL_RUNS:%=model-%): model-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	@sed -e '' $(foreach s,$(MODEL_SET_$*),-e 's/^  $(call model_name,$(s)): .*;/  $(call model_name,$(s)): $(call model_value,$(s));/') \
	  $(foreach w,$(MODEL_UNCOVERED_$*),-e '/cover "[^"]*$(w)/d') $(MODEL_SOURCE_$*) > $(MODEL_BUILD)/$*.m
	@for s in $(MODEL_SET_$*); do \
	  grep -q "^  $${s%%=*}: $${s#*=};" $(MODEL_BUILD)/$*.m || { echo "model-$*: edit did not apply, '$$s' missing"; exit 1; }; \
	done
	@for w in $(MODEL_UNCOVERED_$*); do \
	  n=$$(grep -c "cover \"[^\"]*$$w" $(MODEL_SOURCE_$*)); \
	  [ "$$n" -eq 1 ] || { echo "model-$*: '$$w' names $$n covers, not one"; exit 1; }; \
	  ! grep -q "cover \"[^\"]*$$w" $(MODEL_BUILD)/$*.m || { echo "model-$*: cover '$$w' not removed"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@cc -std=gnu11 -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@start=$$SECONDS; \
	timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$((SECONDS - start)); \
	summary=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^\s*//'); \
	if [ $$rc -eq 124 ]; then echo "model-$*: FAIL, ran past $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model-$*: FAIL (exit $$rc) after $$seconds s, $$summary"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1; \
	  grep 'not hit' $(MODEL_BUILD)/$*.log; \
	  echo "model-$*: trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model-$*: PASS, $$summary wall $$seconds s"
