# Bitonto-RRB implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
OPENROAD := openroad -no_init -no_splash -threads 8 -exit
YOSYS := yosys
STAGE_TIMEOUT := 2h
# The top's route runs its overflowing crossbar through detailed routing, and the
# partition's detailed route took over 1 h 45 min beside other runs (run P9)
stage_timeout_bitonto_rrb := 5h
stage_timeout_rrb_port := 3h

design_json_rrb_port := designs/rrb_port.json
design_json_bitonto_rrb := design.json
rtl_files = $(or $(RTL_FILES_$(1)),$(shell jq -r '.files[]' $(design_json_$(1))))
sdc_file = $(or $(SDC_$(1)),$(wildcard constraints/$(1)_func.sdc),$(BUILD)/$(1)/func.sdc)

common_flow := flow/platform.tcl flow/util.tcl

.PHONY: all FORCE model ci-flow check-floorplan check-floorplan-fails \
	synth-rrb_port place-rrb_port abstract-rrb_port synth-bitonto_rrb place-bitonto_rrb

all: place-bitonto_rrb

model:
	$(MAKE) -C model

# Record the checksum of a stage's inputs, touching the record only when it changes
define record_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run an OpenROAD stage script with its log, and any settings of its environment
define run_openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "Running $(2) for $(1)"
	$(4) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_file,$(1)) \
	  timeout $(or $(stage_timeout_$(1)),$(STAGE_TIMEOUT)) $(OPENROAD) flow/$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Stages of one level
define level_rules

$(BUILD)/$(1)/1_synth.inputs: FORCE
	$$(call record_inputs,$$(call rtl_files,$(1)) flow/synth.tcl flow/$(1).tcl $(common_flow))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/1_synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "Running synthesis for $(1)"
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(call rtl_files,$(1))" \
	  timeout $(STAGE_TIMEOUT) $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$$$" $(BUILD)/$(1)/reports/synth_stat.txt | tail -1

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/synth.v FORCE
	$$(call record_inputs,$(BUILD)/$(1)/1_synth.inputs flow/floorplan_$(1).tcl flow/$(1).tcl $(common_flow) $(floorplan_inputs_$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call run_openroad,$(1),2_floorplan,floorplan_$(1).tcl)

$(BUILD)/$(1)/3_pdn.inputs: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/2_floorplan.inputs flow/pdn_$(1).tcl $(common_flow))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.inputs
	$$(call run_openroad,$(1),3_pdn,pdn_$(1).tcl)

$(BUILD)/$(1)/4_tapcell.inputs: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/3_pdn.inputs flow/tapcell.tcl flow/$(1).tcl $(common_flow))

$(BUILD)/$(1)/4_tapcell.odb: $(BUILD)/$(1)/4_tapcell.inputs
	$$(call run_openroad,$(1),4_tapcell,tapcell.tcl)

$(BUILD)/$(1)/5_scan.inputs: $(BUILD)/$(1)/4_tapcell.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/4_tapcell.inputs flow/scan.tcl $(common_flow))

$(BUILD)/$(1)/5_scan.odb: $(BUILD)/$(1)/5_scan.inputs
	$$(call run_openroad,$(1),5_scan,scan.tcl)

$(BUILD)/$(1)/6_global_place.inputs: $(BUILD)/$(1)/5_scan.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/5_scan.inputs flow/global_place.tcl flow/timing_setup.tcl flow/$(1).tcl $(common_flow) $$(call sdc_file,$(1)) $(global_place_inputs_$(1)))

$(BUILD)/$(1)/6_global_place.odb: $(BUILD)/$(1)/6_global_place.inputs
	$$(call run_openroad,$(1),6_global_place,$(or $(global_place_script_$(1)),global_place.tcl))

$(BUILD)/$(1)/7_place.inputs: $(BUILD)/$(1)/6_global_place.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/6_global_place.inputs flow/place.tcl flow/timing_setup.tcl flow/$(1).tcl $(common_flow))

$(BUILD)/$(1)/7_place.odb: $(BUILD)/$(1)/7_place.inputs
	$$(call run_openroad,$(1),7_place,place.tcl)

$(BUILD)/$(1)/layout.png: export QT_QPA_PLATFORM := offscreen
$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/7_place.odb flow/image.tcl
	$$(call run_openroad,$(1),image,image.tcl)

endef

floorplan_inputs_bitonto_rrb := $(BUILD)/rrb_port/abstract.inputs

# The top moves each bank pair's cells into its channel after global placement
global_place_script_bitonto_rrb := global_place_bitonto_rrb.tcl
global_place_inputs_bitonto_rrb := flow/global_place_bitonto_rrb.tcl flow/pair_channels.tcl

$(foreach level,rrb_port bitonto_rrb,$(eval $(call level_rules,$(level))))

$(BUILD)/bitonto_rrb/2_floorplan.inputs: $(BUILD)/rrb_port/rrb_port.lef

