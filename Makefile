SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# threads for the sign-off command and the project's checks, and the processors that every tool run
# is held to (empty: any). The layout stages take their thread counts from each level's settings
# (stage_threads), since placement and routing results depend on them.
THREADS ?= 4
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
OPENROAD := $(PIN) openroad -exit -no_splash -no_init
YOSYS := $(PIN) yosys -c
PYTHON_EXE ?= python3
KLAYOUT_PYTHON := $(PIN) $(PYTHON_EXE)

LEVELS := pcs_lane isonoe_pcs
JSON_pcs_lane ?= designs/pcs_lane.json
JSON_isonoe_pcs ?= design.json
SDC_pcs_lane ?= $(shell tclsh flow/files.tcl sdc $(JSON_pcs_lane))
SDC_isonoe_pcs ?= $(shell tclsh flow/files.tcl sdc $(JSON_isonoe_pcs))
VIEWS_SDC_pcs_lane ?= constraints/pcs_lane/views.sdc

COMMON := flow/kit.tcl
OPEN := $(COMMON) flow/open.tcl

.PHONY: all ci FORCE
all: place-isonoe_pcs
ci: gpl-pcs_lane

# A stage reruns when the content of its inputs changes: the .inputs file holds their hashes and
# is rewritten only when one of them differs, so its date moves only then.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tool run with its log and wall time beside the product
define run_tool
	@echo "$(1) $(2): log in build/$(1)/$(2).log"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) STAGE=$(2) THREADS=$(THREADS) TMPDIR=/tmp \
	DESIGN_JSON="$(JSON_$(1))" SDC="$(SDC_$(1))" VIEWS_SDC="$(VIEWS_SDC_$(1))" \
	$(3) > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > build/$(1)/$(2).seconds
endef

# the top's floorplan, power grid and placement read the abstract of the lane's placed database, so
# that the top places while the lane routes; its clock tree and every later stage read the lane's
# routed views
EARLY_VIEWS := build/pcs_lane/place_views/pcs_lane.lef build/pcs_lane/place_views/pcs_lane_ss.lib
FINAL_VIEWS := $(foreach corner,ss tt ff,build/pcs_lane/pcs_lane_$(corner).lib) build/pcs_lane/pcs_lane.lef \
    build/pcs_lane/final.gds

# the image of a level is taken from its final database unless another stage is named
IMAGE_STAGE ?= final
UNITS_WIDTH_pcs_lane := 500
UNITS_WIDTH_isonoe_pcs := 1600

define level_rules
RTL_$(1) := $$(shell tclsh flow/files.tcl rtl $$(JSON_$(1)))
CONSTRAINTS_$(1) := $$(sort $$(foreach sdc,$$(SDC_$(1)),$$(wildcard $$(dir $$(sdc))*.sdc)))
BLOCK_VIEWS_$(1) := $$(if $$(filter isonoe_pcs,$(1)),$$(EARLY_VIEWS))
ROUTED_VIEWS_$(1) := $$(if $$(filter isonoe_pcs,$(1)),$$(FINAL_VIEWS))
EARLY_$(1) := $$(if $$(filter isonoe_pcs,$(1)),BLOCK_VIEWS=place)
ROUTE_$(1) := $$(firstword $$(wildcard flow/$(1)/route.tcl) flow/route.tcl)
# a level's own route script routes globally only, and flow/detail_route.tcl routes in detail
DETAIL_$(1) := $$(if $$(wildcard flow/$(1)/route.tcl),flow/detail_route.tcl)

build/$(1)/synth.inputs: $$(JSON_$(1)) $$(RTL_$(1)) flow/synth.tcl $(COMMON) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call run_tool,$(1),synth,$$(YOSYS) flow/synth.tcl)

build/$(1)/floorplan.inputs: build/$(1)/synth.v $$(BLOCK_VIEWS_$(1)) flow/floorplan.tcl \
    flow/$(1)/floorplan.tcl $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run_tool,$(1),floorplan,$$(EARLY_$(1)) $$(OPENROAD) flow/floorplan.tcl)

build/$(1)/power.inputs: build/$(1)/floorplan.odb flow/power.tcl flow/$(1)/grid.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/power.odb: build/$(1)/power.inputs
	$$(call run_tool,$(1),power,$$(EARLY_$(1)) $$(OPENROAD) flow/power.tcl)

build/$(1)/gpl.inputs: build/$(1)/power.odb $$(BLOCK_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/gpl.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/gpl.odb: build/$(1)/gpl.inputs
	$$(call run_tool,$(1),gpl,$$(EARLY_$(1)) $$(OPENROAD) flow/gpl.tcl)

build/$(1)/scan.inputs: build/$(1)/gpl.odb $$(JSON_$(1)) $$(RTL_$(1)) $$(BLOCK_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) \
    flow/scan.tcl $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/scan.odb: build/$(1)/scan.inputs
	$$(call run_tool,$(1),scan,$$(EARLY_$(1)) $$(OPENROAD) flow/scan.tcl)

build/$(1)/place.inputs: build/$(1)/scan.odb $$(BLOCK_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/place.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/place.odb: build/$(1)/place.inputs
	$$(call run_tool,$(1),place,$$(EARLY_$(1)) $$(OPENROAD) flow/place.tcl)

build/$(1)/cts.inputs: build/$(1)/place.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/cts.tcl \
    flow/$(1)/clock.tcl $$(if $$(DETAIL_$(1)),flow/trunk_route.tcl) $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/cts.odb: build/$(1)/cts.inputs
	$$(call run_tool,$(1),cts,$$(OPENROAD) flow/cts.tcl)

build/$(1)/route.inputs: build/$(1)/cts.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) $$(ROUTE_$(1)) \
    $$(DETAIL_$(1)) $$(if $$(DETAIL_$(1)),flow/trunk_clearance.tcl flow/trunk_route.tcl) $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/route.odb: build/$(1)/route.inputs
	$$(call run_tool,$(1),route,$$(OPENROAD) $$(ROUTE_$(1)))
	$$(if $$(DETAIL_$(1)),$$(call run_tool,$(1),detail_route,ROUTE_FROM=route_global ROUTE_STAGE=route $$(OPENROAD) $$(DETAIL_$(1))))

build/$(1)/eco.inputs: build/$(1)/route.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/eco.tcl \
    $$(wildcard flow/$(1)/eco_clock.tcl) flow/detail_route.tcl flow/trunk_clearance.tcl flow/extract.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/eco.odb: build/$(1)/eco.inputs
	$$(call run_tool,$(1),extract,EXTRACT_STAGE=route $$(OPENROAD) flow/extract.tcl)
	$$(call run_tool,$(1),eco,$$(OPENROAD) flow/eco.tcl)
	$$(call run_tool,$(1),eco_route,ROUTE_FROM=eco_global ROUTE_STAGE=eco $$(OPENROAD) flow/detail_route.tcl)

build/$(1)/trim.inputs: build/$(1)/eco.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/trim.tcl flow/trim_swap.tcl \
    flow/detail_route.tcl flow/trunk_clearance.tcl $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/trim.odb: build/$(1)/trim.inputs
	$$(call run_tool,$(1),trim,$$(OPENROAD) flow/trim.tcl)
	$$(call run_tool,$(1),trim_route,ROUTE_FROM=trim_global ROUTE_STAGE=trim $$(OPENROAD) flow/detail_route.tcl)

build/$(1)/fix.inputs: build/$(1)/trim.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/fix.tcl \
    flow/detail_route.tcl flow/trunk_clearance.tcl $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/fix.odb: build/$(1)/fix.inputs
	$$(call run_tool,$(1),fix,$$(OPENROAD) flow/fix.tcl)
	$$(call run_tool,$(1),fix_route,ROUTE_FROM=fix_global ROUTE_STAGE=fix $$(OPENROAD) flow/detail_route.tcl)

build/$(1)/finish.inputs: build/$(1)/fix.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/finish.tcl \
    flow/gds.py $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/final.odb: build/$(1)/finish.inputs
	$$(call run_tool,$(1),finish,$$(OPENROAD) flow/finish.tcl)
	$$(call run_tool,$(1),gds,$$(KLAYOUT_PYTHON) flow/gds.py)
build/$(1)/final.def build/$(1)/final.gds: build/$(1)/final.odb

build/$(1)/views.inputs: build/$(1)/final.odb $$(ROUTED_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/views.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/final.v: build/$(1)/views.inputs
	$$(call run_tool,$(1),views,$$(OPENROAD) flow/views.tcl)
build/$(1)/final.sdc $$(foreach corner,ss tt ff,build/$(1)/final_$$(corner).spef): build/$(1)/final.v

build/$(1)/units.png: build/$(1)/final.odb flow/unit_image.tcl flow/unit_image.py $(OPEN) flow/$(1)/settings.tcl
	$$(call run_tool,$(1),units,IMAGE_STAGE=final $$(OPENROAD) flow/unit_image.tcl)
	$$(KLAYOUT_PYTHON) flow/unit_image.py build/$(1)/units.tsv $$@ --width $$(UNITS_WIDTH_$(1))
build/$(1)/units.txt: build/$(1)/units.png
.PHONY: units-$(1)
units-$(1): build/$(1)/units.png

runs/$(1).png: build/$(1)/$$(IMAGE_STAGE).odb flow/image.tcl
	$$(call run_tool,$(1),image,IMAGE_STAGE=$$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/image.tcl)
	convert build/$(1)/$$(IMAGE_STAGE).png -resize 320x -colors 64 -strip PNG8:$$@

.PHONY: synth-$(1) floorplan-$(1) power-$(1) gpl-$(1) scan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) trim-$(1) fix-$(1)
.PHONY: finish-$(1) views-$(1) image-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
power-$(1): build/$(1)/power.odb
gpl-$(1): build/$(1)/gpl.odb
scan-$(1): build/$(1)/scan.odb
place-$(1): build/$(1)/place.odb
cts-$(1): build/$(1)/cts.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
trim-$(1): build/$(1)/trim.odb
fix-$(1): build/$(1)/fix.odb
finish-$(1): build/$(1)/final.gds
views-$(1): build/$(1)/final.gds build/$(1)/final.v
image-$(1): runs/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# timing views of the partition for the top, one corner a session: early ones from the placed
# database, and the hand-off views from the routed one with its extracted parasitics
build/pcs_lane/place_views/abstract.inputs: build/pcs_lane/place.odb $(CONSTRAINTS_pcs_lane) \
    $(VIEWS_SDC_pcs_lane) flow/abstract.tcl $(OPEN) flow/pcs_lane/settings.tcl FORCE
	$(hash_inputs)
build/pcs_lane/place_views/pcs_lane.lef: build/pcs_lane/place_views/abstract.inputs
	$(call run_tool,pcs_lane,abstract_ss,VIEWS_STAGE=place CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,abstract_tt,VIEWS_STAGE=place CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,abstract_ff,VIEWS_STAGE=place CORNER=FF $(OPENROAD) flow/abstract.tcl)
build/pcs_lane/place_views/pcs_lane_ss.lib build/pcs_lane/place_views/pcs_lane_tt.lib \
    build/pcs_lane/place_views/pcs_lane_ff.lib: build/pcs_lane/place_views/pcs_lane.lef

build/pcs_lane/model.inputs: build/pcs_lane/final.odb build/pcs_lane/final.v \
    $(foreach corner,ss tt ff,build/pcs_lane/final_$(corner).spef) $(CONSTRAINTS_pcs_lane) \
    $(VIEWS_SDC_pcs_lane) flow/abstract.tcl $(OPEN) flow/pcs_lane/settings.tcl FORCE
	$(hash_inputs)
build/pcs_lane/pcs_lane.lef: build/pcs_lane/model.inputs
	$(call run_tool,pcs_lane,model_ss,VIEWS_STAGE=final CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,model_tt,VIEWS_STAGE=final CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,model_ff,VIEWS_STAGE=final CORNER=FF $(OPENROAD) flow/abstract.tcl)
build/pcs_lane/pcs_lane_ss.lib build/pcs_lane/pcs_lane_tt.lib build/pcs_lane/pcs_lane_ff.lib: \
    build/pcs_lane/pcs_lane.lef

.PHONY: abstract-pcs_lane views
abstract-pcs_lane: build/pcs_lane/place_views/pcs_lane.lef
views: $(foreach level,$(LEVELS),views-$(level)) $(FINAL_VIEWS)

# every level to GDS, then the sign-off command and the project's own checks. Every step runs even
# when an earlier one fails, and the target fails at the end if any did.
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) views THREADS=$(THREADS) CPUS=$(CPUS) || failed=1; \
	$(PIN) signoff run signoff/pcs_lane.toml -j $(THREADS) || failed=1; \
	$(PIN) scripts/run_checks.sh pcs_lane || failed=1; \
	scripts/scan_shift.sh pcs_lane || failed=1; \
	$(PIN) signoff run signoff/isonoe_pcs.toml -j $(THREADS) || failed=1; \
	$(PIN) scripts/run_checks.sh isonoe_pcs || failed=1; \
	scripts/scan_shift.sh isonoe_pcs || failed=1; \
	DATABASE=build/isonoe_pcs/final.odb $(OPENROAD) scripts/trunk_arrival.tcl || failed=1; \
	scripts/four_state.sh || failed=1; \
	exit $$failed
