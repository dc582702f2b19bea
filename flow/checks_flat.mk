# Flat timing and clock arrivals across both levels

FLAT_DIR := $(BUILD)/flat
FLAT_TOP_NETLIST := $(BUILD)/bitonto_rrb/final.v
FLAT_TOP_SPEF := $(BUILD)/bitonto_rrb/final.spef
FLAT_PORT_NETLIST := $(BUILD)/rrb_port/final.v
FLAT_PORT_SPEF := $(BUILD)/rrb_port/final.spef
FLAT_TIMEOUT := 60m
STA := sta -no_init -no_splash -threads 2 -exit

flat_inputs = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(FLAT_PORT_SPEF)

.PHONY: flat-timing clock-arrivals flat-timing-fails clock-arrivals-fails

# Time every mode and corner, one session each, and keep going to fill the table
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/timing_summary.txt
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    echo "Flat timing of $$mode mode at $$corner"; \
	    MODE=$$mode CORNER=$$corner $(flat_inputs) \
	      FLAT_REPORT=$(FLAT_DIR)/timing_$${mode}_$$corner.rpt FLAT_SUMMARY=$(FLAT_DIR)/timing_summary.txt \
	      timeout $(FLAT_TIMEOUT) $(STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/timing_$${mode}_$$corner.log \
	      || { status=1; echo "Flat timing of $$mode mode at $$corner failed"; }; \
	  done; \
	done; \
	echo; cat $(FLAT_DIR)/timing_summary.txt; \
	exit $$status

# Measure the clock tree in functional mode, one corner a session
clock-arrivals:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow fast; do \
	  echo "Clock arrivals at $$corner"; \
	  CORNER=$$corner $(flat_inputs) CLOCK_REPORT=$(FLAT_DIR)/clock_arrivals_$$corner.rpt \
	    timeout $(FLAT_TIMEOUT) $(STA) scripts/clock_arrivals.tcl 2>&1 | tee $(FLAT_DIR)/clock_arrivals_$$corner.log \
	    || { status=1; echo "Clock arrivals at $$corner failed"; }; \
	done; \
	exit $$status

# Flat timing must reject a partition SPEF that annotates only its clock port
flat-timing-fails:
	@mkdir -p $(FLAT_DIR)/tests
	@rm -f $(FLAT_DIR)/tests/clock_port_only_summary.txt
	@if MODE=shift CORNER=slow $(flat_inputs) PORT_SPEF=tests/cases/flat_timing_bad/clock_port_only.spef \
	    FLAT_REPORT=$(FLAT_DIR)/tests/clock_port_only.rpt FLAT_SUMMARY=$(FLAT_DIR)/tests/clock_port_only_summary.txt \
	    timeout $(FLAT_TIMEOUT) $(STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/tests/clock_port_only.log; then \
	  echo "FAIL: flat timing accepted a partition SPEF with only its clock port"; exit 1; \
	elif ! grep -q "^FAIL .* loaded drivers unannotated" $(FLAT_DIR)/tests/clock_port_only.log; then \
	  echo "FAIL: flat timing failed, but not on the unannotated partitions"; exit 1; \
	else \
	  echo "PASS: flat timing rejected a partition SPEF with only its clock port"; \
	fi

# The clock report must reject a top whose bank pair 2 gate sits behind six buffers
clock-arrivals-fails:
	@mkdir -p $(FLAT_DIR)/tests
	timeout 10m tclsh tests/cases/clock_arrivals_bad/delay_gate.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  $(FLAT_DIR)/tests/delayed_gate
	@if CORNER=slow $(flat_inputs) TOP_NETLIST=$(FLAT_DIR)/tests/delayed_gate/final.v \
	    TOP_SPEF=$(FLAT_DIR)/tests/delayed_gate/final.spef CLOCK_REPORT=$(FLAT_DIR)/tests/delayed_gate.rpt \
	    timeout $(FLAT_TIMEOUT) $(STA) scripts/clock_arrivals.tcl 2>&1 | tee $(FLAT_DIR)/tests/delayed_gate.log; then \
	  echo "FAIL: the clock report accepted a delayed regional gate"; exit 1; \
	elif ! grep -q "^FAIL regional gate spread" $(FLAT_DIR)/tests/delayed_gate.log; then \
	  echo "FAIL: the clock report failed, but not on the regional gate spread"; exit 1; \
	else \
	  echo "PASS: the clock report rejected a delayed regional gate"; \
	fi
