FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TRUNK_WORK = $(abspath $(BUILD))/trunk
TRUNK_RESULTS = $(TRUNK_WORK)/results/asap7/trunk/base
TRUNK_REPORTS = $(TRUNK_WORK)/reports/asap7/trunk/base
TRUNK_VIEWS = $(TRUNK_WORK)/tile

# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line: no DFFHQx4 (it has no scan twin), no asynchronous reset, no falling
# edge, and the scan flops only by the swap after synthesis
TRUNK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN* DFFL*

# Synthesis maps to LVT alone, as the tile's does. With all three flavors the
# mapping left 54% of the cells SLVT; repair adds SLVT where a path needs it.
TRUNK_SYNTH_DONT_USE = $(TRUNK_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

TRUNK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/trunk/config.mk) \
  WORK_HOME=$(TRUNK_WORK) \
  TILE_VIEWS=$(TRUNK_VIEWS) \
  TRUNK_TILE_CHAINS=$(TILE_RESULTS)/scan_chains.txt \
  TILE_GDS=$(TILE_FINAL_RESULTS)/6_final.gds \
  NUM_CORES=$(NUM_CORES)
TRUNK_FLOW_RUN = $(TRUNK_ORFS) DONT_USE_CELLS='$(TRUNK_DONT_USE)'

# tile views from the tile's database: the repaired tile, or TILE_STAGE=3_place
# (or 2_floorplan) for an estimate before the tile is routed
TILE_STAGE ?= 6_final
TILE_VIEW_RESULTS ?= $(if $(filter 6_final,$(TILE_STAGE)),$(TILE_FINAL_RESULTS),$(TILE_RESULTS))
TILE_ODB = $(TILE_VIEW_RESULTS)/$(TILE_STAGE).odb
TILE_SPEF = $(wildcard $(TILE_VIEW_RESULTS)/$(TILE_STAGE).spef)

asap7_corner_libs = $(foreach vt,LVT SLVT RVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x128.lib
TILE_CORNER_slow = SS
TILE_CORNER_fast = FF
TILE_CORNER_typical = TT

.PHONY: trunk trunk-tile-views trunk-synth trunk-floorplan trunk-place trunk-place-detail
.PHONY: trunk-cts trunk-grt trunk-route trunk-final trunk-picture trunk-picture-placed

trunk: trunk-final

# sign-off also reads a typical view, for power
trunk-tile-views: $(TRUNK_VIEWS)/npu_tile.lef $(foreach corner,slow fast typical,$(TRUNK_VIEWS)/npu_tile_$(corner).lib)

# One session for each corner, and scan_en left free so that the views keep
# the shift arcs next to the functional ones: $(1) database, $(2) its
# parasitics, $(3) folder, $(4) corner, $(5) 1 once the tree is built,
# $(6) variables of the revision.
tile_view = mkdir -p $(3) && \
  $(6) ABSTRACT_ODB=$(1) ABSTRACT_SDC=$(abspath constraints/tile.sdc) \
  ABSTRACT_LIBS="$(call asap7_corner_libs,$(TILE_CORNER_$(4)))" \
  ABSTRACT_CORNER=$(4) ABSTRACT_SPEF=$(2) ABSTRACT_OUT=$(3) ABSTRACT_CLOCK_TREE=$(5) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_EN_FREE=1 \
  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/block_abstract.tcl > $(3)/abstract_$(4).log 2>&1

$(TRUNK_VIEWS)/npu_tile_%.lib: $(TILE_ODB) constraints/tile.sdc flow/lib/block_abstract.tcl
	$(call tile_view,$(TILE_ODB),$(TILE_SPEF),$(TRUNK_VIEWS),$*,$(if $(filter 4_% 5_% 6_%,$(TILE_STAGE)),1,0),)
	echo "$(TILE_STAGE)" > $(TRUNK_VIEWS)/source_stage

$(TRUNK_VIEWS)/npu_tile.lef: $(TRUNK_VIEWS)/npu_tile_slow.lib

# The tile's own targets build its database where it is missing. The
# repaired tile has its own rule with the repair round.
TILE_TARGET_2_floorplan = tile-floorplan
TILE_TARGET_3_3_place_gp = tile-place
TILE_TARGET_3_place = tile-place-detail

ifneq ($(TILE_STAGE),6_final)
$(TILE_ODB):
	$(MAKE) $(TILE_TARGET_$(TILE_STAGE))
endif

trunk-synth: trunk-tile-views
	$(TRUNK_ORFS) DONT_USE_CELLS='$(TRUNK_SYNTH_DONT_USE)' synth

trunk-floorplan: trunk-synth
	$(TRUNK_FLOW_RUN) floorplan

# through global placement, as ci runs it
trunk-place: trunk-floorplan
	$(TRUNK_FLOW_RUN) 3_3_place_gp

trunk-place-detail: trunk-place
	$(TRUNK_FLOW_RUN) place
	$(call trunk_report,3_place,placement)

trunk-cts: trunk-place-detail
	$(TRUNK_FLOW_RUN) cts
	$(call trunk_report,4_cts,placement)

trunk-grt: trunk-cts
	$(TRUNK_FLOW_RUN) grt
	$(call trunk_report,5_1_grt,global_routing)

trunk-route: trunk-grt
	$(TRUNK_FLOW_RUN) route

# the final report reads the extracted parasitics at both corners
trunk-final: trunk-route
	$(TRUNK_FLOW_RUN) finish
	$(call trunk_report,6_final,spef)

# Restart from one stage on the saved database before it, without the
# stock flow's check of every earlier stage (trunk-restart-cts, -grt,
# -route, -finish), then report it.
TRUNK_RESTART_place = do-place
TRUNK_RESTART_cts = do-cts
TRUNK_RESTART_grt = do-5_1_grt
TRUNK_RESTART_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
TRUNK_RESTART_finish = do-finish do-gds
TRUNK_REPORT_place = 3_place placement
TRUNK_REPORT_cts = 4_cts placement
TRUNK_REPORT_grt = 5_1_grt global_routing
TRUNK_REPORT_finish = 6_final spef

trunk-restart-%:
	$(TRUNK_FLOW_RUN) $(TRUNK_RESTART_$*)
	$(if $(TRUNK_REPORT_$*),$(call trunk_report,$(word 1,$(TRUNK_REPORT_$*)),$(word 2,$(TRUNK_REPORT_$*))))

# figures of one stage: cells, flavors, slack at both corners, clock arrivals
trunk_report = $(TRUNK_FLOW_RUN) run RUN_SCRIPT=$(abspath flow/trunk/report.tcl) RUN_LOG_NAME_STEM=trunk_report_$(1) \
  REPORT_ODB=$(TRUNK_RESULTS)/$(1).odb REPORT_PARASITICS=$(2) REPORT_SPEF=$(TRUNK_RESULTS)/6_final.spef \
  REPORT_FILE=$(TRUNK_REPORTS)/trunk_$(1).rpt

trunk-picture: trunk-repair doc/figures/trunk_routed.png

trunk-picture-placed: trunk-place-detail doc/figures/trunk_placed.png

TRUNK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TRUNK_VIEWS)/npu_tile.lef

