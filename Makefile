NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VARIANT ?= base

WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/hinterland_lwr/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/hinterland_lwr/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/hinterland_lwr/$(VARIANT)

SDC ?= constraints/hinterland_lwr_flow.sdc
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Global placement: timing-driven with the scan flops in place; target
# density in the logic band.
GPL_TIMING_DRIVEN ?= 1
PLACE_DENSITY ?= 0.60

export FLOW_DIR := flow
export RESULTS_DIR := $(RESULTS)
export SDC_FILE := $(SDC)
export GPL_TIMING_DRIVEN PLACE_DENSITY
export MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
export MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
export MIN_CLOCK_ROUTING_LAYER := $(shell sed -n 's/^export MIN_CLOCK_ROUTING_LAYER = //p' flow/config.mk)

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAGE := $(PYTHON) flow/stage.py
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC))
LIBRARIES := flow/libraries.tcl

.PHONY: early synth cell-counts gate-enables utilization floorplan scan pdn spares global-place place report record check-plan check-constraints ci-flow flow clean-flow

flow: report check-plan route-report

# SYNTHESIS
synth:
	@$(STAGE) --stamp $(STAMPS)/synth --log $(LOGS)/synth.log \
	  --inputs $(RTL) design.json flow/config.mk --outputs $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb \
	  -- sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(RESULTS)/1_2_yosys.v $(WORK)/results/1_synth.v'
	@$(MAKE) --no-print-directory cell-counts

cell-counts:
	@$(STAGE) --stamp $(STAMPS)/cell_counts --log $(LOGS)/cell_counts.log \
	  --inputs $(RESULTS)/1_2_yosys.v flow/cell_counts.tcl $(LIBRARIES) --outputs runs/cell_counts.txt \
	  -- env COUNT_FILE=runs/cell_counts.txt $(OPENROAD) flow/cell_counts.tcl

# Logic depth of every clock gate's enable in the synthesised netlist, in cells, from the deepest
# register, macro or port, over all paths and without the reset block's.
GATE_ENABLE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

gate-enables:
	@$(STAGE) --stamp $(STAMPS)/gate_enables --log $(LOGS)/gate_enables.log \
	  --inputs $(RESULTS)/1_2_yosys.v flow/gate_enables.py --outputs runs/gate_enables.txt \
	  -- $(PYTHON) flow/gate_enables.py $(RESULTS)/1_2_yosys.v runs/gate_enables.txt $(GATE_ENABLE_LIBS)

# FLOORPLAN, SCAN FLOPS, POWER GRID
# The outline at RTL freeze, as make utilization computes it: 1.5:1, with
# (synthesised cell area + macro area) / core area at 56%.
DIE_WIDTH ?= 2383.20
DIE_HEIGHT ?= 1591.38
export DIE_WIDTH DIE_HEIGHT

floorplan: synth
	@$(STAGE) --stamp $(STAMPS)/floorplan --log $(LOGS)/2_floorplan.log \
	  --inputs $(RESULTS)/1_2_yosys.v $(SDC) flow/floorplan.tcl flow/fixed_cells.tcl $(LIBRARIES) --settings DIE_WIDTH DIE_HEIGHT \
	  --outputs $(RESULTS)/2_floorplan.odb \
	  -- $(OPENROAD) flow/floorplan.tcl

# Starting utilization of the synthesised netlist, the outline at 56% that it
# gives, and the utilization of the outline in use at each stage built.
utilization:
	env NETLIST=$(RESULTS)/1_2_yosys.v FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(RESULTS)/3_place.odb \
	  $(OPENROAD) flow/utilization.tcl

scan: floorplan
	@$(STAGE) --stamp $(STAMPS)/scan --log $(LOGS)/2_scan.log \
	  --inputs $(RESULTS)/2_floorplan.odb $(SDC) flow/scan.tcl $(LIBRARIES) --outputs $(RESULTS)/2_scan.odb \
	  -- $(OPENROAD) flow/scan.tcl

# The stage fails unless every SRAM's supply pins carry vias of the grid and
# VDD and VSS touch nowhere (flow/sram_power.py).
pdn: scan
	@$(STAGE) --stamp $(STAMPS)/pdn --log $(LOGS)/2_pdn.log \
	  --inputs $(RESULTS)/2_scan.odb flow/pdn.tcl flow/sram_power.py $(LIBRARIES) --outputs $(RESULTS)/2_pdn.odb \
	  -- sh -c '$(OPENROAD) flow/pdn.tcl && env SRAM_POWER_DB=$(RESULTS)/2_pdn.odb \
	  openroad -threads 1 -python -exit flow/sram_power.py'

# SPARE CELLS
# Clusters of spare cells over the band, fixed before global placement: a
# change of release 1.1's size finds its cells within SPARE_DISTANCE um of
# any point of the band (doc/spares.rst).
SPARE_DISTANCE ?= 400
SPARE_ROWS ?= 4
SPARE_MAX_COLUMNS ?= 40
export SPARE_DISTANCE SPARE_ROWS SPARE_MAX_COLUMNS

spares: pdn
	@$(STAGE) --stamp $(STAMPS)/spares --log $(LOGS)/2_spares.log \
	  --inputs $(RESULTS)/2_pdn.odb flow/spares.tcl flow/fixed_cells.tcl $(LIBRARIES) --settings SPARE_DISTANCE SPARE_ROWS SPARE_MAX_COLUMNS \
	  --outputs $(RESULTS)/2_spares.odb $(RESULTS)/2_spares.txt \
	  -- $(OPENROAD) flow/spares.tcl

# The spares check holds a later database to the stage's list (ties, clock,
# scan chains, places); it fails on the spares stage's own database, where
# the flops are on no chain yet. make spare-table writes the position tables
# of the specification and the integration notes from a database.
SPARES_CHECK_DB ?= $(RESULTS)/3_place.odb
SPARE_TABLE_DB ?= $(RESULTS)/3_place.odb
SPARE_TABLE_FILE ?= doc/spare_positions.rst
# The commit that the database was built from, by default the checkout's.
SPARE_TABLE_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: spares-check spare-table

spares-check:
	env FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(SPARES_CHECK_DB) SPARES_LIST=$(RESULTS)/2_spares.txt \
	  $(OPENROAD) flow/spares_check.tcl

