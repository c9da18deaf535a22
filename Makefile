SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := motion_estimator
LANES ?= 1
THREADS ?= 6
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
CONFIG := signoff/$(DESIGN).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/setup.tcl flow/settings/common.tcl
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export BUILD_DIR := $(BUILD)
export RTL_FILES
export LANES
export THREADS

.PHONY: all synth floorplan place cts route final eco gds views committed-views picture pictures excerpts check early signoff \
  count clean FORCE

all: gds

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/eco.gds

# A stage redoes its work when the content of its inputs changes. Each stamp
# holds their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D) $(dir $(@D))logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl flow/settings/synth.tcl $(COMMON) FORCE
	$(call stamp,LANES=$(LANES) $(shell yosys -V))

$(BUILD)/synth.v: $(STAMPS)/synth
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1
	grep "Chip area for top module" $(BUILD)/synth_stat.txt

$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
    flow/scan_swap.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS) $(shell openroad -version))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1
	grep "^floorplan:" $(LOGS)/floorplan.log

$(STAMPS)/place: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/reports.tcl \
    flow/settings/place.tcl flow/settings/scan.tcl constraints/func.sdc $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1
	head -1 $(BUILD)/reports/place.rpt

$(STAMPS)/cts: $(BUILD)/place.odb flow/cts.tcl flow/scan_stitch.tcl flow/reports.tcl flow/settings/cts.tcl \
    constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1
	head -1 $(BUILD)/reports/cts.rpt

$(STAMPS)/route: $(BUILD)/cts.odb flow/route.tcl flow/reports.tcl flow/settings/route.tcl flow/settings/cts.tcl \
    constraints/func.sdc $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/route.odb: $(STAMPS)/route
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1
	head -1 $(BUILD)/reports/route.rpt

$(STAMPS)/final: $(BUILD)/route.odb flow/final.tcl $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/final.odb: $(STAMPS)/final
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1

# The scripted ECO stage: a repair round on the final database, timed with its
# extraction. Its database, netlist, SPEF and GDS are the ones signed off.
$(STAMPS)/eco: $(BUILD)/final.odb flow/eco.tcl flow/reports.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/cts.tcl \
    constraints/func.sdc constraints/shift.sdc $(COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

# A round whose router stops on a pin without an access point (DRT-1231) lists
# that pin's net and exits with status 3. A fresh session from the round's
# database then destroys the wires of every listed net before its first
# routing attempt. The list starts empty with each build.
ECO_SESSIONS := 4
define eco_round
rm -f $(BUILD)/reports/$(2)_reroute_nets.txt $(LOGS)/$(2)_stopped_*.log; \
status=3; \
for session in $$(seq $(ECO_SESSIONS)); do \
  status=0; \
  ECO_FROM=$(1) ECO_REROUTE_NETS=$(BUILD)/reports/$(2)_reroute_nets.txt \
    $(OPENROAD) flow/eco.tcl > $(LOGS)/$(2).log 2>&1 || status=$$?; \
  if [ $$status -ne 3 ]; then break; fi; \
  grep "^eco: router stopped" $(LOGS)/$(2).log; \
  mv $(LOGS)/$(2).log $(LOGS)/$(2)_stopped_$$session.log; \
done; \
if [ $$status -ne 0 ]; then echo "eco: round from $(1) failed, status $$status"; exit 1; fi
endef

$(BUILD)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(BUILD)/reports
	$(call eco_round,final,eco)
	if grep -q "^eco: repair again" $(LOGS)/eco.log; then \
	  $(call eco_round,eco,eco2); \
	  grep "^eco: after the round" $(LOGS)/eco2.log; \
	fi
	head -1 $(BUILD)/reports/eco.rpt

# the technology file finds its LEFs from the DEF's folder
PLATFORM := $(FLOW_HOME)/platforms/asap7
%/eco.gds: %/eco.odb flow/gds_zero_dates.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/eco.def \
	  -rd in_files="$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/stream.log 2>&1
	$(PYTHON_EXE) flow/gds_zero_dates.py $@

# hand-off views: GDS, abstract LEF, Liberty at three corners (late and early),
# netlist, SPEF, and a stand-alone SDC for each mode
define views
	for corner in SS TT FF; do \
	  BUILD_DIR=$(1) VIEW_CORNER=$$corner VIEW_PASS=slews $(OPENROAD) flow/views.tcl > $(1)/logs/views_slews_$$corner.log 2>&1 || exit 1; \
	  BUILD_DIR=$(1) VIEW_CORNER=$$corner VIEW_PASS=model $(OPENROAD) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  BUILD_DIR=$(1) VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(1)/logs/views_sdc_$$mode.log 2>&1 || exit 1; \
	done
	ls $(1)/views
endef
views: $(BUILD)/eco.gds
	$(call views,$(BUILD))

# the text views that are committed, as make views builds them
VIEW_FILES := $(DESIGN).lef $(foreach corner,SS TT FF,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_early.lib) \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
committed-views: views
	mkdir -p views
	for file in $(VIEW_FILES); do cp $(BUILD)/views/$$file views/ || exit 1; done

# the routed layout's picture for the README
picture: $(BUILD)/eco.gds
	$(PYTHON_EXE) flow/layout_picture.py $< $(PLATFORM)/KLayout/asap7.lyp doc/images/layout.png 160

# DR-8 density and congestion maps, the layout by unit and the README picture,
# from one run; RUN names the run in the captions
RUN ?= $(notdir $(BUILD))
pictures: $(BUILD)/place.odb $(BUILD)/cts.odb $(BUILD)/eco.gds
	$(OPENROAD) flow/congestion_maps.tcl > $(LOGS)/congestion_maps.log 2>&1
	$(PYTHON_EXE) flow/congestion_picture.py $(BUILD)/pictures runs/images --run "$(RUN)"
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/eco.gds $(PLATFORM)/KLayout/asap7.lyp doc/images/layout.png 160 \
	  --units runs/images/layout_by_unit.png --run "$(RUN)"

# worst ten setup and hold paths at SS and FF of the last sign-off run, as reStructuredText
excerpts:
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT)/timing

# floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check.log | grep -v "^\[INFO\|^OpenROAD\|^Features\|license"

early: $(BUILD)/place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/place.odb

# cells per unit at both lane counts
count:
	$(MAKE) synth LANES=1 BUILD=build/$(DESIGN)_lanes_1
	$(MAKE) synth LANES=2 BUILD=build/$(DESIGN)_lanes_2
	for lanes in 1 2; do \
	  echo "LANES = $$lanes: cells, area in um2, module and instance (the top line is the total)"; \
	  awk '/design hierarchy/ {on = 1; next} on && /wires/ {exit} \
	    on && $$1 ~ /^[0-9]+$$/ {split($$3, name, "$$"); sub(/^$(DESIGN)[.]?/, "", name[2]); \
	    printf "%8d %10s  %s %s\n", $$1, $$2, name[1], name[2]}' build/$(DESIGN)_lanes_$$lanes/synth_stat.txt; \
	done

# The sign-off command, then the project's own checks of the targets that it
# does not measure. Every check runs, and the target fails if any of them did.
# Arguments: configuration, build folder, sign-off output, design.json, and the
# folder of the own checks.
define signoff_checks
	signoff run $(1) -j $(THREADS) || status=1; \
	python3 scripts/slvt_share.py $(2)/eco.odb || status=1; \
	python3 scripts/pin_match.py lef $(2)/views/$(DESIGN).lef || status=1; \
	$(PYTHON_EXE) scripts/pin_match.py gds $(2)/eco.gds --layer-map $(2)/klayout.lyt || status=1; \
	scripts/clock_tree.tcl $(2)/eco.odb slow constraints/func.sdc $(3)/parasitics/SS.spef || status=1; \
	scripts/clock_tree.tcl $(2)/eco.odb fast constraints/func.sdc $(3)/parasitics/FF.spef || status=1; \
	python3 scripts/xcheck_reset.py --design $(4) --work $(5)/xcheck_reset || status=1; \
	python3 scripts/scan_shift.py $(3)/layout/final.v --work $(5)/scan_shift || status=1; \
	python3 scripts/output_registers.py $(3)/layout/final.v || status=1; \
	for mode in func shift; do \
	  scripts/abutted_timing.tcl $(3)/layout/final.v slow $(3)/parasitics/SS.spef $$mode work=$(5)/abutted || status=1; \
	  scripts/abutted_timing.tcl $(3)/layout/final.v fast $(3)/parasitics/FF.spef $$mode work=$(5)/abutted || status=1; \
	done; \
	scripts/liberty_arcs.tcl $(2)/views/$(DESIGN).v $(2)/views/$(DESIGN).spef constraints/func.sdc \
	  $(2)/views/$(DESIGN)_SS.lib $(2)/views/$(DESIGN)_TT.lib $(2)/views/$(DESIGN)_FF.lib || status=1;
endef
SIGNOFF_OUT := build/signoff/$(DESIGN)

signoff: $(BUILD)/eco.gds views
	status=0; \
	$(call signoff_checks,$(CONFIG),$(BUILD),$(SIGNOFF_OUT),design.json,build/checks) \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