# Clock nets for the pictures, traced from each clock port through the
# buffers of its tree so that the two trees can be coloured apart. The
# commands go to openroad as a file, since an error on its standard input
# does not end the run.
trunk_clock_trace = set out [open $(1) w]; set block [ord::get_db_block]; \
  foreach port {core_clk fabric_clk} {set todo [list [[$$block findBTerm $$port] getNet]]; \
  while {[llength $$todo]} {set net [lindex $$todo 0]; set todo [lrange $$todo 1 end]; \
  puts $$out "$$port [$$net getName]"; foreach input [$$net getITerms] {if {[$$input isInputSignal]} { \
  foreach output [[$$input getInst] getITerms] {if {[$$output isOutputSignal] && [$$output getNet] ne "NULL" \
  && [[$$output getNet] getSigType] eq "CLOCK"} {lappend todo [$$output getNet]}}}}}}; close $$out

doc/figures/trunk_placed.png: $(TRUNK_RESULTS)/3_place.odb flow/trunk/picture.py
	mkdir -p doc/figures
	echo 'read_db $<; write_def $(TRUNK_WORK)/3_place.def; $(call trunk_clock_trace,$(TRUNK_WORK)/3_place_clocks.txt)' \
	  > $(TRUNK_WORK)/picture.tcl
	openroad -exit -no_init $(TRUNK_WORK)/picture.tcl > $(TRUNK_WORK)/picture.log 2>&1
	klayout -zz -rd def_file=$(TRUNK_WORK)/3_place.def -rd clocks=$(TRUNK_WORK)/3_place_clocks.txt -rd lefs="$(TRUNK_LEFS)" \
	  -rd png=$(abspath $@) -rd width=1400 -rd height=560 -r flow/trunk/picture.py >> $(TRUNK_WORK)/picture.log 2>&1

# the repaired trunk, the base revision's final layout
doc/figures/trunk_routed.png: $(TRUNK_WORK)/results/asap7/trunk/repair/6_final.odb flow/trunk/picture.py
	mkdir -p doc/figures
	echo 'read_db $<; write_def $(TRUNK_WORK)/6_final_picture.def; $(call trunk_clock_trace,$(TRUNK_WORK)/6_final_clocks.txt)' \
	  > $(TRUNK_WORK)/picture_routed.tcl
	openroad -exit -no_init $(TRUNK_WORK)/picture_routed.tcl > $(TRUNK_WORK)/picture_routed.log 2>&1
	klayout -zz -rd def_file=$(TRUNK_WORK)/6_final_picture.def -rd clocks=$(TRUNK_WORK)/6_final_clocks.txt -rd lefs="$(TRUNK_LEFS)" \
	  -rd png=$(abspath $@) -rd width=1400 -rd height=560 -r flow/trunk/picture.py >> $(TRUNK_WORK)/picture_routed.log 2>&1