spare-table:
	env FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) TABLE_DB=$(SPARE_TABLE_DB) TABLE_FILE=$(SPARE_TABLE_FILE) \
	  TABLE_DB_NAME="$(notdir $(SPARE_TABLE_DB))" TABLE_COMMIT=$(SPARE_TABLE_COMMIT) \
	  $(OPENROAD) flow/spare_table.tcl

# PLACEMENT
global-place: spares
	@$(STAGE) --stamp $(STAMPS)/global_place --log $(LOGS)/3_1_global_place.log \
	  --inputs $(RESULTS)/2_spares.odb $(SDC) flow/global_place.tcl $(LIBRARIES) \
	  --settings GPL_TIMING_DRIVEN PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER --outputs $(RESULTS)/3_1_place_gp.odb \
	  -- $(OPENROAD) flow/global_place.tcl

place: global-place
	@$(STAGE) --stamp $(STAMPS)/place --log $(LOGS)/3_place.log \
	  --inputs $(RESULTS)/3_1_place_gp.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/scan_order.py $(LIBRARIES) \
	  --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v \
	  -- sh -c '$(OPENROAD) flow/place.tcl && mkdir -p $(WORK)/placed && \
	  cp $(RESULTS)/3_place.odb $(WORK)/placed/hinterland_lwr.odb && \
	  cp $(RESULTS)/3_place.def $(WORK)/placed/hinterland_lwr.def && \
	  cp $(RESULTS)/3_place.v $(WORK)/placed/hinterland_lwr_scan.v'

# REPORTS
report: place
	@$(STAGE) --stamp $(STAMPS)/report_func --log $(LOGS)/3_report_func.log \
	  --inputs $(RESULTS)/3_place.odb $(FUNC_SDC) flow/report.tcl $(LIBRARIES) \
	  --outputs runs/timing_place_func.txt $(REPORTS)/placement.txt \
	  -- env MODE=func MODE_SDC=$(FUNC_SDC) REPORT_FILE=runs/timing_place_func.txt \
	  METRICS_FILE=$(REPORTS)/place_func.metrics PLACEMENT_DUMP=$(REPORTS)/placement.txt $(OPENROAD) flow/report.tcl
	$(PYTHON) flow/placement_png.py $(REPORTS)/placement.txt runs/placement.png
	@$(STAGE) --stamp $(STAMPS)/report_shift --log $(LOGS)/3_report_shift.log \
	  --inputs $(RESULTS)/3_place.odb $(SHIFT_SDC) flow/report.tcl $(LIBRARIES) \
	  --outputs runs/timing_place_shift.txt \
	  -- env MODE=shift MODE_SDC=$(SHIFT_SDC) REPORT_FILE=runs/timing_place_shift.txt \
	  METRICS_FILE=$(REPORTS)/place_shift.metrics $(OPENROAD) flow/report.tcl

# RUN TABLE
# A row of runs/runs.csv: make record RUN=name records the build folder at the
# last stage it reached (RECORD_STAGE=name for an earlier one), or with
# SIGNOFF=path/report.json a sign-off run. A build folder or report from another
# checkout needs RECORD_WORK, RTL_COMMIT and FLOW_COMMIT. The recorder stops on a
# log or report that a stage needs and that is missing or unparsed; it did so on
# links to the a0ac9ad build folder with the DRT-0199 lines taken out of the
# detailed-route log, with one routed timing report removed, with a letter in a
# slack figure and without the FLW-0086 line of the last ECO route, and on a
# sign-off report without its DRC count.
RECORD_WORK ?= $(WORK)
record:
	@test -n "$(RUN)" || { echo "record: name the run with RUN=..."; exit 1; }
	$(PYTHON) flow/record_run.py $(RUN) $(RECORD_WORK) $(RECORD_WORK)/logs/ihp-sg13g2/hinterland_lwr/$(VARIANT) \
	  $(if $(RECORD_STAGE),--stage $(RECORD_STAGE)) $(if $(SIGNOFF),--signoff $(SIGNOFF)) \
	  $(if $(RTL_COMMIT),--rtl $(RTL_COMMIT)) $(if $(FLOW_COMMIT),--flow $(FLOW_COMMIT)) \
	  $(if $(RECORD_NOTE),--note "$(RECORD_NOTE)")

# CHECKS
# The floorplan and scan targets on the placed design; then the constraints:
# unconstrained endpoints and names that match nothing, in the flow's SDC and
# in both sign-off modes.
PLACED ?= $(RESULTS)/3_place.odb
check-plan:
	env PLACED_DB=$(PLACED) $(OPENROAD) flow/check_plan.tcl

check-constraints:
	env PLACED_DB=$(PLACED) CHECK_SDC=$(SDC) $(OPENROAD) flow/check_constraints.tcl
	env PLACED_DB=$(PLACED) CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/check_constraints.tcl
	env PLACED_DB=$(PLACED) CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_constraints.tcl

# Sign-off's early run on the placed design: constraints in both modes.
early: place
	signoff run signoff/hinterland_lwr.toml --early $(WORK)/placed/hinterland_lwr.odb

ci-flow: place
	@$(MAKE) --no-print-directory check-plan check-constraints

clean-flow:
	rm -rf $(WORK)

# PROJECT CHECKS OUTSIDE SIGN-OFF
CHECKS_WORK ?= build/checks

SCAN_NETLIST ?= $(WORK)/placed/hinterland_lwr_scan.v

# The design description whose RTL, bench files, bench data and bench runs xcheck, reset-random
# and bench-probes use: the repository's, or a patched copy's as flow/eco_source.py writes it
# (make xcheck DESIGN=build/functional_eco/src/design.json). A missing file fails the check. Their work
# folders are below DESIGN_WORK: CHECKS_WORK for the repository's design.json, and for any other
# a folder below it named after the design file's folder (build/checks/build_functional_eco_src), so
# that runs on two designs never share a folder.
DESIGN ?= design.json
DESIGN_WORK ?= $(if $(filter design.json,$(DESIGN)),$(CHECKS_WORK),$(CHECKS_WORK)/$(subst /,_,$(patsubst %/,%,$(dir $(DESIGN)))))

.PHONY: xcheck scan-flush reset-random bench-probes

