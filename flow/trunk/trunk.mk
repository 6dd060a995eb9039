FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

TRUNK_WORK = $(abspath $(BUILD))/trunk
TRUNK_RESULTS = $(TRUNK_WORK)/results/asap7/trunk/base
TRUNK_VIEWS = $(TRUNK_WORK)/tile

# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line: no DFFHQx4 (it has no scan twin), no asynchronous reset and no
# falling edge
TRUNK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL*

TRUNK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath flow/trunk/config.mk) \
  WORK_HOME=$(TRUNK_WORK) \
  TILE_VIEWS=$(TRUNK_VIEWS) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TRUNK_DONT_USE)'

# tile views from the tile's database: TILE_STAGE=3_place (or 2_floorplan)
# gives an estimate before the tile is routed
TILE_STAGE ?= 6_final
TILE_RESULTS ?= $(abspath $(BUILD))/tile/results/asap7/npu_tile/base
TILE_ODB = $(TILE_RESULTS)/$(TILE_STAGE).odb
TILE_SPEF = $(wildcard $(TILE_RESULTS)/$(TILE_STAGE).spef)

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

.PHONY: trunk trunk-tile-views trunk-synth trunk-floorplan trunk-place trunk-place-detail trunk-picture

trunk: trunk-place-detail

# sign-off also reads a typical view, for power
trunk-tile-views: $(TRUNK_VIEWS)/npu_tile.lef $(foreach corner,slow fast typical,$(TRUNK_VIEWS)/npu_tile_$(corner).lib)

# one session for each corner, and scan_en left free so that the views keep
# the shift arcs next to the functional ones
$(TRUNK_VIEWS)/npu_tile_%.lib: $(TILE_ODB) constraints/tile.sdc flow/lib/block_abstract.tcl
	mkdir -p $(TRUNK_VIEWS)
	ABSTRACT_ODB=$(TILE_ODB) ABSTRACT_SDC=$(abspath constraints/tile.sdc) \
	ABSTRACT_LIBS="$(call asap7_corner_libs,$(TILE_CORNER_$*))" \
	ABSTRACT_CORNER=$* ABSTRACT_SPEF=$(TILE_SPEF) ABSTRACT_OUT=$(TRUNK_VIEWS) \
	ABSTRACT_CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(TILE_STAGE)),1,0) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_EN_FREE=1 \
	openroad -exit -no_init -threads $(NUM_CORES) flow/lib/block_abstract.tcl > $(TRUNK_VIEWS)/abstract_$*.log 2>&1
	echo "$(TILE_STAGE)" > $(TRUNK_VIEWS)/source_stage

$(TRUNK_VIEWS)/npu_tile.lef: $(TRUNK_VIEWS)/npu_tile_slow.lib

# the tile's own targets build its database where it is missing
TILE_TARGET_2_floorplan = tile-floorplan
TILE_TARGET_3_3_place_gp = tile-place
TILE_TARGET_3_place = tile-place-detail
TILE_TARGET_6_final = tile-final

$(TILE_ODB):
	$(MAKE) $(TILE_TARGET_$(TILE_STAGE))

trunk-synth: trunk-tile-views
	$(TRUNK_ORFS) synth

trunk-floorplan: trunk-synth
	$(TRUNK_ORFS) floorplan

# through global placement, as ci runs it
trunk-place: trunk-floorplan
	$(TRUNK_ORFS) 3_3_place_gp

trunk-place-detail: trunk-place
	$(TRUNK_ORFS) place

trunk-picture: trunk-place-detail doc/figures/trunk_placed.png

TRUNK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TRUNK_VIEWS)/npu_tile.lef

doc/figures/trunk_placed.png: $(TRUNK_RESULTS)/3_place.odb flow/trunk/picture.py
	mkdir -p doc/figures
	echo "read_db $<; write_def $(TRUNK_WORK)/3_place.def" | openroad -exit -no_init > $(TRUNK_WORK)/picture.log 2>&1
	klayout -zz -rd def_file=$(TRUNK_WORK)/3_place.def -rd lefs="$(TRUNK_LEFS)" \
	  -rd png=$(abspath $@) -rd width=1400 -rd height=560 -r flow/trunk/picture.py >> $(TRUNK_WORK)/picture.log 2>&1
