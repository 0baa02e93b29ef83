# MURPHI MODELS
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_DIR := build/formal
MODEL_TIMEOUT := 300
MODEL_RUNS :=

# A run with fixes set to false passes only when the verifier stops on its expected error line,
# so that every property is seen to fail once. Those runs use one thread to get a shortest trace.
# $(1) run, $(2) model, $(3) fixes set to false, $(4) deadlock detection, $(5) threads,
# $(6) expected result line of the verifier
define model_run
MODEL_RUNS += $(1)

$(MODEL_DIR)/$(1).m: formal/$(2).m | $(MODEL_DIR)
	$(if $(3),sed $(foreach fix,$(3),-e 's/^\(  $(fix):\) true;/\1 false;/') $$< > $$@.tmp,cp $$< $$@.tmp)
	$(foreach fix,$(3),grep -q '^  $(fix): false;' $$@.tmp || { echo "model $(1): no switch $(fix) in $$<"; exit 1; };)
	mv $$@.tmp $$@

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m | model-tools
	$(RUMUR) --threads $(5) --deadlock-detection $(4) $$< -o $$@.c
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread

model-$(1): $(MODEL_DIR)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$<.log | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if ! grep -Eq '^[[:space:]]+$(6)$$$$' $$<.log; then \
	  echo 'model $(1): FAIL, expected: $(6)' "(exit $$$$status, see $$<.log)"; exit 1; \
	fi; \
	if [ '$(3)' = '' ] && [ $$$$status -ne 0 ]; then \
	  echo "model $(1): FAIL, exit $$$$status, see $$<.log"; exit 1; \
	fi; \
	if [ '$(3)' != '' ] && [ $$$$status -eq 0 ]; then \
	  echo "model $(1): FAIL, no counterexample, see $$<.log"; exit 1; \
	fi; \
	echo 'model $(1): pass, $(6),' "$$$${states:-?} states, $$$$seconds s"
endef

# CREDIT LINK AND ROB
$(eval $(call model_run,credit_rob,credit_rob,,stuck,4,No error found.))
$(eval $(call model_run,credit_rob_credit_on_entry,credit_rob,CREDIT_ON_LEAVE,stuck,1,request dropped at full FIFO))
$(eval $(call model_run,credit_rob_lost_pulse,credit_rob,KEEP_PULSE,stuck,1,credits missing at tile end))
$(eval $(call model_run,credit_rob_lost_dispatch,credit_rob,KEEP_DISPATCH,stuck,1,credit above FIFO depth))
$(eval $(call model_run,credit_rob_no_wrap_bit,credit_rob,ROB_WRAP_BIT,stuck,1,tag owned by two children))
$(eval $(call model_run,credit_rob_other_tag,credit_rob,OWN_TAG,stuck,1,result landed in the entry of another child))
$(eval $(call model_run,credit_rob_stale_tag,credit_rob,FRESH_TAG,stuck,1,result for a tag not in flight))
$(eval $(call model_run,credit_rob_retire_any,credit_rob,RETIRE_IN_ORDER,stuck,1,retired out of child order))
$(eval $(call model_run,credit_rob_silent_drop,credit_rob,DROP_RESULT,stuck,1,deadlock))
$(eval $(call model_run,credit_rob_silent_drop_live,credit_rob,DROP_RESULT,off,4,liveness property "every child retired" violated:))

# BANK PIPELINE
$(eval $(call model_run,bank_pipe,bank_pipe,,stuttering,4,No error found.))
$(eval $(call model_run,bank_pipe_no_row_hazard,bank_pipe,ROW_HAZARD_CHECK,stuttering,1,two new keys in one bucket))
$(eval $(call model_run,bank_pipe_no_key_check,bank_pipe,ROW_HAZARD_CHECK KEY_CHECK,stuttering,1,key inserted twice))
$(eval $(call model_run,bank_pipe_no_squash,bank_pipe,PROBE_SQUASH,stuttering,1,slot or status differs from child-order reference))
$(eval $(call model_run,bank_pipe_wait_image,bank_pipe,WAIT_FREE,stuttering,1,deadlock))
$(eval $(call model_run,bank_pipe_wait_image_live,bank_pipe,WAIT_FREE,off,4,liveness property "every lookup resolves" violated:))
$(eval $(call model_run,bank_pipe_shared_port,bank_pipe,WRITE_FIRST,stuttering,1,reduced feature row differs from reference))

$(MODEL_DIR):
	mkdir -p $@

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }

model: $(addprefix model-,$(MODEL_RUNS))

.PHONY: model model-tools $(addprefix model-,$(MODEL_RUNS))