# Four-state Icarus run of the RTL: control outputs known after reset, once for each start
# value of the clock phase counter.
xcheck:
	$(PYTHON) tests/xcheck/run.py --design $(DESIGN) --work $(DESIGN_WORK)/xcheck

# The bench's run reset_random from random power-up states of the RTL, one for each seed: both
# resets at their minimum length, then 16 resets from random running states. 40 seeds, each with
# the resets falling after 12 clk_smp cycles and held from time 0: 80 runs.
RESET_SEEDS ?= 40
reset-random:
	$(PYTHON) tests/reset_random/run.py --design $(DESIGN) --work $(DESIGN_WORK)/reset_random --seeds $(RESET_SEEDS) --threads 4

# The bench's runs with its internal probes bound in: every clock gate pulses at every scan_clk
# edge in shift mode, and each SRAM's enables per pass follow the specification's access schedule.
# The probes are the hinterland_lwr_probes.sv beside the design's bench when there is one (a patched
# copy's tb/), otherwise the repository's; the check prints which.
bench-probes:
	$(PYTHON) tests/probes/run.py --design $(DESIGN) --work $(DESIGN_WORK)/probes --threads 4

# Verilator shift of a pattern through the 8 scan chains of the stitched netlist.
scan-flush:
	$(PYTHON) tests/scan/run.py --netlist $(SCAN_NETLIST) --work $(CHECKS_WORK)/scan --threads 4

# CONTINUOUS INTEGRATION
.PHONY: ci cases

# The test command: model tests, function checks, flow through placement, early sign-off and
# the project's own checks, with a closing count of passed and failed checks.
ci:
	bash tests/ci.sh

cases:
	$(PYTHON) model/gen_cases.py

# CLOCK-TREE REPORT
# Insertion by sink class, skew per domain and arrival difference on cross-domain paths, at the
# slow, typical and fast corners, from the tree database or, with CLOCK_STAGE=route or eco, the
# routed one before or after the ECO stage.
# It fails on the placed database, which has no tree, and on a copy of a tree database with two
# delay cells before one register's clock pin, as flow/clock_report_fault.tcl writes it.
CLOCK_STAGE ?= cts
CLOCK_DATABASES := cts=$(RESULTS)/4_cts.odb route=$(WORK)/final/hinterland_lwr.odb eco=$(WORK)/eco/hinterland_lwr.odb \
  functional_eco=$(FECO)/final/hinterland_lwr.odb
CLOCK_DB ?= $(patsubst $(CLOCK_STAGE)=%,%,$(filter $(CLOCK_STAGE)=%,$(CLOCK_DATABASES)))
CLOCK_WORK ?= $(CHECKS_WORK)/clock_report/$(CLOCK_STAGE)
CLOCK_OUT ?= runs/clock_report_$(CLOCK_STAGE).txt

.PHONY: clock-report

clock-report:
	env FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) sh flow/clock_report.sh $(CLOCK_DB) $(FUNC_SDC) $(CLOCK_WORK) $(CLOCK_OUT)

# CLOCK TREE, ROUTING, FILL AND GDS
# Each stage saves a database in the results folder; finish writes the views
# that sign-off reads into the final folder.
FINAL := $(WORK)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
ROUTE_ENV := env REPORTS_DIR=$(REPORTS) FINAL_DIR=$(FINAL)

.PHONY: cts global-route detail-route finish gds route-report

cts: place
	@$(STAGE) --stamp $(STAMPS)/cts --log $(LOGS)/4_cts.log \
	  --inputs $(RESULTS)/3_place.odb $(SDC) flow/cts.tcl flow/fixed_cells.tcl flow/netlist_edit.tcl flow/clock_latency.tcl flow/parasitics.tcl \
	  flow/timing_summary.tcl $(LIBRARIES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER --outputs $(RESULTS)/4_cts.odb \
	  -- $(ROUTE_ENV) $(OPENROAD) flow/cts.tcl

# Each routing stage fails unless enough of the clock nets' guide runs
# (global route, CLOCK_LAYERS_MIN_HIGH_PCT) or wire (detailed route,
# CLOCK_WIRE_MIN_HIGH_PCT) lie on Metal4 and Metal5 (flow/clock_layers.py);
# the tables go to the reports folder. The wire bound is the 95% of the
# release 1.2 design note, which the clock-first route reaches (clock-layer
# record, Release 1.2, detailed route).
CLOCK_LAYERS_MIN_HIGH_PCT ?= 95
CLOCK_WIRE_MIN_HIGH_PCT ?= 95
CLOCK_LAYERS := openroad -threads 1 -python -exit flow/clock_layers.py

global-route: cts
	@$(STAGE) --stamp $(STAMPS)/global_route --log $(LOGS)/5_1_global_route.log \
	  --inputs $(RESULTS)/4_cts.odb $(SDC) flow/global_route.tcl flow/macro_diodes.tcl flow/clock_leaf_route.tcl flow/parasitics.tcl \
	  flow/timing_summary.tcl flow/clock_layers.py $(LIBRARIES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/route.guide \
	  -- sh -c '$(ROUTE_ENV) $(OPENROAD) flow/global_route.tcl && \
	  env CLOCK_LAYERS_DBS=$(RESULTS)/5_1_grt.odb CLOCK_LAYERS_MIN_HIGH_PCT=$(CLOCK_LAYERS_MIN_HIGH_PCT) \
	  $(CLOCK_LAYERS) > $(REPORTS)/clock_layers_grt.txt 2>&1; status=$$?; tail -n 2 $(REPORTS)/clock_layers_grt.txt; exit $$status'
	$(PYTHON) flow/congestion_png.py $(RESULTS)/route.guide runs/congestion.png

# The clock nets are routed first, on their own (flow/detail_route_clock.tcl,
# which writes 5_2_clock_route.odb), then the signal nets around them in a
# session of their own (flow/detail_route.tcl).
detail-route: global-route
	@$(STAGE) --stamp $(STAMPS)/detail_route --log $(LOGS)/5_2_detail_route.log \
	  --inputs $(RESULTS)/5_1_grt.odb flow/detail_route_clock.tcl flow/detail_route.tcl flow/clock_leaf_route.tcl \
	  flow/clock_layers.py $(LIBRARIES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER --outputs $(RESULTS)/5_2_route.odb \
	  -- sh -c '$(ROUTE_ENV) $(OPENROAD) flow/detail_route_clock.tcl && $(ROUTE_ENV) $(OPENROAD) flow/detail_route.tcl && \
	  env CLOCK_LAYERS_DBS=$(RESULTS)/5_2_route.odb CLOCK_LAYERS_MIN_HIGH_PCT=$(CLOCK_WIRE_MIN_HIGH_PCT) \
	  $(CLOCK_LAYERS) > $(REPORTS)/clock_layers_route.txt 2>&1; status=$$?; tail -n 2 $(REPORTS)/clock_layers_route.txt; exit $$status'

finish: detail-route
	@$(STAGE) --stamp $(STAMPS)/finish --log $(LOGS)/6_finish.log \
	  --inputs $(RESULTS)/5_2_route.odb flow/finish.tcl flow/fill_views.tcl $(LIBRARIES) \
	  --outputs $(FINAL)/hinterland_lwr.odb $(FINAL)/hinterland_lwr.def $(FINAL)/hinterland_lwr.v \
	  -- $(ROUTE_ENV) $(OPENROAD) flow/finish.tcl

# The KLayout technology finds the LEFs relative to the DEF's folder, so it is
# written for the final folder; the kit's cell and SRAM layouts are merged in.
# The SRAM layouts hold empty placeholder cells, which the platform lists.
GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)
# stream_gds FOLDER: the GDS of FOLDER/hinterland_lwr.def, with a KLayout
# technology written for that folder.
define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
  --output $(1)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAMS),$(SRAM_LEF)/$(m).lef) --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map && \
