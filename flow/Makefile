# SHARED
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD        := $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3
NUM_CORES    ?= 4

# ORFS overwrites DONT_USE_CELLS from the platform, so it must come from the command line.
# DFFHQx4 has no scan twin, which leaves every register a DFFHQN that can be swapped for SDFH.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

export FLOW_HOME PROJECT_ROOT

.PHONY: bank bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-route bank-final bank-views bank-check \
	bank-early bank-clean

# BANK
BANK_BUILD := $(BUILD)/bank
BANK_RTL   := $(addprefix $(PROJECT_ROOT)/,$(call design_files,$(PROJECT_ROOT)/designs/bank.json))
BANK_SDC   := $(PROJECT_ROOT)/flow/constraints/bank/func.sdc
BANK_SYNTH := $(BANK_BUILD)/synth/1_synth.odb
BANK_FLOW  := $(PROJECT_ROOT)/flow/bank
BANK_ASAP7 := $(PROJECT_ROOT)/flow/common/asap7.tcl
BANK_VIEW  := $(BANK_BUILD)/views
BANK_VIEWS := $(addprefix $(BANK_VIEW)/sb_bank,.lef _slow.lib _typical.lib _fast.lib .v .gds)

BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bank/config.mk \
	WORK_HOME=$(BANK_BUILD) \
	RESULTS_DIR=$(BANK_BUILD)/synth \
	LOG_DIR=$(BANK_BUILD)/logs/synth \
	REPORTS_DIR=$(BANK_BUILD)/reports/synth \
	OBJECTS_DIR=$(BANK_BUILD)/objects \
	BANK_RTL="$(BANK_RTL)" \
	BANK_SDC=$(BANK_SDC) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"

bank: bank-views bank-check

bank-synth: $(BANK_SYNTH)
bank-floorplan: $(BANK_BUILD)/1_floorplan.odb
bank-pdn: $(BANK_BUILD)/2_pdn.odb
bank-place: $(BANK_BUILD)/3_place.odb
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_2_route.odb
bank-final: $(BANK_BUILD)/6_final.gds
bank-views: $(BANK_VIEWS)

$(BANK_SYNTH): $(BANK_RTL) $(BANK_SDC) $(PROJECT_ROOT)/flow/bank/config.mk
	mkdir -p $(BANK_BUILD)/logs
	$(BANK_ORFS) synth
	awk '$$3 == "cells" {print "sb_bank cells: " $$1}' $(BANK_BUILD)/reports/synth/synth_stat.txt \
		| tee $(BANK_BUILD)/reports/synth/cell_count.txt
	touch $@

BANK_STAGE = mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports && \
	BUILD_DIR=$(BANK_BUILD) DONT_USE="$(ASAP7_DONT_USE)" \
	$(OPENROAD) -log $(BANK_BUILD)/logs/$(basename $(notdir $@)).log

$(BANK_BUILD)/1_floorplan.odb: $(BANK_SYNTH) $(PROJECT_ROOT)/flow/bank/floorplan.tcl $(PROJECT_ROOT)/flow/common/asap7.tcl $(BANK_SDC)
	$(BANK_STAGE) $(PROJECT_ROOT)/flow/bank/floorplan.tcl

$(BANK_BUILD)/2_pdn.odb: $(BANK_BUILD)/1_floorplan.odb $(PROJECT_ROOT)/flow/bank/pdn.tcl
	$(BANK_STAGE) $(PROJECT_ROOT)/flow/bank/pdn.tcl

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_pdn.odb $(PROJECT_ROOT)/flow/bank/place.tcl $(PROJECT_ROOT)/flow/bank/scan_stitch.tcl $(PROJECT_ROOT)/flow/common/asap7.tcl $(BANK_SDC)
	$(BANK_STAGE) $(PROJECT_ROOT)/flow/bank/place.tcl

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/3_place.odb $(BANK_FLOW)/cts.tcl $(BANK_FLOW)/reports.tcl $(BANK_ASAP7) $(BANK_SDC)
	$(BANK_STAGE) $(BANK_FLOW)/cts.tcl

$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/4_cts.odb $(BANK_FLOW)/global_route.tcl $(BANK_FLOW)/reports.tcl $(BANK_ASAP7) $(BANK_SDC)
	$(BANK_STAGE) $(BANK_FLOW)/global_route.tcl

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_grt.odb $(BANK_FLOW)/detail_route.tcl
	$(BANK_STAGE) $(BANK_FLOW)/detail_route.tcl

# The final stage also writes 6_final.def, 6_final.v and 6_final.spef.
$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/5_2_route.odb $(BANK_FLOW)/final.tcl $(BANK_FLOW)/reports.tcl $(BANK_ASAP7) $(BANK_SDC)
	$(BANK_STAGE) $(BANK_FLOW)/final.tcl

