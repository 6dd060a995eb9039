PYTHON ?= python3
CHECKS_BUILD ?= $(BUILD)/checks

.PHONY: xprop xprop-fault vt-share vt-share-tile vt-share-trunk vt-share-fault

# four-state reset run of the trunk in icarus
XPROP_TIMEOUT ?= 120
XPROP_FAULT_PATCH = tests/faults/xprop_status_due_reset.patch
XPROP_FAULT_DIR = $(CHECKS_BUILD)/xprop-fault

xprop:
	tests/xprop/run.sh rtl $(CHECKS_BUILD)/xprop $(XPROP_TIMEOUT)

# The copy's status word flag has no reset, so fout_valid turns unknown when
# the frame reaches the output stage. A pass here is a fault of the check.
xprop-fault:
	rm -rf $(XPROP_FAULT_DIR)
	mkdir -p $(XPROP_FAULT_DIR)/copy
	cp -r rtl $(XPROP_FAULT_DIR)/copy/rtl
	patch -s -p1 -d $(XPROP_FAULT_DIR)/copy < $(XPROP_FAULT_PATCH)
	! diff -q -r rtl $(XPROP_FAULT_DIR)/copy/rtl > /dev/null
	if tests/xprop/run.sh $(XPROP_FAULT_DIR)/copy/rtl $(XPROP_FAULT_DIR)/run $(XPROP_TIMEOUT) \
	    > $(XPROP_FAULT_DIR)/check.log 2>&1; then \
	  cat $(XPROP_FAULT_DIR)/check.log; echo "xprop passed a trunk without the status flag's reset"; exit 1; \
	fi
	grep '^FAIL xprop: fout_valid is x in core_clk cycle [0-9]* after reset$$' $(XPROP_FAULT_DIR)/check.log
	grep -q '^xprop: FAIL' $(XPROP_FAULT_DIR)/check.log
	@echo "xprop rejected the trunk copy without the status flag's reset"

# slvt share of each level's netlist
VT_SHARE_LIMIT ?= 32
VT_SHARE_TILE_NETLIST ?= $(BUILD)/tile/results/asap7/npu_tile/base/1_2_yosys.v
VT_SHARE_TRUNK_NETLIST ?= $(BUILD)/trunk/results/asap7/trunk/base/1_2_yosys.v
VT_SHARE_FAULT_CASE = tests/cases/vt_share/too_many_slvt.v

vt-share: vt-share-tile vt-share-trunk

vt-share-tile:
	$(PYTHON) scripts/vt_share.py --level tile --top npu_tile --limit $(VT_SHARE_LIMIT) $(VT_SHARE_TILE_NETLIST)

vt-share-trunk:
	$(PYTHON) scripts/vt_share.py --level trunk --top npu_trunk --limit $(VT_SHARE_LIMIT) $(VT_SHARE_TRUNK_NETLIST)

# 4 of the case's 7 standard cells are SLVT, so a pass here is a fault of the check
vt-share-fault:
	mkdir -p $(CHECKS_BUILD)
	if $(PYTHON) scripts/vt_share.py --level fault $(VT_SHARE_FAULT_CASE) > $(CHECKS_BUILD)/vt-share-fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/vt-share-fault.log; echo "vt_share passed a netlist with 4 of 7 cells SLVT"; exit 1; \
	fi
	cat $(CHECKS_BUILD)/vt-share-fault.log
	grep -q '^FAIL vt_share fault: 4 of 7 standard cells are SLVT (57.14%), limit 32%$$' $(CHECKS_BUILD)/vt-share-fault.log
	@echo "vt_share rejected the case with too many SLVT cells"
