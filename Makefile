SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# threads for every tool run, and the processors they are held to (empty: any)
THREADS ?= 4
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
OPENROAD := $(PIN) openroad -exit -no_splash -no_init
YOSYS := $(PIN) yosys -c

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
	LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) TMPDIR=/tmp \
	DESIGN_JSON="$(JSON_$(1))" SDC="$(SDC_$(1))" VIEWS_SDC="$(VIEWS_SDC_$(1))" \
	$(3) > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > build/$(1)/$(2).seconds
endef

define level_rules
RTL_$(1) := $$(shell tclsh flow/files.tcl rtl $$(JSON_$(1)))
CONSTRAINTS_$(1) := $$(sort $$(foreach sdc,$$(SDC_$(1)),$$(wildcard $$(dir $$(sdc))*.sdc)))
BLOCK_VIEWS_$(1) := $$(if $$(filter isonoe_pcs,$(1)),build/pcs_lane/pcs_lane.lef build/pcs_lane/pcs_lane_ss.lib)

build/$(1)/synth.inputs: $$(JSON_$(1)) $$(RTL_$(1)) flow/synth.tcl $(COMMON) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call run_tool,$(1),synth,$$(YOSYS) flow/synth.tcl)

build/$(1)/floorplan.inputs: build/$(1)/synth.v $$(BLOCK_VIEWS_$(1)) flow/floorplan.tcl \
    flow/$(1)/floorplan.tcl $(OPEN) flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run_tool,$(1),floorplan,$$(OPENROAD) flow/floorplan.tcl)

build/$(1)/power.inputs: build/$(1)/floorplan.odb flow/power.tcl flow/$(1)/grid.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/power.odb: build/$(1)/power.inputs
	$$(call run_tool,$(1),power,$$(OPENROAD) flow/power.tcl)

build/$(1)/gpl.inputs: build/$(1)/power.odb $$(BLOCK_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/gpl.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/gpl.odb: build/$(1)/gpl.inputs
	$$(call run_tool,$(1),gpl,$$(OPENROAD) flow/gpl.tcl)

build/$(1)/place.inputs: build/$(1)/gpl.odb $$(BLOCK_VIEWS_$(1)) $$(CONSTRAINTS_$(1)) flow/place.tcl $(OPEN) \
    flow/$(1)/settings.tcl FORCE
	$$(hash_inputs)
build/$(1)/place.odb: build/$(1)/place.inputs
	$$(call run_tool,$(1),place,$$(OPENROAD) flow/place.tcl)

runs/$(1).png: build/$(1)/place.odb flow/image.tcl
	$$(call run_tool,$(1),image,QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/image.tcl)
	convert build/$(1)/place.png -resize 320x -colors 64 -strip PNG8:$$@

.PHONY: synth-$(1) floorplan-$(1) power-$(1) gpl-$(1) place-$(1) image-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
power-$(1): build/$(1)/power.odb
gpl-$(1): build/$(1)/gpl.odb
place-$(1): build/$(1)/place.odb
image-$(1): runs/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# timing views of the partition for the top, one corner a session
build/pcs_lane/abstract.inputs: build/pcs_lane/place.odb $(CONSTRAINTS_pcs_lane) $(VIEWS_SDC_pcs_lane) \
    flow/abstract.tcl $(OPEN) flow/pcs_lane/settings.tcl FORCE
	$(hash_inputs)
build/pcs_lane/pcs_lane.lef: build/pcs_lane/abstract.inputs
	$(call run_tool,pcs_lane,abstract_ss,CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,abstract_tt,CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run_tool,pcs_lane,abstract_ff,CORNER=FF $(OPENROAD) flow/abstract.tcl)
build/pcs_lane/pcs_lane_ss.lib build/pcs_lane/pcs_lane_tt.lib build/pcs_lane/pcs_lane_ff.lib: build/pcs_lane/pcs_lane.lef

.PHONY: abstract-pcs_lane
abstract-pcs_lane: build/pcs_lane/pcs_lane.lef