env GDS_ALLOW_EMPTY='"'"'$(GDS_ALLOW_EMPTY)'"'"' klayout -zz -rd design_name=hinterland_lwr -rd in_def=$(1)/hinterland_lwr.def \
  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_GDS)/$(m).gds)" \
  -rd seal_file="" -rd out_file=$(1)/hinterland_lwr.gds -rd tech_file=$(1)/klayout.lyt \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py
endef

gds: finish
	@$(STAGE) --stamp $(STAMPS)/gds --log $(LOGS)/6_gds.log \
	  --inputs $(FINAL)/hinterland_lwr.def $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(FINAL)/hinterland_lwr.gds \
	  -- sh -c '$(call stream_gds,$(FINAL))'

# Routed timing of each sign-off mode, one corner a session, with parasitics
# extracted as sign-off extracts them: routed_timing DATABASE,STAMP,REPORT
# writes runs/REPORT_MODE.txt for both modes and the three corners.
define routed_timing
@for mode in func shift; do \
  $(STAGE) --stamp $(STAMPS)/$(2)_$$mode --log $(LOGS)/$(2)_$$mode.log \
    --inputs $(1) constraints/$$mode.sdc constraints/environment.sdc flow/route_report.tcl flow/parasitics.tcl \
    flow/timing_summary.tcl $(LIBRARIES) --settings MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER --outputs runs/$(3)_$$mode.txt \
    -- sh -c "for corner in slow typ fast; do env MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=\$$corner \
    REPORT_DB=$(1) REPORT_FILE=$(REPORTS)/$(3)_$${mode}_\$$corner.txt REPORTS_DIR=$(REPORTS) \
    $(OPENROAD) flow/route_report.tcl || exit 1; done; \
    cat $(REPORTS)/$(3)_$${mode}_slow.txt $(REPORTS)/$(3)_$${mode}_typ.txt $(REPORTS)/$(3)_$${mode}_fast.txt > runs/$(3)_$$mode.txt" \
    || exit 1; \
done
endef

route-report: gds
	$(call routed_timing,$(FINAL)/hinterland_lwr.odb,route_report,timing_route)
	$(PYTHON_EXE) flow/routed_png.py $(FINAL)/hinterland_lwr.gds runs/routed.png

# ECO
# Rounds on the routed, filled database, one sign-off mode and corner a
# session: buffers at SRAM pins, the SRAM clock advance (func, slow), slew and
# capacitance, then hold. Where a round changed a net, every net is routed
# again, the clock nets first on their own (flow/detail_route_clock.tcl, as
# in the detailed-route stage), then the others (flow/eco_route.tcl); the
# design is filled and its views written. A second
# pass of the same rounds on the routed result mends what the new route moved
# (where it finds nothing to change, the route stands); its views in the ECO
# folder are what sign-off reads in place of the final ones, and its GDS is
# streamed as the final one is.
ECO := $(WORK)/eco
ECO_FIRST := $(WORK)/eco_first
ECO_ROUNDS := func/slow func/fast shift/slow shift/fast

# eco_pass PASS,INPUT,FOLDER: the rounds on INPUT, the route, and the views
# in FOLDER.
define eco_pass
@input=$(2); \
for round in $(ECO_ROUNDS); do \
  mode=$${round%/*}; corner=$${round#*/}; output=$(RESULTS)/7_eco$(1)_$${mode}_$$corner.odb; \
  $(STAGE) --stamp $(STAMPS)/eco$(1)_$${mode}_$$corner --log $(LOGS)/7_eco$(1)_$${mode}_$$corner.log \
    --inputs $$input constraints/$$mode.sdc constraints/environment.sdc flow/eco.tcl flow/macro_diodes.tcl flow/parasitics.tcl flow/clock_latency.tcl flow/netlist_edit.tcl flow/scan_stitch.tcl \
    flow/timing_summary.tcl $(LIBRARIES) --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER --outputs $$output \
    -- env MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$output \
    ECO_PASS=$(1) REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/eco.tcl || exit 1; \
  input=$$output; \
done
@$(STAGE) --stamp $(STAMPS)/eco$(1)_route --log $(LOGS)/7_eco$(1)_route.log \
  --inputs $(RESULTS)/7_eco$(1)_shift_fast.odb flow/detail_route_clock.tcl flow/eco_route.tcl flow/fill_views.tcl $(LIBRARIES) \
  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  --outputs $(3)/hinterland_lwr.odb $(3)/hinterland_lwr.def $(3)/hinterland_lwr.v \
  -- sh -c 'env REPORTS_DIR=$(REPORTS) CLOCK_ROUTE_INPUT=$(RESULTS)/7_eco$(1)_shift_fast.odb \
  CLOCK_ROUTE_OUTPUT=$(RESULTS)/7_eco$(1)_clock_route.odb $(OPENROAD) flow/detail_route_clock.tcl && \
  env REPORTS_DIR=$(REPORTS) ECO_INPUT=$(RESULTS)/7_eco$(1)_clock_route.odb ECO_DIR=$(3) $(OPENROAD) flow/eco_route.tcl'
