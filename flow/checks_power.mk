# Power checks: idle-to-full power ratio and static IR of the top's floorplan grid

.PHONY: idle-power idle-power-fails top-ir-floorplan top-ir-floorplan-fails

POWER_DIR := $(BUILD)/power

# Idle and full-load windows of the workload run, simulated on the final netlists
IDLE_TOP_NETLIST := $(BUILD)/bitonto_rrb/final.v
IDLE_TOP_SPEF := $(BUILD)/bitonto_rrb/final.spef
IDLE_PORT_NETLIST := $(BUILD)/rrb_port/final.v
IDLE_PORT_SPEF := $(BUILD)/rrb_port/final.spef
IDLE_CYCLES := 2048
IDLE_DIR := $(POWER_DIR)/idle
IDLE_TIMEOUT := 4h

idle_power_args = --top-netlist $(IDLE_TOP_NETLIST) --top-spef $(IDLE_TOP_SPEF) \
	--port-netlist $(IDLE_PORT_NETLIST) --port-spef $(IDLE_PORT_SPEF) --cycles $(IDLE_CYCLES) --jobs 2

idle-power:
	timeout $(IDLE_TIMEOUT) scripts/idle_power.sh $(idle_power_args) --out $(IDLE_DIR)

# The check must reject an idle window simulated with every clock gate held open. It reuses
# the bench and the full-load activity of an earlier idle-power run, whatever its verdict.
IDLE_BAD_DIR := $(POWER_DIR)/idle_bad

idle-power-fails:
	@test -x $(IDLE_DIR)/obj/bench -a -s $(IDLE_DIR)/full.vcd || \
	  { echo "FAIL: no bench or full-load activity in $(IDLE_DIR), run make idle-power first"; exit 1; }
	@mkdir -p $(IDLE_BAD_DIR)
	timeout 2h tests/cases/idle_power_bad/gates_open.sh $(IDLE_DIR) $(IDLE_BAD_DIR) $(IDLE_CYCLES)
	@if timeout $(IDLE_TIMEOUT) scripts/idle_power.sh $(idle_power_args) --out $(IDLE_BAD_DIR) \
	    --idle-vcd $(IDLE_BAD_DIR)/idle_gates_open.vcd --full-vcd $(IDLE_DIR)/full.vcd \
	    | tee $(IDLE_BAD_DIR)/check.txt; then \
	  echo "FAIL: the idle power check passed an idle window with the clock gates open"; exit 1; \
	elif ! grep -q "^FAIL idle standard-cell power" $(IDLE_BAD_DIR)/check.txt; then \
	  echo "FAIL: the idle power check failed, but not on the ratio"; exit 1; \
	else \
	  echo "PASS: the idle power check rejected the idle window with the clock gates open"; \
	fi

# Static IR on the top's power grid before placement, at the plan's bumps and power
IR_DB := $(BUILD)/bitonto_rrb/3_pdn.odb
IR_DIR := $(POWER_DIR)/top_ir_floorplan
IR_TIMEOUT := 45m
IR_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
# Each partition draws its power on the workload from its own sign-off run (P6)
IR_PARTITION_MW := 25.4

top-ir-floorplan:
	IR_DB=$(IR_DB) IR_OUT=$(IR_DIR) IR_PARTITION_MW=$(IR_PARTITION_MW) timeout $(IR_TIMEOUT) $(IR_OPENROAD) scripts/top_ir_floorplan.tcl

# The check must reject the same grid fed only at its south-west corner
IR_BAD_DIR := $(POWER_DIR)/top_ir_floorplan_bad

top-ir-floorplan-fails:
	@mkdir -p $(IR_BAD_DIR)
	@if IR_DB=$(IR_DB) IR_OUT=$(IR_BAD_DIR) IR_PARTITION_MW=$(IR_PARTITION_MW) IR_SOURCES=tests/cases/top_ir_bad \
	    timeout $(IR_TIMEOUT) $(IR_OPENROAD) scripts/top_ir_floorplan.tcl | tee $(IR_BAD_DIR)/check.txt; then \
	  echo "FAIL: the IR check passed a grid fed at one corner"; exit 1; \
	elif ! grep -q "^TOP IR FAIL: worst drop" $(IR_BAD_DIR)/check.txt; then \
	  echo "FAIL: the IR check failed, but not on the drop"; exit 1; \
	else \
	  echo "PASS: the IR check rejected a grid fed at one corner"; \
	fi
