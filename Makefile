# Dabola-FSA build: synthesis to GDS through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)

# Three levels: the main level (FLOW_VARIANT=base), release 1.0.2's chain on
# the flow platform's libraries; the ECO level (FLOW_VARIANT=eco), which starts
# from the main level's final database and reads the kit's current libraries;
# and the compact level (FLOW_VARIANT=compact), the main level's netlist in a
# smaller outline (flow/compact.mk), laid out on the kit's libraries
BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/fsa_chip/base
include flow/kit_libs.mk
FLOW_CONFIGS = flow/config.mk
SEALRING = $(WORK_HOME)/sealring.gds

ifeq ($(FLOW_VARIANT),eco)
LEVEL_LIBS = SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)" \
	TYP_LIB_FILES="$(KIT_TYP_LIBS)" LIB_FILES="$(KIT_TYP_LIBS)"
LEVEL_ROUTE = eco-route
LEVEL_GDS = keepout-gds
LEVEL_CONFIG = signoff/fsa_chip-eco.toml
LEVEL_OUT = build/signoff/eco
CHECKS = build/checks-eco
HANDOFF = $(CURDIR)/build/handoff-eco
CHECK_NETLIST = $(HANDOFF)/fsa_chip.v
CHECK_SPEF = $(HANDOFF)/fsa_chip_typ.spef
LEVEL_NETLIST = handoff-netlist
export CHECK_LIBRARIES = kit
READBACK_KEEPOUT = $(KEEPOUT_BOX)
# the read-back must reject release 1.0.2's GDS, which has fill in the keep-out
READBACK_KEEPOUT_CASE = $(BASE_RESULTS)/6_final.gds
else ifeq ($(FLOW_VARIANT),compact)
FLOW_CONFIGS = flow/config.mk flow/kit_libs.mk flow/compact.mk
SEALRING = $(WORK_HOME)/sealring-compact.gds
BONDPAD_LAYOUT = $(foreach view,lef gds cdl,$(WORK_HOME)/bondpad/fsa_bondpad_70x77.$(view))
LEVEL_BONDPAD = $(BONDPAD_LAYOUT) $(foreach view,lib v,$(WORK_HOME)/bondpad/fsa_bondpad_70x77.$(view))
FILL_OPTIONS = -rd poly_bar="1.1 3.1"
LEVEL_ROUTE = eco
LEVEL_GDS = keepout-gds
LEVEL_CONFIG = signoff/fsa_chip-compact.toml
LEVEL_OUT = build/signoff/compact
CHECKS = build/checks-compact
HANDOFF = $(CURDIR)/build/handoff-compact
CHECK_NETLIST = $(HANDOFF)/fsa_chip.v
CHECK_SPEF = $(HANDOFF)/fsa_chip_typ.spef
LEVEL_NETLIST = handoff-netlist
export CHECK_LIBRARIES = kit
READBACK_KEEPOUT = $(KEEPOUT_BOX)
# no release of this outline has fill in the keep-out: a copy of its own GDS
# with one fill square there (rule below)
READBACK_KEEPOUT_CASE = $(WORK_HOME)/bad_handoff_keepout.gds
else
LEVEL_GDS = gds
LEVEL_CONFIG = signoff/fsa_chip.toml
LEVEL_OUT = build/signoff/full
CHECKS = build/checks
HANDOFF = $(CURDIR)/build/handoff
CHECK_NETLIST = $(RESULTS)/6_final.v
CHECK_SPEF = $(RESULTS)/6_final.spef
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIGS)) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(LEVEL_LIBS)

MACRO_LIBS = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist, \
	$(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(WORK_HOME)/lib/$(macro)_$(corner).lib))

.PHONY: ci ci-function unit synth floorplan place cts grt route eco gds eco-route keepout-gds signoff-compact check-eco-kit-fails check-eco-unchanged check-eco-diode-fails check-pad-rules check-pad-rules-fails check-tm2-rules check-tm2-rules-fails check-keepout check-keepout-fails signoff-level handoff handoff-netlist handoff-ir handoff-readback check-handoff-readback-fails check-power-window-fails check-ir-lef-fails checks model ci-flow check-floorplan-fails check-place-fails maps cells signoff signoff-build clean-flow

