BUILD ?= build
NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export BUILD_ROOT := $(BUILD)
export NUM_THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: all port port-synth port-floorplan port-pdn port-scan port-place port-report port-cts port-views \
	top top-synth top-floorplan top-pdn top-scan top-place top-report \
	check check-floorplan early test docs model clean

all: port top

# INPUTS
# Each level's RTL list is the one that sign-off reads from its design file.
rtl_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
PORT_RTL := $(call rtl_list,atu_port)
TOP_RTL := $(call rtl_list,atu_top)

PORT_SDC ?= constraints/atu_port_flow.sdc
TOP_SDC ?= constraints/atu_top_flow.sdc
SDC_HELPERS := $(wildcard /opt/signoff/sdc.tcl)

FLOW_COMMON := flow/kit.tcl flow/open.tcl flow/timing.tcl
TOOLS := $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null)

# STAGE KEYS
# A stage reruns when its key changes. The key hashes the key of the stage
# before it, the settings given as words and the content of its files, so a
# restored build folder is reused whatever the dates of its files.
key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

port_synth_key := $(call key,$(TOOLS) $(PORT_RTL),$(PORT_RTL) flow/synth.tcl flow/kit.tcl flow/settings/atu_port.tcl)
port_common := $(FLOW_COMMON) flow/settings/atu_port.tcl $(PORT_SDC) constraints/atu_port.sdc $(SDC_HELPERS)
port_floorplan_key := $(call key,$(port_synth_key) $(NUM_THREADS) $(PORT_SDC),flow/floorplan_port.tcl flow/pins.tcl $(port_common))
port_pdn_key := $(call key,$(port_floorplan_key),flow/pdn_port.tcl $(port_common))
port_scan_key := $(call key,$(port_pdn_key),flow/scan.tcl $(port_common))
port_place_key := $(call key,$(port_scan_key),flow/place.tcl $(port_common))
port_report_key := $(call key,$(port_place_key),flow/report.tcl $(port_common))
port_cts_key := $(call key,$(port_place_key),flow/cts.tcl $(port_common))
port_views_key := $(call key,$(port_cts_key),flow/views.tcl $(port_common))

top_synth_key := $(call key,$(TOOLS) $(TOP_RTL),$(TOP_RTL) flow/synth.tcl flow/kit.tcl flow/settings/atu_top.tcl)
top_common := $(FLOW_COMMON) flow/settings/atu_top.tcl $(TOP_SDC) constraints/atu_top.sdc $(SDC_HELPERS)
top_floorplan_key := $(call key,$(top_synth_key) $(port_views_key) $(NUM_THREADS) $(TOP_SDC),flow/floorplan_top.tcl flow/pins.tcl $(top_common))
top_pdn_key := $(call key,$(top_floorplan_key),flow/pdn_top.tcl $(top_common))
top_scan_key := $(call key,$(top_pdn_key),flow/scan.tcl $(top_common))
top_place_key := $(call key,$(top_scan_key),flow/place.tcl $(top_common))
top_report_key := $(call key,$(top_place_key),flow/report.tcl $(top_common))

# STAGE RUNNER
# $(1) level, $(2) stage, $(3) key, $(4) checkpoint, $(5) command. The key is
# written only after the command succeeds. A constraint that matches nothing
# (an object not found while the SDC is read) fails the stage.
SDC_MISSES := STA-03(49|51|53|61|63|66)

define run_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	@if [ -f $(4) ] && [ "$$(cat $(BUILD)/$(1)/$(2)/stage.key 2>/dev/null)" = "$(3)" ]; then \
	  echo "$(1) $(2): unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/$(2)/stage.key; \
	  echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2)/$(2).log"; \
	  if ! $(5) > $(BUILD)/$(1)/$(2)/$(2).log 2>&1; then \
	    tail -n 30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; \
	  fi; \
	  if grep -E '$(SDC_MISSES)' $(BUILD)/$(1)/$(2)/$(2).log; then \
	    echo "$(1) $(2): a constraint matches nothing"; exit 1; \
	  fi; \
	  echo $(3) > $(BUILD)/$(1)/$(2)/stage.key; \
	fi
endef

