SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
OPENROAD ?= openroad
TILE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TRUNK_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

# what ci asks of the benches at every landing
CHECK_ONLY ?= lock,design,bench,mutants,coverage

# databases that ci builds: the tile through global placement, and the
# trunk through global placement on views of that placed tile
TILE_BASE = $(BUILD)/tile/results/asap7/npu_tile/base
TILE_START_ODB ?= $(TILE_BASE)/2_1_floorplan.odb
TILE_PLACED_ODB ?= $(TILE_BASE)/3_3_place_gp.odb
TRUNK_BASE = $(BUILD)/trunk/results/asap7/trunk/base
# the final databases, after each level's repair round
TILE_FINAL = $(BUILD)/tile/results/asap7/npu_tile/repair
TRUNK_FINAL = $(BUILD)/trunk/results/asap7/trunk/repair
TRUNK_PLACED_ODB ?= $(TRUNK_BASE)/3_3_place_gp.odb
TRUNK_EARLY_INPUT ?= $(TRUNK_PLACED_ODB)
CHECK_TILE_STAGE = 3_3_place_gp

.PHONY: bench bench-tile bench-trunk early-tile early-trunk mutants-tile mutants-trunk
.PHONY: signoff signoff-resume signoff-fresh signoff-tile signoff-trunk signoff-tile-eco signoff-trunk-eco signoff-floorplan check check-floorplan check-floorplan-tile
.PHONY: check-floorplan-trunk check-floorplan-fault

# benches on the rtl
bench: bench-tile bench-trunk

bench-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(TILE_SIGNOFF_JOBS) --only $(CHECK_ONLY) --out $(BUILD)/signoff-tile-bench

bench-trunk:
	$(SIGNOFF) run signoff/trunk.toml -j $(TRUNK_SIGNOFF_JOBS) --only $(CHECK_ONLY) --out $(BUILD)/signoff-trunk-bench