# Abstract of the partition, one corner per session, from its routed database, so that the
# top is placed, balanced and signed off on the views of the block it holds. The clock-tree
# LEF differed from the routed one in 12 obstructions (run T4). ABSTRACT_SOURCE=9_cts lets
# the top start before the partition is routed; a placed database has no tree, and its
# model carries the unbuffered gated clock net (4.6 ns at SS) as the block's latency.
ABSTRACT_SOURCE := final

$(BUILD)/rrb_port/abstract.inputs: $(BUILD)/rrb_port/$(ABSTRACT_SOURCE).odb FORCE
	$(call record_inputs,$(BUILD)/rrb_port/$(ABSTRACT_SOURCE).inputs flow/abstract.tcl $(common_flow) $(call sdc_file,rrb_port))

$(BUILD)/rrb_port/rrb_port.lef: $(BUILD)/rrb_port/abstract.inputs
	@for corner in slow typical fast; do \
	  echo "Writing the $$corner view of rrb_port"; \
	  LEVEL=rrb_port BUILD_DIR=$(BUILD)/rrb_port SDC_FILE=$(call sdc_file,rrb_port) CORNER=$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/abstract.tcl > $(BUILD)/rrb_port/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/rrb_port/logs/abstract_$$corner.log; exit 1; }; \
	done

# Level targets
synth-rrb_port: $(BUILD)/rrb_port/synth.v
place-rrb_port: $(BUILD)/rrb_port/7_place.odb $(BUILD)/rrb_port/layout.png
abstract-rrb_port: $(BUILD)/rrb_port/rrb_port.lef
synth-bitonto_rrb: $(BUILD)/bitonto_rrb/synth.v
place-bitonto_rrb: $(BUILD)/bitonto_rrb/7_place.odb $(BUILD)/bitonto_rrb/layout.png

# Floorplan and scan targets on a placed database
CHECK_LEVEL := rrb_port
CHECK_DB := $(BUILD)/$(CHECK_LEVEL)/6_global_place.odb

check-floorplan:
	LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) timeout 20m $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with one descriptor macro turned
check-floorplan-fails: $(BUILD)/rrb_port/6_global_place.odb
	@mkdir -p $(BUILD)/rrb_port/tests
	LEVEL=rrb_port BUILD_DIR=$(BUILD)/rrb_port OUT_DB=$(BUILD)/rrb_port/tests/turned_macro.odb \
	  timeout 10m $(OPENROAD) tests/cases/turn_macro.tcl
	@if LEVEL=rrb_port CHECK_DB=$(BUILD)/rrb_port/tests/turned_macro.odb \
	    timeout 20m $(OPENROAD) scripts/check_floorplan.tcl | tee $(BUILD)/rrb_port/tests/turned_macro.txt; then \
	  echo "FAIL: the floorplan check accepted a turned macro"; exit 1; \
	elif ! grep -q "^FAIL descriptor macros" $(BUILD)/rrb_port/tests/turned_macro.txt; then \
	  echo "FAIL: the floorplan check failed, but not on the turned macro"; exit 1; \
	else \
	  echo "PASS: the floorplan check rejected a turned macro"; \
	fi

ci-flow: $(BUILD)/rrb_port/6_global_place.odb
	$(MAKE) check-floorplan CHECK_LEVEL=rrb_port CHECK_DB=$(BUILD)/rrb_port/6_global_place.odb
	$(MAKE) check-floorplan-fails

FORCE:

# Continuous integration: the checks that every change must pass
.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off: both levels from a clean build to GDS, the sign-off command and the project's checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Back-end stages, scan at the top, the project's checks on the final databases and the hand-off views
include flow/backend.mk
include flow/scan_top.mk
include flow/checks_flat.mk
include flow/checks_power.mk
include flow/handoff.mk

# Reduced layout pictures for runs/, made from each level's placement picture
.PHONY: runs-pictures
runs-pictures: $(BUILD)/rrb_port/layout.png $(BUILD)/bitonto_rrb/layout.png
	convert $(BUILD)/rrb_port/layout.png -resize 480x -colors 64 -strip runs/rrb_port_place.png
	convert $(BUILD)/bitonto_rrb/layout.png -resize 640x -colors 64 -strip runs/bitonto_rrb_place.png

# Pictures of the routed levels, drawn from the final databases as they stand
.PHONY: final-pictures
final-pictures: export QT_QPA_PLATFORM := offscreen
final-pictures:
	for level in rrb_port bitonto_rrb; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level IMAGE_STAGE=final timeout 30m $(OPENROAD) flow/image.tcl \
	    > $(BUILD)/$$level/logs/image_final.log 2>&1 || exit 1; \
	done
	convert $(BUILD)/rrb_port/layout_final.png -resize 480x -colors 64 -strip runs/rrb_port_final.png
	convert $(BUILD)/bitonto_rrb/layout_final.png -resize 640x -colors 64 -strip runs/bitonto_rrb_final.png
