# Moonwort-CPR build, one level at a time (make place LEVEL=cpr_part)

LEVEL ?= cpr_part
NUM_CORES ?= 6
TEST_PHASES ?=
FLOW_HOME ?= /opt/orfs/flow

# A trial at another test-phase count builds in a folder of its own
BUILD_DIR := build/$(LEVEL)$(if $(TEST_PHASES),_p$(TEST_PHASES))
WORK_HOME := $(abspath $(BUILD_DIR))/orfs
VERILOG_TOP_PARAMS := $(if $(TEST_PHASES),TEST_PHASES $(TEST_PHASES))

PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include flow/$(LEVEL)/config.mk
include tools/flow.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:

STAMPS = $(BUILD_DIR)/stamps
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
PLACED = $(BUILD_DIR)/place
SDC_HELPER_DIR = /opt/signoff
MODE_SDC_FILES = $(wildcard $(dir $(SDC_FILE))$(DESIGN_NAME).*.sdc)

# Slow-corner Liberty, main flavor first and macros last, for synthesis and
# for the scripts that time the layout
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
SLOW_CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
SYNTH_LIB_FILES = $(SLOW_CELL_LIBS) $(ADDITIONAL_LIBS)
SYNTH_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)
SYNTH_LEAK_PRICE = 0.15

# A stamp holds the hash of a stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage runs again on new content and not
# on a new file time.
define refresh-stamp
	@test -f "$(SDC_FILE)" || { echo "No constraints: SDC_FILE '$(SDC_FILE)'"; exit 1; }
	mkdir -p $(@D)
	{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.next
	if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

define log-time
	echo "$(1) $$((SECONDS - start)) s" >> $(BUILD_DIR)/stage_times.txt
endef

.PHONY: all synth floorplan place equivalence check-floorplan image clean FORCE
all: place

# Synthesis
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

$(STAMPS)/synth.sha: FORCE
	$(call refresh-stamp,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_TOOL_FILES) $(SYNTH_LIB_FILES), \
	  "$(DESIGN_NAME) $(VERILOG_TOP_PARAMS) $(DONT_USE_CELLS) $(SYNTH_LEAK_PRICE) $$($(SYNTH_VERSION))")

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	start=$$SECONDS
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run-synthesis,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/summary.txt
	$(call log-time,synth)

synth: $(SYNTH_NETLIST)

