include tools/tools.mk

override THREADS := 4
BUILD ?= build
KIT := build/kit
PARTITION_FILES ?= rtl/partition.f
TOP_FILES ?= rtl/top.f

export THREADS
export KIT_DIR := $(KIT)

STAGES := floorplan macros pins pdn scan place

partition_DESIGN := dsb_partition
partition_FILES := $(PARTITION_FILES)
partition_VIEWS :=

top_DESIGN := dsb_top
top_FILES := $(TOP_FILES)
top_VIEWS := $(BUILD)/dsb_partition/dsb_partition

.PHONY: all kit partition top abstract-partition pin-order images check-floorplan check-floorplan-case \
  $(foreach level,partition top,synth-$(level) $(foreach stage,$(STAGES),$(stage)-$(level)) \
  image-$(level) check-floorplan-$(level)) check-floorplan-region-case

all: gds-partition abstract-partition gds-top

partition: gds-partition abstract-partition
top: gds-top

# a .sum file is rewritten only when the content of its inputs changes, so the step
# behind it reruns on content, not on dates
stamp = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# each stage notes the commit that it ran at, for the hand-off manifest
record_commit = git describe --always --dirty --abbrev=12 > $(1)

.SECONDEXPANSION:

# sources named by a file list
listed = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' -e '/^ *+/d' $(1) 2>/dev/null)

# kit
kit: $(KIT)/manifest

build/kit.sum: flow/kit.tcl FORCE
	$(stamp)

