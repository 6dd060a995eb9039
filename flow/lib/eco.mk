PYTHON ?= python3

# Repair and timing ECO rounds on routed databases. Each round is one
# session of flow/lib/eco_round.tcl that writes its own database, parasitics
# and report, and the next round starts from that database.
ECO_ROUND_SCRIPT = $(abspath flow/lib/eco_round.tcl)
ECO_PERIOD ?= 888.9
SIGNOFF_TILE_OUT ?= $(BUILD)/signoff/tile
SIGNOFF_TRUNK_OUT ?= $(BUILD)/signoff/trunk

TILE_REPAIR_RESULTS = $(TILE_FINAL_RESULTS)
TILE_REPAIR_REPORTS = $(TILE_WORK)/reports/asap7/npu_tile/repair
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/npu_tile/eco
TILE_ECO_REPORTS = $(TILE_WORK)/reports/asap7/npu_tile/eco
TRUNK_REPAIR_RESULTS = $(TRUNK_WORK)/results/asap7/trunk/repair
TRUNK_REPAIR_REPORTS = $(TRUNK_WORK)/reports/asap7/trunk/repair
TRUNK_ECO_RESULTS = $(TRUNK_WORK)/results/asap7/trunk/eco
TRUNK_ECO_REPORTS = $(TRUNK_WORK)/reports/asap7/trunk/eco

# the trunk's ECO rounds read the views of the ECO tile
TRUNK_ECO_VIEWS = $(TRUNK_WORK)/tile_eco
TRUNK_ECO_VIEW_FILES = $(TRUNK_ECO_VIEWS)/npu_tile.lef $(foreach corner,slow fast typical,$(TRUNK_ECO_VIEWS)/npu_tile_$(corner).lib)
TRUNK_ECO_ORFS = $(TRUNK_FLOW_RUN) TILE_VIEWS=$(TRUNK_ECO_VIEWS) TILE_GDS=$(TILE_ECO_RESULTS)/6_final.gds
TRUNK_SIGNOFF_VIEWS = $(TRUNK_WORK)/tile_signoff
TRUNK_SIGNOFF_VIEW_FILES = $(TRUNK_SIGNOFF_VIEWS)/npu_tile.lef $(foreach corner,slow fast typical,$(TRUNK_SIGNOFF_VIEWS)/npu_tile_$(corner).lib)

# write_timing_model leaves the derates out of a view's input constraints,
# so a second session of the same settings moves them (flow/lib/abstract_ocv.tcl):
# $(1) database, $(2) its parasitics, $(3) folder of the view, $(4) corner,
# $(5) variables of the revision
tile_view_ocv = $(5) ABSTRACT_ODB=$(1) ABSTRACT_SDC=$(abspath constraints/tile.sdc) \
  ABSTRACT_LIBS="$(call asap7_corner_libs,$(TILE_CORNER_$(4)))" \
  ABSTRACT_CORNER=$(4) ABSTRACT_SPEF=$(2) ABSTRACT_OUT=$(3) ABSTRACT_CLOCK_TREE=1 \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCAN_EN_FREE=1 \
  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/abstract_ocv.tcl > $(3)/ocv_$(4).log 2>&1

# One round a level: a round costs a whole detailed route, and the setup
# round repairs hold and slew too. A second round on the first round's
# extraction (hold) is defined in the level's settings.
TILE_ECO_ROUNDS ?= setup resize wire patch
TRUNK_ECO_ROUNDS ?= setup

.PHONY: tile-repair trunk-repair tile-eco trunk-eco trunk-eco-views trunk-signoff-views eco-count-tile eco-count-trunk eco-count-fault

# one round: $(1) flow command, $(2) level, $(3) start, $(4) round,
# $(5) database written, $(6) sign-off run whose parasitics may serve
eco_round = $(1) run RUN_SCRIPT=$(ECO_ROUND_SCRIPT) RUN_LOG_NAME_STEM=eco_$(4) \
  ECO_SETTINGS=$(abspath flow/$(2)/eco.tcl) ECO_START=$(3) ECO_ROUND=$(4) ECO_OUT=$(5) \
  ECO_REPORT=$(basename $(5)).rpt ECO_SIGNOFF_RUN=$(abspath $(6))

