# Protocol models

BUILD := ../build/model
THREADS := 2
TIME_LIMIT := 300
MODELS := rrb_link rrb_replay

.PHONY: all clean
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD):
	mkdir -p $@

# Generate, compile and run each verifier; a timeout, an error or a missing
# result line fails the target
$(BUILD)/%.pass: %.m | $(BUILD)
	@echo "model $*: generating verifier"
	rumur --threads $(THREADS) --output $(BUILD)/$*.c $<
	@echo "model $*: compiling"
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(TIME_LIMIT) s"
	@rm -f $@
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 "error trace for" $(BUILD)/$*.log; \
	tail -n 4 $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL, status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAIL, no result line"; exit 1; }
	@touch $@
	@echo "model $*: PASS"

clean:
	rm -rf $(BUILD)