$(KIT)/manifest: build/kit.sum
	tclsh flow/kit.tcl $(KIT)
	cd $(KIT) && sha256sum */* > manifest

# synthesis and layout of one level
level_env = DESIGN=$($(1)_DESIGN) OUTPUT_DIR=$($(1)_DIR) \
  SETTINGS=flow/settings/$($(1)_DESIGN).tcl SDC=constraints/$($(1)_DESIGN).func.sdc \
  FILE_LIST=$($(1)_FILES) BLOCK_VIEWS="$($(1)_VIEWS)"

define level_rules
$(1)_DIR := $(or $($(1)_FOLDER),$(BUILD)/$($(1)_DESIGN))
$(1)_COMMON := flow/common.tcl flow/settings/$($(1)_DESIGN).tcl constraints/$($(1)_DESIGN).func.sdc $(KIT)/manifest
$(1)_RC := flow/rc/$($(1)_DESIGN).tcl flow/rc/$($(1)_DESIGN)_clock.tcl

$$($(1)_DIR)/synth.sum: tools/synth.tcl $$($(1)_COMMON) $($(1)_FILES) $$(call listed,$($(1)_FILES)) \
  $(foreach view,$($(1)_VIEWS),$(view).lef $(view)_slow.lib) FORCE
	$$(stamp)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)) $$(SYNTH_RUN) > $$(@D)/logs/synth.log 2>&1 || (tail -30 $$(@D)/logs/synth.log; exit 1)
	@$$(call record_commit,$$(@D)/logs/synth.commit)

synth-$(1): $$($(1)_DIR)/synth.v
endef

# $(1) level, $(2) stage, $(3) what the stage reads
define stage_rules
$$($(1)_DIR)/$(2).sum: flow/$(2).tcl $$($(1)_COMMON) $(LAYOUT_HOOKS) $(3) FORCE
	$$(stamp)

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)) $$(PNR_RUN$(if $(filter route,$(2)),_WIDE)) flow/$(2).tcl > $$(@D)/logs/$(2).log 2>&1 || (tail -30 $$(@D)/logs/$(2).log; exit 1)
	@$$(call record_commit,$$(@D)/logs/$(2).commit)

$(2)-$(1): $$($(1)_DIR)/$(2).odb
endef

# the rehearsal of a metal-only ECO: the patched RTL's netlists and the changed layouts of
# both levels, each level in a folder of its own under the release build
REHEARSAL := $(BUILD)/rehearsal
partition_eco_DESIGN := dsb_partition
partition_eco_FILES := $(REHEARSAL)/partition.f
partition_eco_VIEWS :=
partition_eco_FOLDER := $(REHEARSAL)/dsb_partition
top_eco_DESIGN := dsb_top
top_eco_FILES := $(REHEARSAL)/top.f
top_eco_VIEWS := $(REHEARSAL)/dsb_partition/dsb_partition
top_eco_FOLDER := $(REHEARSAL)/dsb_top

$(foreach level,partition top partition_eco top_eco,$(eval $(call level_rules,$(level))))

$(foreach level,partition top,$(eval $(call stage_rules,$(level),floorplan,flow/outline.tcl $$($(level)_DIR)/synth.v \
  $(foreach view,$($(level)_VIEWS),$(view).lef $(view)_slow.lib))))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),macros,flow/outline.tcl $$($(level)_DIR)/floorplan.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),pins,flow/outline.tcl $$($(level)_DIR)/macros.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),pdn,$$($(level)_DIR)/pins.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),scan,$$($(level)_DIR)/pdn.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),place,flow/outline.tcl $$($(level)_RC) $$($(level)_DIR)/scan.odb)))

$(foreach level,partition top,$(eval $(call stage_rules,$(level),stitch,$$($(level)_RC) $$($(level)_DIR)/place.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),cts,$$($(level)_RC) $$($(level)_DIR)/stitch.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),groute,$$($(level)_RC) $$($(level)_DIR)/cts.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),route,$$($(level)_DIR)/groute.odb)))

# detailed routing takes most of the run, so it gets more threads (PNR_RUN_WIDE)

# the routed repair writes the final database, netlist, parasitics and constraints
define final_rules
$$($(1)_DIR)/eco.sum: flow/eco.tcl $$($(1)_COMMON) $(LAYOUT_HOOKS) $$($(1)_RC) $$($(1)_DIR)/route.odb FORCE
	$$(stamp)

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/eco.sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)) $$(PNR_RUN) flow/eco.tcl > $$(@D)/logs/eco.log 2>&1 || (tail -30 $$(@D)/logs/eco.log; exit 1)
	@$$(call record_commit,$$(@D)/logs/eco.commit)

eco-$(1): $$($(1)_DIR)/final.odb
endef

$(foreach level,partition top,$(eval $(call final_rules,$(level))))

.PHONY: $(foreach level,partition top,$(foreach stage,stitch cts groute route eco,$(stage)-$(level)))

# GDS of each level: the final DEF with the layouts of its cells, macros and partitions
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
partition_GDS := $(KIT_GDS)

# the kit's views come with its manifest, so a parallel build waits for it
$(KIT_LEFS) $(KIT_GDS): $(KIT)/manifest ;
top_GDS := $(KIT_GDS) $(BUILD)/dsb_partition/final.gds
partition_eco_GDS := $(KIT_GDS)
top_eco_GDS := $(KIT_GDS) $(REHEARSAL)/dsb_partition/final.gds

define gds_rules
$$($(1)_DIR)/gds.sum: flow/gds.py $$($(1)_DIR)/final.odb $(KIT)/manifest \
  $(foreach view,$($(1)_VIEWS),$(view).lef) $($(1)_GDS) FORCE
	$$(stamp)

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.sum
	@mkdir -p $$(@D)/logs
	klayout -zz -r flow/gds.py -rd design=$($(1)_DESIGN) -rd def_file=$$($(1)_DIR)/final.def \
	  -rd "lef_files=$(KIT_LEFS) $(foreach view,$($(1)_VIEWS),$(view).lef)" -rd "gds_files=$($(1)_GDS)" \
	  -rd output=$$@ > $$(@D)/logs/gds.log 2>&1 || (tail -30 $$(@D)/logs/gds.log; exit 1)
	@tail -7 $$(@D)/logs/gds.log
	@$$(call record_commit,$$(@D)/logs/gds.commit)

gds-$(1): $$($(1)_DIR)/final.gds
endef

$(foreach level,partition top partition_eco top_eco,$(eval $(call gds_rules,$(level))))

# the GDS stage's own bad case: the SRAM's layout is left out, and the stage must name it
check-gds-case: $(KIT)/manifest
	@mkdir -p $(BUILD)
	! klayout -zz -r flow/gds.py -rd design=gds_missing_sram -rd def_file=tests/cases/gds_missing_sram.def \
	  -rd "lef_files=$(KIT_LEFS)" -rd gds_files=$(KIT)/gds/sg13g2_stdcell.gds \
	  -rd output=$(BUILD)/gds_missing_sram.gds > $(BUILD)/check_gds_case.log 2>&1
	grep "no layout in the GDS files for RM_IHPSG13_1P_512x32_c2_bm_bist" $(BUILD)/check_gds_case.log

.PHONY: gds-partition gds-top check-gds-case

# parasitics at the extraction corners: the routed repair writes the nominal ones, and the
# slow and fast corners take max and min RC from them
define parasitics_rules
$$($(1)_DIR)/final_max.spef: scripts/spef_corner.py $$($(1)_DIR)/final.odb
	$(PYTHON_EXE) scripts/spef_corner.py $$($(1)_DIR)/final.spef $$@ --factor 1.12 --corner "max RC"
	@$$(call record_commit,$$(@D)/logs/spef.commit)

$$($(1)_DIR)/final_min.spef: scripts/spef_corner.py $$($(1)_DIR)/final.odb
	$(PYTHON_EXE) scripts/spef_corner.py $$($(1)_DIR)/final.spef $$@ --factor 0.88 --corner "min RC"
endef

$(foreach level,partition top partition_eco top_eco,$(eval $(call parasitics_rules,$(level))))

# each level's views for the level above: a LEF abstract and one Liberty model a corner,
# each written in a session of its own from constraints without drivers and with the
# corner's parasitics, and the netlist with supply pins
define abstract_rules
$$($(1)_DIR)/abstract.sum: flow/abstract.tcl $$($(1)_COMMON) $$($(1)_DIR)/final.odb $$($(1)_DIR)/final_max.spef \
  $$($(1)_DIR)/final_min.spef $(foreach view,$($(1)_VIEWS),$(foreach corner,slow typ fast,$(view)_$(corner).lib)) FORCE
	$$(stamp)

$$($(1)_DIR)/$($(1)_DESIGN).lef: $$($(1)_DIR)/abstract.sum
	grep -v set_driving_cell constraints/$($(1)_DESIGN).func.sdc > $$(@D)/view.sdc
	for corner in slow typ fast; do \
	  $$(call level_env,$(1)) CORNER=$$$$corner $$(PNR_RUN) flow/abstract.tcl \
	    > $$(@D)/logs/abstract_$$$$corner.log 2>&1 || { tail -30 $$(@D)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	@$$(call record_commit,$$(@D)/logs/abstract.commit)

$(foreach corner,slow typ fast,$$($(1)_DIR)/$($(1)_DESIGN)_$(corner).lib) $$($(1)_DIR)/final_power.v: \
  $$($(1)_DIR)/$($(1)_DESIGN).lef

abstract-$(1): $$($(1)_DIR)/$($(1)_DESIGN).lef
endef

$(foreach level,partition top partition_eco top_eco,$(eval $(call abstract_rules,$(level))))

.PHONY: abstract-top

# pictures of the placed levels
image-partition image-top: image-%: $(BUILD)/$$(%_DESIGN)/final.odb
	QT_QPA_PLATFORM=offscreen $(call level_env,$*) openroad -no_init -no_splash -exit flow/image.tcl \
	  > $(BUILD)/$($*_DESIGN)/logs/image.log 2>&1 || (tail -30 $(BUILD)/$($*_DESIGN)/logs/image.log; exit 1)

images: image-partition image-top

# floorplan targets held against the placed database
check-floorplan-partition check-floorplan-top: check-floorplan-%: $(BUILD)/$$(%_DESIGN)/place.odb
	$(call level_env,$*) DEF=$(BUILD)/$($*_DESIGN)/place.def LIMITS=signoff/$($*_DESIGN).limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-partition check-floorplan-top

# the committed copy of the pin order
pin-order: $(partition_DIR)/pins.odb $(top_DIR)/pins.odb
	cp $(partition_DIR)/pin_order.txt doc/dsb_partition_pins.txt
	cp $(top_DIR)/pin_order.txt doc/dsb_top_pins.txt

# the committed copy of the spare map
spare-map: $(partition_DIR)/place.odb $(top_DIR)/place.odb
	cp $(partition_DIR)/spare_map.csv doc/dsb_partition_spares.csv
	cp $(top_DIR)/spare_map.csv doc/dsb_top_spares.csv

# pictures of the spare grid over each routed level, for the documents
spare-pictures: $(partition_DIR)/final.odb $(top_DIR)/final.odb $(partition_DIR)/dsb_partition.lef
	$(PYTHON_EXE) scripts/spare_picture.py --def $(partition_DIR)/final.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	  $(KIT)/lef/$(MEMORY).lef --width 400 --output doc/images/dsb_partition_spares.svg
	$(PYTHON_EXE) scripts/spare_picture.py --def $(top_DIR)/final.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	  $(KIT)/lef/$(MEMORY).lef $(partition_DIR)/dsb_partition.lef --width 1000 --output doc/images/dsb_top_spares.svg

# picture of the top's strip, each tile coloured by the unit that holds most of its cell area,
# in the order of the regions' settings (the memories' registers before the centre's)
region-picture: $(top_DIR)/final.odb $(partition_DIR)/dsb_partition.lef
	$(PYTHON_EXE) scripts/region_picture.py --def $(top_DIR)/final.def --lef $(KIT)/lef/sg13g2_stdcell.lef \
	  $(KIT)/lef/$(MEMORY).lef $(partition_DIR)/dsb_partition.lef --height 310 --output doc/images/dsb_top_regions.svg \
	  --class "memories=#8c564b:u_code_table.read_slot*,u_code_table.u_cs*" \
	  --class "east=#d62728:u_mac.*,u_parser.*,u_reassembler.u_dm_out.*" --class "west=#2ca02c:u_fe_slice*" \
	  --class "centre=#1f77b4:u_code_table.*,u_reassembler.*" --class "spares=#ff7f0e:spare_*"

.PHONY: region-picture

# hand-off views of both levels in one folder, with a manifest, held against the withdrawn
# macro; the GDS gets metal fill, which on Metal1 to Metal5 stays out of the macros and
# partitions, and the top fills TopMetal1 over the whole die
HANDOFF := $(BUILD)/handoff
MEMORY := RM_IHPSG13_1P_512x32_c2_bm_bist
partition_KEEP_OUT := $(MEMORY)
top_KEEP_OUT := $(MEMORY) dsb_partition
partition_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
top_FILL_LAYERS := $(partition_FILL_LAYERS) TopMetal1
partition_FILLED :=
top_FILLED := $(partition_DIR)/final_fill.gds
partition_eco_KEEP_OUT := $(partition_KEEP_OUT)
top_eco_KEEP_OUT := $(top_KEEP_OUT)
partition_eco_FILL_LAYERS := $(partition_FILL_LAYERS)
top_eco_FILL_LAYERS := $(top_FILL_LAYERS)
partition_eco_FILLED :=
top_eco_FILLED := $(partition_eco_DIR)/final_fill.gds

# hand-off name, then the level's build file
handoff_views = $(1).gds:final_fill.gds $(1).lef:$(1).lef $(1)_slow.lib:$(1)_slow.lib \
  $(1)_typ.lib:$(1)_typ.lib $(1)_fast.lib:$(1)_fast.lib $(1).v:final.v $(1)_power.v:final_power.v \
  $(1)_max.spef:final_max.spef $(1)_nom.spef:final.spef $(1)_min.spef:final_min.spef \
  $(1).func.sdc:final_func.sdc $(1).shift.sdc:final_shift.sdc $(1)_pins.txt:pin_order.txt \
  $(1)_spares.csv:spare_map.csv

define handoff_rules
$(1)_HANDOFF := $(call handoff_views,$($(1)_DESIGN))
$(1)_HANDOFF_SOURCES := $$(foreach view,$$($(1)_HANDOFF),$$($(1)_DIR)/$$(lastword $$(subst :, ,$$(view))))

$$($(1)_DIR)/final_fill.gds: flow/fill.py $$($(1)_DIR)/final.gds $$($(1)_FILLED)
	klayout -zz -r flow/fill.py -rd design=$($(1)_DESIGN) -rd input=$$($(1)_DIR)/final.gds -rd output=$$@ \
	  -rd "keep_out=$$($(1)_KEEP_OUT)" -rd "layers=$$($(1)_FILL_LAYERS)" -rd "replace=$$($(1)_FILLED)" \
	  > $$(@D)/logs/fill.log 2>&1 \
	  || (tail -30 $$(@D)/logs/fill.log; exit 1)
	@cat $$(@D)/logs/fill.log
	@$$(call record_commit,$$(@D)/logs/fill.commit)

$$($(1)_DIR)/mode_sdc.sum: flow/mode_sdc.tcl $$($(1)_COMMON) constraints/$($(1)_DESIGN).shift.sdc \
  $$($(1)_DIR)/final.odb $$($(1)_DIR)/final_max.spef $(foreach view,$($(1)_VIEWS),$(view)_slow.lib) FORCE
	$$(stamp)

$$($(1)_DIR)/final_func.sdc: $$($(1)_DIR)/mode_sdc.sum
	for mode in func shift; do \
	  $$(call level_env,$(1)) CORNER=slow SDC=constraints/$($(1)_DESIGN).$$$$mode.sdc \
	    MODE_SDC=$$(@D)/final_$$$$mode.sdc $$(PNR_RUN) flow/mode_sdc.tcl > $$(@D)/logs/mode_sdc_$$$$mode.log 2>&1 \
	    || { tail -30 $$(@D)/logs/mode_sdc_$$$$mode.log; exit 1; }; \
	done
	@$$(call record_commit,$$(@D)/logs/sdc.commit)

$$($(1)_DIR)/final_shift.sdc: $$($(1)_DIR)/final_func.sdc
endef

$(foreach level,partition top partition_eco top_eco,$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/MANIFEST: scripts/handoff_manifest.py $(partition_HANDOFF_SOURCES) $(top_HANDOFF_SOURCES)
	rm -rf $(HANDOFF)
	$(foreach level,partition top,mkdir -p $(HANDOFF)/$($(level)_DESIGN); \
	  $(foreach view,$($(level)_HANDOFF),cp $($(level)_DIR)/$(lastword $(subst :, ,$(view))) \
	    $(HANDOFF)/$($(level)_DESIGN)/$(firstword $(subst :, ,$(view)));))
	$(PYTHON_EXE) scripts/handoff_manifest.py --target "$(or $(MAKECMDGOALS),handoff)" --build $(BUILD) \
	  --folder $(HANDOFF) $(foreach level,partition top,$($(level)_DESIGN)=$($(level)_DIR))

# every hand-off netlist, abstract, layout, model, parasitics and constraint file, and
# the DEF of each level, held against the withdrawn macro
check-withdrawn-handoff: $(HANDOFF)/MANIFEST
	$(PYTHON_EXE) scripts/check_withdrawn.py $(filter-out %.txt,$(wildcard $(HANDOFF)/*/*)) \
	  $(partition_DIR)/final.def $(top_DIR)/final.def

