BUILD ?= build
NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export BUILD_ROOT := $(BUILD)
export NUM_THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: all port port-synth port-floorplan port-pdn port-scan port-place port-report port-cts port-views \
	port-route-global port-route-detail port-eco port-touchup port-vt-swap port-setup-eco port-final port-final-report \
	top top-synth top-floorplan top-pdn top-scan top-place top-report \
	top-cts top-route-global top-route-detail top-route-clean top-touchup top-vt-swap top-final top-final-report top-views \
	check check-floorplan early test docs model clean power-sources signoff own-checks handoff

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
port_place_key := $(call key,$(port_scan_key),flow/place.tcl flow/stitch.tcl $(port_common))
port_report_key := $(call key,$(port_place_key),flow/report.tcl $(port_common))
port_backend := $(port_common) flow/settings/atu_port_backend.tcl flow/clock_slew.tcl flow/clock_branches.tcl
port_cts_key := $(call key,$(port_place_key) $(BACKEND_CORNERS),flow/cts.tcl $(port_backend))
port_route_global_key := $(call key,$(port_cts_key),flow/route_global.tcl $(port_backend))
port_route_detail_key := $(call key,$(port_route_global_key),flow/route_detail.tcl $(port_backend))
port_eco_key := $(call key,$(port_route_detail_key),flow/eco.tcl flow/eco_procs.tcl $(port_backend))
port_touchup_key := $(call key,$(port_eco_key),flow/touchup_extract.tcl flow/touchup.tcl flow/drt_retry.tcl flow/eco_procs.tcl flow/settings/atu_port_touchup.tcl $(port_backend))
port_vt_swap_key := $(call key,$(port_touchup_key),flow/vt_swap_extract.tcl flow/vt_swap.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/settings/atu_port_vt_swap.tcl $(port_backend))
port_setup_eco_key := $(call key,$(port_vt_swap_key),flow/setup_eco_extract.tcl flow/setup_eco.tcl flow/drt_retry.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/settings/atu_port_setup_eco.tcl $(port_backend))
port_final_key := $(call key,$(port_setup_eco_key),flow/final.tcl flow/gds.sh $(port_backend))
port_final_report_key := $(call key,$(port_final_key),flow/report.tcl $(port_backend))
port_views_key := $(call key,$(port_final_key),flow/views.tcl $(port_common))

top_synth_key := $(call key,$(TOOLS) $(TOP_RTL),$(TOP_RTL) flow/synth.tcl flow/kit.tcl flow/settings/atu_top.tcl)
# The top reads the partition through its views alone, so the keys of the top's
# stages from the floorplan on end in a digest of the views' content, which the
# shell reads when the stage is due, after the views are written. A partition
# built again to the same views leaves the top as it is.
PORT_VIEW_FILES = $(addprefix $(BUILD)/atu_port/views/,atu_port.lef atu_port_slow.lib atu_port_typical.lib \
  atu_port_fast.lib atu_port_latency_slow.tcl atu_port_latency_typical.tcl atu_port_latency_fast.tcl)
