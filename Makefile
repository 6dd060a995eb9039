# build/ may be a link to a cache folder; every rule writes below it
BUILD ?= build
export BUILD

NUM_CORES ?= 8
export NUM_CORES

.PHONY: all cases bench check signoff clean

all: tile trunk

include model/model.mk
include flow/tile/tile.mk
include flow/trunk/trunk.mk
include signoff/signoff.mk
include flow/lib/checks.mk
include flow/lib/scan_sim.mk
include flow/lib/ir.mk
include flow/lib/eco.mk
include flow/lib/views.mk

clean:
	rm -rf $(BUILD)/*
