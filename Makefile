# ==============================================================================
# Makefile: kit views, flow stages and checks of the fanbeam block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow-ci

# ==============================================================================
# Settings
# ==============================================================================

BUILD_DIR   ?= build
KIT_DIR     ?= $(BUILD_DIR)/kit
FLOW_DIR    ?= $(BUILD_DIR)/flow
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC    ?= $(firstword $(wildcard constraints/flow.sdc constraints/func.sdc))

# The machine is shared, so every tool gets the same fixed share of it.
THREADS       := 6
ROUTE_THREADS := 10

PYTHON      := python3
STAMP       := $(PYTHON) scripts/stamp.py
OPENROAD    := openroad -no_init -exit -threads $(THREADS)
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)

RTL_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

PLATFORM_DIR := $(FLOW_DIR)/platform/ihp-sg13g2
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/fanbeam/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/ihp-sg13g2/fanbeam/base

export FLOW_DIR PLATFORM_DIR FLOW_SDC RTL_FILES KIT_DIR THREADS

.PHONY: kit platform synth floorplan scan pdn place cts check-floorplan check-clock check-hold-area flow-ci clean clean-flow FORCE

# Every stamp recipe runs, and scripts/stamp.py decides from the content of
# the inputs whether the stage itself runs. Dates decide nothing.
FORCE:

# ==============================================================================
# Kit views and platform copy
# ==============================================================================

KIT_VIEWS := $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT_DIR)/sg13g2_stdcell.lef \
             $(KIT_DIR)/approved_cells.txt

kit: $(KIT_DIR)/kit.stamp

$(KIT_DIR)/kit.stamp: scripts/celllist.py FORCE
	@mkdir -p $(KIT_DIR)
	$(STAMP) $@ -i scripts/celllist.py -o $(KIT_VIEWS) -- $(PYTHON) scripts/celllist.py $(KIT_DIR)

# The platform copy carries only the restricted cell views, so that synthesis,
# placement, the tree and every repair see nothing else.
platform: $(FLOW_DIR)/platform.stamp

$(FLOW_DIR)/platform.stamp: $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(FLOW_DIR)
	$(STAMP) $@ -i $(KIT_VIEWS) -o $(PLATFORM_DIR)/config.mk -- bash -c ' \
	  rm -rf $(PLATFORM_DIR) && mkdir -p $(dir $(PLATFORM_DIR)) && \
	  cp -r $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_DIR) && \
	  rm $(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef && \
	  cp $(filter %.lib,$(KIT_VIEWS)) $(PLATFORM_DIR)/lib/ && \
	  cp $(KIT_DIR)/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/'

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_INPUTS := $(RTL_FILES) $(DESIGN_JSON) $(FLOW_SDC) $(FLOW_CONFIG) flow/config.mk $(FLOW_DIR)/platform.stamp

synth: $(FLOW_DIR)/1_synth.stamp

$(FLOW_DIR)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(FLOW_SDC)" || { echo "no flow SDC in constraints/"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(STAMP) $@ -i $(SYNTH_INPUTS) -o $(FLOW_DIR)/1_synth.odb -- bash -o pipefail -c ' \
	  $(ORFS) clean_synth && $(ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_synth.odb && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt'

# ==============================================================================
# Floorplan, scan, power grid, placement and clock trees
# ==============================================================================

# Each stage reads the previous database and writes its own, with a log and a
# report.
STAGE_INPUTS := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(FLOW_DIR)/platform.stamp

# A layout other than 1.0's may name its own script for a stage, which then
# sources 1.0's and adds its steps.
PDN_SCRIPT     ?= flow/pdn.tcl
PDN_INPUTS     ?=
CTS_SCRIPT     ?= flow/cts.tcl
CTS_INPUTS     ?=
BALANCE_SCRIPT ?= flow/grt_balance.tcl
BALANCE_INPUTS ?=
GRT_SCRIPT     ?= flow/grt.tcl

define stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2).stamp $(3) $(STAGE_INPUTS) $(4) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	$(STAMP) $$@ -i $(FLOW_DIR)/$(2).odb $(3) $(STAGE_INPUTS) $(4) -o $(FLOW_DIR)/$(1).odb -- \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log $(3)
endef

$(eval $(call stage,2_floorplan,1_synth,flow/floorplan.tcl,))
$(eval $(call stage,3_scan,2_floorplan,flow/scan.tcl,flow/stitch.tcl))
$(eval $(call stage,4_pdn,3_scan,$(PDN_SCRIPT),$(PDN_INPUTS)))
$(eval $(call stage,5_place,4_pdn,flow/place.tcl,flow/stitch.tcl))
$(eval $(call stage,6_cts,5_place,$(CTS_SCRIPT),flow/clock_balance.tcl $(CTS_INPUTS)))

floorplan: $(FLOW_DIR)/2_floorplan.stamp
scan:      $(FLOW_DIR)/3_scan.stamp
pdn:       $(FLOW_DIR)/4_pdn.stamp
place:     $(FLOW_DIR)/5_place.stamp
cts:       $(FLOW_DIR)/6_cts.stamp

# ==============================================================================
# Routing and final layout
# ==============================================================================

.PHONY: grt route eco final

$(eval $(call stage,7_balance,6_cts,$(BALANCE_SCRIPT),flow/clock_balance.tcl $(BALANCE_INPUTS)))
$(eval $(call stage,7_grt,7_balance,$(GRT_SCRIPT),))
# Detailed routing takes most of the run time, so it gets more threads
$(FLOW_DIR)/8_route.stamp: $(FLOW_DIR)/7_grt.stamp flow/drt.tcl $(STAGE_INPUTS) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	$(STAMP) $@ -i $(FLOW_DIR)/7_grt.odb flow/drt.tcl $(STAGE_INPUTS) -o $(FLOW_DIR)/8_route.odb -- \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/logs/8_route.log flow/drt.tcl

# Extraction drops the router's patches, so it runs in a session of its own
# and writes only SPEF files, one for each corner.
define extraction
$(FLOW_DIR)/$(1)_rcx.stamp: $(FLOW_DIR)/$(2).stamp flow/rcx.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	$(STAMP) $$@ -i $(FLOW_DIR)/$(1).odb flow/rcx.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(FLOW_DIR)/$(1)_slow.spef $(FLOW_DIR)/$(1)_fast.spef -- \
	  env RCX_STAGE=$(1) $(OPENROAD) -log $(FLOW_DIR)/logs/$(1)_rcx.log flow/rcx.tcl
endef

# An ECO round repairs on the parasitics of the round before and routes the
# changed nets again.
ECO_ROUND_SCRIPT ?= flow/eco.tcl

define eco_round
$(FLOW_DIR)/$(2).stamp: $(FLOW_DIR)/$(1)_rcx.stamp $(ECO_ROUND_SCRIPT) $(STAGE_INPUTS) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	$(STAMP) $$@ -i $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1)_slow.spef $(FLOW_DIR)/$(1)_fast.spef \
	  $(ECO_ROUND_SCRIPT) $(STAGE_INPUTS) -o $(FLOW_DIR)/$(2).odb -- \
	  env ECO_INPUT=$(1) ECO_OUTPUT=$(2) openroad -no_init -exit -threads $(ROUTE_THREADS) \
	  -log $(FLOW_DIR)/logs/$(2).log $(ECO_ROUND_SCRIPT)
endef

# The first round works on the parasitics of the first route. Each later
# round repairs what the routing of the one before changed, since new and
# resized cells are judged on estimates until they are routed.
$(eval $(call extraction,8_route,8_route))
$(eval $(call eco_round,8_route,9_eco1))
$(eval $(call extraction,9_eco1,9_eco1))
$(eval $(call eco_round,9_eco1,9_eco2))
$(eval $(call extraction,9_eco2,9_eco2))
$(eval $(call eco_round,9_eco2,9_eco3))

# The final stage also streams final.gds with KLayout
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/9_eco3.stamp flow/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	$(STAMP) $@ -i $(FLOW_DIR)/9_eco3.odb flow/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef \
	  $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef -- \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/final.log flow/final.tcl

grt:   $(FLOW_DIR)/7_grt.stamp
route: $(FLOW_DIR)/8_route.stamp
eco:   $(FLOW_DIR)/9_eco3.stamp
final: $(FLOW_DIR)/final.stamp

# ==============================================================================
# Checks
# ==============================================================================

check-floorplan: place
	openroad -python -no_init -exit scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $(FLOW_DIR)/5_place.odb

# Limits of the customer's requirements, section 5. Both checks read the
# database named here, so a tighter limit or another database can be tried
# from the command line.
CLOCK_DATABASE      ?= $(FLOW_DIR)/6_cts.odb
CLOCK_MAX_INSERTION ?= 2.7
CLOCK_MAX_SKEW      ?= 0.6
HOLD_DATABASE       ?= $(FLOW_DIR)/6_cts.odb
HOLD_AREA_LIMIT     ?= 8

check-clock: cts
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(FLOW_DIR)/reports/clock_report.txt

check-hold-area: cts
	openroad -python -no_init -exit scripts/hold_area.py --database $(HOLD_DATABASE) --limit $(HOLD_AREA_LIMIT) \
	  | tee $(FLOW_DIR)/reports/hold_area.txt

flow-ci: place check-floorplan

# ==============================================================================
# Checks on the final layout
# ==============================================================================

.PHONY: check-clock-final check-hold-final check-outline check-cells check-tm2 check-scan check-xstate check-latency

# Frozen at RTL freeze with the outline of the specification, section 9
OUTLINE_DIE   ?= 2472.00x1648.08
FINAL_DB      := $(FLOW_DIR)/final.odb
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_GDS     := $(FLOW_DIR)/final.gds
FINAL_SPEF    := $(FLOW_DIR)/final_slow.spef

check-clock-final: final
	CLOCK_DATABASE=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) $(OPENROAD) scripts/clock_report.tcl | tee $(FLOW_DIR)/reports/clock_report_final.txt

check-hold-final: final
	openroad -python -no_init -exit scripts/hold_area.py --database $(FINAL_DB) --limit $(HOLD_AREA_LIMIT) \
	  | tee $(FLOW_DIR)/reports/hold_area_final.txt

FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb

check-outline: final
	openroad -python -no_init -exit scripts/check_outline.py --die $(OUTLINE_DIE) \
	  --floorplan $(FLOORPLAN_DB) --database $(FINAL_DB) | tee $(FLOW_DIR)/reports/check_outline.txt

check-cells: final
	$(PYTHON) scripts/check_cells.py --approved $(KIT_DIR)/approved_cells.txt $(FINAL_NETLIST) $(FINAL_DB) \
	  | tee $(FLOW_DIR)/reports/check_cells.txt

check-tm2: final
	$(PYTHON_EXE) scripts/check_tm2.py $(FINAL_GDS) fanbeam | tee $(FLOW_DIR)/reports/check_tm2.txt

# The chain table of the placement report is the reference, since later
# stages keep the chains.
SCAN_DATABASE  ?= $(FINAL_DB)
SCAN_REPORT    ?= $(FLOW_DIR)/reports/5_place.rpt
XSTATE_NETLIST ?= $(FINAL_NETLIST)

check-scan: final
	$(PYTHON) scripts/scan_shift.py --database $(SCAN_DATABASE) --report $(SCAN_REPORT) \
	  --work $(FLOW_DIR)/scan_shift --threads $(THREADS) | tee $(FLOW_DIR)/reports/scan_shift.txt

check-xstate: final
	$(PYTHON) scripts/xcheck.py --netlist $(XSTATE_NETLIST) --work $(FLOW_DIR)/xcheck \
	  | tee $(FLOW_DIR)/reports/xcheck.txt

# Pixel update latency on the RTL, from a slot's issue to its bank write,
# against the requirements' limit of 20 cycles
LATENCY_LIMIT ?= 20

check-latency:
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/latency.py --work $(FLOW_DIR)/latency --limit $(LATENCY_LIMIT) --threads 4 --design $(DESIGN_JSON) \
	  --run +test=workload --run "+test=single +seed=11" | tee $(FLOW_DIR)/reports/latency.txt

# ==============================================================================
# Clean
# ==============================================================================

clean-flow:
	rm -rf $(FLOW_DIR)

clean: clean-flow
	rm -rf $(KIT_DIR)

# ==============================================================================
# Function, model and sign-off runs
# ==============================================================================

SIGNOFF_CONFIG := signoff/fanbeam.toml
SIGNOFF_OUT    := $(BUILD_DIR)/signoff

.PHONY: model cases bench coverage mutants early ci eco-bench

model:
	$(PYTHON) model/fanbeam_model.py --selftest

# The cases are committed; this target regenerates them and shows any change.
cases:
	$(PYTHON) model/gen_cases.py
	git diff --stat -- tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(SIGNOFF_OUT)/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb -j 4 --out $(SIGNOFF_OUT)/early

# The ECO's patched RTL and bench, as its sign-off reads them
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/eco_bench

# The test command of the README.
ci: model bench coverage mutants check-latency eco-bench eco-fault-locked metal-bench metal-fault-locked \
    reset-bench reset-fault table-bench table-fault access-bench access-fault check-access-split \
    check-access-split-start lp-bench lp-fault-locked flow-ci early lp-early

# ==============================================================================
# Hand-off views
# ==============================================================================

.PHONY: handoff check-abstract check-pins check-models check-handoff-sdc timing-tables

# The views are built from the layout that FLOW_DIR names and from the
# sign-off run of the configuration that SIGNOFF_NAME names.
SIGNOFF_NAME       ?= fanbeam
SIGNOFF_LIBERTY    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_DIR        := $(BUILD_DIR)/handoff
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The SPEFs are sign-off's own extraction, and the SDCs take their reference
# pins from it, so the views follow a sign-off run. The timing models of each
# mode are written one corner in each session, from sign-off's reading of the
# mode's constraints without driving cells, and read the flow's extraction, which equals
# sign-off's but for the hierarchy divider that OpenSTA's netlist reader
# needs.
handoff: final
	@test -f $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef || \
	  { echo "handoff: no sign-off parasitics in $(SIGNOFF_PARASITICS), run make signoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/celllist $(BUILD_DIR)/handoff_work
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(FLOW_DIR)/logs/handoff.log flow/handoff.tcl
	openroad -python -no_init -exit scripts/antenna_lef.py --lef $(HANDOFF_DIR)/fanbeam.lef --database $(FINAL_DB) \
	  --output $(HANDOFF_DIR)/fanbeam.lef
	for corner in $(HANDOFF_CORNERS) ; do \
	  cp $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/fanbeam_$$corner.spef || exit 1 ; \
	done
	HANDOFF_DATABASE=$(FINAL_DB) HANDOFF_PARASITICS=$(SIGNOFF_PARASITICS) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LIBERTY=$(SIGNOFF_LIBERTY) openroad -no_init -exit scripts/handoff_sdc.tcl
	grep -v '^set_driving_cell' constraints/func.sdc > $(BUILD_DIR)/handoff_work/model.sdc
	for corner in slow typ fast ; do \
	  spef=$(FLOW_DIR)/final_$$corner.spef ; test $$corner != typ || spef=$(FLOW_DIR)/final.spef ; \
	  MODEL_NETLIST=$(FINAL_NETLIST) MODEL_CORNER=$$corner MODEL_SPEF=$$spef \
	    MODEL_SDC=$(BUILD_DIR)/handoff_work/model.sdc MODEL_LIB=$(HANDOFF_DIR)/fanbeam_$$corner.lib \
	    MODEL_MIN_LIB=$(HANDOFF_DIR)/fanbeam_$${corner}_min.lib MODEL_THREADS=$(THREADS) \
	    sta -no_init -exit scripts/write_model.tcl || exit 1 ; \
	done
	grep -v '^set_driving_cell' constraints/shift.sdc > $(BUILD_DIR)/handoff_work/model_shift.sdc
	for corner in slow typ fast ; do \
	  spef=$(FLOW_DIR)/final_$$corner.spef ; test $$corner != typ || spef=$(FLOW_DIR)/final.spef ; \
	  MODEL_MODE=shift MODEL_NETLIST=$(FINAL_NETLIST) MODEL_CORNER=$$corner MODEL_SPEF=$$spef \
	    MODEL_SDC=$(BUILD_DIR)/handoff_work/model_shift.sdc MODEL_LIB=$(HANDOFF_DIR)/fanbeam_shift_$$corner.lib \
	    MODEL_MIN_LIB=$(HANDOFF_DIR)/fanbeam_shift_$${corner}_min.lib MODEL_THREADS=$(THREADS) \
	    sta -no_init -exit scripts/write_model.tcl || exit 1 ; \
	done
	CLOCK_DATABASE=$(FINAL_DB) CLOCK_PARASITICS=$(SIGNOFF_PARASITICS) CLOCK_LIBERTY=$(SIGNOFF_LIBERTY) \
	  CLOCK_REPORT=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json openroad -no_init -exit scripts/clock_arrivals.tcl \
	  | tee $(HANDOFF_DIR)/clock_arrivals.txt
	cp scripts/celllist.py scripts/check_cells.py $(KIT_DIR)/approved_cells.txt $(HANDOFF_DIR)/celllist/
	openroad -python -no_init -exit scripts/pin_table.py --lef $(HANDOFF_DIR)/fanbeam.lef \
	  --database $(FINAL_DB) --output $(HANDOFF_DIR)/pins.rst

check-abstract:
	openroad -python -no_init -exit scripts/check_abstract.py --lef $(HANDOFF_DIR)/fanbeam.lef \
	  --database $(FINAL_DB) --gds $(FINAL_GDS) | tee $(FLOW_DIR)/reports/check_abstract.txt

# The pin table of the integration notes is a generated file, which must equal
# the one of this layout.
check-pins:
	diff doc/pins.rst $(HANDOFF_DIR)/pins.rst && echo "PASS doc/pins.rst equals the table of this abstract"

check-models:
	$(PYTHON) scripts/check_models.py --models $(HANDOFF_DIR) --flow $(FLOW_DIR) \
	  --sdc $(BUILD_DIR)/handoff_work/model.sdc --shift-sdc $(BUILD_DIR)/handoff_work/model_shift.sdc \
	  --work $(BUILD_DIR)/check_models --threads 4 \
	  | tee $(FLOW_DIR)/reports/check_models.txt

# Flow against sign-off at the same endpoints, and sign-off's worst endpoints
# by class
timing-tables:
	env SLACKS_DATABASE=$(FINAL_DB) SLACKS_SPEF_BASE=$(FLOW_DIR)/final SLACKS_OUT=$(FLOW_DIR)/reports/flow_slacks.tsv \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/flow_slacks.log scripts/flow_slacks.tcl
	$(PYTHON) scripts/timing_tables.py --signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME) --flow $(FLOW_DIR)/reports/flow_slacks.tsv \
	  | tee $(FLOW_DIR)/reports/timing_tables.txt

check-handoff-sdc:
	$(PYTHON) scripts/check_handoff_sdc.py --sdc-dir $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/fanbeam.v \
	  --signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME) --liberty $(SIGNOFF_LIBERTY) --jobs 4 --log-dir $(BUILD_DIR)/check_handoff_sdc \
	  | tee $(FLOW_DIR)/reports/check_handoff_sdc.txt