openroad_stage = LEVEL=$(1) SDC_FILE=$(2) $(OPENROAD) -no_init -no_splash -exit $(3)

# PARTITION
port: port-report port-views

port-synth:
	$(call run_stage,atu_port,synth,$(port_synth_key),$(BUILD)/atu_port/synth/atu_port.v,\
	  LEVEL=atu_port RTL_FILES="$(PORT_RTL)" $(YOSYS) -c flow/synth.tcl)

port-floorplan: port-synth
	$(call run_stage,atu_port,floorplan,$(port_floorplan_key),$(BUILD)/atu_port/floorplan/atu_port.odb,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/floorplan_port.tcl))

port-pdn: port-floorplan
	$(call run_stage,atu_port,pdn,$(port_pdn_key),$(BUILD)/atu_port/pdn/atu_port.odb,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/pdn_port.tcl))

port-scan: port-pdn
	$(call run_stage,atu_port,scan,$(port_scan_key),$(BUILD)/atu_port/scan/atu_port.odb,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/scan.tcl))

port-place: port-scan
	$(call run_stage,atu_port,place,$(port_place_key),$(BUILD)/atu_port/place/atu_port.odb,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/place.tcl))

port-report: port-place
	$(call run_stage,atu_port,report,$(port_report_key),$(BUILD)/atu_port/report/summary.rpt,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/report.tcl))
	@cat $(BUILD)/atu_port/report/summary.rpt

port-cts: port-place
	$(call run_stage,atu_port,cts,$(port_cts_key),$(BUILD)/atu_port/cts/atu_port.odb,\
	  $(call openroad_stage,atu_port,$(PORT_SDC),flow/cts.tcl))

# One session a corner, since a session with several gives every view the slow clock-to-output
port-views: port-cts
	$(call run_stage,atu_port,views,$(port_views_key),$(BUILD)/atu_port/views/atu_port_fast.lib,\
	  for corner in SS TT FF; do CORNER=$$corner $(call openroad_stage,atu_port,$(PORT_SDC),flow/views.tcl) || exit 1; done)

# TOP
top: top-report

top-synth:
	$(call run_stage,atu_top,synth,$(top_synth_key),$(BUILD)/atu_top/synth/atu_top.v,\
	  LEVEL=atu_top RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/synth.tcl)

top-floorplan: top-synth port-views
	$(call run_stage,atu_top,floorplan,$(top_floorplan_key),$(BUILD)/atu_top/floorplan/atu_top.odb,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/floorplan_top.tcl))

top-pdn: top-floorplan
	$(call run_stage,atu_top,pdn,$(top_pdn_key),$(BUILD)/atu_top/pdn/atu_top.odb,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/pdn_top.tcl))

top-scan: top-pdn
	$(call run_stage,atu_top,scan,$(top_scan_key),$(BUILD)/atu_top/scan/atu_top.odb,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/scan.tcl))

top-place: top-scan
	$(call run_stage,atu_top,place,$(top_place_key),$(BUILD)/atu_top/place/atu_top.odb,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/place.tcl))

top-report: top-place
	$(call run_stage,atu_top,report,$(top_report_key),$(BUILD)/atu_top/report/summary.rpt,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/report.tcl))
	@cat $(BUILD)/atu_top/report/summary.rpt

# CHECKS
# Each signoff run empties its own --out folder, so every run gets one.
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants

check-floorplan: port-place
	LEVEL=atu_port $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	@echo "check_floorplan on a bad input, which must fail:"
	@if LEVEL=atu_port SETTINGS=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(BUILD)/atu_port/place/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; \
	else \
	  grep MISS $(BUILD)/atu_port/place/check_bad.log; \
	fi

early: port-place top-synth
	signoff run signoff/atu_port.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/atu_port/place/atu_port.odb \
	  --out $(BUILD)/signoff/atu_port.early
	signoff run signoff/atu_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/atu_top/synth/atu_top.v \
	  --out $(BUILD)/signoff/atu_top.early

test:
	signoff lock
	signoff run signoff/atu_port.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/atu_port.function
	signoff run signoff/atu_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/atu_top.function

docs:
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

check: docs test check-floorplan early

# MURPHI MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/atu_port $(BUILD)/atu_top