# the same check on a LEF abstract and a DEF that name the withdrawn macro, which must fail
check-withdrawn-handoff-case:
	@mkdir -p $(BUILD)
	! $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn/old_partition.lef > $(BUILD)/check_withdrawn_lef_case.log
	grep "old_partition.lef:[0-9]* names RM_IHPSG13_1P_512x64_c2_bm_bist" $(BUILD)/check_withdrawn_lef_case.log
	! $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn/old_partition.def > $(BUILD)/check_withdrawn_def_case.log
	grep "old_partition.def:[0-9]* names RM_IHPSG13_1P_512x64_c2_bm_bist" $(BUILD)/check_withdrawn_def_case.log

# the pin order that the flow wrote, against the hand-off LEF and GDS and the committed copy
check-pins: $(HANDOFF)/MANIFEST
	status=0; for design in dsb_partition dsb_top; do \
	  $(PYTHON_EXE) scripts/check_pins.py --design $$design --order $(HANDOFF)/$$design/$${design}_pins.txt \
	    --lef $(HANDOFF)/$$design/$$design.lef --gds $(HANDOFF)/$$design/$$design.gds \
	    --committed doc/$${design}_pins.txt || status=1; \
	done; exit $$status

# the check's own bad case, two ports swapped, which must fail
check-pins-case:
	@mkdir -p $(BUILD)
	! $(PYTHON_EXE) scripts/check_pins.py --design pins_case --order tests/cases/pins/pins_swapped.txt \
	  --lef tests/cases/pins/pins_case.lef --gds tests/cases/pins/pins_case.gds > $(BUILD)/check_pins_case.log
	grep "LEF has no pin b at (10.000 0.360)" $(BUILD)/check_pins_case.log
	grep "GDS pin shape under a at (20.000 0.360) on Metal4 carries no label a" $(BUILD)/check_pins_case.log

