# included by the top Makefile

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT  ?= main
NUM_CORES     ?= 4
SYNTH_DIR     ?= $(PROJECT_ROOT)/build/synth
FLOW_WORK     ?= $(PROJECT_ROOT)/build/flow
DESIGN_JSON   ?= $(PROJECT_ROOT)/design.json
FILE_LIST     ?= $(SYNTH_DIR)/files.f
PYTHON        ?= python3
LAYPNR        ?= /usr/local/bin/laypnr

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/md_lane/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/md_lane/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/md_lane/$(FLOW_VARIANT)
NETLIST       = $(SYNTH_DIR)/md_lane.v
# a derivative's settings file and plan values (see the Makefile)
FLOW_CONFIG   ?= $(PROJECT_ROOT)/flow/config.mk
FLOW_PLAN     ?=

# The platform sets DONT_USE_CELLS after the design's config, so it goes on
# the command line, from the settings file or a file that it includes, where
# one names it (the last one read wins). DFFHQx4 has no scan twin.
FLOW_CONFIG_FILES = $(subst $$(PROJECT_ROOT),$(PROJECT_ROOT),$(shell sed -n 's/^include *//p' $(FLOW_CONFIG))) $(FLOW_CONFIG)
FLOW_DONT_USE = $(or $(shell sed -n 's/^export DONT_USE_CELLS *= *//p' $(FLOW_CONFIG_FILES) | tail -n 1),\
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN*)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  MD_LANE_PLAN=$(FLOW_PLAN) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  MD_LANE_NETLIST=$(NETLIST) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/tools/estimate_rules.tcl \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth netlist-in floorplan place cts route final ci-flow ci-flow-netlist check-floorplan check-floorplan-faults \
  check-floorplan-plan-fault check-constraints \
  check-constraints-faults place-report placed-image equivalence equivalence-scan equivalence-final handoff \
  clock-report clock-report-fault slack-correlation

$(SYNTH_DIR)/files.f: $(DESIGN_JSON)
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

# synthesis at the slow corner
synth: $(FILE_LIST)
	mkdir -p $(SYNTH_DIR) $(FLOW_RESULTS) $(FLOW_LOGS)
	NUM_CORES=$(NUM_CORES) gatesyn $(PROJECT_ROOT)/tools/synth.tcl $(SYNTH_DIR) $(FILE_LIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	cd $(PROJECT_ROOT) && sha256sum $$(grep -v '^#' $(FILE_LIST)) > $(SYNTH_DIR)/sources.sha256
	cat $(SYNTH_DIR)/summary.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) netlist-in