# GDS
# The technology file names its LEFs relative to the DEF's folder, and a DEF streamed from
# elsewhere loses its signal vias with warnings only. The fakeram views have no GDS.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
BANK_GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb
	mkdir -p $(BANK_BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(BANK_BUILD)/objects/klayout.lyt --lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sb_bank -rd in_def=$(BANK_BUILD)/6_final.def \
		-rd in_files="$(BANK_GDS_CELLS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(BANK_BUILD)/objects/6_final.gds \
		-rd tech_file=$(BANK_BUILD)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
		> $(BANK_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(BANK_BUILD)/logs/6_final_gds.log; exit 1)
	! grep -F '[ERROR]' $(BANK_BUILD)/logs/6_final_gds.log
	mv $(BANK_BUILD)/objects/6_final.gds $@

# VIEWS
$(BANK_VIEW)/sb_bank.lef: $(BANK_BUILD)/6_final.odb $(BANK_FLOW)/abstract.tcl
	mkdir -p $(BANK_VIEW)
	export VIEW_DIR=$(BANK_VIEW) && $(BANK_STAGE) $(BANK_FLOW)/abstract.tcl

$(BANK_VIEW)/sb_bank_%.lib: $(BANK_BUILD)/6_final.odb $(BANK_FLOW)/views.tcl $(BANK_ASAP7) \
		$(PROJECT_ROOT)/flow/constraints/bank/view.sdc
	mkdir -p $(BANK_VIEW)
	export ASAP7_CORNERS=$* VIEW_DIR=$(BANK_VIEW) && $(BANK_STAGE) $(BANK_FLOW)/views.tcl

$(BANK_VIEW)/sb_bank.v: $(BANK_BUILD)/6_final.odb
	mkdir -p $(BANK_VIEW)
	cp $(BANK_BUILD)/6_final.v $@

$(BANK_VIEW)/sb_bank.gds: $(BANK_BUILD)/6_final.gds
	mkdir -p $(BANK_VIEW)
	cp $< $@

bank-check: $(BANK_BUILD)/3_place.odb
	CHECK_DB=$(BANK_BUILD)/3_place.odb $(OPENROAD) $(PROJECT_ROOT)/flow/check_floorplan.tcl

bank-early: $(BANK_BUILD)/3_place.odb
	cd $(PROJECT_ROOT) && signoff run signoff/bank.toml -j $(NUM_CORES) \
		--early $(BANK_BUILD)/3_place.odb --out $(BUILD)/signoff-early-bank

bank-clean:
	rm -rf $(BANK_BUILD)

# HAND-OFF
# The hand-off takes each level's final database as it stands, the one that sign-off judged, and
# never runs a stage before it. make is therefore called again with the database marked old (-o),
# so a missing database must stop the target first, and a view written before its database is
# refused rather than rebuilt. HANDOFF_KEEP marks further built files old, for example views to
# be taken as they are.
HANDOFF      := $(BUILD)/handoff
HANDOFF_KEEP ?=

# handoff_views: database, databases it reads, views
define handoff_views
	@test -f $(1) || { echo "handoff: no final database $(1)" >&2; exit 1; }
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile \
		$(addprefix -o ,$(1) $(2) $(abspath $(HANDOFF_KEEP))) $(3)
	@for view in $(3) $(basename $(1)).spef; do \
		test $$view -nt $(1) || { echo "handoff: $$view is older than $(1)" >&2; exit 1; }; \
	done
endef

# handoff_files: database, views, cell, constraints folder, hand-off folder, macro views (% for the corner)
# The kit has one set of extraction rules, which sign-off reads at SS, TT and FF alike, so the
# final stage's one SPEF serves every corner.
# The SDC of each mode is written once per corner, with the reference registers that at_mean_arrival
# picks in the final database at that corner, and is then read back in plain sta.
define handoff_files
	rm -rf $(5) && mkdir -p $(5) $(HANDOFF)/logs
	cp $(2) $(5)/
	cp $(basename $(1)).spef $(5)/$(3).spef
	PYTHON_EXE=$(PYTHON_EXE) NUM_CORES=$(NUM_CORES) $(PROJECT_ROOT)/flow/handoff/write_sdc.sh $(3) $(1) \
		$(5)/$(3).spef $(5)/$(3).v $(4) $(5) $(HANDOFF)/logs/$(notdir $(5)) '$(6)'
	PIN_DB=$(1) PIN_FILE=$(5)/$(3)_pins.tsv \
		$(OPENROAD) -log $(HANDOFF)/logs/$(notdir $(5))_pins.log $(PROJECT_ROOT)/flow/handoff/pin_file.tcl
	ls -l $(5)
endef

.PHONY: bank-handoff

bank-handoff:
	$(call handoff_views,$(BANK_BUILD)/6_final.odb,,$(BANK_VIEWS))
	$(call handoff_files,$(BANK_BUILD)/6_final.odb,$(BANK_VIEWS),sb_bank,$(PROJECT_ROOT)/flow/constraints/bank,$(HANDOFF)/bank)

-include $(PROJECT_ROOT)/flow/tile/tile.mk
-include $(PROJECT_ROOT)/flow/common/picture.mk