# the top's Liberty model against the routed top at each corner, on the arcs of the fe, dm_
# and mac_ ports; the record of the comparison is written to runs/
TOP_LIBERTY := $(BUILD)/checks/top_liberty
TOP_LIBERTY_TOLERANCE := 0.010
top_liberty_run = $(call level_env,top) CORNER=$(2) VIEW=$(1) MODEL_LIB=$(3) \
  WRAPPER=$(TOP_LIBERTY)/model_$(2).v SLACKS=$(4) $(PNR_RUN) scripts/top_liberty.tcl

top-liberty: $(top_DIR)/dsb_top.lef
	@mkdir -p $(TOP_LIBERTY)
	for corner in slow typ fast; do \
	  $(PYTHON_EXE) scripts/top_liberty.py wrapper --design dsb_top --lib $(top_DIR)/dsb_top_$$corner.lib \
	    --output $(TOP_LIBERTY)/model_$$corner.v || exit 1; \
	  for view in model layout; do \
	    $(call top_liberty_run,$$view,$$corner,$(top_DIR)/dsb_top_$$corner.lib,$(TOP_LIBERTY)/$${view}_$$corner.txt) \
	      > $(TOP_LIBERTY)/$${view}_$$corner.log 2>&1 || { tail -30 $(TOP_LIBERTY)/$${view}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON_EXE) scripts/top_liberty.py compare --folder $(TOP_LIBERTY) --corners slow typ fast \
	  --tolerance $(TOP_LIBERTY_TOLERANCE) --build $(BUILD) --report runs/top_liberty.rst

# the comparison's own bad case: the slow model with the setup of fe0_data[0] moved by
# 100 ps, against the routed top's own figures, which must fail
top-liberty-case: $(TOP_LIBERTY)/layout_slow.txt
	@mkdir -p $(TOP_LIBERTY)/case
	$(PYTHON_EXE) tests/cases/top_liberty_moved_arc.py $(top_DIR)/dsb_top_slow.lib $(TOP_LIBERTY)/case/dsb_top_slow.lib
	$(PYTHON_EXE) scripts/top_liberty.py wrapper --design dsb_top --lib $(TOP_LIBERTY)/case/dsb_top_slow.lib \
	  --output $(TOP_LIBERTY)/model_slow.v
	$(call top_liberty_run,model,slow,$(TOP_LIBERTY)/case/dsb_top_slow.lib,$(TOP_LIBERTY)/case/model_slow.txt) \
	  > $(TOP_LIBERTY)/case/model_slow.log 2>&1
	cp $(TOP_LIBERTY)/layout_slow.txt $(TOP_LIBERTY)/case/
	! $(PYTHON_EXE) scripts/top_liberty.py compare --folder $(TOP_LIBERTY)/case --corners slow \
	  --tolerance $(TOP_LIBERTY_TOLERANCE) --build $(BUILD) --report $(TOP_LIBERTY)/case/report.rst \
	  > $(TOP_LIBERTY)/case.log
	grep "FAIL slow: fe0_data\[0\] late arc" $(TOP_LIBERTY)/case.log

$(TOP_LIBERTY)/layout_slow.txt:
	$(MAKE) top-liberty

.PHONY: top-liberty top-liberty-case

handoff: $(HANDOFF)/MANIFEST check-withdrawn-handoff check-pins

.PHONY: handoff check-withdrawn-handoff check-withdrawn-handoff-case check-pins check-pins-case

# the check's own bad case, which must fail
check-floorplan-case: $(KIT)/manifest
	@mkdir -p $(BUILD)
	DESIGN=dsb_partition SETTINGS=tests/cases/floorplan_bad_partition.tcl BLOCK_VIEWS= \
	  DEF=tests/cases/floorplan_bad_partition.def LIMITS=signoff/dsb_partition.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	  test $$? -eq 1 && grep FAIL $(BUILD)/check_floorplan_case.log