endef

.PHONY: eco

eco: gds
	$(call eco_pass,1,$(FINAL)/hinterland_lwr.odb,$(ECO_FIRST))
	$(call eco_pass,2,$(ECO_FIRST)/hinterland_lwr.odb,$(ECO))
	@$(STAGE) --stamp $(STAMPS)/eco_gds --log $(LOGS)/7_eco_gds.log \
	  --inputs $(ECO)/hinterland_lwr.def $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(ECO)/hinterland_lwr.gds \
	  -- sh -c '$(call stream_gds,$(ECO))'
	$(call routed_timing,$(ECO)/hinterland_lwr.odb,eco_report,timing_eco)

# FUNCTIONAL ECO
# A change of function made on the signed-off routed database, with its placement, clock tree and
# routes kept: release 1.1 was made this way on release 1.0.1's database (stages named eco11_* at
# commit 525b0dd). The change is given as patches to the RTL, bench, model and cases (FECO_PATCHES);
# flow/eco_source.py applies them to a copy under FECO/src and makes the cases again, and the copy is
# synthesised. flow/eco_cones.py compares the two syntheses' register input functions, stops unless
# exactly the registers that FECO_REGISTERS matches change (in FECO_MODULE), and takes their cones into
# the routed database, reusing nets of equal function and sweeping dead cells. The new cells are
# legalised with every other cell locked, inputs under the hold margin are listed, only the nets
# without wires are routed (the stage fails on any that stays open), and the design is filled and
# streamed. Mapping a change onto the spare cells is not written yet.
#   make functional-eco FECO_PATCHES="eco/rtl.patch eco/tb.patch" FECO_MODULE=u_report \
#     FECO_REGISTERS='u_report/fifo_data_q\[[0-3]\]\[[2-6]\]\$$_DFFE_PP_'
FECO := build/functional_eco
FECO_SOURCE := $(FECO)/src
FECO_SYNTH_WORK := $(FECO)/flow
FECO_SYNTH := $(FECO_SYNTH_WORK)/results/ihp-sg13g2/hinterland_lwr/base
FECO_RESULTS := $(FECO)/results
FECO_FINAL := $(FECO)/final
FECO_PATCHES ?=
FECO_MODULE ?=
FECO_REGISTERS ?=
FECO_SOURCES := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*) design.json
FECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FECO_SOURCE)/design.json"))["files"]))')
FECO_PREFIX := feco_
FECO_ENV := env FLOW_DIR=flow MODE_SDC=$(FUNC_SDC) REPORTS_DIR=$(REPORTS) ECO_PREFIX=$(FECO_PREFIX) \
  ECO_NETS=$(FECO_RESULTS)/cones_nets.txt ECO_REGISTERS=$(FECO_RESULTS)/cones_registers.txt \
  ECO_HOLD_PINS=$(FECO_RESULTS)/hold_pins.txt
FECO_TCL := flow/functional_eco_common.tcl flow/netlist_edit.tcl flow/parasitics.tcl flow/timing_summary.tcl $(LIBRARIES)

.PHONY: functional-eco-source functional-eco-synth functional-eco functional-eco-views

functional-eco-source:
	@test -n "$(FECO_PATCHES)" || { echo "functional-eco: name the change's patches with FECO_PATCHES=..."; exit 1; }
	@$(STAGE) --stamp $(STAMPS)/feco_source --log $(LOGS)/9_feco_source.log \
	  --inputs $(FECO_SOURCES) $(FECO_PATCHES) flow/eco_source.py \
	  --outputs $(FECO_SOURCE)/design.json \
	  -- $(PYTHON) flow/eco_source.py $(FECO_SOURCE) $(FECO_PATCHES)

functional-eco-synth: functional-eco-source
	@$(STAGE) --stamp $(STAMPS)/feco_synth --log $(LOGS)/9_feco_synth.log \
	  --inputs $(FECO_RTL) $(FECO_SOURCE)/design.json flow/config.mk $(SDC) \
	  --outputs $(FECO_SYNTH)/1_2_yosys.v $(FECO_SYNTH)/1_synth.odb $(FECO)/synth.v \
	  -- sh -c '$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(FECO_SYNTH_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC)) \
	  VERILOG_FILES="$(FECO_RTL)" clean_synth synth && cp $(FECO_SYNTH)/1_2_yosys.v $(FECO)/synth.v'