port_views_digest := -$$(cat $(PORT_VIEW_FILES) | sha256sum | cut -c1-16)
top_common := $(FLOW_COMMON) flow/settings/atu_top.tcl $(TOP_SDC) constraints/atu_top.sdc $(SDC_HELPERS)
# The chain of keys holds no digest (whose command names the build folder), so
# a stage's key is the same whatever the folder is called; each stage's own key
# ends in the digest, read when the stage is due.
top_floorplan_base := $(call key,$(top_synth_key) $(NUM_THREADS) $(TOP_SDC),flow/floorplan_top.tcl flow/pins.tcl $(top_common))
top_pdn_base := $(call key,$(top_floorplan_base),flow/pdn_top.tcl $(top_common))
top_scan_base := $(call key,$(top_pdn_base),flow/scan.tcl $(top_common))
top_place_base := $(call key,$(top_scan_base),flow/place.tcl flow/stitch.tcl flow/scan_order_top.tcl flow/noc_gates_top.tcl $(top_common))
top_report_base := $(call key,$(top_place_base),flow/report.tcl $(top_common))
top_backend := $(top_common) flow/settings/atu_top_backend.tcl flow/clock_roots_top.tcl flow/clock_slew.tcl flow/clock_branches.tcl
top_cts_base := $(call key,$(top_place_base) $(BACKEND_CORNERS),flow/cts.tcl flow/macro_clock_top.tcl $(top_backend))
top_route_global_base := $(call key,$(top_cts_base),flow/route_global.tcl flow/settings/atu_top_route_global.tcl $(top_backend))
# The top's detailed route needs 30 to 42 GB (run top_route_04 at 14 threads:
# 42.0 GB at its peak), so it runs alone and takes the machine's cores; their
# count is part of its key, since the router's result follows it. With the
# top's hold lines (run top_route_07) the router at 14 threads held 46.7 GiB
# in its first pass on a machine of 48 GiB without swap and was stopped by the
# kernel; it runs at 12, and at 12 it held up to 53.6 GiB in memory and swap.
TOP_ROUTE_THREADS ?= 12
top_route_detail_base := $(call key,$(top_route_global_base) $(TOP_ROUTE_THREADS),flow/route_detail_top.tcl flow/settings/atu_top_route_detail.tcl $(top_backend))
top_route_clean_base := $(call key,$(top_route_detail_base) $(TOP_ROUTE_THREADS),flow/route_clean_top.tcl flow/drt_retry.tcl flow/routed_procs.tcl $(top_backend))
top_touchup_base := $(call key,$(top_route_clean_base),flow/touchup_extract.tcl flow/touchup.tcl flow/drt_retry.tcl flow/eco_procs.tcl flow/settings/atu_top_touchup.tcl $(top_backend))
# The top's VT swap stage and then its final stage read the second route
# stage's database. On run top_route_07 the touch-up stage changed 877 cells
# (779 of them hold buffers) and routed their 1,731 nets again; the route
# ended with 1,882 router violations in the logic column east of the
# partitions, unchanged over its last 61 passes. So the touch-up stays out of
# the top's chain until its route converges: make top-touchup still runs it,
# and TOP_FINAL_INPUT=touchup puts it in place of the VT swap stage.
top_vt_swap_base := $(call key,$(top_route_clean_base),flow/vt_swap_extract.tcl flow/vt_swap.tcl flow/eco_procs.tcl flow/routed_procs.tcl flow/settings/atu_top_vt_swap.tcl $(top_backend))
TOP_FINAL_INPUT ?= vt_swap
top_final_base := $(call key,$(top_$(TOP_FINAL_INPUT)_base) $(TOP_FINAL_INPUT) $(port_final_key),flow/final.tcl flow/gds.sh $(top_backend))
top_final_report_base := $(call key,$(top_final_base),flow/report.tcl $(top_backend))
top_views_base := $(call key,$(top_final_base),flow/views.tcl $(top_common))
$(foreach stage,floorplan pdn scan place report cts route_global route_detail route_clean touchup vt_swap final final_report views,\
  $(eval top_$(stage)_key = $(top_$(stage)_base)$$(port_views_digest)))

# STAGE RUNNER
# $(1) level, $(2) stage, $(3) key, $(4) checkpoint, $(5) command. The key is
# written only after the command succeeds. A stage that runs empties its
# folder first, so that no report of an earlier run (one that the tools write
# only on a finding, such as a congestion report) is read as this run's. A
# constraint that matches nothing (an object not found while the SDC is read)
# fails the stage.
SDC_MISSES := STA-03(49|51|53|61|63|66)

define run_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	@if [ -f $(4) ] && [ "$$(cat $(BUILD)/$(1)/$(2)/stage.key 2>/dev/null)" = "$(3)" ]; then \
	  echo "$(1) $(2): unchanged"; \
	else \
	  rm -rf $(BUILD)/$(1)/$(2); mkdir -p $(BUILD)/$(1)/$(2); \
	  echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2)/$(2).log"; \
	  if ! ( $(5) ) > $(BUILD)/$(1)/$(2)/$(2).log 2>&1; then \
	    tail -n 30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; \
	  fi; \
	  if [ ! -s $(BUILD)/$(1)/$(2)/$(2).log ]; then \
	    echo "$(1) $(2): the stage wrote no log"; exit 1; \
	  fi; \
	  if grep -E '$(SDC_MISSES)' $(BUILD)/$(1)/$(2)/$(2).log; then \
	    echo "$(1) $(2): a constraint matches nothing"; exit 1; \
	  fi; \
	  echo $(3) > $(BUILD)/$(1)/$(2)/stage.key; \
	fi