# the top's regions held to release 1.2's placement, in which the interfaces stood outside
# their east region: the named cells of the present placement go back to their release 1.2
# places, and the check must fail on the region members
check-floorplan-region-case: $(top_DIR)/place.odb
	$(PYTHON_EXE) tests/cases/floorplan_release_1_2.py apply $(top_DIR)/place.def \
	  tests/cases/floorplan_release_1_2.csv $(BUILD)/floorplan_release_1_2.def
	$(call level_env,top) DEF=$(BUILD)/floorplan_release_1_2.def LIMITS=signoff/dsb_top.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_region_case.log 2>&1; \
	  test $$? -eq 1 && grep 'FAIL  region east members' $(BUILD)/check_floorplan_region_case.log

# netlists and layouts of every level, held against the withdrawn macro, and the check's
# own bad case, which must fail
check-withdrawn: gds-partition gds-top
	$(PYTHON_EXE) scripts/check_withdrawn.py $(foreach level,partition top,$($(level)_DIR)/synth.v \
	  $($(level)_DIR)/final.v $($(level)_DIR)/final.def $($(level)_DIR)/final.gds)
	! $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn/old_chip_buffer.v > $(BUILD)/check_withdrawn_case.log
	grep RM_IHPSG13_1P_512x64_c2_bm_bist $(BUILD)/check_withdrawn_case.log
	! $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn/old_chip_buffer.gds > $(BUILD)/check_withdrawn_gds_case.log
	grep "holds cell RM_IHPSG13_1P_512x64_c2_bm_bist" $(BUILD)/check_withdrawn_gds_case.log

# every asynchronous clear and set of each level's synthesized netlist held to its own clock
# domain, and the check's own bad case, a clear across domains, which must fail
RESET_DOMAINS_LIBERTY = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(MEMORY)_slow_1p08V_125C.lib
reset_domains = $(PYTHON_EXE) scripts/check_reset_domains.py $(1) \
  $(foreach lib,$(RESET_DOMAINS_LIBERTY) $(2),--liberty $(lib)) --allow test_mode --allow scan_en \
  --domain clk_core=rst_core_n $(3)

check-reset-domains: $(partition_DIR)/synth.v $(top_DIR)/synth.v
	status=0; \
	$(call reset_domains,$(partition_DIR)/synth.v,,--domain clk_fe=rst_fe_n) || status=1; \
	$(call reset_domains,$(top_DIR)/synth.v,$(foreach view,$(top_VIEWS),$(view)_slow.lib),\
	  --domain clk_fe=rst_fe_n --domain clk_mac=rst_mac_n) || status=1; \
	exit $$status
	! $(call reset_domains,tests/cases/reset_domains_bad.v,,--domain clk_mac=rst_mac_n) \
	  > $(BUILD)/check_reset_domains_case.log
	grep "FAIL  u_link.stage (2 on clk_mac): clear from rst_core_n (clk_core)" $(BUILD)/check_reset_domains_case.log
	grep "FAIL  u_ready.held (1 on clk_mac): clear from u_alive.flag (clk_core)" $(BUILD)/check_reset_domains_case.log

.PHONY: check-reset-domains

# sign-off: each partial run has a folder of its own, since a run empties its folder
PYTHON_EXE ?= python3
SIGNOFF_CORES := 8
SIGNOFF_FUNCTION := lock,design,bench,coverage

signoff-function-partition signoff-function-top: signoff-function-%:
	signoff run signoff/$($*_DESIGN).toml -D build=$(BUILD) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$($*_DESIGN).function

signoff-early-partition signoff-early-top: signoff-early-%: place-%
	signoff run signoff/$($*_DESIGN).toml -D build=$(BUILD) --early $(BUILD)/$($*_DESIGN)/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$($*_DESIGN).early

unit:
	bash scripts/unit.sh

# faults bound into the RTL, each of which one run of the testbench must catch
bench-cases:
	bash scripts/bench_cases.sh

bench-covers:
	bash scripts/bench_covers.sh

# the ECO rehearsal's copy tree, which its design files name as build/rehearsal/src, so the
# rehearsal runs in the default build folder; and its testbench on the release RTL, where each
# change's own run must fail, and on the patched RTL, where every run must pass
rehearsal-src: $(REHEARSAL)/partition.f

rehearsal-designs: rehearsal-src
	$(PYTHON_EXE) scripts/rehearsal_designs.py

rehearsal-cases:
	BUILD=$(BUILD) bash scripts/rehearsal_cases.sh

# the mutant checks of sign-off at one level, outside CI (about 15 to 20 minutes a level at 4 threads)
SIGNOFF_MUTANTS := bench,coverage,mutants

mutants-partition mutants-top: mutants-%:
	signoff run signoff/$($*_DESIGN).toml -D build=$(BUILD) --only $(SIGNOFF_MUTANTS) -j $(THREADS) --out $(BUILD)/signoff/$($*_DESIGN).mutants

# word widths of the equalizer against the reference model, a few minutes on one core
precision:
	bash tests/precision/run.sh

# gate-level checks of each level's final netlist: every scan chain shifts its own length,
# and no control output is unknown after reset
netlist-checks-partition netlist-checks-top: netlist-checks-%: $(BUILD)/$$(%_DESIGN)/final.odb $(KIT)/manifest
	NETLIST=$(BUILD)/$($*_DESIGN)/final.v bash scripts/scan_shift.sh $*
	NETLIST=$(BUILD)/$($*_DESIGN)/final.v bash scripts/reset_state.sh $*

netlist-checks-top: $(partition_DIR)/final.odb

# whole sign-off of each level; the top reads the partition's report from its folder
signoff-partition: gds-partition abstract-partition $(partition_DIR)/final_fill.gds
	signoff run signoff/dsb_partition.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dsb_partition

signoff-top: gds-top $(top_DIR)/final_fill.gds signoff-partition
	signoff run signoff/dsb_top.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dsb_top

