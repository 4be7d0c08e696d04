# PHYSICAL STAGES
# Each stage reads the previous stage's database. Its stamp hashes that database, the
# stage's scripts and constraints, so a stage reruns only when their content changes.

.PHONY: floorplan-chan pdn-chan global-place-chan place-chan cts-chan route-chan eco-chan final-chan \
	abstract-chan floorplan-top pdn-top place-top cts-top route-top eco-top final-top

OPENROAD_STAGE = $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
PHYS_COMMON := flow/settings_common.tcl flow/scan.tcl flow/checks.tcl

# Runs one stage script with its log next to the database; a failure prints the log's end.
# The scripts take their folders from the environment, so that BUILD may be moved.
define run_stage
	@echo "openroad $(1) -> $(2)"
	@$(3) $(OPENROAD_STAGE) $(1) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

CHAN_STAGE_ENV = BUILD_DIR=$(CHAN_DIR) NETLIST=$(CHAN_DIR)/synth.v
TOP_STAGE_ENV = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v PARTITION_DIR=$(CHAN_DIR)

# Pictures are drawn off screen from the stage's database.
define save_image
	$(call run_stage,flow/save_image.tcl,$(basename $(2))_image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$(1) IMAGE_PNG=$(2) IMAGE_LEFS='$(3)')
endef

# A constraint that matches nothing is only a warning in OpenSTA: the placement stages fail on it.
define check_constraint_matches
	@! grep -E 'not found\.|no valid objects specified' $(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# PARTITION

CHAN_SDC := constraints/ofdr_chan_func.sdc constraints/ofdr_chan_ports.sdc
CHAN_SETTINGS := flow/settings_chan.tcl $(PHYS_COMMON)
CHAN_CORNERS := slow typ fast
CHAN_PLACED_ODB := $(CHAN_DIR)/4_global_place.odb

floorplan-chan: $(CHAN_DIR)/2_floorplan.odb
pdn-chan: $(CHAN_DIR)/3_pdn.odb
global-place-chan: $(CHAN_DIR)/4_global_place.odb
place-chan: $(CHAN_DIR)/4_place.odb $(CHAN_DIR)/4_place.png
abstract-chan: $(CHAN_DIR)/ofdr_chan.lef

$(CHAN_DIR)/2_floorplan.hash: $(CHAN_DIR)/synth.v FORCE
	$(call stamp,$@,$(CHAN_DIR)/synth.v flow/floorplan_chan.tcl $(CHAN_SETTINGS),$(OPENROAD_VERSION))

$(CHAN_DIR)/2_floorplan.odb: $(CHAN_DIR)/2_floorplan.hash
	$(call run_stage,flow/floorplan_chan.tcl,$(CHAN_DIR)/2_floorplan,$(CHAN_STAGE_ENV))

$(CHAN_DIR)/3_pdn.hash: $(CHAN_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn_chan.tcl $(CHAN_SETTINGS),$(OPENROAD_VERSION))

$(CHAN_DIR)/3_pdn.odb: $(CHAN_DIR)/3_pdn.hash
	$(call run_stage,flow/pdn_chan.tcl,$(CHAN_DIR)/3_pdn,$(CHAN_STAGE_ENV))

$(CHAN_DIR)/4_place.hash: $(CHAN_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$< flow/place_chan.tcl $(CHAN_SDC) $(CHAN_SETTINGS),$(OPENROAD_VERSION))

# Global placement, chains and the stage checks only, for CI.
$(CHAN_DIR)/4_global_place.odb: $(CHAN_DIR)/4_place.hash
	$(call run_stage,flow/place_chan.tcl,$(CHAN_DIR)/4_global_place,$(CHAN_STAGE_ENV) STOP_AFTER=global_place)
	$(call check_constraint_matches,$(CHAN_DIR)/4_global_place)

$(CHAN_DIR)/4_place.odb: $(CHAN_DIR)/4_place.hash
	$(call run_stage,flow/place_chan.tcl,$(CHAN_DIR)/4_place,$(CHAN_STAGE_ENV))
	$(call check_constraint_matches,$(CHAN_DIR)/4_place)
	@cat $(CHAN_DIR)/4_place.rpt
	@grep '^Total ' $(CHAN_DIR)/4_place.log | tail -1

$(CHAN_DIR)/4_place.png: $(CHAN_DIR)/4_place.odb
	$(call save_image,$<,$@)

$(CHAN_DIR)/8_abstract.hash: $(CHAN_DIR)/final.odb FORCE
	$(call stamp,$@,$< $(foreach corner,$(CHAN_CORNERS),$(CHAN_DIR)/final.$(corner).spef) flow/abstract_chan.tcl flow/lef_antenna.tcl $(CHAN_SDC) $(CHAN_SETTINGS),$(OPENROAD_VERSION))

# One OpenROAD session for each corner's timing view; the LEF comes with the slow one.
$(CHAN_DIR)/ofdr_chan.lef: $(CHAN_DIR)/8_abstract.hash
	@for corner in $(CHAN_CORNERS); do \
		echo "openroad flow/abstract_chan.tcl -> $(CHAN_DIR)/ofdr_chan.$$corner.lib"; \
		$(CHAN_STAGE_ENV) CORNER=$$corner $(OPENROAD_STAGE) flow/abstract_chan.tcl > $(CHAN_DIR)/5_abstract_$$corner.log 2>&1 \
			|| { tail -30 $(CHAN_DIR)/5_abstract_$$corner.log; exit 1; }; \
	done

$(CHAN_DIR)/ofdr_chan.%.lib: $(CHAN_DIR)/ofdr_chan.lef ;

# TOP

TOP_SDC := constraints/ofdr_top_func.sdc constraints/ofdr_top_ports.sdc
TOP_SETTINGS := flow/settings_top.tcl $(PHYS_COMMON)
CHAN_VIEWS := $(CHAN_DIR)/ofdr_chan.lef $(foreach corner,$(CHAN_CORNERS),$(CHAN_DIR)/ofdr_chan.$(corner).lib)

floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.png

$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/synth.v $(CHAN_DIR)/ofdr_chan.lef FORCE
	$(call stamp,$@,$(TOP_DIR)/synth.v $(CHAN_VIEWS) flow/floorplan_top.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	$(call run_stage,flow/floorplan_top.tcl,$(TOP_DIR)/2_floorplan,$(TOP_STAGE_ENV))

$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn_top.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash
	$(call run_stage,flow/pdn_top.tcl,$(TOP_DIR)/3_pdn,$(TOP_STAGE_ENV))

$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$< $(CHAN_VIEWS) flow/place_top.tcl $(TOP_SDC) $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash
	$(call run_stage,flow/place_top.tcl,$(TOP_DIR)/4_place,$(TOP_STAGE_ENV))
	$(call check_constraint_matches,$(TOP_DIR)/4_place)
	@cat $(TOP_DIR)/4_place.rpt
	@grep '^Total ' $(TOP_DIR)/4_place.log | tail -1

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb
	$(call save_image,$<,$@,$(CHAN_DIR)/ofdr_chan.lef)

# CLOCK TREE, ROUTING AND FINAL OUTPUTS
# One set of scripts serves both levels; LEVEL picks the settings.

ROUTE_SCRIPTS := flow/clock.tcl
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_GDS_DIR)/$(m).gds)