mutants-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(TILE_SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff-tile-mutants

mutants-trunk:
	$(SIGNOFF) run signoff/trunk.toml -j $(TRUNK_SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff-trunk-mutants

# constraints and taps before routing
early-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(TILE_SIGNOFF_JOBS) --early $(TILE_PLACED_ODB) --out $(BUILD)/signoff-tile-early

early-trunk:
	$(SIGNOFF) run signoff/trunk.toml -j $(TRUNK_SIGNOFF_JOBS) --early $(TRUNK_EARLY_INPUT) --out $(BUILD)/signoff-trunk-early

# floorplan and scan targets
FLOORPLAN = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py

check-floorplan: check-floorplan-tile check-floorplan-trunk

FLOORPLAN_STAGE ?= placed
TILE_PLACEMENT ?= --global-placement
TRUNK_PLACEMENT ?= --global-placement

check-floorplan-tile:
	$(FLOORPLAN) --stage $(FLOORPLAN_STAGE) --level tile --config flow/tile/config.mk \
	  --start $(TILE_START_ODB) --placed $(TILE_PLACED_ODB) $(TILE_PLACEMENT)

check-floorplan-trunk:
	$(FLOORPLAN) --stage $(FLOORPLAN_STAGE) --level trunk --config flow/trunk/config.mk --placed $(TRUNK_PLACED_ODB) $(TRUNK_PLACEMENT)

# The copy routes the tile up to M7, drops the west and east keep-outs and
# goes back to the earlier outline. The check must reject all three, so a
# pass here is a fault of the check.
FAULT_DIR = $(BUILD)/floorplan-fault

check-floorplan-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed -e 's/^\(export *\)\?MAX_ROUTING_LAYER *?\?= *.*/export MAX_ROUTING_LAYER = M7/' \
	    -e 's/^\(export *\)\?MACRO_ROWS_HALO_X *?\?= *.*/export MACRO_ROWS_HALO_X = 0/' \
	    -e 's/^\(export *\)\?DIE_AREA *?\?= *.*/export DIE_AREA = 0 0 99.468 356.4/' \
	    flow/tile/config.mk > $(FAULT_DIR)/config.mk
	! cmp -s flow/tile/config.mk $(FAULT_DIR)/config.mk
	if $(FLOORPLAN) --stage $(FLOORPLAN_STAGE) --level tile --config $(FAULT_DIR)/config.mk \
	    --start $(TILE_START_ODB) --placed $(TILE_PLACED_ODB) $(TILE_PLACEMENT) --pending /dev/null \
	    > $(FAULT_DIR)/check.log 2>&1; then \
	  cat $(FAULT_DIR)/check.log; echo "check_floorplan passed a wrong setting"; exit 1; \
	fi
	grep -q '^FAIL  *routing_layers .*MAX_ROUTING_LAYER is M7' $(FAULT_DIR)/check.log
	grep -q '^FAIL  *keepouts .*MACRO_ROWS_HALO_X 0' $(FAULT_DIR)/check.log
	grep -q '^FAIL  *outline .*DIE_AREA = 0 0 99.468 356.4, the plan has 0 0 88.56 401.22' $(FAULT_DIR)/check.log
	@echo "check_floorplan rejected the wrong settings copy"

# The whole sign-off. Every level is rebuilt from an empty build folder to
# GDS, the command runs on each level, and then the project's own scripts
# and their faults. Each step runs even after another failed, except a step
# whose flow results are missing, and the run fails at the end if any step
# failed. One line per step goes to the summary.
SIGNOFF_TILE_OUT ?= $(BUILD)/signoff/tile
SIGNOFF_TRUNK_OUT ?= $(BUILD)/signoff/trunk
SIGNOFF_TILE_ECO_OUT ?= $(BUILD)/signoff/tile_eco
SIGNOFF_TRUNK_ECO_OUT ?= $(BUILD)/signoff/trunk_eco
SIGNOFF_DIR = $(BUILD)/signoff-steps
# steps side by side: on 15 cores, the trunk's flow beside the tile's sign-off
SIGNOFF_PARALLEL ?= 2
SIGNOFF_SUMMARY = $(BUILD)/signoff-summary.txt
SIGNOFF_STEPS = signoff-fresh tile-repair tile-views trunk-repair signoff-tile signoff-trunk \
  flat-timing port-clocks ir-tiles scan-sim-tile scan-sim-trunk xprop vt-share-tile vt-share-trunk signoff-floorplan \
  flat-timing-fault port-clocks-fault ir-tiles-fault scan-sim-tile-fault xprop-fault vt-share-fault check-floorplan-fault \
  tile-eco trunk-eco-views trunk-eco signoff-tile-eco signoff-trunk-eco eco-rounds-tile eco-rounds-trunk \
  eco-count-tile eco-count-trunk eco-count-fault flat-timing-eco port-clocks-eco ir-tiles-eco \
  vt-share-tile-eco vt-share-trunk-eco scan-sim-tile-eco scan-sim-trunk-eco views

# A step waits for the steps whose results it reads. After a flow step it
# is not run when that failed; after a sign-off run it runs whatever the
# verdict, because the run's layout and parasitics are still written.
$(SIGNOFF_DIR)/tile-repair.step: $(SIGNOFF_DIR)/signoff-fresh.step
$(SIGNOFF_DIR)/tile-views.step: $(SIGNOFF_DIR)/tile-repair.step
$(SIGNOFF_DIR)/trunk-repair.step: $(SIGNOFF_DIR)/tile-views.step
$(SIGNOFF_DIR)/signoff-tile.step $(SIGNOFF_DIR)/scan-sim-tile.step: $(SIGNOFF_DIR)/tile-repair.step
$(SIGNOFF_DIR)/scan-sim-tile-fault.step $(SIGNOFF_DIR)/check-floorplan-fault.step: $(SIGNOFF_DIR)/tile-repair.step
$(SIGNOFF_DIR)/signoff-trunk.step $(SIGNOFF_DIR)/scan-sim-trunk.step: $(SIGNOFF_DIR)/trunk-repair.step
$(SIGNOFF_DIR)/signoff-floorplan.step: $(SIGNOFF_DIR)/trunk-repair.step
$(SIGNOFF_DIR)/vt-share-tile.step: | $(SIGNOFF_DIR)/signoff-tile.step
$(SIGNOFF_DIR)/vt-share-trunk.step: | $(SIGNOFF_DIR)/signoff-trunk.step
$(SIGNOFF_DIR)/flat-timing.step $(SIGNOFF_DIR)/port-clocks.step: | $(SIGNOFF_DIR)/signoff-tile.step $(SIGNOFF_DIR)/signoff-trunk.step
$(SIGNOFF_DIR)/flat-timing-fault.step $(SIGNOFF_DIR)/port-clocks-fault.step: | $(SIGNOFF_DIR)/signoff-tile.step $(SIGNOFF_DIR)/signoff-trunk.step
$(SIGNOFF_DIR)/ir-tiles.step $(SIGNOFF_DIR)/ir-tiles-fault.step: | $(SIGNOFF_DIR)/signoff-trunk.step
$(SIGNOFF_DIR)/xprop.step $(SIGNOFF_DIR)/xprop-fault.step $(SIGNOFF_DIR)/vt-share-fault.step: | $(SIGNOFF_DIR)/signoff-fresh.step

# the ECO revision starts from the repaired base and its sign-off runs
$(SIGNOFF_DIR)/tile-eco.step: $(SIGNOFF_DIR)/tile-repair.step | $(SIGNOFF_DIR)/signoff-tile.step
$(SIGNOFF_DIR)/trunk-eco-views.step: $(SIGNOFF_DIR)/tile-eco.step
$(SIGNOFF_DIR)/trunk-eco.step: $(SIGNOFF_DIR)/trunk-eco-views.step $(SIGNOFF_DIR)/trunk-repair.step | $(SIGNOFF_DIR)/signoff-trunk.step
$(SIGNOFF_DIR)/signoff-tile-eco.step $(SIGNOFF_DIR)/eco-count-tile.step: $(SIGNOFF_DIR)/tile-eco.step
$(SIGNOFF_DIR)/signoff-trunk-eco.step $(SIGNOFF_DIR)/eco-count-trunk.step: $(SIGNOFF_DIR)/trunk-eco.step
$(SIGNOFF_DIR)/eco-rounds-tile.step: $(SIGNOFF_DIR)/tile-eco.step | $(SIGNOFF_DIR)/signoff-tile-eco.step
$(SIGNOFF_DIR)/eco-rounds-trunk.step: $(SIGNOFF_DIR)/trunk-eco.step | $(SIGNOFF_DIR)/signoff-trunk-eco.step
$(SIGNOFF_DIR)/scan-sim-tile-eco.step: $(SIGNOFF_DIR)/tile-eco.step
$(SIGNOFF_DIR)/scan-sim-trunk-eco.step: $(SIGNOFF_DIR)/trunk-eco.step
$(SIGNOFF_DIR)/vt-share-tile-eco.step: | $(SIGNOFF_DIR)/signoff-tile-eco.step
$(SIGNOFF_DIR)/vt-share-trunk-eco.step $(SIGNOFF_DIR)/ir-tiles-eco.step: | $(SIGNOFF_DIR)/signoff-trunk-eco.step
$(SIGNOFF_DIR)/flat-timing-eco.step $(SIGNOFF_DIR)/port-clocks-eco.step: | $(SIGNOFF_DIR)/signoff-tile-eco.step $(SIGNOFF_DIR)/signoff-trunk-eco.step
$(SIGNOFF_DIR)/views.step: | $(SIGNOFF_DIR)/signoff-tile.step $(SIGNOFF_DIR)/signoff-trunk.step \
  $(SIGNOFF_DIR)/signoff-tile-eco.step $(SIGNOFF_DIR)/signoff-trunk-eco.step

SIGNOFF_ARGS_vt-share-tile = VT_SHARE_TILE_NETLIST=$(SIGNOFF_TILE_OUT)/layout/final.v
SIGNOFF_ARGS_vt-share-trunk = VT_SHARE_TRUNK_NETLIST=$(SIGNOFF_TRUNK_OUT)/layout/final.v

# the own checks again on the ECO revision's layouts, at its period
ECO_CHECK_PERIOD = CORE_CLK_PERIOD=$(ECO_PERIOD)
SIGNOFF_ARGS_flat-timing-eco = FLAT_TILE_RUN=$(SIGNOFF_TILE_ECO_OUT) FLAT_TRUNK_RUN=$(SIGNOFF_TRUNK_ECO_OUT) \
  FLAT_BUILD=$(CHECKS_BUILD)/flat-eco $(ECO_CHECK_PERIOD)
SIGNOFF_ARGS_port-clocks-eco = PORT_TILE_RUN=$(SIGNOFF_TILE_ECO_OUT) PORT_TRUNK_RUN=$(SIGNOFF_TRUNK_ECO_OUT) \
  PORT_TILE_VIEWS=$(TRUNK_ECO_VIEWS) PORT_BUILD=$(CHECKS_BUILD)/port-clocks-eco $(ECO_CHECK_PERIOD)
SIGNOFF_ARGS_ir-tiles-eco = IR_TILES_RUN=$(SIGNOFF_TRUNK_ECO_OUT) IR_TILES_WORK=$(CHECKS_BUILD)/ir-tiles-eco
SIGNOFF_ARGS_vt-share-tile-eco = VT_SHARE_TILE_NETLIST=$(SIGNOFF_TILE_ECO_OUT)/layout/final.v
SIGNOFF_ARGS_vt-share-trunk-eco = VT_SHARE_TRUNK_NETLIST=$(SIGNOFF_TRUNK_ECO_OUT)/layout/final.v
SIGNOFF_ARGS_scan-sim-tile-eco = SCAN_TILE_DESIGN=$(TILE_ECO_RESULTS)/6_final.odb SCAN_BUILD=$(BUILD)/scan-eco
SIGNOFF_ARGS_scan-sim-trunk-eco = SCAN_TILE_DESIGN=$(TILE_ECO_RESULTS)/6_final.odb \
  SCAN_TRUNK_DESIGN=$(TRUNK_ECO_RESULTS)/6_final.odb SCAN_BUILD=$(BUILD)/scan-eco

.PHONY: flat-timing-eco port-clocks-eco ir-tiles-eco vt-share-tile-eco vt-share-trunk-eco scan-sim-tile-eco scan-sim-trunk-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(SIGNOFF_ARGS_flat-timing-eco)

port-clocks-eco:
	$(MAKE) --no-print-directory port-clocks $(SIGNOFF_ARGS_port-clocks-eco)

ir-tiles-eco:
	$(MAKE) --no-print-directory ir-tiles $(SIGNOFF_ARGS_ir-tiles-eco)

vt-share-tile-eco:
	$(MAKE) --no-print-directory vt-share-tile $(SIGNOFF_ARGS_vt-share-tile-eco)

vt-share-trunk-eco:
	$(MAKE) --no-print-directory vt-share-trunk $(SIGNOFF_ARGS_vt-share-trunk-eco)

scan-sim-tile-eco:
	$(MAKE) --no-print-directory scan-sim-tile $(SIGNOFF_ARGS_scan-sim-tile-eco)

scan-sim-trunk-eco:
	$(MAKE) --no-print-directory scan-sim-trunk $(SIGNOFF_ARGS_scan-sim-trunk-eco)

define signoff_steps
	@mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(patsubst %,$(SIGNOFF_DIR)/%.step,$(SIGNOFF_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  set -- $$(cat $(SIGNOFF_DIR)/$$step.step 2>/dev/null || echo fail 0); \
	  if [ "$$1" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(SIGNOFF_SUMMARY); \
	[ $$failed -eq 0 ]
endef

signoff:
	@rm -rf $(SIGNOFF_DIR) $(SIGNOFF_SUMMARY)
	$(signoff_steps)

# The whole chain takes longer than a machine stays up. After a stop, the
# steps that passed keep their verdicts, and the others run again from the
# flow stages that they had finished. In a new checkout of the same commit,
# set every file's date to the commit's first, or make rebuilds it all.
signoff-resume:
	@for step in $(SIGNOFF_STEPS); do \
	  grep -qs '^pass' $(SIGNOFF_DIR)/$$step.step || rm -f $(SIGNOFF_DIR)/$$step.step; \
	done
	@sed -i '/^fail /d; / passed, .* failed$$/d' $(SIGNOFF_SUMMARY) 2>/dev/null || true
	$(signoff_steps)

# the step's verdict line: the command's, its first failure, or its last line
$(SIGNOFF_DIR)/%.step:
	@mkdir -p $(SIGNOFF_DIR)
	@start=$$(date +%s); \
	if $(if $^,grep -qs '^fail' $^,false); then \
	  echo "not run: $(if $^,$$(grep -ls '^fail' $^ | xargs -n1 basename | sed 's/\.step$$//')) failed" > $(SIGNOFF_DIR)/$*.log; \
	  status=fail; \
	elif $(MAKE) -j1 --no-print-directory $* $(SIGNOFF_ARGS_$*) > $(SIGNOFF_DIR)/$*.log 2>&1; then \
	  status=pass; \
	else \
	  status=fail; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $@; \
	detail=$$(grep -E '^SIGNOFF |^not run:' $(SIGNOFF_DIR)/$*.log | tail -n 1); \
	[ -n "$$detail" ] || [ $$status = pass ] || detail=$$(grep -E '^FAIL' $(SIGNOFF_DIR)/$*.log | head -n 1); \
	[ -n "$$detail" ] || detail=$$(grep -vE '^make(\[[0-9]+\])?: |^\s*$$' $(SIGNOFF_DIR)/$*.log | tail -n 1); \
	[ -n "$$detail" ] || detail=$$(tail -n 1 $(SIGNOFF_DIR)/$*.log); \
	printf '%-4s  %-20s %6d s  %s\n' $$status $* $$seconds "$$(echo "$$detail" | cut -c1-160)" | tee -a $(SIGNOFF_SUMMARY)

signoff-fresh:
	@rm -rf $(BUILD)/tile $(BUILD)/trunk $(SIGNOFF_TILE_OUT) $(SIGNOFF_TRUNK_OUT) $(SIGNOFF_TILE_ECO_OUT) $(SIGNOFF_TRUNK_ECO_OUT) $(BUILD)/views
	@echo "removed both levels' builds and sign-off runs"

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=final TILE_PLACEMENT= TRUNK_PLACEMENT= \
	  TILE_PLACED_ODB=$(TILE_FINAL)/6_final.odb TRUNK_PLACED_ODB=$(TRUNK_FINAL)/6_final.odb

# The command ends without an error on an open verdict too, so the step
# fails on any verdict but SIGNOFF PASS.
signoff-tile:
	mkdir -p $(dir $(SIGNOFF_TILE_OUT))
	$(SIGNOFF) run signoff/tile.toml -j $(TILE_SIGNOFF_JOBS) --out $(SIGNOFF_TILE_OUT) > $(SIGNOFF_TILE_OUT).log 2>&1; \
	  status=$$?; cat $(SIGNOFF_TILE_OUT).log; [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_TILE_OUT).log

signoff-trunk: trunk-signoff-views
	mkdir -p $(dir $(SIGNOFF_TRUNK_OUT))
	$(SIGNOFF) run signoff/trunk.toml -j $(TRUNK_SIGNOFF_JOBS) --out $(SIGNOFF_TRUNK_OUT) > $(SIGNOFF_TRUNK_OUT).log 2>&1; \
	  status=$$?; cat $(SIGNOFF_TRUNK_OUT).log; [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_TRUNK_OUT).log

signoff-tile-eco:
	mkdir -p $(dir $(SIGNOFF_TILE_ECO_OUT))
	$(SIGNOFF) run signoff/tile_eco.toml -j $(TILE_SIGNOFF_JOBS) --out $(SIGNOFF_TILE_ECO_OUT) > $(SIGNOFF_TILE_ECO_OUT).log 2>&1; \
	  status=$$?; cat $(SIGNOFF_TILE_ECO_OUT).log; [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_TILE_ECO_OUT).log

signoff-trunk-eco: trunk-eco-views
	mkdir -p $(dir $(SIGNOFF_TRUNK_ECO_OUT))
	$(SIGNOFF) run signoff/trunk_eco.toml -j $(TRUNK_SIGNOFF_JOBS) --out $(SIGNOFF_TRUNK_ECO_OUT) > $(SIGNOFF_TRUNK_ECO_OUT).log 2>&1; \
	  status=$$?; cat $(SIGNOFF_TRUNK_ECO_OUT).log; [ $$status -eq 0 ] && grep -q '^SIGNOFF PASS' $(SIGNOFF_TRUNK_ECO_OUT).log

# Every ECO round's own database is proved equivalent to the frozen RTL and
# held to the frozen table, each in a run of its own, as the final layout is
# by the full runs above.
.PHONY: eco-rounds-tile eco-rounds-trunk
eco-rounds-tile:
	set -e; for round in $(TILE_ECO_ROUNDS); do \
	  out=$(BUILD)/signoff/tile_eco_$$round; mkdir -p $$(dirname $$out); \
	  $(SIGNOFF) run signoff/tile_eco.toml -j $(TILE_SIGNOFF_JOBS) -D database=eco_$$round --only equiv,frozen --out $$out > $$out.log 2>&1 || true; \
	  cat $$out.log; grep -q '^SIGNOFF PARTIAL' $$out.log; ! grep -q '^FAIL' $$out.log; \
	done

eco-rounds-trunk:
	set -e; for round in $(TRUNK_ECO_ROUNDS); do \
	  out=$(BUILD)/signoff/trunk_eco_$$round; mkdir -p $$(dirname $$out); \
	  $(SIGNOFF) run signoff/trunk_eco.toml -j $(TRUNK_SIGNOFF_JOBS) -D database=eco_$$round --only equiv,frozen --out $$out > $$out.log 2>&1 || true; \
	  cat $$out.log; grep -q '^SIGNOFF PARTIAL' $$out.log; ! grep -q '^FAIL' $$out.log; \
	done

# ci steps
CHECK_DIR = $(BUILD)/check
CHECK_STEPS = bench-tile bench-trunk cases-check tile-place tile-gp-check early-tile \
              check-floorplan-tile check-floorplan-fault trunk-place early-trunk check-floorplan-trunk
CHECK_JOBS ?= 8

$(CHECK_DIR)/tile-gp-check.step $(CHECK_DIR)/early-tile.step: $(CHECK_DIR)/tile-place.step
$(CHECK_DIR)/check-floorplan-tile.step $(CHECK_DIR)/check-floorplan-fault.step: $(CHECK_DIR)/tile-place.step
$(CHECK_DIR)/trunk-place.step: $(CHECK_DIR)/tile-place.step
$(CHECK_DIR)/early-trunk.step $(CHECK_DIR)/check-floorplan-trunk.step: $(CHECK_DIR)/trunk-place.step

# 15 cores: the trunk's mutants are the longest step, so they get 7, the
# tile's benches 4 and each flow 4
STEP_ARGS_bench-tile = TILE_SIGNOFF_JOBS=4
STEP_ARGS_bench-trunk = TRUNK_SIGNOFF_JOBS=7
STEP_ARGS_tile-place = NUM_CORES=4
STEP_ARGS_trunk-place = TILE_STAGE=$(CHECK_TILE_STAGE) NUM_CORES=4

# A step whose prerequisite failed is not run and counts as failed. Each
# step runs serially inside, because the flow's makefiles are not safe
# under -j.
$(CHECK_DIR)/%.step:
	@mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); \
	if $(if $^,grep -qs '^fail' $^,false); then \
	  echo "not run: $(if $^,$$(grep -ls '^fail' $^ | xargs -n1 basename | sed 's/\.step$$//')) failed" > $(CHECK_DIR)/$*.log; \
	  status=fail; \
	elif $(MAKE) -j1 --no-print-directory $* $(STEP_ARGS_$*) > $(CHECK_DIR)/$*.log 2>&1; then \
	  status=pass; \
	else \
	  status=fail; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $@; \
	if [ $$status = fail ]; then \
	  printf '%s\n' "fail  $* ($$seconds s)" "$$(tail -n 30 $(CHECK_DIR)/$*.log | cut -c1-300 | sed 's/^/    /')"; \
	else \
	  echo "pass  $* ($$seconds s)"; \
	fi

check:
	@rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(patsubst %,$(CHECK_DIR)/%.step,$(CHECK_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  set -- $$(cat $(CHECK_DIR)/$$step.step 2>/dev/null || echo fail 0); \
	  grep -h '^SIGNOFF ' $(CHECK_DIR)/$$step.log 2>/dev/null | sed "s/^/$$step: /"; \
	  if [ "$$1" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