# the kit's density rules on each level's filled GDS, once a release, with drc alone; the top
# reads the partition's whole sign-off report for its macro. The rules of the layers that the
# chip fills fail in a block, so a failing verdict of the first level doesn't stop the second,
# and each verdict is read from its report
density: $(partition_DIR)/final_fill.gds $(top_DIR)/final_fill.gds
	-signoff run signoff/dsb_partition_density.toml -D build=$(BUILD) --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dsb_partition.density
	-signoff run signoff/dsb_top_density.toml -D build=$(BUILD) --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dsb_top.density

.PHONY: density

# the layout checks of sign-off alone, for CI
SIGNOFF_LAYOUT := lock,placement,macros,grid,routing,antenna,slack,electrical,constrained,exceptions

signoff-layout-partition: gds-partition
signoff-layout-top: gds-top
signoff-layout-partition signoff-layout-top: signoff-layout-%:
	signoff run signoff/$($*_DESIGN).toml -D build=$(BUILD) --only $(SIGNOFF_LAYOUT) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$($*_DESIGN).layout

# the project's own checks of the layouts: flat timing across the hierarchy, layout figures
# against doc/layout_bounds.csv, and the static drop of both levels added per rail
CHECKS := $(BUILD)/checks
partition_FLAT_BLOCKS :=
top_FLAT_BLOCKS := dsb_partition $(partition_DIR)/final.v $(partition_DIR)/final.spef
partition_BLOCK_SDC :=
top_BLOCK_SDC := constraints/dsb_partition.$$mode.sdc

flat-timing-partition: $(partition_DIR)/final.odb
flat-timing-top: $(top_DIR)/final.odb $(partition_DIR)/final.odb
flat-timing-partition flat-timing-top: flat-timing-%: $(KIT)/manifest
	@mkdir -p $(CHECKS)
	status=0; for mode in func shift; do \
	  DESIGN=$($*_DESIGN) KIT_DIR=$(KIT) SETTINGS=flow/settings/$($*_DESIGN).tcl OUTPUT_DIR=$(CHECKS)/$($*_DESIGN) \
	    MODE=$$mode SDC=constraints/$($*_DESIGN).$$mode.sdc NETLIST=$($*_DIR)/final.v SPEF=$($*_DIR)/final.spef \
	    BLOCKS="$($*_FLAT_BLOCKS)" BLOCK_SDC="$($*_BLOCK_SDC)" $(PNR_RUN) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$($*_DESIGN).$$mode.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|note|mode|func|shift|flat) |^      ' $(CHECKS)/flat_timing_$($*_DESIGN).$$mode.log; \
	done; exit $$status

flat-timing-case: $(KIT)/manifest
	$(PYTHON_EXE) tests/cases/flat_timing_bad.py $(CHECKS)/flat_timing_case
	DESIGN=case_top KIT_DIR=$(KIT) SETTINGS=flow/settings/dsb_partition.tcl OUTPUT_DIR=$(CHECKS)/flat_timing_case \
	  MODE=func SDC=$(CHECKS)/flat_timing_case/case.sdc NETLIST=$(CHECKS)/flat_timing_case/top.v \
	  SPEF=$(CHECKS)/flat_timing_case/top.spef \
	  BLOCKS="case_block $(CHECKS)/flat_timing_case/block.v $(CHECKS)/flat_timing_case/block.spef" \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_case.log 2>&1; test $$? -eq 1
	grep "FAIL  setup func at slow" $(CHECKS)/flat_timing_case.log
	grep -A1 "FAIL  constrained" $(CHECKS)/flat_timing_case.log
	grep "unclocked register/latch pins: u_blk0/spare_0_flop/CLK" $(CHECKS)/flat_timing_case.log

layout-figures-partition: $(partition_DIR)/final.odb
layout-figures-top: $(top_DIR)/final.odb
layout-figures-partition layout-figures-top: layout-figures-%: $(KIT)/manifest
	@mkdir -p $(CHECKS)
	$(call level_env,$*) OUTPUT_DIR=$(CHECKS)/$($*_DESIGN) DEF=$($*_DIR)/final.def SPEF=$($*_DIR)/final.spef \
	  BOUNDS=doc/layout_bounds.csv $(PNR_RUN) scripts/layout_figures.tcl \
	  > $(CHECKS)/layout_figures_$($*_DESIGN).log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|MISS|cells|layout) |^      ' $(CHECKS)/layout_figures_$($*_DESIGN).log; exit $$status

layout-figures-case: $(KIT)/manifest
	$(PYTHON_EXE) tests/cases/layout_figures_bad.py $(CHECKS)/layout_figures_case
	PENDING=/dev/null DESIGN=dsb_partition KIT_DIR=$(KIT) SETTINGS=flow/settings/dsb_partition.tcl BLOCK_VIEWS= \
	  OUTPUT_DIR=$(CHECKS)/layout_figures_case DEF=$(CHECKS)/layout_figures_case/layout.def \
	  SPEF=$(CHECKS)/layout_figures_case/layout.spef SDC=$(CHECKS)/layout_figures_case/clocks.sdc \
	  BOUNDS=doc/layout_bounds.csv $(PNR_RUN) scripts/layout_figures.tcl > $(CHECKS)/layout_figures_case.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL  macro_gap_um" $(CHECKS)/layout_figures_case.log
	grep "FAIL  skew_ns" $(CHECKS)/layout_figures_case.log

# interface figures of the top's routed build. The target only reads the build and never
# rebuilds it, and its figures may go outside it (FIGURES_DIR)
FIGURES_DIR ?= $(CHECKS)
figures_env = $(call level_env,top) OUTPUT_DIR=$(1) DATABASE=$(top_DIR)/$(2) SPEF=$(top_DIR)/final_max.spef \
  SDC=$(top_DIR)/final.sdc GUIDES=$(top_DIR)/groute.guide SIGNOFF_REPORT=$(BUILD)/signoff/dsb_top/report.json

interface-figures: $(KIT)/manifest
	@mkdir -p $(FIGURES_DIR)
	$(call figures_env,$(FIGURES_DIR),final.odb) $(PNR_RUN) scripts/interface_figures.tcl \
	  > $(FIGURES_DIR)/interface_figures.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|interface) |^[a-z_]+ +[A-Za-z0-9/]+ ' $(FIGURES_DIR)/interface_figures.log; exit $$status

