# Hand-off views of both levels, from each level's final database

HANDOFF_DIR := $(BUILD)/handoff
VIEW_THREADS := 2
VIEW_OPENROAD := openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
view_corners := slow typical fast
view_modes := func shift

.PHONY: views views-rrb_port views-bitonto_rrb views-read

# Resolve each mode's SDC on a level's routed database, one session a mode
define view_sdc_rules
	@for mode in $(view_modes); do \
	  echo "Writing the $$mode constraints of $(1)"; \
	  LEVEL=$(1) MODE=$$mode VIEW_THREADS=$(VIEW_THREADS) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
	    PARTITION_VIEW_DIR=$(HANDOFF_DIR)/rrb_port VIEW_DB=$(BUILD)/$(1)/final.odb VIEW_SPEF=$(BUILD)/$(1)/final.spef \
	    timeout 1h $(VIEW_OPENROAD) flow/views_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_sdc_$$mode.log; exit 1; }; \
	done
endef

# Copy the layout, netlist and parasitics, and list what the folder holds. ASAP7 has one
# extraction rule set, so each corner's SPEF is the one extraction of the final database.
define view_copies
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@for corner in $(view_corners); do \
	  cp $(BUILD)/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; \
	done
	cd $(HANDOFF_DIR)/$(1) && sha256sum $(1).gds $(1).lef $(1).v \
	  $(foreach corner,$(view_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
	  $(foreach mode,$(view_modes),$(1)_$(mode).sdc) > MANIFEST
	@echo "Hand-off views of $(1) in $(HANDOFF_DIR)/$(1)"
endef

# The partition's LEF and Liberty are the routed views that the top's sign-off reads
$(HANDOFF_DIR)/rrb_port/MANIFEST: $(final_views)/rrb_port.lef $(port_dir)/final.gds flow/views_sdc.tcl \
    constraints/rrb_port_func.sdc constraints/rrb_port_shift.sdc
	@mkdir -p $(HANDOFF_DIR)/rrb_port $(HANDOFF_DIR)/logs
	cp $(final_views)/rrb_port.lef $(HANDOFF_DIR)/rrb_port/
	@for corner in $(view_corners); do \
	  cp $(final_views)/rrb_port_$$corner.lib $(HANDOFF_DIR)/rrb_port/; \
	done
	$(call view_sdc_rules,rrb_port)
	$(call view_copies,rrb_port)

# The top's views are timed with the partition's hand-off views
$(HANDOFF_DIR)/bitonto_rrb/MANIFEST: $(HANDOFF_DIR)/rrb_port/MANIFEST $(BUILD)/bitonto_rrb/final.odb \
    flow/views.tcl flow/views_sdc.tcl constraints/bitonto_rrb_func.sdc constraints/bitonto_rrb_shift.sdc
	@mkdir -p $(HANDOFF_DIR)/bitonto_rrb $(HANDOFF_DIR)/logs
	@for corner in $(view_corners); do \
	  echo "Writing the $$corner view of bitonto_rrb"; \
	  LEVEL=bitonto_rrb CORNER=$$corner VIEW_THREADS=$(VIEW_THREADS) VIEW_DIR=$(HANDOFF_DIR)/bitonto_rrb \
	    VIEW_DB=$(BUILD)/bitonto_rrb/final.odb VIEW_SPEF=$(BUILD)/bitonto_rrb/final.spef \
	    PARTITION_VIEW_DIR=$(HANDOFF_DIR)/rrb_port \
	    timeout 2h $(VIEW_OPENROAD) flow/views.tcl > $(HANDOFF_DIR)/logs/bitonto_rrb_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/bitonto_rrb_$$corner.log; exit 1; }; \
	done
	$(call view_sdc_rules,bitonto_rrb)
	$(call view_copies,bitonto_rrb)

# Read each level's views back as chip integration would, the netlist first, since
# the abstract's session takes its list of ports, then the GDS in KLayout
views-read-%: $(HANDOFF_DIR)/%/MANIFEST
	@for part in netlist model; do \
	  echo "Reading the $$part views of $*"; \
	  LEVEL=$* READ=$$part HANDOFF_DIR=$(HANDOFF_DIR) \
	    timeout 1h $(VIEW_OPENROAD) scripts/read_views.tcl > $(HANDOFF_DIR)/logs/read_$*_$$part.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/read_$*_$$part.log; exit 1; }; \
	  grep -E "^(read_views|\[WARNING|\[ERROR|Warning|Error)" $(HANDOFF_DIR)/logs/read_$*_$$part.log | sort | uniq -c | sort -rn | head -20; \
	done
	timeout 20m $(PYTHON_EXE) scripts/read_gds.py $(HANDOFF_DIR)/$*/$*.gds $* | tee $(HANDOFF_DIR)/logs/read_$*_gds.log

views-read: views-read-rrb_port views-read-bitonto_rrb

views-rrb_port: $(HANDOFF_DIR)/rrb_port/MANIFEST
views-bitonto_rrb: $(HANDOFF_DIR)/bitonto_rrb/MANIFEST
views: views-rrb_port views-bitonto_rrb

# The gate-arrival report must reject a bank-pair enable that reaches its gate
# through 24 buffers, which cost the path about 780 ps at SS on run T4
.PHONY: clock-arrivals-enable-fails

clock-arrivals-enable-fails:
	@mkdir -p $(FLAT_DIR)/tests
	timeout 10m tclsh tests/cases/clock_arrivals_bad/delay_gate.tcl $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	  $(FLAT_DIR)/tests/delayed_enable ENA 24
	@if CORNER=slow $(flat_inputs) TOP_NETLIST=$(FLAT_DIR)/tests/delayed_enable/final.v \
	    TOP_SPEF=$(FLAT_DIR)/tests/delayed_enable/final.spef CLOCK_REPORT=$(FLAT_DIR)/tests/delayed_enable.rpt \
	    timeout $(FLAT_TIMEOUT) $(STA) scripts/clock_arrivals.tcl 2>&1 | tee $(FLAT_DIR)/tests/delayed_enable.log; then \
	  echo "FAIL: the clock report accepted a delayed gate enable"; exit 1; \
	elif ! grep -q "^FAIL bank pair 2 enable setup slack" $(FLAT_DIR)/tests/delayed_enable.log; then \
	  echo "FAIL: the clock report failed, but not on the gate enable"; exit 1; \
	else \
	  echo "PASS: the clock report rejected a delayed gate enable"; \
	fi
