# HAND-OFF VIEWS
# Each level's views are made from its final database and from the extraction of the
# sign-off run that read that database, into build/views/LEVEL/. The views depend on
# the list of hashes of the files that sign-off read, never on the flow's own targets,
# so that making a view never starts the layout flow again.

.PHONY: views views-chan views-top

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SIGNOFF_DIR := $(BUILD)/signoff

signoff_corner.slow := slow_1p08V_125C
signoff_corner.typ := typ_1p20V_25C
signoff_corner.fast := fast_1p32V_m40C

# The sign-off run whose extraction and figures each level's views rest on.
signoff_name.chan := ofdr_chan
signoff_name.top := ofdr_top

signoff_spef = $(VIEW_SIGNOFF_DIR)/$(signoff_name.$(1))/parasitics/$(signoff_corner.$(2)).spef

views: views-chan views-top

# $(1) level, $(2) build folder, $(3) further files that the level's sign-off read,
# $(4) files that the views read besides
define view_level
.PHONY: views-$(1) views-$(1)-gds views-$(1)-lef views-$(1)-lib views-$(1)-netlist \
	views-$(1)-spef views-$(1)-sdc views-$(1)-check

views-$(1): $(VIEWS_DIR)/ofdr_$(1)/README.txt
views-$(1)-gds: $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).gds
views-$(1)-lef: $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).lef
views-$(1)-lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(corner).lib)
views-$(1)-netlist: $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).v $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).pg.v
views-$(1)-spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(corner).spef)
views-$(1)-sdc: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(mode).$(corner).sdc)) \
	$(foreach file,ports $(VIEW_MODES),$(VIEWS_DIR)/ofdr_$(1)/sdc/ofdr_$(1)_$(file).sdc)
views-$(1)-check: $(VIEWS_DIR)/ofdr_$(1)/check.rpt

# Every view starts from files that the level's sign-off run read, unchanged since. Their
# hashes are compared on every run, and the list is rewritten, so that the views are
# made again, only when a hash changes. A missing file fails here.
$(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt: $(VIEW_SIGNOFF_DIR)/$(signoff_name.$(1))/report.json scripts/views_inputs.tcl FORCE
	@mkdir -p $$(@D)
	@tclsh scripts/views_inputs.tcl $$< $$@ $(2)/final.odb $(2)/final.gds \
		$(foreach mode,$(VIEW_MODES),constraints/ofdr_$(1)_$(mode).sdc) $(3) -- $(4)

$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).gds: $(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt
	cp $(2)/final.gds $$@

$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).v $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).pg.v $(VIEWS_DIR)/ofdr_$(1)/physical_cells.txt &: \
		$(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt flow/views_netlist.tcl
	$$(call run_stage,flow/views_netlist.tcl,$(VIEWS_DIR)/ofdr_$(1)/netlist,LEVEL=$(1) VIEW_DIR=$(VIEWS_DIR)/ofdr_$(1) $$($(1)_VIEW_ENV))

$(VIEWS_DIR)/ofdr_$(1)/sdc/%.sdc: constraints/%.sdc $(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/ofdr_$(1)/check.rpt: $(foreach view,gds lef v pg.v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef),$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(view)) \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ofdr_$(1)/link.$(mode).$(corner).log)) \
		scripts/views_check.tcl
	tclsh scripts/views_check.tcl ofdr_$(1) $(VIEWS_DIR)/ofdr_$(1) '$(VIEW_CORNERS)' '$(VIEW_MODES)' \
		$(VIEW_SIGNOFF_DIR)/$(signoff_name.$(1))/timing $$@

$(VIEWS_DIR)/ofdr_$(1)/README.txt: $(VIEWS_DIR)/ofdr_$(1)/check.rpt \
		$(foreach file,ports $(VIEW_MODES),$(VIEWS_DIR)/ofdr_$(1)/sdc/ofdr_$(1)_$(file).sdc) \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ofdr_$(1)/clock_insertion.$(corner).txt) scripts/views_readme.tcl
	tclsh scripts/views_readme.tcl ofdr_$(1) $(VIEWS_DIR)/ofdr_$(1) '$(VIEW_CORNERS)' '$(VIEW_MODES)' $$@
endef