endef

# Each corner's Liberty view of a level must stand after its views stage: on
# run top_route_06 every session wrote the top's view under the fast corner's
# name, and the stage still passed on its one checkpoint.
views_present = for view in slow typical fast; do \
	  test -s $(BUILD)/$(1)/views/$(1)_$$view.lib || { echo "views: no $$view view of $(1)"; exit 1; }; \
	  grep -q "library *( *$(1)_$$view *)" $(BUILD)/$(1)/views/$(1)_$$view.lib || { echo "views: $(1)_$$view.lib names another library"; exit 1; }; \
	done

openroad_stage = LEVEL=$(1) SDC_FILE=$(2) $(OPENROAD) -no_init -no_splash -exit $(3)

# From the clock tree on, hold is repaired and reported at the fast corner too.
BACKEND_CORNERS ?= SS FF
backend_stage = CORNERS="$(BACKEND_CORNERS)" $(call openroad_stage,$(1),$(2),$(3))

# PARTITION
port: port-report port-final-report port-views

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
	  $(call backend_stage,atu_port,$(PORT_SDC),flow/cts.tcl))

port-route-global: port-cts
	$(call run_stage,atu_port,route_global,$(port_route_global_key),$(BUILD)/atu_port/route_global/atu_port.odb,\
	  $(call backend_stage,atu_port,$(PORT_SDC),flow/route_global.tcl))

port-route-detail: port-route-global
	$(call run_stage,atu_port,route_detail,$(port_route_detail_key),$(BUILD)/atu_port/route_detail/atu_port.odb,\
	  $(call backend_stage,atu_port,$(PORT_SDC),flow/route_detail.tcl))

# Repairs on the routed database, judged on its extraction, and a route of
# the nets they touch
port-eco: port-route-detail
	$(call run_stage,atu_port,eco,$(port_eco_key),$(BUILD)/atu_port/eco/atu_port.odb,\
	  $(call backend_stage,atu_port,$(PORT_SDC),flow/eco.tcl))

# The last violations, by ECO on the routed database (flow/touchup.tcl), with
# the extraction in a session of its own
port-touchup: port-eco
	$(call run_stage,atu_port,touchup,$(port_touchup_key),$(BUILD)/atu_port/touchup/atu_port.odb,\
	  ( $(call openroad_stage,atu_port,$(PORT_SDC),flow/touchup_extract.tcl) && \
	    $(call backend_stage,atu_port,$(PORT_SDC),flow/touchup.tcl) ))

# The last setup misses by threshold voltage on the touch-up stage's routed
# database, with every wire kept (flow/vt_swap.tcl), the extraction again in
# a session of its own
port-vt-swap: port-touchup
	$(call run_stage,atu_port,vt_swap,$(port_vt_swap_key),$(BUILD)/atu_port/vt_swap/atu_port.odb,\
	  ( VT_SWAP_INPUT=touchup $(call openroad_stage,atu_port,$(PORT_SDC),flow/vt_swap_extract.tcl) && \
	    VT_SWAP_INPUT=touchup $(call backend_stage,atu_port,$(PORT_SDC),flow/vt_swap.tcl) ))

# Hold buffers that sit on the last setup misses are taken out where hold
# allows (flow/setup_eco.tcl), on the VT swap stage's routed database, with
# the extraction in a session of its own; only the nets that gain loads are
# routed again
port-setup-eco: port-vt-swap
	$(call run_stage,atu_port,setup_eco,$(port_setup_eco_key),$(BUILD)/atu_port/setup_eco/atu_port.odb,\
	  ( $(call openroad_stage,atu_port,$(PORT_SDC),flow/setup_eco_extract.tcl) && \
	    $(call backend_stage,atu_port,$(PORT_SDC),flow/setup_eco.tcl) ))

port-final: port-setup-eco
	$(call run_stage,atu_port,final,$(port_final_key),$(BUILD)/atu_port/final/atu_port.gds,\
	  ( FINAL_INPUT=setup_eco $(call backend_stage,atu_port,$(PORT_SDC),flow/final.tcl) && LEVEL=atu_port sh flow/gds.sh ))