# The last round's database and constraints become the variant's
# 6_1_fill, and the stock finish writes its final report with extraction,
# netlist, DEF and GDS: $(1) flow command, $(2) last round's database.
eco_finish = cp $(2) $(dir $(2))6_1_fill.odb && cp $(basename $(2)).sdc $(dir $(2))6_1_fill.sdc && \
  cp $(basename $(2)).sdc $(dir $(2))6_final.sdc && $(1) do-6_report do-gds

# Every step of the ECO revision times core_clk at its period. It goes on
# each command, since a target's own variables would reach the base's
# repair through the prerequisites too.
ECO_ENV = CORE_CLK_PERIOD=$(ECO_PERIOD)

# the routed bases, by their own targets where they are missing
$(TILE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory tile-final

$(TRUNK_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory trunk-final

# base revision, last stage: one repair round at the base period, the
# trunk's on the repaired tile's views
tile-repair: $(TILE_REPAIR_RESULTS)/6_final.odb

$(TILE_REPAIR_RESULTS)/eco_repair.odb: $(TILE_RESULTS)/6_final.odb flow/lib/eco_round.tcl flow/lib/held_wires.tcl flow/tile/eco.tcl
	$(call eco_round,$(TILE_FLOW_RUN) FLOW_VARIANT=repair,tile,$<,repair,$@,$(SIGNOFF_TILE_OUT))

# a second round settles what routing the tile afresh left
$(TILE_REPAIR_RESULTS)/eco_settle.odb: $(TILE_REPAIR_RESULTS)/eco_repair.odb
	$(call eco_round,$(TILE_FLOW_RUN) FLOW_VARIANT=repair,tile,$<,settle,$@,$(SIGNOFF_TILE_OUT))

$(TILE_REPAIR_RESULTS)/6_final.odb: $(TILE_REPAIR_RESULTS)/eco_settle.odb
	$(call eco_finish,$(TILE_FLOW_RUN) FLOW_VARIANT=repair,$<)
	$(TILE_FLOW_RUN) FLOW_VARIANT=repair run RUN_SCRIPT=$(abspath flow/tile/report.tcl) RUN_LOG_NAME_STEM=tile_6_final_report \
	  REPORT_ODB=$@ REPORT_PARASITICS=spef REPORT_FILE=$(TILE_REPAIR_REPORTS)/tile_6_final.rpt \
	  PICTURE=$(TILE_REPAIR_REPORTS)/tile_6_final_full.png

trunk-repair: $(TRUNK_REPAIR_RESULTS)/6_final.odb

$(TRUNK_REPAIR_RESULTS)/eco_repair.odb: $(TRUNK_RESULTS)/6_final.odb flow/lib/eco_round.tcl flow/lib/held_wires.tcl flow/trunk/eco.tcl \
    $(TRUNK_VIEWS)/npu_tile_slow.lib
	$(call eco_round,$(TRUNK_FLOW_RUN) FLOW_VARIANT=repair,trunk,$<,repair,$@,$(SIGNOFF_TRUNK_OUT))

# a second round settles what routing the trunk afresh left
$(TRUNK_REPAIR_RESULTS)/eco_settle.odb: $(TRUNK_REPAIR_RESULTS)/eco_repair.odb
	$(call eco_round,$(TRUNK_FLOW_RUN) FLOW_VARIANT=repair,trunk,$<,settle,$@,$(SIGNOFF_TRUNK_OUT))

# a third round splits the high-fanout nets that routing left slow
$(TRUNK_REPAIR_RESULTS)/eco_split.odb: $(TRUNK_REPAIR_RESULTS)/eco_settle.odb
	$(call eco_round,$(TRUNK_FLOW_RUN) FLOW_VARIANT=repair,trunk,$<,split,$@,$(SIGNOFF_TRUNK_OUT))

$(TRUNK_REPAIR_RESULTS)/6_final.odb: $(TRUNK_REPAIR_RESULTS)/eco_split.odb
	$(call eco_finish,$(TRUNK_FLOW_RUN) FLOW_VARIANT=repair,$<)
	$(TRUNK_FLOW_RUN) FLOW_VARIANT=repair run RUN_SCRIPT=$(abspath flow/trunk/report.tcl) RUN_LOG_NAME_STEM=trunk_report_6_final \
	  REPORT_ODB=$@ REPORT_PARASITICS=spef REPORT_SPEF=$(TRUNK_REPAIR_RESULTS)/6_final.spef \
	  REPORT_FILE=$(TRUNK_REPAIR_REPORTS)/trunk_6_final.rpt

# ECO revision: rounds at ECO_PERIOD from the repaired base, each starting
# from the one before
TILE_ECO_STARTS = $(TILE_REPAIR_RESULTS)/6_final.odb $(TILE_ECO_ROUNDS:%=$(TILE_ECO_RESULTS)/eco_%.odb)
TRUNK_ECO_STARTS = $(TRUNK_REPAIR_RESULTS)/6_final.odb $(TRUNK_ECO_ROUNDS:%=$(TRUNK_ECO_RESULTS)/eco_%.odb)

# $(1) round number, counted from 1
define tile_eco_rule
$(TILE_ECO_RESULTS)/eco_$(word $(1),$(TILE_ECO_ROUNDS)).odb: $(word $(1),$(TILE_ECO_STARTS)) flow/lib/eco_round.tcl flow/lib/held_wires.tcl flow/tile/eco.tcl
	$$(call eco_round,$(ECO_ENV) $$(TILE_FLOW_RUN) FLOW_VARIANT=eco,tile,$$<,$(word $(1),$(TILE_ECO_ROUNDS)),$$@,$$(SIGNOFF_TILE_OUT))
endef

define trunk_eco_rule
$(TRUNK_ECO_RESULTS)/eco_$(word $(1),$(TRUNK_ECO_ROUNDS)).odb: $(word $(1),$(TRUNK_ECO_STARTS)) flow/lib/eco_round.tcl flow/lib/held_wires.tcl flow/trunk/eco.tcl \
    $(TRUNK_ECO_VIEW_FILES)
	$$(call eco_round,$(ECO_ENV) $$(TRUNK_ECO_ORFS) FLOW_VARIANT=eco,trunk,$$<,$(word $(1),$(TRUNK_ECO_ROUNDS)),$$@,$$(SIGNOFF_TRUNK_OUT))
endef

$(foreach round,$(shell seq $(words $(TILE_ECO_ROUNDS))),$(eval $(call tile_eco_rule,$(round))))
$(foreach round,$(shell seq $(words $(TRUNK_ECO_ROUNDS))),$(eval $(call trunk_eco_rule,$(round))))

tile-eco: $(TILE_ECO_RESULTS)/6_final.odb

$(TILE_ECO_RESULTS)/6_final.odb: $(lastword $(TILE_ECO_STARTS))
	$(call eco_finish,$(ECO_ENV) $(TILE_FLOW_RUN) FLOW_VARIANT=eco,$<)
	$(ECO_ENV) $(TILE_FLOW_RUN) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/tile/report.tcl) \
	  RUN_LOG_NAME_STEM=tile_6_final_report REPORT_ODB=$@ REPORT_PARASITICS=spef \
	  REPORT_FILE=$(TILE_ECO_REPORTS)/tile_6_final.rpt PICTURE=$(TILE_ECO_REPORTS)/tile_6_final_full.png

# The ECO tile's views, one corner a session as the trunk's own. A make of
# trunk-tile-views into this folder met this rule again and recursed.
trunk-eco-views: $(TRUNK_ECO_VIEW_FILES)

$(TRUNK_ECO_VIEWS)/npu_tile_%.lib: $(TILE_ECO_RESULTS)/6_final.odb constraints/tile.sdc flow/lib/block_abstract.tcl \
    flow/lib/abstract_ocv.tcl
	$(call tile_view,$<,$(TILE_ECO_RESULTS)/6_final.spef,$(TRUNK_ECO_VIEWS),$*,1,$(ECO_ENV))
	$(call tile_view_ocv,$<,$(TILE_ECO_RESULTS)/6_final.spef,$(TRUNK_ECO_VIEWS),$*,$(ECO_ENV))
	echo "6_final" > $(TRUNK_ECO_VIEWS)/source_stage

$(TRUNK_ECO_VIEWS)/npu_tile.lef: $(TRUNK_ECO_VIEWS)/npu_tile_slow.lib

# The base trunk's sign-off reads views of the repaired tile whose input
# constraints carry the derates too. Its flow keeps the views that it was
# built with.
trunk-signoff-views: $(TRUNK_SIGNOFF_VIEW_FILES)

$(TRUNK_SIGNOFF_VIEWS)/npu_tile_%.lib: $(TILE_REPAIR_RESULTS)/6_final.odb constraints/tile.sdc flow/lib/block_abstract.tcl \
    flow/lib/abstract_ocv.tcl
	$(call tile_view,$<,$(TILE_REPAIR_RESULTS)/6_final.spef,$(TRUNK_SIGNOFF_VIEWS),$*,1,)
	$(call tile_view_ocv,$<,$(TILE_REPAIR_RESULTS)/6_final.spef,$(TRUNK_SIGNOFF_VIEWS),$*,)
	echo "6_final" > $(TRUNK_SIGNOFF_VIEWS)/source_stage

$(TRUNK_SIGNOFF_VIEWS)/npu_tile.lef: $(TRUNK_SIGNOFF_VIEWS)/npu_tile_slow.lib

trunk-eco: $(TRUNK_ECO_RESULTS)/6_final.odb

$(TRUNK_ECO_RESULTS)/6_final.odb: $(lastword $(TRUNK_ECO_STARTS))
	$(call eco_finish,$(ECO_ENV) $(TRUNK_ECO_ORFS) FLOW_VARIANT=eco,$<)
	$(ECO_ENV) $(TRUNK_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/trunk/report.tcl) \
	  RUN_LOG_NAME_STEM=trunk_report_6_final REPORT_ODB=$@ REPORT_PARASITICS=spef \
	  REPORT_SPEF=$(TRUNK_ECO_RESULTS)/6_final.spef REPORT_FILE=$(TRUNK_ECO_REPORTS)/trunk_6_final.rpt

# cells added, removed, resized and moved by the ECO against the frozen
# base, held to the specification's limits
ECO_COUNT = $(PYTHON) scripts/eco_count.py

eco-count-tile:
	$(ECO_COUNT) --level tile $(TILE_REPAIR_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.def

eco-count-trunk:
	$(ECO_COUNT) --level trunk $(TRUNK_REPAIR_RESULTS)/6_final.def $(TRUNK_ECO_RESULTS)/6_final.def

# The copy of the case adds a scan flop to its 20 cells, moves two of them
# and resizes two, so a pass here is a fault of the count.
ECO_COUNT_FAULT_DIR = $(BUILD)/checks/eco-count-fault
ECO_COUNT_CASE = tests/cases/eco_count/start.def

eco-count-fault:
	rm -rf $(ECO_COUNT_FAULT_DIR)
	mkdir -p $(ECO_COUNT_FAULT_DIR)
	sed -e 's/^COMPONENTS 24 ;/COMPONENTS 25 ;/' \
	    -e 's/_103_ AO21x1_ASAP7_75t_L /_103_ AO21x2_ASAP7_75t_L /' \
	    -e 's/_107_ XOR2xp5_ASAP7_75t_L + PLACED ( 3000 270 )/_107_ XOR2xp5_ASAP7_75t_L + PLACED ( 3108 270 )/' \
	    -e 's/_108_ NAND3xp33_ASAP7_75t_L + PLACED ( 3000 540 )/_108_ NAND3xp33_ASAP7_75t_SL + PLACED ( 3000 810 )/' \
	    -e 's|^\(    - hold3 .*\)$$|\1\n    - u_slice/data_q\\[4\\]$$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1350 ) FS ;|' \
	    $(ECO_COUNT_CASE) > $(ECO_COUNT_FAULT_DIR)/over_limits.def
	! cmp -s $(ECO_COUNT_CASE) $(ECO_COUNT_FAULT_DIR)/over_limits.def
	$(ECO_COUNT) --level same $(ECO_COUNT_CASE) $(ECO_COUNT_CASE)
	if $(ECO_COUNT) --level fault $(ECO_COUNT_CASE) $(ECO_COUNT_FAULT_DIR)/over_limits.def \
	    > $(ECO_COUNT_FAULT_DIR)/check.log 2>&1; then \
	  cat $(ECO_COUNT_FAULT_DIR)/check.log; echo "eco_count passed an added flop and 2 of 20 cells moved"; exit 1; \
	fi
	cat $(ECO_COUNT_FAULT_DIR)/check.log
	grep -q '^FAIL eco_count fault: 1 cells added of 20 (5.00%), limit 2%$$' $(ECO_COUNT_FAULT_DIR)/check.log
	grep -q '^FAIL eco_count fault: 2 cells moved of 20 (10.00%), limit 5%$$' $(ECO_COUNT_FAULT_DIR)/check.log
	grep -q '^FAIL eco_count fault: 1 flops added, limit 0$$' $(ECO_COUNT_FAULT_DIR)/check.log
	@echo "eco_count rejected the copy with a new flop and moved cells"