# the synthesized netlist into the flow's first database
netlist-in:
	test -f $(NETLIST) || { echo "$(NETLIST) is missing: synthesize first"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp -p $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(PROJECT_ROOT)/constraints/md_lane.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Each stage restarts from the saved database of the stage before.
define stage_from
	@test -f $(FLOW_RESULTS)/$(1) || { echo "$(1) is missing: make the stage before first"; exit 1; }
endef

floorplan:
	$(call stage_from,1_synth.odb)
	$(ORFS) do-floorplan

place:
	$(call stage_from,2_floorplan.odb)
	$(ORFS) do-place

cts:
	$(call stage_from,3_place.odb)
	$(ORFS) do-cts

route:
	$(call stage_from,4_cts.odb)
	$(ORFS) do-route

final:
	$(call stage_from,5_route.odb)
	$(ORFS) do-finish do-gds

# checks and figures
CHECK_STAGE ?= 3_place
LAYPNR_ENV = PROJECT_ROOT=$(PROJECT_ROOT) MD_LANE_PLAN=$(FLOW_PLAN) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
LAYPNR_SCRIPT = $(LAYPNR_ENV) $(LAYPNR) -threads $(NUM_CORES) -exit

check-floorplan:
	$(LAYPNR_ENV) CHECK_STAGE=$(CHECK_STAGE) $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan.$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|check_floorplan:|^Error' $(FLOW_LOGS)/check_floorplan.$(CHECK_STAGE).log; exit $$status

# The check has to find each fault of the altered design.
check-floorplan-faults:
	! $(LAYPNR_ENV) CHECK_STAGE=$(CHECK_STAGE) CHECK_EDIT=$(PROJECT_ROOT)/tests/cases/floorplan_misplaced.tcl \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.faults.log 2>&1
	for name in macro_column column_channel macro_rate pin_sides supply_pins scan_chains; do \
	  grep -q "^FAIL $$name" $(FLOW_LOGS)/check_floorplan.faults.log || { echo "missed: $$name"; exit 1; }; \
	done
	grep -c '^FAIL' $(FLOW_LOGS)/check_floorplan.faults.log

check-constraints:
	for mode in func shift flow; do \
	  $(LAYPNR_ENV) CHECK_STAGE=$(CHECK_STAGE) SDC_MODE=$$mode $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_constraints.tcl \
	    > $(FLOW_LOGS)/check_constraints.$$mode.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|^  |^Error' $(FLOW_LOGS)/check_constraints.$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

check-constraints-faults:
	! $(LAYPNR_ENV) CHECK_STAGE=$(CHECK_STAGE) SDC_MODE=func CHECK_SDC=$(PROJECT_ROOT)/tests/cases/constraints_gaps.sdc \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_constraints.tcl > $(FLOW_LOGS)/check_constraints.faults.log 2>&1
	grep -q '^FAIL func unmatched' $(FLOW_LOGS)/check_constraints.faults.log
	grep -q '^FAIL func check_setup' $(FLOW_LOGS)/check_constraints.faults.log

# The check held to another plan's outline and starting utilization must
# fail on both: the compact plan for release 1.0's layout, release 1.0's
# plan (FAULT_PLAN empty) for the compact layout.
FAULT_PLAN ?=
check-floorplan-plan-fault:
	! $(LAYPNR_ENV) MD_LANE_PLAN=$(FAULT_PLAN) CHECK_STAGE=$(CHECK_STAGE) $(LAYPNR) -exit \
	  $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.plan_fault.log 2>&1
	for name in start_utilization outline_size; do \
	  grep "^FAIL $$name" $(FLOW_LOGS)/check_floorplan.plan_fault.log || { echo "missed: $$name"; exit 1; }; \
	done

# synthesis to global placement, then the checks
ci-flow: synth floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-constraints check-floorplan CHECK_STAGE=3_3_place_gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-constraints-faults check-floorplan-faults CHECK_STAGE=3_3_place_gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan-plan-fault CHECK_STAGE=3_3_place_gp \
	  FAULT_PLAN=$(PROJECT_ROOT)/flow/compact/plan.tcl

# the same for a derivative whose netlist is already synthesized
ci-flow-netlist: netlist-in floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-faults check-floorplan-plan-fault \
	  CHECK_STAGE=3_3_place_gp

place-report:
	cd $(FLOW_RESULTS) && REPORT_STAGE=$(CHECK_STAGE) $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/report_place.tcl \
	  > $(FLOW_LOGS)/report_$(CHECK_STAGE).log 2>&1 || { tail -5 $(FLOW_LOGS)/report_$(CHECK_STAGE).log; exit 1; }
	cat $(FLOW_REPORTS)/$(CHECK_STAGE).summary.txt

# DEF of CHECK_STAGE, for pictures and the early sign-off
def:
	cd $(FLOW_RESULTS) && DEF_STAGE=$(CHECK_STAGE) $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/write_def.log 2>&1
	ls -l $(FLOW_RESULTS)/$(CHECK_STAGE).def

# laypnr draws no pictures: openroad reads the DEF
placed-image:
	cd $(FLOW_RESULTS) && DEF_STAGE=$(CHECK_STAGE) $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/write_def.log 2>&1
	cd $(FLOW_RESULTS) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) DEF_STAGE=$(CHECK_STAGE) \
	  IMAGE_FILE=$(FLOW_REPORTS)/placed.png openroad -exit $(PROJECT_ROOT)/flow/placed_image.tcl > $(FLOW_LOGS)/placed_image.log 2>&1
	ls -l $(FLOW_REPORTS)/placed.png

