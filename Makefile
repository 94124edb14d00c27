# md_lane: RTL, testbench, layout and sign-off

SIGNOFF_CONFIG := signoff/md_lane.toml
SIGNOFF_OUT    := build/signoff
PYTHON         ?= python3

.PHONY: all cases cases-check model-test bench lock early check-slvt check-slvt-fault scan-shift scan-shift-fault \
  reset-four-state reset-four-state-fault mutant-proofs mutant-proofs-fault mutant-proofs-open layout picture eco-picture signoff signoff-base signoff-eco reset-four-state-patched eco-cases-check \
  signoff-ci ci clean compact-layout signoff-compact ci-compact compact-early congestion-picture \
  lp-layout signoff-lp lp-bench gated-x-sim gated-x-sim-fault gated-x-sim-all \
  gated-proofs gated-proofs-fault reset-proofs reset-proofs-fault

all: layout

include tools/flow.mk

# reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# the committed cases are what the model writes now
cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check > /dev/null
	for dir in build/cases_check/*; do \
	  diff -r $$dir tests/cases/$$(basename $$dir) > /dev/null \
	    || { echo "tests/cases/$$(basename $$dir) differs from model/gen_cases.py output"; exit 1; }; \
	done

# testbench runs in the simulator
bench:
	tb/run_bench.sh

# sign-off
lock:
	signoff lock

# constraints and taps on the placed design, before routing
EARLY_STAGE ?= 3_3_place_gp
early:
	$(MAKE) def CHECK_STAGE=$(EARLY_STAGE)
	rm -rf $(SIGNOFF_OUT)/early_$(FLOW_VARIANT)_$(EARLY_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/$(EARLY_STAGE).def --out $(SIGNOFF_OUT)/early_$(FLOW_VARIANT)_$(EARLY_STAGE)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

# own checks on the final layout
check-slvt:
	$(PYTHON) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.v

check-slvt-fault:
	! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v

# scan shift through every chain of the final netlist
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_CHAINS) $(FLOW_RESULTS)/6_final.v --out build/scan_shift/$(FLOW_VARIANT)

# chain 7 one flop short, so its output arrives a shift early and inverted
SCAN_FAULT = build/scan_shift/$(FLOW_VARIANT)_fault
scan-shift-fault:
	mkdir -p build/scan_shift
	awk -f tests/cases/scan_chain_short.awk $(SCAN_CHAINS) > $(SCAN_FAULT)_chains.txt
	! $(PYTHON) scripts/scan_shift.py $(SCAN_FAULT)_chains.txt $(FLOW_RESULTS)/6_final.v --out $(SCAN_FAULT) \
	  > $(SCAN_FAULT).log
	grep '^FAIL chain 7 clock' $(SCAN_FAULT).log

# every output from unknown state through both resets, on the final netlist and on the RTL
reset-four-state:
	$(PYTHON) scripts/reset_four_state.py $(FLOW_RESULTS)/6_final.v --out build/reset_four_state/final
	$(PYTHON) scripts/reset_four_state.py --rtl --out build/reset_four_state/rtl

# the ec_valid flop of a small netlist has its reset tied off, so ec_valid stays unknown
reset-four-state-fault:
	mkdir -p build/reset_four_state
	! $(PYTHON) scripts/reset_four_state.py tests/cases/reset_untied.v --out build/reset_four_state/fault \
	  > build/reset_four_state/fault.log
	grep '^FAIL ec_valid ' build/reset_four_state/fault.log

# surviving mutants proved equal to the RTL (runs/mutant_proofs.rst)
MUTANT_PROOFS      := m099_loop_active m105_row_reset c105_intra_pred_row c105_rate_est_top
MUTANT_PROOF_FAULTS := m099_fault_m095 m105_fault_m003 c105_fault_request_mode
MUTANT_PROOFS_OPEN := m004_inv_xform m004_recon_gate m005_busy_level

mutant-proofs:
	$(PYTHON) formal/prove.py $(MUTANT_PROOFS)

# the same checks on mutants that the bench catches: each must fail
mutant-proofs-fault:
	$(PYTHON) formal/prove.py $(MUTANT_PROOF_FAULTS)

# the proofs that do not close; this target fails until they do
mutant-proofs-open:
	$(PYTHON) formal/prove.py $(MUTANT_PROOFS_OPEN)

# the register file's fabric reset rises only with an hclk edge, and the START
# outcome changes only as its acknowledge rises (formal/resets); each fault
# patch must fail its own proof
RESET_PROOFS  = build/reset_proofs
RESET_SOURCES ?= .

define reset_proof
	rm -rf $(RESET_PROOFS)/$(1)
	mkdir -p $(RESET_PROOFS)/$(1)/src/tb
	cp -r $(RESET_SOURCES)/rtl $(RESET_PROOFS)/$(1)/src/
	cp -r $(RESET_SOURCES)/tb/models $(RESET_PROOFS)/$(1)/src/tb/
	$(if $(2),cd $(RESET_PROOFS)/$(1)/src && patch -p1 -s < $(CURDIR)/$(2))
	cp formal/resets/* $(RESET_PROOFS)/$(1)/
endef

reset-proofs:
	$(call reset_proof,pass,)
	cd $(RESET_PROOFS)/pass && sby -f resets.sby > sby.log 2>&1 || { grep -h 'DONE\|failed assertion' sby.log; exit 1; }
	grep -h 'DONE' $(RESET_PROOFS)/pass/sby.log

reset-proofs-fault:
	$(call reset_proof,raw,tests/cases/fabric_reset_raw.patch)
	! (cd $(RESET_PROOFS)/raw && sby -f resets.sby fabric_reset > sby.log 2>&1)
	grep '\[resets_fabric_reset\] DONE (FAIL' $(RESET_PROOFS)/raw/sby.log
	$(call reset_proof,start,tests/cases/start_ok_core_reset.patch)
	! (cd $(RESET_PROOFS)/start && sby -f resets.sby start_outcome > sby.log 2>&1)
	grep '\[resets_start_outcome\] DONE (FAIL' $(RESET_PROOFS)/start/sby.log

# every stage from a clean checkout, in order
layout:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final

# Release 1.0 and then its ECO, and beside them the compact derivative and
# the power-recovery derivative (their output in build/signoff_compact.log and
# build/signoff_lp.log, printed after). Two sign-off runs side by side took
# more than the machine's 47 GB, so each takes a lock.
SIGNOFF_LOCK = flock $(CURDIR)/build/signoff.lock

signoff:
	$(MAKE) eco-synth
	$(MAKE) lp-synth
	{ $(MAKE) signoff-compact > build/signoff_compact.log 2>&1; echo $$? > build/signoff_compact.status; } & \
	  { $(MAKE) signoff-lp > build/signoff_lp.log 2>&1; echo $$? > build/signoff_lp.status; } & \
	  { $(MAKE) signoff-base && $(MAKE) signoff-eco; }; status=$$?; wait; \
	  echo "=== signoff-compact, run beside signoff-base and signoff-eco"; cat build/signoff_compact.log; \
	  echo "=== signoff-lp, run beside signoff-base and signoff-eco"; cat build/signoff_lp.log; \
	  test $$status -eq 0 && test "$$(cat build/signoff_compact.status)" = 0 && test "$$(cat build/signoff_lp.status)" = 0

signoff-base:
	@date -u +'layout started %F %T'
	$(MAKE) layout
	@date -u +'layout ended %F %T'
	$(MAKE) check-slvt check-slvt-fault check-floorplan CHECK_STAGE=3_place
	$(MAKE) check-floorplan-plan-fault CHECK_STAGE=3_place FAULT_PLAN=$(CURDIR)/flow/compact/plan.tcl
	$(MAKE) clock-report-fault clock-report
	$(MAKE) scan-shift-fault
	$(MAKE) scan-shift
	$(MAKE) reset-four-state-fault
	$(MAKE) reset-four-state
	$(MAKE) equivalence-final
	$(MAKE) mutant-proofs-fault
	$(MAKE) mutant-proofs
	$(MAKE) reset-proofs-fault
	$(MAKE) reset-proofs
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --release
	$(MAKE) handoff SIGNOFF_TIMING=$(CURDIR)/$(SIGNOFF_OUT)/md_lane/timing
	$(MAKE) handoff-fault

# the ECO on the final layout of release 1.0, its own checks on the ECO
# layout against the patched sources, and its sign-off. The ECO layout is
# proved equal to the synthesized netlist that it carries (eco-reference);
# the proof of the patched sources against that netlist can end undecided
# (runs/release_1_5.rst), so it runs beside the sign-off and the target
# fails at its end.
ECO_SIGNOFF_CONFIG := signoff/md_lane_eco1.toml
ECO_VARIANT        ?= eco1
ECO_FLOW            = FLOW_VARIANT=$(ECO_VARIANT)
ECO_SYNTH           = SYNTH_DIR=$(CURDIR)/build/eco/synth FILE_LIST=$(CURDIR)/build/eco/synth/files.f

signoff-eco:
	@date -u +'eco started %F %T'
	$(MAKE) eco
	@date -u +'eco ended %F %T'
	$(MAKE) eco-cases-check
	$(MAKE) check-slvt check-slvt-fault $(ECO_FLOW)
	$(MAKE) check-floorplan CHECK_STAGE=6_final $(ECO_FLOW)
	$(MAKE) clock-report-fault clock-report $(ECO_FLOW)
	$(MAKE) scan-shift-fault $(ECO_FLOW)
	$(MAKE) scan-shift $(ECO_FLOW)
	$(MAKE) reset-four-state-patched
	$(MAKE) eco-equivalence $(ECO_FLOW)
	$(MAKE) eco-equivalence-fault $(ECO_FLOW)
	{ $(MAKE) eco-equivalence-sources $(ECO_FLOW) > build/equivalence_eco1.log 2>&1; \
	  echo $$? > build/equivalence_eco1.status; } & \
	  $(SIGNOFF_LOCK) signoff run $(ECO_SIGNOFF_CONFIG) --release; status=$$?; wait; \
	  echo "=== eco-equivalence-sources, run beside the sign-off"; tail -n 4 build/equivalence_eco1.log; \
	  test $$status -eq 0
	$(MAKE) handoff $(ECO_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(ECO_VARIANT) \
	  SIGNOFF_TIMING=$(CURDIR)/$(SIGNOFF_OUT)/md_lane_eco1/timing
	$(MAKE) handoff-fault $(ECO_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(ECO_VARIANT)
	test "$$(cat build/equivalence_eco1.status)" = 0

# The compact derivative: release 1.1's design, synthesized as the ECO's
# sources are, laid out again by the full flow on a smaller outline, with its
# own settings file and plan values (flow/compact/) and build folder.
COMPACT_SIGNOFF_CONFIG := signoff/md_lane_compact.toml
COMPACT_VARIANT        := compact
COMPACT_FLOW            = FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_CONFIG=$(CURDIR)/flow/compact/config.mk \
  FLOW_PLAN=$(CURDIR)/flow/compact/plan.tcl $(ECO_SYNTH)

compact-layout:
	$(MAKE) eco-synth
	$(MAKE) netlist-in $(COMPACT_FLOW)
	$(MAKE) floorplan $(COMPACT_FLOW)
	$(MAKE) place $(COMPACT_FLOW)
	$(MAKE) cts $(COMPACT_FLOW)
	$(MAKE) route $(COMPACT_FLOW)
	$(MAKE) final $(COMPACT_FLOW)

signoff-compact:
	@date -u +'compact layout started %F %T'
	$(MAKE) compact-layout
	@date -u +'compact layout ended %F %T'
	$(MAKE) check-slvt check-slvt-fault $(COMPACT_FLOW)
	$(MAKE) check-floorplan check-floorplan-faults CHECK_STAGE=3_place $(COMPACT_FLOW)
	$(MAKE) check-floorplan-plan-fault CHECK_STAGE=3_place FAULT_PLAN= $(COMPACT_FLOW)
	$(MAKE) clock-report-fault clock-report $(COMPACT_FLOW)
	$(MAKE) scan-shift-fault $(COMPACT_FLOW)
	$(MAKE) scan-shift $(COMPACT_FLOW)
	$(MAKE) reset-four-state-patched PATCHED_VARIANT=$(COMPACT_VARIANT)
	$(MAKE) equivalence-final $(COMPACT_FLOW)
	$(SIGNOFF_LOCK) signoff run $(COMPACT_SIGNOFF_CONFIG) --release
	$(MAKE) handoff $(COMPACT_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(COMPACT_VARIANT) \
	  SIGNOFF_TIMING=$(CURDIR)/$(SIGNOFF_OUT)/md_lane_compact/timing
	$(MAKE) handoff-fault $(COMPACT_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(COMPACT_VARIANT)

# the compact derivative through global placement with its floorplan checks;
# its early sign-off (compact-early) takes about 7 minutes more, so CI leaves
# it to the full sign-off of signoff-compact
ci-compact:
	$(MAKE) eco-synth
	$(MAKE) ci-flow-netlist $(COMPACT_FLOW)

compact-early:
	$(MAKE) early $(COMPACT_FLOW) SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG)

# The power-recovery derivative: release 1.1's design with lp/rtl.patch on top,
# laid out by the full flow on release 1.2's outline, with its own settings
# file (flow/lp/) and build folder.
LP_SIGNOFF_CONFIG := signoff/md_lane_lp.toml
LP_VARIANT        ?= lp
LP_SYNTH           = SYNTH_DIR=$(CURDIR)/build/lp/synth FILE_LIST=$(CURDIR)/build/lp/synth/files.f
LP_FLOW            = FLOW_VARIANT=$(LP_VARIANT) FLOW_CONFIG=$(CURDIR)/flow/lp/config.mk \
  FLOW_PLAN=$(CURDIR)/flow/compact/plan.tcl $(LP_SYNTH)

lp-layout:
	$(MAKE) lp-synth
	$(MAKE) netlist-in $(LP_FLOW)
	$(MAKE) floorplan $(LP_FLOW)
	$(MAKE) place $(LP_FLOW)
	$(MAKE) cts $(LP_FLOW)
	$(MAKE) route $(LP_FLOW)
	$(MAKE) final $(LP_FLOW)

signoff-lp:
	@date -u +'lp layout started %F %T'
	$(MAKE) lp-layout
	@date -u +'lp layout ended %F %T'
	$(MAKE) check-slvt check-slvt-fault $(LP_FLOW)
	$(MAKE) check-floorplan check-floorplan-faults CHECK_STAGE=3_place $(LP_FLOW)
	$(MAKE) check-floorplan-plan-fault CHECK_STAGE=3_place FAULT_PLAN= $(LP_FLOW)
	$(MAKE) clock-report-fault clock-report $(LP_FLOW)
	$(MAKE) scan-shift-fault $(LP_FLOW)
	$(MAKE) scan-shift $(LP_FLOW)
	$(MAKE) reset-four-state-patched PATCHED_VARIANT=$(LP_VARIANT) PATCHED_SOURCES=build/lp/src
	$(MAKE) equivalence-final $(LP_FLOW)
	$(MAKE) lp-bench gated-x-sim-fault gated-x-sim
	$(MAKE) reset-proofs RESET_SOURCES=build/lp/src RESET_PROOFS=build/lp/reset_proofs
	$(MAKE) gated-proofs-fault
	-$(MAKE) gated-proofs
	-$(MAKE) gated-x-sim-all
	$(SIGNOFF_LOCK) signoff run $(LP_SIGNOFF_CONFIG) --release; echo $$? > build/signoff_lp_run.status
	$(PYTHON) scripts/power_breakdown.py $(FLOW_WORK)/results/asap7/md_lane/$(LP_VARIANT)/6_final.v \
	  $(SIGNOFF_OUT)/md_lane_lp/power/instances.tsv --units
	$(MAKE) handoff $(LP_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(LP_VARIANT) \
	  SIGNOFF_TIMING=$(CURDIR)/$(SIGNOFF_OUT)/md_lane_lp/timing
	$(MAKE) handoff-fault $(LP_FLOW) HANDOFF_DIR=$(CURDIR)/build/handoff_$(LP_VARIANT)
	test "$$(cat build/signoff_lp_run.status)" = 0

# the testbench on the power-patched RTL
lp-bench: lp-sources
	cd build/lp/src && BENCH_OUT=$(CURDIR)/build/lp/bench tb/run_bench.sh

# the bench's runs with every closed group of lp/gated_groups.tsv held at X
GATED_X_SIM = $(PYTHON) scripts/gated_x_sim.py --sources build/lp/src --groups lp/gated_groups.tsv
gated-x-sim: lp-sources
	$(GATED_X_SIM) --out build/gated_x_sim

# read_done taken from the held write enable: the bench passes, the X reaches
# the read gate; and the cost tree's third level gated a cycle early
gated-x-sim-fault: lp-sources
	! $(GATED_X_SIM) --out build/gated_x_sim_fault1 --patch tests/cases/gating/read_done_from_held_we.patch \
	  --no-isolate > build/gated_x_sim_fault1.log 2>&1
	grep -m 1 'the enable of u_read_gate is unknown' build/gated_x_sim_fault1.log
	! $(GATED_X_SIM) --out build/gated_x_sim_fault2 --patch tests/cases/gating/tree3_gate_early.patch \
	  --no-isolate > build/gated_x_sim_fault2.log 2>&1
	grep -m 1 '^FAIL test=workload' build/gated_x_sim_fault2.log

# the read and macro groups forced too, though they hold by function in both
# designs; this target fails until the bench reads none of them while held
# (signoff/pending), so signoff-lp prints it and goes on
gated-x-sim-all: lp-sources
	$(GATED_X_SIM) --all --out build/gated_x_sim_all

# for each gated group, the gated unit against the ungated one with only that
# group's gate acting (formal/gating/units.tsv gives the unit rules)
GATED_PROOFS = $(PYTHON) formal/gating/prove_gating.py --sources build/lp/src --ungated build/eco/src \
  --groups lp/gated_groups.tsv --jobs 4
gated-proofs: lp-sources eco-sources
	TMPDIR=/tmp $(GATED_PROOFS) --out build/gated_proofs

# a read gate opened a cycle early, read_done taken from the held write
# enable, and the cost tree's third level gated a cycle early: each proof
# must find the difference
gated-proofs-fault: lp-sources eco-sources
	! TMPDIR=/tmp $(GATED_PROOFS) --out build/gated_proofs_fault1 --group src0_read \
	  --patch tests/cases/gating/read_gate_early.patch > build/gated_proofs_fault1.log 2>&1
	grep '^FAIL src0_read .*counterexample' build/gated_proofs_fault1.log
	! TMPDIR=/tmp $(GATED_PROOFS) --out build/gated_proofs_fault2 --group pred_read \
	  --patch tests/cases/gating/read_done_from_held_we.patch > build/gated_proofs_fault2.log 2>&1
	grep '^FAIL pred_read .*counterexample' build/gated_proofs_fault2.log
	! TMPDIR=/tmp $(GATED_PROOFS) --out build/gated_proofs_fault3 --group cost_tree3 \
	  --patch tests/cases/gating/tree3_gate_early.patch > build/gated_proofs_fault3.log 2>&1
	grep '^FAIL cost_tree3 .*counterexample' build/gated_proofs_fault3.log

# the patched model's cases, the subword case among them, are the committed ones
eco-cases-check:
	rm -rf build/eco/cases_check
	$(PYTHON) build/eco/src/model/test_model.py
	$(PYTHON) build/eco/src/model/gen_cases.py --out build/eco/cases_check > /dev/null
	for dir in build/eco/cases_check/*; do \
	  diff -r $$dir tests/cases/$$(basename $$dir) > /dev/null \
	    || { echo "tests/cases/$$(basename $$dir) differs from the patched model's output"; exit 1; }; \
	done

# a layout of the patched sources (the ECO's or the compact derivative's)
PATCHED_VARIANT ?= $(ECO_VARIANT)
PATCHED_SOURCES ?= build/eco/src
reset-four-state-patched:
	$(PYTHON) scripts/reset_four_state.py $(FLOW_WORK)/results/asap7/md_lane/$(PATCHED_VARIANT)/6_final.v \
	  --out build/reset_four_state/$(PATCHED_VARIANT)
	$(PYTHON) scripts/reset_four_state.py --rtl --sources $(PATCHED_SOURCES) --out build/reset_four_state/$(PATCHED_VARIANT)_rtl

# the README's picture of the routed layout (the compact one: PICTURE=doc/images/md_lane_compact.png)
PICTURE ?= doc/images/md_lane_routed.png
picture:
	$(MAKE) placed-image CHECK_STAGE=6_final
	convert $(FLOW_REPORTS)/placed.png -resize 900x -colors 256 $(PICTURE)

# global-route congestion of a placed stage, drawn from the heat map's table
congestion-picture:
	$(MAKE) def CHECK_STAGE=$(CHECK_STAGE)
	cd $(FLOW_WORK)/results/asap7/md_lane/$(FLOW_VARIANT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  FLOW_RESULTS=$$PWD DEF_STAGE=$(CHECK_STAGE) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  HEATMAP_FILE=$(FLOW_WORK)/reports/asap7/md_lane/$(FLOW_VARIANT)/congestion_$(CHECK_STAGE).csv \
	  openroad -threads $(NUM_CORES) -gui -exit $(CURDIR)/flow/congestion_image.tcl \
	  > $(FLOW_WORK)/logs/asap7/md_lane/$(FLOW_VARIANT)/congestion_image.log 2>&1
	$(PYTHON) scripts/heatmap_image.py $(FLOW_WORK)/reports/asap7/md_lane/$(FLOW_VARIANT)/congestion_$(CHECK_STAGE).csv \
	  $(FLOW_WORK)/results/asap7/md_lane/$(FLOW_VARIANT)/$(CHECK_STAGE).def \
	  $(FLOW_WORK)/reports/asap7/md_lane/$(FLOW_VARIANT)/congestion_$(CHECK_STAGE).ppm
	convert $(FLOW_WORK)/reports/asap7/md_lane/$(FLOW_VARIANT)/congestion_$(CHECK_STAGE).ppm -resize 640x -colors 64 \
	  doc/images/md_lane_$(FLOW_VARIANT)_congestion.png

# the ECO's cells on the ECO layout
eco-picture:
	cd $(FLOW_WORK)/results/asap7/md_lane/$(ECO_VARIANT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  FLOW_RESULTS=$$PWD ECO_PREFIX=$(ECO_VARIANT) IMAGE_FILE=$(FLOW_WORK)/reports/asap7/md_lane/$(ECO_VARIANT)/eco.png \
	  openroad -gui -exit $(CURDIR)/flow/eco_image.tcl > $(FLOW_WORK)/logs/asap7/md_lane/$(ECO_VARIANT)/eco_image.log 2>&1
	convert $(FLOW_WORK)/reports/asap7/md_lane/$(ECO_VARIANT)/eco.png -resize 900x -colors 256 doc/images/md_lane_eco1.png

clean:
	rm -rf build/*