functional-eco: eco functional-eco-synth
	@test -n "$(FECO_MODULE)" -a -n "$(FECO_REGISTERS)" || { echo "functional-eco: name FECO_MODULE and FECO_REGISTERS"; exit 1; }
	@$(STAGE) --stamp $(STAMPS)/feco_cones --log $(LOGS)/9_feco_cones.log \
	  --inputs $(ECO)/hinterland_lwr.odb $(RESULTS)/1_synth.odb $(FECO_SYNTH)/1_synth.odb flow/eco_cones.py \
	  --outputs $(FECO_RESULTS)/1_cones.odb $(FECO_RESULTS)/cones.txt $(FECO_RESULTS)/cones_nets.txt \
	  $(FECO_RESULTS)/cones_registers.txt \
	  -- openroad -exit -no_init -python flow/eco_cones.py --start $(ECO)/hinterland_lwr.odb \
	  --frozen-synth $(RESULTS)/1_synth.odb --synth $(FECO_SYNTH)/1_synth.odb \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --module $(FECO_MODULE) \
	  --expect '$(FECO_REGISTERS)' --prefix $(FECO_PREFIX) --output $(FECO_RESULTS)/1_cones.odb \
	  --report $(FECO_RESULTS)/cones.txt --nets $(FECO_RESULTS)/cones_nets.txt \
	  --registers $(FECO_RESULTS)/cones_registers.txt
	@$(STAGE) --stamp $(STAMPS)/feco_place --log $(LOGS)/9_feco_place.log \
	  --inputs $(FECO_RESULTS)/1_cones.odb $(FECO_RESULTS)/cones_nets.txt $(FECO_RESULTS)/cones_registers.txt \
	  $(FUNC_SDC) constraints/environment.sdc flow/functional_eco_place.tcl $(FECO_TCL) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  --outputs $(FECO_RESULTS)/2_place.odb $(REPORTS)/functional_eco_place.txt \
	  -- $(FECO_ENV) ECO_INPUT=$(FECO_RESULTS)/1_cones.odb ECO_OUTPUT=$(FECO_RESULTS)/2_place.odb \
	  $(OPENROAD) flow/functional_eco_place.tcl
	@$(STAGE) --stamp $(STAMPS)/feco_hold --log $(LOGS)/9_feco_hold.log \
	  --inputs $(FECO_RESULTS)/2_place.odb $(FECO_RESULTS)/cones_nets.txt $(FECO_RESULTS)/cones_registers.txt \
	  $(FUNC_SDC) constraints/environment.sdc flow/functional_eco_hold.tcl $(FECO_TCL) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  --outputs $(FECO_RESULTS)/hold_pins.txt $(REPORTS)/functional_eco_hold.txt \
	  -- $(FECO_ENV) ECO_INPUT=$(FECO_RESULTS)/2_place.odb $(OPENROAD) flow/functional_eco_hold.tcl
	@$(STAGE) --stamp $(STAMPS)/feco_route --log $(LOGS)/9_feco_route.log \
	  --inputs $(FECO_RESULTS)/2_place.odb $(FECO_RESULTS)/hold_pins.txt $(FECO_RESULTS)/cones_nets.txt \
	  flow/functional_eco_route.tcl flow/fill_views.tcl $(FECO_TCL) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	  --outputs $(FECO_FINAL)/hinterland_lwr.odb $(FECO_FINAL)/hinterland_lwr.def $(FECO_FINAL)/hinterland_lwr.v \
	  -- $(FECO_ENV) ECO_INPUT=$(FECO_RESULTS)/2_place.odb ECO_DIR=$(FECO_FINAL) $(OPENROAD) flow/functional_eco_route.tcl
	@$(STAGE) --stamp $(STAMPS)/feco_gds --log $(LOGS)/9_feco_gds.log \
	  --inputs $(FECO_FINAL)/hinterland_lwr.def $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(FECO_FINAL)/hinterland_lwr.gds \
	  -- sh -c '$(call stream_gds,$(FECO_FINAL))'
	$(call routed_timing,$(FECO_FINAL)/hinterland_lwr.odb,feco_report,timing_functional_eco)
	@cat $(FECO_RESULTS)/cones.txt | sed -n '/^cells added/p;/^cells removed/p;/^changed registers/p'
	@cat $(REPORTS)/functional_eco_place.txt $(REPORTS)/functional_eco_hold.txt

# The functional ECO's hand-off views, as make views writes the release's.
FECO_VIEWS := VIEW_SOURCE=$(FECO_FINAL) VIEWS=$(FECO)/views VIEW_STAMP=feco_views

functional-eco-views: functional-eco
	@$(MAKE) --no-print-directory views-build $(FECO_VIEWS)

# HAND-OFF VIEWS
# From the ECO folder's database, one corner and one mode a session: the
# functional session of a corner writes its SPEF (and, at slow, the abstract
# LEF), each session its flat SDC and Liberty model. The netlist and GDS are
# the ECO folder's, and the clock-tree report is measured on the same
# database; the report is a view whatever its verdict, which the own check
# make clock-report CLOCK_STAGE=eco judges in make signoff. Every view is then
# read back (views-check).
# VIEW_SOURCE is the folder of the database, netlist and GDS (a functional ECO's: make
# functional-eco-views passes VIEW_SOURCE, VIEWS and VIEW_STAMP).
VIEW_SOURCE ?= $(ECO)
VIEWS ?= $(WORK)/views
VIEW_STAMP ?= views
VIEWS_CHECK := $(VIEWS)/check
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_OPENROAD := openroad -exit -no_init -threads 4
VIEW_INPUTS := $(VIEW_SOURCE)/hinterland_lwr.odb constraints/environment.sdc flow/views.tcl flow/views_sdc.tcl flow/parasitics.tcl \
  $(LIBRARIES)
.PHONY: views views-build views-check views-check-lef views-check-model views-copy

views: views-build
	@$(MAKE) --no-print-directory views-check

views-build: eco
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) --stamp $(STAMPS)/$(VIEW_STAMP)_func_$$corner --log $(LOGS)/8_$(VIEW_STAMP)_func_$$corner.log \
	    --inputs $(VIEW_INPUTS) $(FUNC_SDC) \
	    --outputs $(VIEWS)/hinterland_lwr_$$corner.spef $(VIEWS)/hinterland_lwr_func_$$corner.sdc $(VIEWS)/hinterland_lwr_func_$$corner.lib \
	    -- env VIEW_CORNER=$$corner VIEW_MODE=func VIEW_DB=$(VIEW_SOURCE)/hinterland_lwr.odb VIEW_SDC=$(FUNC_SDC) VIEW_DIR=$(VIEWS) \
	    $(VIEW_OPENROAD) flow/views.tcl || exit 1; \
	  $(STAGE) --stamp $(STAMPS)/$(VIEW_STAMP)_shift_$$corner --log $(LOGS)/8_$(VIEW_STAMP)_shift_$$corner.log \
	    --inputs $(VIEW_INPUTS) $(SHIFT_SDC) $(VIEWS)/hinterland_lwr_$$corner.spef \
	    --outputs $(VIEWS)/hinterland_lwr_shift_$$corner.sdc $(VIEWS)/hinterland_lwr_shift_$$corner.lib \
	    -- env VIEW_CORNER=$$corner VIEW_MODE=shift VIEW_DB=$(VIEW_SOURCE)/hinterland_lwr.odb VIEW_SDC=$(SHIFT_SDC) VIEW_DIR=$(VIEWS) \
	    $(VIEW_OPENROAD) flow/views.tcl || exit 1; \
	done
	@test -f $(VIEWS)/hinterland_lwr.lef || { echo "views: no abstract LEF; remove $(STAMPS)/$(VIEW_STAMP)_func_slow"; exit 1; }
	cp $(VIEW_SOURCE)/hinterland_lwr.gds $(VIEW_SOURCE)/hinterland_lwr.v $(VIEWS)/
	@$(STAGE) --stamp $(STAMPS)/$(VIEW_STAMP)_clock_report --log $(LOGS)/8_$(VIEW_STAMP)_clock_report.log \
	  --inputs $(VIEW_SOURCE)/hinterland_lwr.odb $(FUNC_SDC) constraints/environment.sdc flow/clock_report.sh flow/clock_report.tcl $(LIBRARIES) \
	  --outputs $(VIEWS)/hinterland_lwr_clock_report.txt \
	  -- sh -c 'env FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) sh flow/clock_report.sh $(VIEW_SOURCE)/hinterland_lwr.odb $(FUNC_SDC) \
	  $(VIEWS_CHECK)/clock_report $(VIEWS)/hinterland_lwr_clock_report.txt || \
	  echo "views: the clock report above fails; the view keeps its verdict, and make signoff fails on make clock-report CLOCK_STAGE=eco"'

