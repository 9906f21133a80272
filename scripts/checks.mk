# Project checks

CHECKS_BUILD ?= build/checks
LAYOUT_BUILD ?= build/layout
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export KIT_PLATFORM KIT_SRAM

# Keep the imported script modules from leaving byte code in scripts/
export PYTHONDONTWRITEBYTECODE := 1

# Simulator hook, with at most four threads
SIM_HOOK ?= tools/sim_run.sh
SIM_THREADS ?= 4
export SIM_THREADS

# Latest layout stage: the final one, else the highest numbered
latest-stage = $(firstword $(wildcard $(LAYOUT_BUILD)/final.$(1)) \
  $(shell ls $(LAYOUT_BUILD)/[0-9]*_*.$(1) 2> /dev/null | sort -V | tail -1))
CHECK_DEF ?= $(call latest-stage,def)
CHECK_NETLIST ?= $(call latest-stage,v)
CHECK_CHAINS ?= $(LAYOUT_BUILD)/reports/scan_chains.txt
CHECK_SDC ?= constraints/func.sdc
CHECK_SPEF ?=
CHECK_RCX_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules
CHECK_CURRENTS ?= build/signoff/lippe_irt/ir
CHECK_SIGNOFF ?= build/signoff/lippe_irt
CHECK_HANDOFF ?= build/handoff
CHECK_RTL ?= $(RTL_FILES)
CHECK_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(KIT_SRAM)/lef/$(macro).lef)
CHECK_CLOCK_REPORT := $(CHECKS_BUILD)/clock/report.txt

# Checks on the latest layout stage
# Pin sides have no check here, because scripts/check_floorplan.py already holds every pad to its side
# and its place in the pad ring.
CHECKS := check-scan-shift check-bist-netlist check-reset-x check-insertion-delay check-port-skew \
  check-em check-decap-share check-spares check-signal-layers check-route-overflow check-spi-release

.PHONY: checks checks-fail $(CHECKS) check-handoff-timing check-handoff-timing-fail

# Run every check, and fail at the end if any failed
checks:
	@failed=""; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: all passed"

# Gate-level simulations
check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --build $(CHECKS_BUILD)/scan_shift --sim-hook $(SIM_HOOK)

check-bist-netlist:
	$(PYTHON) scripts/bist_netlist.py --netlist $(CHECK_NETLIST) --build $(CHECKS_BUILD)/bist_netlist --sim-hook $(SIM_HOOK)

check-reset-x:
	$(PYTHON) scripts/reset_x.py --rtl $(CHECK_RTL) --netlist $(CHECK_NETLIST) --build $(CHECKS_BUILD)/reset_x \
	  --sim-hook $(SIM_HOOK)

# Clock arrivals of the layout, read by both clock checks
# The DEF is no prerequisite, so that a check never starts a layout stage.
$(CHECK_CLOCK_REPORT): scripts/clock_report.tcl FORCE
	@mkdir -p $(@D)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_SDC=$(CHECK_SDC) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_RCX_RULES=$(CHECK_RCX_RULES) CLOCK_REPORT=$@ \
	  $(PNR) $(PNR_ARGS) -log $(@D)/clock_report.log scripts/clock_report.tcl > /dev/null \
	  || { tail -5 $(@D)/clock_report.log; rm -f $@; }

check-insertion-delay: $(CHECK_CLOCK_REPORT)
	$(PYTHON) scripts/insertion_delay.py --report $<

check-port-skew: $(CHECK_CLOCK_REPORT)
	$(PYTHON) scripts/port_skew.py --report $<

# Layout checks
check-em:
	$(PYTHON) scripts/em.py --currents $(CHECK_CURRENTS) --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-decap-share:
	$(PYTHON) scripts/decap_share.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-spares:
	$(PYTHON) scripts/spares.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) $(CHECK_SPARES_ARGS)

# Signal wires on Metal1 to Metal5, which the sign-off command cannot tell from the ports' bond pads
check-signal-layers:
	$(PYTHON) scripts/check_floorplan.py --routed --def $(CHECK_DEF) --settings flow/settings.tcl

# Global route overflow of the global-route and reference stages, each of which routes twice
ROUTE_LOGS := $(LAYOUT_BUILD)/logs/11_global_route.log:2 $(LAYOUT_BUILD)/logs/12_reference.log:2
check-route-overflow:
	$(PYTHON) $(ROUTE_OVERFLOW_HOOK) $(addprefix --log ,$(ROUTE_LOGS))

# Release of the SPI transfer reset by the arm flag at the slow corner, with the sign-off's parasitics
# The bound must be the least time from the flag's core edge to the first SCK rise (Lippe-IRT specification,
# section Resets), counted with both clocks' latencies.
STA ?= sta
SPI_RELEASE_NS := 5.0
SPI_RELEASE_ARGS = RELEASE_NETLIST=$(CHECK_NETLIST) RELEASE_SPEF=$(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  RELEASE_LEAST_NS=$(SPI_RELEASE_NS) RELEASE_SDC=$(CHECK_SDC)
check-spi-release:
	$(SPI_RELEASE_ARGS) RELEASE_ROOT=. $(STA) -no_init -no_splash -exit scripts/spi_release.tcl

# Hand-off views of every mode at each delivered corner against the sign-off's timing of the same database
# The hand-off is made after the sign-off, so make handoff runs this check and CHECKS leaves it out.
check-handoff-timing:
	$(PYTHON) scripts/handoff_timing.py --handoff $(CHECK_HANDOFF) --signoff $(CHECK_SIGNOFF) \
	  --build $(CHECKS_BUILD)/handoff_timing --timer $(STA) --jobs 4

# Show that it fails on the slow corner's constraints at the fast corner, as the hand-off once delivered them
check-handoff-timing-fail:
	@mkdir -p $(CHECKS_BUILD)/bad
	@$(call expect-failure,handoff_timing,$(PYTHON) scripts/handoff_timing.py --handoff $(CHECK_HANDOFF) \
	  --signoff $(CHECK_SIGNOFF) --sdc lippe_irt_{mode}_slow.sdc --modes func --corners fast \
	  --build $(CHECKS_BUILD)/bad/handoff_timing --timer $(STA),FAIL handoff_timing: func fast: off the sign-off)

# Testbench runs on the RTL in four states
# A run's plusargs are joined by commas here, and the log is named after them.
BENCH_BUILD ?= $(CHECKS_BUILD)/bench_4state
BENCH_TIMEOUT ?= 600
KIT_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
read-design = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))')
BENCH_TOP ?= $(call read-design,design["bench"]["top"])
BENCH_FILES ?= $(call read-design," ".join(design["bench"]["files"]))
BENCH_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(",".join(run.split()) for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD ?= $(call read-design,design["clocks"][0]["period_ns"])
BENCH_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(call read-design," ".join(design["macros"])),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

.PHONY: bench-4state

bench-4state:
	@mkdir -p $(BENCH_BUILD)
	@if [ -z "$(BENCH_RUNS)" ] || [ -z "$(BENCH_TOP)" ] || [ -z "$(BENCH_PERIOD)" ]; then \
	  echo "bench-4state: no runs, top or period in design.json"; exit 1; fi
	@for file in $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES); do \
	  [ -f $$file ] || { echo "bench-4state: missing $$file"; exit 1; }; done
	@{ for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	  for source in $(RTL_FILES) $(BENCH_FILES); do echo $$source; done; } > $(BENCH_BUILD)/bench.f
	@echo "bench-4state: $(BENCH_TOP) on the RTL, registers and memories from X"; \
	failed=""; total=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d +); log=$(BENCH_BUILD)/$$name.log; begin=$$(date +%s.%N); \
	  SIM_TIMEOUT=$(BENCH_TIMEOUT) sh $(SIM_HOOK) $(BENCH_BUILD)/bench.f $(BENCH_TOP) $$log \
	    $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) > /dev/null; status=$$?; \
	  seconds=$$(echo "$$begin $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  total=$$(echo "$$total $$seconds" | awk '{ printf "%.1f", $$1 + $$2 }'); \
	  verdict=$$(grep '^BENCH' $$log 2> /dev/null | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    printf 'PASS  %-16s %7s s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL  %-16s %7s s  exit %s, last verdict "%s", log %s\n' $$name $$seconds $$status "$$verdict" $$log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-4state: failed:$$failed ($$total s)"; exit 1; fi; \
	echo "bench-4state: passed $(words $(BENCH_RUNS)) of $(words $(BENCH_RUNS)) runs in $$total s"

# The project's own testbench beside the locked one, as the sign-off configuration declares it
# The sign-off command runs it only in its coverage and mutant checks, so its runs are judged here as well.
read-extra = $(shell $(PYTHON) -c 'import tomllib; bench = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"][0]; print($(1))')
EXTRA_BENCH_RUNS ?= $(call read-extra," ".join(",".join(run.split()) for run in bench["plusargs"]))

.PHONY: bench-4state-extra
bench-4state-extra:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-4state BENCH_BUILD=$(CHECKS_BUILD)/bench_4state_extra \
	  BENCH_TOP="$(call read-extra,bench["top"])" BENCH_FILES="$(call read-extra," ".join(bench["files"]))" \
	  BENCH_RUNS="$(EXTRA_BENCH_RUNS)"

# The extra testbench on a netlist, the final one unless EXTRA_NETLIST names another
# It runs outside the sign-off and CI, after a release run, since a whole pass takes a good part of an hour.
EXTRA_NETLIST ?= $(CHECK_NETLIST)
EXTRA_NETLIST_JOBS ?= 4

.PHONY: bench-extra-netlist
bench-extra-netlist:
	$(PYTHON) scripts/extra_netlist.py --netlist $(EXTRA_NETLIST) --build $(CHECKS_BUILD)/extra_netlist --sim-hook $(SIM_HOOK) \
	  --top "$(call read-extra,bench["top"])" --bench $(call read-extra," ".join(bench["files"])) \
	  $(addprefix --run ,$(EXTRA_BENCH_RUNS)) --jobs $(EXTRA_NETLIST_JOBS)

# Run a check on a bad input, and pass only if it fails with the expected line
# $(1) is the check, $(2) its command and $(3) a text that its failure must print.
define expect-failure
echo "checks-fail: $(1)"; \
if $(2) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; then echo "checks-fail: $(1) passed its bad input"; exit 1; fi; \
tail -1 $(CHECKS_BUILD)/bad/$(1).log; \
grep -q -- '$(3)' $(CHECKS_BUILD)/bad/$(1).log || { echo "checks-fail: $(1) failed for another reason"; exit 1; }
endef

# Show that each check fails on its bad input
checks-fail:
	@mkdir -p $(CHECKS_BUILD)/bad
	@sed -f tests/cases/scan_shift_bad.sed $(CHECK_NETLIST) > $(CHECKS_BUILD)/bad/scan_shift.v
	@$(call expect-failure,scan_shift,$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_BUILD)/bad/scan_shift.v \
	  --chains $(CHECK_CHAINS) --build $(CHECKS_BUILD)/bad/scan_shift --sim-hook $(SIM_HOOK),chain 0: no shift length)
	@$(call expect-failure,bist_netlist,$(PYTHON) scripts/bist_netlist.py --netlist $(CHECK_NETLIST) \
	  --sram-model tests/cases/bist_netlist_bad.v --build $(CHECKS_BUILD)/bad/bist_netlist --sim-hook $(SIM_HOOK),bist_fail is 1)
	@sed -f tests/cases/reset_x_bad.sed rtl/test_control.v > $(CHECKS_BUILD)/bad/test_control.v
	@$(call expect-failure,reset_x,$(PYTHON) scripts/reset_x.py \
	  --rtl $(filter-out rtl/test_control.v,$(CHECK_RTL)) $(CHECKS_BUILD)/bad/test_control.v --netlist $(CHECK_NETLIST) \
	  --build $(CHECKS_BUILD)/bad/reset_x --sim-hook $(SIM_HOOK),unknown output from cycle)
	@sed '/\$$assertoff/d' tb/lippe_irt_tb.sv > $(CHECKS_BUILD)/bad/lippe_irt_tb.sv
	@$(call expect-failure,bench_4state,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-4state \
	  BENCH_RUNS=+test=reset BENCH_BUILD=$(CHECKS_BUILD)/bad/bench_4state \
	  BENCH_FILES="$(filter-out tb/lippe_irt_tb.sv,$(BENCH_FILES)) $(CHECKS_BUILD)/bad/lippe_irt_tb.sv",failed: test=reset)
	@$(call expect-failure,insertion_delay,$(PYTHON) scripts/insertion_delay.py --report tests/cases/insertion_delay_bad.txt,\
	  ns from the clk pad)
	@$(call expect-failure,port_skew,$(PYTHON) scripts/port_skew.py --report tests/cases/port_skew_bad.txt,no registers found for port3)
	@$(call expect-failure,em,$(PYTHON) scripts/em.py --currents tests/cases/em_bad --def tests/cases/em_bad.def \
	  --lef $(CHECK_LEFS),segments above 70%)
	@$(call expect-failure,decap_share,$(PYTHON) scripts/decap_share.py --def tests/cases/decap_share_bad.def \
	  --lef $(CHECK_LEFS),decap fills)
	@$(call expect-failure,spares,$(PYTHON) scripts/spares.py --def tests/cases/spares_bad.def --lef $(CHECK_LEFS),every spare input tied)
	@sed -f tests/cases/signal_layers_bad.sed $(CHECK_DEF) > $(CHECKS_BUILD)/bad/signal_layers.def
	@$(call expect-failure,signal_layers,$(PYTHON) scripts/check_floorplan.py --routed \
	  --def $(CHECKS_BUILD)/bad/signal_layers.def --settings flow/settings.tcl,FAIL  signal wires only on Metal1 to Metal5)
	@sed -f tests/cases/route_overflow_bad.sed $(LAYOUT_BUILD)/logs/11_global_route.log > $(CHECKS_BUILD)/bad/11_global_route.log
	@$(call expect-failure,route_overflow,$(PYTHON) $(ROUTE_OVERFLOW_HOOK) --log $(CHECKS_BUILD)/bad/11_global_route.log:2,\
	  global route 2 ends with 7 tracks of overflow)
	@rm -rf $(CHECKS_BUILD)/bad/spi_release
	@mkdir -p $(CHECKS_BUILD)/bad/spi_release
	@cp -r constraints $(CHECKS_BUILD)/bad/spi_release/
	@sed -i -f tests/cases/spi_release_bad.sed $(CHECKS_BUILD)/bad/spi_release/constraints/host.sdc
	@$(call expect-failure,spi_release,env $(SPI_RELEASE_ARGS) RELEASE_ROOT=$(CHECKS_BUILD)/bad/spi_release \
	  $(STA) -no_init -no_splash -exit scripts/spi_release.tcl,bounded otherwise than by the least time)
	@$(MAKE) --no-print-directory race-fail
	@echo "checks-fail: every check failed on its bad input"

# Show that the counter race fails on release 1.0's clear and on clears that keep the value, reach a
# neighbouring counter or follow a write to an address beside the counters
RACE_CASES := release10:rtl/event_counter.v:a.clear.0.cycles.from.the.count.left.0..expected.1 \
  keep_value:rtl/event_counter.v:cycles.from.the.count.left.[2-9][0-9]*..expected.1 \
  neighbour_clear:rtl/host_regs.v:neither.none.nor.one.a.cycle \
  stamp_clear:rtl/host_regs.v:across.a.write.to.0x00
.PHONY: race-fail
race-fail:
	@mkdir -p $(CHECKS_BUILD)/bad
	@$(foreach case,$(RACE_CASES),$(call expect-failure,race_$(word 1,$(subst :, ,$(case))),$(PYTHON) scripts/race_case.py \
	  --design design.json --config $(SIGNOFF_CONFIG) --source . --file $(word 2,$(subst :, ,$(case))) \
	  --sed tests/cases/race/$(word 1,$(subst :, ,$(case))).sed --out $(CHECKS_BUILD)/race/$(word 1,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))));)

FORCE:
