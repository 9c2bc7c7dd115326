# rdm build
#
#   make kit              run-time ASAP7 kit without M8, M9, V7 and V8
#   make synth            synthesis at SS
#   make scan             scan flop swap
#   make floorplan        core, macros, pins, rows and taps
#   make pdn              power grid
#   make place            global placement, repair and detailed placement
#   make ir               static IR drop at placement
#   make flow             every flow stage above
#   make ci-flow          the flow's CI part, with its checks
#   make check-floorplan  floorplan and scan targets on the placed design
#   make early            signoff --early on the placed design
#   make clean-flow       remove build/flow
#
#   make model-test       reference model self-test
#   make cases            regenerate the testbench cases from the model
#   make bench            signoff's design and bench checks on the RTL
#   make sim11            the workload with SOFT_BANKS 11
#   make xcheck           four-state reset check of the synthesized netlist
#   make model            Murphi models of the combine pipeline and the parity protocol
#   make ci               everything that CI runs
#
# Stages rerun when the content of their inputs changes, not their dates.

include flow/settings.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: help kit synth scan floorplan pdn place ir flow ci-flow check-floorplan early clean-flow FORCE \
        model-test cases bench sim11 xcheck model ci

F := $(FLOW_DIR)
RTL_FILES ?= rtl/rdm_pkg.sv $(filter-out rtl/rdm_pkg.sv rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS)
PLATFORM := $(FLOW_HOME)/platforms/asap7

help:
	@sed -n '2,/^$$/p' Makefile | sed 's/^# \{0,1\}//'

# Record a stage's inputs, touching the record only when their content changes
define record
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# Run a stage, log it and note its time
define timed
	@mkdir -p $(F)/logs
	@echo "== $(1)"
	@start=$$(date +%s); { $(2); } 2>&1 | tee $(F)/logs/$(1).log; \
	 echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(F)/stage_times.txt
endef

# Technology set-up
$(F)/inputs/kit.sha: FORCE
	$(call record,flow/kit.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/setRC.tcl)

$(F)/kit/done: $(F)/inputs/kit.sha
	$(call timed,kit,python3 flow/kit.py $(F)/kit)
	@touch $@

kit: $(F)/kit/done

# Synthesis
$(F)/inputs/synth.sha: $(F)/inputs/kit.sha FORCE
	$(call record,$(F)/inputs/kit.sha $(RTL_FILES) flow/synth.tcl flow/synth_report.py,$(RTL_FILES) $(SYNTH_CORNER) $(SYNTH_VT) $(SYNTH_PERIOD_PS) $(SYNTH_DONT_USE) $(SLVT_LIMIT_PCT))

$(F)/synth.v: $(F)/inputs/synth.sha $(F)/kit/done
	$(call timed,synth,yosys -q -l $(F)/logs/synth_yosys.log -c flow/synth.tcl && python3 flow/synth_report.py)

synth: $(F)/synth.v

# Scan swap
$(F)/inputs/scan.sha: $(F)/inputs/synth.sha FORCE
	$(call record,$(F)/inputs/synth.sha flow/scan_swap.py,$(SCAN_SWAP))

$(F)/scan.odb: $(F)/inputs/scan.sha $(F)/synth.v
	$(call timed,scan,$(OPENROAD_PYTHON) flow/scan_swap.py)

scan: $(F)/scan.odb

# Floorplan
$(F)/inputs/floorplan.sha: $(F)/inputs/scan.sha FORCE
	$(call record,$(F)/inputs/scan.sha flow/floorplan.py flow/pin_order.py $(wildcard $(PIN_DIR)/*.txt),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(MACRO_HALO_UM) $(TAP_DISTANCE_UM))

$(F)/floorplan.odb: $(F)/inputs/floorplan.sha $(F)/scan.odb
	$(call timed,floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

floorplan: $(F)/floorplan.odb

# Power grid
$(F)/inputs/pdn.sha: $(F)/inputs/floorplan.sha FORCE
	$(call record,$(F)/inputs/floorplan.sha flow/pdn.tcl,$(STRAP_SHARE_MAX))

$(F)/pdn.odb: $(F)/inputs/pdn.sha $(F)/floorplan.odb
	$(call timed,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(F)/pdn.odb

# Placement
$(F)/inputs/place.sha: $(F)/inputs/pdn.sha FORCE
	$(call record,$(F)/inputs/pdn.sha flow/place.tcl flow/kit.tcl $(SDC_FILE),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(F)/placed.odb: $(F)/inputs/place.sha $(F)/pdn.odb
	$(call timed,place,$(OPENROAD) flow/place.tcl)
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(F)/logs/place.log; then \
	   echo "place: FAIL, a constraint matches nothing"; rm -f $@; exit 1; fi

place: $(F)/placed.odb

# IR drop
$(F)/inputs/ir.sha: $(F)/inputs/place.sha FORCE
	$(call record,$(F)/inputs/place.sha flow/ir.tcl flow/kit.tcl,$(SOFT_BANK_MW) $(DESCRIPTOR_MW) $(SUPPLY_VOLTS) $(IR_LIMIT_PCT))

$(F)/ir.txt: $(F)/inputs/ir.sha $(F)/placed.odb
	$(call timed,ir,$(OPENROAD) flow/ir.tcl)

ir: $(F)/ir.txt

flow: ir check-floorplan

# CI part
ci-flow: place check-floorplan

check-floorplan: $(F)/placed.odb
	$(call timed,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(F)/placed.odb)

early: $(F)/placed.odb
	@test -f signoff/$(DESIGN).toml || { echo "early: FAIL, signoff/$(DESIGN).toml is missing"; exit 1; }
	$(call timed,early,signoff run signoff/$(DESIGN).toml --early $(F)/placed.odb --out $(F)/early)

clean-flow:
	rm -rf $(F)

# Reference model
model-test:
	python3 model/test_model.py

cases:
	python3 tests/gen_cases.py

# Testbench under sign-off
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

# Workload with eleven banks
sim11:
	bash scripts/sim11.sh

# Four-state reset check
xcheck: $(F)/synth.v
	bash scripts/xcheck.sh $(F)/synth.v

# Model checking, outside CI
model:
	bash scripts/run_models.sh

# Continuous integration
ci: model-test bench sim11 xcheck ci-flow early
