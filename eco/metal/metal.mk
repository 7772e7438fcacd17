# Metal ECO of the error order and the read-only write response, as patches on
# copies of the frozen RTL and testbench
#
#   make metal-src                  the patched copies in build/metal_eco/src
#   make metal-bench                the patched bench on the patched RTL
#   make check-metal-tests-fail     the new tests and the runs that carry them on the frozen
#                                   RTL, where they must fail, and a description with 13 runs

.PHONY: metal-src metal-bench check-metal-tests-fail

METAL_BUILD := build/metal_eco
METAL_SRC := build/metal_eco/src
METAL_FOLDERS := rtl tb models
METAL_DESIGNS := designs/prs_engine.json designs/prs_cluster.json
METAL_PATCHES := eco/metal/rtl.patch eco/metal/tb.patch
METAL_COPIED = $(wildcard $(addsuffix /*,$(METAL_FOLDERS))) $(METAL_DESIGNS)

# copies with both patches applied, made again when a patch or a copied file
# changes its content
$(METAL_BUILD)/digest/src: FORCE
	$(call digest,$(METAL_COPIED) $(METAL_PATCHES) eco/metal/copy_design.py,$(METAL_SRC))

# A patch must apply exactly, so that one left behind by a change of the frozen
# files stops here. The copied descriptions keep the frozen runs, because sign-off
# takes no more, and the new cases run inside them.
$(METAL_SRC)/designs/prs_cluster.json: $(METAL_BUILD)/digest/src
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/designs
	cp -r $(METAL_FOLDERS) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -s -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	for design in $(METAL_DESIGNS); do \
	  python3 eco/metal/copy_design.py $$design --root $(METAL_SRC) --folders $(METAL_FOLDERS) \
	    > $(METAL_SRC)/$$design.new && mv $(METAL_SRC)/$$design.new $(METAL_SRC)/$$design || exit 1; \
	done

metal-src: $(METAL_SRC)/designs/prs_cluster.json

# runs of the bench on the copies: $(call metal_runs,TESTS,WORK[,OPTIONS])
metal_runs = python3 eco/metal/bench.py --src $(METAL_SRC) --simulate $(SIMULATE) --tests "$(1)" \
  --work $(METAL_BUILD)/$(2) $(3)

# The new tests, for these targets alone. past_first and read_only hold the cases of
# the others. In the listed runs, errors carries the past cases, tables the strobes
# and the writes while TBL_BUSY is 1, and resets the writes after each reset.
METAL_TESTS := past_first past_extract0 past_extract1 past_extract2 past_extract3 past_key past_many \
  read_only read_only_strobes read_only_busy read_only_core_reset read_only_axi_reset
# the runs that the cluster's design description lists
METAL_BENCH_TESTS := workload idle graphs errors framing tables resets reset_sweep gate phv_port
METAL_RANDOM_SEEDS := 2 5

metal-bench: $(METAL_SRC)/designs/prs_cluster.json
	@status=0; \
	$(call metal_runs,$(METAL_TESTS) $(METAL_BENCH_TESTS),bench) || status=1; \
	for seed in $(METAL_RANDOM_SEEDS); do \
	  $(call metal_runs,random,bench/seed$$seed,--plusargs +seed=$$seed) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS metal_bench: patched bench on the patched RTL"; \
	else echo "FAIL metal_bench"; fi; exit $$status

# The new tests with the patched bench on the frozen RTL, which keeps the
# released behaviour. Each must fail with the message of the rule that it
# checks, as the project's bad inputs do. So must the listed runs that carry
# the new cases, and the folded cases' own message must be among their
# failures.
METAL_FROZEN = --replace $(foreach source,$(wildcard rtl/*.sv),$(METAL_SRC)/$(source)=$(source))
metal_frozen = $(call metal_runs,$(1),frozen,$(METAL_FROZEN))
past_fail = ^  $(1): BENCH FAIL cycle [0-9]+: PHV of header [0-9]+ .*: status 4$(2) \(OUTSIDE_WINDOW\)$(comma) expected 3$(2) \(PAST_HEADER\)$$
read_only_fail = ^  $(1): BENCH FAIL cycle [0-9]+: write to ID $(2) answered 00$(comma) expected SLVERR$$
core_reset_write = in the first aclk cycle after the core reset
axi_reset_write = in the first aclk cycle after the AXI reset
busy_write = while TBL_BUSY is 1

# A run prints its first three failures only, and a folded case fails after the
# run's own checks, so every failure in the run's log is listed as well.
metal_frozen_log = $(call metal_frozen,$(1)); status=$$?; \
  sed -n 's/^BENCH FAIL cycle/  $(1).log: BENCH FAIL cycle/p' $(METAL_BUILD)/frozen/$(1).log; exit $$status

# a design description with one run more than sign-off takes
METAL_TOO_MANY = $(METAL_BUILD)/bad/prs_cluster.json

check-metal-tests-fail: $(METAL_SRC)/designs/prs_cluster.json
	$(call expect_fail,past_first on the frozen RTL,$(call past_fail,past_first,60),$(call metal_frozen,past_first))
	$(call expect_fail,past_extract0 on the frozen RTL,$(call past_fail,past_extract0,60),$(call metal_frozen,past_extract0))
	$(call expect_fail,past_extract1 on the frozen RTL,$(call past_fail,past_extract1,61),$(call metal_frozen,past_extract1))
	$(call expect_fail,past_extract2 on the frozen RTL,$(call past_fail,past_extract2,62),$(call metal_frozen,past_extract2))
	$(call expect_fail,past_extract3 on the frozen RTL,$(call past_fail,past_extract3,63),$(call metal_frozen,past_extract3))
	$(call expect_fail,past_key on the frozen RTL,$(call past_fail,past_key,64),$(call metal_frozen,past_key))
	$(call expect_fail,past_many on the frozen RTL,$(call past_fail,past_many,66),$(call metal_frozen,past_many))
	$(call expect_fail,read_only on the frozen RTL,$(call read_only_fail,read_only,with strobes 1111), \
	  $(call metal_frozen,read_only))
	$(call expect_fail,read_only_strobes on the frozen RTL,$(call read_only_fail,read_only_strobes,with strobes 1111), \
	  $(call metal_frozen,read_only_strobes))
	$(call expect_fail,read_only_core_reset on the frozen RTL,$(call read_only_fail,read_only_core_reset,$(core_reset_write)), \
	  $(call metal_frozen,read_only_core_reset))
	$(call expect_fail,read_only_axi_reset on the frozen RTL,$(call read_only_fail,read_only_axi_reset,$(axi_reset_write)), \
	  $(call metal_frozen,read_only_axi_reset))
	$(call expect_fail,read_only_busy on the frozen RTL,$(call read_only_fail,read_only_busy,$(busy_write)), \
	  $(call metal_frozen,read_only_busy))
	$(call expect_fail,errors with the past cases on the frozen RTL,$(call past_fail,errors.log,6[0-9a-f]), \
	  $(call metal_frozen_log,errors))
	$(call expect_fail,tables with the read-only cases on the frozen RTL,$(call read_only_fail,tables.log,with strobes 1111), \
	  $(call metal_frozen_log,tables))
	$(call expect_fail,resets with the read-only cases on the frozen RTL,$(call read_only_fail,resets.log,$(core_reset_write)), \
	  $(call metal_frozen_log,resets))
	@mkdir -p $(dir $(METAL_TOO_MANY))
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"].append("+test=read_only_busy"); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  designs/prs_cluster.json $(METAL_TOO_MANY)
	$(call expect_fail,a design description with 13 bench runs,^FAIL copy_design: .* has 13 bench runs$(comma) and sign-off allows 12$$, \
	  python3 eco/metal/copy_design.py $(METAL_TOO_MANY) --root $(METAL_SRC) --folders $(METAL_FOLDERS))
	@echo "every new test and every run that carries new cases failed on the frozen RTL, and 13 runs were refused"
