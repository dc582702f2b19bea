# Top scan chains and the scan shift through both levels

scan_top_dir := $(BUILD)/bitonto_rrb
scan_port_dir := $(BUILD)/rrb_port

.PHONY: stitch-bitonto_rrb scan-shift-bitonto_rrb scan-shift-fails-bitonto_rrb

$(scan_top_dir)/8_scan_stitch.inputs: $(scan_top_dir)/7_place.odb FORCE
	$(call record_inputs,$(scan_top_dir)/7_place.inputs flow/scan_stitch.tcl flow/bitonto_rrb.tcl $(common_flow))

$(scan_top_dir)/8_scan_stitch.odb: $(scan_top_dir)/8_scan_stitch.inputs
	$(call run_openroad,bitonto_rrb,8_scan_stitch,scan_stitch.tcl)
	@grep -E "^(Scan flops|Chain|Lockup)" $(scan_top_dir)/logs/8_scan_stitch.log

stitch-bitonto_rrb: $(scan_top_dir)/8_scan_stitch.odb

# Shift all twenty chains of the final netlists from the top's ports
scan-shift-bitonto_rrb: $(scan_top_dir)/final.odb $(scan_port_dir)/final.odb
	timeout 90m scripts/scan_shift.sh $(scan_top_dir)/final.v $(scan_top_dir)/reports/scan_chains.rpt \
	  $(scan_top_dir)/scan_shift $(scan_port_dir)/final.v $(scan_port_dir)/reports/scan_chains.rpt

# Cut the top's first chain behind its lockup latch, and expect the shift to fail
# on that chain alone
scan-shift-fails-bitonto_rrb: $(scan_top_dir)/final.odb $(scan_port_dir)/final.odb
	@mkdir -p $(scan_top_dir)/scan_cut
	LEVEL=bitonto_rrb BUILD_DIR=$(scan_top_dir) OUT_DIR=$(scan_top_dir)/scan_cut CUT_PORT='scan_in[0]' CUT_AFTER=200 \
	  timeout 20m $(OPENROAD) tests/cases/scan_cut/cut_chain.tcl
	@if timeout 90m scripts/scan_shift.sh $(scan_top_dir)/scan_cut/final.v $(scan_top_dir)/reports/scan_chains.rpt \
	    $(scan_top_dir)/scan_cut/shift $(scan_port_dir)/final.v $(scan_port_dir)/reports/scan_chains.rpt \
	    | tee $(scan_top_dir)/scan_cut/shift.txt; then \
	  echo "FAIL: the scan shift passed a cut chain"; exit 1; \
	elif ! grep -q "^FAIL chain 0:" $(scan_top_dir)/scan_cut/shift.txt; then \
	  echo "FAIL: the scan shift failed, but not on the cut chain"; exit 1; \
	elif [ "$$(grep -c '^PASS chain' $(scan_top_dir)/scan_cut/shift.txt)" -ne 19 ]; then \
	  echo "FAIL: the scan shift failed on chains that were not cut"; exit 1; \
	else \
	  echo "PASS: the scan shift rejected a cut chain"; \
	fi
