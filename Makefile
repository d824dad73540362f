# Angle-of-arrival validator: synthesis, layout and sign-off

include tools/tools.mk

KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
THREADS ?= 8
# threads of the enumeration of undecided cones in a late change's chain,
# and the seconds that the checker has for the link from the second
# synthesis to the reference netlist (the first revision's leaves the same
# points open with 600 s as with 1,800)
CONE_THREADS ?= $(THREADS)
REFERENCE_BUDGET ?= 600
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
        check-floorplan picture placement-picture power-sources signoff signoff-base signoff-eco1 signoff-eco2 checks-base clean FORCE \
        xcheck solver-time scan-shift clock-report selftest ci views
all: gds

# Each stage runs again only when the content of its inputs changes: the
# stamp of a stage holds their checksums and is rewritten only when these
# differ.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
$(REPORTS)/synth_choices.txt: $(RESULTS)/synth.v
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

# Metal and Activ fill, in the GDS alone: the routed database never holds
# it, so a late change edits the unfilled database, streams it, and the fill
# is drawn again. A first fill, drawn as a grounded net on the routed
# database, gives the wires of the paths that the fill would slow most; the
# second fill keeps further from them. Its rectangles also give the layout
# that sign-off times with the fill beside the wires (make fill-timing).
# A revision keeps its fill clear of the previous revision's critical wires
# too, so that its fill changes only near its edits and its own new critical
# wires.
# $(call fill_rules,RESULTS,LOGS,STAMPS,PREVIOUS_RESULTS)
FILL_WORKERS ?= 7
define fill_rules
$(3)/fill_first: $(1)/final.gds flow/fill_gds.py FORCE
	$$(stamp)
$(1)/fill_first.txt: $(3)/fill_first
	@mkdir -p $(2)
	$$(PYTHON_EXE) flow/fill_gds.py $(1)/final.gds --boxes $$@ --workers $$(FILL_WORKERS) \
	  > $(2)/fill_first.log 2>&1 || { tail -20 $(2)/fill_first.log; exit 1; }

$(3)/fill_critical: $(1)/final.odb $(1)/fill_first.txt flow/fill_critical.tcl flow/fill_net.tcl flow/fill_settings.tcl \
                    flow/timing.tcl $(SDC) $(COMMON) $(if $(4),$(4)/fill_critical.txt) FORCE
	$$(stamp)
$(1)/fill_critical.txt: $(3)/fill_critical
	RESULTS=$(1) REPORTS=$(1) FILL_BOXES=$(1)/fill_first.txt FILL_CRITICAL=$(1)/fill_critical_own.txt \
	  $$(LAYOUT) flow/fill_critical.tcl > $(2)/fill_critical.log 2>&1 || { tail -20 $(2)/fill_critical.log; exit 1; }
	@tail -1 $(2)/fill_critical.log
	LC_ALL=C sort -u $(1)/fill_critical_own.txt $(if $(4),$(4)/fill_critical.txt) > $$@

$(3)/filled: $(1)/final.gds $(1)/fill_critical.txt flow/fill_gds.py FORCE
	$$(stamp)
