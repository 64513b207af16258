.PHONY: tile tile-synth tile-abstract tile-floorplan tile-pdn tile-farms tile-place tile-cts tile-route \
	tile-eco tile-vt tile-final tile-views tile-pictures tile-lef tile-early tile-early-placed tile-clean tile-b

# REVISION
# Revision B cedes a strip along the notch's south edge. It builds in its own folder with its own
# sign-off configuration, and tile-b-STAGE runs tile-STAGE of revision B.
TILE_REVISION ?= A
ifeq ($(filter A B,$(TILE_REVISION)),)
$(error TILE_REVISION is $(TILE_REVISION), expected A or B)
endif
TILE_NAME    := $(if $(filter B,$(TILE_REVISION)),tile_b,tile)
TILE_B_FLAGS := --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile TILE_REVISION=B

tile-b:
	$(MAKE) $(TILE_B_FLAGS) tile

tile-b-%:
	$(MAKE) $(TILE_B_FLAGS) tile-$*

# TILE
TILE_BUILD := $(BUILD)/$(TILE_NAME)
TILE_FLOW  := $(PROJECT_ROOT)/flow/tile
TILE_RTL   := $(addprefix $(PROJECT_ROOT)/,$(call design_files,$(PROJECT_ROOT)/design.json))
TILE_SDC   := $(PROJECT_ROOT)/flow/constraints/tile/func.sdc
TILE_SDCS  := $(wildcard $(PROJECT_ROOT)/flow/constraints/tile/*.sdc)
TILE_SYNTH := $(TILE_BUILD)/synth/1_2_yosys.v
TILE_VIEWS := $(addprefix $(TILE_BUILD)/abstract/sb_bank,.lef _slow.lib _typical.lib _fast.lib)

# The placed stages take the bank's routed views and chain report. TILE_BANK_VIEWS=$(TILE_BUILD)/abstract
# places on the early abstract instead.
TILE_BANK_VIEWS  ?= $(BANK_BUILD)/views
TILE_BANK_CHAINS ?= $(BANK_BUILD)/reports/scan_chains.tsv
TILE_BANK_FILES  := $(addprefix $(TILE_BANK_VIEWS)/sb_bank,.lef _slow.lib _typical.lib _fast.lib)
TILE_BANK_GDS    ?= $(TILE_BANK_VIEWS)/sb_bank.gds

# The detailed router runs to its own end. TILE_ROUTE_ITERATIONS, counted from 0, stops it after
# that iteration for a quick routed database, which then keeps its violations.
TILE_ROUTE_ITERATIONS ?=

# The post-route repair stage keeps this much hold margin (ps) at the fast corner, and runs up to
# TILE_ECO_ROUNDS rounds of repair and route, each on the previous route's extraction. Its
# detailed routes run to their end unless TILE_ECO_ITERATIONS, counted from 0, stops each after
# that iteration. Then the slew ECO gives a driver still over the slew limit the next faster
# threshold of the same cell, with no wire changed. Fill and the views take TILE_FINAL_SOURCE: the
# database after the slew ECO, the repaired database (5_2_eco) or 5_route.
TILE_ECO_HOLD_MARGIN ?= 10
TILE_ECO_ROUNDS      ?= 2
TILE_ECO_ITERATIONS  ?=
TILE_FINAL_SOURCE    ?= 5_3_vt

tile: tile-views tile-picture tile-pictures tile-early-placed

tile-synth: $(TILE_SYNTH)
tile-abstract: $(TILE_VIEWS)
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-pdn: $(TILE_BUILD)/2_pdn.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_2_eco.odb
tile-vt: $(TILE_BUILD)/5_3_vt.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
tile-views: $(addprefix $(TILE_BUILD)/views/sb_tile,.lef _slow.lib _typical.lib _fast.lib .v .gds)
tile-lef: $(TILE_BUILD)/sb_tile.lef

# SYNTHESIS
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
	WORK_HOME=$(TILE_BUILD) \
	RESULTS_DIR=$(TILE_BUILD)/synth \
	LOG_DIR=$(TILE_BUILD)/logs/synth \
	REPORTS_DIR=$(TILE_BUILD)/reports/synth \
	OBJECTS_DIR=$(TILE_BUILD)/objects \
	TILE_RTL="$(TILE_RTL)" \
	TILE_SDC=$(TILE_SDC) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"

$(TILE_SYNTH): $(TILE_RTL) $(TILE_SDCS) $(TILE_FLOW)/config.mk $(TILE_FLOW)/synth_canonicalize.tcl $(TILE_FLOW)/chain_or.v
	mkdir -p $(TILE_BUILD)/logs/synth
	# ORFS judges its checkpoints by the RTL alone, so a changed hook or map would leave them.
	rm -f $(TILE_BUILD)/synth/1_1_yosys_canonicalize.rtlil $(TILE_BUILD)/synth/1_2_yosys.v
	$(TILE_ORFS) $@
	awk '/=== design hierarchy ===/ {hierarchy = 1} \
		hierarchy && $$3 == "sb_tile" {total = $$1} hierarchy && $$3 == "sb_bank" {banks = $$1} \
		END {printf "sb_tile own cells: %d (%d with the banks)\n", total - banks, total}' \
		$(TILE_BUILD)/reports/synth/synth_stat.txt | tee $(TILE_BUILD)/reports/synth/cell_count.txt

# BANK ABSTRACT
# From the bank's placed database; TILE_BANK_ODB=$(BANK_BUILD)/1_floorplan.odb gives an
# earlier one before the bank is placed.
TILE_BANK_ODB ?= $(BANK_BUILD)/3_place.odb
TILE_BANK_SDC := $(PROJECT_ROOT)/flow/constraints/bank/func.sdc

TILE_STAGE = mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/abstract && \
	cd $(PROJECT_ROOT) && BUILD_DIR=$(TILE_BUILD) TILE_REVISION=$(TILE_REVISION) DONT_USE="$(ASAP7_DONT_USE)" \
	BANK_VIEWS=$(TILE_BANK_VIEWS) BANK_CHAINS=$(TILE_BANK_CHAINS) ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
	ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_ROUTE_ROUNDS=$(TILE_ECO_ROUNDS) ECO_ROUTE_ITERATIONS=$(TILE_ECO_ITERATIONS) \
	FINAL_SOURCE=$(TILE_FINAL_SOURCE)

# Each stage's wall time and peak memory go beside its log.
TILE_TIMED = /usr/bin/time -f "stage time: %e s wall, %M KB peak" -o

$(TILE_BUILD)/abstract/sb_bank.lef: $(TILE_BANK_ODB) $(TILE_FLOW)/bank_lef.tcl
	$(TILE_STAGE) BANK_ODB=$(TILE_BANK_ODB) \
		$(OPENROAD) -log $(TILE_BUILD)/logs/bank_lef.log $(TILE_FLOW)/bank_lef.tcl

$(TILE_BUILD)/abstract/sb_bank_%.lib: $(TILE_BANK_ODB) $(TILE_BANK_SDC) $(TILE_FLOW)/bank_model.tcl
	$(TILE_STAGE) BANK_ODB=$(TILE_BANK_ODB) BANK_SDC=$(TILE_BANK_SDC) MODEL_CORNER=$* \
		$(OPENROAD) -log $(TILE_BUILD)/logs/bank_model_$*.log $(TILE_FLOW)/bank_model.tcl

# FLOORPLAN, GRID, PLACEMENT
TILE_LOADS := $(TILE_FLOW)/load.tcl $(PROJECT_ROOT)/flow/common/asap7.tcl $(TILE_SDCS) $(TILE_BANK_FILES)

define tile_stage
	$(TILE_STAGE) $(TILE_TIMED) $(TILE_BUILD)/logs/$(1).time \
		$(OPENROAD) -log $(TILE_BUILD)/logs/$(1).log $(TILE_FLOW)/$(2)
endef

$(TILE_BUILD)/1_floorplan.odb: $(TILE_SYNTH) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/outline.tcl \
		$(TILE_FLOW)/scan_swap.tcl $(TILE_LOADS)
	$(call tile_stage,1_floorplan,floorplan.tcl)

$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/1_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/outline.tcl
	$(call tile_stage,2_pdn,pdn.tcl)

# The grid stage writes the via farms' feed points for static IR drop, which the sign-off
# configuration includes as signoff/tile.farms.toml (signoff/tile_b.farms.toml for revision B).
tile-farms: $(TILE_BUILD)/2_pdn.odb
	cp $(TILE_BUILD)/reports/via_farms.toml $(PROJECT_ROOT)/signoff/$(TILE_NAME).farms.toml

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_pdn.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/scan_stitch.tcl \
		$(TILE_FLOW)/outline.tcl $(TILE_BANK_CHAINS) $(TILE_LOADS)
	$(call tile_stage,3_place,place.tcl)

# CLOCK TREE, ROUTING, FILL
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/report.tcl $(TILE_LOADS)
	$(call tile_stage,4_cts,cts.tcl)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_FLOW)/report.tcl \
		$(TILE_LOADS)
	$(call tile_stage,5_1_grt,global_route.tcl)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_1_grt.odb $(TILE_FLOW)/route.tcl
	$(call tile_stage,5_route,route.tcl)

# Post-route repair: the stage routes the global route's database itself (writing 5_route.odb as
# the route stage would), then repairs slew, setup and hold on the extracted wires and routes the
# changed nets in the same session, the others keeping their wires, in up to TILE_ECO_ROUNDS rounds.
$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/5_1_grt.odb $(TILE_FLOW)/eco.tcl $(TILE_FLOW)/route_layers.tcl $(TILE_FLOW)/report.tcl \
		$(TILE_LOADS)
	$(call tile_stage,5_2_eco,eco.tcl)

# Slew ECO: a driver over the slew limit on the repaired wires gets the same cell at the next faster
# threshold, which has the same footprint and pins, so no wire changes.
$(TILE_BUILD)/5_3_vt.odb: $(TILE_BUILD)/5_2_eco.odb $(TILE_FLOW)/eco_vt.tcl $(TILE_FLOW)/report.tcl $(TILE_LOADS)
	$(call tile_stage,5_3_vt,eco_vt.tcl)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/$(TILE_FINAL_SOURCE).odb $(TILE_FLOW)/final.tcl $(TILE_FLOW)/report.tcl \
		$(TILE_LOADS)
	$(call tile_stage,6_final,final.tcl)

$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.odb

# GDS
# The platform's layer properties name LEF files relative to the DEF's folder, so the
# technology file is written beside the DEF.
TILE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	$(TILE_BANK_VIEWS)/sb_bank.lef
TILE_CELL_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,R_220121a.gds \
	L_220121a.gds SL_220121a.gds)

$(TILE_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TILE_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
		--lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)

# The SRAMs have no layout in the kit, so the bank's GDS holds them as empty cells.
TILE_GDS_EMPTY ?= fakeram.*

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(TILE_BUILD)/klayout.lyt $(TILE_BANK_GDS)
	cd $(TILE_BUILD) && GDS_ALLOW_EMPTY='$(TILE_GDS_EMPTY)' $(TILE_TIMED) logs/6_gds.time \
		klayout -zz -rd design_name=sb_tile \
		-rd in_def=6_final.def -rd in_files="$(TILE_CELL_GDS) $(TILE_BANK_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || (tail -20 logs/6_gds.log; exit 1)

# VIEWS
# Each timing view is written in a session with its own corner alone.
$(TILE_BUILD)/views/sb_tile_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/tile_model.tcl $(TILE_LOADS)
	mkdir -p $(TILE_BUILD)/views
	$(TILE_STAGE) ASAP7_CORNERS=$* MODEL_CORNER=$* $(OPENROAD) \
		-log $(TILE_BUILD)/logs/tile_model_$*.log $(TILE_FLOW)/tile_model.tcl

$(TILE_BUILD)/views/sb_tile.lef: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/tile_lef.tcl
	mkdir -p $(TILE_BUILD)/views
	$(TILE_STAGE) TILE_ODB=$< TILE_LEF=$@ \
		$(OPENROAD) -log $(TILE_BUILD)/logs/tile_lef_final.log $(TILE_FLOW)/tile_lef.tcl

$(TILE_BUILD)/views/sb_tile.v: $(TILE_BUILD)/6_final.v
	mkdir -p $(TILE_BUILD)/views
	cp $< $@

$(TILE_BUILD)/views/sb_tile.gds: $(TILE_BUILD)/6_final.gds
	mkdir -p $(TILE_BUILD)/views
	cp $< $@

# HAND-OFF
# The tile's views read the bank's, so the bank's final database is taken as it stands too.
TILE_HANDOFF       := $(HANDOFF)/tile_$(if $(filter B,$(TILE_REVISION)),b,a)
TILE_HANDOFF_VIEWS := $(addprefix $(TILE_BUILD)/views/sb_tile,.gds .lef _slow.lib _typical.lib _fast.lib .v)

.PHONY: tile-handoff

tile-handoff:
	$(call handoff_views,$(TILE_BUILD)/6_final.odb,$(BANK_BUILD)/6_final.odb,$(TILE_HANDOFF_VIEWS))
	$(call handoff_files,$(TILE_BUILD)/6_final.odb,$(TILE_HANDOFF_VIEWS),sb_tile,$(PROJECT_ROOT)/flow/constraints/tile,$(TILE_HANDOFF),$(TILE_BANK_VIEWS)/sb_bank_%.lib)

# PICTURES
# The congestion map is drawn from the global route's guides, each layer against its own tracks.
tile-pictures: $(TILE_BUILD)/pictures/5_1_grt_congestion.png $(TILE_BUILD)/pictures/6_final.png

$(TILE_BUILD)/pictures/5_1_grt_congestion.png: $(TILE_BUILD)/5_1_grt.odb $(TILE_FLOW)/congestion.py
	mkdir -p $(dir $@)
	PICTURE_ODB=$< PICTURE_DEF=$(basename $@).def $(OPENROAD) $(PROJECT_ROOT)/flow/common/picture.tcl
	$(PYTHON_EXE) $(TILE_FLOW)/congestion.py $(TILE_BUILD)/reports/5_1_grt.guide $(basename $@).def \
		$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@
	rm $(basename $@).def

$(TILE_BUILD)/pictures/6_final.png: $(TILE_BUILD)/6_final.png
	mkdir -p $(dir $@)
	cp $< $@

# TILE ABSTRACT
# From the placed database until the tile is routed.
TILE_ODB ?= $(TILE_BUILD)/3_place.odb

$(TILE_BUILD)/sb_tile.lef: $(TILE_ODB) $(TILE_FLOW)/tile_lef.tcl
	$(TILE_STAGE) TILE_ODB=$(TILE_ODB) TILE_LEF=$@ \
		$(OPENROAD) -log $(TILE_BUILD)/logs/tile_lef.log $(TILE_FLOW)/tile_lef.tcl

# EARLY SIGN-OFF
# The synthesised netlist is judged with the bank's early abstract, which CI builds first.
tile-early: $(TILE_SYNTH)
	cd $(PROJECT_ROOT) && signoff run signoff/$(TILE_NAME).toml -j $(NUM_CORES) \
		-D bank_views=$(patsubst $(PROJECT_ROOT)/%,%,$(TILE_BUILD)/abstract) \
		--early $(TILE_SYNTH) --out $(BUILD)/signoff-early-$(TILE_NAME)

tile-early-placed: $(TILE_BUILD)/3_place.odb
	cd $(PROJECT_ROOT) && signoff run signoff/$(TILE_NAME).toml -j $(NUM_CORES) \
		-D bank_views=$(patsubst $(PROJECT_ROOT)/%,%,$(TILE_BANK_VIEWS)) \
		--early $(TILE_BUILD)/3_place.odb --out $(BUILD)/signoff-early-$(TILE_NAME)-placed

tile-clean:
	rm -rf $(TILE_BUILD)