# $(1) level, $(2) folder, $(3) stage environment, $(4) constraints and settings,
# $(5) extra views, $(6) extra LEFs, $(7) extra GDS
define route_stages
cts-$(1): $(2)/5_cts.odb
route-$(1): $(2)/7_route.odb
eco-$(1): $(2)/9_hold.odb
final-$(1): $(2)/final.gds $(2)/7_route.png

$(2)/5_cts.hash: $(2)/4_place.odb FORCE
	$$(call stamp,$$@,$$< $(5) flow/cts.tcl $(ROUTE_SCRIPTS) $(4),$$(OPENROAD_VERSION))

$(2)/5_cts.odb: $(2)/5_cts.hash
	$$(call run_stage,flow/cts.tcl,$(2)/5_cts,LEVEL=$(1) $(3))
	$$(call check_constraint_matches,$(2)/5_cts)
	@cat $(2)/5_cts.rpt

$(2)/6_grt.hash: $(2)/5_cts.odb FORCE
	$$(call stamp,$$@,$$< $(5) flow/global_route.tcl flow/antenna.tcl $(ROUTE_SCRIPTS) $(4),$$(OPENROAD_VERSION))

$(2)/6_grt.odb: $(2)/6_grt.hash
	$$(call run_stage,flow/global_route.tcl,$(2)/6_grt,LEVEL=$(1) $(3))
	@cat $(2)/6_grt_repaired.rpt
	@grep -A12 'Final congestion report' $(2)/6_grt.log | grep '^Total' | tail -1

