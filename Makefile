PROJECT_DIR := $(CURDIR)
BUILD := $(PROJECT_DIR)/build/flow
SDC_DIR := $(BUILD)/sdc
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# the routers' results repeat only at the same thread count: the flow's stages run at NUM_CORES and
# the ECO rounds at ECO_CORES (records 22 and 23 ran both rounds at 12)
ECO_CORES ?= 12
LEVELS := pim_part cavally_pim

# the platform sets its own list, so the additions go on make's command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD) \
	PROJECT_DIR=$(PROJECT_DIR) SDC_DIR=$(SDC_DIR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"
results = $(BUILD)/results/asap7/$(1)/base
results_variant = $(BUILD)/results/asap7/$(1)/$(2)
logs = $(BUILD)/logs/asap7/$(1)/base
unmatched = "STA-[0-9]+\] [a-z ]+ '[^']*' not found|no valid objects"

.PHONY: all ci ci-flow ci-early check-fails signoff views clean-flow pim_part-abstract

all: cavally_pim-final

# flow constraints: the implementation mode of each level
$(SDC_DIR)/%.sdc: constraints/%/common.sdc constraints/%/boundary.sdc constraints/%/impl.sdc
	mkdir -p $(SDC_DIR)
	cat $^ > $@

# what a level's base run reads: its RTL, constraints and flow scripts, and for the top the partition's
# views and layout. The ECO rounds and the partition views run again at each call, so their scripts
# are left out, and so is this Makefile (its flow arguments: clean-flow starts afresh after a change
# there). The checkout is laid anew for each build, so the stages follow the content of these files,
# not their dates: where it changed, the level's base run is removed and built again, and where it
# did not, the run's files are dated after the checkout, in the order of the stages, so that the
# flow goes on from the last stage that it finished.
level_inputs = $(sort $(wildcard rtl/*.vh rtl/common/*.v rtl/$(if $(filter pim_part,$(1)),part,top)/*.v) \
	$(filter-out %/eco.sdc %/eco_shift.sdc %/views.sdc,$(wildcard constraints/$(1)/*.sdc)) \
	$(filter-out %/eco_edit.tcl,$(wildcard flow/$(1)/*)) \
	$(filter-out %/eco.tcl %/eco_route.tcl %/eco_mend.tcl %/write_views.tcl,$(wildcard flow/common/*)) scripts/escape_reference_pins.py) \
	$(if $(filter cavally_pim,$(1)),$(addprefix $(call results,pim_part)/,pim_part.lef pim_part_slow.lib pim_part_fast.lib 6_final.gds))

# an ECO round (FLOW_VARIANT $(2)): the edits and repair (flow/common/eco.tcl, with the target's
# ECO_ARGS) and the routing (flow/common/eco_route.tcl), each in a process of its own. An attempt whose
# router stops on a pin without access point adds the pin to 6_eco_blocked.txt and leaves
# 6_eco_retry; the round then starts again from its input, with the new cells beside the listed pins
# moved away. After a fourth such stop the round fails. Violations that its router leaves are routed
# again net by net (flow/common/eco_mend.tcl).
eco_round = rm -f $(call results_variant,$(1),$(2))/6_eco_blocked.txt $(call results_variant,$(1),$(2))/6_eco_retry; \
	for attempt in 1 2 3 4; do \
	  $(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco_$$attempt ECO_INPUT=6_eco_in \
	    ECO_BLOCKED_FILE=$(call results_variant,$(1),$(2))/6_eco_blocked.txt $(ECO_ARGS) || exit 1; \
	  python3 scripts/escape_reference_pins.py $(call results_variant,$(1),$(2))/6_eco_grt.sdc; \
	  $(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(2) run \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt || exit 1; \
	  [ -f $(call results_variant,$(1),$(2))/6_eco_retry ] || break; \
	done; \
	if [ -f $(call results_variant,$(1),$(2))/6_eco_retry ]; then \
	  echo "ECO: a pin without access point in 4 attempts: $$(cat $(call results_variant,$(1),$(2))/6_eco_blocked.txt)"; exit 1; \
	fi; \
	$(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(2) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_mend.tcl RUN_LOG_NAME_STEM=6_eco_mend || exit 1

# stages per level
define level_rules
.PHONY: $(1)-inputs $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco1 $(1)-eco $(1)-eco3 $(1)-timing $(1)-check
$(1)-inputs:
	mkdir -p $(BUILD)/stamps
	cat $$(call level_inputs,$(1)) > /dev/null || exit 1; \
	sum=$$$$(cat $$(call level_inputs,$(1)) | sha1sum | cut -d' ' -f1); \
	if [ "$$$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" != "$$$$sum" ]; then \
	  echo "$(1): inputs changed, the base run is built again"; \
	  for kind in results logs objects reports; do rm -rf $(BUILD)/$$$$kind/asap7/$(1)/base; done; \
	  echo $$$$sum > $(BUILD)/stamps/$(1); \
	else \
	  for kind in objects results; do \
	    [ ! -d $(BUILD)/$$$$kind/asap7/$(1)/base ] || find $(BUILD)/$$$$kind/asap7/$(1)/base -type f | sort | xargs -r touch; \
	  done; \
	fi
# OpenSTA's Verilog reader rejects the signed port declarations that Yosys writes for kept modules,
# and a netlist joins bits only, so the keyword is dropped before the netlist is read
$(1)-synth: $(SDC_DIR)/$(1).sdc | $(1)-inputs
	$$(call orfs,$(1)) $$(call results,$(1))/1_2_yosys.v
	! grep -q -E '^\s*(input|output|wire) signed ' $$(call results,$(1))/1_2_yosys.v || \
	  sed -i -E 's/^(\s*(input|output|wire)) signed /\1 /' $$(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1)) synth
$(1)-floorplan: $(1)-synth
	$$(call orfs,$(1)) floorplan
$(1)-place: $(1)-floorplan
	$$(call orfs,$(1)) place
	mkdir -p $(BUILD)/$(1)
	cp $$(call results,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb
# each stage writes its constraints with the register names of -reference_pin unescaped, which the
# next stage would not find, so they are escaped after each stage
$(1)-cts: $(1)-place
	$$(call orfs,$(1)) cts
	python3 scripts/escape_reference_pins.py $$(call results,$(1))/4_cts.sdc
$(1)-route: $(1)-cts
	$$(call orfs,$(1)) $$(call results,$(1))/5_1_grt.odb
	python3 scripts/escape_reference_pins.py $$(call results,$(1))/5_1_grt.sdc
	$$(call orfs,$(1)) route
$(1)-final: $(1)-route
	$$(call orfs,$(1)) finish
	python3 scripts/escape_reference_pins.py $$(call results,$(1))/6_final.sdc

# ECO rounds on a level's routed database: repair against the flow's extraction, routing again,
# then the flow's final report and GDS. Round one (FLOW_VARIANT eco1) starts from the flow's run and
# makes the level's own edits (flow/LEVEL/eco_edit.tcl) with its added constraints
# (constraints/LEVEL/eco.sdc); their new nets have no extraction while it repairs, so round two
# (FLOW_VARIANT eco) repairs again against the extraction of round one's routing, and round three
# (eco3, below) repairs what is left on round two's routed wires. Round one repairs with margins for what the placement estimate
# misses after routing: 40 ps of setup (record 22: endpoints that its repair took to +0.3 ps ended
# at -36.3 ps) and 20% of slew (347.7 ps where it took every pin to 320 ps), and it buffers every wire
# over 150 um, the length of least delay per um that the repair finds for the flow's wire RC (151 um;
# record 23's second round missed setup on a path of long wires between its buffers, with 117 nets
# in its layout that had a load over 150 um from the driver). Round two makes the level's edits 6 to 13
# where it has them (the top's cfg_clk regions and latest sample branch, its long links between
# units and scan inputs, and lockup latches on a tree's root) and repairs what the extraction shows, with no margin but the hold
# margin for SHIFT on paths into the partitions (constraints/LEVEL/eco_shift.sdc). It also routes
# again the nets that round one's repair swapped between a cell's pins (eco_swapped_nets.py), whose
# wires an ECO stage without the pin-net tracking of eco.tcl left on the old pins (record 23).
$(1)-eco1: ECO_ARGS = SETUP_SLACK_MARGIN=40 SLEW_MARGIN=20 ECO_MAX_WIRE_LENGTH=150 \
	ECO_SDC=$$(abspath $$(wildcard constraints/$(1)/eco.sdc)) ECO_EDIT_TCL=$$(abspath $$(wildcard flow/$(1)/eco_edit.tcl)) \
	ECO_EDIT_STEPS="1 2 3 4 5"
$(1)-eco1: $(1)-final
	mkdir -p $$(call results_variant,$(1),eco1)
	for ext in odb sdc spef; do cp $$(call results_variant,$(1),base)/6_final.$$$$ext $$(call results_variant,$(1),eco1)/6_eco_in.$$$$ext; done
	$$(call eco_round,$(1),eco1)
	python3 scripts/escape_reference_pins.py $$(call results_variant,$(1),eco1)/6_1_fill.sdc
	cp $$(call results_variant,$(1),eco1)/6_1_fill.sdc $$(call results_variant,$(1),eco1)/6_final.sdc
	$$(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco1 do-6_report do-gds
$(1)-eco: ECO_ARGS = SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=0 ECO_REROUTE_FILE=$$(call results_variant,$(1),eco)/swapped_nets.txt \
	ECO_SDC=$$(abspath $$(wildcard constraints/$(1)/eco_shift.sdc)) \
	ECO_EDIT_TCL=$$(abspath $$(wildcard flow/$(1)/eco_edit.tcl)) ECO_EDIT_STEPS="12 13 6 7 8 9 10 11"
$(1)-eco: $(1)-eco1
	mkdir -p $$(call results_variant,$(1),eco)
	for ext in odb sdc spef; do cp $$(call results_variant,$(1),eco1)/6_final.$$$$ext $$(call results_variant,$(1),eco)/6_eco_in.$$$$ext; done
	DB=$$(call results_variant,$(1),eco1)/6_eco_in.odb OUT=$$(call results_variant,$(1),eco)/pins_before.txt \
	  openroad -exit -no_init -threads 1 scripts/eco_pin_nets.tcl
	DB=$$(call results_variant,$(1),eco1)/6_final.odb OUT=$$(call results_variant,$(1),eco)/pins_after.txt \
	  openroad -exit -no_init -threads 1 scripts/eco_pin_nets.tcl
	python3 scripts/eco_swapped_nets.py $$(call results_variant,$(1),eco)/pins_before.txt \
	  $$(call results_variant,$(1),eco)/pins_after.txt > $$(call results_variant,$(1),eco)/swapped_nets.txt
	$$(call eco_round,$(1),eco)
	python3 scripts/escape_reference_pins.py $$(call results_variant,$(1),eco)/6_1_fill.sdc
	cp $$(call results_variant,$(1),eco)/6_1_fill.sdc $$(call results_variant,$(1),eco)/6_final.sdc
	$$(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco do-6_report do-gds
# Round three (FLOW_VARIANT eco3) makes the level's edit 14 where it has it (the top: the clock and
# scan-enable pins of the registers that edit 6 moved, to nearer nets) and repairs what is left on
# round two's routed layout against that layout's extraction, with round two's constraints. It keeps
# every wire that it does not change (ECO_KEEP_WIRES), so that only the changed nets and its new and
# resized cells' nets are routed again. Its margins, 10 ps of setup and 5 ps of hold, are for the
# placement estimate of those nets, which it repairs against before they are routed. Its result is
# the level's final one.
$(1)-eco3: ECO_ARGS = SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 ECO_KEEP_WIRES=1 \
	ECO_SDC=$$(abspath $$(wildcard constraints/$(1)/eco_shift.sdc)) \
	ECO_EDIT_TCL=$$(abspath $$(wildcard flow/$(1)/eco_edit.tcl)) ECO_EDIT_STEPS="14"
$(1)-eco3: $(1)-eco
	mkdir -p $$(call results_variant,$(1),eco3)
	for ext in odb sdc spef; do cp $$(call results_variant,$(1),eco)/6_final.$$$$ext $$(call results_variant,$(1),eco3)/6_eco_in.$$$$ext; done
	$$(call eco_round,$(1),eco3)
	python3 scripts/escape_reference_pins.py $$(call results_variant,$(1),eco3)/6_1_fill.sdc
	cp $$(call results_variant,$(1),eco3)/6_1_fill.sdc $$(call results_variant,$(1),eco3)/6_final.sdc
	$$(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco3 do-6_report do-gds

# setup and hold per mode, at the slow and fast corners, on the placed database unless DATABASE names
# another (PROPAGATED=1 once the tree is built)
$(1)-timing: DATABASE ?= $(BUILD)/$(1)/placed.odb
$(1)-timing:
	for mode in wide dual shift; do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_modes.tcl RUN_LOG_NAME_STEM=timing_$$$$mode \
	    DATABASE=$$(DATABASE) MODE=$$$$mode CONSTRAINTS=$(PROJECT_DIR)/constraints/$(1) \
	    REPORT=$(BUILD)/$(1)/timing_$$$$mode.txt PROPAGATED=$$(PROPAGATED) || exit 1; \
	done
	cat $(BUILD)/$(1)/timing_*.txt

# the flow's rules and the floorplan targets on a placed database (DATABASE, default the placed one)
$(1)-check: DATABASE ?= $(BUILD)/$(1)/placed.odb
$(1)-check:
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  DATABASE=$$(DATABASE) FLOW_SDC=$$(or $$(CHECK_SDC),$(SDC_DIR)/$(1).sdc)
	! grep -E $(unmatched) $$(call logs,$(1))/check_flow.log
	LEVEL=$(1) DATABASE=$$(DATABASE) CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top, from its database after the tree, one session a corner
PART_VIEW_SOURCE ?= 4_cts
PART_VIEW_CORNERS ?= slow fast typical
pim_part-abstract:
	for corner in $(PART_VIEW_CORNERS); do \
	  $(call orfs,pim_part) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    DATABASE=$(call results,pim_part)/$(PART_VIEW_SOURCE).odb CORNER=$$corner \
	    SPEF=$(if $(filter 6_final,$(PART_VIEW_SOURCE)),$(call results,pim_part)/6_final.spef) \
	    CONSTRAINTS=$(PROJECT_DIR)/constraints/pim_part || exit 1; \
	done

# CI: pim_part through global placement, its checks, and the early sign-off of both levels
# the keep-outs around the register files and the rails hold only for a legal placement, so CI goes on
# from global placement to the detailed one before the checks
ci-flow: $(SDC_DIR)/pim_part.sdc
	$(call orfs,pim_part) $(call results,pim_part)/3_place.odb
	! grep -E $(unmatched) $(call logs,pim_part)/[0-9]_*.log
	mkdir -p $(BUILD)/pim_part
	cp $(call results,pim_part)/3_place.odb $(BUILD)/pim_part/placed.odb
	$(MAKE) pim_part-check DATABASE=$(BUILD)/pim_part/placed.odb

# the top's early run reads its synthesized netlist, whose partitions are black boxes with their RTL's ports
ci-early: ci-flow $(SDC_DIR)/cavally_pim.sdc
	signoff run -j $(NUM_CORES) signoff/pim_part.toml --early $(BUILD)/pim_part/placed.odb
	$(call orfs,cavally_pim) $(call results,cavally_pim)/1_2_yosys.v
	! grep -q -E '^\s*(input|output|wire) signed ' $(call results,cavally_pim)/1_2_yosys.v || \
	  sed -i -E 's/^(\s*(input|output|wire)) signed /\1 /' $(call results,cavally_pim)/1_2_yosys.v
	signoff run -j $(NUM_CORES) signoff/cavally_pim.toml --early $(call results,cavally_pim)/1_2_yosys.v

ci:
	python3 -m pytest -q model/test_model.py
	sh tb/unit/run.sh
	sh scripts/reset_x.sh
	signoff run -j $(NUM_CORES) signoff/pim_part.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-part
	signoff run -j $(NUM_CORES) signoff/cavally_pim.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-top
	$(MAKE) ci-early
	scripts/scan_shift.sh pim_part $(BUILD)/pim_part/placed.odb
	$(MAKE) check-fails

# each own check must fail on a bad input; CI runs those that need no routed design, and the scan
# simulation's cases on the placed partition
check-fails:
	sh scripts/check_fails.sh
	PART_NETLIST=$(BUILD)/pim_part/placed.odb tb/scan/bad_inputs.sh cross_si swap_outputs tie_se missing_netlist

# the same for the checks that read routed designs, after make signoff
check-fails-layout:
	sh scripts/clock_figures.sh bad
	tb/scan/bad_inputs.sh
	sh scripts/partition_drop.sh bad
	BUILD_DIR=$(PROJECT_DIR)/build/mode_switch/bad THREADS=3 sh scripts/mode_switch.sh --bad $(call results,pim_part)/6_final.odb
	$(MAKE) views-check-fails

# own checks on the final layouts: scan shift through every chain, clock figures, flat timing, the
# SLVT share, the partitions' supply drop at the top's feed points and the mode switch on both levels'
# netlists
.PHONY: check-fails-layout own-checks
own-checks:
	status=0; \
	scripts/scan_shift.sh pim_part || status=1; \
	scripts/scan_shift.sh cavally_pim || status=1; \
	sh scripts/clock_figures.sh check || status=1; \
	sh scripts/partition_drop.sh check || status=1; \
	sh scripts/reset_x.sh || status=1; \
	BUILD_DIR=$(PROJECT_DIR)/build/mode_switch/pim_part THREADS=3 \
	  sh scripts/mode_switch.sh $(call results,pim_part)/6_final.odb || status=1; \
	BUILD_DIR=$(PROJECT_DIR)/build/mode_switch/cavally_pim THREADS=3 \
	  sh scripts/mode_switch.sh --top $(call results_variant,cavally_pim,eco3)/6_final.odb || status=1; \
	exit $$status

# every level from a clean build to GDS, then sign-off of each; a level that fails does not stop the
# rest, and the target fails at the end
signoff:
	$(MAKE) clean-flow
	status=0; \
	{ $(MAKE) pim_part-final && $(MAKE) pim_part-abstract PART_VIEW_SOURCE=6_final; } || status=1; \
	signoff run -j $(NUM_CORES) signoff/pim_part.toml || status=1; \
	$(MAKE) cavally_pim-eco3 || status=1; \
	signoff run -j $(NUM_CORES) signoff/cavally_pim.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# hand-off views of each level: the final layouts, then the views written and checked from them
views:
	$(MAKE) pim_part-final
	$(MAKE) pim_part-abstract PART_VIEW_SOURCE=6_final
	$(MAKE) cavally_pim-eco3
	$(MAKE) views-write
	$(MAKE) views-check

# views-write starts no flow run, so it can be run again on existing results (PART_FINAL, TOP_FINAL)
VIEWS ?= $(BUILD)/views
VIEW_LOGS ?= $(BUILD)/logs/views
VIEW_CORNERS := slow fast typical
PART_FINAL ?= $(call results,pim_part)
TOP_FINAL ?= $(call results_variant,cavally_pim,eco3)

# VIEWS/LEVEL holds the level's GDS, netlist, abstract LEF, and Liberty and SPEF per corner, and SDC
# per mode, and no other file. The kit has one set of extraction rules (rcx_patterns.rules, with a
# single model), so the three SPEF files of a level are each the flow's one extraction (6_final.spef)
# under the corner's name: the corners differ in the cells' Liberty, not in the wires' RC. The top's
# abstract and Liberty are written like the partition's, one session a corner, with the partition's
# Liberty of the same corner. The SDC of each mode is the committed files as the flow reads them,
# written out with the port budgets as numbers against a register's clock pin, so that it loads
# without the sign-off library; a fresh session checks that it times every path group as they do.
.PHONY: views-write views-check views-check-fails
views-write:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/pim_part $(VIEWS)/cavally_pim $(VIEW_LOGS)
	cp $(PART_FINAL)/6_final.gds $(VIEWS)/pim_part/pim_part.gds
	cp $(PART_FINAL)/6_final.v $(VIEWS)/pim_part/pim_part.v
	cp $(PART_FINAL)/pim_part.lef $(VIEWS)/pim_part/pim_part.lef
	cp $(TOP_FINAL)/6_final.gds $(VIEWS)/cavally_pim/cavally_pim.gds
	cp $(TOP_FINAL)/6_final.v $(VIEWS)/cavally_pim/cavally_pim.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(PART_FINAL)/pim_part_$$corner.lib $(VIEWS)/pim_part/pim_part_$$corner.lib || exit 1; \
	  cp $(PART_FINAL)/6_final.spef $(VIEWS)/pim_part/pim_part_$$corner.spef || exit 1; \
	  cp $(TOP_FINAL)/6_final.spef $(VIEWS)/cavally_pim/cavally_pim_$$corner.spef || exit 1; \
	  $(call orfs,cavally_pim) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RESULTS_DIR=$(abspath $(VIEWS))/cavally_pim LOG_DIR=$(abspath $(VIEW_LOGS)) PART_DIR=$(abspath $(PART_FINAL)) \
	    CORNER=$$corner DATABASE=$(abspath $(TOP_FINAL))/6_final.odb SPEF=$(abspath $(TOP_FINAL))/6_final.spef \
	    CONSTRAINTS=$(PROJECT_DIR)/constraints/cavally_pim \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $$(PART_DIR)/pim_part_typical.lib' \
	    || exit 1; \
	done
	VIEWS=$(VIEWS) LOGS=$(VIEW_LOGS) CORNERS="$(VIEW_CORNERS)" THREADS=$(NUM_CORES) sh scripts/views.sh write

views-check:
	VIEWS=$(VIEWS) LOGS=$(VIEW_LOGS) CORNERS="$(VIEW_CORNERS)" THREADS=$(NUM_CORES) sh scripts/views.sh check

# the checks of views-write and views-check on bad inputs, after views-write
views-check-fails:
	VIEWS=$(VIEWS) LOGS=$(VIEW_LOGS) CORNERS="$(VIEW_CORNERS)" THREADS=$(NUM_CORES) sh scripts/views.sh bad

clean-flow:
	rm -rf $(BUILD)

# global route of the placed database, for congestion
$(foreach level,$(LEVELS),$(level)-congestion):
	$(call orfs,$(@:-congestion=)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion DATABASE=$(BUILD)/$(@:-congestion=)/placed.odb REPORT=$(BUILD)/$(@:-congestion=)/congestion
	grep -A20 "Final congestion report" $(call logs,$(@:-congestion=))/congestion.log

# a picture of a level's database (DATABASE, default the placed one): macros, the units' cells in
# colour, and the pins; runs/pim_part_routed.png is this picture of the routed partition
PICTURE_DATABASE = $(or $(DATABASE),$(BUILD)/$(1)/placed.odb)
$(foreach level,$(LEVELS),$(level)-picture):
	DATABASE=$(call PICTURE_DATABASE,$(@:-picture=)) OUT=$(BUILD)/$(@:-picture=)/layout.txt \
	  openroad -exit -no_init flow/common/dump_layout.tcl
	IN=$(BUILD)/$(@:-picture=)/layout.txt OUT=$(BUILD)/$(@:-picture=)/layout.png WIDTH=700 HEIGHT=360 \
	  klayout -zz -r scripts/layout_picture.py
