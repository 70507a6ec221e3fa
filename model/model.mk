# Protocol models of the tracker, checked with rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off

.PHONY: model model-faults model-tools

model-tools:
	@command -v $(MODEL_RUMUR) >/dev/null 2>&1 || { echo "model: $(MODEL_RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# $(call model_check,run name,model source,expected error or empty)
# A run passes when its outcome matches: no error for an empty expectation,
# otherwise a failure that names the expected error. A timeout never passes.
define model_check
	set -u; \
	run=$(MODEL_BUILD)/$(1); \
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $$run.c $(2) >$$run.rumur.log 2>&1 \
	  || { cat $$run.rumur.log; echo "model $(1): rumur failed"; exit 1; }; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$run $$run.c -lpthread \
	  || { echo "model $(1): compile failed"; exit 1; }; \
	start=$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT) $$run >$$run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$run.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z "$(3)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$run.log; then \
	    grep -A2 'error trace for' $$run.log; \
	    echo "model $(1): FAIL, see $$run.log"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$explored, $$seconds s"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(3)' $$run.log; then \
	    grep -A2 'error trace for' $$run.log; \
	    echo "model $(1): FAIL, expected the error '$(3)'"; exit 1; \
	  fi; \
	  echo "model $(1): fails as expected ($(3)), $$seconds s"; \
	fi
endef

model: model-tools
	@$(call model_check,hrt_message,$(MODEL_SOURCE)/hrt_message.m,)
	@$(call model_check,hrt_pipeline,$(MODEL_SOURCE)/hrt_pipeline.m,)

# $(call model_variant,run name,model,constants to set to false)
# The substitution is checked, so that a renamed constant cannot turn a
# variant into a copy of the passing model.
define model_variant
	set -u; \
	variant=$(MODEL_BUILD)/$(1).m; \
	cp $(MODEL_SOURCE)/$(2).m $$variant; \
	for constant in $(3); do \
	  sed -i "s/^  $$constant: true;/  $$constant: false;/" $$variant; \
	  if [ "$$(grep -c "^  $$constant: false;" $$variant)" -ne 1 ]; then \
	    echo "model $(1): cannot set $$constant in $(2).m"; exit 1; \
	  fi; \
	done
endef

model-faults: model-tools
	@$(call model_variant,message_late_completion,hrt_message,SOFTWARE_WAITS OWNERSHIP_ACROSS_RESET)
	@$(call model_check,message_late_completion,$(MODEL_BUILD)/message_late_completion.m,late completion completed a new request)
	@$(call model_variant,message_reset_ownership,hrt_message,SOFTWARE_WAITS)
	@$(call model_check,message_reset_ownership,$(MODEL_BUILD)/message_reset_ownership.m,at most one request per line on the link across a reset)
	@$(call model_variant,pipeline_chooser,hrt_pipeline,CHOOSER_SKIPS_ALLOCATION)
	@$(call model_check,pipeline_chooser,$(MODEL_BUILD)/pipeline_chooser.m,entry allocated twice)
	@$(call model_variant,pipeline_read_register,hrt_pipeline,ISSUE_READ_AVOIDS_COMPLETION)
	@$(call model_check,pipeline_read_register,$(MODEL_BUILD)/pipeline_read_register.m,issue read and completion read on one read register)
	@$(call model_variant,pipeline_free_pick,hrt_pipeline,PICKER_ROUND_ROBIN)
	@$(call model_check,pipeline_free_pick,$(MODEL_BUILD)/pipeline_free_pick.m,pending entry starved)
	@$(call model_variant,pipeline_dropped_completions,hrt_pipeline,LINK_COMPLETES_HELD_ONLY)
	@$(call model_check,pipeline_dropped_completions,$(MODEL_BUILD)/pipeline_dropped_completions.m,pending entry starved)
