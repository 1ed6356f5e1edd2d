ECO_HOME ?= build/eco
ECO_BENCH_BUILD ?= build/eco_bench
ECO_BENCH_JOBS ?= 6
ECO_BENCH_TIMEOUT ?= 300
ECO_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ECO_BENCH_BASE_RUNS = workload hunt latency errors host reset_core reset_ctrl reset_both idle counter_wrap
ECO1_BENCH_RUNS = eco1_three_failures eco1_two_failures_and_a_pass eco1_wrap eco1_every_position eco1_core_reset
ECO2_BENCH_RUNS = eco2_restart_on_first_frame eco2_later_jump_to_zero eco2_first_frame_jumps_elsewhere \
  eco2_rewrite_does_not_rearm eco2_core_reset eco2_counters_once

# the frozen RTL with a copy of tb/ that the bench patches are applied to
define eco_bench_tree
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $$(git ls-files tb designs) $(1)
	@for file in $(2); do \
	  patch -d $(1) -p1 --force --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file > /dev/null \
	    || { echo "$(1): $$file does not apply"; exit 1; }; \
	done
	@sed -i -e 's|"tb/|"$(1)/tb/|g' $(1)/designs/*.json
endef

# The bench is built as the sign-off command builds it (Verilator --binary --timing with the same warnings and
# X settings), with the SRAM models of tb/models and the kit's clock gate cell. The C++ is compiled without
# optimisation, because the run selection becomes one coroutine of about 3 MB that takes some four minutes at -O1
# and under one at -O0. The runs are then about four times slower.
define eco_bench_build
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "$(1): building the bench from $(2)"
	@files=$$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(2)) \
	  || { echo "$(1): cannot read $(2)"; exit 1; }; \
	for file in $(3)/models/fakeram7_256x32.v $(3)/models/fakeram7_256x34.v $(3)/models/fakeram_256x64.v $(ECO_BENCH_CELLS) $$files; do \
	  [ -f $$file ] || { echo "$(1): $$file not found"; exit 1; }; \
	done; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $(4) --top-module osudm_tb -o bench \
	  --Mdir $(1)/obj -j 8 --output-split 3000 --output-split-cfuncs 300 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
	  $(3)/models/fakeram7_256x32.v $(3)/models/fakeram7_256x34.v $(3)/models/fakeram_256x64.v $(ECO_BENCH_CELLS) $$files \
	  > $(1)/build.log 2>&1 || { grep -m 10 %Error $(1)/build.log; echo "$(1): the bench did not build, see $(1)/build.log"; exit 1; }
endef

# Each run as the sign-off command runs it, with seed 1. With pass, a run passes when it exits with status 0, its last
# BENCH line is BENCH PASS and it prints no BENCH FAIL and no %Error. With fail, it must end through the bench's own
# $fatal (status 1) after a BENCH FAIL that names the run, so that a crash, a time-out or a build problem is never taken
# as the failure sought.
define eco_bench_runs
	@printf '%s\n' $(2) | xargs -P $(ECO_BENCH_JOBS) -I RUN bash -c \
	  'start=$$SECONDS; timeout $(ECO_BENCH_TIMEOUT) $(1)/obj/bench +verilator+seed+1 +test=RUN +period_ns=0.8888 \
	     > $(1)/RUN.log 2>&1; echo "$$? $$((SECONDS - start))" > $(1)/RUN.status'
	@bad=0; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  status=missing; seconds=0; \
	  [ -f $(1)/$$run.status ] && read status seconds < $(1)/$$run.status; \
	  last=$$(grep '^BENCH ' $$log | tail -n 1); \
	  failure=$$(grep -m 1 '^BENCH FAIL' $$log | cut -c 1-160); \
	  if [ "$(3)" = pass ]; then \
	    if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$failure" ] && ! grep -q '^%Error' $$log; then \
	      echo "$(1) $$run: pass, $$seconds s"; \
	    else \
	      echo "$(1) $$run: FAIL (status $$status, $$seconds s) $$failure"; bad=1; \
	    fi; \
	  elif [ "$$status" = 1 ] && [ -n "$$failure" ] && grep -q "(test $$run, cycle [0-9]*)$$" $$log \
	      && grep -q '%Fatal: .* bench failed$$' $$log \
	      && ! grep -q '^BENCH PASS' $$log; then \
	    echo "$(1) $$run: fails as it must, $$seconds s: $$failure"; \
	  else \
	    echo "$(1) $$run: status $$status and no BENCH FAIL of this run, where the run must fail"; bad=1; \
	  fi; \
	done; \
	exit $$bad
endef

.PHONY: eco-bench eco-bench-A eco-bench-B eco-bench-C eco-bench-base-fails
eco-bench: eco-bench-B eco-bench-C eco-bench-base-fails

# every run of the patched bench on the patched RTL, alone and, for the ECO runs, as the group that a sign-off
# configuration can name within its twelve runs
eco-bench-B: eco-rtl-B
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/B,$(ECO_HOME)/B/designs/osudm_top.json,$(ECO_HOME)/B/tb)
	$(call eco_bench_runs,$(ECO_BENCH_BUILD)/B,$(ECO_BENCH_BASE_RUNS) $(ECO1_BENCH_RUNS) eco1,pass)

eco-bench-C: eco-rtl-C
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/C,$(ECO_HOME)/C/designs/osudm_top.json,$(ECO_HOME)/C/tb)
	$(call eco_bench_runs,$(ECO_BENCH_BUILD)/C,$(ECO_BENCH_BASE_RUNS) $(ECO1_BENCH_RUNS) $(ECO2_BENCH_RUNS) eco1 eco2,pass)

# the patched bench with the reference of revision A passes its base runs on the frozen RTL
eco-bench-A: eco/eco1_tb.patch eco/eco2_tb.patch
	$(call eco_bench_tree,$(ECO_BENCH_BUILD)/A_tree,eco/eco1_tb.patch eco/eco2_tb.patch)
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/A,$(ECO_BENCH_BUILD)/A_tree/designs/osudm_top.json,$(ECO_BENCH_BUILD)/A_tree/tb,-DOSUDM_REVISION='"A"')
	$(call eco_bench_runs,$(ECO_BENCH_BUILD)/A,$(ECO_BENCH_BASE_RUNS),pass)

# the frozen RTL fails every ECO 1 run of the revision B bench and every ECO 2 run of the revision C bench
eco-bench-base-fails: eco/eco1_tb.patch eco/eco2_tb.patch
	$(call eco_bench_tree,$(ECO_BENCH_BUILD)/base_B_tree,eco/eco1_tb.patch)
	$(call eco_bench_tree,$(ECO_BENCH_BUILD)/base_C_tree,eco/eco1_tb.patch eco/eco2_tb.patch)
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/base_B,$(ECO_BENCH_BUILD)/base_B_tree/designs/osudm_top.json,$(ECO_BENCH_BUILD)/base_B_tree/tb)
	$(call eco_bench_build,$(ECO_BENCH_BUILD)/base_C,$(ECO_BENCH_BUILD)/base_C_tree/designs/osudm_top.json,$(ECO_BENCH_BUILD)/base_C_tree/tb)
	$(call eco_bench_runs,$(ECO_BENCH_BUILD)/base_B,$(ECO1_BENCH_RUNS),fail)
	$(call eco_bench_runs,$(ECO_BENCH_BUILD)/base_C,$(ECO2_BENCH_RUNS),fail)
