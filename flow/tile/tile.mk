TILE_WORK = $(abspath $(BUILD))/tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/npu_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/npu_tile/base
# the base revision ends with a repair round on the routed tile
TILE_FINAL_RESULTS = $(TILE_WORK)/results/asap7/npu_tile/repair

# the platform's config.mk overwrites DONT_USE_CELLS, so it goes on the
# command line: no DFFHQx4 (it has no scan twin), no asynchronous reset, no
# falling edge, and the scan flops only by the swap after synthesis
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN* DFFL*

# Synthesis maps to LVT alone. Mapping with all three flavors left 36% SLVT
# and 44% RVT chosen at random among equal areas; repair now adds SLVT where
# a path needs it.
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES)
TILE_FLOW_RUN = $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile tile-synth tile-floorplan tile-place tile-place-detail tile-gp-check
.PHONY: tile-cts tile-grt tile-route tile-final

tile: tile-final

tile-synth:
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth
	$(TILE_FLOW_RUN) run RUN_SCRIPT=$(abspath flow/tile/cells.tcl) RUN_LOG_NAME_STEM=tile_cells \
	  CELLS_ODB=$(TILE_RESULTS)/1_synth.odb CELLS_REPORT=$(TILE_REPORTS)/synth_cells.rpt

tile-floorplan: tile-synth
	$(TILE_FLOW_RUN) floorplan

# through global placement, as CI runs it
tile-place: tile-floorplan
	$(TILE_FLOW_RUN) 3_3_place_gp

tile-gp-check:
	for mode in func shift; do \
	  $(TILE_FLOW_RUN) run RUN_SCRIPT=$(abspath flow/tile/gp_check.tcl) RUN_LOG_NAME_STEM=gp_check_$$mode \
	    CHECK_MODE=$$mode CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb || exit 1; \
	done

tile-place-detail: tile-place
	$(TILE_FLOW_RUN) place
	$(TILE_FLOW_RUN) run RUN_SCRIPT=$(abspath flow/tile/report.tcl) RUN_LOG_NAME_STEM=tile_place_report \
	  REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_FILE=$(TILE_REPORTS)/tile_place.rpt \
	  PICTURE=$(TILE_REPORTS)/tile_placed_full.png
	klayout -zz -rd source=$(TILE_REPORTS)/tile_placed_full.png -rd target=$(TILE_WORK)/tile_placed.png \
	  -rd width=400 -r $(abspath flow/lib/scale_image.py)

# clock tree with the SRAMs' early branch, then hold and setup repair
tile-cts: tile-place-detail
	$(TILE_FLOW_RUN) cts
	$(call tile_report,4_cts,placement)

tile-grt: tile-cts
	$(TILE_FLOW_RUN) grt
	$(call tile_report,5_1_grt,global_route)

# detailed routing starts only from a global route without overflow
tile-route: tile-grt
	awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ { total = $$NF } END { if (total != "0") { print "global route overflow " total; exit 1 } }' \
	  $(TILE_WORK)/logs/asap7/npu_tile/base/5_1_grt.log
	$(TILE_FLOW_RUN) route

# fill, extraction, final report and GDS
tile-final: tile-route
	$(TILE_FLOW_RUN) finish
	$(call tile_report,6_final,spef)
	klayout -zz -rd source=$(TILE_REPORTS)/tile_6_final_full.png -rd target=$(TILE_WORK)/tile_routed.png \
	  -rd width=240 -r $(abspath flow/lib/scale_image.py)

# Restart one stage from the results of the one before, without make's
# check of every earlier stage (tile-restart-cts, tile-restart-grt), then
# report it.
TILE_RESTART_floorplan = do-floorplan
TILE_RESTART_place = do-place
TILE_RESTART_cts = do-cts
TILE_RESTART_grt = do-5_1_grt
TILE_RESTART_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
TILE_RESTART_finish = do-finish do-gds
TILE_REPORT_place = 3_place placement
TILE_REPORT_cts = 4_cts placement
TILE_REPORT_grt = 5_1_grt global_route
TILE_REPORT_finish = 6_final spef

tile-restart-%:
	$(TILE_FLOW_RUN) $(TILE_RESTART_$*)
	$(if $(TILE_REPORT_$*),$(call tile_report,$(word 1,$(TILE_REPORT_$*)),$(word 2,$(TILE_REPORT_$*))))

# timing, cells and a picture of one stage: $(1) database, $(2) parasitics
tile_report = $(TILE_FLOW_RUN) run RUN_SCRIPT=$(abspath flow/tile/report.tcl) RUN_LOG_NAME_STEM=tile_$(1)_report \
  REPORT_ODB=$(TILE_RESULTS)/$(1).odb REPORT_PARASITICS=$(2) REPORT_FILE=$(TILE_REPORTS)/tile_$(1).rpt \
  PICTURE=$(TILE_REPORTS)/tile_$(1)_full.png

# Hand-off views of the routed tile: LEF and Liberty for each corner as the
# trunk reads them (trunk.mk writes them one corner a session, from the
# constraints without the port driver), netlist, SPEF, GDS and the sign-off
# constraints of both modes.
TILE_HANDOFF = $(TILE_WORK)/handoff

.PHONY: tile-views
tile-views: trunk-tile-views
	mkdir -p $(TILE_HANDOFF)
	cp $(TRUNK_VIEWS)/npu_tile.lef $(TRUNK_VIEWS)/npu_tile_*.lib $(TILE_HANDOFF)/
	cp $(TILE_FINAL_RESULTS)/6_final.v $(TILE_HANDOFF)/npu_tile.v
	cp $(TILE_FINAL_RESULTS)/6_final.spef $(TILE_HANDOFF)/npu_tile.spef
	cp $(TILE_FINAL_RESULTS)/6_final.gds $(TILE_HANDOFF)/npu_tile.gds
	cp constraints/tile.sdc constraints/tile_shift.sdc $(TILE_HANDOFF)/

# the README's picture of the routed tile
.PHONY: tile-picture
tile-picture: doc/figures/tile_routed.png

doc/figures/tile_routed.png: $(TILE_FINAL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory tile-repair
	mkdir -p doc/figures
	klayout -zz -rd source=$(TILE_WORK)/reports/asap7/npu_tile/repair/tile_6_final_full.png -rd target=$(abspath $@) \
	  -rd width=240 -r $(abspath flow/lib/scale_image.py)