# equivalence against the RTL of the synthesized netlist, and of a laid-out
# one with scan stitched: the placed stage or the final layout
EQCHECK_WORK   ?= $(realpath $(PROJECT_ROOT)/build)/eqcheck/$(FLOW_VARIANT)
EQCHECK_WALL_S ?= 1800
EQCHECK_ENV     = NUM_CORES=$(NUM_CORES) EQCHECK_WALL_S=$(EQCHECK_WALL_S)

equivalence:
	mkdir -p $(EQCHECK_WORK)
	$(EQCHECK_ENV) $(PROJECT_ROOT)/tools/eqcheck.sh $(EQCHECK_WORK)/synth $(NETLIST) $(SYNTH_DIR)/stages $(FILE_LIST)

# The stage's netlist goes beside the run folder, which the script clears.
define eqcheck_layout
	mkdir -p $(EQCHECK_WORK)
	cd $(FLOW_RESULTS) && NETLIST_STAGE=$(1) NETLIST_FILE=$(EQCHECK_WORK)/$(1).noscan.v \
	  $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/write_netlist.tcl > $(EQCHECK_WORK)/write_netlist.$(1).log 2>&1 \
	  || { tail -5 $(EQCHECK_WORK)/write_netlist.$(1).log; exit 1; }
	$(EQCHECK_ENV) $(PROJECT_ROOT)/tools/eqcheck.sh $(EQCHECK_WORK)/$(2) $(EQCHECK_WORK)/$(1).noscan.v \
	  $(SYNTH_DIR)/stages $(FILE_LIST) scan
endef

equivalence-scan:
	$(call eqcheck_layout,$(CHECK_STAGE),scan)

equivalence-final:
	$(call eqcheck_layout,6_final,final)

# the placed layout as DEF, for sign-off's early run
$(FLOW_RESULTS)/md_lane.placed.def: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_RESULTS) && DEF_STAGE=3_place $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/write_def.log 2>&1
	cp $(FLOW_RESULTS)/3_place.def $@

# functional ECO on the final layout of FLOW_VARIANT main: the patches of
# eco/ applied to a copy of the sources, that copy synthesized with the same
# script, and its changed cones brought into the routed database
ECO_DIR       ?= $(PROJECT_ROOT)/build/eco
ECO_VARIANT   ?= eco1
ECO_BASE       = $(FLOW_WORK)/results/asap7/md_lane/main
ECO_RESULTS    = $(FLOW_WORK)/results/asap7/md_lane/$(ECO_VARIANT)
ECO_LOGS       = $(FLOW_WORK)/logs/asap7/md_lane/$(ECO_VARIANT)
ECO_REPORTS    = $(FLOW_WORK)/reports/asap7/md_lane/$(ECO_VARIANT)
ECO_LIBS       = $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)

.PHONY: eco-sources eco-synth eco-patch eco-stage eco-reference eco-equivalence eco-equivalence-sources eco-equivalence-fault eco
# The copy and its synthesis are redone only when the content of what they
# are made from changes, so that layouts which read them can run meanwhile.
ECO_INPUTS = cd $(PROJECT_ROOT) && find rtl tb model tests tools eco design.json -type f | LC_ALL=C sort | xargs sha256sum