port-final-report: port-final
	$(call run_stage,atu_port,report_final,$(port_final_report_key),$(BUILD)/atu_port/report_final/summary.rpt,\
	  REPORT_STAGE=final $(call backend_stage,atu_port,$(PORT_SDC),flow/report.tcl))
	@cat $(BUILD)/atu_port/report_final/summary.rpt

# One session a corner, since a session with several gives every view the slow clock-to-output
port-views: port-final
	$(call run_stage,atu_port,views,$(port_views_key),$(BUILD)/atu_port/views/atu_port_fast.lib,\
	  for corner in SS TT FF; do CORNER=$$corner $(call openroad_stage,atu_port,$(PORT_SDC),flow/views.tcl) || exit 1; done && \
	  $(call views_present,atu_port))

# TOP
top: top-report top-final-report top-views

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

# The top's chains are ordered by clock gate in a second session
# (flow/scan_order_top.tcl), and the clock gates with enables from NoC inputs
# move to their registers in a third (flow/noc_gates_top.tcl); each writes the
# stage's database again
top-place: top-scan
	$(call run_stage,atu_top,place,$(top_place_key),$(BUILD)/atu_top/place/atu_top.odb,\
	  ( $(call openroad_stage,atu_top,$(TOP_SDC),flow/place.tcl) && \
	    $(call openroad_stage,atu_top,$(TOP_SDC),flow/scan_order_top.tcl) && \
	    $(call openroad_stage,atu_top,$(TOP_SDC),flow/noc_gates_top.tcl) ))

top-report: top-place
	$(call run_stage,atu_top,report,$(top_report_key),$(BUILD)/atu_top/report/summary.rpt,\
	  $(call openroad_stage,atu_top,$(TOP_SDC),flow/report.tcl))
	@cat $(BUILD)/atu_top/report/summary.rpt

# The RAMs' clock buffers are fed at a leaf's depth, RAM clocks get delay
# cells where their inputs are short of setup, and RAM inputs short of hold
# get delay cells, in a second session (flow/macro_clock_top.tcl), which
# writes the stage's database again
top-cts: top-place
	$(call run_stage,atu_top,cts,$(top_cts_key),$(BUILD)/atu_top/cts/atu_top.odb,\
	  ( $(call backend_stage,atu_top,$(TOP_SDC),flow/cts.tcl) && \
	    $(call backend_stage,atu_top,$(TOP_SDC),flow/macro_clock_top.tcl) ))

top-route-global: top-cts
	$(call run_stage,atu_top,route_global,$(top_route_global_key),$(BUILD)/atu_top/route_global/atu_top.odb,\
	  $(call backend_stage,atu_top,$(TOP_SDC),flow/route_global.tcl))

# The detailed route in two stages, each with a database of its own: a fixed
# number of passes (flow/route_detail_top.tcl), then the rest until clean
# (flow/route_clean_top.tcl)
top-route-detail: top-route-global
	$(call run_stage,atu_top,route_detail,$(top_route_detail_key),$(BUILD)/atu_top/route_detail/atu_top.odb,\
	  NUM_THREADS=$(TOP_ROUTE_THREADS) $(call backend_stage,atu_top,$(TOP_SDC),flow/route_detail_top.tcl))

top-route-clean: top-route-detail
	$(call run_stage,atu_top,route_clean,$(top_route_clean_key),$(BUILD)/atu_top/route_clean/atu_top.odb,\
	  NUM_THREADS=$(TOP_ROUTE_THREADS) $(call backend_stage,atu_top,$(TOP_SDC),flow/route_clean_top.tcl))

# The last violations by ECO on the routed database (flow/touchup.tcl), which
# routes again only the nets that it touches
top-touchup: top-route-clean
	$(call run_stage,atu_top,touchup,$(top_touchup_key),$(BUILD)/atu_top/touchup/atu_top.odb,\
	  ( TOUCHUP_INPUT=route_clean $(call openroad_stage,atu_top,$(TOP_SDC),flow/touchup_extract.tcl) && \
	    TOUCHUP_INPUT=route_clean $(call backend_stage,atu_top,$(TOP_SDC),flow/touchup.tcl) ))

