# Angle-of-arrival validator: synthesis, layout and sign-off

include tools/tools.mk

KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
THREADS ?= 8
OUT := build/aoa
RESULTS := $(OUT)/results
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs
STAMPS := $(OUT)/stamps
export KIT THREADS RESULTS REPORTS

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/load.tcl flow/settings.tcl

.PHONY: all synth floorplan grid place route gds placed-def early equiv equiv-routed \
        check-floorplan picture power-sources signoff clean FORCE \
        xcheck scan-shift clock-report selftest ci views
all: gds

# Each stage runs again only when the content of its inputs changes: the
# stamp of a stage holds their checksums and is rewritten only when these
# differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,NAME): run flow/NAME.tcl in the layout tool, with its log.
define stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# synthesis
$(STAMPS)/synth: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(stamp)
$(RESULTS)/synth.v: $(STAMPS)/synth
	@test -n "$(strip $(RTL))" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $(RESULTS)/stages
	$(SYNTHESIS) $@ $(RESULTS)/stages $(REPORTS) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@head -4 $(REPORTS)/synth_results.txt
synth: $(RESULTS)/synth.v

# layout stages, each from the checkpoint of the one before
$(STAMPS)/floorplan: $(RESULTS)/synth.v flow/floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan)

$(STAMPS)/grid: $(RESULTS)/floorplan.odb flow/grid.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/grid.odb: $(STAMPS)/grid
	$(call stage,grid)

$(STAMPS)/scan_swap: $(RESULTS)/grid.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/scan_swap.odb: $(STAMPS)/scan_swap
	$(call stage,scan_swap)

$(STAMPS)/place: $(RESULTS)/scan_swap.odb flow/place.tcl flow/timing.tcl $(SDC) $(COMMON) FORCE
	$(stamp)
$(RESULTS)/place.odb: $(STAMPS)/place
	$(call stage,place)

$(STAMPS)/scan_stitch: $(RESULTS)/place.odb flow/scan_stitch.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call stage,scan_stitch)

$(STAMPS)/repair: $(RESULTS)/scan_stitch.odb flow/repair.tcl flow/timing.tcl $(SDC) $(COMMON) FORCE
	$(stamp)
$(RESULTS)/placed.odb: $(STAMPS)/repair
	$(call stage,repair)
	@cat $(REPORTS)/placed_slack.txt
$(RESULTS)/placed.def: $(RESULTS)/placed.odb

$(STAMPS)/cts: $(RESULTS)/placed.odb flow/cts.tcl flow/timing.tcl $(SDC) $(COMMON) FORCE
	$(stamp)
$(RESULTS)/cts.odb: $(STAMPS)/cts
	$(call stage,cts)

$(STAMPS)/global_route: $(RESULTS)/cts.odb flow/global_route.tcl flow/timing.tcl $(SDC) $(COMMON) FORCE
	$(stamp)
$(RESULTS)/global_route.odb: $(STAMPS)/global_route
	$(call stage,global_route)

$(STAMPS)/detailed_route: $(RESULTS)/global_route.odb flow/detailed_route.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/detailed_route.odb: $(STAMPS)/detailed_route
	$(call stage,detailed_route)

$(STAMPS)/route_repair: $(RESULTS)/detailed_route.odb flow/route_repair.tcl flow/timing.tcl $(SDC) $(COMMON) FORCE
	$(stamp)
$(RESULTS)/route_repair.odb: $(STAMPS)/route_repair
	$(call stage,route_repair)

$(STAMPS)/fill: $(RESULTS)/route_repair.odb flow/fill.tcl $(COMMON) FORCE
	$(stamp)
$(RESULTS)/final.odb: $(STAMPS)/fill
	$(call stage,fill)
$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb

$(STAMPS)/gds: $(RESULTS)/final.def flow/gds.py FORCE
	$(stamp)
$(RESULTS)/final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py $(KIT) $(RESULTS)/final.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

floorplan: $(RESULTS)/floorplan.odb
grid: $(RESULTS)/grid.odb
place: $(RESULTS)/placed.odb
placed-def: $(RESULTS)/placed.def
route: $(RESULTS)/route_repair.odb
gds: $(RESULTS)/final.gds

# hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC
VIEWS := $(OUT)/views
$(STAMPS)/views: $(RESULTS)/final.odb flow/views.tcl $(SDC) FORCE
	$(stamp)
$(VIEWS)/aoa.lef: $(STAMPS)/views $(RESULTS)/final.gds
	@mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/final.gds $(VIEWS)/aoa.gds
	cp $(RESULTS)/final.v $(VIEWS)/aoa.v
	cp constraints/func.sdc constraints/shift.sdc constraints/aoa.sdc $(VIEWS)/
	python3 scripts/pin_order.py $(RESULTS)/final.def $(VIEWS)/aoa_pins.txt
views: $(VIEWS)/aoa.lef

# checks
early: $(RESULTS)/placed.def
	signoff run signoff/aoa.toml --early $(RESULTS)/placed.def

check-floorplan: $(RESULTS)/placed.odb
	$(LAYOUT) scripts/check_floorplan.tcl

equiv: $(RESULTS)/synth.v
	$(EQUIVALENCE) $(OUT)/equiv/synth $(RESULTS)/synth.v $(RESULTS)/stages unstitched $(RTL)

# The routed netlist against the RTL, in two proofs: the synthesized netlist
# equals the RTL, and the routed netlist equals the synthesized one.
equiv-routed: $(RESULTS)/final.v
	$(EQUIVALENCE) $(OUT)/equiv/synth $(RESULTS)/synth.v $(RESULTS)/stages unstitched $(RTL)
	$(EQUIVALENCE_GATES) $(OUT)/equiv/final $(RESULTS)/synth.v $(RESULTS)/final.v

picture: $(RESULTS)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/placed.def IMAGE=$(REPORTS)/placed.png \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

power-sources: $(RESULTS)/grid.odb
	$(LAYOUT) scripts/power_sources.tcl

signoff: $(RESULTS)/final.gds views
	signoff run signoff/aoa.toml
	scripts/xcheck.sh
	scripts/scan_shift.sh $(RESULTS)/final.v
	$(CHECK) scripts/clock_report.tcl

# own checks
xcheck:
	scripts/xcheck.sh

scan-shift: $(RESULTS)/final.v
	scripts/scan_shift.sh $(RESULTS)/final.v

clock-report: $(RESULTS)/cts.odb
	$(CHECK) scripts/clock_report.tcl

selftest: $(RESULTS)/final.v
	scripts/selftest.sh

# every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(OUT)

FORCE:
