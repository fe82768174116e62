# ============================================================================
# targets.mk
# Flat timing, clock report and the remaining targets
# ============================================================================

FLAT_DIR        := $(BUILD)/flat_timing
TARGETS_DEV_DIR := $(BUILD)/targets_dev
FAILS_DIR       := $(TARGETS_DEV_DIR)/fails
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast typical
FLAT_THREADS    ?= 1
STA             ?= sta

.PHONY: flat-timing clock-report check-targets targets-fails targets-dev-views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final views of both levels by default. TARGETS_DEV=1 takes earlier
# databases instead, the partition after its clock tree and the placed top
# unless named, with netlists and estimated parasitics written from them
# into the development folder. Each input can also be named on its own.
ifeq ($(TARGETS_DEV),1)
TARGETS_PARTITION_DB   ?= $(PARTITION)/4_cts.odb
TARGETS_TOP_DB         ?= $(TOP)/3_place.odb
FLAT_PARTITION_NETLIST ?= $(TARGETS_DEV_DIR)/lock_partition/views.v
FLAT_PARTITION_SPEF    ?= $(TARGETS_DEV_DIR)/lock_partition/views.spef
FLAT_TOP_NETLIST       ?= $(TARGETS_DEV_DIR)/serchio_hn/views.v
FLAT_TOP_SPEF          ?= $(TARGETS_DEV_DIR)/serchio_hn/views.spef
TARGETS_DB_PREREQUISITES :=
else
TARGETS_PARTITION_DB   ?= $(PARTITION)/6_final.odb
TARGETS_TOP_DB         ?= $(TOP)/6_final.odb
FLAT_PARTITION_NETLIST ?= $(PARTITION)/6_final.v
FLAT_PARTITION_SPEF    ?= $(PARTITION)/6_final.spef
FLAT_TOP_NETLIST       ?= $(TOP)/6_final.v
FLAT_TOP_SPEF          ?= $(TOP)/6_final.spef
TARGETS_DB_PREREQUISITES = $(TARGETS_PARTITION_DB) $(TARGETS_TOP_DB)
endif

FLAT_INPUTS  = $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/clock_report.tcl flow/lib/platform.tcl \
                flow/lock_partition/setup.tcl flow/serchio_hn/setup.tcl
FLAT_ENV      = FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
                FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)
FLAT_RUN      = $(STA) -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl
TARGETS_RUN   = $(OPENROAD) -no_init -exit -threads 1 scripts/check_targets.tcl

# ----------------------------------------------------------------------------
# Development views
# ----------------------------------------------------------------------------

# Written from the databases above, which are only read, so that they
# never start the flow. They are written once and again on
# targets-dev-views.
define dev_views
$(TARGETS_DEV_DIR)/$(1)/views.spef: tests/cases/placed_views.tcl
	@mkdir -p $$(@D)
	BLOCK=$(1) CASE_IN=$(2) CASE_OUT=$$(basename $$@) \
	  $$(OPENROAD) -no_init -exit -threads 1 tests/cases/placed_views.tcl > $$(basename $$@).log 2>&1 \
	  || (tail -20 $$(basename $$@).log; exit 1)

$(TARGETS_DEV_DIR)/$(1)/views.v: $(TARGETS_DEV_DIR)/$(1)/views.spef
	@test -f $$@
endef
$(eval $(call dev_views,lock_partition,$(TARGETS_PARTITION_DB)))
$(eval $(call dev_views,serchio_hn,$(TARGETS_TOP_DB)))

targets-dev-views:
	@rm -f $(TARGETS_DEV_DIR)/lock_partition/views.spef $(TARGETS_DEV_DIR)/serchio_hn/views.spef
	@$(MAKE) --no-print-directory TARGETS_DEV=1 $(TARGETS_DEV_DIR)/lock_partition/views.v \
	  $(TARGETS_DEV_DIR)/serchio_hn/views.v

# ----------------------------------------------------------------------------
# Flat timing and clock report
# ----------------------------------------------------------------------------

# One session for each mode and corner, because a session with several
# corners mixes their clock latencies. The functional session of each
# corner also writes its clock report. A session that cannot run exits
# non-zero and leaves no status; a slack or clock miss is written to the
# status and fails the summary below.
define flat_session
$(FLAT_DIR)/$(1)_$(2).status: $(FLAT_INPUTS) $(FLAT_SCRIPTS) constraints/serchio_hn.$(1).sdc
	@mkdir -p $(FLAT_DIR)
	@echo "flat-timing: $(1) at $(2)"
	@$(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) $(FLAT_RUN) \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || (tail -20 $(FLAT_DIR)/$(1)_$(2).log; exit 1)
	@grep -E '^(flat_timing|clock_report):' $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_STATUS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).status))
CLOCK_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clock_$(corner).rpt)

$(FLAT_DIR)/clock_%.rpt: $(FLAT_DIR)/func_%.status
	@test -f $@ || (echo "clock-report: the func session at $* wrote no clock report"; exit 1)

# Prints one line per report and fails on any report whose last status
# line is not a pass, a missing one included.
define summarize
	@misses=0; \
	for file in $(2); do \
	  printf "%-22s %s\n" "$$(basename $$file)" "$$(awk '$$1 ~ /$(3)/ {printf "%s %s  ", $$1, $$2}' $$file)"; \
	  grep -q '^status  *pass$$' $$file || misses=$$((misses + 1)); \
	done; \
	if [ $$misses -gt 0 ]; then echo "$(1): $$misses of $(words $(2)) missed"; exit 1; fi; \
	echo "$(1): all $(words $(2)) met"
endef

flat-timing: $(FLAT_STATUS)
	$(call summarize,flat-timing,$^,^(setup_wns_ps|hold_wns_ps|boundary_setup_ps|boundary_hold_ps|status)$$)

clock-report: $(CLOCK_REPORTS)
	$(call summarize,clock-report,$^,^(insertion_max_ps|skew_ps|tap_spread_ps|unclocked_sinks|status)$$)

# ----------------------------------------------------------------------------
# Hold buffers, SLVT, utilization and channels
# ----------------------------------------------------------------------------

check-targets: $(TARGETS_DB_PREREQUISITES)
	@mkdir -p $(FLAT_DIR)
	@misses=0; \
	for level in lock_partition:$(TARGETS_PARTITION_DB) serchio_hn:$(TARGETS_TOP_DB); do \
	  BLOCK=$${level%%:*} CHECK_DB=$${level#*:} $(TARGETS_RUN) > $(FLAT_DIR)/targets_$${level%%:*}.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|MISS|NOTE)|check_targets|Error' $(FLAT_DIR)/targets_$${level%%:*}.log; \
	  [ $$status -eq 0 ] || misses=$$((misses + 1)); \
	done; \
	if [ $$misses -gt 0 ]; then echo "check-targets: $$misses level(s) missed or could not be checked"; exit 1; fi

# ----------------------------------------------------------------------------
# Failures on bad inputs
# ----------------------------------------------------------------------------

# Runs a check that must fail, and requires the line that names the fault.
define expect_failure
	@if $(2) > $(FAILS_DIR)/$(1).log 2>&1; then \
	  echo "targets-fails: $(1) passed a bad input"; exit 1; \
	elif ! grep -Eq '$(3)' $(FAILS_DIR)/$(1).log; then \
	  tail -20 $(FAILS_DIR)/$(1).log; echo "targets-fails: $(1) failed without naming the fault"; exit 1; \
	else \
	  echo "targets-fails: $(1) rejected: $$(grep -Em1 '$(3)' $(FAILS_DIR)/$(1).log)"; \
	fi
endef

FAIL_SESSION   = $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FAILS_DIR)
FAIL_NO_SPEF   = $(FAIL_SESSION) FLAT_PARTITION_SPEF=$(FAILS_DIR)/absent.spef $(FLAT_RUN)
FAIL_UNLINKED  = $(FAIL_SESSION) FLAT_PARTITION_NETLIST=$(FLAT_TOP_NETLIST) $(FLAT_RUN)
FAIL_DROPPED   = $(FAIL_SESSION) FLAT_PARTITION_SPEF=$(FAILS_DIR)/dropped_nets.spef $(FLAT_RUN)
FAIL_RELAXED   = $(FAIL_SESSION) CLOCK_SKEW_LIMIT=150 $(FLAT_RUN)
FAIL_TIGHTENED = $(FAIL_SESSION) FLAT_SLACK_MARGIN=1176 CLOCK_INSERTION_LIMIT=0 CLOCK_SKEW_LIMIT=-1 \
                 CLOCK_TAP_SPREAD_LIMIT=-1 $(FLAT_RUN)
FAIL_UNCLOCKED = $(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=slow FLAT_OUT=$(FAILS_DIR) \
                 FLAT_EXTRA_SDC=tests/cases/flat_shift_unclocked.sdc $(FLAT_RUN)
FAIL_FILLED    = BLOCK=lock_partition CHECK_DB=$(FAILS_DIR)/overfilled_partition.odb $(TARGETS_RUN)
FAIL_CHANNEL   = BLOCK=serchio_hn CHECK_DB=$(FAILS_DIR)/wide_channel.odb $(TARGETS_RUN)
FAIL_WINDOW    = BLOCK=serchio_hn CHECK_DB=$(FAILS_DIR)/table_in_port_window.odb $(TARGETS_RUN)
FAIL_NARROW    = BLOCK=serchio_hn CHECK_DB=$(TARGETS_TOP_DB) PORT_WINDOW=40 $(TARGETS_RUN)
FAIL_LOOSE     = BLOCK=serchio_hn CHECK_DB=$(TARGETS_TOP_DB) SLVT_LIMIT=40 $(TARGETS_RUN)

targets-fails: $(FLAT_INPUTS)
	@mkdir -p $(FAILS_DIR)
	$(call expect_failure,flat_no_spef,$(FAIL_NO_SPEF),no file)
	$(call expect_failure,flat_unlinked,$(FAIL_UNLINKED),link_design)
	$(call expect_failure,flat_relaxed,$(FAIL_RELAXED),would relax)
	@CASE_IN=$(FLAT_PARTITION_SPEF) CASE_OUT=$(FAILS_DIR)/dropped_nets.spef tclsh tests/cases/dropped_nets.tcl
	$(call expect_failure,flat_dropped_nets,$(FAIL_DROPPED),parasitics missing)

	@# A slack margin of one period and impossible clock limits must give a
	@# miss in the status and in the clock report of a session that ran.
	@rm -f $(FAILS_DIR)/func_slow.status $(FAILS_DIR)/clock_slow.rpt
	@$(FAIL_TIGHTENED) > $(FAILS_DIR)/flat_tightened.log 2>&1 || (tail -20 $(FAILS_DIR)/flat_tightened.log; exit 1)
	@grep -q '^status  *miss$$' $(FAILS_DIR)/func_slow.status || (echo "targets-fails: the slack margin gave no miss"; exit 1)
	@grep -q '^status  *miss$$' $(FAILS_DIR)/clock_slow.rpt || (echo "targets-fails: the clock limits gave no miss"; exit 1)
	@grep -E '^(flat_timing|clock_report):' $(FAILS_DIR)/flat_tightened.log | sed 's/^/targets-fails: flat_tightened missed: /'

	@# In shift mode only the walk registers' D pins may stand unconstrained:
	@# one top register without a clock must give constraint issues and a miss.
	@rm -f $(FAILS_DIR)/shift_slow.status
	@$(FAIL_UNCLOCKED) > $(FAILS_DIR)/flat_unclocked.log 2>&1 || (tail -20 $(FAILS_DIR)/flat_unclocked.log; exit 1)
	@grep -q '^constraint_checks  *issues$$' $(FAILS_DIR)/shift_slow.status \
	  && grep -q '^status  *miss$$' $(FAILS_DIR)/shift_slow.status \
	  || (echo "targets-fails: an unclocked top register gave no constraint miss"; exit 1)
	@grep -E '^flat_timing:' $(FAILS_DIR)/flat_unclocked.log | sed 's/^/targets-fails: flat_unclocked missed: /'

	@CASE_IN=$(TARGETS_PARTITION_DB) CASE_OUT=$(FAILS_DIR)/overfilled_partition.odb \
	  $(OPENROAD) -no_init -exit tests/cases/overfilled_partition.tcl > $(FAILS_DIR)/overfilled_case.log 2>&1 \
	  || (tail -20 $(FAILS_DIR)/overfilled_case.log; exit 1)
	$(call expect_failure,targets_overfilled,$(FAIL_FILLED),MISS hold_buffers)
	@grep -q '^MISS slvt' $(FAILS_DIR)/targets_overfilled.log && grep -q '^MISS utilization' $(FAILS_DIR)/targets_overfilled.log \
	  || (echo "targets-fails: the SLVT or utilization check passed the overfilled partition"; exit 1)
	@CASE_IN=$(TARGETS_TOP_DB) CASE_OUT=$(FAILS_DIR)/wide_channel.odb \
	  CASE_INSTANCES='u_partition2 u_partition3' CASE_SHIFT_UM=-6 \
	  $(OPENROAD) -no_init -exit tests/cases/move_instances.tcl > $(FAILS_DIR)/wide_channel_case.log 2>&1 \
	  || (tail -20 $(FAILS_DIR)/wide_channel_case.log; exit 1)
	$(call expect_failure,targets_wide_channel,$(FAIL_CHANNEL),MISS channel)
	$(call expect_failure,targets_relaxed,$(FAIL_LOOSE),would relax)
	@CASE_IN=$(TARGETS_TOP_DB) CASE_OUT=$(FAILS_DIR)/table_in_port_window.odb \
	  CASE_INSTANCES='u_route_table1.u_lower.u_ram u_route_table1.u_upper.u_ram' CASE_SHIFT_UM=70 \
	  $(OPENROAD) -no_init -exit tests/cases/move_instances.tcl > $(FAILS_DIR)/table_in_port_window_case.log 2>&1 \
	  || (tail -20 $(FAILS_DIR)/table_in_port_window_case.log; exit 1)
	$(call expect_failure,targets_port_window,$(FAIL_WINDOW),MISS port_window)
	$(call expect_failure,targets_narrow_window,$(FAIL_NARROW),would relax)
	@echo "targets-fails: every check rejected its bad input"
