# ============================================================================
# model.mk : reference model self-test and Rumur model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_SOURCES := log_rules compaction_pipeline
MODEL_FAULTS  := 1 2 3 4
MODEL_SECONDS := 300
RUMUR_FLAGS   := --deadlock-detection stuck --threads 2 --value-type int16_t
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-faults model-tools

# Rumur comes from Debian's package of that name.
model-tools:
	@command -v rumur > /dev/null || \
	  { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; } || \
	  { echo "model: rumur is not installed and apt-get could not install it"; exit 1; }
	@command -v rumur > /dev/null || { echo "model: rumur not found after install"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Every model must finish without an error and hit every cover.
model: model-tools
	python3 model/replay_model.py selftest
	python3 model/replay_model.py perf | tee $(MODEL_BUILD)/perf.txt
	@for name in $(MODEL_SOURCES); do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c model/$$name.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  /usr/bin/time -f "$$name: %e s, %M KB" timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name \
	    > $(MODEL_BUILD)/$$name.log 2> $(MODEL_BUILD)/$$name.time; status=$$?; \
	  cat $(MODEL_BUILD)/$$name.time; \
	  grep -E "states, |cover " $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# Every seeded fault must be caught, so the checks are seen to fail.
model-faults: model-tools
	python3 model/replay_model.py selftest --wrong > $(MODEL_BUILD)/selftest_wrong.log; \
	  if [ $$? -ne 1 ] || ! grep -q "^FAIL first beat" $(MODEL_BUILD)/selftest_wrong.log; then \
	    echo "model-faults: wrong self-test expectation not caught"; exit 1; fi; \
	  echo "selftest with a wrong expectation caught: $$(grep '^FAIL' $(MODEL_BUILD)/selftest_wrong.log)"
	@for name in $(MODEL_SOURCES); do \
	  for fault in $(MODEL_FAULTS); do \
	    variant=$(MODEL_BUILD)/$${name}_fault$$fault; \
	    sed 's/^\(  VARIANT *: \)0;/\1'$$fault';/' model/$$name.m > $$variant.m; \
	    grep -q "VARIANT *: $$fault;" $$variant.m || { echo "model-faults: cannot set VARIANT in $$name"; exit 1; }; \
	    rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	    cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error trace for the error" $$variant.log; then \
	      echo "model-faults: $$name fault $$fault NOT caught (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$name fault $$fault caught: $$(grep -A2 'error trace for the error' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  done; \
	done
