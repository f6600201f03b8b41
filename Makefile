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
  image-$(level) check-floorplan-$(level))

all: place-partition abstract-partition place-top

partition: place-partition abstract-partition
top: place-top

# a .sum file is rewritten only when the content of its inputs changes, so the step
# behind it reruns on content, not on dates
stamp = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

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
level_env = DESIGN=$($(1)_DESIGN) OUTPUT_DIR=$(BUILD)/$($(1)_DESIGN) \
  SETTINGS=flow/settings/$($(1)_DESIGN).tcl SDC=constraints/$($(1)_DESIGN).func.sdc \
  FILE_LIST=$($(1)_FILES) BLOCK_VIEWS="$($(1)_VIEWS)"

define level_rules
$(1)_DIR := $(BUILD)/$($(1)_DESIGN)
$(1)_COMMON := flow/common.tcl flow/settings/$($(1)_DESIGN).tcl constraints/$($(1)_DESIGN).func.sdc $(KIT)/manifest

$$($(1)_DIR)/synth.sum: tools/synth.tcl $$($(1)_COMMON) $($(1)_FILES) $$(call listed,$($(1)_FILES)) \
  $(foreach view,$($(1)_VIEWS),$(view).lef $(view)_slow.lib) FORCE
	$$(stamp)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)) $$(SYNTH_RUN) > $$(@D)/logs/synth.log 2>&1 || (tail -30 $$(@D)/logs/synth.log; exit 1)

synth-$(1): $$($(1)_DIR)/synth.v
endef

# $(1) level, $(2) stage, $(3) what the stage reads
define stage_rules
$$($(1)_DIR)/$(2).sum: flow/$(2).tcl $$($(1)_COMMON) $(3) FORCE
	$$(stamp)

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).sum
	@mkdir -p $$(@D)/logs
	$$(call level_env,$(1)) $$(PNR_RUN) flow/$(2).tcl > $$(@D)/logs/$(2).log 2>&1 || (tail -30 $$(@D)/logs/$(2).log; exit 1)

$(2)-$(1): $$($(1)_DIR)/$(2).odb
endef

$(foreach level,partition top,$(eval $(call level_rules,$(level))))

$(foreach level,partition top,$(eval $(call stage_rules,$(level),floorplan,$$($(level)_DIR)/synth.v \
  $(foreach view,$($(level)_VIEWS),$(view).lef $(view)_slow.lib))))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),macros,$$($(level)_DIR)/floorplan.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),pins,$$($(level)_DIR)/macros.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),pdn,$$($(level)_DIR)/pins.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),scan,$$($(level)_DIR)/pdn.odb)))
$(foreach level,partition top,$(eval $(call stage_rules,$(level),place,$$($(level)_DIR)/scan.odb)))

# clock tree and global route of the partition, outside all and ci until they are settled
$(eval $(call stage_rules,partition,cts,$$(partition_DIR)/place.odb))
$(eval $(call stage_rules,partition,groute,$$(partition_DIR)/cts.odb))

.PHONY: cts-partition groute-partition

# the partition's views for the top: a LEF abstract and one Liberty model a corner, each
# written in a session of its own from constraints without drivers
abstract-partition: $(partition_DIR)/dsb_partition.lef

$(partition_DIR)/abstract.sum: flow/abstract.tcl $(partition_COMMON) $(partition_DIR)/place.odb FORCE
	$(stamp)

$(partition_DIR)/dsb_partition.lef: $(partition_DIR)/abstract.sum
	grep -v set_driving_cell constraints/dsb_partition.func.sdc > $(@D)/view.sdc
	for corner in slow typ fast; do \
	  $(call level_env,partition) CORNER=$$corner $(PNR_RUN) flow/abstract.tcl \
	    > $(@D)/logs/abstract_$$corner.log 2>&1 || { tail -30 $(@D)/logs/abstract_$$corner.log; exit 1; }; \
	done

$(BUILD)/dsb_partition/dsb_partition_slow.lib: $(partition_DIR)/dsb_partition.lef

# pictures of the placed levels
image-partition image-top: image-%: $(BUILD)/$$(%_DESIGN)/place.odb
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

# the check's own bad case, which must fail
check-floorplan-case: $(KIT)/manifest
	@mkdir -p $(BUILD)
	DESIGN=dsb_partition SETTINGS=tests/cases/floorplan_bad_partition.tcl BLOCK_VIEWS= \
	  DEF=tests/cases/floorplan_bad_partition.def LIMITS=signoff/dsb_partition.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; \
	  test $$? -eq 1 && grep FAIL $(BUILD)/check_floorplan_case.log

# netlists and layouts of every level, held against the withdrawn macro, and the check's
# own bad case, which must fail
check-withdrawn: place-partition place-top
	$(PYTHON_EXE) scripts/check_withdrawn.py $(foreach level,partition top,$($(level)_DIR)/synth.v $($(level)_DIR)/place.def)
	! $(PYTHON_EXE) scripts/check_withdrawn.py tests/cases/withdrawn/old_chip_buffer.v > $(BUILD)/check_withdrawn_case.log

# sign-off: each partial run has a folder of its own, since a run empties its folder
PYTHON_EXE ?= python3
SIGNOFF_CORES := 8
SIGNOFF_FUNCTION := lock,design,bench

signoff-function-partition signoff-function-top: signoff-function-%:
	signoff run signoff/$($*_DESIGN).toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$($*_DESIGN).function

signoff-early-partition signoff-early-top: signoff-early-%: place-%
	signoff run signoff/$($*_DESIGN).toml --early $(BUILD)/$($*_DESIGN)/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$($*_DESIGN).early

unit:
	bash scripts/unit.sh

# what CI runs on every landing; .ci/run calls it with -k, so one failure does not hide another
ci: ci-function ci-unit ci-flow ci-early ci-floorplan ci-withdrawn

ci-function: kit
	$(MAKE) signoff-function-partition
	$(MAKE) signoff-function-top

ci-unit: unit

ci-flow: all

ci-early: signoff-early-partition signoff-early-top

ci-floorplan: check-floorplan check-floorplan-case

ci-withdrawn: check-withdrawn

.PHONY: check-withdrawn unit ci ci-function ci-unit ci-flow ci-early ci-floorplan ci-withdrawn signoff-function-partition signoff-function-top signoff-early-partition signoff-early-top
