# Tekapo-ZC build

include tools/tools.mk

.PHONY: synth-slice floor-slice place-slice cts-slice route-slice eco-slice final-slice picture-slice check-slice timing-slice \
	clock-slice early-slice eq-slice eq-routed-slice views-slice ci-slice \
	bench model cases ci signoff ir-sum targets-slice clean FORCE

# Slice
SLICE_BUILD    ?= build/zc_slice
LANES          ?= 32
SLICE_RTL      ?= $(if $(wildcard designs/zc_slice.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zc_slice.json"))["files"]))'))
SLICE_SETTINGS := flow/lib/platform.tcl flow/zc_slice/setup.tcl constraints/zc_slice.func.sdc constraints/zc_slice.layout.sdc
SLICE_NETLIST  := $(SLICE_BUILD)/synth/zc_slice.v

synth-slice: $(SLICE_NETLIST)
floor-slice: $(SLICE_BUILD)/floorplan.odb
place-slice: $(SLICE_BUILD)/place.odb
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/route.odb
eco-slice: $(SLICE_BUILD)/eco.odb
final-slice: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds

# Refresh a checksum file only when the content of its inputs changes, so that stages rerun on content, not dates
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F:.sum=) changed"; fi
endef

# Run a command into a log, and show the log's end if it fails
define logged
	@echo "make: $(2)"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Synthesis
$(SLICE_BUILD)/synth.sum: FORCE
	$(call checksum,$(SLICE_RTL) tools/synth.tcl $(SLICE_SETTINGS),LANES=$(LANES) $(SLICE_RTL))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call logged,$(call synthesize,zc_slice,$(@D),$(SLICE_RTL),LANES=$(LANES)),$(@D)/synth.log)

# Layout stages: $(call slice_stage,STAGE,INPUT,MORE INPUTS)
define slice_stage
$(SLICE_BUILD)/$(1).sum: FORCE | $(SLICE_BUILD)/$(2)
	$$(call checksum,$(SLICE_BUILD)/$(2) flow/lib/common.tcl flow/lib/$(1).tcl $(SLICE_SETTINGS) $(3))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sum
	$$(call logged,$$(call place_route,zc_slice,$(SLICE_BUILD),flow/lib/$(1).tcl),$(SLICE_BUILD)/$(1).log)
endef

$(eval $(call slice_stage,floorplan,synth/zc_slice.v,flow/zc_slice/floorplan.tcl flow/zc_slice/pins.txt))
$(eval $(call slice_stage,scan_swap,floorplan.odb))
$(eval $(call slice_stage,global_place,scan_swap.odb))
$(eval $(call slice_stage,scan_stitch,global_place.odb))
$(eval $(call slice_stage,repair,scan_stitch.odb))
$(eval $(call slice_stage,place,repair.odb))
$(eval $(call slice_stage,cts,place.odb,flow/zc_slice/clock.tcl))
$(eval $(call slice_stage,global_route,cts.odb,flow/zc_slice/clock.tcl flow/lib/ports.tcl))
$(eval $(call slice_stage,route,global_route.odb,flow/zc_slice/clock.tcl))
$(eval $(call slice_stage,eco,route.odb,flow/zc_slice/clock.tcl flow/lib/ports.tcl))
$(eval $(call slice_stage,final,eco.odb,flow/zc_slice/clock.tcl))

# GDS of the routed slice, with the cells' layouts merged in
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/lib/gds.py flow/lib/stream.tcl
	$(call logged,tclsh flow/lib/stream.tcl zc_slice $(SLICE_BUILD),$(SLICE_BUILD)/gds.log)

# Pictures of the placed and the routed slice
picture-slice: runs/zc_slice_place.png runs/zc_slice_route.png

runs/zc_slice_place.png: $(SLICE_BUILD)/place.odb flow/lib/picture.tcl
	FLOW_LEVEL=zc_slice PICTURE_DEF=$(SLICE_BUILD)/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl

runs/zc_slice_route.png: $(SLICE_BUILD)/final.odb flow/lib/picture.tcl
	FLOW_LEVEL=zc_slice PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl

# Floorplan and scan targets
check-slice: $(SLICE_BUILD)/place.odb
	FLOW_LEVEL=zc_slice FLOW_BUILD=$(SLICE_BUILD) CHECK_DEF=$(SLICE_BUILD)/place.def \
		openroad -no_init -exit scripts/check_floorplan.tcl

# Placement timing, constraints, legality and supplies
timing-slice: $(SLICE_BUILD)/place.odb
	FLOW_LEVEL=zc_slice FLOW_BUILD=$(SLICE_BUILD) CHECK_DEF=$(SLICE_BUILD)/place.def \
		openroad -no_init -threads 8 -exit scripts/check_flow_timing.tcl

# Clock insertion and skew of the routed slice, on its extracted wires
clock-slice: $(SLICE_BUILD)/final.odb
	FLOW_LEVEL=zc_slice FLOW_BUILD=$(SLICE_BUILD) CHECK_DEF=$(SLICE_BUILD)/final.def CHECK_SPEF=$(SLICE_BUILD)/final.spef \
		openroad -no_init -threads 8 -exit scripts/check_clock.tcl