# Floorplan: macros, pins, scan flops, taps and the power grid
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) $(wildcard flow/$(LEVEL)/*) \
  flow/common/scan_flops.tcl flow/common/write_def.tcl

$(STAMPS)/floorplan.sha: FORCE $(SYNTH_NETLIST)
	$(call refresh-stamp,$(FLOORPLAN_INPUTS),"$(DONT_USE_CELLS) $$($(PNR_VERSION))")

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	start=$$SECONDS
	rm -rf $(WORK_HOME) $(PLACED) && mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(BUILD_DIR)/floorplan.def \
	  $(PNR_SCRIPT) flow/common/write_def.tcl > $(BUILD_DIR)/floorplan_def.log 2>&1
	$(call log-time,floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, then timing, the placed views and the checks that stop
# the flow
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(MODE_SDC_FILES) flow/common/place_views.tcl flow/common/place_mode.tcl

$(STAMPS)/place.sha: FORCE $(RESULTS)/2_floorplan.odb
	$(call refresh-stamp,$(PLACE_INPUTS),"$$($(PNR_VERSION))")

$(PLACED)/checks.txt: $(STAMPS)/place.sha
	start=$$SECONDS
	rm -rf $(PLACED) && mkdir -p $(PLACED)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(call log-time,place)
	start=$$SECONDS
	export PLACED_ODB=$(RESULTS)/3_4_place_resized.odb PLACED_DIR=$(PLACED) PLATFORM_DIR=$(PLATFORM_DIR)
	export DESIGN_NAME=$(DESIGN_NAME) LIBERTY_FILES='$(SYNTH_LIB_FILES)'
	$(PNR_SCRIPT) flow/common/place_views.tcl > $(PLACED)/views.log 2>&1 \
	  || { grep -h '^FAIL\|ERROR\|Error' $(PLACED)/views.log || tail -5 $(PLACED)/views.log; exit 1; }
	status=0
	for sdc in $(SDC_FILE) $(MODE_SDC_FILES); do
	  mode=$$(basename $$sdc .sdc); mode=$${mode#$(DESIGN_NAME)}; mode=$${mode#.}
	  MODE=$${mode:-flow} MODE_SDC=$$sdc $(PNR_SCRIPT) flow/common/place_mode.tcl > $(PLACED)/mode_$${mode:-flow}.log 2>&1 \
	    || { grep -h '^FAIL\|ERROR\|Error' $(PLACED)/mode_$${mode:-flow}.log || tail -5 $(PLACED)/mode_$${mode:-flow}.log; status=1; }
	done
	grep -h '^PASS\|^FAIL' $(PLACED)/*.log > $(PLACED)/checks.next
	cat $(PLACED)/area.txt
	for report in $(PLACED)/timing_*.txt; do echo "$$report"; head -3 $$report; done
	$(call log-time,place-checks)
	test $$status -eq 0
	mv $(PLACED)/checks.next $@

place: $(PLACED)/checks.txt

# Equivalence of the placed netlist with the RTL, scan held off
EQ_CLOCKS ?= clk
EQ_CONSTANTS ?= scan_en:0
EQ_REMOVED_OUTPUTS ?= scan_out
EQ_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL
EQ_BUDGET_S ?= 900

EQ_DIR = $(BUILD_DIR)/equivalence
EQ_INPUTS = $(PLACED)/$(DESIGN_NAME).v $(VERILOG_FILES) $(SYNTH_LIB_FILES) $(EQ_TOOL_FILES)

$(STAMPS)/equivalence.sha: FORCE $(PLACED)/checks.txt
	$(call refresh-stamp,$(EQ_INPUTS),"$(EQ_CLOCKS) $(EQ_CONSTANTS) $(EQ_REMOVED_OUTPUTS) $(EQ_IGNORED_CELLS) $(EQ_BUDGET_S) $$($(EQ_VERSION))")

$(EQ_DIR)/passed: $(STAMPS)/equivalence.sha
	start=$$SECONDS
	rm -f $@
	$(call run-equivalence,$(PLACED)/$(DESIGN_NAME).v,$(EQ_DIR))
	$(call log-time,equivalence)
	touch $@

equivalence: $(EQ_DIR)/passed

# Floorplan and scan targets held against the placed design
FLOORPLAN_SETTINGS = CORE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

check-floorplan: $(PLACED)/checks.txt
	start=$$SECONDS
	python3 scripts/check_floorplan.py --level $(LEVEL) \
	  --def $(PLACED)/$(DESIGN_NAME).def --floorplan-def $(BUILD_DIR)/floorplan.def \
	  --lef $(SYNTH_LEF_FILES) \
	  $(foreach name,$(FLOORPLAN_SETTINGS),--setting '$(name)=$(strip $($(name)))') \
	  --synthesized-flops $$(awk '$$1 == "flops" {print $$2}' $(SYNTH_DIR)/summary.txt)
	$(call log-time,check-floorplan)

# Pictures, drawn from the placed DEF
image: $(PLACED)/checks.txt
	PLACED_DEF=$(PLACED)/$(DESIGN_NAME).def LEF_FILES='$(SYNTH_LEF_FILES)' IMAGE=$(PLACED)/$(DESIGN_NAME).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl

# Each level as a target of its own, for parallel builds (make -j2 place-cpr_part place-cpr_top)
LEVEL_TARGETS = synth floorplan place equivalence check-floorplan image
$(foreach target,$(LEVEL_TARGETS),$(eval $(target)-%: FORCE ; $$(MAKE) --no-print-directory $(target) LEVEL=$$*))

clean:
	rm -rf $(BUILD_DIR)

FORCE:
