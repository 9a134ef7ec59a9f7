MODEL_DIR    := model
MODEL_BUILD  := build/model
MODELS       := deskew deskew_pipeline
RUMUR        := rumur
RUMUR_FLAGS  := --threads 2 --deadlock-detection stuck
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

# VARIANTS EXPECTED TO FAIL
# header queued before the last stub word
deskew_fault_FROM  := deskew
deskew_fault_SED   := s/!fmt.headerQueued & fmt.sent = fmt.total/!fmt.headerQueued \& fmt.sent + 1 >= fmt.total/
deskew_fault_ERROR := invariant "a valid slot holds one complete crossing" failed

# flag cleared by the first stub write, not by the first queued word
deskew_flag_at_write_FROM  := deskew
deskew_flag_at_write_SED   := s/QUEUE_CLEARS : true/QUEUE_CLEARS : false/
deskew_flag_at_write_ERROR := header read overtaking its own queued crossing found the flag set

# writes not held off the slot under read
deskew_no_hold_FROM  := deskew
deskew_no_hold_SED   := s/READ_HOLDS   : true/READ_HOLDS   : false/
deskew_no_hold_ERROR := link sent a word of another crossing

# write queue one entry short
deskew_pipeline_queue4_FROM  := deskew_pipeline
deskew_pipeline_queue4_SED   := s/QUEUE   : 5;/QUEUE   : 4;/
deskew_pipeline_queue4_ERROR := write queue overflow

# a crossing handed over a lap after one whose words are still queued
deskew_lap_FROM  := deskew
deskew_lap_SED   := /^    & !SlotBusy(x)$$/d
deskew_lap_ERROR := invariant "a valid slot holds one complete crossing" failed

FAULT_MODELS := deskew_fault
OLD_MODELS   := deskew_flag_at_write deskew_no_hold deskew_pipeline_queue4
LAP_MODELS   := deskew_lap
VARIANTS     := $(FAULT_MODELS) $(OLD_MODELS) $(LAP_MODELS)

define expect_failure
	@echo "model $(1)"
	@if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1) passed the checks"; \
	  exit 1; \
	fi
	@grep -F -q '$($(1)_ERROR)' $(MODEL_BUILD)/$(1).log || { echo "$(1) did not fail as expected, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo '$(1) fails as expected: $($(1)_ERROR)'

endef

.PHONY: model model-fault model-old model-lap
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(VARIANTS:%=$(MODEL_BUILD)/%.m) $(VARIANTS:%=$(MODEL_BUILD)/%.c)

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

model-fault: $(FAULT_MODELS:%=$(MODEL_BUILD)/%)
	$(foreach name,$(FAULT_MODELS),$(call expect_failure,$(name)))

model-old: $(OLD_MODELS:%=$(MODEL_BUILD)/%)
	$(foreach name,$(OLD_MODELS),$(call expect_failure,$(name)))

model-lap: $(LAP_MODELS:%=$(MODEL_BUILD)/%)
	$(foreach name,$(LAP_MODELS),$(call expect_failure,$(name)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

.SECONDEXPANSION:
$(VARIANTS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/$$($$*_FROM).m
	@mkdir -p $(MODEL_BUILD)
	sed -e '$($*_SED)' $< > $@
	@! cmp -s $< $@ || { echo "patch for $* did not apply"; rm -f $@; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