# Threshold voltages swapped on the routed database for the last setup, slew
# and hold misses, with every wire kept (flow/vt_swap.tcl)
top-vt-swap: top-route-clean
	$(call run_stage,atu_top,vt_swap,$(top_vt_swap_key),$(BUILD)/atu_top/vt_swap/atu_top.odb,\
	  ( VT_SWAP_INPUT=route_clean $(call openroad_stage,atu_top,$(TOP_SDC),flow/vt_swap_extract.tcl) && \
	    VT_SWAP_INPUT=route_clean $(call backend_stage,atu_top,$(TOP_SDC),flow/vt_swap.tcl) ))

top-final: top-$(subst _,-,$(TOP_FINAL_INPUT)) port-final
	$(call run_stage,atu_top,final,$(top_final_key),$(BUILD)/atu_top/final/atu_top.gds,\
	  ( FINAL_INPUT=$(TOP_FINAL_INPUT) $(call backend_stage,atu_top,$(TOP_SDC),flow/final.tcl) && LEVEL=atu_top sh flow/gds.sh ))

top-final-report: top-final
	$(call run_stage,atu_top,report_final,$(top_final_report_key),$(BUILD)/atu_top/report_final/summary.rpt,\
	  REPORT_STAGE=final $(call backend_stage,atu_top,$(TOP_SDC),flow/report.tcl))
	@cat $(BUILD)/atu_top/report_final/summary.rpt

# One session a corner, as for the partition
top-views: top-final port-views
	$(call run_stage,atu_top,views,$(top_views_key),$(BUILD)/atu_top/views/atu_top_fast.lib,\
	  for corner in SS TT FF; do CORNER=$$corner $(call openroad_stage,atu_top,$(TOP_SDC),flow/views.tcl) || exit 1; done && \
	  $(call views_present,atu_top))

# CHECKS
# Each signoff run empties its own --out folder, so every run gets one.
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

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

# HAND-OFF VIEWS
# What integration takes of each level: GDS, abstract LEF, one Liberty file a
# corner, the routed netlist, its parasitics and the mode constraints.
HANDOFF := $(BUILD)/handoff

