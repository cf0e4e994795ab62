REVC_BENCH_OUT ?= $(REVC_OUT)/bench
REVC_BENCH_THREADS ?= 8
REVC_BENCH_PERIOD ?= 1.176
REVC_BENCH_TIMEOUT ?= 300
REVC_RANDOM_SEEDS ?= $(shell seq 2 100)
REVC_REVB_MISSED ?= 50 89 90 94

revc_design_list = $(shell python3 -c "import json; d = json.load(open('eco/revc/design.json')); print(' '.join($(1)))")
revc_rtl_files = $(call revc_design_list,d['files'])
revc_bench_files = $(call revc_design_list,d['bench']['files'])

.PHONY: revc-random revc-random-on-revb-bad revc-bench-on-revb-bad

# Verilator with the options of the sign-off's bench, so that a seed draws the same traffic there
revc_verilate = mkdir -p $(1) && rm -rf $(1)/obj && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique -j $(REVC_BENCH_THREADS) --Mdir $(1)/obj --top-module boaster_atc_tb -o bench $(2) \
    > $(1)/build.log 2>&1 || { grep -m 10 '%Error' $(1)/build.log; exit 1; }

$(REVC_BENCH_OUT)/revc/obj/bench: $(REVC_SOURCE)/rtl.applied $(REVC_SOURCE)/bench.applied
	$(call revc_verilate,$(REVC_BENCH_OUT)/revc,$(revc_rtl_files) $(revc_bench_files))

$(REVC_BENCH_OUT)/revb/obj/bench: $(REVB_SOURCE)/rtl.applied $(REVC_SOURCE)/bench.applied
	$(call revc_verilate,$(REVC_BENCH_OUT)/revb,$(subst $(REVC_SOURCE)/rtl/,$(REVB_SOURCE)/rtl/,$(revc_rtl_files)) \
	  $(revc_bench_files))

# A run passes when it prints BENCH PASS and no BENCH FAIL or BENCH ERROR. A run that times out or
# crashes leaves no BENCH PASS.
revc_run = timeout $(REVC_BENCH_TIMEOUT) $(1) +verilator+seed+1 $(2) +period_ns=$(REVC_BENCH_PERIOD) > $(3) 2>&1
revc_passed = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH \(FAIL\|ERROR\)' $(1)

# The frozen random test, one run a seed, leaves the failing seeds in $(2)/failed.
revc_random = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(REVC_RANDOM_SEEDS) | xargs -P $(REVC_BENCH_THREADS) -I {} sh -c \
    '$(call revc_run,$(1),+test=random +seed={},$(2)/seed_{}.log); echo $$? > $(2)/seed_{}.status' && \
  passed=0 && failed= && \
  for seed in $(REVC_RANDOM_SEEDS); do \
    log=$(2)/seed_$$seed.log; \
    if [ "$$(cat $(2)/seed_$$seed.status)" = 0 ] && $(call revc_passed,$$log); then \
      passed=$$((passed + 1)); \
    else \
      failed="$$failed $$seed"; \
      echo "seed $$seed: $$(grep -m 1 '^BENCH \(ERROR\|FAIL\)' $$log || echo no verdict)"; \
    fi; \
  done && \
  echo $$failed > $(2)/failed && \
  echo "random test: $$passed of $(words $(REVC_RANDOM_SEEDS)) seeds pass"

revc-random: $(REVC_BENCH_OUT)/revc/obj/bench
	$(call revc_random,$<,$(REVC_BENCH_OUT)/random)
	test -z "$$(cat $(REVC_BENCH_OUT)/random/failed)"

# revision B's RTL fails the seeds that its walks stall, and those alone
revc-random-on-revb-bad: $(REVC_BENCH_OUT)/revb/obj/bench
	$(call revc_random,$<,$(REVC_BENCH_OUT)/random_on_revb)
	test "$$(cat $(REVC_BENCH_OUT)/random_on_revb/failed)" = "$(REVC_REVB_MISSED)"

# Revision C's own tests on revision B's RTL must fail, each on the check that it is there for.
revc_shows = if grep -q 'BENCH ERROR.*$(2)' $(REVC_BENCH_OUT)/on_revb/$(1).log; then \
    grep -m 1 'BENCH ERROR.*$(2)' $(REVC_BENCH_OUT)/on_revb/$(1).log; \
  else \
    echo "$(1) on revision B: no error '$(2)'"; status=1; \
  fi;

