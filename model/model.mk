# Murphi models of the window protocol, run with `make model`

MODEL_BUILD := build/model
MODEL_TIME := 300
MODEL_THREADS := 2
MODEL_NAMES := slot_protocol read_pipeline

# Each broken variant changes one constant and must give a counterexample
MODEL_BROKEN := \
  slot_protocol:RETIRE_WAITS:false \
  slot_protocol:CHECK_NUMBER:false \
  slot_protocol:BIST_DRAINS:false \
  slot_protocol:NUMBERS:5 \
  read_pipeline:RETIRE_WAITS:false \
  read_pipeline:OPEN_EARLY:true \
  read_pipeline:PER_BANK:true

.PHONY: model model-sound model-broken

model: model-sound model-broken

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error fails the run
model-sound: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  /usr/bin/time -f "model $$name: %e s, %M kB" \
	    timeout $(MODEL_TIME) stdbuf -oL $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v 'states explored in\|liveness constraints' $(MODEL_BUILD)/$$name.log | tail -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$name: PASS"; \
	done

# The checker must reject every broken variant with a counterexample, not a
# time-out, so that a pass above means something.
model-broken: | $(MODEL_BUILD)
	@for variant in $(MODEL_BROKEN); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  tag=$$name-$$(echo $$constant | tr A-Z a-z); \
	  sed "s/^\(  $$constant:\).*;/\1 $$value;/" model/$$name.m > $(MODEL_BUILD)/$$tag.m; \
	  cmp -s model/$$name.m $(MODEL_BUILD)/$$tag.m && { echo "model $$tag: constant not found"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --quiet --output $(MODEL_BUILD)/$$tag.c $(MODEL_BUILD)/$$tag.m || exit 1; \
	  cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$tag $(MODEL_BUILD)/$$tag.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME) $(MODEL_BUILD)/$$tag > $(MODEL_BUILD)/$$tag.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $(MODEL_BUILD)/$$tag.log; then \
	    echo "model $$tag: FAIL, no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$tag: counterexample as expected, $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$tag.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
