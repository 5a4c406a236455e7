# PROTOCOL MODELS

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name : source : constant edits : expected result (pass, or a line the checker must print)
MODEL_RUNS := \
  hold_protocol:hold_protocol:STRADDLE_RULE=1: \
  hold_protocol_former_rule:hold_protocol:STRADDLE_RULE=1,KEPT_SPAN=0:completion_accepted_twice \
  hold_protocol_tail_record:hold_protocol:STRADDLE_RULE=2:TLP_tail_accepted_without_its_head \
  hold_protocol_as_specified:hold_protocol:STRADDLE_RULE=0:TLP_tail_accepted_without_its_head \
  tracker_pipeline:tracker_pipeline:: \
  tracker_pipeline_4way:tracker_pipeline:WAYS=4,KEYS=2: \
  tracker_pipeline_no_mask:tracker_pipeline:MASK_WRITTEN_WAY=false:lookup_hit_a_cleared_or_overwritten_entry \
  tracker_pipeline_clear_wins:tracker_pipeline:SET_WINS=false:valid_flops_agree_with_the_commands_held

.PHONY: model
model:
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  source=$$(echo $$run | cut -d: -f2); \
	  edits=$$(echo $$run | cut -d: -f3); \
	  expect=$$(echo $$run | cut -d: -f4 | tr _ ' '); \
	  cp $(MODEL_SRC)/$$source.m $(MODEL_OUT)/$$name.m; \
	  for edit in $$(echo $$edits | tr , ' '); do \
	    constant=$${edit%%=*}; value=$${edit#*=}; \
	    grep -q "^  $$constant: " $(MODEL_OUT)/$$name.m || { echo "$$name: no constant $$constant"; exit 1; }; \
	    sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $(MODEL_OUT)/$$name.m; \
	  done; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$$name.log | tr -s ' \t' ' '); \
	  if [ $$code -eq 124 ]; then \
	    verdict="FAIL (time-out after $(MODEL_TIMEOUT) s)"; status=1; \
	  elif [ -z "$$explored" ]; then \
	    verdict="FAIL (no summary, exit $$code)"; status=1; \
	  elif [ -z "$$expect" ]; then \
	    if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	      verdict=PASS; \
	    else \
	      verdict="FAIL (error found)"; status=1; \
	    fi; \
	  elif [ $$code -ne 0 ] && grep -q "$$expect" $(MODEL_OUT)/$$name.log; then \
	    verdict="PASS (counterexample found as expected)"; \
	  else \
	    verdict="FAIL (expected: $$expect)"; status=1; \
	  fi; \
	  echo "$$name: $$verdict,$$explored, $$seconds s"; \
	done; \
	exit $$status