eco-sources:
	if $(ECO_INPUTS) | cmp -s - $(ECO_DIR)/src.inputs.sha256; then \
	  echo "eco-sources: $(ECO_DIR)/src is up to date"; \
	else \
	  rm -rf $(ECO_DIR)/src $(ECO_DIR)/src.inputs.sha256 $(ECO_DIR)/synth.inputs.sha256 && mkdir -p $(ECO_DIR)/src && \
	  (cd $(PROJECT_ROOT) && cp -r rtl tb model tests tools $(ECO_DIR)/src/) && \
	  for patch in $(PROJECT_ROOT)/eco/*.patch; do \
	    patch -p1 -d $(ECO_DIR)/src --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  $(ECO_INPUTS) > $(ECO_DIR)/src.inputs.sha256; \
	fi

eco-synth: eco-sources
	if cmp -s $(ECO_DIR)/src.inputs.sha256 $(ECO_DIR)/synth.inputs.sha256 && test -f $(ECO_DIR)/synth/md_lane.v; then \
	  echo "eco-synth: $(ECO_DIR)/synth is up to date"; \
	else \
	  mkdir -p $(ECO_DIR)/synth && \
	  $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(DESIGN_JSON) $(ECO_DIR)/src > $(ECO_DIR)/synth/files.f && \
	  { NUM_CORES=$(NUM_CORES) gatesyn $(PROJECT_ROOT)/tools/synth.tcl $(ECO_DIR)/synth $(ECO_DIR)/synth/files.f \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }; } && \
	  (cd $(PROJECT_ROOT) && sha256sum $$(cat $(ECO_DIR)/synth/files.f) > $(ECO_DIR)/synth/sources.sha256) && \
	  cp $(ECO_DIR)/src.inputs.sha256 $(ECO_DIR)/synth.inputs.sha256; \
	fi
	cat $(ECO_DIR)/synth/summary.txt

eco-patch:
	$(call stage_from,6_final.v)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_patch.py $(ECO_BASE)/6_final.v $(ECO_DIR)/synth/md_lane.v \
	  $(foreach lib,$(ECO_LIBS),--lib '$(lib)') --lib '$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib' \
	  --prove-scope u_ahb_regs. --inserted 'scan_out*' --prefix $(ECO_VARIANT) --out $(ECO_DIR)/patch \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E '^(endpoints|changed|round|cells)' $(ECO_DIR)/patch.log

# The synthesized netlist that the ECO layout carries: the base layout's
# synthesis with the same changed cones brought in by the same script, each
# proved as in eco-patch. Sign-off compares the ECO layout with it.
ECO_REFERENCE ?= $(ECO_DIR)/reference

eco-reference:
	test -f $(SYNTH_DIR)/md_lane.v || { echo "$(SYNTH_DIR)/md_lane.v is missing: make synth first"; exit 1; }
	rm -rf $(ECO_REFERENCE) && mkdir -p $(ECO_REFERENCE)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_patch.py $(SYNTH_DIR)/md_lane.v $(ECO_DIR)/synth/md_lane.v \
	  $(foreach lib,$(ECO_LIBS),--lib '$(lib)') --lib '$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib' \
	  --prove-scope u_ahb_regs. --inserted 'scan_out*' --prefix $(ECO_VARIANT) --direct-ports \
	  --out $(ECO_REFERENCE)/work --netlist $(ECO_REFERENCE)/md_lane.v \
	  > $(ECO_REFERENCE)/patch.log 2>&1 || { tail -20 $(ECO_REFERENCE)/patch.log; exit 1; }
	grep -E '^(endpoints|changed|round|cells|netlist)' $(ECO_REFERENCE)/patch.log

# The ECO layout (FLOW_VARIANT eco1) proved equal to the synthesized netlist
# that it carries, netlist against netlist. Its fault twin ties the data pin
# of hresp_q, which the ECO rebuilt, to 0 in a copy of that netlist, and
# passes only where eqcheck reports the difference (exit 1).
ECO_EQCHECK_WORK = $(realpath $(PROJECT_ROOT)/build)/eqcheck/$(FLOW_VARIANT)

eco-equivalence:
	mkdir -p $(ECO_EQCHECK_WORK)/reference_in
	cd $(FLOW_RESULTS) && NETLIST_STAGE=6_final NETLIST_FILE=$(ECO_EQCHECK_WORK)/6_final.noscan.v \
	  $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/write_netlist.tcl > $(ECO_EQCHECK_WORK)/write_netlist.6_final.log 2>&1 \
	  || { tail -5 $(ECO_EQCHECK_WORK)/write_netlist.6_final.log; exit 1; }
	cp $(ECO_REFERENCE)/md_lane.v $(ECO_EQCHECK_WORK)/reference_in/md_lane.v
	echo $(ECO_EQCHECK_WORK)/reference_in/md_lane.v > $(ECO_EQCHECK_WORK)/reference.f
	$(EQCHECK_ENV) $(PROJECT_ROOT)/tools/eqcheck.sh $(ECO_EQCHECK_WORK)/reference $(ECO_EQCHECK_WORK)/6_final.noscan.v \
	  "" $(ECO_EQCHECK_WORK)/reference.f scan

# The patched sources against the synthesized netlist that the ECO layout
# carries, without hints: the synthesis stages that eqcheck takes as hints
# belong to one build of one RTL, and this netlist is no such build.
eco-equivalence-sources:
	mkdir -p $(ECO_EQCHECK_WORK)/reference_in
	cp $(ECO_REFERENCE)/md_lane.v $(ECO_EQCHECK_WORK)/reference_in/md_lane.v
	$(EQCHECK_ENV) $(PROJECT_ROOT)/tools/eqcheck.sh $(ECO_EQCHECK_WORK)/sources $(ECO_EQCHECK_WORK)/reference_in/md_lane.v \
	  "" $(ECO_DIR)/synth/files.f

eco-equivalence-fault:
	test -f $(ECO_EQCHECK_WORK)/6_final.noscan.v || { echo "make eco-equivalence first"; exit 1; }
	mkdir -p $(ECO_EQCHECK_WORK)/fault_in
	$(PYTHON) $(PROJECT_ROOT)/scripts/netlist_fault.py $(ECO_REFERENCE)/md_lane.v $(ECO_EQCHECK_WORK)/fault_in/md_lane.v \
	  --instance u_ahb_regs.hresp_q --pin D --value 0
	echo $(ECO_EQCHECK_WORK)/fault_in/md_lane.v > $(ECO_EQCHECK_WORK)/fault.f
	$(EQCHECK_ENV) $(PROJECT_ROOT)/tools/eqcheck.sh $(ECO_EQCHECK_WORK)/fault $(ECO_EQCHECK_WORK)/6_final.noscan.v \
	  "" $(ECO_EQCHECK_WORK)/fault.f scan; status=$$?; \
	  if [ $$status = 1 ]; then echo "eco-equivalence-fault: the tied pin was found (eqcheck exit 1)"; \
	  else echo "eco-equivalence-fault: eqcheck exit $$status, where the difference must be found (exit 1)"; exit 1; fi

eco-stage:
	$(call stage_from,6_final.odb)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(LAYPNR_ENV) ECO_BASE=$(ECO_BASE) FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) \
	  ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_PREFIX=$(ECO_VARIANT) \
	  LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/tools/estimate_rules.tcl \
	  FILL_CELLS='$(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))' \
	  $(LAYPNR) -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -E '^eco (cells|fillers|summary)|^(Error|\[ERROR)' $(ECO_LOGS)/eco.log
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_BASE)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(FLOW_WORK)/reports/asap7/md_lane/main/outline.txt $(ECO_REPORTS)/outline.txt
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco: eco-synth eco-patch eco-stage eco-reference

# Power-recovery derivative: lp/rtl.patch applied after the patches of eco/,
# to a copy of its own, and that copy synthesized with the same script.
# Both are redone only when the content of what they are made from changes.
LP_DIR    ?= $(PROJECT_ROOT)/build/lp
LP_INPUTS  = cd $(PROJECT_ROOT) && find rtl tb model tests tools eco lp design.json -type f | LC_ALL=C sort | xargs sha256sum

.PHONY: lp-sources lp-synth
lp-sources:
	if $(LP_INPUTS) | cmp -s - $(LP_DIR)/src.inputs.sha256; then \
	  echo "lp-sources: $(LP_DIR)/src is up to date"; \
	else \
	  rm -rf $(LP_DIR)/src $(LP_DIR)/src.inputs.sha256 $(LP_DIR)/synth.inputs.sha256 && mkdir -p $(LP_DIR)/src && \
	  (cd $(PROJECT_ROOT) && cp -r rtl tb model tests tools $(LP_DIR)/src/) && \
	  for patch in $(PROJECT_ROOT)/eco/*.patch $(PROJECT_ROOT)/lp/rtl.patch; do \
	    patch -p1 -d $(LP_DIR)/src --no-backup-if-mismatch < $$patch > /dev/null || exit 1; \
	  done && \
	  $(LP_INPUTS) > $(LP_DIR)/src.inputs.sha256; \
	fi

lp-synth: lp-sources
	if cmp -s $(LP_DIR)/src.inputs.sha256 $(LP_DIR)/synth.inputs.sha256 && test -f $(LP_DIR)/synth/md_lane.v; then \
	  echo "lp-synth: $(LP_DIR)/synth is up to date"; \
	else \
	  mkdir -p $(LP_DIR)/synth && \
	  $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(DESIGN_JSON) $(LP_DIR)/src > $(LP_DIR)/synth/files.f && \
	  { NUM_CORES=$(NUM_CORES) gatesyn $(PROJECT_ROOT)/tools/synth.tcl $(LP_DIR)/synth $(LP_DIR)/synth/files.f \
	    > $(LP_DIR)/synth/synth.log 2>&1 || { tail -20 $(LP_DIR)/synth/synth.log; exit 1; }; } && \
	  (cd $(PROJECT_ROOT) && sha256sum $$(cat $(LP_DIR)/synth/files.f) > $(LP_DIR)/synth/sources.sha256) && \
	  cp $(LP_DIR)/src.inputs.sha256 $(LP_DIR)/synth.inputs.sha256; \
	fi
	cat $(LP_DIR)/synth/summary.txt

# hand-off views of the final layout
# Each Liberty view is written in a session of its own corner, since with both
# corners loaded the fast model took the slow clock-to-output. laypnr's own
# extraction came out about 10% above sign-off's in capacitance, so openroad
# extracts the SPEF as sign-off does. The SDC of each mode is read back in a
# plain sta session, which is what an integrator has.
HANDOFF_DIR      ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_RUN       = HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/flow/handoff.tcl
HANDOFF_OPENROAD  = HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) \
  -exit $(PROJECT_ROOT)/flow/handoff.tcl
SIGNOFF_TIMING   ?= $(PROJECT_ROOT)/build/signoff/md_lane/timing
HANDOFF_LYT       = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_BLACK_BOXES = fakeram7_128x64 fakeram_256x64 fakeram7_64x256
HANDOFF_STA       = HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_TIMING=$(SIGNOFF_TIMING) $(LAYPNR_ENV) \
  sta -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/handoff.tcl

handoff:
	$(call stage_from,6_final.odb)
	$(call stage_from,6_final.gds)
	rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR)/md_lane.* $(HANDOFF_DIR)/md_lane_*.lib
	mkdir -p $(HANDOFF_WORK)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/md_lane.gds
	HANDOFF_STEP=views $(HANDOFF_RUN) > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	grep -E '^netlist ' $(HANDOFF_WORK)/views.log
	$(PYTHON) $(PROJECT_ROOT)/scripts/gds_readback.py $(HANDOFF_DIR)/md_lane.gds $(HANDOFF_DIR)/md_lane.lef \
	  $(HANDOFF_LYT) $(HANDOFF_DIR)/md_lane.v $(addprefix --black-box ,$(HANDOFF_BLACK_BOXES))
	HANDOFF_STEP=spef $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/spef.log; exit 1; }
	grep -E '^spef ' $(HANDOFF_WORK)/spef.log
	for corner in slow fast; do \
	  HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/liberty_$$corner.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  HANDOFF_STEP=check HANDOFF_CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF_WORK)/check_$$corner.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|$$corner )|^Error" $(HANDOFF_WORK)/check_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done
	HANDOFF_STEP=compare $(HANDOFF_RUN) > $(HANDOFF_WORK)/compare.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|^Error' $(HANDOFF_WORK)/compare.log; exit $$status
	for mode in func shift; do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_RUN) > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  grep -E '^(reference|sdc) ' $(HANDOFF_WORK)/sdc_$$mode.log; \
	done
	for mode in func shift; do for corner in slow fast; do \
	  HANDOFF_STEP=sdc_check HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_STA) \
	    > $(HANDOFF_WORK)/sdc_check_$$mode.$$corner.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)|^Error' $(HANDOFF_WORK)/sdc_check_$$mode.$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done; done
	ls -l $(HANDOFF_DIR)

# the func SDC with one port's output delays dropped and one name misspelt,
# and the LEF with pin ec_last renamed against the GDS
.PHONY: handoff-fault
handoff-fault:
	test -f $(HANDOFF_DIR)/md_lane.lef || { echo "md_lane.lef is missing: make handoff first"; exit 1; }
	awk -f $(PROJECT_ROOT)/tests/cases/lef_pin_renamed.awk $(HANDOFF_DIR)/md_lane.lef > $(HANDOFF_WORK)/md_lane.renamed.lef
	! $(PYTHON) $(PROJECT_ROOT)/scripts/gds_readback.py $(HANDOFF_DIR)/md_lane.gds $(HANDOFF_WORK)/md_lane.renamed.lef \
	  $(HANDOFF_LYT) $(HANDOFF_DIR)/md_lane.v $(addprefix --black-box ,$(HANDOFF_BLACK_BOXES)) > $(HANDOFF_WORK)/gds_fault.log
	grep '^FAIL labels: 1 of 458 LEF pins .*: ec_lst' $(HANDOFF_WORK)/gds_fault.log
	test -f $(HANDOFF_DIR)/md_lane.func.sdc || { echo "md_lane.func.sdc is missing: make handoff first"; exit 1; }
	awk -f $(PROJECT_ROOT)/tests/cases/handoff_sdc_gaps.awk $(HANDOFF_DIR)/md_lane.func.sdc > $(HANDOFF_WORK)/md_lane.func.gaps.sdc
	! HANDOFF_STEP=sdc_check HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_WORK)/md_lane.func.gaps.sdc \
	  $(HANDOFF_STA) > $(HANDOFF_WORK)/sdc_check_fault.log 2>&1
	grep '^FAIL func slow unmatched' $(HANDOFF_WORK)/sdc_check_fault.log
	grep '^FAIL func slow ports: .*output ec_last' $(HANDOFF_WORK)/sdc_check_fault.log

# insertion delay, spread and port registers of both clock trees, one corner a session
clock-report:
	for corner in slow fast; do \
	  cd $(FLOW_RESULTS) && CLOCK_CORNER=$$corner $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/scripts/report_clocks.tcl \
	    > $(FLOW_LOGS)/report_clocks.$$corner.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|$$corner )|^Error" $(FLOW_LOGS)/report_clocks.$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# four buffers on one port register's clock pin put it over the window
clock-report-fault:
	cd $(FLOW_RESULTS) && ! CLOCK_CORNER=slow CLOCK_EDIT=$(PROJECT_ROOT)/tests/cases/clock_port_late.tcl \
	  $(LAYPNR_SCRIPT) $(PROJECT_ROOT)/scripts/report_clocks.tcl > $(FLOW_LOGS)/report_clocks.fault.log 2>&1
	grep '^FAIL slow clk port registers' $(FLOW_LOGS)/report_clocks.fault.log

# sign-off's worst 20 hold (FF) and setup (SS) endpoints as the flow's
# estimates and extraction see them
CORRELATION_TIMING ?= $(PROJECT_ROOT)/build/signoff/full/timing
CORRELATION_RC     ?= $(PROJECT_ROOT)/tools/estimate_rules.tcl
CORRELATION_OUT    ?= $(PROJECT_ROOT)/build/slack_correlation/$(FLOW_VARIANT)
slack-correlation:
	$(LAYPNR_ENV) LAYER_PARASITICS_FILE=$(CORRELATION_RC) SLACK_TIMER="$(LAYPNR) -threads $(NUM_CORES) -exit" \
	  $(PYTHON) $(PROJECT_ROOT)/scripts/slack_correlation.py $(CORRELATION_TIMING) $(FLOW_RESULTS) \
	  --out $(CORRELATION_OUT)
