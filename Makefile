# ============================================================================
# Makefile    magnesite-SISO implementation flow
# ============================================================================

THREADS  ?= 8
CORNERS  ?= SS TT FF

export THREADS
export TMPDIR := /tmp

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENDB    := openroad -no_init -no_splash -python -exit
STAMP     := python3 flow/stamp.py

TILE      := build/siso_tile
TOP       := build/magnesite_siso

TILE_FILES  ?= $(shell python3 flow/design_files.py designs/siso_tile.json files)
TOP_FILES   ?= $(shell python3 flow/design_files.py designs/magnesite_siso.json files)
PERIOD_PS   := $(shell python3 flow/design_files.py designs/siso_tile.json period_ps)

LOADING     := flow/platform.tcl flow/load.tcl
CONSTRAINTS := flow/constraints/func.sdc flow/constraints/shift.sdc
TILE_SDC    := $(CONSTRAINTS) flow/constraints/siso_tile.sdc
TOP_SDC     := $(CONSTRAINTS) flow/constraints/magnesite_siso.sdc

.DELETE_ON_ERROR:
.PHONY: FORCE synth-tile floorplan-tile place-tile abstract-tile \
        synth-top floorplan-top place-top early check-floorplan signoff ci \
        stitch-tile stitch-top cts-tile route-tile gds-tile cts-top route-top gds-top

# ============================================================================
# siso_tile
# ============================================================================

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb
stitch-tile: $(TILE)/stitch.odb
abstract-tile: $(TILE)/siso_tile.lef $(foreach corner,$(CORNERS),$(TILE)/siso_tile_$(corner).lib)

$(TILE)/synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_FILES) flow/synth.tcl flow/platform.tcl value:$(PERIOD_PS)

$(TILE)/synth.v: $(TILE)/synth.stamp
	DESIGN=siso_tile OUT=$(TILE) CLOCK_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(TILE_FILES)" \
	    BLACKBOXES="" yosys -c flow/synth.tcl > $(TILE)/synth.log 2>&1 || (tail -20 $(TILE)/synth.log; exit 1)
	mv $(TILE)/synth_partial.v $@
	@grep -E "cells$$|Chip area" $(TILE)/synth_stat.txt

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	@$(STAMP) $@ $(TILE)/synth.v flow/tile_floorplan.tcl flow/tile_pins.py flow/scan_swap.py $(LOADING)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	LEVEL=siso_tile $(OPENROAD) flow/tile_floorplan.tcl > $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	$(OPENDB) flow/tile_pins.py $(TILE)/floorplan_grid.odb $(TILE)/floorplan_pins.odb >> $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	$(OPENDB) flow/scan_swap.py $(TILE)/floorplan_pins.odb $@ >> $(TILE)/floorplan.log 2>&1 || (tail -20 $(TILE)/floorplan.log; exit 1)
	@cat $(TILE)/floorplan.rpt

$(TILE)/place.stamp: $(TILE)/floorplan.odb FORCE
	@$(STAMP) $@ $(TILE)/floorplan.odb flow/place.tcl $(LOADING) $(TILE_SDC)

$(TILE)/place.odb: $(TILE)/place.stamp
	LEVEL=siso_tile $(OPENROAD) flow/place.tcl > $(TILE)/place.log 2>&1 || (tail -20 $(TILE)/place.log; exit 1)
	@cat $(TILE)/place.rpt

$(TILE)/stitch.stamp: $(TILE)/place.odb FORCE
	@$(STAMP) $@ $(TILE)/place.odb flow/scan_stitch.py

$(TILE)/stitch.odb: $(TILE)/stitch.stamp
	$(OPENDB) flow/scan_stitch.py $(TILE)/place.odb $@ > $(TILE)/stitch.log 2>&1 || (tail -20 $(TILE)/stitch.log; exit 1)
	@tail -1 $(TILE)/stitch.log

# Views for the top, from the placed and stitched tile, one corner a session
$(TILE)/abstract.stamp: $(TILE)/stitch.odb FORCE
	@$(STAMP) $@ $(TILE)/stitch.odb flow/abstract.tcl $(LOADING) $(TILE_SDC)

$(TILE)/siso_tile.lef: $(TILE)/abstract.stamp
	LEVEL=siso_tile CORNER=SS VIEW=lef $(OPENROAD) flow/abstract.tcl > $(TILE)/abstract_lef.log 2>&1 || (tail -20 $(TILE)/abstract_lef.log; exit 1)

$(TILE)/siso_tile_%.lib: $(TILE)/abstract.stamp
	LEVEL=siso_tile CORNER=$* VIEW=lib $(OPENROAD) flow/abstract.tcl > $(TILE)/abstract_$*.log 2>&1 || (tail -20 $(TILE)/abstract_$*.log; exit 1)

# ============================================================================
# magnesite_siso
# ============================================================================

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
stitch-top: $(TOP)/stitch.odb

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_FILES) flow/synth.tcl flow/platform.tcl value:$(PERIOD_PS)

$(TOP)/synth.v: $(TOP)/synth.stamp
	DESIGN=magnesite_siso OUT=$(TOP) CLOCK_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(TOP_FILES)" \
	    BLACKBOXES="siso_tile" yosys -c flow/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)
	mv $(TOP)/synth_partial.v $@
	@grep -E "cells$$|Chip area" $(TOP)/synth_stat.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE)/siso_tile.lef FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(TILE)/siso_tile.lef flow/top_floorplan.tcl flow/top_macros.py \
	    flow/top_grid.tcl flow/scan_swap.py $(LOADING)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	LEVEL=magnesite_siso $(OPENROAD) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	$(OPENDB) flow/top_macros.py $(TOP)/floorplan_die.odb $(TOP)/floorplan_macros.odb >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	LEVEL=magnesite_siso $(OPENROAD) flow/top_grid.tcl >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	$(OPENDB) flow/scan_swap.py $(TOP)/floorplan_grid.odb $@ >> $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)
	@cat $(TOP)/floorplan.rpt

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(TILE)/siso_tile_SS.lib FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TILE)/siso_tile_SS.lib flow/place.tcl $(LOADING) $(TOP_SDC)

$(TOP)/place.odb: $(TOP)/place.stamp
	LEVEL=magnesite_siso $(OPENROAD) flow/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)
	@cat $(TOP)/place.rpt

$(TOP)/stitch.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/scan_stitch.py

$(TOP)/stitch.odb: $(TOP)/stitch.stamp
	$(OPENDB) flow/scan_stitch.py $(TOP)/place.odb $@ > $(TOP)/stitch.log 2>&1 || (tail -20 $(TOP)/stitch.log; exit 1)
	@tail -1 $(TOP)/stitch.log

# ============================================================================
# Checks
# ============================================================================

# Constraints and taps before routing: the placed tile, the top's netlist
early: $(TILE)/stitch.odb abstract-tile $(TOP)/synth.v
	signoff run signoff/siso_tile.toml --early $(TILE)/stitch.odb
	signoff run signoff/magnesite_siso.toml --early $(TOP)/synth.v

check-floorplan: $(TILE)/stitch.odb
	$(OPENDB) flow/check_floorplan.py siso_tile $(TILE)/stitch.odb
	@if [ -f $(TOP)/stitch.odb ]; then $(OPENDB) flow/check_floorplan.py magnesite_siso $(TOP)/stitch.odb; \
	else echo "check-floorplan: magnesite_siso is not stitched, so only siso_tile was checked"; fi

ci:
	bash flow/ci_checks.sh

# ============================================================================
# Later stages
# ============================================================================

# Clock tree, routing, final views and GDS are not built yet. Their targets
# fail, so that no run reads as complete.
cts-tile route-tile gds-tile cts-top route-top gds-top:
	@echo "$@: this stage is not implemented yet" >&2; exit 1

signoff: $(TILE)/stitch.odb abstract-tile $(TOP)/stitch.odb
	signoff run signoff/siso_tile.toml --only lock,design,bench
	signoff run signoff/magnesite_siso.toml --only lock,design,bench
	signoff run signoff/siso_tile.toml --early $(TILE)/stitch.odb
	signoff run signoff/magnesite_siso.toml --early $(TOP)/stitch.odb
	$(MAKE) gds-tile gds-top
	signoff run signoff/siso_tile.toml
	signoff run signoff/magnesite_siso.toml
