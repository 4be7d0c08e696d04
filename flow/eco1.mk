# ECO 1: REG_ACK CLEARED BY EITHER RESET
# Release 1.1's sources, scripts and databases stay as they are. The ECO's RTL and bench
# are 1.1's with the patches in eco/ applied to a copy under the build folder; its
# netlist is synthesized from that copy with the top's own scripts, and its layout is
# 1.1's routed top with the changed cone copied in.

.PHONY: eco1-sources synth-eco1 eco1 final-eco1 check-own-eco1

ECO1_DIR := $(BUILD)/ofdr_top_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RTL_FILES = $(patsubst %,$(ECO1_SRC)/%,$(RTL_FILES))

eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched.hash: FORCE
	$(call stamp,$@,$(RTL_FILES) tb/ofdr_tb.v $(ECO1_PATCHES),)

# Only the patched files' folders are copied; a patch that does not apply exactly fails.
$(ECO1_SRC)/patched: $(ECO1_SRC)/patched.hash
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	@mkdir -p $(ECO1_SRC)/tb
	@cp -r rtl $(ECO1_SRC)/
	@cp tb/ofdr_tb.v $(ECO1_SRC)/tb/
	@for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -F0 < $$patch || exit 1; \
	done
	@touch $@

synth-eco1: $(ECO1_DIR)/synth.v

$(ECO1_DIR)/synth.hash: $(ECO1_SRC)/patched FORCE
	$(call stamp,$@,$(ECO1_RTL_FILES) flow/synth_top.tcl $(SYNTH_SCRIPTS),ofdr_top blackbox=ofdr_chan $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(DONT_USE_CELLS) $(CLOCK_PERIOD_NS) $(shell $(YOSYS) -V))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.hash
	$(SYNTH_ENV) RTL_FILES='$(ECO1_RTL_FILES)' SYNTH_TOP=ofdr_top SYNTH_BLACKBOXES=ofdr_chan \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth_top.tcl > /dev/null \
		|| { grep -B2 -A4 -i 'error' $(@D)/synth.log | tail -30; exit 1; }
	@python3 scripts/cell_count.py $(@D)/synth_stat.txt | tee $(@D)/cells.txt

# THE CHANGED CONE
# Found by comparing the new netlist with the routed top's, for the register pins that
# the RTL patch changes.

ECO1_PINS := reg_ack$$_DFF_PN0_/RESET_B
ECO1_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(CHAN_DIR)/ofdr_chan.slow.lib

$(ECO1_DIR)/cone.tcl: $(ECO1_DIR)/synth.v $(TOP_DIR)/final.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --routed $(TOP_DIR)/final.v --new $(ECO1_DIR)/synth.v --liberty $(ECO1_LIBS) \
		--pin '$(ECO1_PINS)' --prefix eco1_cell_ --out $@ | tee $(ECO1_DIR)/cone.log

# THE ECO ON THE ROUTED TOP

ECO1_STAGE_ENV = $(TOP_STAGE_ENV) ECO_DIR=$(ECO1_DIR)

eco1: $(ECO1_DIR)/eco.odb
final-eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/eco.png $(ECO1_DIR)/eco_cells.png $(ECO1_DIR)/4_scan_chains.rpt

$(ECO1_DIR)/eco.hash: $(TOP_DIR)/final.odb $(ECO1_DIR)/cone.tcl FORCE
	$(call stamp,$@,$(TOP_DIR)/final.odb $(ECO1_DIR)/cone.tcl $(CHAN_VIEWS) flow/eco1.tcl flow/antenna.tcl $(TOP_SDC) $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/eco.hash
	$(call run_stage,flow/eco1.tcl,$(ECO1_DIR)/eco,$(ECO1_STAGE_ENV))
	@grep -E '^ECO:' $(ECO1_DIR)/eco.log
	@grep -E 'Number of violations' $(ECO1_DIR)/eco.log | tail -1

$(ECO1_DIR)/final.hash: $(ECO1_DIR)/eco.odb FORCE
	$(call stamp,$@,$< flow/eco1_final.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.hash
	$(call run_stage,flow/eco1_final.tcl,$(ECO1_DIR)/final,$(ECO1_STAGE_ENV))
	@cat $(ECO1_DIR)/final.rpt

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.slow.spef $(ECO1_DIR)/final.typ.spef $(ECO1_DIR)/final.fast.spef: $(ECO1_DIR)/final.odb ;

# The chains are 1.1's; the shift simulation runs them through the ECO's netlist.
$(ECO1_DIR)/4_scan_chains.rpt: $(TOP_DIR)/4_scan_chains.rpt
	cp $< $@

$(ECO1_DIR)/eco.png: $(ECO1_DIR)/final.odb
	$(call save_image,$<,$@,$(CHAN_DIR)/ofdr_chan.lef)

$(ECO1_DIR)/eco_cells.png: $(ECO1_DIR)/final.odb flow/eco1_image.tcl
	$(call run_stage,flow/eco1_image.tcl,$(ECO1_DIR)/eco_cells_image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@ IMAGE_LEFS='$(CHAN_DIR)/ofdr_chan.lef')

$(ECO1_DIR)/klayout.lyt: $(ECO1_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_LEFS) $(CHAN_DIR)/ofdr_chan.lef --reference-dir $(ECO1_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO1_DIR)/klayout_tech.log

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb $(ECO1_DIR)/klayout.lyt $(CHAN_DIR)/final.gds
	@echo "klayout def2stream -> $@"
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		$(KLAYOUT) -zz -rd design_name=ofdr_top -rd in_def=$(ECO1_DIR)/final.def \
		-rd in_files="$(KIT_GDS) $(CHAN_DIR)/final.gds" -rd seal_file="" -rd out_file=$(ECO1_DIR)/final_stream.gds \
		-rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/final_gds.log 2>&1 \
		|| { tail -20 $(ECO1_DIR)/final_gds.log; exit 1; }
	@mv $(ECO1_DIR)/final_stream.gds $@

# OWN CHECKS ON THE ECO'S DATABASE
# The partition is 1.1's; the top's database, netlist, extraction, sources and reports
# are the ECO's.

check-own-eco1:
	@$(MAKE) --no-print-directory check-own CHECK_TOP_DIR=$(ECO1_DIR) TOP_SIGNOFF=ofdr_top_eco1 SOURCE_DIR=$(ECO1_SRC) \
		CLOCK_REPORT=runs/eco1_clock_report.txt POWER_REPORT=runs/eco1_idle_power.txt
