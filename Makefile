# rdm build
#
#   make kit              run-time ASAP7 kit without M8, M9, V7 and V8
#   make synth            synthesis at SS
#   make cells-by-unit    synthesized cells split by unit
#   make scan             scan flop swap
#   make floorplan        core, macros, pins, rows and taps
#   make pdn              power grid
#   make global-place     global placement
#   make place            placement repair and detailed placement
#   make ir               static IR drop at placement
#   make stitch           scan chains stitched by placement
#   make cts              clock tree, setup and hold repair
#   make grt              global route, repair and fill
#   make route            detailed route
#   make eco              timing ECO on the extracted routed design, routed again: the final database
#   make gds              GDS with the kit's layer map
#   make views            hand-off LEF, Liberty, SPEF, netlists and SDC
#   make check-views      read the views back and compare the Liberty's port timing with the netlist's
#   make picture          the README's picture of the final database
#   make pin-tables       the integration notes' pin tables from the pin order files
#   make signoff          every stage, the sign-off command and the own checks
#   make flow             every flow stage through placement
#   make ci-flow          the flow through global placement, with its checks
#   make check-floorplan  floorplan and scan targets on the globally placed design
#   make early            signoff --early on the globally placed design
#   make clean-flow       remove build/flow
#
#   make model-test       reference model self-test
#   make cases            regenerate the testbench cases from the model
#   make bench            signoff's design, bench, coverage and mutant checks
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
.PHONY: help kit synth cells-by-unit scan floorplan pdn global-place place stitch cts grt route eco gds views check-views picture pin-tables signoff ir flow ci-flow check-floorplan early clean-flow FORCE \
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

# Fail a stage whose log shows a constraint that matches nothing
define constraints_matched
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(F)/logs/$(1).log; then \
	   echo "$(1): FAIL, a constraint matches nothing"; rm -f $@; exit 1; fi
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

cells-by-unit: $(F)/synth.v
	python3 scripts/cells_by_unit.py $(F)/synth.v | tee $(F)/synth_units.txt

# Scan swap
$(F)/inputs/scan.sha: $(F)/inputs/synth.sha FORCE
	$(call record,$(F)/inputs/synth.sha flow/scan_swap.py,$(SCAN_SWAP))

$(F)/scan.odb: $(F)/inputs/scan.sha $(F)/synth.v
	$(call timed,scan,$(OPENROAD_PYTHON) flow/scan_swap.py)

scan: $(F)/scan.odb