# ==============================================================================
# Complete sign-off
# ==============================================================================

.PHONY: signoff

# Every own check runs even when an earlier one fails. A failing check whose
# name stands as a key in signoff/pending is open, any other fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
OWN_CHECKS := check-clock-final check-hold-final check-outline check-cells check-tm2 check-scan check-xstate \
              check-latency

HANDOFF_CHECKS := check-abstract check-pins check-models check-handoff-sdc timing-tables

ECO_CONFIG := signoff/fanbeam_eco.toml

# Settings that point the checks and the views at the ECO's layout, whose
# sign-off reads the kit's standard-cell views
ECO_SETTINGS  = FLOW_DIR=$(ECO_FLOW) DESIGN_JSON=eco/design.json FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
                SCAN_REPORT=$(ECO_FLOW)/reports/e2_route.rpt SIGNOFF_NAME=fanbeam_eco \
                SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib -o $(ECO_FLOW)/final.stamp

# Release 1.0 as released, and beside it the five ECOs' builds, checks and
# sign-off, with the hand-off views of the last. The 1.1 branch starts the 1.2
# branch once 1.1's final database is built, since 1.2 starts from it, and
# each later branch starts the next in the same way. The
# 2.0 branch builds its own layout beside 1.0's flow. The branches only read
# each other's files, and each writes its log and its open and failed checks
# to a file of its own; the logs are printed in turn at the end. A branch's
# own check is open when its key, the check with the branch's prefix, stands
# in signoff/pending.
BRANCH_DIR := $(BUILD_DIR)/signoff_branches

# Sign-off runs wait for one of two slots. Each takes about 8.5 GB, and three
# side by side ran the machine out of memory.
SIGNOFF_SLOTS := 1 2

ECO_START_CHECKS := check-eco-start eco-fault-locked

