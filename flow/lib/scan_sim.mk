PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= $(BUILD)/scan
SCAN_TIMEOUT ?= 300
SCAN_LOGIC ?= held

# function only, so the typical corner
SCAN_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT SLVT RVT, \
  $(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(SCAN_NLDM)/fakeram_256x128.lib

# The newest database of each level, the repair round's included, or a
# netlist given on the command line. A later stage left over from an
# earlier run is older than the stage that the flow wrote last.
SCAN_STAGES = 6_final 5_route 4_cts 3_place 3_3_place_gp
scan_databases = $(wildcard $(foreach stage,$(SCAN_STAGES),$(1)/$(stage).odb) $(dir $(1))repair/6_final.odb)
scan_latest = $(if $(call scan_databases,$(1)),$(firstword $(shell ls -t $(call scan_databases,$(1)))),$(1)/3_place.odb)
SCAN_TILE_RESULTS ?= $(BUILD)/tile/results/asap7/npu_tile/base
SCAN_TRUNK_RESULTS ?= $(BUILD)/trunk/results/asap7/trunk/base
SCAN_TILE_DESIGN ?= $(call scan_latest,$(SCAN_TILE_RESULTS))
SCAN_TRUNK_DESIGN ?= $(call scan_latest,$(SCAN_TRUNK_RESULTS))
SCAN_TILE_CHAINS ?= $(SCAN_TILE_RESULTS)/scan_chains.txt

SCAN_RUN = $(PYTHON) tests/scan/scan_sim.py --liberty $(SCAN_LIBERTY) --logic $(SCAN_LOGIC)

.PHONY: scan-sim-tile scan-sim-tile-fault scan-sim-trunk

scan-sim-tile:
	$(SCAN_RUN) --name tile --top npu_tile --design $(SCAN_TILE_DESIGN) \
	  $(if $(SCAN_TILE_CHAINS),--chains $(SCAN_TILE_CHAINS)) --timeout $(SCAN_TIMEOUT) --out $(SCAN_BUILD)/tile

# A link cut, a scan enable tied low and two flops swapped, each in its own
# copy of the tile's netlist. Each copy must fail on its own chain.
scan-sim-tile-fault:
	$(PYTHON) tests/scan/scan_faults.py --liberty $(SCAN_LIBERTY) --logic $(SCAN_LOGIC) --timeout $(SCAN_TIMEOUT) \
	  --name tile-fault --top npu_tile --design $(SCAN_TILE_DESIGN) --chains $(SCAN_TILE_CHAINS) \
	  --out $(SCAN_BUILD)/tile-fault

# The tile's netlist stands in for every npu_tile instance. Chains through
# all eight tiles are eight times as long, with eight times the cells. The
# run took 3,102 s of the earlier 3,600 s with other runs beside it.
SCAN_TRUNK_TIMEOUT ?= 5400

scan-sim-trunk:
	$(SCAN_RUN) --name trunk --top npu_trunk --design $(SCAN_TRUNK_DESIGN) --block $(SCAN_TILE_DESIGN) \
	  --timeout $(SCAN_TRUNK_TIMEOUT) --out $(SCAN_BUILD)/trunk
