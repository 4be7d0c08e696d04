# PHYSICAL STAGES
# Each stage reads the previous stage's database. Its stamp hashes that database, the
# stage's scripts and constraints, so a stage reruns only when their content changes.

.PHONY: floorplan-chan pdn-chan global-place-chan place-chan abstract-chan \
	floorplan-top pdn-top place-top

OPENROAD_STAGE = $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
PHYS_COMMON := flow/settings_common.tcl flow/scan.tcl flow/checks.tcl flow/phys.mk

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

$(CHAN_DIR)/5_abstract.hash: $(CHAN_DIR)/4_place.odb FORCE
	$(call stamp,$@,$< flow/abstract_chan.tcl $(CHAN_SDC) $(CHAN_SETTINGS),$(OPENROAD_VERSION))

# One OpenROAD session for each corner's timing view; the LEF comes with the slow one.
$(CHAN_DIR)/ofdr_chan.lef: $(CHAN_DIR)/5_abstract.hash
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