# Floorplan
$(F)/inputs/floorplan.sha: $(F)/inputs/scan.sha FORCE
	$(call record,$(F)/inputs/scan.sha flow/floorplan.py flow/pin_order.py $(wildcard $(PIN_DIR)/*.txt),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(MACRO_HALO_UM) $(PIN_KEEPOUT_UM) $(BANK_CHANNEL_UM) $(TAP_DISTANCE_UM))

$(F)/floorplan.odb: $(F)/inputs/floorplan.sha $(F)/scan.odb
	$(call timed,floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

floorplan: $(F)/floorplan.odb

# Power grid
$(F)/inputs/pdn.sha: $(F)/inputs/floorplan.sha FORCE
	$(call record,$(F)/inputs/floorplan.sha flow/pdn.tcl,$(STRAP_SHARE_MAX))

$(F)/pdn.odb: $(F)/inputs/pdn.sha $(F)/floorplan.odb
	$(call timed,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(F)/pdn.odb

# Global placement
$(F)/inputs/global_place.sha: $(F)/inputs/pdn.sha FORCE
	$(call record,$(F)/inputs/pdn.sha flow/global_place.tcl flow/kit.tcl $(SDC_FILE),$(PLACE_DENSITY) $(SPARSE_BOX_UM) $(SPARSE_BOX_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(F)/global_placed.odb: $(F)/inputs/global_place.sha $(F)/pdn.odb
	$(call timed,global_place,$(OPENROAD) flow/global_place.tcl)
	$(call constraints_matched,global_place)

global-place: $(F)/global_placed.odb

# Placement repair and detailed placement
$(F)/inputs/place.sha: $(F)/inputs/global_place.sha FORCE
	$(call record,$(F)/inputs/global_place.sha flow/place.tcl flow/padding.tcl flow/kit.tcl $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DETAIL_PAD_SITES) $(PIN_DENSE_MASTERS) $(PIN_DENSE_PAD_SITES) $(PIN_DENSE_BIN_UM) $(PIN_DENSE_LIMIT))

$(F)/placed.odb: $(F)/inputs/place.sha $(F)/global_placed.odb
	$(call timed,place,$(OPENROAD) flow/place.tcl)
	$(call constraints_matched,place)

place: $(F)/placed.odb

# Scan chain stitching
$(F)/inputs/stitch.sha: $(F)/inputs/place.sha FORCE
	$(call record,$(F)/inputs/place.sha flow/scan_stitch.py,$(SCAN_CHAIN_LIMIT))

$(F)/stitched.odb: $(F)/inputs/stitch.sha $(F)/placed.odb
	$(call timed,stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py)

stitch: $(F)/stitched.odb

# Clock tree
$(F)/inputs/cts.sha: $(F)/inputs/stitch.sha FORCE
	$(call record,$(F)/inputs/stitch.sha flow/cts.tcl flow/clock_tree.tcl flow/kit.tcl $(SDC_FILE),$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_ARGS) $(CLOCK_TREE_FANOUTS) $(CLOCK_NODE_BUFFER) $(CLOCK_TRUNK_REPEAT_UM) $(CLOCK_TRUNK_LEVELS) $(CLOCK_TRUNK_WIDTH) $(CLOCK_TRUNK_SPACING) $(CLOCK_TAP_WIDTH) $(CLOCK_TAP_SPACING) $(CLOCK_GATE_CELL) $(CLOCK_LEAF_BUFFER) $(CLOCK_LEAF_SIZE) $(CLOCK_LEAF_SPAN_UM) $(SRAM_CLOCK_BUFFER) $(SETUP_MARGIN_PS) $(SETUP_REPAIR_ARGS) $(HOLD_MARGIN_PS) $(FLOW_DONT_USE))

$(F)/cts.odb: $(F)/inputs/cts.sha $(F)/stitched.odb
	$(call timed,cts,$(OPENROAD) flow/cts.tcl)

cts: $(F)/cts.odb

# Global route, repair and fill
$(F)/inputs/grt.sha: $(F)/inputs/cts.sha FORCE
	$(call record,$(F)/inputs/cts.sha flow/grt.tcl flow/trunk_guides.tcl,$(SETUP_REPAIR_ARGS) $(GRT_HOLD_MARGIN_PS) $(SLEW_MARGIN_PCT) $(MIN_CLOCK_LAYER) $(TRUNK_MIN_LAYER) $(ROUTE_ADJUSTMENTS))

$(F)/grt.odb: $(F)/inputs/grt.sha $(F)/cts.odb
	$(call timed,grt,$(OPENROAD) flow/grt.tcl)
	@if grep -A30 'Final congestion report' $(F)/logs/grt.log | grep -E '^Total' | awk '{ if ($$NF != 0) exit 1 }'; then \
	   echo "grt: no overflow"; else echo "grt: FAIL, global route overflow"; rm -f $@; exit 1; fi

grt: $(F)/grt.odb

# Detailed route
$(F)/inputs/route.sha: $(F)/inputs/grt.sha FORCE
	$(call record,$(F)/inputs/grt.sha flow/route.tcl,$(ROUTE_ITERATIONS) $(ROUTE_THREADS) $(FILL_CELLS))

$(F)/routed.odb: $(F)/inputs/route.sha $(F)/grt.odb
	$(call timed,route,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/route.tcl)

route: $(F)/routed.odb

# Timing ECO on the extracted routed design
$(F)/inputs/eco.sha: $(F)/inputs/route.sha FORCE
	$(call record,$(F)/inputs/route.sha flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/trunk_guides.tcl,$(ECO_ROUNDS) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT) $(DETAIL_PAD_SITES) $(ROUTE_ADJUSTMENTS) $(ROUTE_ITERATIONS) $(ROUTE_THREADS) $(FILL_CELLS))

# With ECO_ROUNDS at 0 the ECO writes the routed database as the final one.
$(F)/final.odb: $(F)/inputs/eco.sha $(F)/routed.odb
	$(if $(filter 0,$(ECO_ROUNDS)),,$(call timed,extract,EXTRACT_DB=routed $(OPENROAD) flow/extract.tcl))
	$(call timed,eco,$(OPENROAD) flow/eco.tcl)
	$(if $(filter 0,$(ECO_ROUNDS)),,@if grep -A30 'Final congestion report' $(F)/logs/eco.log | grep -E '^Total' | awk '{ if ($$NF != 0) exit 1 }'; then \
	   echo "eco: no overflow"; else echo "eco: FAIL, global route overflow"; rm -f $(F)/eco.odb; exit 1; fi)
	$(if $(filter 0,$(ECO_ROUNDS)),,$(call timed,eco_route,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/eco_route.tcl))

eco: $(F)/final.odb

# GDS, streamed with the kit's layer map
# The layer map is built by the kit stage, whose record the chain of records carries. A clean
# build reaches this record before the kit exists, so the record cannot read the map itself.
$(F)/inputs/gds.sha: $(F)/inputs/eco.sha FORCE
	$(call record,$(F)/inputs/eco.sha,$(DESIGN))

$(F)/final.gds: $(F)/inputs/gds.sha $(F)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/asap7.lyt \
	    --output $(KIT_DIR)/klayout.lyt --reference-dir $(F) \
	    --lef-files $(KIT_DIR)/asap7_tech.lef $(wildcard $(KIT_DIR)/asap7sc7p5t_*.lef) $(KIT_DIR)/fakeram_256x128.lef $(KIT_DIR)/fakeram7_128x64.lef
	$(call timed,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(F)/final.def \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(KIT_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

gds: $(F)/final.gds

# Hand-off views
# Each Liberty view is written in a session of its own, since with several corners loaded the
# fast view takes the slow clock-to-output. The constraints' port budgets take a reference pin
# at each corner's mean clock arrival, so each mode gets a resolved SDC for each corner.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

$(F)/inputs/views.sha: $(F)/inputs/gds.sha FORCE
	$(call record,$(F)/inputs/gds.sha flow/views.tcl flow/views_kit.tcl flow/views_liberty.tcl flow/views_sdc.tcl $(SDC_FILE),$(VIEW_CORNERS) $(VIEW_MODES))

$(F)/views/done: $(F)/inputs/views.sha $(F)/final.gds
	@rm -rf $(@D)
	$(call timed,views,$(OPENROAD) flow/views.tcl)
	$(call timed,views_liberty,for corner in $(VIEW_CORNERS); do echo "== Liberty at $$corner"; \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views_liberty.tcl; done)
	$(call timed,views_sdc,for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do echo "== SDC of $$mode at $$corner"; \
	    VIEW_MODE=$$mode CONSTRAINT_CORNER=$$corner $(OPENROAD) flow/views_sdc.tcl; done; done)
	@touch $@

views: $(F)/views/done

# Layout picture for the README
picture: $(F)/final.odb
	$(OPENROAD_PYTHON) scripts/picture.py $(F)/final.odb runs/routed.png

# Pin tables of the integration notes
# The die is that of the signoff-2 design, as the LEF of run views-1 gives it. The script stops
# on a die that flow/floorplan.py cannot make with the present settings.
PIN_TABLE_DIE_UM ?= 217.296 345.6
pin-tables:
	python3 scripts/pin_tables.py --die $(PIN_TABLE_DIE_UM) --pins $(PIN_DIR) --out doc/pins.rst

# Read every view back with a tool that consumes it
VIEW_FOLDER ?= $(F)/views
check-views: $(F)/views/done
	$(call timed,check_views,bash scripts/check_views.sh $(F) $(VIEW_FOLDER))

# Full sign-off and the own checks of the targets that it does not measure, outside CI.
# The sign-off run adds its figures to runs/signoff.csv.
# Every check runs, and the target fails at the end if any of them failed.
signoff: $(F)/views/done
	@failed=0; \
	 run() { echo "== $$1"; shift; "$$@" || { echo "FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	 run slvt $(OPENROAD_PYTHON) scripts/check_slvt.py $(F)/final.odb; \
	 run straps $(OPENROAD_PYTHON) scripts/check_straps.py $(F)/final.odb; \
	 run clock_tree $(OPENROAD_PYTHON) scripts/check_clock_tree.py $(F)/final.odb --spef $(F)/views/rdm.spef; \
	 run gds_layers $$PYTHON_EXE scripts/check_gds_layers.py $(F)/final.gds; \
	 run floorplan $(OPENROAD_PYTHON) scripts/check_floorplan.py $(F)/stitched.odb $(F)/floorplan.odb --stitched; \
	 run scan_shift bash scripts/scan_shift.sh $(F)/final.v $(F)/scan_chains_cts.txt; \
	 run xcheck bash scripts/xcheck.sh $(F)/synth.v; \
	 run signoff signoff run signoff/$(DESIGN).toml --record --out build/signoff/full; \
	 echo "signoff: $$failed failed"; test $$failed -eq 0

# IR drop
$(F)/inputs/ir.sha: $(F)/inputs/place.sha FORCE
	$(call record,$(F)/inputs/place.sha flow/ir.tcl flow/kit.tcl,$(SOFT_BANK_MW) $(DESCRIPTOR_MW) $(SUPPLY_VOLTS) $(IR_LIMIT_PCT))

$(F)/ir.txt: $(F)/inputs/ir.sha $(F)/placed.odb
	$(call timed,ir,$(OPENROAD) flow/ir.tcl)

ir: $(F)/ir.txt

flow: ir check-floorplan

# CI part, which stops after global placement
# Its checks judge the floorplan, the pins, the constraints and the taps, which repair and
# legalization leave alone. Before legalization the early check judges the taps of the cells that
# lie on a row, about 99% of them.
ci-flow: global-place check-floorplan

check-floorplan: $(F)/global_placed.odb
	$(call timed,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(F)/global_placed.odb)

early: $(F)/global_placed.odb
	@test -f signoff/$(DESIGN).toml || { echo "early: FAIL, signoff/$(DESIGN).toml is missing"; exit 1; }
	$(call timed,early,signoff run signoff/$(DESIGN).toml --early $(F)/global_placed.odb --out $(F)/early)

clean-flow:
	rm -rf $(F)

# Reference model
model-test:
	$(call timed,model_test,python3 model/test_model.py)

cases:
	python3 tests/gen_cases.py

# Testbench, coverage and mutants under sign-off
# The checks are named in a variable, since call would split its argument at their commas.
BENCH_CHECKS := lock,design,bench,coverage,mutants
bench:
	$(call timed,bench,signoff run signoff/$(DESIGN).toml --only $(BENCH_CHECKS) --out build/signoff/bench)

# Workload with eleven banks
sim11:
	$(call timed,sim11,bash scripts/sim11.sh)

# Four-state reset check
xcheck: $(F)/synth.v
	$(call timed,xcheck,bash scripts/xcheck.sh $(F)/synth.v)

# Model checking, outside CI
model:
	bash scripts/run_models.sh

# Continuous integration
ci: model-test bench sim11 xcheck ci-flow early