# READ-BACK
# The abstract in a fresh session with the kit's LEFs; each Liberty model as
# the one instance of a wrapper in OpenSTA, against the block's flat timing of
# its corner and mode (flat session, then model session). A failure stops make.
# model_check CORNER,MODE,MODEL,FOLDER: the read-back of MODEL against the flat
# timing of CORNER and MODE, with its work files and report in FOLDER.
define model_check
rm -f $(4)/flat.txt $(4)/report.txt; \
env FLOW_DIR=flow CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_WORK=$(4) CHECK_DB=$(VIEW_SOURCE)/hinterland_lwr.odb \
  CHECK_SPEF=$(VIEWS)/hinterland_lwr_$(1).spef CHECK_SDC=constraints/$(2).sdc \
  CHECK_FLAT_SDC=$(VIEWS)/hinterland_lwr_$(2)_$(1).sdc $(VIEW_OPENROAD) flow/views_check_flat.tcl \
  > $(4)/flat.log 2>&1 || { tail -5 $(4)/flat.log; exit 1; }; \
env CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_WORK=$(4) CHECK_MODEL=$(3) CHECK_FLAT_SDC=$(VIEWS)/hinterland_lwr_$(2)_$(1).sdc \
  CHECK_REPORT=$(4)/report.txt sta -no_init -exit flow/views_check_model.tcl > $(4)/model.log 2>&1; \
status=$$?; grep -v " ok$$" $(4)/report.txt 2>/dev/null || tail -5 $(4)/model.log; exit $$status
endef

views-check:
	@$(STAGE) --stamp $(STAMPS)/$(VIEW_STAMP)_check_lef --log $(LOGS)/8_$(VIEW_STAMP)_check_lef.log \
	  --inputs $(VIEWS)/hinterland_lwr.lef flow/views_check_lef.tcl --settings DIE_WIDTH DIE_HEIGHT \
	  --outputs $(VIEWS_CHECK)/lef.txt \
	  -- env CHECK_LEF=$(VIEWS)/hinterland_lwr.lef CHECK_REPORT=$(VIEWS_CHECK)/lef.txt $(VIEW_OPENROAD) flow/views_check_lef.tcl
	@cat $(VIEWS_CHECK)/lef.txt
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  folder=$(VIEWS_CHECK)/$${mode}_$$corner; mkdir -p $$folder; \
	  $(STAGE) --stamp $(STAMPS)/$(VIEW_STAMP)_check_$${mode}_$$corner --log $(LOGS)/8_$(VIEW_STAMP)_check_$${mode}_$$corner.log \
	    --inputs $(VIEW_SOURCE)/hinterland_lwr.odb $(VIEWS)/hinterland_lwr_$$corner.spef $(VIEWS)/hinterland_lwr_$${mode}_$$corner.lib \
	    $(VIEWS)/hinterland_lwr_$${mode}_$$corner.sdc constraints/$$mode.sdc constraints/environment.sdc \
	    flow/views_check_flat.tcl flow/views_check_model.tcl flow/views_sdc.tcl $(LIBRARIES) \
	    --outputs $$folder/report.txt \
	    -- sh -c '$(call model_check,'$$corner','$$mode',$(VIEWS)/hinterland_lwr_'$${mode}_$$corner'.lib,'$$folder')' || exit 1; \
	  tail -1 $$folder/report.txt; \
	done; done

# The chip top's view: the abstract's size and every pin's direction, use, layers and shapes equal
# release 1.1's (views/1.1/hinterland_lwr.lef), so that the block takes 1.1's place without a change
# at the top. It failed on a copy of 1.1's LEF with scan_in[0] moved 2 um and on one with Metal2 for
# Metal3 (doc/verification.rst, Release 1.2). make lef-pins LEF_PINS=path checks any abstract.
LEF_PINS ?= $(VIEWS)/hinterland_lwr.lef
LEF_PINS_REFERENCE := views/1.1/hinterland_lwr.lef

.PHONY: lef-pins

lef-pins:
	$(PYTHON) flow/lef_pins_check.py $(LEF_PINS) $(LEF_PINS_REFERENCE)

# The LEF check on any abstract, for example a copy with a pin moved to the
# wrong edge (which must fail): make views-check-lef CHECK_LEF=path
CHECK_LEF ?= $(VIEWS)/hinterland_lwr.lef

views-check-lef:
	@mkdir -p $(VIEWS_CHECK)
	env CHECK_LEF=$(CHECK_LEF) CHECK_REPORT=$(VIEWS_CHECK)/lef_given.txt $(VIEW_OPENROAD) flow/views_check_lef.tcl

# One model against the flat timing of any corner and mode, for example the
# slow model read as the fast one (which must fail):
#   make views-check-model CHECK_CORNER=fast CHECK_MODEL=build/flow/views/hinterland_lwr_func_slow.lib
CHECK_CORNER ?= slow
CHECK_MODE ?= func
CHECK_MODEL ?= $(VIEWS)/hinterland_lwr_$(CHECK_MODE)_$(CHECK_CORNER).lib
CHECK_FOLDER ?= $(VIEWS_CHECK)/given_$(CHECK_MODE)_$(CHECK_CORNER)

views-check-model:
	@mkdir -p $(CHECK_FOLDER)
	@$(call model_check,$(CHECK_CORNER),$(CHECK_MODE),$(CHECK_MODEL),$(CHECK_FOLDER))