# One OpenROAD session for each corner's model, with that corner's sign-off extraction.
# $(1) level, $(2) corner
define view_corner
$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(2).lib $(VIEWS_DIR)/ofdr_$(1)/clock_insertion.$(2).txt &: \
		$(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt $(call signoff_spef,$(1),$(2)) constraints/ofdr_$(1)_ports.sdc \
		flow/settings_$(1).tcl flow/settings_common.tcl flow/views_timing.tcl
	$$(call run_stage,flow/views_timing.tcl,$(VIEWS_DIR)/ofdr_$(1)/timing.$(2),LEVEL=$(1) CORNER=$(2) \
		VIEW_DIR=$(VIEWS_DIR)/ofdr_$(1) VIEW_SPEF=$(call signoff_spef,$(1),$(2)) $$($(1)_VIEW_ENV))
	$$(call check_constraint_matches,$(VIEWS_DIR)/ofdr_$(1)/timing.$(2))

$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(2).spef: $(call signoff_spef,$(1),$(2)) $(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt
	cp $$< $$@
endef

# Sign-off finds the register at the mean clock arrival of each corner on its own, so
# each mode's constraints are written once for each corner, and read back onto the
# netlist view. $(1) level, $(2) corner, $(3) mode
define view_constraints
$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(3).$(2).sdc: $(VIEWS_DIR)/ofdr_$(1)/signoff_inputs.txt $(call signoff_spef,$(1),$(2)) \
		constraints/ofdr_$(1)_ports.sdc flow/settings_$(1).tcl flow/settings_common.tcl flow/views_sdc.tcl
	$$(call run_stage,flow/views_sdc.tcl,$(VIEWS_DIR)/ofdr_$(1)/sdc.$(3).$(2),LEVEL=$(1) CORNER=$(2) \
		VIEW_SDC=constraints/ofdr_$(1)_$(3).sdc VIEW_OUT=$$@ VIEW_SPEF=$(call signoff_spef,$(1),$(2)) $$($(1)_VIEW_ENV))
	$$(call check_constraint_matches,$(VIEWS_DIR)/ofdr_$(1)/sdc.$(3).$(2))

$(VIEWS_DIR)/ofdr_$(1)/link.$(3).$(2).log: $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).v $(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(3).$(2).sdc \
		$(call $(1)_handoff_views,$(2)) flow/views_link.tcl
	$$(call run_stage,flow/views_link.tcl,$(VIEWS_DIR)/ofdr_$(1)/link.$(3).$(2),VIEW_DESIGN=ofdr_$(1) CORNER=$(2) \
		VIEW_NETLIST=$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).v VIEW_SDC=$(VIEWS_DIR)/ofdr_$(1)/ofdr_$(1).$(3).$(2).sdc \
		VIEW_LEFS='$(filter %.lef,$(call $(1)_handoff_views,$(2)))' VIEW_LIBS='$(filter %.lib,$(call $(1)_handoff_views,$(2)))')
	$$(call check_constraint_matches,$(VIEWS_DIR)/ofdr_$(1)/link.$(3).$(2))
endef

define view_rules
$(eval $(call view_level,$(1),$(2),$(3),$(4)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(1),$(corner),$(mode)))))
endef

# PARTITION
# The partition hands over the abstract that the top was built with. One written before
# the flow added pin antenna data gets it here, from the same procedure.

chan_VIEW_ENV = $(CHAN_STAGE_ENV)
chan_handoff_views =

$(call view_rules,chan,$(CHAN_DIR),,$(CHAN_DIR)/ofdr_chan.lef)

$(VIEWS_DIR)/ofdr_chan/ofdr_chan.lef: $(VIEWS_DIR)/ofdr_chan/signoff_inputs.txt flow/views_lef.tcl $(wildcard flow/lef_antenna.tcl)
	$(call run_stage,flow/views_lef.tcl,$(VIEWS_DIR)/ofdr_chan/lef,LEVEL=chan VIEW_LEF=$@ \
		FLOW_LEF=$(CHAN_DIR)/ofdr_chan.lef $(CHAN_STAGE_ENV))

# TOP
# The top was built and signed off with the partition's flow views, and its models and
# constraints are written with them. Its abstract counts the gates behind the partition
# pins from the partition's hand-off abstract, and its netlist and constraints are read
# back onto the partition's hand-off views.

top_VIEW_ENV = $(TOP_STAGE_ENV)
top_handoff_views = $(VIEWS_DIR)/ofdr_chan/ofdr_chan.lef $(VIEWS_DIR)/ofdr_chan/ofdr_chan.$(1).lib

$(call view_rules,top,$(TOP_DIR),$(CHAN_DIR)/ofdr_chan.lef $(CHAN_DIR)/final.gds $(foreach corner,$(VIEW_CORNERS),$(CHAN_DIR)/ofdr_chan.$(corner).lib),)

$(VIEWS_DIR)/ofdr_top/ofdr_top.lef: $(VIEWS_DIR)/ofdr_top/signoff_inputs.txt $(VIEWS_DIR)/ofdr_chan/ofdr_chan.lef \
		flow/views_lef.tcl $(wildcard flow/lef_antenna.tcl)
	$(call run_stage,flow/views_lef.tcl,$(VIEWS_DIR)/ofdr_top/lef,LEVEL=top VIEW_LEF=$@ \
		ANTENNA_LEFS=$(VIEWS_DIR)/ofdr_chan/ofdr_chan.lef $(top_VIEW_ENV))
