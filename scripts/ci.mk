# The landing checks that CI runs (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh

# The whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command on each, then the project's own checks. Every part runs, and the
# target fails at the end if any part failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) cluster-views build/prs_cluster/results/6_final.def CLUSTER_ENGINE_BUILD=0 || status=1; \
	$(MAKE) cluster-check-bumps CLUSTER_ENGINE_BUILD=0 || status=1; \
	signoff run signoff/prs_cluster.toml --out build/signoff/prs_cluster -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