# The committed views (views/): the abstract LEF and the Liberty models.
views-copy: views
	cp $(VIEWS)/hinterland_lwr.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hinterland_lwr_$(mode)_$(corner).lib)) views/

# FLOW-TO-SIGN-OFF CORRELATION
# The flow's timing beside sign-off's for the 20 worst setup and hold
# endpoints of each mode and corner: on the ECO database with both timers'
# parasitics, and the last ECO round's figures against the routed result. It
# reads the parasitics of the last whole sign-off run.
.PHONY: correlation

correlation:
	sh flow/correlation.sh $(ECO)/hinterland_lwr.odb $(RESULTS)/7_eco2_shift_fast.odb build/signoff/hinterland_lwr \
	  $(CHECKS_WORK)/correlation runs/correlation

# FUNCTIONAL PATHS
# The worst setup path of each clock among functional endpoints only (scan
# data and enable pins and scan_out left out of the choice, not excepted), and
# the spans of the scan stitches, on the ECO database, functional mode, slow.
# Each stitch is measured from the previous scan flop or scan_in pin to the
# scan data pin, or from the last flop to scan_out, through buffers; the
# target fails when one spans more than 400 um. A database without wires (a
# placed one) is timed with placement estimates. It failed (FLW-0092) on a
# copy of a placed database with the scan data pins of the westmost and the
# eastmost scan flop traded by a scratch script.
.PHONY: functional-paths

FUNCTIONAL_DB ?= $(ECO)/hinterland_lwr.odb
FUNCTIONAL_OUT ?= runs/timing_functional_eco.txt

functional-paths:
	@mkdir -p $(CHECKS_WORK)/functional_paths
	env FLOW_DIR=flow CORNER=slow MODE_SDC=$(FUNC_SDC) REPORT_DB=$(FUNCTIONAL_DB) \
	  REPORTS_DIR=$(CHECKS_WORK)/functional_paths REPORT_FILE=$(FUNCTIONAL_OUT) \
	  $(OPENROAD) flow/functional_paths.tcl > $(CHECKS_WORK)/functional_paths/log 2>&1 \
	  || { tail -5 $(CHECKS_WORK)/functional_paths/log; exit 1; }
	@sed -n 4,10p $(FUNCTIONAL_OUT)
	@grep -E '^[0-9]+ scan stitches|^PASS' $(FUNCTIONAL_OUT)

# ANTENNAS IN THE GDS
# The antenna ratios of the ECO GDS with the metal and gates inside the SRAMs, which check_antennas
# and sign-off's antenna check do not see, by the kit's KLayout deck with a driver or diode counted
# only from the metal layer that joins it (flow/antenna_gds.sh); the report names the instance under
# each flagged gate, and lists a piece between the kit's 200 and 220 on metal as standing. It took 14
# minutes on 4 threads here. antenna-case runs the same check on the three layouts of
# tests/cases/antenna_case.py and fails unless it fails on the long wire without a diode, passes with
# the diode, and passes the shorter wire as standing.
.PHONY: antenna-gds antenna-case

ANTENNA_GDS ?= $(ECO)/hinterland_lwr.gds
ANTENNA_DB ?= $(ECO)/hinterland_lwr.odb
ANTENNA_OUT ?= runs/antenna_gds.txt
ANTENNA_THREADS ?= 4

antenna-gds:
	env ANTENNA_THREADS=$(ANTENNA_THREADS) flow/antenna_gds.sh $(ANTENNA_GDS) hinterland_lwr $(CHECKS_WORK)/antenna_gds \
	  $(ANTENNA_OUT) $(ANTENNA_DB)

antenna-case:
	tests/antenna/run.sh $(CHECKS_WORK)/antenna_case

# SIGN-OFF
.PHONY: power-sources signoff release digests

# IR-drop feed points where the chip's TopMetal2 grid crosses the block's TopMetal1 straps.
power-sources: eco
	env POWER_DB=build/flow/eco/hinterland_lwr.odb POWER_SOURCES=signoff/power_sources.toml \
	  openroad -exit -no_init flow/power_sources.tcl

# The MD5 of every stage's outputs in this build, in the order the stages
# finished, for comparing two builds of one commit stage by stage.
DIGESTS ?= $(WORK)/stage_digests.txt
digests:
	$(PYTHON) flow/stage_digests.py $(STAMPS) $(DIGESTS)

# Power over the whole workload run, beside the release's figure over the window of sustained
# records (signoff/hinterland_lwr.toml, [power]).
.PHONY: power-whole-run

power-whole-run:
	signoff run signoff/hinterland_lwr_whole_run.toml --only power --out build/signoff/whole_run -j 4

# The whole sign-off run on the routed layout and hand-off views, with --record so that
# runs/signoff.csv gets its figures, and the project's own checks on the same database. Every check
# runs whatever the ones before it gave, and make fails at the end if any of them failed.
SIGNOFF_LOGS := build/signoff/logs

signoff: views-build power-sources
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) --no-print-directory antenna-gds > $(SIGNOFF_LOGS)/antenna_gds.log 2>&1 & antenna=$$!; \
	signoff run signoff/hinterland_lwr.toml -j 8 --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 || failed="$$failed sign-off"; \
	cat $(SIGNOFF_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory views-check || failed="$$failed views-check"; \
	$(MAKE) --no-print-directory lef-pins || failed="$$failed lef-pins"; \
	$(MAKE) --no-print-directory power-whole-run || failed="$$failed power-whole-run"; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=eco || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory reset-random || failed="$$failed reset-random"; \
	$(MAKE) --no-print-directory bench-probes || failed="$$failed bench-probes"; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO)/hinterland_lwr.v || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory functional-paths || failed="$$failed functional-paths"; \
	$(MAKE) --no-print-directory digests || failed="$$failed digests"; \
	wait $$antenna || failed="$$failed antenna-gds"; \
	cat $(SIGNOFF_LOGS)/antenna_gds.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run and all own checks passed"

# The release bars on the same build, in a folder of their own.
release: views-build power-sources
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	signoff run signoff/hinterland_lwr.toml -j 8 --release --out build/signoff/release > $(SIGNOFF_LOGS)/release.log 2>&1 \
	  || failed="$$failed sign-off"; \
	cat $(SIGNOFF_LOGS)/release.log; \
	$(MAKE) --no-print-directory digests || failed="$$failed digests"; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi
