# Antares-FBC implementation flow

DESIGN := fbc
BUILD ?= build/$(DESIGN)
THREADS ?= 4

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:

export TMPDIR ?= /tmp

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set: it must point to the ORFS flow folder)
endif
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT is not set: it must hold ihp-sg13g2)
endif

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_TCL = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = $(OPENROAD) -python -no_splash -exit
PYTHON_EXE ?= python3

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
FUNC_SDC := flow/constraints/fbc_func.sdc
SHIFT_SDC := flow/constraints/fbc_shift.sdc

# Kit views
# Cells and macro abstracts come from the ORFS platform, as sign-off reads
# them, and the two-port macro from the kit. Macro Liberty comes from the kit,
# because the platform's copy of the 64x64 view gives DOUT a max_capacitance
# of 6.4e-14 pF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER_slow := slow_1p08V_125C
CORNER_fast := fast_1p32V_m40C
CORNER_typ := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(KIT_DIR)/sg13g2_sram/$(1)))
kit_view = $(wildcard $(KIT_DIR)/sg13g2_sram/$(1))

export DESIGN
export SYNTH_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_slow).lib
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_slow).lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_fast).lib
export TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_typ).lib
export MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef))
export MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_$(CORNER_slow).lib))
export MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_$(MACRO_CORNER_fast).lib))
export MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_$(CORNER_typ).lib))
export PLATFORM_DIR RTL_FILES FUNC_SDC SHIFT_SDC THREADS
ifneq ($(words $(MACROS) $(MACROS) $(MACROS) $(MACROS)),$(words $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYP_LIBS)))
  $(error a view of the macros $(MACROS) is missing)
endif

# Settings by stage
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_PARAMETERS ?=
export CLOCK_GATE_MIN_FLOPS ?= 4
export ABC_PERIOD_PS ?= 5500
# The frozen outline: die and core corners in um (x0 y0 x1 y1). They give
# 54% starting utilization (CORE_UTILIZATION, reported at the floorplan).
export DIE_AREA ?= 0 0 1038.46 1557.69
export CORE_AREA ?= 10.08 15.12 1028.16 1542.24
export CORE_UTILIZATION ?= 54
export PLACE_DENSITY ?= 0.75
export CHANNEL_DENSITY ?= 100
export STACK_CHANNEL_DENSITY ?= 100
export PIN_EDGE_OFFSET ?=
export BAND_WEIGHTS ?=
export CHANNEL_BUFFERS ?= 0
export SCAN_CORE_CHAINS ?= 12
export GPL_TIMING_DRIVEN ?= 0
export GPL_ROUTABILITY_DRIVEN ?= 1
export DETOUR_ROUNDS ?= 0
export ROUTE_CONGESTED ?= 1
export DRT_END_ITER ?= 64
export ANTENNA_ROUNDS ?= 3
export ECO_END_ITER ?= 8
export ECO_GATE_SLEW ?= 0.22
export ECO_LEAF_WINDOW ?= 0.15
export ECO_LEAF_REACH ?= 200
export ECO_SETUP_MARGIN ?= 0.3
export ECO_MAX_WIRE ?= 400
export ECO_REPAIR_MARGIN ?= 0.1
export ECO_WIRE_REACH ?= 150
export CTS_FINE_GATES ?= clone
# Registers on each fine clock gate's copy (flow/cts.tcl)
export CTS_GATE_GROUP ?= 5
export CTS_TRUNK_TAPS ?= *u_gate_correlator*
export CTS_DISTRIBUTION ?= builder
export CTS_REPEAT_SPAN ?= 350
export CTS_BALANCE_TOLERANCE ?= 0.06
export CTS_BAND_MIN ?= 4
export CTS_SIZE_CEILING ?= 2.30
export CTS_ROOT_DELAY ?= *u_gate_stream*

# Folders
export BUILD_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export LOGS_DIR := $(BUILD)/logs
export OBJECTS_DIR := $(BUILD)/objects
STAMPS := $(BUILD)/stamps

SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/flop_names.py $(SYNTH_LIB) $(MACRO_SLOW_LIBS)
SYNTH_SETTINGS = $(DONT_USE_CELLS) $(CLOCK_GATE_MIN_FLOPS) $(ABC_PERIOD_PS) $(SYNTH_PARAMETERS)
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(FUNC_SDC) flow/load.tcl flow/floorplan.tcl \
  flow/place_macros.py flow/place_pins.py flow/scan_replace.py flow/pdn.tcl
FLOORPLAN_SETTINGS = $(DIE_AREA) $(CORE_AREA) $(CORE_UTILIZATION) $(CHANNEL_DENSITY) $(STACK_CHANNEL_DENSITY) \
  $(PIN_EDGE_OFFSET) $(BAND_WEIGHTS)
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) flow/load.tcl flow/global_place.tcl \
  flow/place.tcl flow/buffer_chains.tcl flow/place_slices.py flow/place_spares.py flow/stitch_scan.py \
  flow/channel_buffers.py
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_CORE_CHAINS) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) \
  $(CHANNEL_BUFFERS)

.PHONY: synth floorplan place clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# Stage stamps
# A stamp holds a hash of its stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS_DIR) $(LOGS_DIR) $(OBJECTS_DIR)
	{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	start=$$(date +%s)
	$(YOSYS) -q -l $(LOGS_DIR)/1_synth.log -c flow/synth.tcl
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/1_synth_runtime.txt

# Floorplan, macros, pins, scan flops and power grid
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	start=$$(date +%s)
	$(OPENROAD_TCL) flow/floorplan.tcl 2>&1 | tee $(LOGS_DIR)/2_1_floorplan.log
	$(OPENROAD_PYTHON) flow/place_macros.py $(OBJECTS_DIR)/2_1_floorplan.odb $(OBJECTS_DIR)/2_2_macros.odb 2>&1 | tee $(LOGS_DIR)/2_2_macros.log
	$(OPENROAD_PYTHON) flow/place_pins.py $(OBJECTS_DIR)/2_2_macros.odb $(OBJECTS_DIR)/2_3_pins.odb 2>&1 | tee $(LOGS_DIR)/2_3_pins.log
	$(OPENROAD_PYTHON) flow/scan_replace.py $(OBJECTS_DIR)/2_3_pins.odb $(OBJECTS_DIR)/2_4_scan.odb 2>&1 | tee $(LOGS_DIR)/2_4_scan.log
	$(OPENROAD_TCL) flow/pdn.tcl 2>&1 | tee $(LOGS_DIR)/2_5_pdn.log
	echo "floorplan $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/2_floorplan_runtime.txt

# Placement, scan chains and the first timing
$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	start=$$(date +%s)
	$(OPENROAD_PYTHON) flow/place_slices.py $(BUILD)/2_floorplan.odb $(OBJECTS_DIR)/3_1_slices.odb \
	  $(REPORTS_DIR)/slice_sites.csv 2>&1 | tee $(LOGS_DIR)/3_1_slices.log
	$(OPENROAD_PYTHON) flow/place_spares.py $(OBJECTS_DIR)/3_1_slices.odb $(OBJECTS_DIR)/3_1_spares.odb \
	  $(REPORTS_DIR)/spare_cells.csv 2>&1 | tee $(LOGS_DIR)/3_1_spares.log
	$(OPENROAD_TCL) flow/global_place.tcl 2>&1 | tee $(LOGS_DIR)/3_2_global_place.log
	$(OPENROAD_PYTHON) flow/stitch_scan.py $(OBJECTS_DIR)/3_2_global_place.odb $(OBJECTS_DIR)/3_3_scan.odb \
	  $(REPORTS_DIR)/scan_chains.csv 2>&1 | tee $(LOGS_DIR)/3_3_scan.log
	$(OPENROAD_PYTHON) flow/channel_buffers.py $(OBJECTS_DIR)/3_3_scan.odb $(OBJECTS_DIR)/3_3_channels.odb \
	  2>&1 | tee $(LOGS_DIR)/3_3_channels.log
	$(OPENROAD_TCL) flow/place.tcl 2>&1 | tee $(LOGS_DIR)/3_4_place.log
	$(OPENROAD_PYTHON) flow/save_image.py $(BUILD)/3_place.odb $(REPORTS_DIR)/3_place.png 2>&1 | tee $(LOGS_DIR)/3_5_image.log
	echo "place $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/3_place_runtime.txt

# Layout pictures
# The picture script is no input of the place stage, so that a change of
# drawing never reruns placement. The small copy is the README's
# doc/fbc_layout.png. Any stage's database can be drawn
# (make picture PICTURE_DB=build/fbc/5_route.odb). The congestion map needs a
# database after global routing, which is objects/5_1_grt_congested.odb when
# global routing stops on overflow.
PICTURE_DB ?= $(BUILD)/3_place.odb
CONGESTION_DB ?= $(BUILD)/5_1_grt.odb
.PHONY: picture congestion

picture: $(PICTURE_DB)
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	$(OPENROAD_PYTHON) flow/save_image.py $(PICTURE_DB) $(REPORTS_DIR)/$(basename $(notdir $(PICTURE_DB))).png \
	  doc/fbc_layout.png 2>&1 | tee $(LOGS_DIR)/picture.log

congestion:
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	$(OPENROAD_PYTHON) flow/save_congestion.py $(CONGESTION_DB) \
	  $(REPORTS_DIR)/$(basename $(notdir $(CONGESTION_DB)))_congestion.png 2>&1 | tee $(LOGS_DIR)/congestion.log

clean-flow:
	rm -rf $(BUILD)

# Own Tcl scripts with the flow's settings (make run-tcl SCRIPT=file.tcl)
.PHONY: run-tcl
run-tcl:
	$(OPENROAD_TCL) $(SCRIPT)

# Continuous integration
# Each step prints its own verdict, and the closing line counts the steps.
CI_OUT := build/ci
CI_STEPS := ci-model ci-function ci-place ci-early ci-floorplan ci-eco2 ci-eco3
.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	passed=0
	failed=0
	for step in $(CI_STEPS); do
	  echo "== $$step"
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi
	done
	echo "ci: $$passed passed, $$failed failed"
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q tests/model

ci-function:
	signoff run signoff/fbc.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/function

ci-place: place

ci-early: place
	signoff run signoff/fbc.toml --early $(BUILD)/3_place.odb -j $(THREADS) --out $(CI_OUT)/early

ci-floorplan: place
	$(MAKE) --no-print-directory -f checks/checks.mk check-floorplan FBC_BUILD=$(BUILD)

# Each ECO's lock, design and bench on its patched RTL, and its early check
# on the base's placed database, which holds every cell and place of the
# ECOs. On the resynthesized netlist the scan-input exceptions match nothing,
# because the chains are stitched only after placement. Their mutants and
# coverage run in make signoff.
ci-eco2: eco2-synth place
	signoff run signoff/fbc_eco2.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/eco2_function
	signoff run signoff/fbc_eco2.toml --early $(BUILD)/3_place.odb -j $(THREADS) --out $(CI_OUT)/eco2_early

ci-eco3: eco3-synth place
	signoff run signoff/fbc_eco3.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/eco3_function
	signoff run signoff/fbc_eco3.toml --early $(BUILD)/3_place.odb -j $(THREADS) --out $(CI_OUT)/eco3_early

# Clock tree, routing, final views and ECO
include flow/backend.mk
include flow/eco.mk

# Sign-off of the base and of every ECO
# Every stage runs from a clean checkout. The sign-off command and the own
# checks of every database run side by side, whatever the others give. Each
# ECO is judged against the database that it changed.
# SIGNOFF_ARGS adds options of the command (make signoff SIGNOFF_ARGS=--record).
# The three configurations run at once, each on SIGNOFF_JOBS cores.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 5
.PHONY: signoff own-checks
signoff: hand-off eco2-hand-off eco3-hand-off
	status=0
	runs=""
	$(MAKE) --no-print-directory own-checks > $(LOGS_DIR)/8_own_checks.log 2>&1 &
	runs="$$runs $$!"
	$(MAKE) --no-print-directory eco2-own-checks > $(ECO2_BUILD)/logs/8_own_checks.log 2>&1 &
	runs="$$runs $$!"
	$(MAKE) --no-print-directory eco3-own-checks > $(ECO3_BUILD)/logs/8_own_checks.log 2>&1 &
	runs="$$runs $$!"
	signoff run signoff/fbc.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LOGS_DIR)/8_signoff.log 2>&1 &
	runs="$$runs $$!"
	signoff run signoff/fbc_eco2.toml -D build=$(ECO2_BUILD) -D base=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(ECO2_BUILD)/logs/8_signoff.log 2>&1 &
	runs="$$runs $$!"
	signoff run signoff/fbc_eco3.toml -D build=$(ECO3_BUILD) -D base=$(ECO2_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(ECO3_BUILD)/logs/8_signoff.log 2>&1 &
	runs="$$runs $$!"
	for run in $$runs; do
	  wait $$run || status=1
	done
	cat $(LOGS_DIR)/8_signoff.log $(ECO2_BUILD)/logs/8_signoff.log $(ECO3_BUILD)/logs/8_signoff.log
	cat $(LOGS_DIR)/8_own_checks.log $(ECO2_BUILD)/logs/8_own_checks.log $(ECO3_BUILD)/logs/8_own_checks.log
	exit $$status

# Every own check runs, so that one miss does not hide the others.
own-checks:
	$(MAKE) --no-print-directory -k -f checks/checks.mk checks-final FBC_BUILD=$(BUILD)