# Stages run through flow/stage.sh, which reruns one only when the content
# of its inputs changes: the project files below, the flow configuration and
# the previous stage's stamp. The flow's own date checks then see the kept
# results as new, so a fresh checkout of an unchanged tree rebuilds nothing.
STAGE = flow/stage.sh $(RESULTS)
FLOW_COMMON = $(FLOW_CONFIGS) flow/layer_rc.tcl
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/abc_area.script flow/config.mk $(MACRO_LIBS)
SDC_INPUTS = $(RESULTS)/synth.stamp flow/flow.sdc $(sort $(wildcard constraints/*.tcl constraints/*.sdc))
FLOORPLAN_INPUTS = $(RESULTS)/sdc.stamp $(FLOW_COMMON) flow/pads.tcl flow/tracks.tcl flow/macros.tcl \
	flow/rows.tcl flow/pdn.tcl flow/pad_straps.tcl flow/scan_swap.tcl flow/fastroute.tcl $(BONDPAD_LAYOUT)
PLACE_INPUTS = $(RESULTS)/floorplan.stamp $(FLOW_COMMON) flow/global_place_post.tcl flow/tie_share.tcl \
	flow/scan_stitch.tcl flow/place_repair.tcl flow/place_checks.tcl
TREE_INPUTS = $(RESULTS)/place.stamp $(FLOW_COMMON)
CTS_INPUTS = $(RESULTS)/tree.stamp $(RESULTS)/cts.settings flow/cts.tcl flow/clock_leaves.tcl flow/clock_slew.tcl flow/clock_sinks.tcl flow/gate_skew.tcl
ROUTE_INPUTS = $(RESULTS)/cts.stamp $(FLOW_COMMON) flow/global_route_pre.tcl flow/route_layers.tcl \
	flow/ring_blockage.tcl flow/antennas.tcl flow/fastroute.tcl

# Synthesis, then its database with the constraints. The flow copies its SDC
# at synthesis, so a change of the constraints alone renews that copy and
# restarts the flow after synthesis. The compact level takes the main level's
# results as they are, in the flow's order, so that its netlist is the main
# level's by construction (the copy is compared after it is made).
SYNTH_RESULTS = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc
ifeq ($(FLOW_VARIANT),compact)
synth:
	$(MAKE) --no-print-directory FLOW_VARIANT=base synth
	$(STAGE) sdc "$(SYNTH_RESULTS)" "$(BASE_RESULTS)/synth.stamp $(BASE_RESULTS)/sdc.stamp" \
		sh -c 'for file in $(SYNTH_RESULTS); do cp $(BASE_RESULTS)/$$file $(RESULTS)/$$file && \
		cmp $(BASE_RESULTS)/$$file $(RESULTS)/$$file || exit 1; done'
else
synth: $(MACRO_LIBS)
	$(STAGE) synth "clock_period.txt 1_1_* 1_2_yosys.v" "$(SYNTH_INPUTS)" $(ORFS) $(RESULTS)/1_2_yosys.v
	$(STAGE) sdc "1_2_yosys.sdc 1_synth.*" "$(SDC_INPUTS)" \
		sh -c "cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) synth"
endif

floorplan: synth $(LEVEL_BONDPAD)
	$(STAGE) floorplan "2_*" "$(FLOORPLAN_INPUTS)" $(ORFS) floorplan

place: floorplan
	$(STAGE) place "3_*" "$(PLACE_INPUTS)" $(ORFS) place

# The tree builder, then the project's own clock step (SRAM branch, register
# tree delay, timing repair), which rewrites 4_cts.odb and 4_cts.sdc
# The clock-leaf switch may come from make's command line, which no input
# file shows, so its value is written to a file that the step's stamp reads.
CLOCK_LEAVES ?= $(shell awk '/^export CLOCK_LEAVES/ {print $$4}' flow/config.mk)
cts: place
	printf 'CLOCK_LEAVES=%s\n' '$(CLOCK_LEAVES)' > $(RESULTS)/cts.settings
	$(STAGE) tree "4_1_* 4_cts.sdc" "$(TREE_INPUTS)" $(ORFS) $(RESULTS)/4_1_cts.odb
	$(STAGE) cts "4_2_* 4_cts.odb" "$(CTS_INPUTS)" \
		sh -c "$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_2_cts && \
		cp $(RESULTS)/4_cts.sdc $(RESULTS)/4_2_cts.sdc && touch $(RESULTS)/4_cts.sdc"

# Global route on its own, so that a floorplan can be judged on it before
# the detailed route
grt: cts
	$(STAGE) grt "5_1_*" "$(ROUTE_INPUTS)" $(ORFS) $(RESULTS)/5_1_grt.odb

route: grt
	$(STAGE) route "5_2_* 5_3_* 5_route.*" "$(RESULTS)/grt.stamp" $(ORFS) route

# Timing ECO on the routed database in passes (flow/eco.tcl), each after an
# extraction in a session of its own (flow/eco_extract.tcl). The first pass
# reads the routed original, 5_3_fillcell.odb, and the last one's database
# takes the place of 5_route.odb before the finish step
# (flow/eco_passes.sh). Each pass mends what the wires of the one before it
# left. Both levels take four: the third pass's new wires and diodes left
# one net over its slew and capacitance limits on the compact level
# (compact3), and on the main level one net over the antenna ratio and one
# buffer over its capacitance limit with the diodes on its net (rel13).
# Where the last pass's new wires leave a net over the antenna ratio (rel14,
# one net at each level), up to two further passes follow; other misses of
# the last pass's wires are judged only by sign-off. The count goes into a
# file that the stage's stamp reads, as the clock-leaf switch does.
ECO_PASSES ?= 1 2 3 4
ECO_INPUTS = $(RESULTS)/route.stamp $(RESULTS)/eco.settings $(FLOW_COMMON) flow/eco_passes.sh flow/eco.tcl flow/antenna_diodes.tcl \
	flow/eco_extract.tcl flow/eco_input.tcl flow/clock_sinks.tcl flow/route_layers.tcl flow/flow.sdc \
	$(sort $(wildcard constraints/*.tcl))
eco: route
	printf 'ECO_PASSES=%s\n' '$(ECO_PASSES)' > $(RESULTS)/eco.settings
	$(STAGE) eco "5_4_* 5_route.*" "$(ECO_INPUTS)" flow/eco_passes.sh $(RESULTS) $(REPORTS) "$(ECO_PASSES)" $(ORFS)

# GDS: the flow's stream with the kit's seal ring, then density fill in the
# top cell. 6_1_merged.gds stays without fill; 6_final.gds is the chip. The
# flow remakes its stream on every call of its finish step (a phony
# prerequisite) and copies it over 6_final.gds, so the finish step runs only
# when the routed database or the seal ring changes in content, and the fill
# when the stream or its scripts do.
FILL_SCRIPTS = flow/fill.drc flow/merge_gds.py
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE = $(shell awk '/^export DIE_AREA/ {size = $$6} END {print size}' $(FLOW_CONFIGS))

$(SEALRING): $(FLOW_CONFIGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$@

# Bond pad of the compact level, drawn by flow/bondpad.py
$(WORK_HOME)/bondpad/fsa_bondpad_70x77.lef $(WORK_HOME)/bondpad/fsa_bondpad_70x77.gds \
$(WORK_HOME)/bondpad/fsa_bondpad_70x77.cdl $(WORK_HOME)/bondpad/fsa_bondpad_70x77.lib \
$(WORK_HOME)/bondpad/fsa_bondpad_70x77.v &: flow/bondpad.py
	klayout -b -r flow/bondpad.py -rd output_dir=$(WORK_HOME)/bondpad

gds: eco $(SEALRING)
	stamp=$$(cat $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SEALRING) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(RESULTS)/6_finish.done 2>/dev/null)" != "$$stamp" ] || [ ! -f $(RESULTS)/6_1_merged.gds ]; then \
	  $(ORFS) finish && echo $$stamp > $(RESULTS)/6_finish.done; fi
	stamp=$$(cat $(RESULTS)/6_1_merged.gds $(FILL_SCRIPTS) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(RESULTS)/6_2_fill.done 2>/dev/null)" != "$$stamp" ]; then \
	  klayout -b -r flow/fill.drc -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_2_fill.gds \
	    -rd threads=$(NUM_CORES) > $(LOGS)/6_2_fill.log 2>&1 && \
	  klayout -b -r flow/merge_gds.py -rd chip=$(RESULTS)/6_1_merged.gds -rd fill=$(RESULTS)/6_2_fill.gds \
	    -rd output=$(RESULTS)/6_final.gds >> $(LOGS)/6_2_fill.log 2>&1 && \
	  echo $$stamp > $(RESULTS)/6_2_fill.done; fi

# ECO level, with FLOW_VARIANT=eco. flow/eco_kit.tcl times the main level's
# final database on the kit's libraries, with sign-off's extraction. With
# no failing endpoint and no limit miss there (route17), the database is the
# ECO level's routed database as it stands. Otherwise the main level's ECO
# passes go on, numbered after its own, on the kit's libraries: rel13's main
# level left 4 setup endpoints (-0.048 ns) and 16 limit misses there. In a
# trial the first of them ended at -0.010 ns of setup and -0.076 ns of hold
# on its own new wires, which the next mends, so the level takes three,
# and further ones on the same terms as the main level (flow/eco_passes.sh),
# but for the hold margin (ECO_HOLD_MARGIN in flow/eco.tcl): they repair
# only the hold that fails, and so change only what fails, as the level's
# frozen goals ask.
ECO_LEVEL_PASSES = 5 6 7
ECO_LEVEL_HOLD_MARGIN = 0
ECO_LEVEL_INPUTS = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(FLOW_COMMON) flow/eco_kit.tcl \
	flow/eco_passes.sh flow/eco.tcl flow/eco_extract.tcl flow/eco_input.tcl flow/antenna_diodes.tcl flow/clock_sinks.tcl flow/route_layers.tcl \
	flow/flow.sdc $(sort $(wildcard constraints/*.tcl)) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(KIT_TYP_LIBS)
eco-route:
	[ "$(FLOW_VARIANT)" = eco ] || { echo "the ECO level needs FLOW_VARIANT=eco"; exit 1; }
	$(MAKE) --no-print-directory FLOW_VARIANT=base gds
	mkdir -p $(RESULTS)
	printf 'ECO_LEVEL_PASSES=%s\nECO_HOLD_MARGIN=%s\n' '$(ECO_LEVEL_PASSES)' '$(ECO_LEVEL_HOLD_MARGIN)' > $(RESULTS)/eco.settings
	$(STAGE) eco "5_4_* 5_route.*" "$(ECO_LEVEL_INPUTS) $(RESULTS)/eco.settings" sh -c \
		'cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_4_release.odb && cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_4_release.sdc && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_kit.tcl RUN_LOG_NAME_STEM=5_4_kit || exit 1; \
		failing=$$(cat $(RESULTS)/5_4_kit.failing); \
		if [ "$$failing" = 0 ]; then \
		  cp $(RESULTS)/5_4_release.odb $(RESULTS)/5_route.odb && cp $(RESULTS)/5_4_release.sdc $(RESULTS)/5_route.sdc; exit; fi; \
		echo "$$failing failing endpoints or limit misses on the kit libraries: ECO passes $(ECO_LEVEL_PASSES)"; \
		first=$(firstword $(ECO_LEVEL_PASSES)); \
		cp $(RESULTS)/5_4_release.odb $(RESULTS)/5_4_eco$$((first - 1)).odb && cp $(RESULTS)/5_4_release.sdc $(RESULTS)/5_4_eco$$((first - 1)).sdc; \
		flow/eco_passes.sh $(RESULTS) $(REPORTS) "$(ECO_LEVEL_PASSES)" $(ORFS) ECO_HOLD_MARGIN=$(ECO_LEVEL_HOLD_MARGIN)'

# The ECO level's database must be the release database itself when the
# first step finds no miss. Sign-off's frozen check stops on a start equal
# to the final layout, so this comparison stands in for it there (make
# checks runs it only then), and it must fail on another database (the main
# level's second ECO pass).
check-eco-unchanged:
	cmp $(BASE_RESULTS)/6_final.odb $(RESULTS)/6_final.odb
	@echo "the ECO level's final database equals the release database"
	! cmp -s $(BASE_RESULTS)/5_4_eco2.odb $(RESULTS)/6_final.odb
	@echo "the comparison rejected the main level's second ECO pass"

# The ECO level's first step must count failing endpoints on the release
# database when the core clock's setup uncertainty is raised by 0.25 ns,
# in results of their own
ECO_CASE_VARIANT = eco_kit_case
ECO_CASE = $(WORK_HOME)/results/ihp-sg13g2/fsa_chip/$(ECO_CASE_VARIANT)
check-eco-kit-fails:
	[ "$(FLOW_VARIANT)" = eco ] || { echo "the ECO level needs FLOW_VARIANT=eco"; exit 1; }
	rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_CASE)/5_4_release.odb && cp $(BASE_RESULTS)/6_final.sdc $(ECO_CASE)/5_4_release.sdc
	{ cat flow/flow.sdc; echo 'set_clock_uncertainty -setup 0.511 [get_clocks core_clk]'; } > $(ECO_CASE)/tight.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_CASE_VARIANT) FSA_SDC=$(ECO_CASE)/tight.sdc run RUN_SCRIPT=$(CURDIR)/flow/eco_kit.tcl \
		RUN_LOG_NAME_STEM=5_4_kit > $(WORK_HOME)/eco_kit_case.log 2>&1
	failing=$$(cat $(ECO_CASE)/5_4_kit.failing); [ "$$failing" -gt 0 ] || \
		{ echo "the first step found no failing endpoint under the raised uncertainty"; exit 1; }
	@echo "the ECO level's first step counted $$(cat $(ECO_CASE)/5_4_kit.failing) failing endpoints under the raised uncertainty"

# The kit's pad rules (its maximal deck, recommended rules on, and the main
# deck's pad and passivation tables) on the level's final GDS, on the ring
# outside the core only, since the maximal deck derives every layer of the
# whole chip before its first rule; 10 to 15 minutes and 6 GB, so outside
# make checks. The rules must fail on one pad with the platform's bond pad.
check-pad-rules:
	scripts/pad_rules.sh $(RESULTS)/6_final.gds fsa_chip "$(CORE_BOX)" $(CHECKS)/pad_rules

check-pad-rules-fails:
	tests/cases/pad_rules_case.sh $(WORK_HOME)/bad_pad_rules

# TopMetal2 wide-line space (the kit's recommended rule TM2.bR), which
# sign-off's run of the kit's deck leaves out, on the level's final GDS
# (signoff/tm2_wide_space.drc, which sign-off also runs as one of its own
# decks); in make checks. The rule must fail two 10 um lines 4.0 um apart
# and pass them 5.0 um apart (in CI).
check-tm2-rules:
	NUM_CORES=$(NUM_CORES) scripts/tm2_rules.sh $(RESULTS)/6_final.gds fsa_chip $(CHECKS)/tm2_rules

check-tm2-rules-fails:
	tests/cases/tm2_rules_case.sh $(WORK_HOME)/bad_tm2_rules

# The ECO passes' diode step must give every listed pin a diode on its net,
# with a listed cell resized and with the pass run again on its own output
# (before the fix, the second run stopped on a diode name already taken)
ECO_DIODE_CASE = tests/cases/eco_diode_case.tcl $(RESULTS)/5_3_fillcell.odb $(WORK_HOME)/eco_diode_case-$(FLOW_VARIANT)
check-eco-diode-fails:
	$(ECO_DIODE_CASE)

# The flow's finish and stream steps without their chain, then the fill,
# which leaves the keep-out empty below TopMetal2 (flow/fill_eco.drc)
KEEPOUT_BOX = $(shell awk '/^export CORE_AREA/ {x = $$6; y = $$7} /^export KEEPOUT_SIZE/ {k = $$4} \
	END {printf "%.2f %.2f %.2f %.2f", x - k, y - k, x, y}' $(FLOW_CONFIGS))
DIE_BOX = $(shell awk '/^export DIE_AREA/ {box = $$4 " " $$5 " " $$6 " " $$7} END {print box}' $(FLOW_CONFIGS))
CORE_BOX = $(shell awk '/^export CORE_AREA/ {box = $$4 " " $$5 " " $$6 " " $$7} END {print box}' $(FLOW_CONFIGS))
ECO_FILL_SCRIPTS = flow/fill_eco.drc flow/merge_gds.py
keepout-gds: $(LEVEL_ROUTE) $(SEALRING) $(LEVEL_BONDPAD)
	stamp=$$(cat $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SEALRING) $(BONDPAD_LAYOUT) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(RESULTS)/6_finish.done 2>/dev/null)" != "$$stamp" ] || [ ! -f $(RESULTS)/6_1_merged.gds ]; then \
	  $(ORFS) do-finish && $(ORFS) do-gds && echo $$stamp > $(RESULTS)/6_finish.done; fi
	stamp=$$({ cat $(RESULTS)/6_1_merged.gds $(ECO_FILL_SCRIPTS); echo '$(FILL_OPTIONS)'; } | sha1sum | cut -c1-40); \
	if [ "$$(cat $(RESULTS)/6_2_fill.done 2>/dev/null)" != "$$stamp" ]; then \
	  klayout -b -r flow/fill_eco.drc -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_2_fill.gds \
	    -rd keepout="$(KEEPOUT_BOX)" $(FILL_OPTIONS) -rd threads=$(NUM_CORES) > $(LOGS)/6_2_fill.log 2>&1 && \
	  klayout -b -r flow/merge_gds.py -rd chip=$(RESULTS)/6_1_merged.gds -rd fill=$(RESULTS)/6_2_fill.gds \
	    -rd output=$(RESULTS)/6_final.gds >> $(LOGS)/6_2_fill.log 2>&1 && \
	  echo $$stamp > $(RESULTS)/6_2_fill.done; fi

# The keep-out of the final GDS (scripts/keepout_gds.py): no drawn shape
# below TopMetal2 there, and at the ECO and compact levels, whose fill leaves
# it free, no fill either; in make checks. Its failing case draws one Metal2
# wire into the keep-out of a copy of the level's unfilled GDS.
KEEPOUT_FILL = $(if $(filter base,$(FLOW_VARIANT)),,-rd fill=none)
check-keepout:
	klayout -b -r scripts/keepout_gds.py -rd gds=$(RESULTS)/6_final.gds -rd keepout="$(KEEPOUT_BOX)" $(KEEPOUT_FILL)

check-keepout-fails:
	klayout -b -r tests/cases/keepout_wire.py -rd input=$(RESULTS)/6_1_merged.gds -rd keepout="$(KEEPOUT_BOX)" \
		-rd output=$(WORK_HOME)/bad_keepout_wire-$(FLOW_VARIANT).gds
	! klayout -b -r scripts/keepout_gds.py -rd gds=$(WORK_HOME)/bad_keepout_wire-$(FLOW_VARIANT).gds \
		-rd keepout="$(KEEPOUT_BOX)" > $(WORK_HOME)/bad_keepout_wire-$(FLOW_VARIANT).log 2>&1
	grep -q '^FAIL keepout: drawn shapes in the keep-out: 10/0 ' $(WORK_HOME)/bad_keepout_wire-$(FLOW_VARIANT).log
	@echo "the keep-out check rejected the Metal2 wire drawn into the keep-out"

# Hand-off views. Each Liberty view is written in a session of its own,
# because with both corners loaded the fast view takes the slow corner's
# clock to output times, and on that corner's SPEF of the hand-off
# (flow/handoff_lib.tcl). Each mode's SDC is written with the constraint
# scripts that it sources in place, so that it reads from any folder.
handoff: $(LEVEL_GDS) handoff-netlist handoff-ir
	for corner in slow fast; do \
	  $(ORFS) run CORNERS=$$corner HANDOFF_DIR=$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff_lib.tcl \
	    RUN_LOG_NAME_STEM=handoff_lib_$$corner || exit 1; done
	mkdir -p $(HANDOFF)/sdc
	cp $(RESULTS)/6_final.gds $(HANDOFF)/fsa_chip.gds
	cp $(RESULTS)/6_final.sdc $(HANDOFF)/sdc/fsa_chip_flow.sdc
	for mode in func shift bist; do \
	  awk '/^source constraints\// { file = $$2; print "# " file; \
	    while ((status = (getline line < file)) > 0) print line; if (status < 0) exit 1; close(file); next } \
	    { print }' \
	    constraints/$$mode.sdc > $(HANDOFF)/sdc/fsa_chip_$$mode.sdc && \
	  ! grep -n '^ *source ' $(HANDOFF)/sdc/fsa_chip_$$mode.sdc || exit 1; done

# Netlist with the antenna diodes, which the flow's 6_final.v leaves out
# while its SPEF runs through their pins, and the SPEF of every corner, from
# the final database in a session of its own (flow/handoff.tcl); again only
# when the database or the scripts change in content
HANDOFF_SCRIPTS = flow/handoff.tcl flow/layer_rc.tcl
HANDOFF_NETLIST = $(HANDOFF)/fsa_chip.v $(foreach corner,slow typ fast,$(HANDOFF)/fsa_chip_$(corner).spef)
handoff-netlist: $(LEVEL_GDS)
	mkdir -p $(HANDOFF)
	stamp=$$(cat $(RESULTS)/6_final.odb $(HANDOFF_SCRIPTS) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(RESULTS)/handoff_netlist.done 2>/dev/null)" != "$$stamp" ] || ! ls $(HANDOFF_NETLIST) > /dev/null 2>&1; then \
	  $(ORFS) run HANDOFF_DIR=$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_netlist && \
	  echo $$stamp > $(RESULTS)/handoff_netlist.done; fi

# IR maps per rail as make checks writes them (scripts/ir_maps.tcl), with a
# picture of each; the maps must be of the final database as it stands, by
# the content hash that the maps script writes beside them
handoff-ir: $(LEVEL_GDS)
	[ "$$(cat $(CHECKS)/ir/database.sha1 2>/dev/null)" = "$$(sha1sum < $(RESULTS)/6_final.odb | cut -c1-40)" ] || \
	  { echo "$(CHECKS)/ir holds no maps of the final database: run make checks"; exit 1; }
	for rail in VDD VSS; do \
	  [ -s $(CHECKS)/ir/$$rail.csv ] || { echo "$(CHECKS)/ir/$$rail.csv is missing"; exit 1; }; done
	mkdir -p $(HANDOFF)/ir
	for rail in VDD VSS; do \
	  cp $(CHECKS)/ir/$$rail.csv $(HANDOFF)/ir/fsa_chip_$$rail.csv && \
	  QT_QPA_PLATFORM=offscreen klayout -z -r scripts/ir_image.py -rd map=$(CHECKS)/ir/$$rail.csv -rd rail=$$rail \
	    -rd die=$(DIE_SIZE) -rd output=$(HANDOFF)/ir/fsa_chip_$$rail.png || exit 1; done

# Read-back of the hand-off views in other sessions and tools than the ones
# that wrote them, on the views, on four broken copies and on a GDS with fill
# in the keep-out
READBACK = READBACK_KEEPOUT="$(READBACK_KEEPOUT)" READBACK_DIE="$(DIE_BOX)" READBACK_CORE="$(CORE_BOX)" \
	scripts/handoff_readback.sh
handoff-readback:
	$(READBACK) $(HANDOFF)
	$(MAKE) --no-print-directory check-handoff-readback-fails

# The compact level's keep-out case: its own hand-off GDS with one fill
# square drawn in the keep-out
$(WORK_HOME)/bad_handoff_keepout.gds: $(HANDOFF)/fsa_chip.gds tests/cases/handoff_keepout_fill.py
	klayout -b -r tests/cases/handoff_keepout_fill.py -rd input=$< -rd keepout="$(READBACK_KEEPOUT)" -rd output=$@

check-handoff-readback-fails: $(READBACK_KEEPOUT_CASE)
	tests/cases/handoff_cases.sh $(HANDOFF) $(WORK_HOME)/bad_handoff
	! $(READBACK) $(WORK_HOME)/bad_handoff > $(WORK_HOME)/bad_handoff.log 2>&1
	for view in gds spef_slow sdc_func liberty_corners; do \
		grep -q "^FAIL $$view" $(WORK_HOME)/bad_handoff.log || { echo "missed $$view"; exit 1; }; done
	for view in netlist spef_typ spef_fast sdc_shift sdc_bist liberty_slow liberty_fast; do \
		grep -q "^PASS $$view" $(WORK_HOME)/bad_handoff.log || { echo "$$view failed on a good view"; exit 1; }; done
	if [ -n "$(READBACK_KEEPOUT)" ]; then \
	  ! klayout -b -r scripts/handoff_gds.py -rd gds=$(READBACK_KEEPOUT_CASE) -rd die="$(DIE_BOX)" \
	    -rd core="$(CORE_BOX)" -rd keepout="$(READBACK_KEEPOUT)" > $(WORK_HOME)/bad_handoff_keepout.log 2>&1 && \
	  grep -q "^FAIL gds: .*fill in the keep-out" $(WORK_HOME)/bad_handoff_keepout.log || \
	  { echo "missed the fill in the keep-out of $(READBACK_KEEPOUT_CASE)"; exit 1; }; fi
	@echo "hand-off read-back rejected the broken views"

# Run-time copies of the platform's SRAM views with A_DOUT's max capacitance in pF
$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

model:
	$(MAKE) -C model


# CI: placement (the flow stops on unconstrained endpoints, unmatched SDC
# names, illegal placement or open supplies), the floorplan check on the
# placed database with the level's settings, and the early sign-off
ci-flow: place
	CHECK_CONFIG="$(FLOW_CONFIGS)" CHECK_DB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit \
		-threads $(NUM_CORES) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-fails
	signoff run $(LEVEL_CONFIG) --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/signoff-early-$(FLOW_VARIANT)

# The floorplan check must reject a placed database broken six ways, and one
# whose macro stack breaks every band, the spine and the spare banks' places
BAD_FLOORPLAN = $(WORK_HOME)/bad_floorplan-$(FLOW_VARIANT)
BAD_STACK = $(WORK_HOME)/bad_stack-$(FLOW_VARIANT)
check-floorplan-fails:
	CHECK_GOOD_DB=$(RESULTS)/3_place.odb CHECK_DB=$(BAD_FLOORPLAN).odb KEEPOUT_SIZE=400 \
		openroad -no_init -no_splash -exit tests/cases/bad_floorplan.tcl > $(BAD_FLOORPLAN).log 2>&1
	! CHECK_CONFIG="$(FLOW_CONFIGS)" CHECK_DB=$(BAD_FLOORPLAN).odb openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(BAD_FLOORPLAN)_check.log 2>&1
	for check in macro_orientation macro_keepout cells_keepout keepout_routing_blockage scan_chains utilization; do \
		grep -q "^FAIL $$check:" $(BAD_FLOORPLAN)_check.log || { echo "missed $$check"; exit 1; }; done
	CHECK_GOOD_DB=$(RESULTS)/3_place.odb CHECK_DB=$(BAD_STACK).odb KEEPOUT_SIZE=400 MACRO_PLACE_HALO="20 20" \
		openroad -no_init -no_splash -exit tests/cases/bad_stack.tcl > $(BAD_STACK).log 2>&1
	! CHECK_CONFIG="$(FLOW_CONFIGS)" CHECK_DB=$(BAD_STACK).odb openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(BAD_STACK)_check.log 2>&1
	for check in south_band channel_c1 hub channel_c2 stack_height spine_tracks spare_banks; do \
		grep -q "^FAIL $$check:" $(BAD_STACK)_check.log || { echo "missed $$check"; exit 1; }; done
	@echo "floorplan check rejected the broken databases"

# Continuous integration: the bench and the design through sign-off's eyes,
# the unit benches, then the flow through placement with its checks
ci: ci-function unit
	$(MAKE) --no-print-directory check-tm2-rules-fails
	$(MAKE) --no-print-directory FLOW_VARIANT=base ci-flow
	$(MAKE) --no-print-directory FLOW_VARIANT=compact ci-flow
	$(MAKE) --no-print-directory check-place-fails

ci-function:
	signoff validate signoff/fsa_chip-eco.toml
	signoff validate signoff/fsa_chip-compact.toml
	signoff run signoff/fsa_chip.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function

unit:
	tests/unit/run.sh

# The placement checks must stop on a database and constraints broken four ways
check-place-fails:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_placement.tcl RUN_LOG_NAME_STEM=bad_placement \
		> $(WORK_HOME)/bad_placement.log 2>&1
	for miss in "SDC names match nothing" "unconstrained endpoints" "overlap" "supply pins on no net"; do \
		grep -q "FLW-0501.*$$miss" $(WORK_HOME)/bad_placement.log || { echo "missed $$miss"; exit 1; }; done
	@echo "placement checks stopped on the broken database"

# Placement picture and RUDY congestion map of the placed database
maps: place
	MAPS_DB=$(RESULTS)/3_place.odb MAPS_PREFIX=$(REPORTS)/place ROUTING_LAYER_ADJUSTMENT=0.3 \
		openroad -no_init -no_splash -exit flow/maps.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_image.py -rd maps=$(REPORTS)/place

# Cell counts per unit: a synthesis that keeps the hierarchy, beside the flow's
cells: synth
	$(MAKE) --no-print-directory synth WORK_HOME=$(CURDIR)/build/flow-hier SYNTH_HIERARCHICAL=1
	python3 flow/unit_cells.py build/flow-hier/reports/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)/synth_stat.txt \
		$(WORK_HOME)/reports/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)/synth_stat.txt

# Failing-input cases of the IR maps and of the power ratio's window cut,
# run in make checks and by their own targets below
IR_LEF_CASE = tests/cases/ir_lef_case.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
	$(CHECKS)/power/virus.saif $(WORK_HOME)/bad_ir_lef
POWER_WINDOW_CASE = tests/cases/power_window_case.sh $(CHECK_NETLIST) $(CHECK_SPEF) \
	$(CHECKS)/power $(WORK_HOME)/bad_power_window

# The project's own checks on the final results; every one runs, and the
# target fails if any of them does
UTILIZATION_TARGET = $(shell awk '/^export CORE_UTILIZATION_TARGET/ {target = $$4} END {print target}' $(FLOW_CONFIGS))
checks:
	mkdir -p $(CHECKS)
	failed=""; \
	scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECKS)/scan > $(CHECKS)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	scripts/xprop_sim.sh $(CHECK_NETLIST) $(CHECKS)/xprop > $(CHECKS)/xprop_sim.log 2>&1 || failed="$$failed xprop_sim"; \
	scripts/power_ratio.sh $(CHECK_NETLIST) $(CHECK_SPEF) $(CHECKS)/power > $(CHECKS)/power_ratio.log 2>&1 || failed="$$failed power_ratio"; \
	scripts/utilization.tcl $(RESULTS)/6_final.odb $(UTILIZATION_TARGET) > $(CHECKS)/utilization.log 2>&1 || failed="$$failed utilization"; \
	scripts/clock_skew.tcl $(RESULTS)/6_final.odb constraints/func.sdc $(RESULTS)/6_final.spef slow $(CHECKS)/clock > $(CHECKS)/clock_skew.log 2>&1 || failed="$$failed clock_skew"; \
	scripts/ir_maps.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(CHECKS)/power/virus.saif $(CHECKS)/ir > $(CHECKS)/ir_maps.log 2>&1 || failed="$$failed ir_maps"; \
	$(IR_LEF_CASE) > $(CHECKS)/ir_lef_case.log 2>&1 || failed="$$failed ir_lef_case"; \
	$(POWER_WINDOW_CASE) > $(CHECKS)/power_window_case.log 2>&1 || failed="$$failed power_window_case"; \
	$(MAKE) --no-print-directory check-keepout > $(CHECKS)/keepout.log 2>&1 || failed="$$failed keepout"; \
	$(MAKE) --no-print-directory check-keepout-fails > $(CHECKS)/keepout_case.log 2>&1 || failed="$$failed keepout_case"; \
	$(MAKE) --no-print-directory check-tm2-rules > $(CHECKS)/tm2_rules.log 2>&1 || failed="$$failed tm2_rules"; \
	if [ "$(FLOW_VARIANT)" = compact ]; then \
	  $(ECO_DIODE_CASE) > $(CHECKS)/eco_diode_case.log 2>&1 || failed="$$failed eco_diode_case"; fi; \
	if [ "$(FLOW_VARIANT)" = eco ]; then \
	  $(MAKE) --no-print-directory check-eco-kit-fails > $(CHECKS)/eco_kit_case.log 2>&1 || failed="$$failed eco_kit_case"; \
	  kit_failing=$$(cat $(RESULTS)/5_4_kit.failing) || failed="$$failed eco_kit_count"; \
	  if [ "$$kit_failing" = 0 ]; then \
	    $(MAKE) --no-print-directory check-eco-unchanged > $(CHECKS)/eco_unchanged.log 2>&1 || failed="$$failed eco_unchanged"; fi; fi; \
	tail -n 2 $(CHECKS)/*.log; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# The IR maps must stop on a technology LEF that lacks a layer's resistance
# or gives one that is not a number; run after make checks (which runs it too)
check-ir-lef-fails:
	$(IR_LEF_CASE)

# The power ratio's window cut must stop on a SAIF that it cannot cut (a net
# at 0 for less time than passed before the window); run after make checks
check-power-window-fails:
	$(POWER_WINDOW_CASE)

# Outside CI: rebuild every level from synthesis to GDS, then at each level
# sign-off (which writes its figures to runs/signoff.csv) and the project's
# checks side by side. The ECO level is built while the main level's
# sign-off runs, and judged after it; the compact level follows. Every step
# runs to the end, so one run gives every result; sign-off's own output is
# in build/signoff/full.log, eco.log and compact.log. signoff-build does the
# same on the build as it stands, redoing only the stages whose inputs
# changed, and signoff-compact rebuilds and judges the compact level alone.
signoff:
	$(MAKE) --no-print-directory clean-flow FLOW_VARIANT=base
	$(MAKE) --no-print-directory clean-flow FLOW_VARIANT=eco
	$(MAKE) --no-print-directory clean-flow FLOW_VARIANT=compact
	$(MAKE) --no-print-directory signoff-build

signoff-compact:
	$(MAKE) --no-print-directory clean-flow FLOW_VARIANT=compact
	$(MAKE) --no-print-directory FLOW_VARIANT=compact signoff-level

signoff-build:
	$(MAKE) --no-print-directory FLOW_VARIANT=base gds
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory FLOW_VARIANT=base signoff-level > build/signoff/base-level.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory FLOW_VARIANT=eco keepout-gds handoff-netlist || status=1; \
	wait $$main || status=1; \
	tail -n 60 build/signoff/base-level.log; \
	$(MAKE) --no-print-directory FLOW_VARIANT=eco signoff-level || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=compact signoff-level || status=1; \
	exit $$status

# One level: sign-off and the project's checks on its final results; the
# ECO level's checks read the netlist that it hands off
signoff-level: $(LEVEL_GDS) $(LEVEL_NETLIST)
	mkdir -p build/signoff
	status=0; \
	signoff run $(LEVEL_CONFIG) -j $(NUM_CORES) --record --out $(LEVEL_OUT) \
	  > $(LEVEL_OUT).log 2>&1 & judge=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$judge || status=1; \
	tail -n 40 $(LEVEL_OUT).log; \
	exit $$status

clean-flow:
	rm -f $(SEALRING) $(LEVEL_BONDPAD)
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/ihp-sg13g2/fsa_chip/$(FLOW_VARIANT)