# the global-route database of the same build has no routed wire
interface-figures-case: $(KIT)/manifest
	@mkdir -p $(FIGURES_DIR)
	$(call figures_env,$(FIGURES_DIR)/interface_figures_case,groute.odb) $(PNR_RUN) scripts/interface_figures.tcl \
	  > $(FIGURES_DIR)/interface_figures_case.log 2>&1; test $$? -eq 1
	grep "^FAIL  .* nets of two or more pins have no routed wire" $(FIGURES_DIR)/interface_figures_case.log

ir-sum:
	$(PYTHON_EXE) scripts/ir_sum.py $(BUILD)/signoff/dsb_partition $(BUILD)/signoff/dsb_top

ir-sum-case:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/ir_sum.py tests/cases/ir_sum_bad/partition tests/cases/ir_sum_bad/top \
	  > $(CHECKS)/ir_sum_case.log 2>&1; test $$? -eq 1
	grep "^VDD .*FAIL$$" $(CHECKS)/ir_sum_case.log

layout-checks: flat-timing-partition flat-timing-top layout-figures-partition layout-figures-top
layout-checks-cases: flat-timing-case layout-figures-case ir-sum-case

.PHONY: flat-timing-partition flat-timing-top flat-timing-case layout-figures-partition layout-figures-top \
  layout-figures-case ir-sum ir-sum-case layout-checks layout-checks-cases interface-figures interface-figures-case

# every level rebuilt to GDS, the project's own checks, then sign-off level by level; the
# top's run starts with the partition's, whose report it reads
signoff: netlist-checks-partition netlist-checks-top check-withdrawn check-reset-domains layout-checks
	$(MAKE) signoff-top
	$(MAKE) ir-sum

.PHONY: netlist-checks-partition netlist-checks-top signoff-partition signoff-top signoff-layout-partition \
  signoff-layout-top signoff

# what CI runs on every landing; .ci/run calls it with -k, so one failure does not hide another.
# The flow runs at full size through detailed routing and GDS at both levels, and the layout
# checks of sign-off judge it against signoff/pending
ci: ci-function ci-unit ci-flow ci-layout ci-netlist ci-floorplan ci-withdrawn ci-gds ci-equiv ci-checks ci-handoff \
  ci-eco

ci-function: kit
	$(MAKE) signoff-function-partition
	$(MAKE) signoff-function-top

ci-unit: unit bench-cases bench-covers

ci-flow: gds-partition abstract-partition gds-top

ci-layout: ci-flow
	$(MAKE) signoff-layout-partition
	$(MAKE) signoff-layout-top

ci-netlist: netlist-checks-partition netlist-checks-top

ci-floorplan: check-floorplan check-floorplan-case check-floorplan-region-case

ci-withdrawn: check-withdrawn

ci-gds: check-gds-case

ci-checks: layout-checks layout-checks-cases check-reset-domains

# the hand-off views and their checks took 7.6 minutes on both levels' final databases
ci-handoff: ci-flow
	$(MAKE) handoff top-liberty
	$(MAKE) check-withdrawn-handoff-case check-pins-case top-liberty-case

# the ECO stage's cell guard on this build's routed top. The rehearsal's patches and change files
# were written against the release 1.3 layout and run from that release's commit (README), so
# neither CI nor make signoff runs them
ci-eco: ci-flow
	$(MAKE) metal-eco-cases

ci-equiv: ci-flow
	$(MAKE) equiv
	$(MAKE) equiv-case

.PHONY: check-withdrawn unit bench-cases bench-covers rehearsal-src rehearsal-designs rehearsal-cases mutants-partition mutants-top precision ci ci-handoff ci-function ci-unit ci-flow ci-layout ci-netlist ci-floorplan ci-withdrawn ci-gds ci-equiv ci-checks ci-eco signoff-function-partition signoff-function-top signoff-early-partition signoff-early-top

# equivalence of each level's last netlist with its RTL, and the check's own bad cases, which
# must fail: a gate swapped in the top's synthesized netlist and one in the partition's last.
# The partition's case may end with no relation found between the registers rather than a
# difference, which fails the check as well
EQUIV_STAGE ?= final
EQUIV_DIR := $(BUILD)/equiv
equiv_env = $(call level_env,$(1)) SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out

equiv-partition equiv-top: equiv-%:
	$(call equiv_env,$*) NETLIST=$(BUILD)/$($*_DESIGN)/$(EQUIV_STAGE).v WORK=$(EQUIV_DIR)/$($*_DESIGN) $(EQUIV_RUN)

equiv: equiv-partition equiv-top

equiv-case:
	@mkdir -p $(EQUIV_DIR)
	tclsh tests/cases/equiv_swapped_gate.tcl $(top_DIR)/synth.v $(EQUIV_DIR)/cases/top_synth.v
	$(call equiv_env,top) SYNTH_NETLIST=$(EQUIV_DIR)/cases/top_synth.v NETLIST=$(EQUIV_DIR)/cases/top_synth.v \
	  WORK=$(EQUIV_DIR)/case_top $(EQUIV_RUN) > $(EQUIV_DIR)/case_top.log 2>&1; \
	  test $$? -eq 1 && grep 'RTL against top_synth.v: differs' $(EQUIV_DIR)/case_top.log
	tclsh tests/cases/equiv_swapped_gate.tcl $(partition_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/cases/partition_$(EQUIV_STAGE).v
	$(call equiv_env,partition) NETLIST=$(EQUIV_DIR)/cases/partition_$(EQUIV_STAGE).v \
	  WORK=$(EQUIV_DIR)/case_partition $(EQUIV_RUN) > $(EQUIV_DIR)/case_partition.log 2>&1; \
	  test $$? -eq 1 && grep -E 'against partition_$(EQUIV_STAGE).v: (differs|INCONCLUSIVE)' $(EQUIV_DIR)/case_partition.log

.PHONY: equiv equiv-partition equiv-top equiv-case

# rehearsal of a metal-only ECO on the release build: the RTL and testbench patches of
# eco/rehearsal applied to a copy, the patched RTL synthesized for reference, then the change
# of each level wired onto its spare cells and revision ties
REHEARSAL_PATCHES := eco/rehearsal/rtl.patch eco/rehearsal/tb.patch

$(REHEARSAL)/src.sum: scripts/rehearsal_tree.sh $(REHEARSAL_PATCHES) $(shell find rtl tb designs -type f) FORCE
	$(stamp)

$(REHEARSAL)/partition.f: $(REHEARSAL)/src.sum
	rm -rf $(REHEARSAL)/src
	bash scripts/rehearsal_tree.sh $(REHEARSAL)/src both
	sed 's,^rtl/,$(REHEARSAL)/src/rtl/,' rtl/partition.f > $(REHEARSAL)/partition.f
	sed 's,^rtl/,$(REHEARSAL)/src/rtl/,' rtl/top.f > $(REHEARSAL)/top.f

$(REHEARSAL)/top.f: $(REHEARSAL)/partition.f ;

$(partition_eco_DIR)/synth.sum: $(REHEARSAL)/partition.f
$(top_eco_DIR)/synth.sum: $(REHEARSAL)/top.f

define metal_eco_rules
$(1)_CHANGE := eco/rehearsal/$($(1)_DESIGN).tcl

$$($(1)_eco_DIR)/metal_eco.sum: flow/metal_eco.tcl $$($(1)_COMMON) $(LAYOUT_HOOKS) $$($(1)_RC) $$($(1)_CHANGE) \
  $$($(1)_DIR)/final.odb $(foreach view,$($(1)_eco_VIEWS),$(foreach corner,slow fast,$(view)_$(corner).lib)) FORCE
	$$(stamp)

$$($(1)_eco_DIR)/final.odb: $$($(1)_eco_DIR)/metal_eco.sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)_eco) START=$$($(1)_DIR) CHANGE=$$($(1)_CHANGE) $$(PNR_RUN_WIDE) flow/metal_eco.tcl \
	  > $$(@D)/logs/metal_eco.log 2>&1 || (tail -30 $$(@D)/logs/metal_eco.log; exit 1)
	@grep "^metal eco:" $$(@D)/logs/metal_eco.log
	@$$(call record_commit,$$(@D)/logs/metal_eco.commit)