# Layout targets that sign-off does not measure, on the routed slice
targets-slice: $(SLICE_BUILD)/final.odb
	FLOW_LEVEL=zc_slice CHECK_DEF=$(SLICE_BUILD)/final.def openroad -no_init -exit scripts/check_targets.tcl

# Constraints and taps before routing
early-slice: $(SLICE_BUILD)/place.odb
	signoff run signoff/zc_slice.toml -j 8 --out build/signoff-early/zc_slice --early $(SLICE_BUILD)/place.def

# Abstract and timing views of the routed slice for the top, each in a session of its own
SLICE_VIEWS := $(SLICE_BUILD)/views
views-slice: $(SLICE_VIEWS)/zc_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/zc_slice_$(corner).lib)

$(SLICE_VIEWS)/zc_slice.lef: $(SLICE_BUILD)/final.odb flow/lib/views.tcl
	@mkdir -p $(@D)
	$(call logged,FLOW_VIEW=lef $(call place_route,zc_slice,$(SLICE_BUILD),flow/lib/views.tcl),$(SLICE_VIEWS)/lef.log)

$(SLICE_VIEWS)/zc_slice_%.lib: $(SLICE_BUILD)/final.odb flow/lib/views.tcl $(SLICE_SETTINGS)
	@mkdir -p $(@D)
	$(call logged,FLOW_VIEW=$* $(call place_route,zc_slice,$(SLICE_BUILD),flow/lib/views.tcl),$(SLICE_VIEWS)/$*.log)

# Equivalence of the synthesized, placed and routed netlists with the RTL, in the functional mode
SLICE_EQ       := $(SLICE_BUILD)/eq
SLICE_LIBERTY   = $(shell tclsh flow/lib/liberty.tcl zc_slice SS)
SLICE_CLOCKS   ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/zc_slice.json"))["clocks"]))')
SLICE_HELD     := scan_en=0
SLICE_SCAN_OUT := scan_out

# Write the reference: the RTL without the scan outputs
define slice_reference
	@mkdir -p $(SLICE_EQ)
	$(call logged,$(call reference,zc_slice,$(SLICE_EQ)/ref.v,$(SLICE_RTL),LANES=$(LANES),$(SLICE_SCAN_OUT),$(SLICE_LIBERTY)),$(SLICE_EQ)/ref.log)
endef

# Prove one netlist of eq/ against the reference: $(call slice_proof,NAME)
define slice_proof
	@$(call equiv_job,zc_slice,eq/ref.v,eq/$(1).v,synth/hints,$(SLICE_LIBERTY),$(SLICE_CLOCKS),$(SLICE_HELD),eq/$(1)) \
		> $(SLICE_EQ)/$(1).yaml
	$(call logged,$(call prove,$(SLICE_BUILD),eq/$(1).yaml),$(SLICE_EQ)/$(1).out)
	@$(call verdict,$(SLICE_EQ)/$(1).out)
endef

eq-slice: $(SLICE_NETLIST) $(SLICE_BUILD)/place.odb
	$(slice_reference)
	@scripts/remove_ports.py $(SLICE_NETLIST) $(SLICE_EQ)/synth.v $(SLICE_SCAN_OUT)
	@scripts/remove_ports.py $(SLICE_BUILD)/place.v $(SLICE_EQ)/place.v $(SLICE_SCAN_OUT)
	$(call slice_proof,synth)
	$(call slice_proof,place)

# The routed netlist, after the clock tree stage's restitch and the repairs of routing and the ECO stage
eq-routed-slice: $(SLICE_BUILD)/final.odb
	$(slice_reference)
	@scripts/remove_ports.py $(SLICE_BUILD)/final.v $(SLICE_EQ)/final.v $(SLICE_SCAN_OUT)
	$(call slice_proof,final)

# Slice checks for CI, one after another
SLICE_CI := synth-slice place-slice check-slice timing-slice early-slice eq-slice final-slice eq-routed-slice \
	clock-slice targets-slice
ci-slice:
	@start=$$(date +%s); \
	for target in $(SLICE_CI); do \
		echo "ci: $$target"; \
		step=$$(date +%s); \
		$(MAKE) --no-print-directory $$target || exit 1; \
		echo "ci: $$target done in $$(( $$(date +%s) - step )) s"; \
	done; \
	echo "ci: slice checks passed in $$(( $$(date +%s) - start )) s"

# Testbenches of both levels
bench:
	tb/run_bench.sh zc_slice
	tb/run_bench.sh zc_top

# Protocol models, outside CI
model:
	sh model/run_models.sh

# Reference model self-test and cases
cases:
	python3 model/test_ref.py
	python3 model/gen_cases.py

# Integration checks, as CI runs them
ci:
	scripts/ci.sh

# Sign-off of both levels from their layouts, with the project's own checks
signoff:
	scripts/signoff.sh

# IR drop of the two levels together, from their sign-off reports
ir-sum:
	python3 scripts/ir_sum.py build/signoff/zc_slice/report.json build/signoff/zc_top/report.json

clean:
	rm -rf $(SLICE_BUILD)

include mk/zc_top.mk
include mk/netlist.mk
include mk/handoff.mk
