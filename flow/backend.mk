# Partition back end, from the placed database to GDS

port_dir := $(BUILD)/rrb_port
port_sdc := $(call sdc_file,rrb_port)

.PHONY: global-route-rrb_port global-route-bitonto_rrb stitch-rrb_port cts-rrb_port route-rrb_port eco-rrb_port final-rrb_port cts-bitonto_rrb route-bitonto_rrb final-bitonto_rrb clock-report-rrb_port \
	abstract-final-rrb_port scan-shift-rrb_port scan-shift-fails-rrb_port

$(port_dir)/8_scan_stitch.inputs: $(port_dir)/7_place.odb FORCE
	$(call record_inputs,$(port_dir)/7_place.inputs flow/scan_stitch.tcl flow/rrb_port.tcl $(common_flow))

$(port_dir)/8_scan_stitch.odb: $(port_dir)/8_scan_stitch.inputs
	$(call run_openroad,rrb_port,8_scan_stitch,scan_stitch.tcl)

# Clock tree, routing and final views of one level
define backend_rules

$(BUILD)/$(1)/9_cts.inputs: $(BUILD)/$(1)/8_scan_stitch.odb $(cts_inputs_$(1)) FORCE
	$$(call record_inputs,$(BUILD)/$(1)/8_scan_stitch.inputs flow/cts.tcl flow/cts_repair.tcl flow/shift_hold.tcl flow/timing_setup.tcl $(shift_hold_inputs_$(1)) $(common_flow) \
	  $$(call sdc_file,$(1)) $$(subst _func.sdc,_shift.sdc,$$(call sdc_file,$(1))) $(cts_inputs_$(1)))

# The tree, its functional repair, then hold repair on the shift constraints
$(BUILD)/$(1)/9_cts.odb: $(BUILD)/$(1)/9_cts.inputs
	$$(call run_openroad,$(1),9_cts,$(or $(cts_script_$(1)),cts.tcl))
	$$(call run_openroad,$(1),9_cts_repair,$(or $(cts_repair_script_$(1)),cts_repair.tcl))
	@grep -E "^(Corner|worst slack)" $(BUILD)/$(1)/reports/9_cts.rpt
	$$(call run_openroad,$(1),9_cts_shift,$(or $(shift_hold_script_$(1)),shift_hold.tcl))
	@grep -E "^(Shift|worst slack)" $(BUILD)/$(1)/reports/9_cts_shift.rpt

$(BUILD)/$(1)/10_route.inputs: $(BUILD)/$(1)/9_cts.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/9_cts.inputs flow/route.tcl $(common_flow))

$(BUILD)/$(1)/10_route.odb: $(BUILD)/$(1)/10_route.inputs
	$$(if $$(filter 0,$$(route_repair_$(1))),$$(call run_openroad,$(1),10_global_route,route.tcl,ROUTE_STOP=global))
	$$(call run_openroad,$(1),10_route,route.tcl,$$(if $$(filter 0,$$(route_repair_$(1))),ROUTE_RESUME=detail))
	@cat $(BUILD)/$(1)/reports/10_route.rpt

$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/$(or $(final_source_$(1)),10_route).odb $(final_inputs_$(1)) FORCE
	$$(call record_inputs,$(BUILD)/$(1)/$(or $(final_source_$(1)),10_route).inputs flow/final.tcl $(common_flow) $(final_inputs_$(1)))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.inputs
	$$(call run_openroad,$(1),final,final.tcl)

cts-$(1): $(BUILD)/$(1)/9_cts.odb

# Global route alone, to judge a floorplan or placement before detailed routing
global-route-$(1): $(BUILD)/$(1)/9_cts.odb
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$(call sdc_file,$(1)) ROUTE_STOP=global \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/route.tcl > $(BUILD)/$(1)/logs/10_global_route.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/10_global_route.log; exit 1; }
	@cat $(BUILD)/$(1)/reports/10_route.rpt
route-$(1): $(BUILD)/$(1)/10_route.odb
final-$(1): $(BUILD)/$(1)/final.odb

