# Protocol models

SHELL := /bin/bash
BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300

PASS := rrb_link rrb_replay rrb_replay_wrap
FAIL := rrb_replay_lead1 rrb_replay_unacked rrb_replay_ingress_end

.PHONY: all clean
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS)) $(addsuffix .fail,$(FAIL)))

$(BUILD):
	mkdir -p $@

# Region of two lines per bank, with the window at half of it
$(BUILD)/rrb_replay_wrap.m: rrb_replay.m | $(BUILD)
	sed 's/^  REGION: 4;$$/  REGION: 8;/' $< > $@
	grep -q '^  REGION: 8;$$' $@

# Variants that break one rule each
$(BUILD)/rrb_replay_lead1.m: rrb_replay.m | $(BUILD)
	sed 's/^  CATCH_LEAD: 2;$$/  CATCH_LEAD: 1;/' $< > $@
	grep -q '^  CATCH_LEAD: 1;$$' $@

$(BUILD)/rrb_replay_unacked.m: rrb_replay.m | $(BUILD)
	sed 's/^  ADMIT_HELD: 1;$$/  ADMIT_HELD: 0;/' $< > $@
	grep -q '^  ADMIT_HELD: 0;$$' $@

$(BUILD)/rrb_replay_ingress_end.m: rrb_replay.m | $(BUILD)
	sed 's/^  COMPLETE_AT_COMMIT: 1;$$/  COMPLETE_AT_COMMIT: 0;/' $< > $@
	grep -q '^  COMPLETE_AT_COMMIT: 0;$$' $@

EXPECT_rrb_replay_lead1 := egress underrun in a replayed frame
EXPECT_rrb_replay_unacked := write pointer entered a held line
EXPECT_rrb_replay_ingress_end := egress underrun in a replayed frame

# Generate and compile a verifier
$(BUILD)/%: %.m | $(BUILD)
	@echo "model $*: generating verifier"
	rumur --quiet --threads $(THREADS) --output $@.c $<
	@echo "model $*: compiling"
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%: $(BUILD)/%.m
	@echo "model $*: generating verifier"
	rumur --quiet --threads $(THREADS) --output $@.c $<
	@echo "model $*: compiling"
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# Run a verifier with the time limit, print every 200,000th state and the
# summary, and leave its exit status in status
RUN = echo "model $*: checking, limit $(TIME_LIMIT) s"; \
	timeout $(TIME_LIMIT) stdbuf -oL $< > $(BUILD)/$*.log 2>&1 & \
	pid=$$!; \
	tail -n +1 --pid=$$pid -f $(BUILD)/$*.log \
	  | grep --line-buffered -E "[02468]00000 states explored"; \
	wait $$pid; \
	status=$$?; \
	grep -A2 "error trace for" $(BUILD)/$*.log; \
	tail -n 3 $(BUILD)/$*.log

# A passing model must end with no error and the result line
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@$(RUN); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL, status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAIL, no result line"; exit 1; }
	@touch $@
	@echo "model $*: PASS"

# A broken variant must stop on its own assertion inside the time limit
$(BUILD)/%.fail: $(BUILD)/%
	@rm -f $@
	@$(RUN); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit before the expected error"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model $*: FAIL, no error found where one is expected"; exit 1; fi; \
	grep -q "Assertion failed: .*: $(EXPECT_$*)$$" $(BUILD)/$*.log \
	  || { echo "model $*: FAIL, expected \"$(EXPECT_$*)\""; exit 1; }
	@touch $@
	@echo "model $*: fails as expected ($(EXPECT_$*))"

clean:
	rm -rf $(BUILD)