$(2)/7_route.hash: $(2)/6_grt.odb FORCE
	$$(call stamp,$$@,$$< $(5) flow/detail_route.tcl flow/antenna.tcl $(ROUTE_SCRIPTS) $(4),$$(OPENROAD_VERSION))

$(2)/7_route.odb: $(2)/7_route.hash
	$$(call run_stage,flow/detail_route.tcl,$(2)/7_route,LEVEL=$(1) $(3))
	@cat $(2)/7_route.rpt
	@grep -E 'Number of violations' $(2)/7_route.log | tail -1

$(2)/7_route.png: $(2)/7_route.odb
	$$(call save_image,$$<,$$@,$(6))

# The last misses are repaired on the routed database, timed on parasitics extracted
# as sign-off extracts them, and only the touched nets are routed again.
$(2)/8_eco.hash: $(2)/7_route.odb FORCE
	$$(call stamp,$$@,$$< $(5) flow/eco_extract.tcl flow/eco.tcl flow/antenna.tcl $(ROUTE_SCRIPTS) $(4),$$(OPENROAD_VERSION))

$(2)/8_eco.odb: $(2)/8_eco.hash
	$$(call run_stage,flow/eco_extract.tcl,$(2)/8_eco_extract,LEVEL=$(1) $(3))
	$$(call run_stage,flow/eco.tcl,$(2)/8_eco,LEVEL=$(1) $(3))
	@cat $(2)/8_eco_before.rpt
	@grep -E '^ECO:' $(2)/8_eco.log
	@grep -E 'Number of violations' $(2)/8_eco.log | tail -1

# Hold repair in the first round is timed before its new nets are routed; in a trial
# the partition's SRAM address hold read +0.051 ns there and -0.098 ns at sign-off. A
# second round repairs hold alone on a new extraction, and copies the database where
# nothing misses.
$(2)/9_hold.hash: $(2)/8_eco.odb FORCE
	$$(call stamp,$$@,$$< $(5) flow/eco_extract.tcl flow/eco.tcl flow/antenna.tcl $(ROUTE_SCRIPTS) $(4),$$(OPENROAD_VERSION))

$(2)/9_hold.odb: $(2)/9_hold.hash
	$$(call run_stage,flow/eco_extract.tcl,$(2)/9_hold_extract,LEVEL=$(1) ECO_IN=8_eco ECO_OUT=9_hold $(3))
	$$(call run_stage,flow/eco.tcl,$(2)/9_hold,LEVEL=$(1) ECO_IN=8_eco ECO_OUT=9_hold ECO_HOLD_ONLY=1 $(3))
	@cat $(2)/9_hold_before.rpt
	@grep -E '^ECO:' $(2)/9_hold.log
	@grep -E 'Number of violations' $(2)/9_hold.log | tail -1 || true

$(2)/final.hash: $(2)/9_hold.odb FORCE
	$$(call stamp,$$@,$$< flow/final.tcl $(4),$$(OPENROAD_VERSION))

$(2)/final.odb: $(2)/final.hash
	$$(call run_stage,flow/final.tcl,$(2)/final,LEVEL=$(1) $(3))

$(2)/final.def $(2)/final.slow.spef $(2)/final.typ.spef $(2)/final.fast.spef: $(2)/final.odb ;

# The platform's template names the LEFs that KLayout needs to read the DEF's vias.
$(2)/klayout.lyt: $(2)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $$@ --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_LEFS) $(6) --reference-dir $(2) --map-files $(PLATFORM_DIR)/sg13g2.map > $(2)/klayout_tech.log

$(2)/final.gds: $(2)/final.odb $(2)/klayout.lyt $(7)
	@echo "klayout def2stream -> $$@"
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		$(KLAYOUT) -zz -rd design_name=ofdr_$(1) -rd in_def=$(2)/final.def \
		-rd in_files="$(KIT_GDS) $(7)" -rd seal_file="" -rd out_file=$(2)/final_stream.gds \
		-rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/final_gds.log 2>&1 \
		|| { tail -20 $(2)/final_gds.log; exit 1; }
	@mv $(2)/final_stream.gds $$@
endef

$(eval $(call route_stages,chan,$(CHAN_DIR),$(CHAN_STAGE_ENV),$(CHAN_SDC) $(CHAN_SETTINGS),,,))
$(eval $(call route_stages,top,$(TOP_DIR),$(TOP_STAGE_ENV),$(TOP_SDC) $(TOP_SETTINGS) flow/clock_top.tcl,$(CHAN_VIEWS),$(CHAN_DIR)/ofdr_chan.lef,$(CHAN_DIR)/final.gds))
