MODEL_DIR    := model
MODEL_BUILD  := build/model
MODELS       := deskew deskew_pipeline
RUMUR        := rumur
RUMUR_FLAGS  := --threads 2 --deadlock-detection stuck
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

# header queued before the last stub word
FAULT_SED    := s/!fmt.headerQueued & fmt.sent = fmt.total/!fmt.headerQueued \& fmt.sent + 1 >= fmt.total/
FAULT_ERROR  := invariant "a valid slot holds one complete crossing" failed

.PHONY: model model-fault
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODEL_BUILD)/deskew_fault.m $(MODEL_BUILD)/deskew_fault.c

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 6 '^Status:' $(MODEL_BUILD)/$$name.log | grep -v '^$$'; \
	  if [ $$status -ne 0 ]; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

model-fault: $(MODEL_BUILD)/deskew_fault
	@echo "model deskew_fault"
	@if timeout $(MODEL_LIMIT) $< > $<.log 2>&1; then \
	  echo "fault variant passed the checks"; \
	  exit 1; \
	fi
	@grep -F -q '$(FAULT_ERROR)' $<.log || { echo "fault variant did not fail as expected, see $<.log"; exit 1; }
	@grep -F '$(FAULT_ERROR)' $<.log
	@echo "fault variant fails as expected"

$(MODEL_BUILD)/deskew_fault.m: $(MODEL_DIR)/deskew.m
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(FAULT_SED)' $< > $@
	@! cmp -s $< $@ || { echo "fault patch did not apply"; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