handoff: port-views top-views
	@for level in atu_port atu_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/final/$$level.spef \
	     $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	  cp constraints/$$level.sdc constraints/$${level}_gen5.sdc constraints/$${level}_gen4.sdc \
	     constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	@ls $(HANDOFF)/*

# BUMP FEED POINTS
# Sign-off reads the top's supply sources from a committed copy of what the
# top's power grid stage writes.
power-sources: top-pdn
	cp $(BUILD)/atu_top/pdn/power_sources.toml signoff/atu_top.power.toml

# WHOLE SIGN-OFF
# Every level to GDS, then the sign-off command and our own checks. Each step
# runs even when one before it fails, and the target fails if any did.
SIGNOFF_FAILED = $(BUILD)/signoff/failed.txt

signoff: port top power-sources handoff
	@mkdir -p $(BUILD)/signoff; rm -f $(SIGNOFF_FAILED)
	signoff run signoff/atu_port.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/atu_port || echo "signoff atu_port" >> $(SIGNOFF_FAILED)
	signoff run signoff/atu_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/atu_top || echo "signoff atu_top" >> $(SIGNOFF_FAILED)
	$(MAKE) -j4 own-checks || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# OWN CHECKS
# What the sign-off command does not measure, on the final databases and
# netlists. Each check writes its log; a check that misses or cannot run is
# listed in failed.txt, and own-checks fails at the end if any is. They can
# run side by side (make -j4 own-checks).
OWN := $(BUILD)/own
OWN_THREADS ?= 4
PORT_FINAL := $(BUILD)/atu_port/final/atu_port
TOP_FINAL := $(BUILD)/atu_top/final/atu_top
OWN_TREES := $(foreach mode,gen5 gen4,$(foreach corner,SS FF,own-trees-$(mode)-$(corner)))
OWN_FLAT := $(foreach mode,gen5 gen4 shift,$(foreach corner,SS FF,own-flat-$(mode)-$(corner)))
OWN_GATE := own-reset-atu_port own-reset-atu_top own-scan-atu_port own-scan-atu_top own-rate own-gate-bad
own_check = @mkdir -p $(OWN); if ! $(2) > $(OWN)/$(1).log 2>&1; then echo $(1) >> $(OWN)/failed.txt; fi; \
	grep -E '^(PASS|MISS|FAIL)' $(OWN)/$(1).log | sed 's/^/$(1): /' | head -n 40
own_sta = MODE=$(1) CORNER=$(2) NUM_THREADS=$(OWN_THREADS) REPORT_DIR=$(OWN)/$(3) \
	TOP_NETLIST=$(TOP_FINAL).v PORT_NETLIST=$(PORT_FINAL).v TOP_SPEF=$(TOP_FINAL).spef PORT_SPEF=$(PORT_FINAL).spef \
	sta -no_init -no_splash -exit scripts/$(3).tcl

.PHONY: own-start own-channels own-slvt own-ir own-ir-lump $(OWN_TREES) $(OWN_FLAT) $(OWN_GATE)

own-checks: own-channels own-slvt own-ir $(OWN_TREES) $(OWN_FLAT) $(OWN_GATE)
	@if [ -s $(OWN)/failed.txt ]; then echo "own checks that missed or could not run:"; cat $(OWN)/failed.txt; exit 1; fi
	@echo "own checks passed"

own-start:
	@mkdir -p $(OWN); rm -f $(OWN)/failed.txt

own-channels: own-start
	$(call own_check,channels,PORT_DB=$(PORT_FINAL).odb TOP_DB=$(TOP_FINAL).odb $(OPENROAD) -no_init -no_splash -exit scripts/check_channels.tcl)

own-slvt: own-start
	$(call own_check,slvt,PORT_DB=$(PORT_FINAL).odb TOP_DB=$(TOP_FINAL).odb $(OPENROAD) -no_init -no_splash -exit scripts/check_slvt.tcl)

# IR drop of the top with each partition's current spread over its supply
# pins; reads both levels' sign-off power. own-ir-lump is its bad input: the
# whole current of each copy on one point, which must miss.
own_ir = TOP_POWER=$(BUILD)/signoff/atu_top/power/instances.tsv PORT_POWER=$(BUILD)/signoff/atu_port/power/instances.tsv \
	PORT_REPORT=$(BUILD)/signoff/atu_port/report.json NUM_THREADS=$(OWN_THREADS) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS) scripts/ir_hier.tcl

own-ir: own-start
	$(call own_check,ir,REPORT_DIR=$(OWN)/ir $(own_ir))

own-ir-lump: own-start
	$(call own_check,ir-lump,sh -c 'LUMP=1 REPORT_DIR=$(OWN)/ir_lump $(own_ir); test $$? -eq 2')

$(OWN_TREES): own-trees-%: own-start
	$(call own_check,trees-$*,$(call own_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),clock_trees))

$(OWN_FLAT): own-flat-%: own-start
	$(call own_check,flat-$*,$(call own_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing))

own-reset-atu_port: own-start
	$(call own_check,reset-atu_port,GATE_DIR=$(OWN)/gate scripts/gate_sim.sh reset atu_port $(PORT_FINAL).v)

own-reset-atu_top: own-start
	$(call own_check,reset-atu_top,GATE_DIR=$(OWN)/gate scripts/gate_sim.sh reset atu_top $(TOP_FINAL).v $(PORT_FINAL).v)

own-scan-atu_port: own-start
	$(call own_check,scan-atu_port,GATE_DIR=$(OWN)/gate scripts/scan_flush.sh atu_port $(PORT_FINAL).v)

# The top's flush took 4,260 s beside a sign-off run (run top_route_07), over
# the script's default limit of an hour.
own-scan-atu_top: own-start
	$(call own_check,scan-atu_top,GATE_DIR=$(OWN)/gate GATE_TIMEOUT=10800 scripts/scan_flush.sh atu_top $(TOP_FINAL).v $(PORT_FINAL).v)

own-rate: own-start
	$(call own_check,rate,GATE_DIR=$(OWN)/gate GATE_SDF=$(PORT_FINAL)_slow.sdf scripts/gate_sim.sh rate atu_port $(PORT_FINAL).v)

# The gate-level checks must fail on a netlist with a cut reset and on one with a broken chain
own-gate-bad: own-start
	$(call own_check,gate-bad,GATE_DIR=$(OWN)/gate_bad scripts/gate_bad_inputs.sh atu_port $(PORT_FINAL).v)

# MURPHI MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/atu_port $(BUILD)/atu_top