signoff:
	@rm -rf $(BRANCH_DIR) && mkdir -p $(BRANCH_DIR) ; \
	signoff_run () { \
	  while true ; do \
	    for slot in $(SIGNOFF_SLOTS) ; do \
	      flock -n -E 75 $(BRANCH_DIR)/signoff_slot_$$slot signoff run "$$@" && return 0 || status=$$? ; \
	      if [ $$status -ne 75 ] ; then return $$status ; fi ; \
	    done ; \
	    sleep 20 ; \
	  done ; \
	} ; \
	own () { \
	  for check in "$$@" ; do \
	    if $(MAKE) --no-print-directory $$settings $$check ; then continue ; fi ; \
	    if grep -q "^$$label$$check[[:space:]]" signoff/pending 2>/dev/null ; then echo "$$label$$check" >> $$result.open ; \
	    else echo "$$label$$check" >> $$result.failed ; fi ; \
	  done ; \
	} ; \
	release () { \
	  result=$(BRANCH_DIR)/release ; settings="" ; label="" ; own $(OWN_CHECKS) ; \
	  signoff_run $(SIGNOFF_CONFIG) -j 5 $(SIGNOFF_FLAGS) || echo "signoff" >> $$result.failed ; \
	} ; \
	access () { \
	  result=$(BRANCH_DIR)/access ; \
	  if ! $(MAKE) --no-print-directory access-final ; then echo "access:build" >> $$result.failed ; return ; fi ; \
	  settings="$(ACCESS_SETTINGS)" ; label="access:" ; own $(OWN_CHECKS) ; \
	  settings="" ; own $(ACCESS_START_CHECKS) ; \
	  signoff_run $(ACCESS_CONFIG) -j 6 $(SIGNOFF_FLAGS) || echo "access:signoff" >> $$result.failed ; \
	  settings="$(ACCESS_SETTINGS) ABSTRACT_START=$(TABLE_FLOW)" ; \
	  if $(MAKE) --no-print-directory $(ACCESS_SETTINGS) handoff ; then own $(HANDOFF_CHECKS) check-abstract-change ; \
	  else echo "access:handoff" >> $$result.failed ; fi ; \
	} ; \
	table () { \
	  result=$(BRANCH_DIR)/table ; \
	  if ! $(MAKE) --no-print-directory table-final ; then \
	    echo "table:build" >> $$result.failed ; echo "access:build" >> $(BRANCH_DIR)/access.failed ; return ; \
	  fi ; \
	  access > $(BRANCH_DIR)/access.log 2>&1 & \
	  settings="$(TABLE_SETTINGS)" ; label="table:" ; own $(OWN_CHECKS) ; \
	  settings="" ; own $(TABLE_START_CHECKS) ; \
	  signoff_run $(TABLE_CONFIG) -j 6 $(SIGNOFF_FLAGS) || echo "table:signoff" >> $$result.failed ; \
	  wait ; \
	} ; \
	reset () { \
	  result=$(BRANCH_DIR)/reset ; \
	  if ! $(MAKE) --no-print-directory reset-final ; then \
	    echo "reset:build" >> $$result.failed ; echo "table:build access:build" >> $(BRANCH_DIR)/table.failed ; return ; \
	  fi ; \
	  table > $(BRANCH_DIR)/table.log 2>&1 & \
	  settings="$(RESET_SETTINGS)" ; label="reset:" ; own $(OWN_CHECKS) ; \
	  settings="" ; own $(RESET_START_CHECKS) ; \
	  signoff_run $(RESET_CONFIG) -j 6 $(SIGNOFF_FLAGS) || echo "reset:signoff" >> $$result.failed ; \
	  wait ; \
	} ; \
	metal () { \
	  result=$(BRANCH_DIR)/metal ; \
	  if ! $(MAKE) --no-print-directory metal-final ; then \
	    echo "metal:build" >> $$result.failed ; echo "reset:build table:build access:build" >> $(BRANCH_DIR)/reset.failed ; return ; \
	  fi ; \
	  reset > $(BRANCH_DIR)/reset.log 2>&1 & \
	  settings="$(METAL_SETTINGS)" ; label="metal:" ; own $(OWN_CHECKS) ; \
	  settings="" ; own $(METAL_START_CHECKS) ; \
	  signoff_run $(METAL_CONFIG) -j 6 $(SIGNOFF_FLAGS) || echo "metal:signoff" >> $$result.failed ; \
	  wait ; \
	} ; \
	eco () { \
	  result=$(BRANCH_DIR)/eco ; \
	  if ! $(MAKE) --no-print-directory eco-final ; then \
	    echo "eco:build" >> $$result.failed ; echo "metal:build reset:build table:build access:build" >> $(BRANCH_DIR)/metal.failed ; return ; \
	  fi ; \
	  metal > $(BRANCH_DIR)/metal.log 2>&1 & \
	  settings="$(ECO_SETTINGS)" ; label="eco:" ; own $(OWN_CHECKS) ; \
	  settings="" ; own $(ECO_START_CHECKS) ; \
	  signoff_run $(ECO_CONFIG) -j 5 $(SIGNOFF_FLAGS) || echo "eco:signoff" >> $$result.failed ; \
	  wait ; \
	} ; \
	lp () { \
	  result=$(BRANCH_DIR)/lp ; \
	  if ! $(MAKE) --no-print-directory lp-final ; then echo "lp-build" >> $$result.failed ; return ; fi ; \
	  settings="$(LP_SETTINGS)" ; label="lp-" ; own $(OWN_CHECKS) ; \
	  settings="" ; own lp-fault-locked ; \
	  signoff_run $(LP_CONFIG) -j 4 $(SIGNOFF_FLAGS) || echo "lp-signoff" >> $$result.failed ; \
	} ; \
	$(MAKE) --no-print-directory kit ; \
	lp > $(BRANCH_DIR)/lp.log 2>&1 & \
	if $(MAKE) --no-print-directory final > $(BRANCH_DIR)/flow.log 2>&1 ; then \
	  release > $(BRANCH_DIR)/release.log 2>&1 & \
	  eco > $(BRANCH_DIR)/eco.log 2>&1 & \
	else \
	  echo "build" >> $(BRANCH_DIR)/release.failed ; echo "eco:build metal:build reset:build table:build access:build" >> $(BRANCH_DIR)/eco.failed ; \
	fi ; \
	wait ; \
	for branch in flow release eco metal reset table access lp ; do \
	  echo "==== $$branch branch" ; cat $(BRANCH_DIR)/$$branch.log 2>/dev/null || echo "no log" ; \
	done ; \
	opened=$$(cat $(BRANCH_DIR)/*.open 2>/dev/null | tr '\n' ' ' || true) ; \
	failed=$$(cat $(BRANCH_DIR)/*.failed 2>/dev/null | tr '\n' ' ' || true) ; \
	echo "own checks open: $${opened:-none}" ; \
	echo "failed: $${failed:-none}" ; \
	test -z "$$failed"

# ==============================================================================
# Release 1.1 ECO
# ==============================================================================

.PHONY: eco-src eco-synth eco-patch eco-route eco-final check-eco-start eco-fault-locked

# The ECO starts from release 1.0's final database. Its RTL and bench are
# patched copies, and its stages run in a folder of their own.
ECO_DIR      := $(BUILD_DIR)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_PLATFORM := $(ECO_FLOW)/platform/ihp-sg13g2
ECO_ENV      := env FLOW_DIR=$(ECO_FLOW) PLATFORM_DIR=$(ECO_PLATFORM) ECO_START_SPEF=$(FLOW_DIR)/final
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_LIBERTY  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                  $(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)

# Release 1.0's final database as run 11 built it, from which the ECO starts
ECO_START_SHA256 := ed5442d3870a8c312d8235fc45303d25b9f9dc94a725ef592249d080bd86d44a

check-eco-start:
	@found=$$(sha256sum $(FLOW_DIR)/final.odb | cut -d' ' -f1) ; \
	if [ "$$found" = "$(ECO_START_SHA256)" ] ; then echo "PASS $(FLOW_DIR)/final.odb is release 1.0's (run 11)" ; \
	else echo "FAIL $(FLOW_DIR)/final.odb has sha256 $$found, release 1.0's is $(ECO_START_SHA256)" ; exit 1 ; fi

eco-src: $(ECO_SRC)/src.stamp

$(ECO_SRC)/src.stamp: $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_SRC)
	$(STAMP) $@ -i $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(ECO_SRC)/rtl/sequencer.sv -- bash -c ' \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(ECO_SRC) < $$patch || exit 1 ; done'

# The planted fault against the locked bench: a copy of the project whose ECO
# source holds the patched RTL and the locked bench, unpatched. Sign-off's
# faults check must find the fault uncaught there, so this target passes
# only when that check fails with that message.
ECO_LOCKED := $(abspath $(BUILD_DIR))/eco_locked

eco-fault-locked:
	rm -rf $(ECO_LOCKED) && mkdir -p $(ECO_LOCKED)/project/build/eco/src
	rsync -a --exclude /build --exclude /.git ./ $(ECO_LOCKED)/project/
	cp -r rtl tb $(ECO_LOCKED)/project/build/eco/src/
	patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(ECO_LOCKED)/project/build/eco/src < eco/rtl.patch
	diff -r tb $(ECO_LOCKED)/project/build/eco/src/tb
	cd $(ECO_LOCKED)/project && signoff run $(ECO_CONFIG) --only faults -j 4 --out $(ECO_LOCKED)/signoff \
	  > $(ECO_LOCKED)/faults.log 2>&1 && echo "exit 0" >> $(ECO_LOCKED)/faults.log || echo "exit $$?" >> $(ECO_LOCKED)/faults.log
	cat $(ECO_LOCKED)/faults.log
	grep -q "^exit 1$$" $(ECO_LOCKED)/faults.log
	grep -q "fail early_sample_dropped: no item of bench went from pass to fail" $(ECO_LOCKED)/faults.log
	@echo "PASS the locked bench does not catch the planted fault"

eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) DESIGN_JSON=eco/design.json synth

# The stage rules stand only where FLOW_DIR is the release's, since the
# checks of the ECO's layout run with FLOW_DIR set to the ECO's folder.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# Netlist patch: the changed cones of the patched RTL's synthesis go into
# release 1.0's database
$(ECO_FLOW)/e1_patch.stamp: $(FLOW_DIR)/final.stamp eco-synth eco/netlist_patch.py FORCE
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(STAMP) $@ -i $(FLOW_DIR)/final.odb $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v eco/netlist_patch.py $(ECO_LIBERTY) \
	  -o $(ECO_FLOW)/e1_patch.odb $(ECO_FLOW)/start_cells.txt -- bash -o pipefail -c ' \
	  for side in release patched ; do \
	    netlist=$(FLOW_DIR)/1_synth.v ; test $$side = release || netlist=$(ECO_FLOW)/1_synth.v ; \
	    yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $$netlist; \
	      hierarchy -top fanbeam; write_json $(ECO_FLOW)/$$side.json" || exit 1 ; \
	  done && \
	  openroad -python -no_init -exit eco/netlist_patch.py --old $(ECO_FLOW)/release.json --new $(ECO_FLOW)/patched.json \
	    --liberty $(ECO_LIBERTY) --database $(FLOW_DIR)/final.odb --output $(ECO_FLOW)/e1_patch.odb \
	    --report $(ECO_FLOW)/reports/e1_patch.rpt --start-cells $(ECO_FLOW)/start_cells.txt \
	    2>&1 | tee $(ECO_FLOW)/logs/e1_patch.log'

eco-patch: $(ECO_FLOW)/e1_patch.stamp

# Clock leaves, scan, spares, placement and incremental routing
$(ECO_FLOW)/e2_route.stamp: $(ECO_FLOW)/e1_patch.stamp eco/place_route.tcl eco/spares.tcl flow/stitch.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(ECO_FLOW)/e1_patch.odb $(ECO_FLOW)/reports/e1_patch.rpt $(FLOW_DIR)/final_slow.spef \
	  $(FLOW_DIR)/final_fast.spef eco/place_route.tcl eco/spares.tcl flow/stitch.tcl $(STAGE_INPUTS) \
	  -o $(ECO_FLOW)/e2_route.odb -- \
	  $(ECO_ENV) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(ECO_FLOW)/logs/e2_route.log eco/place_route.tcl

eco-route: $(ECO_FLOW)/e2_route.stamp

# Timing rounds on extracted parasitics, with the release's cells held
define eco_extraction
$(ECO_FLOW)/$(1)_rcx.stamp: $(ECO_FLOW)/$(1).stamp flow/rcx.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $$@ -i $(ECO_FLOW)/$(1).odb flow/rcx.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(ECO_FLOW)/$(1)_slow.spef $(ECO_FLOW)/$(1)_fast.spef -- \
	  $(ECO_ENV) RCX_STAGE=$(1) $(OPENROAD) -log $(ECO_FLOW)/logs/$(1)_rcx.log flow/rcx.tcl
endef

define eco_timing
$(ECO_FLOW)/$(2).stamp: $(ECO_FLOW)/$(1)_rcx.stamp eco/timing.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $$@ -i $(ECO_FLOW)/$(1).odb $(ECO_FLOW)/$(1)_slow.spef $(ECO_FLOW)/$(1)_fast.spef \
	  $(ECO_FLOW)/start_cells.txt eco/timing.tcl $(STAGE_INPUTS) -o $(ECO_FLOW)/$(2).odb -- \
	  $(ECO_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) openroad -no_init -exit -threads $(ROUTE_THREADS) \
	  -log $(ECO_FLOW)/logs/$(2).log eco/timing.tcl
endef

$(eval $(call eco_extraction,e2_route))
$(eval $(call eco_timing,e2_route,e3_timing1))
$(eval $(call eco_extraction,e3_timing1))
$(eval $(call eco_timing,e3_timing1,e3_timing2))

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/e3_timing2.stamp eco/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(ECO_FLOW)/e3_timing2.odb eco/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef \
	  $(ECO_FLOW)/final_slow.spef $(ECO_FLOW)/final_fast.spef -- \
	  $(ECO_ENV) $(OPENROAD) -log $(ECO_FLOW)/logs/final.log eco/final.tcl

endif

eco-final: $(ECO_FLOW)/final.stamp

# ==============================================================================
# Release 1.2 metal ECO
# ==============================================================================

.PHONY: metal-src metal-synth metal-edit metal-route metal-final check-metal-start metal-fault-locked \
        metal-bench check-held-wires check-abstract-change handoff-eco

# The metal ECO starts from release 1.1's final database. Its RTL and bench
# are copies with 1.1's patches and its own, and its stages run in a folder
# of their own.
METAL_DIR      := $(BUILD_DIR)/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_FLOW     := $(METAL_DIR)/flow
METAL_PATCHES  := $(ECO_PATCHES) eco/metal/rtl.patch
METAL_PLATFORM := $(METAL_FLOW)/platform/ihp-sg13g2
METAL_CONFIG   := signoff/fanbeam_metal.toml
METAL_ENV      := env FLOW_DIR=$(METAL_FLOW) PLATFORM_DIR=$(METAL_PLATFORM)
METAL_LEFS     := $(METAL_PLATFORM)/lef/sg13g2_tech.lef $(METAL_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Release 1.1's final database as run 15 built it, from which the metal ECO
# starts
METAL_START_SHA256 := 53ff5b832272a79982719404260ed04603b4b56527ae9dcdc42e71345ea500da

check-metal-start:
	@found=$$(sha256sum $(ECO_FLOW)/final.odb | cut -d' ' -f1) ; \
	if [ "$$found" = "$(METAL_START_SHA256)" ] ; then echo "PASS $(ECO_FLOW)/final.odb is release 1.1's (run 15)" ; \
	else echo "FAIL $(ECO_FLOW)/final.odb has sha256 $$found, release 1.1's is $(METAL_START_SHA256)" ; exit 1 ; fi

metal-src: $(METAL_SRC)/src.stamp

$(METAL_SRC)/src.stamp: $(METAL_PATCHES) FORCE
	@mkdir -p $(METAL_SRC)
	$(STAMP) $@ -i $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(METAL_SRC)/rtl/sequencer.sv -- bash -c ' \
	  rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb && cp -r rtl tb $(METAL_SRC)/ && \
	  for patch in $(METAL_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(METAL_SRC) < $$patch || exit 1 ; done'

# The metal ECO's patched RTL and 1.1's patched bench, as its sign-off reads them
metal-bench: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/metal_bench

# The planted fault against the locked bench, whose outcome the run record
# gives. The target fails only where the faults check cannot run.
METAL_LOCKED := $(abspath $(BUILD_DIR))/metal_locked

metal-fault-locked:
	rm -rf $(METAL_LOCKED) && mkdir -p $(METAL_LOCKED)/project/build/metal/src
	rsync -a --exclude /build --exclude /.git ./ $(METAL_LOCKED)/project/
	cp -r rtl tb $(METAL_LOCKED)/project/build/metal/src/
	for patch in eco/rtl.patch eco/metal/rtl.patch ; do \
	  patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(METAL_LOCKED)/project/build/metal/src < $$patch || exit 1 ; \
	done
	diff -r tb $(METAL_LOCKED)/project/build/metal/src/tb
	cd $(METAL_LOCKED)/project && signoff run $(METAL_CONFIG) --only faults -j 4 --out $(METAL_LOCKED)/signoff \
	  > $(METAL_LOCKED)/faults.log 2>&1 && echo "exit 0" >> $(METAL_LOCKED)/faults.log || echo "exit $$?" >> $(METAL_LOCKED)/faults.log
	cat $(METAL_LOCKED)/faults.log
	@if grep -q "^exit 0$$" $(METAL_LOCKED)/faults.log ; then echo "PASS the locked bench also catches the planted fault" ; \
	elif grep -q "^exit 1$$" $(METAL_LOCKED)/faults.log && grep -q "fail late_request_clear: no item of bench went from pass to fail" $(METAL_LOCKED)/faults.log ; \
	  then echo "PASS the locked bench does not catch the planted fault" ; \
	else echo "FAIL the faults check on the locked bench did not run to a verdict" ; exit 1 ; fi

metal-synth: metal-src
	$(MAKE) --no-print-directory FLOW_DIR=$(METAL_FLOW) DESIGN_JSON=eco/metal/design.json synth

# The stage rules stand only where FLOW_DIR is the release's, since the
# checks of the metal ECO's layout run with FLOW_DIR set to its folder.
ifneq ($(FLOW_DIR),$(METAL_FLOW))

# Connection edits on release 1.1's database
$(METAL_FLOW)/m1_edit.stamp: $(ECO_FLOW)/final.stamp metal-synth eco/metal/rewire.py FORCE
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	$(STAMP) $@ -i $(ECO_FLOW)/final.odb eco/metal/rewire.py \
	  -o $(METAL_FLOW)/m1_edit.odb $(METAL_FLOW)/m1_edit.def $(METAL_FLOW)/edits.txt -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/metal/rewire.py --database $(ECO_FLOW)/final.odb \
	    --output $(METAL_FLOW)/m1_edit.odb --def $(METAL_FLOW)/m1_edit.def --edits $(METAL_FLOW)/edits.txt \
	    --report $(METAL_FLOW)/reports/m1_edit.rpt 2>&1 | tee $(METAL_FLOW)/logs/m1_edit.log'

metal-edit: $(METAL_FLOW)/m1_edit.stamp

# Changed nets routed in a scratch session and spliced back
$(METAL_FLOW)/m2_route.stamp: $(METAL_FLOW)/m1_edit.stamp eco/metal/route.py eco/metal/wires.py FORCE
	@mkdir -p $(METAL_FLOW)/route
	$(STAMP) $@ -i $(METAL_FLOW)/m1_edit.odb $(METAL_FLOW)/m1_edit.def $(METAL_FLOW)/edits.txt \
	  eco/metal/route.py eco/metal/wires.py $(METAL_LEFS) -o $(METAL_FLOW)/m2_route.odb -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/metal/route.py --def $(METAL_FLOW)/m1_edit.def --lef $(METAL_LEFS) \
	    --edits $(METAL_FLOW)/edits.txt --start $(METAL_FLOW)/m1_edit.odb --output $(METAL_FLOW)/m2_route.odb \
	    --work $(METAL_FLOW)/route --report $(METAL_FLOW)/reports/m2_route.rpt --threads $(ROUTE_THREADS) \
	    2>&1 | tee $(METAL_FLOW)/logs/m2_route.log'

metal-route: $(METAL_FLOW)/m2_route.stamp

$(METAL_FLOW)/final.stamp: $(METAL_FLOW)/m2_route.stamp eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(METAL_FLOW)/m2_route.odb eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(METAL_FLOW)/final.odb $(METAL_FLOW)/final.gds $(METAL_FLOW)/final.v $(METAL_FLOW)/final.spef \
	  $(METAL_FLOW)/final_slow.spef $(METAL_FLOW)/final_fast.spef -- \
	  $(METAL_ENV) $(OPENROAD) -log $(METAL_FLOW)/logs/final.log eco/metal/final.tcl

# Reference netlist of the equivalence check: 1.1's synthesis with the
# modules that the metal patch changes from the synthesis of 1.2's RTL
$(METAL_FLOW)/reference.stamp: $(ECO_FLOW)/final.stamp metal-synth eco/metal/reference.py eco/metal/rtl.patch FORCE
	$(STAMP) $@ -i $(ECO_FLOW)/1_synth.v $(METAL_FLOW)/1_synth.v eco/metal/reference.py eco/metal/rtl.patch \
	  -o $(METAL_FLOW)/reference.v -- $(PYTHON) eco/metal/reference.py --base $(ECO_FLOW)/1_synth.v \
	  --patched $(METAL_FLOW)/1_synth.v --patch eco/metal/rtl.patch --output $(METAL_FLOW)/reference.v

endif

metal-final: $(METAL_FLOW)/final.stamp $(METAL_FLOW)/reference.stamp

# Settings that point the checks and the views at the metal ECO's layout
METAL_SETTINGS = FLOW_DIR=$(METAL_FLOW) DESIGN_JSON=eco/metal/design.json FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
                 SCAN_REPORT=$(ECO_FLOW)/reports/e2_route.rpt SIGNOFF_NAME=fanbeam_metal \
                 SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib -o $(METAL_FLOW)/final.stamp

METAL_START_CHECKS := check-metal-start metal-fault-locked check-held-wires

# Every net that no edit names keeps its pins and wiring, clock nets included
check-held-wires:
	$(PYTHON) scripts/check_held_wires.py --start $(ECO_FLOW)/final.def --final $(METAL_FLOW)/final.def \
	  --edits $(METAL_FLOW)/edits.txt | tee $(METAL_DIR)/check_held_wires.txt

# The abstract of the layout that a metal ECO starts from (1.1's for 1.2),
# written as the views write it, against that of the ECO, which the chip keeps
ABSTRACT_START ?= $(ECO_FLOW)
ABSTRACT_ECO   := $(BUILD_DIR)/abstract_start

check-abstract-change:
	rm -rf $(ABSTRACT_ECO) && mkdir -p $(ABSTRACT_ECO)
	FLOW_DIR=$(ABSTRACT_START) HANDOFF_DIR=$(ABSTRACT_ECO) openroad -no_init -exit -log $(ABSTRACT_ECO)/handoff.log flow/handoff.tcl
	openroad -python -no_init -exit scripts/antenna_lef.py --lef $(ABSTRACT_ECO)/fanbeam.lef \
	  --database $(ABSTRACT_START)/final.odb --output $(ABSTRACT_ECO)/fanbeam.lef
	diff $(ABSTRACT_ECO)/fanbeam.lef $(HANDOFF_DIR)/fanbeam.lef \
	  && echo "PASS the abstract equals that of $(ABSTRACT_START)/final.odb line for line"

# Release 1.1's views, from its layout and its sign-off run
handoff-eco:
	$(MAKE) --no-print-directory $(ECO_SETTINGS) HANDOFF_DIR=$(BUILD_DIR)/handoff_eco handoff

# ==============================================================================
# Release 1.3 metal ECO
# ==============================================================================

.PHONY: reset-src reset-bench reset-fault reset-synth reset-edit reset-route reset-final check-reset-start \
        check-reset-wires

# The second metal ECO starts from release 1.2's final database. Its RTL and
# bench are patched copies, and it reuses the wiring and final stages of 1.2.
RESET_DIR      := $(BUILD_DIR)/reset
RESET_SRC      := $(RESET_DIR)/src
RESET_FLOW     := $(RESET_DIR)/flow
RESET_PATCHES  := $(METAL_PATCHES) eco/reset/rtl.patch eco/reset/bench.patch
RESET_PLATFORM := $(RESET_FLOW)/platform/ihp-sg13g2
RESET_CONFIG   := signoff/fanbeam_reset.toml
RESET_ENV      := env FLOW_DIR=$(RESET_FLOW) PLATFORM_DIR=$(RESET_PLATFORM)
RESET_LEFS     := $(RESET_PLATFORM)/lef/sg13g2_tech.lef $(RESET_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Release 1.2's final database as run 21 built it from the 1.1 database that
# check-metal-start holds to run 15's
RESET_START_SHA256 := 5fa1b1510fb64f9cf8b7bb4736f8e990405ce0b4def5a66b7e32e0d8cd71d370

check-reset-start:
	@found=$$(sha256sum $(METAL_FLOW)/final.odb | cut -d' ' -f1) ; \
	if [ "$$found" = "$(RESET_START_SHA256)" ] ; then echo "PASS $(METAL_FLOW)/final.odb is release 1.2's (run 21)" ; \
	else echo "FAIL $(METAL_FLOW)/final.odb has sha256 $$found, release 1.2's is $(RESET_START_SHA256)" ; exit 1 ; fi

reset-src: $(RESET_SRC)/src.stamp

$(RESET_SRC)/src.stamp: $(RESET_PATCHES) FORCE
	@mkdir -p $(RESET_SRC)
	$(STAMP) $@ -i $(RESET_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(RESET_SRC)/rtl/control_regs.sv -- bash -c ' \
	  rm -rf $(RESET_SRC)/rtl $(RESET_SRC)/tb && cp -r rtl tb $(RESET_SRC)/ && \
	  for patch in $(RESET_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(RESET_SRC) < $$patch || exit 1 ; done'

# The patched RTL and bench, as the ECO's sign-off reads them, and the planted
# fault, which the patched bench must catch
reset-bench: reset-src
	signoff run $(RESET_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/reset_bench

reset-fault: reset-src
	signoff run $(RESET_CONFIG) --only faults -j 4 --out $(SIGNOFF_OUT)/reset_fault

reset-synth: reset-src
	$(MAKE) --no-print-directory FLOW_DIR=$(RESET_FLOW) DESIGN_JSON=eco/reset/design.json synth

# The stage rules stand only where FLOW_DIR is the release's, since the
# checks of the ECO's layout run with FLOW_DIR set to its folder.
ifneq ($(FLOW_DIR),$(RESET_FLOW))

$(RESET_FLOW)/m1_edit.stamp: $(METAL_FLOW)/final.stamp reset-synth eco/reset/rewire.py eco/metal/rewire.py FORCE
	@mkdir -p $(RESET_FLOW)/logs $(RESET_FLOW)/reports
	$(STAMP) $@ -i $(METAL_FLOW)/final.odb eco/reset/rewire.py eco/metal/rewire.py \
	  -o $(RESET_FLOW)/m1_edit.odb $(RESET_FLOW)/m1_edit.def $(RESET_FLOW)/edits.txt -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/reset/rewire.py --database $(METAL_FLOW)/final.odb \
	    --output $(RESET_FLOW)/m1_edit.odb --def $(RESET_FLOW)/m1_edit.def --edits $(RESET_FLOW)/edits.txt \
	    --report $(RESET_FLOW)/reports/m1_edit.rpt 2>&1 | tee $(RESET_FLOW)/logs/m1_edit.log'

reset-edit: $(RESET_FLOW)/m1_edit.stamp

# Only the changed nets are routed, among 1.2's wires. The core reset nets
# are routed again whole, since one runs over the reset pin of pin_wen's
# register on Metal2, which the tie net now takes (a trimmed trial route left
# three Metal2 shorts there).
$(RESET_FLOW)/m2_route.stamp: $(RESET_FLOW)/m1_edit.stamp eco/metal/route.py eco/metal/wires.py FORCE
	@mkdir -p $(RESET_FLOW)/route
	$(STAMP) $@ -i $(RESET_FLOW)/m1_edit.odb $(RESET_FLOW)/m1_edit.def $(RESET_FLOW)/edits.txt \
	  eco/metal/route.py eco/metal/wires.py $(RESET_LEFS) -o $(RESET_FLOW)/m2_route.odb -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/metal/route.py --def $(RESET_FLOW)/m1_edit.def --lef $(RESET_LEFS) \
	    --edits $(RESET_FLOW)/edits.txt --start $(RESET_FLOW)/m1_edit.odb --output $(RESET_FLOW)/m2_route.odb \
	    --work $(RESET_FLOW)/route --report $(RESET_FLOW)/reports/m2_route.rpt --threads $(ROUTE_THREADS) --reroute-lost \
	    2>&1 | tee $(RESET_FLOW)/logs/m2_route.log'

reset-route: $(RESET_FLOW)/m2_route.stamp

$(RESET_FLOW)/final.stamp: $(RESET_FLOW)/m2_route.stamp eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(RESET_FLOW)/m2_route.odb eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(RESET_FLOW)/final.odb $(RESET_FLOW)/final.gds $(RESET_FLOW)/final.v $(RESET_FLOW)/final.spef \
	  $(RESET_FLOW)/final_slow.spef $(RESET_FLOW)/final_fast.spef -- \
	  $(RESET_ENV) $(OPENROAD) -log $(RESET_FLOW)/logs/final.log eco/metal/final.tcl

# Reference netlist of the equivalence check: 1.2's reference with the
# modules that this patch changes from the synthesis of 1.3's RTL
$(RESET_FLOW)/reference.stamp: $(METAL_FLOW)/reference.stamp reset-synth eco/metal/reference.py eco/reset/rtl.patch FORCE
	$(STAMP) $@ -i $(METAL_FLOW)/reference.v $(RESET_FLOW)/1_synth.v eco/metal/reference.py eco/reset/rtl.patch \
	  -o $(RESET_FLOW)/reference.v -- $(PYTHON) eco/metal/reference.py --base $(METAL_FLOW)/reference.v \
	  --patched $(RESET_FLOW)/1_synth.v --patch eco/reset/rtl.patch --output $(RESET_FLOW)/reference.v

endif

reset-final: $(RESET_FLOW)/final.stamp $(RESET_FLOW)/reference.stamp

# Settings that point the checks and the views at the ECO's layout
RESET_SETTINGS = FLOW_DIR=$(RESET_FLOW) DESIGN_JSON=eco/reset/design.json FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
                 SCAN_REPORT=$(ECO_FLOW)/reports/e2_route.rpt SIGNOFF_NAME=fanbeam_reset \
                 SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib -o $(RESET_FLOW)/final.stamp

RESET_START_CHECKS := check-reset-start check-reset-wires

# Every net that no edit names keeps its pins and wiring, clock nets included
check-reset-wires:
	$(PYTHON) scripts/check_held_wires.py --start $(METAL_FLOW)/final.def --final $(RESET_FLOW)/final.def \
	  --edits $(RESET_FLOW)/edits.txt | tee $(RESET_DIR)/check_held_wires.txt

# ==============================================================================
# Release 1.4 metal ECO
# ==============================================================================

.PHONY: table-src table-bench table-fault table-synth table-edit table-route table-final check-table-start \
        check-table-wires check-table-inputs check-table-inputs-start handoff-reset

# The third metal ECO starts from release 1.3's final database. Its RTL and
# bench are patched copies, and it reuses the wiring and final stages of 1.2.
TABLE_DIR      := $(BUILD_DIR)/table
TABLE_SRC      := $(TABLE_DIR)/src
TABLE_FLOW     := $(TABLE_DIR)/flow
TABLE_PATCHES  := $(RESET_PATCHES) eco/table/rtl.patch
TABLE_PLATFORM := $(TABLE_FLOW)/platform/ihp-sg13g2
TABLE_CONFIG   := signoff/fanbeam_table.toml
TABLE_ENV      := env FLOW_DIR=$(TABLE_FLOW) PLATFORM_DIR=$(TABLE_PLATFORM)
TABLE_LEFS     := $(TABLE_PLATFORM)/lef/sg13g2_tech.lef $(TABLE_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Release 1.3's final database as run 21 built it from the 1.2 database that
# check-reset-start holds to run 21's
TABLE_START_SHA256 := 65937b8209843602254a5a7a7ff92b86f32718db9dbc72e5e10b617341d8ad95

check-table-start:
	@found=$$(sha256sum $(RESET_FLOW)/final.odb | cut -d' ' -f1) ; \
	if [ "$$found" = "$(TABLE_START_SHA256)" ] ; then echo "PASS $(RESET_FLOW)/final.odb is release 1.3's (run 21)" ; \
	else echo "FAIL $(RESET_FLOW)/final.odb has sha256 $$found, release 1.3's is $(TABLE_START_SHA256)" ; exit 1 ; fi

table-src: $(TABLE_SRC)/src.stamp

$(TABLE_SRC)/src.stamp: $(TABLE_PATCHES) FORCE
	@mkdir -p $(TABLE_SRC)
	$(STAMP) $@ -i $(TABLE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(TABLE_SRC)/rtl/control_regs.sv -- bash -c ' \
	  rm -rf $(TABLE_SRC)/rtl $(TABLE_SRC)/tb && cp -r rtl tb $(TABLE_SRC)/ && \
	  for patch in $(TABLE_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(TABLE_SRC) < $$patch || exit 1 ; done'

# The patched RTL with 1.3's bench, as the ECO's sign-off reads them, and the
# planted fault, which that bench must catch
table-bench: table-src
	signoff run $(TABLE_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/table_bench

table-fault: table-src
	signoff run $(TABLE_CONFIG) --only faults -j 4 --out $(SIGNOFF_OUT)/table_fault

table-synth: table-src
	$(MAKE) --no-print-directory FLOW_DIR=$(TABLE_FLOW) DESIGN_JSON=eco/table/design.json synth

# The stage rules stand only where FLOW_DIR is the release's, since the
# checks of the ECO's layout run with FLOW_DIR set to its folder.
ifneq ($(FLOW_DIR),$(TABLE_FLOW))

$(TABLE_FLOW)/m1_edit.stamp: $(RESET_FLOW)/final.stamp table-synth eco/table/rewire.py eco/metal/rewire.py FORCE
	@mkdir -p $(TABLE_FLOW)/logs $(TABLE_FLOW)/reports
	$(STAMP) $@ -i $(RESET_FLOW)/final.odb eco/table/rewire.py eco/metal/rewire.py \
	  -o $(TABLE_FLOW)/m1_edit.odb $(TABLE_FLOW)/m1_edit.def $(TABLE_FLOW)/edits.txt -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/table/rewire.py --database $(RESET_FLOW)/final.odb \
	    --output $(TABLE_FLOW)/m1_edit.odb --def $(TABLE_FLOW)/m1_edit.def --edits $(TABLE_FLOW)/edits.txt \
	    --report $(TABLE_FLOW)/reports/m1_edit.rpt 2>&1 | tee $(TABLE_FLOW)/logs/m1_edit.log'

table-edit: $(TABLE_FLOW)/m1_edit.stamp

# Only the changed nets are routed, among 1.3's wires, and the nets that lose
# a pin are routed again whole, as in 1.3.
$(TABLE_FLOW)/m2_route.stamp: $(TABLE_FLOW)/m1_edit.stamp eco/metal/route.py eco/metal/wires.py FORCE
	@mkdir -p $(TABLE_FLOW)/route
	$(STAMP) $@ -i $(TABLE_FLOW)/m1_edit.odb $(TABLE_FLOW)/m1_edit.def $(TABLE_FLOW)/edits.txt \
	  eco/metal/route.py eco/metal/wires.py $(TABLE_LEFS) -o $(TABLE_FLOW)/m2_route.odb -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/metal/route.py --def $(TABLE_FLOW)/m1_edit.def --lef $(TABLE_LEFS) \
	    --edits $(TABLE_FLOW)/edits.txt --start $(TABLE_FLOW)/m1_edit.odb --output $(TABLE_FLOW)/m2_route.odb \
	    --work $(TABLE_FLOW)/route --report $(TABLE_FLOW)/reports/m2_route.rpt --threads $(ROUTE_THREADS) --reroute-lost \
	    2>&1 | tee $(TABLE_FLOW)/logs/m2_route.log'

table-route: $(TABLE_FLOW)/m2_route.stamp

$(TABLE_FLOW)/final.stamp: $(TABLE_FLOW)/m2_route.stamp eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(TABLE_FLOW)/m2_route.odb eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(TABLE_FLOW)/final.odb $(TABLE_FLOW)/final.gds $(TABLE_FLOW)/final.v $(TABLE_FLOW)/final.spef \
	  $(TABLE_FLOW)/final_slow.spef $(TABLE_FLOW)/final_fast.spef -- \
	  $(TABLE_ENV) $(OPENROAD) -log $(TABLE_FLOW)/logs/final.log eco/metal/final.tcl

# Reference netlist of the equivalence check: 1.3's reference with the
# modules that this patch changes from the synthesis of 1.4's RTL
$(TABLE_FLOW)/reference.stamp: $(RESET_FLOW)/reference.stamp table-synth eco/metal/reference.py eco/table/rtl.patch FORCE
	$(STAMP) $@ -i $(RESET_FLOW)/reference.v $(TABLE_FLOW)/1_synth.v eco/metal/reference.py eco/table/rtl.patch \
	  -o $(TABLE_FLOW)/reference.v -- $(PYTHON) eco/metal/reference.py --base $(RESET_FLOW)/reference.v \
	  --patched $(TABLE_FLOW)/1_synth.v --patch eco/table/rtl.patch --output $(TABLE_FLOW)/reference.v

endif

table-final: $(TABLE_FLOW)/final.stamp $(TABLE_FLOW)/reference.stamp

# Settings that point the checks and the views at the ECO's layout
TABLE_SETTINGS = FLOW_DIR=$(TABLE_FLOW) DESIGN_JSON=eco/table/design.json FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
                 SCAN_REPORT=$(ECO_FLOW)/reports/e2_route.rpt SIGNOFF_NAME=fanbeam_table \
                 SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib -o $(TABLE_FLOW)/final.stamp

TABLE_START_CHECKS := check-table-start check-table-wires check-table-inputs check-table-inputs-start

# Release 1.3's views, in a folder of their own
handoff-reset:
	$(MAKE) --no-print-directory $(RESET_SETTINGS) HANDOFF_DIR=$(BUILD_DIR)/handoff_reset handoff

# Every net that no edit names keeps its pins and wiring, clock nets included
check-table-wires:
	$(PYTHON) scripts/check_held_wires.py --start $(RESET_FLOW)/final.def --final $(TABLE_FLOW)/final.def \
	  --edits $(TABLE_FLOW)/edits.txt | tee $(TABLE_DIR)/check_held_wires.txt

# No register that drives the channel table's pins loads from a register with
# an asynchronous clear or preset, in 1.4's final netlist. 1.3's netlist must
# fail the same check.
TABLE_INPUT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

check-table-inputs:
	$(PYTHON) scripts/check_table_inputs.py --netlist $(TABLE_FLOW)/final.v --liberty $(TABLE_INPUT_LIBS) \
	  | tee $(TABLE_DIR)/check_table_inputs.txt

check-table-inputs-start:
	@$(PYTHON) scripts/check_table_inputs.py --netlist $(RESET_FLOW)/final.v --liberty $(TABLE_INPUT_LIBS) \
	  > $(TABLE_DIR)/check_table_inputs_start.txt && status=0 || status=$$? ; \
	if [ $$status -eq 1 ] && grep -q "reach the table's pin registers" $(TABLE_DIR)/check_table_inputs_start.txt ; then \
	  echo "PASS check_table_inputs.py fails 1.3's netlist:" ; grep "^FAIL" $(TABLE_DIR)/check_table_inputs_start.txt ; \
	else cat $(TABLE_DIR)/check_table_inputs_start.txt ; echo "FAIL check_table_inputs.py did not fail 1.3's netlist as it must (exit $$status)" ; exit 1 ; fi

# ==============================================================================
# Release 1.5 metal ECO
# ==============================================================================

.PHONY: access-src access-bench access-fault access-synth access-edit access-route access-final check-access-start \
        check-access-wires check-access-inputs check-access-split check-access-split-start handoff-table

# The fourth metal ECO starts from release 1.4's final database. Its RTL is a
# patched copy with 1.3's bench, and it reuses the wiring and final stages of
# 1.2.
ACCESS_DIR      := $(BUILD_DIR)/access
ACCESS_SRC      := $(ACCESS_DIR)/src
ACCESS_FLOW     := $(ACCESS_DIR)/flow
ACCESS_PATCHES  := $(TABLE_PATCHES) eco/access/rtl.patch
ACCESS_PLATFORM := $(ACCESS_FLOW)/platform/ihp-sg13g2
ACCESS_CONFIG   := signoff/fanbeam_access.toml
ACCESS_ENV      := env FLOW_DIR=$(ACCESS_FLOW) PLATFORM_DIR=$(ACCESS_PLATFORM)
ACCESS_LEFS     := $(ACCESS_PLATFORM)/lef/sg13g2_tech.lef $(ACCESS_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Release 1.4's final database as run 22 built it from the 1.3 database that
# check-table-start holds to run 21's
ACCESS_START_SHA256 := 6198530bf71cb6609b99e5ae1fe763fd53303e48aefd783f68fd13e8e5c2767b

check-access-start:
	@found=$$(sha256sum $(TABLE_FLOW)/final.odb | cut -d' ' -f1) ; \
	if [ "$$found" = "$(ACCESS_START_SHA256)" ] ; then echo "PASS $(TABLE_FLOW)/final.odb is release 1.4's (run 22)" ; \
	else echo "FAIL $(TABLE_FLOW)/final.odb has sha256 $$found, release 1.4's is $(ACCESS_START_SHA256)" ; exit 1 ; fi

access-src: $(ACCESS_SRC)/src.stamp

$(ACCESS_SRC)/src.stamp: $(ACCESS_PATCHES) FORCE
	@mkdir -p $(ACCESS_SRC)
	$(STAMP) $@ -i $(ACCESS_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(ACCESS_SRC)/rtl/control_regs.sv -- bash -c ' \
	  rm -rf $(ACCESS_SRC)/rtl $(ACCESS_SRC)/tb && cp -r rtl tb $(ACCESS_SRC)/ && \
	  for patch in $(ACCESS_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(ACCESS_SRC) < $$patch || exit 1 ; done'

# The patched RTL with 1.3's bench, as the ECO's sign-off reads them, and the
# planted fault, which that bench must catch
access-bench: access-src
	signoff run $(ACCESS_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/access_bench

access-fault: access-src
	signoff run $(ACCESS_CONFIG) --only faults -j 4 --out $(SIGNOFF_OUT)/access_fault

access-synth: access-src
	$(MAKE) --no-print-directory FLOW_DIR=$(ACCESS_FLOW) DESIGN_JSON=eco/access/design.json synth

# The stage rules stand only where FLOW_DIR is the release's, since the
# checks of the ECO's layout run with FLOW_DIR set to its folder.
ifneq ($(FLOW_DIR),$(ACCESS_FLOW))

$(ACCESS_FLOW)/m1_edit.stamp: $(TABLE_FLOW)/final.stamp access-synth eco/access/rewire.py eco/metal/rewire.py FORCE
	@mkdir -p $(ACCESS_FLOW)/logs $(ACCESS_FLOW)/reports
	$(STAMP) $@ -i $(TABLE_FLOW)/final.odb eco/access/rewire.py eco/metal/rewire.py \
	  -o $(ACCESS_FLOW)/m1_edit.odb $(ACCESS_FLOW)/m1_edit.def $(ACCESS_FLOW)/edits.txt -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/access/rewire.py --database $(TABLE_FLOW)/final.odb \
	    --output $(ACCESS_FLOW)/m1_edit.odb --def $(ACCESS_FLOW)/m1_edit.def --edits $(ACCESS_FLOW)/edits.txt \
	    --report $(ACCESS_FLOW)/reports/m1_edit.rpt 2>&1 | tee $(ACCESS_FLOW)/logs/m1_edit.log'

access-edit: $(ACCESS_FLOW)/m1_edit.stamp

# Only the changed nets are routed, among 1.4's wires, and with them the
# scan-enable net of every flop that they reach: held, pin_wen's left a
# Metal2 spacing violation beside its register's D pin.
$(ACCESS_FLOW)/m2_route.stamp: $(ACCESS_FLOW)/m1_edit.stamp eco/metal/route.py eco/metal/wires.py FORCE
	@mkdir -p $(ACCESS_FLOW)/route
	$(STAMP) $@ -i $(ACCESS_FLOW)/m1_edit.odb $(ACCESS_FLOW)/m1_edit.def $(ACCESS_FLOW)/edits.txt \
	  eco/metal/route.py eco/metal/wires.py $(ACCESS_LEFS) -o $(ACCESS_FLOW)/m2_route.odb -- bash -o pipefail -c ' \
	  openroad -python -no_init -exit eco/metal/route.py --def $(ACCESS_FLOW)/m1_edit.def --lef $(ACCESS_LEFS) \
	    --edits $(ACCESS_FLOW)/edits.txt --start $(ACCESS_FLOW)/m1_edit.odb --output $(ACCESS_FLOW)/m2_route.odb \
	    --work $(ACCESS_FLOW)/route --report $(ACCESS_FLOW)/reports/m2_route.rpt --threads $(ROUTE_THREADS) --reroute-lost \
	    --reroute-scan-enable \
	    2>&1 | tee $(ACCESS_FLOW)/logs/m2_route.log'

access-route: $(ACCESS_FLOW)/m2_route.stamp

$(ACCESS_FLOW)/final.stamp: $(ACCESS_FLOW)/m2_route.stamp eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) FORCE
	$(STAMP) $@ -i $(ACCESS_FLOW)/m2_route.odb eco/metal/final.tcl flow/spef.tcl $(STAGE_INPUTS) \
	  -o $(ACCESS_FLOW)/final.odb $(ACCESS_FLOW)/final.gds $(ACCESS_FLOW)/final.v $(ACCESS_FLOW)/final.spef \
	  $(ACCESS_FLOW)/final_slow.spef $(ACCESS_FLOW)/final_fast.spef -- \
	  $(ACCESS_ENV) $(OPENROAD) -log $(ACCESS_FLOW)/logs/final.log eco/metal/final.tcl

# Reference netlist of the equivalence check: 1.4's reference with the
# module that this patch changes from the synthesis of 1.5's RTL
$(ACCESS_FLOW)/reference.stamp: $(TABLE_FLOW)/reference.stamp access-synth eco/metal/reference.py eco/access/rtl.patch FORCE
	$(STAMP) $@ -i $(TABLE_FLOW)/reference.v $(ACCESS_FLOW)/1_synth.v eco/metal/reference.py eco/access/rtl.patch \
	  -o $(ACCESS_FLOW)/reference.v -- $(PYTHON) eco/metal/reference.py --base $(TABLE_FLOW)/reference.v \
	  --patched $(ACCESS_FLOW)/1_synth.v --patch eco/access/rtl.patch --output $(ACCESS_FLOW)/reference.v

endif

access-final: $(ACCESS_FLOW)/final.stamp $(ACCESS_FLOW)/reference.stamp

# Settings that point the checks and the views at the ECO's layout
ACCESS_SETTINGS = FLOW_DIR=$(ACCESS_FLOW) DESIGN_JSON=eco/access/design.json FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb \
                  SCAN_REPORT=$(ECO_FLOW)/reports/e2_route.rpt SIGNOFF_NAME=fanbeam_access \
                  SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib -o $(ACCESS_FLOW)/final.stamp

ACCESS_START_CHECKS := check-access-start check-access-wires check-access-inputs check-access-split \
                       check-access-split-start

# Release 1.4's views, in a folder of their own
handoff-table:
	$(MAKE) --no-print-directory $(TABLE_SETTINGS) HANDOFF_DIR=$(BUILD_DIR)/handoff_table handoff

# Every net that no edit names keeps its pins and wiring, clock nets included,
# but the scan-enable nets that the route stage names keep only their pins
check-access-wires:
	$(PYTHON) scripts/check_held_wires.py --start $(TABLE_FLOW)/final.def --final $(ACCESS_FLOW)/final.def \
	  --edits $(ACCESS_FLOW)/edits.txt --rerouted $(ACCESS_FLOW)/route/scan_enable.txt | tee $(ACCESS_DIR)/check_held_wires.txt

# 1.4's netlist check on 1.5's final netlist
check-access-inputs:
	$(PYTHON) scripts/check_table_inputs.py --netlist $(ACCESS_FLOW)/final.v --liberty $(TABLE_INPUT_LIBS) \
	  | tee $(ACCESS_DIR)/check_table_inputs.txt

# A core reset that reaches the linearizer one clk edge after the rest of the
# core, with a host write sent while busy, leaves every other word of the
# channel table as it was on 1.5's RTL. 1.4's RTL must fail the same run.
check-access-split: access-src
	$(PYTHON) scripts/split_reset.py --rtl $(ACCESS_SRC)/rtl --work $(ACCESS_DIR)/split | tee $(ACCESS_DIR)/split_reset.txt

check-access-split-start: table-src
	@mkdir -p $(ACCESS_DIR)
	@$(PYTHON) scripts/split_reset.py --rtl $(TABLE_SRC)/rtl --work $(ACCESS_DIR)/split_start \
	  > $(ACCESS_DIR)/split_reset_start.txt && status=0 || status=$$? ; \
	if [ $$status -eq 1 ] && grep -q "SPLIT FAIL" $(ACCESS_DIR)/split_reset_start.txt ; then \
	  echo "PASS split_reset.py fails 1.4's RTL:" ; grep "SPLIT FAIL" $(ACCESS_DIR)/split_reset_start.txt | head -5 ; \
	else cat $(ACCESS_DIR)/split_reset_start.txt ; echo "FAIL split_reset.py did not fail 1.4's RTL as it must (exit $$status)" ; exit 1 ; fi

# ==============================================================================
# Release 2.0
# ==============================================================================

.PHONY: lp-src lp-bench lp-bench-locked lp-fault-locked lp-synth lp-place lp-early lp-final handoff-metal

# A new layout of 1.2's RTL with the power patch, built by the release flow in
# a folder of its own, with its own synthesis settings, flow SDC and stage
# scripts for the power grid and the balance stage.
LP_DIR      := $(BUILD_DIR)/lp
LP_SRC      := $(LP_DIR)/src
LP_FLOW     := $(LP_DIR)/flow
LP_PATCHES  := $(ACCESS_PATCHES) lp/rtl.patch
LP_CONFIG   := signoff/fanbeam_lp.toml
LP_SDC      := $(LP_DIR)/flow.sdc

# Fixed at 2.0's RTL freeze with its outline (specification, section 12.4)
LP_OUTLINE  ?= 2466.24x1644.30

LP_SETTINGS = FLOW_DIR=$(LP_FLOW) DESIGN_JSON=lp/design.json FLOW_CONFIG=lp/config.mk FLOW_SDC=$(LP_SDC) \
              PDN_SCRIPT=lp/pdn.tcl PDN_INPUTS=flow/pdn.tcl CTS_SCRIPT=lp/cts.tcl CTS_INPUTS=flow/cts.tcl \
              BALANCE_SCRIPT=lp/balance.tcl GRT_SCRIPT=lp/grt.tcl ECO_ROUND_SCRIPT=lp/eco.tcl \
              BALANCE_INPUTS="flow/grt_balance.tcl eco/spares.tcl" THREADS=6 ROUTE_THREADS=8 \
              OUTLINE_DIE=$(LP_OUTLINE) SIGNOFF_NAME=fanbeam_lp \
              SIGNOFF_LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

lp-src: $(LP_SRC)/src.stamp

$(LP_SRC)/src.stamp: $(LP_PATCHES) FORCE
	@mkdir -p $(LP_SRC)
	$(STAMP) $@ -i $(LP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) -o $(LP_SRC)/rtl/sequencer.sv -- bash -c ' \
	  rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb && cp -r rtl tb $(LP_SRC)/ && \
	  for patch in $(LP_PATCHES) ; do patch -p1 -s --batch --no-backup-if-mismatch -F 0 -d $(LP_SRC) < $$patch || exit 1 ; done'

# The flow times the window ports with sign-off's margins
$(LP_SDC): constraints/func.sdc lp/margins.sdc FORCE
	@mkdir -p $(LP_DIR)
	cat constraints/func.sdc lp/margins.sdc > $@.$$$$ ; \
	if cmp -s $@.$$$$ $@ ; then rm $@.$$$$ ; else mv $@.$$$$ $@ ; fi

# 2.0's RTL with 1.1's patched bench, as its sign-off reads them, with
# coverage and mutants
lp-bench: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/lp_bench

# The locked bench, without 1.1's test patch, on 2.0's RTL: a copy of the
# project whose 2.0 source holds the patched RTL and the locked bench
LP_LOCKED := $(abspath $(BUILD_DIR))/lp_locked

lp-bench-locked: lp-src
	rm -rf $(LP_LOCKED) && mkdir -p $(LP_LOCKED)/project/build/lp/src
	rsync -a --exclude /build --exclude /.git ./ $(LP_LOCKED)/project/
	cp -r $(LP_SRC)/rtl $(LP_LOCKED)/project/build/lp/src/
	cp -r tb $(LP_LOCKED)/project/build/lp/src/
	cd $(LP_LOCKED)/project && signoff run $(LP_CONFIG) --only design,bench -j 4 --out $(LP_LOCKED)/bench

# The planted fault against the locked bench, whose outcome the run record
# gives. The target fails only where the faults check cannot run.
lp-fault-locked: lp-bench-locked
	cd $(LP_LOCKED)/project && signoff run $(LP_CONFIG) --only faults -j 4 --out $(LP_LOCKED)/signoff \
	  > $(LP_LOCKED)/faults.log 2>&1 && echo "exit 0" >> $(LP_LOCKED)/faults.log || echo "exit $$?" >> $(LP_LOCKED)/faults.log
	cat $(LP_LOCKED)/faults.log
	@if grep -q "^exit 0$$" $(LP_LOCKED)/faults.log ; then echo "PASS the locked bench also catches the planted fault" ; \
	elif grep -q "^exit 1$$" $(LP_LOCKED)/faults.log && grep -q "fail clock_gate_early_close: no item of bench went from pass to fail" $(LP_LOCKED)/faults.log ; \
	  then echo "PASS the locked bench does not catch the planted fault" ; \
	else echo "FAIL the faults check on the locked bench did not run to a verdict" ; exit 1 ; fi

lp-synth: lp-src $(LP_SDC)
	$(MAKE) --no-print-directory $(LP_SETTINGS) synth

lp-place: lp-src $(LP_SDC)
	$(MAKE) --no-print-directory $(LP_SETTINGS) place check-floorplan

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/5_place.odb -j 4 --out $(SIGNOFF_OUT)/lp_early

lp-final: lp-src $(LP_SDC)
	$(MAKE) --no-print-directory $(LP_SETTINGS) final

# Release 1.2's views, from its layout and its sign-off run
handoff-metal:
	$(MAKE) --no-print-directory $(METAL_SETTINGS) HANDOFF_DIR=$(BUILD_DIR)/handoff_metal handoff