$(1)/filled.gds: $(3)/filled
	$$(PYTHON_EXE) flow/fill_gds.py $(1)/final.gds --out $$@ --report $(1)/fill.txt --boxes $(1)/fill_boxes.txt \
	  --keepout $(1)/fill_critical.txt --workers $$(FILL_WORKERS) > $(2)/fill_gds.log 2>&1 \
	  || { tail -20 $(2)/fill_gds.log; exit 1; }
	@cat $(1)/fill.txt
	$$(PYTHON_EXE) scripts/fill_rules.py $$@ > $(2)/fill_rules.log 2>&1 || { cat $(2)/fill_rules.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/fill_rules.log
	$$(PYTHON_EXE) scripts/fill_density.py $$@ > $(2)/fill_density.log 2>&1 || { cat $(2)/fill_density.log; rm -f $$@; exit 1; }
	@cat $(2)/fill_density.log
$(1)/fill_boxes.txt $(1)/fill.txt: $(1)/filled.gds

$(3)/fill_timing: $(1)/final.odb $(1)/fill_boxes.txt scripts/fill_timing_def.tcl flow/fill_net.tcl FORCE
	$$(stamp)
$(1)/fill_timing.def: $(3)/fill_timing
	FILL_DB=$(1)/final.odb FILL_BOXES=$(1)/fill_boxes.txt FILL_DEF=$$@ CHECK_SECONDS=900 \
	  $$(CHECK) scripts/fill_timing_def.tcl > $(2)/fill_timing_def.log 2>&1 || { tail -20 $(2)/fill_timing_def.log; exit 1; }
	@tail -2 $(2)/fill_timing_def.log | head -1
endef
$(eval $(call fill_rules,$(RESULTS),$(LOGS),$(STAMPS),))
$(eval $(call fill_rules,build/eco1/results,build/eco1/logs,build/eco1/stamps,$(RESULTS)))
$(eval $(call fill_rules,build/eco2/results,build/eco2/logs,build/eco2/stamps,build/eco1/results))
fill: $(RESULTS)/filled.gds build/eco1/results/filled.gds build/eco2/results/filled.gds
.PHONY: fill

floorplan: $(RESULTS)/floorplan.odb
grid: $(RESULTS)/grid.odb
place: $(RESULTS)/placed.odb
placed-def: $(RESULTS)/placed.def
route: $(RESULTS)/route_repair.odb
gds: $(RESULTS)/final.gds

# hand-off views of one routed revision: GDS, abstract LEF, Liberty and SPEF
# per corner, netlist, plain SDC per mode, pin order, and timing from the
# views alone
# $(call views_rules,REVISION,RESULTS,SIGNOFF_TARGET): views in
# build/REVISION/views, and the small ones copied to views/REVISION
VIEW_SCRIPTS := flow/views_spef.tcl flow/views.tcl flow/views_sdc.tcl scripts/views_timing.tcl \
                scripts/views_spef_scale.tcl scripts/lef_antenna.tcl scripts/pin_order.py scripts/views_header.py
VIEW_HEADER := python3 scripts/views_header.py
COMMITTED_VIEWS := aoa.lef aoa_slow.lib aoa_typ.lib aoa_fast.lib aoa_func.sdc aoa_shift.sdc aoa_pins.txt \
                   reports/func_setup_slow.rpt reports/func_hold_fast.rpt reports/shift_setup_slow.rpt \
                   reports/shift_hold_fast.rpt reports/spef_scale.txt

# The IR-drop report and the manifest belong to a sign-off run of exactly
# these views, so a rebuild of the views removes them.
define views_rules
build/$(1)/stamps/views: $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/filled.gds $(VIEW_SCRIPTS) $(SDC) FORCE
	$$(stamp)
build/$(1)/views/aoa.lef: build/$(1)/stamps/views
	@mkdir -p build/$(1)/views/logs build/$(1)/views/reports
	rm -f build/$(1)/views/manifest.txt build/$(1)/views/reports/ir_drop.txt
	RESULTS=$(2) VIEWS=build/$(1)/views openroad -no_splash -threads $$(THREADS) -exit flow/views_spef.tcl \
	  > build/$(1)/views/logs/spef.log 2>&1 || { tail -20 build/$(1)/views/logs/spef.log; exit 1; }
	cp $(2)/filled.gds build/$(1)/views/aoa.gds
	cp $(2)/final.v build/$(1)/views/aoa.v
	VIEWS=build/$(1)/views sta -no_splash -exit scripts/views_spef_scale.tcl \
	  > build/$(1)/views/logs/spef_scale.log 2>&1 || { tail -20 build/$(1)/views/logs/spef_scale.log; exit 1; }
	@tail -1 build/$(1)/views/logs/spef_scale.log
	$(VIEW_HEADER) "Generated by make views-$(1) with scripts/views_spef_scale.tcl from the views alone. Do not edit." \
	  build/$(1)/views/reports/spef_scale.txt
	for corner in slow typ fast; do \
	  RESULTS=$(2) VIEWS=build/$(1)/views VIEW_CORNER=$$$$corner $$(LAYOUT) flow/views.tcl \
	    > build/$(1)/views/logs/views_$$$$corner.log 2>&1 || { tail -20 build/$(1)/views/logs/views_$$$$corner.log; exit 1; }; \
	done
	$(VIEW_HEADER) "Generated by make views-$(1) with flow/views.tcl from the routed database. Do not edit." \
	  build/$(1)/views/aoa.lef build/$(1)/views/aoa_slow.lib build/$(1)/views/aoa_typ.lib build/$(1)/views/aoa_fast.lib
	for mode in func shift; do \
	  RESULTS=$(2) VIEWS=build/$(1)/views VIEW_MODE=$$$$mode $$(LAYOUT) flow/views_sdc.tcl \
	    > build/$(1)/views/logs/sdc_$$$$mode.log 2>&1 || { tail -20 build/$(1)/views/logs/sdc_$$$$mode.log; exit 1; }; \
	  $(VIEW_HEADER) "Generated by make views-$(1) with flow/views_sdc.tcl from constraints/$$$$mode.sdc. Do not edit." \
	    build/$(1)/views/aoa_$$$$mode.sdc || exit 1; \
	done
	python3 scripts/pin_order.py $(2)/final.def build/$(1)/views/aoa_pins.txt
	$(VIEW_HEADER) "Generated by make views-$(1) with scripts/pin_order.py from the routed DEF. Do not edit." \
	  build/$(1)/views/aoa_pins.txt
	for check in func:slow func:fast shift:slow shift:fast; do \
	  log=build/$(1)/views/logs/timing_$$$${check%:*}_$$$${check#*:}.log; \
	  VIEWS=build/$(1)/views VIEW_MODE=$$$${check%:*} VIEW_CORNER=$$$${check#*:} sta -no_splash -exit scripts/views_timing.tcl \
	    > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  tail -1 $$$$log; \
	done
	$(VIEW_HEADER) "Generated by make views-$(1) with scripts/views_timing.tcl from the views alone. Do not edit." \
	  build/$(1)/views/reports/*.rpt
	RESULTS=$(2) VIEWS=build/$(1)/views $$(CHECK) scripts/lef_antenna.tcl > build/$(1)/views/logs/antenna.log 2>&1 \
	  || { tail -20 build/$(1)/views/logs/antenna.log; exit 1; }
	@tail -2 build/$(1)/views/logs/antenna.log
views-$(1): build/$(1)/views/aoa.lef

# The small views are committed in views/REVISION, byte for byte as built.
# The IR-drop report and the manifest exist only after the revision's
# sign-off target has run.
committed-views-$(1): build/$(1)/views/aoa.lef
	rm -rf views/$(1)
	mkdir -p views/$(1)
	cd build/$(1)/views && cp --parents $(COMMITTED_VIEWS) $(CURDIR)/views/$(1)/
	@for file in reports/ir_drop.txt manifest.txt; do \
	  if [ -f build/$(1)/views/$$$$file ]; then cp build/$(1)/views/$$$$file views/$(1)/$$$$file; \
	  else echo "views/$(1)/$$$$file not written: make $(3) writes build/$(1)/views/$$$$file"; fi; \
	done
endef
$(eval $(call views_rules,aoa,$(RESULTS),signoff-base))
$(eval $(call views_rules,eco1,build/eco1/results,signoff-eco1))
$(eval $(call views_rules,eco2,build/eco2/results,signoff-eco2))
views: views-aoa views-eco1 views-eco2
committed-views: committed-views-aoa committed-views-eco1 committed-views-eco2
.PHONY: views-aoa views-eco1 views-eco2 committed-views committed-views-aoa committed-views-eco1 committed-views-eco2

# late changes
# Each revision is a copy of the sources with its patches applied (the second
# revision's on top of the first's), synthesized with the base's script, and
# a script on the previous revision's routed database.
ECO_SOURCES := $(RTL) $(wildcard model/*.py model/aoa/*.py tb/*.sv tests/cases/*.hex) design.json \
               scripts/eco_sources.sh
ECO_LAYOUT := eco/lib.tcl eco/stage.tcl $(COMMON) flow/fill.tcl $(SDC)

# $(call eco_rules,REVISION,PATCH_FOLDERS,PREVIOUS_RESULTS)
define eco_rules
$(1)_OUT := build/$(1)
$(1)_RESULTS := build/$(1)/results
$(1)_REPORTS := build/$(1)/reports
$(1)_LOGS := build/$(1)/logs

build/$(1)/stamps/src: $(ECO_SOURCES) $(foreach folder,$(2),$(wildcard $(folder)/*.patch)) FORCE
	$$(stamp)
build/$(1)/design.json: build/$(1)/stamps/src
	scripts/eco_sources.sh build/$(1) $(2)

# A fresh synthesis of the changed RTL is the source of the copied cones.
build/$(1)/stamps/synth: build/$(1)/design.json $(SDC) tools/synth.tcl FORCE
	$$(stamp)
build/$(1)/results/changed.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/results build/$(1)/reports build/$(1)/logs
	rm -rf build/$(1)/results/stages
	$$(SYNTHESIS) $$@ build/$(1)/results/stages build/$(1)/reports \
	  $$$$(python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))') \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@head -4 build/$(1)/reports/synth_results.txt
build/$(1)/results/changed.v: LOGS = build/$(1)/logs

build/$(1)/results/cones.tcl: build/$(1)/results/changed.v $(3)/synth.v eco/$(1)/registers.txt eco/cone.py
	python3 eco/cone.py build/$(1)/results/changed.v $(3)/synth.v \
	  $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --registers eco/$(1)/registers.txt --prefix $(1) --out $$@

# The revision's synthesized netlist is the previous one with the same edits,
# proved equal to the changed RTL. A fresh synthesis restructures the
# screening products, and its comparison with the routed netlist stays
# undecided.
build/$(1)/stamps/netlist: $(3)/synth.v build/$(1)/results/cones.tcl eco/$(1)/edits.tcl eco/lib.tcl eco/netlist.tcl FORCE
	$$(stamp)
build/$(1)/results/synth.v: build/$(1)/stamps/netlist
	ECO_NETLIST_START=$(3)/synth.v ECO_EDITS=eco/$(1)/edits.tcl ECO_CONES=build/$(1)/results/cones.tcl \
	  ECO_NETLIST=$$@ RESULTS=build/$(1)/results REPORTS=build/$(1)/reports \
	  $$(LAYOUT) eco/netlist.tcl > build/$(1)/logs/netlist.log 2>&1 || { tail -20 build/$(1)/logs/netlist.log; exit 1; }
	@tail -1 build/$(1)/logs/netlist.log

build/$(1)/stamps/eco: $(3)/final.odb build/$(1)/results/cones.tcl eco/$(1)/edits.tcl $(ECO_LAYOUT) FORCE
	$$(stamp)
build/$(1)/results/final.odb: build/$(1)/stamps/eco
	@mkdir -p build/$(1)/results build/$(1)/reports build/$(1)/logs
	ECO_START=$(3)/final.odb ECO_EDITS=eco/$(1)/edits.tcl ECO_CONES=build/$(1)/results/cones.tcl \
	  ECO_RESULTS=build/$(1)/results ECO_REPORTS=build/$(1)/reports \
	  $$(LAYOUT) eco/stage.tcl > build/$(1)/logs/eco.log 2>&1 || { tail -20 build/$(1)/logs/eco.log; exit 1; }
build/$(1)/results/final.def build/$(1)/results/final.v: build/$(1)/results/final.odb

build/$(1)/stamps/gds: build/$(1)/results/final.def flow/gds.py FORCE
	$$(stamp)
build/$(1)/results/final.gds: build/$(1)/stamps/gds
	$$(PYTHON_EXE) flow/gds.py $$(KIT) build/$(1)/results/final.def $$@ > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }

$(1): build/$(1)/results/final.gds build/$(1)/results/synth.v

# A second synthesis of the changed RTL builds its operators as the base's
# synthesis did. The fresh synthesis builds the screening products anew, and
# the checker leaves their comparison with the reference netlist undecided;
# with the base's structure it decides it.
build/$(1)/stamps/like: build/$(1)/design.json $(SDC) tools/synth.tcl $(REPORTS)/synth_choices.txt FORCE
	$$(stamp)
build/$(1)/results/like.v: build/$(1)/stamps/like
	@mkdir -p build/$(1)/results build/$(1)/reports/like build/$(1)/logs/like
	rm -rf build/$(1)/results/like_stages
	SYNTH_LIKE=$(REPORTS)/synth_choices.txt $$(SYNTHESIS) $$@ build/$(1)/results/like_stages build/$(1)/reports/like \
	  $$$$(python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))') \
	  > build/$(1)/logs/like/synth.log 2>&1 || { tail -20 build/$(1)/logs/like/synth.log; exit 1; }
	@head -4 build/$(1)/reports/like/synth_results.txt
build/$(1)/results/like.v: LOGS = build/$(1)/logs/like

# The chain of proofs from the changed RTL to the routed netlist: the changed
# RTL against the second synthesis, that against the reference netlist (the
# previous netlist with the edits), and the reference against the routed
# netlist. Each is a whole proof, and the three run side by side under -j;
# without -j the link from the second synthesis to the reference runs last,
# since it takes longest. In that link the checker can leave compare points
# undecided (screening products built in two ways); when it found no
# difference and leaves only such points open, scripts/cone_enum.py proves
# their registers' input cones equal on every value of their leaves, and the
# link passes only if it proves them all.
equiv-$(1)-like: build/$(1)/results/like.v
	$$(EQUIVALENCE) build/$(1)/equiv/like build/$(1)/results/like.v build/$(1)/results/like_stages unstitched \
	  $$$$(python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))')
equiv-$(1)-reference: build/$(1)/results/like.v build/$(1)/results/synth.v
	BUDGET_SECONDS=$$(REFERENCE_BUDGET) $$(EQUIVALENCE_GATES) build/$(1)/equiv/reference build/$(1)/results/like.v \
	  build/$(1)/results/synth.v || \
	  { $$(EQUIVALENCE_OPEN) build/$(1)/equiv/reference build/$(1)/equiv/reference_open.txt && \
	    scripts/cone_enum.py build/$(1)/equiv/cones build/$(1)/results/like.v build/$(1)/results/synth.v \
	      build/$(1)/equiv/reference_open.txt --threads $$(CONE_THREADS); }
equiv-$(1)-final: build/$(1)/results/final.v build/$(1)/results/synth.v
	$$(EQUIVALENCE_GATES) build/$(1)/equiv/final build/$(1)/results/synth.v build/$(1)/results/final.v
equiv-$(1): equiv-$(1)-like equiv-$(1)-final equiv-$(1)-reference

# macros, supply wires, outline and pins against the previous revision
check-frozen-$(1): build/$(1)/results/final.odb
	FROZEN_START=$(3)/final.odb FROZEN_FINAL=build/$(1)/results/final.odb $$(CHECK) scripts/check_frozen.tcl

# own checks on the revision's layout
checks-$(1): build/$(1)/results/final.gds build/$(1)/results/synth.v
	XCHECK_WORK=build/$(1)/checks/xcheck scripts/xcheck.sh build/$(1)/src
	SOLVER_TIME_WORK=build/$(1)/checks/solver_time scripts/solver_time.sh build/$(1)/src
	scripts/check_routed.sh build/$(1)/reports
	RESULTS=build/$(1)/results SCAN_WORK=build/$(1)/checks/scan_shift scripts/scan_shift.sh build/$(1)/results/final.v
	CHECK_DB=build/$(1)/results/final.odb CHECK_START_DB=$(RESULTS)/scan_swap.odb CLOCK_REGION_LIMIT=8 $$(CHECK) scripts/clock_report.tcl
	CHECK_DB=build/$(1)/results/final.odb $$(LAYOUT) scripts/check_floorplan.tcl
	FROZEN_START=$(3)/final.odb FROZEN_FINAL=build/$(1)/results/final.odb $$(CHECK) scripts/check_frozen.tcl
endef

$(eval $(call eco_rules,eco1,eco/eco1,$(RESULTS)))
$(eval $(call eco_rules,eco2,eco/eco1 eco/eco2,build/eco1/results))
.PHONY: eco1 eco2 equiv-eco1 equiv-eco2 equiv-eco1-like equiv-eco1-reference equiv-eco1-final \
        equiv-eco2-like equiv-eco2-reference equiv-eco2-final check-frozen-eco1 check-frozen-eco2 checks-eco1 checks-eco2

# checks
early: $(RESULTS)/placed.def
	signoff run signoff/aoa.toml -j $(EARLY_CORES) --early $(RESULTS)/placed.def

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

# placement by unit, for the run records
placement-picture: $(RESULTS)/final.def
	$(PYTHON_EXE) scripts/picture_units.py $(KIT) $(RESULTS)/final.def runs/placement.png > $(LOGS)/placement_picture.log 2>&1 || { tail -20 $(LOGS)/placement_picture.log; exit 1; }

power-sources: $(RESULTS)/grid.odb
	$(LAYOUT) scripts/power_sources.tcl

# Whole sign-off of the base and both revisions, each with the project's own
# checks and equivalence proofs, the whole rule deck and density, and timing
# with the fill. SIGNOFF_FLAGS takes --record or --release; run it with
# make -k -j3 so that every revision is judged. A sign-off run peaks at 14 to
# 21 GB, so the three take a lock and run one at a time while the own checks
# and proofs run beside them; so do the runs of sign-off's slack check alone
# that time each revision with its fill. The whole rule deck of each revision
# (drc with the extra rules and density, about 27 to 31 GB while its parts
# run side by side; its latch-up part LU.c ran past 100 minutes alone) is a
# run of record, never a release, which leaves the extra rules out. It takes
# the same lock: beside a sign-off run, which holds 14 GB and more in its own
# process, the 47 GB of this machine ran out.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
DECKS_CORES ?= 8
FILL_TIMING_CORES ?= 4
EARLY_CORES ?= 4
SIGNOFF_RUN = mkdir -p build && flock build/.signoff.lock signoff run
DECKS_RUN = $(SIGNOFF_RUN)
signoff: signoff-base signoff-eco1 signoff-eco2 checks-base checks-eco1 checks-eco2 \
         equiv-routed equiv-eco1 equiv-eco2 decks fill-timing

signoff-base: $(RESULTS)/filled.gds views-aoa
	$(SIGNOFF_RUN) signoff/aoa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	python3 scripts/views_ir.py build/signoff/aoa/report.json $(RESULTS)/final.def build/aoa/views/reports/ir_drop.txt
	python3 scripts/views_manifest.py build/aoa/views aoa

signoff-eco1: eco1 build/eco1/results/filled.gds views-eco1
	$(SIGNOFF_RUN) signoff/aoa_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	python3 scripts/views_ir.py build/signoff/aoa-eco1/report.json build/eco1/results/final.def build/eco1/views/reports/ir_drop.txt
	python3 scripts/views_manifest.py build/eco1/views eco1

signoff-eco2: eco2 build/eco2/results/filled.gds views-eco2
	$(SIGNOFF_RUN) signoff/aoa_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	python3 scripts/views_ir.py build/signoff/aoa-eco2/report.json build/eco2/results/final.def build/eco2/views/reports/ir_drop.txt
	python3 scripts/views_manifest.py build/eco2/views eco2

# the kit's main and extra DRC rules and its density rules on the filled GDS
decks: decks-base decks-eco1 decks-eco2
decks-base: $(RESULTS)/filled.gds
	$(DECKS_RUN) signoff/aoa_decks.toml -j $(DECKS_CORES) --only drc
decks-eco1: eco1 build/eco1/results/filled.gds
	$(DECKS_RUN) signoff/aoa_eco1_decks.toml -j $(DECKS_CORES) --only drc
decks-eco2: eco2 build/eco2/results/filled.gds
	$(DECKS_RUN) signoff/aoa_eco2_decks.toml -j $(DECKS_CORES) --only drc

# setup and hold of both modes at every corner, timed by sign-off's slack
# check on the layout whose fill is drawn as a grounded net
fill-timing: fill-timing-base fill-timing-eco1 fill-timing-eco2
fill-timing-base: $(RESULTS)/fill_timing.def
	$(SIGNOFF_RUN) signoff/aoa.toml -j $(FILL_TIMING_CORES) -D layout=fill_timing --only slack --out build/aoa/fill_timing
	python3 scripts/fill_slack.py build/aoa/fill_timing/report.json build/signoff/aoa/report.json
fill-timing-eco1: build/eco1/results/fill_timing.def
	$(SIGNOFF_RUN) signoff/aoa_eco1.toml -j $(FILL_TIMING_CORES) -D layout=fill_timing --only slack --out build/eco1/fill_timing
	python3 scripts/fill_slack.py build/eco1/fill_timing/report.json build/signoff/aoa-eco1/report.json
fill-timing-eco2: build/eco2/results/fill_timing.def
	$(SIGNOFF_RUN) signoff/aoa_eco2.toml -j $(FILL_TIMING_CORES) -D layout=fill_timing --only slack --out build/eco2/fill_timing
	python3 scripts/fill_slack.py build/eco2/fill_timing/report.json build/signoff/aoa-eco2/report.json
.PHONY: decks decks-base decks-eco1 decks-eco2 fill-timing fill-timing-base fill-timing-eco1 fill-timing-eco2

checks-base: $(RESULTS)/final.gds
	scripts/xcheck.sh
	scripts/solver_time.sh
	scripts/scan_shift.sh $(RESULTS)/final.v
	$(CHECK) scripts/clock_report.tcl
	$(LAYOUT) scripts/check_floorplan.tcl
	scripts/check_routed.sh
	scripts/check_overflow.sh

# own checks
xcheck:
	scripts/xcheck.sh

solver-time:
	scripts/solver_time.sh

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