endef

# Timing repair on the routed partition, routed again only where it changed. The final stage
# reads the ECO database while route_eco is 1 in flow/rrb_port.tcl, which final.tcl reads too.
route_eco_rrb_port := $(shell sed -n 's/^set route_eco \([01]\).*/\1/p' flow/rrb_port.tcl)
final_source_rrb_port := $(if $(filter 1,$(route_eco_rrb_port)),10_eco,10_route)
port_shift_sdc := $(subst _func.sdc,_shift.sdc,$(port_sdc))

$(port_dir)/10_eco.inputs: $(port_dir)/10_route.odb FORCE
	$(call record_inputs,$(port_dir)/10_route.inputs flow/eco.tcl flow/eco_report.tcl flow/timing_setup.tcl flow/rrb_port.tcl \
	  $(common_flow) $(port_sdc) $(port_shift_sdc))

# Repair and route in two passes, then report both modes on the extracted wires. The second pass
# starts from the first one's database and extraction (flow/eco.tcl). Each pass runs again, up to
# three times, while each session notes new nets with blocked pins. A list older than the stage's
# inputs belongs to another database.
$(port_dir)/10_eco.odb: $(port_dir)/10_eco.inputs
	@mkdir -p $(port_dir)/logs
	@for blocked in $(port_dir)/10_eco_blocked.txt $(port_dir)/10_eco_pass2_blocked.txt; do \
	  if [ -f $$blocked ] && [ $$blocked -ot $< ]; then rm -f $$blocked; fi; \
	done
	@for pass in 1 2; do \
	  if [ $$pass -eq 1 ]; then blocked=$(port_dir)/10_eco_blocked.txt; log=10_eco; \
	  else blocked=$(port_dir)/10_eco_pass2_blocked.txt; log=10_eco_pass2; fi; \
	  for attempt in 1 2 3; do \
	    noted=$$(cat $$blocked 2>/dev/null | wc -l); \
	    echo "Running 10_eco for rrb_port, pass $$pass, session $$attempt"; \
	    if ECO_PASS=$$pass LEVEL=rrb_port BUILD_DIR=$(port_dir) SDC_FILE=$(port_sdc) timeout $(stage_timeout_rrb_port) \
	        $(OPENROAD) flow/eco.tcl > $(port_dir)/logs/$$log.log 2>&1; then \
	      break; \
	    fi; \
	    tail -n 20 $(port_dir)/logs/$$log.log; \
	    cp $(port_dir)/logs/$$log.log $(port_dir)/logs/$${log}_session$$attempt.log; \
	    if [ $$attempt -eq 3 ] || [ $$(cat $$blocked 2>/dev/null | wc -l) -le $$noted ]; then exit 1; fi; \
	  done; \
	done
	@rm -f $(port_dir)/logs/10_eco_report.log
	@for sdc in $(port_sdc) $(port_shift_sdc); do \
	  echo "Reporting the ECO database on $$sdc"; \
	  LEVEL=rrb_port BUILD_DIR=$(port_dir) SDC_FILE=$$sdc timeout 30m $(OPENROAD) flow/eco_report.tcl \
	    >> $(port_dir)/logs/10_eco_report.log 2>&1 || { tail -n 20 $(port_dir)/logs/10_eco_report.log; exit 1; }; \
	done
	@cat $(port_dir)/reports/eco.rpt

eco-rrb_port: $(port_dir)/10_eco.odb

# The top builds its own clock trunk, and its GDS holds the partition's
cts_script_bitonto_rrb := cts_bitonto_rrb.tcl
shift_hold_script_bitonto_rrb := shift_hold_bitonto_rrb.tcl
shift_hold_inputs_bitonto_rrb := flow/shift_hold_bitonto_rrb.tcl flow/legalize_wide.tcl
cts_repair_script_bitonto_rrb := cts_repair_bitonto_rrb.tcl
cts_inputs_bitonto_rrb := flow/cts_bitonto_rrb.tcl flow/cts_repair_bitonto_rrb.tcl flow/clock_trunk.tcl
final_inputs_bitonto_rrb := $(port_dir)/final.gds
# The top routes globally and then in detail in a second session, without the route stage's
# repair between them, while route_repair is 0 in flow/bitonto_rrb.tcl
route_repair_bitonto_rrb := $(shell sed -n 's/^set route_repair \([01]\).*/\1/p' flow/bitonto_rrb.tcl)

$(foreach level,rrb_port bitonto_rrb,$(eval $(call backend_rules,$(level))))

$(port_dir)/final.gds: $(port_dir)/final.odb

$(port_dir)/reports/clock_9_cts_slow.rpt: $(port_dir)/9_cts.odb
	$(MAKE) clock-report-rrb_port CLOCK_STAGE=9_cts

# Clock arrivals, one corner a session
CLOCK_STAGE := 9_cts

clock-report-rrb_port: $(port_dir)/$(CLOCK_STAGE).odb
	@for corner in slow fast; do \
	  echo "Reporting the clock tree of $(CLOCK_STAGE) at $$corner"; \
	  LEVEL=rrb_port BUILD_DIR=$(port_dir) SDC_FILE=$(port_sdc) CORNER=$$corner \
	    CLOCK_DB=$(port_dir)/$(CLOCK_STAGE).odb CLOCK_REPORT=$(port_dir)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt \
	    timeout 30m $(OPENROAD) scripts/clock_report.tcl \
	    || exit 1; \
	done

# Views of the routed partition for the top's sign-off, one corner a session. The top is
# placed and its tree balanced on the clock-tree views, so that it can start before the
# partition is routed.
final_views := $(port_dir)/final_views

$(final_views)/abstract.inputs: $(port_dir)/final.odb FORCE
	$(call record_inputs,$(port_dir)/final.inputs flow/abstract.tcl $(common_flow) $(call sdc_file,rrb_port))

$(final_views)/rrb_port.lef: $(final_views)/abstract.inputs
	@ln -sfn ../final.odb $(final_views)/final.odb
	@ln -sfn ../final.spef $(final_views)/final.spef
	@mkdir -p $(port_dir)/logs
	@for corner in slow typical fast; do \
	  echo "Writing the routed $$corner view of rrb_port"; \
	  LEVEL=rrb_port BUILD_DIR=$(final_views) SDC_FILE=$(call sdc_file,rrb_port) CORNER=$$corner \
	    ABSTRACT_SOURCE=final \
	    timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/abstract.tcl > $(port_dir)/logs/final_views_$$corner.log 2>&1 \
	    || { tail -n 20 $(port_dir)/logs/final_views_$$corner.log; exit 1; }; \
	done

abstract-final-rrb_port: $(final_views)/rrb_port.lef

# Scan shift on the final netlist, and once on a cut chain
scan-shift-rrb_port: $(port_dir)/final.odb
	timeout 60m scripts/scan_shift.sh $(port_dir)/final.v $(port_dir)/reports/scan_chains.rpt $(port_dir)/scan_shift

scan-shift-fails-rrb_port: $(port_dir)/final.odb
	@mkdir -p $(port_dir)/scan_cut
	LEVEL=rrb_port BUILD_DIR=$(port_dir) OUT_DIR=$(port_dir)/scan_cut \
	  timeout 20m $(OPENROAD) tests/cases/scan_cut/cut_chain.tcl
	@if timeout 60m scripts/scan_shift.sh $(port_dir)/scan_cut/final.v $(port_dir)/reports/scan_chains.rpt \
	    $(port_dir)/scan_cut/shift | tee $(port_dir)/scan_cut/shift.txt; then \
	  echo "FAIL: the scan shift passed a cut chain"; exit 1; \
	elif ! grep -q "^FAIL chain" $(port_dir)/scan_cut/shift.txt; then \
	  echo "FAIL: the scan shift failed, but not on a chain"; exit 1; \
	else \
	  echo "PASS: the scan shift rejected a cut chain"; \
	fi

stitch-rrb_port: $(port_dir)/8_scan_stitch.odb