revc-bench-on-revb-bad: $(REVC_BENCH_OUT)/revb/obj/bench
	rm -rf $(REVC_BENCH_OUT)/on_revb
	mkdir -p $(REVC_BENCH_OUT)/on_revb
	status=0; \
	for test in walk_traffic walk_fills check48; do \
	  $(call revc_run,$<,+test=$$test,$(REVC_BENCH_OUT)/on_revb/$$test.log); \
	  if $(call revc_passed,$(REVC_BENCH_OUT)/on_revb/$$test.log); then \
	    echo "$$test on revision B: passed where it must fail"; status=1; \
	  fi; \
	done; \
	$(call revc_shows,walk_traffic,walk 0 under hits on four ports took) \
	$(call revc_shows,walk_traffic,cycles between lookups with all four ports busy) \
	$(call revc_shows,walk_traffic,before its lookup with all four ports busy) \
	$(call revc_shows,walk_traffic,port 2 alone went) \
	$(call revc_shows,walk_traffic,port 2 alone held a request) \
	$(call revc_shows,walk_fills,its request left) \
	$(call revc_shows,check48,ID of revision C reads) \
	test $$status -eq 0 && echo "revision C's tests fail on revision B's RTL, each on its own check"

# The sign-off's mutant 22 of revision C (u_tracker.g_entry[20].stale stuck at 0) survived the first
# bench; the stale_entries pass must fail on a copy of the RTL with it.
REVC_STALE_COPY := $(REVC_BENCH_OUT)/stale_mutant

$(REVC_STALE_COPY)/obj/bench: $(REVC_SOURCE)/rtl.applied $(REVC_SOURCE)/bench.applied
	rm -rf $(REVC_STALE_COPY)/rtl && mkdir -p $(REVC_STALE_COPY) && cp -r $(REVC_SOURCE)/rtl $(REVC_STALE_COPY)/rtl
	sed -i -e 's/(stale | stale_set\[index\])/(((index == 20) ? 1'"'"'b0 : stale) | stale_set[index])/' \
	  -e 's/= stale;/= (index == 20) ? 1'"'"'b0 : stale;/' $(REVC_STALE_COPY)/rtl/atc_tracker.sv
	test "$$(diff $(REVC_SOURCE)/rtl/atc_tracker.sv $(REVC_STALE_COPY)/rtl/atc_tracker.sv | grep -c '^>')" -eq 2
	$(call revc_verilate,$(REVC_STALE_COPY),$(subst $(REVC_SOURCE)/rtl/,$(REVC_STALE_COPY)/rtl/,$(revc_rtl_files)) \
	  $(revc_bench_files))

.PHONY: revc-stale-mutant-bad
revc-stale-mutant-bad: $(REVC_STALE_COPY)/obj/bench
	$(call revc_run,$<,+test=completion +then=stale_entries,$(REVC_STALE_COPY)/stale_entries.log); \
	  if $(call revc_passed,$(REVC_STALE_COPY)/stale_entries.log); then \
	    echo "stale_entries passed on the copy with entry 20's stale bit stuck at 0"; exit 1; fi
	grep -m 2 'BENCH ERROR.*Translation Request' $(REVC_STALE_COPY)/stale_entries.log

# The reset test must fail on revision C's RTL without the early reset, a copy with its patch undone,
# on each of the checks that the early reset answers.
REVC_UNMENDED := $(REVC_BENCH_OUT)/unmended
REVC_RESET_CHECKS ?= fell.without.a.transfer.on.edge.E+3 changed.on.edge.E+3

$(REVC_UNMENDED)/obj/bench: $(REVC_SOURCE)/rtl.applied $(REVC_SOURCE)/bench.applied eco/reset/rtl.patch
	rm -rf $(REVC_UNMENDED)/rtl && mkdir -p $(REVC_UNMENDED) && cp -r $(REVC_SOURCE)/rtl $(REVC_UNMENDED)/rtl
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVC_UNMENDED) < eco/reset/rtl.patch
	$(call revc_verilate,$(REVC_UNMENDED),$(subst $(REVC_SOURCE)/rtl/,$(REVC_UNMENDED)/rtl/,$(revc_rtl_files)) \
	  $(revc_bench_files))

.PHONY: revc-reset-unmended-bad
revc-reset-unmended-bad: $(REVC_UNMENDED)/obj/bench
	$(call revc_run,$<,+test=reset_ports,$(REVC_UNMENDED)/reset_ports.log); \
	  if $(call revc_passed,$(REVC_UNMENDED)/reset_ports.log); then \
	    echo "reset_ports passed on the RTL without the early reset"; exit 1; fi
	status=0; \
	for check in $(REVC_RESET_CHECKS); do \
	  grep -m 1 "BENCH ERROR.*$$check" $(REVC_UNMENDED)/reset_ports.log \
	    || { echo "reset_ports on the RTL without the early reset: no error '$$check'"; status=1; }; \
	done; \
	test $$status -eq 0
