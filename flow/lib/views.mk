# Hand-off views of both revisions under $(BUILD)/views, never committed:
# GDS, LEF abstract, Liberty for each corner written one corner a session
# from the constraints without the port driver and with the derates moved
# into its input constraints, final netlist, the sign-off
# run's SPEF for each corner, and the constraints of each mode as plain SDC.
# The SPEF comes from the sign-off run of the same database, which make
# signoff runs first.
VIEWS_DIR = $(abspath $(BUILD))/views
VIEW_CORNERS = slow typical fast
VIEW_SPEF_CORNERS = SS TT FF

.PHONY: views views-base views-eco

views: views-base views-eco

# $(1) revision, $(2) level, $(3) design, $(4) results folder, $(5) sign-off
# run, $(6) constraints, $(7) tile views that the level reads, $(8) period
define view_rules
views-$(1): $(VIEWS_DIR)/$(1)/$(2)/$(3).gds

$(VIEWS_DIR)/$(1)/$(2)/$(3).gds: $(4)/6_final.odb $(5)/report.json \
    flow/lib/block_abstract.tcl flow/lib/abstract_ocv.tcl flow/lib/mode_sdc.tcl $(if $(7),$(7)/npu_tile_slow.lib)
	rm -rf $(VIEWS_DIR)/$(1)/$(2)
	mkdir -p $(VIEWS_DIR)/$(1)/$(2)
	for corner in $(VIEW_CORNERS); do \
	  case $$$$corner in slow) kit=SS;; fast) kit=FF;; *) kit=TT;; esac; \
	  ABSTRACT_ODB=$(4)/6_final.odb ABSTRACT_SDC=$(abspath $(6)) \
	  ABSTRACT_LIBS="$$$$(echo $(call asap7_corner_libs,@KIT@) | sed "s/@KIT@/$$$$kit/g") $(if $(7),$(7)/npu_tile_$$$$corner.lib)" \
	  ABSTRACT_CORNER=$$$$corner ABSTRACT_SPEF=$(abspath $(5))/parasitics/$$$$kit.spef ABSTRACT_OUT=$(VIEWS_DIR)/$(1)/$(2) \
	  ABSTRACT_CLOCK_TREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(8) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/block_abstract.tcl \
	    > $(VIEWS_DIR)/$(1)/$(2)/abstract_$$$$corner.log 2>&1 || exit 1; \
	  ABSTRACT_ODB=$(4)/6_final.odb ABSTRACT_SDC=$(abspath $(6)) \
	  ABSTRACT_LIBS="$$$$(echo $(call asap7_corner_libs,@KIT@) | sed "s/@KIT@/$$$$kit/g") $(if $(7),$(7)/npu_tile_$$$$corner.lib)" \
	  ABSTRACT_CORNER=$$$$corner ABSTRACT_SPEF=$(abspath $(5))/parasitics/$$$$kit.spef ABSTRACT_OUT=$(VIEWS_DIR)/$(1)/$(2) \
	  ABSTRACT_CLOCK_TREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(8) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/lib/abstract_ocv.tcl \
	    > $(VIEWS_DIR)/$(1)/$(2)/ocv_$$$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  MODE_SDC_ODB=$(4)/6_final.odb MODE_SDC_SOURCE=$(abspath $(6)) MODE_SDC_MODE=$$$$mode \
	  MODE_SDC_LIBS="$$$$(echo $(call asap7_corner_libs,SS)) $(if $(7),$(7)/npu_tile_slow.lib)" \
	  MODE_SDC_OUT=$(VIEWS_DIR)/$(1)/$(2)/$(3)_$$$$mode.sdc $(8) \
	  openroad -exit -no_init flow/lib/mode_sdc.tcl > $(VIEWS_DIR)/$(1)/$(2)/sdc_$$$$mode.log 2>&1 || exit 1; \
	done
	for corner in $(VIEW_SPEF_CORNERS); do \
	  cp $(5)/parasitics/$$$$corner.spef $(VIEWS_DIR)/$(1)/$(2)/$(3)_$$$$corner.spef || exit 1; \
	done
	cp $(4)/6_final.v $(VIEWS_DIR)/$(1)/$(2)/$(3).v
	cp $(4)/6_final.gds $$@
endef

$(eval $(call view_rules,base,tile,npu_tile,$(TILE_FINAL_RESULTS),$(SIGNOFF_TILE_OUT),constraints/tile.sdc,,))
$(eval $(call view_rules,base,trunk,npu_trunk,$(TRUNK_WORK)/results/asap7/trunk/repair,$(SIGNOFF_TRUNK_OUT),constraints/trunk.sdc,$(TRUNK_SIGNOFF_VIEWS),))
$(eval $(call view_rules,eco,tile,npu_tile,$(TILE_WORK)/results/asap7/npu_tile/eco,$(SIGNOFF_TILE_ECO_OUT),constraints/tile.sdc,,CORE_CLK_PERIOD=$(ECO_PERIOD)))
$(eval $(call view_rules,eco,trunk,npu_trunk,$(TRUNK_WORK)/results/asap7/trunk/eco,$(SIGNOFF_TRUNK_ECO_OUT),constraints/trunk.sdc,$(TRUNK_WORK)/tile_eco,CORE_CLK_PERIOD=$(ECO_PERIOD)))