metal-eco-$(1): $$($(1)_eco_DIR)/final.odb
endef

$(foreach level,partition top,$(eval $(call metal_eco_rules,$(level))))

# each level's changed layout and the views that the level above and sign-off read
rehearsal-layout: synth-partition_eco gds-partition_eco abstract-partition_eco $(partition_eco_DIR)/final_fill.gds \
  synth-top_eco gds-top_eco $(top_eco_DIR)/final_fill.gds

# both levels' sign-off of the change, against the release's routed databases
rehearsal: rehearsal-layout
	signoff run signoff/dsb_partition_rehearsal.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(REHEARSAL)/signoff/dsb_partition
	signoff run signoff/dsb_top_rehearsal.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(REHEARSAL)/signoff/dsb_top

.PHONY: rehearsal rehearsal-layout metal-eco-partition metal-eco-top

# the ECO stage's own cases on the routed levels of a release build, this build's unless
# ECO_CASE_BUILD names another: bad changes on which the stage must stop, and test changes
# that its antenna and hold repairs must clear. The cell guard's cases run on the top, which
# the stage loads in half the partition's time
ECO_CASE_BUILD ?= $(BUILD)
ECO_CASES := $(BUILD)/metal_eco_cases

# $(1) level, $(2) case
eco_case = mkdir -p $(ECO_CASES)/$(2); $(call level_env,$(1)) OUTPUT_DIR=$(ECO_CASES)/$(2) \
  BLOCK_VIEWS="$(patsubst $(BUILD)/%,$(ECO_CASE_BUILD)/%,$($(1)_VIEWS))" START=$(ECO_CASE_BUILD)/$($(1)_DESIGN) \
  CHANGE=tests/cases/metal_eco_$(2).tcl $(PNR_RUN) flow/metal_eco.tcl > $(ECO_CASES)/$(2).log 2>&1

metal-eco-cases: $(ECO_CASE_BUILD)/dsb_top/final.odb $(ECO_CASE_BUILD)/dsb_partition/dsb_partition_slow.lib \
  $(ECO_CASE_BUILD)/dsb_partition/dsb_partition_fast.lib $(KIT)/manifest
	$(call eco_case,top,resize); test $$? -eq 1
	grep "after the change file, cells added 0, removed 0, moved 0, resized 1$$" $(ECO_CASES)/resize.log
	grep "metal eco: the change touched cells, not only wires" $(ECO_CASES)/resize.log
	$(call eco_case,top,move); test $$? -eq 1
	grep "after the change file, cells added 0, removed 0, moved 1, resized 0$$" $(ECO_CASES)/move.log
	grep "metal eco: the change touched cells, not only wires" $(ECO_CASES)/move.log

metal-eco-marker-cases: $(ECO_CASE_BUILD)/dsb_partition/final.odb $(KIT)/manifest
	$(call eco_case,partition,antenna)
	grep -E "metal_eco, [1-9][0-9]* antenna violations after routing" $(ECO_CASES)/antenna.log
	grep "metal_eco, 0 antenna violations after bridging" $(ECO_CASES)/antenna.log
	grep "after routing, cells added 0, removed 0, moved 0, resized 0$$" $(ECO_CASES)/antenna.log
	grep "metal eco: 0 antenna violations and 0 DRC markers at the end" $(ECO_CASES)/antenna.log
	$(call eco_case,partition,undriven); test $$? -eq 1
	grep -E "metal_eco, [1-9][0-9]* antenna violations after bridging" $(ECO_CASES)/undriven.log
	grep -E "metal eco: [1-9][0-9]* antenna violations and 0 DRC markers left" $(ECO_CASES)/undriven.log
	$(call eco_case,partition,blocked_pin); test $$? -eq 1
	grep -E "metal eco: 0 antenna violations and [1-9][0-9]* DRC markers left" $(ECO_CASES)/blocked_pin.log

metal-eco-hold-case: $(ECO_CASE_BUILD)/dsb_partition/final.odb $(KIT)/manifest
	$(call eco_case,partition,hold)
	grep -E "metal eco: hold at spare_[0-9]+_flop/D, hold -" $(ECO_CASES)/hold.log
	grep -E "after the hold repair spare_[0-9]+_flop/D has hold [0-9]" $(ECO_CASES)/hold.log
	grep -E "metal eco: [0-9]+ nets routed again, [12] hold rounds" $(ECO_CASES)/hold.log

.PHONY: metal-eco-cases metal-eco-marker-cases metal-eco-hold-case
