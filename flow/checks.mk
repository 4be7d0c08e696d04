# OWN CHECKS
# What signoff does not measure. Each target fails when its inputs are missing.

.PHONY: check-own check-fourstate check-scan check-utilization check-hold-buffers \
	check-clocks check-flat-timing check-idle-power check-ir check-floorplan

CHECK_CHAN_DIR ?= build/ofdr_chan
CHECK_TOP_DIR  ?= build/ofdr_top
SIGNOFF_OUT    ?= build/signoff

# The chains are read from the routed databases.
SCAN_CHAN_ODB ?= $(CHECK_CHAN_DIR)/final.odb
SCAN_TOP_ODB  ?= $(CHECK_TOP_DIR)/final.odb
START_CHAN_ODB ?= $(CHECK_CHAN_DIR)/2_floorplan.odb
CHANNEL_TOP_ODB ?= $(CHECK_TOP_DIR)/final.odb
FINAL_CHAN_ODB ?= $(CHECK_CHAN_DIR)/final.odb
FINAL_TOP_ODB  ?= $(CHECK_TOP_DIR)/final.odb

# Sign-off's netlists and parasitics; {corner} is the corner's name in sign-off's files
# (slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C).
FINAL_CHAN_NETLIST ?= $(SIGNOFF_OUT)/ofdr_chan/layout/final.v
TOP_SIGNOFF        ?= ofdr_top
FINAL_TOP_NETLIST  ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/layout/final.v
FINAL_CHAN_SPEF    ?= $(SIGNOFF_OUT)/ofdr_chan/parasitics/{corner}.spef
FINAL_TOP_SPEF     ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/{corner}.spef

# The RTL and bench that the simulations read, and where the reports go.
export SOURCE_DIR ?= .
CLOCK_REPORT ?= runs/clock_report.txt
POWER_REPORT ?= runs/idle_power.txt

OWN_CHECKS := fourstate scan utilization hold-buffers clocks flat-timing idle-power ir floorplan

# The checks run side by side; each leaves a pass mark, and a check without one failed.
OWN_JOBS ?= 4
OWN_RESULTS := build/checks/results

check-own:
	@rm -rf $(OWN_RESULTS); mkdir -p $(OWN_RESULTS); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(OWN_JOBS) --output-sync=target \
		$(addprefix own-,$(OWN_CHECKS)); \
	pass=$$(ls $(OWN_RESULTS) | grep -c '\.pass$$'); \
	echo "$$pass passed, $$(( $(words $(OWN_CHECKS)) - pass )) failed"; \
	test $$pass -eq $(words $(OWN_CHECKS))

own-%:
	@echo "=== $*"; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$*; then touch $(OWN_RESULTS)/$*.pass; \
	else echo "FAILED: $*"; fi

check-fourstate:
	scripts/fourstate_sim

check-scan:
	scripts/scan_shift $(SCAN_CHAN_ODB) $(SCAN_TOP_ODB)

check-utilization:
	scripts/utilization $(START_CHAN_ODB) $(CHANNEL_TOP_ODB)

check-hold-buffers:
	scripts/hold_buffers $(FINAL_CHAN_ODB) $(FINAL_TOP_ODB)

# Both reports are committed from the release run, named by its commit.
REPORT_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)

check-clocks:
	scripts/clock_report --report $(CLOCK_REPORT) --run '$(REPORT_RUN)' $(FINAL_TOP_ODB) $(FINAL_CHAN_ODB) \
		$(subst {corner},slow_1p08V_125C,$(FINAL_TOP_SPEF)) $(subst {corner},slow_1p08V_125C,$(FINAL_CHAN_SPEF))

check-flat-timing:
	scripts/flat_timing $(FINAL_TOP_NETLIST) '$(FINAL_TOP_SPEF)' $(FINAL_CHAN_NETLIST) '$(FINAL_CHAN_SPEF)'

check-idle-power:
	scripts/idle_power --report $(POWER_REPORT) $(FINAL_TOP_NETLIST) $(FINAL_CHAN_NETLIST) \
		$(subst {corner},typ_1p20V_25C,$(FINAL_TOP_SPEF)) $(subst {corner},typ_1p20V_25C,$(FINAL_CHAN_SPEF))

check-floorplan:
	PLACED_DB=$(CHECK_CHAN_DIR)/4_place.odb TOP_FLOORPLAN_DB=$(CHECK_TOP_DIR)/2_floorplan.odb \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-ir:
	scripts/ir_sum $(SIGNOFF_OUT)/ofdr_chan/report.json $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/report.json
