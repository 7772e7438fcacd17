# The landing checks that CI runs (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh

# The whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command on each, the project's own checks, then the kit update ECO of each
# level with its own sign-off and the own checks on the ECO'd netlists. Every
# part runs and prints a verdict line, and the target fails at the end if any
# part failed.
#
# Parts run side by side where their inputs allow, at most SIGNOFF_PART_JOBS
# at a time (SIGNOFF_JOBS, set in the Makefile first, is each sign-off run's
# thread count; this limit once shared that name and was eight). Each part
# waits for the parts that build what it reads, so that no two parts build
# the same files, and at most two sign-off runs of the cluster overlap
# (memory). The engine is built once, by views, first.
SIGNOFF_PARTS := views signoff-engine cluster-views cluster-check-bumps signoff-cluster own-checks \
  eco-engine eco-signoff eco-cluster eco-cluster-signoff own-checks-eco
SIGNOFF_GOALS_cluster-views = cluster-views $(CLUSTER_RESULTS)/6_final.def
SIGNOFF_GOALS_eco-engine = eco-engine eco-views
SIGNOFF_AFTER_signoff-engine = views
SIGNOFF_AFTER_cluster-views = views
SIGNOFF_AFTER_cluster-check-bumps = cluster-views
SIGNOFF_AFTER_signoff-cluster = cluster-check-bumps
SIGNOFF_AFTER_own-checks = signoff-engine signoff-cluster
SIGNOFF_AFTER_eco-engine = views
SIGNOFF_AFTER_eco-signoff = eco-engine
SIGNOFF_AFTER_eco-cluster = eco-engine cluster-views
SIGNOFF_AFTER_eco-cluster-signoff = eco-cluster eco-signoff
SIGNOFF_AFTER_own-checks-eco = eco-signoff eco-cluster-signoff own-checks
SIGNOFF_PART_JOBS ?= 3
SIGNOFF_VERDICTS := build/signoff-parts

.PHONY: signoff signoff-parts $(addprefix signoff-part-,$(SIGNOFF_PARTS))
signoff:
	@rm -rf $(SIGNOFF_VERDICTS) && mkdir -p $(SIGNOFF_VERDICTS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PART_JOBS) signoff-parts; \
	status=0; printf "signoff parts:\n"; \
	for part in $(SIGNOFF_PARTS); do \
	  verdict=$$(cat $(SIGNOFF_VERDICTS)/$$part 2>/dev/null || echo "FAIL (no verdict)"); \
	  echo "  $$verdict $$part"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# Each part's verdict goes to a file of its own, and the part itself never
# fails, so that every later part still runs.
define signoff_part
signoff-part-$(1): $(addprefix signoff-part-,$(SIGNOFF_AFTER_$(1)))
	@if $$(MAKE) --no-print-directory -j1 CLUSTER_ENGINE_BUILD=0 $(or $(SIGNOFF_GOALS_$(1)),$(1)) \
	  > $(SIGNOFF_VERDICTS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$$$verdict > $(SIGNOFF_VERDICTS)/$(1); grep -h -E "^(SIGNOFF|own checks)" $(SIGNOFF_VERDICTS)/$(1).log; \
	echo "signoff: $$$$verdict $(1)"
endef
$(foreach part,$(SIGNOFF_PARTS),$(eval $(call signoff_part,$(part))))
