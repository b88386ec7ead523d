# checks of every landing
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff ci-audit ci-audit-cases ci-early ci-layout ci-eco ci-eco-model ci-pr-model ci-pr

# The source checks of releases 1.0 to 1.2 and 1.5 (ci-signoff, ci-eco, ci-pr, repair-ci-signoff) run only in make
# signoff, inside the whole sign-off run of each release. Their sources are frozen, and with them CI would take
# about 27 minutes. CI checks the sources of release 1.6, which carry those of 1.5 and 1.2.
CI_STEPS = ci-model ci-eco-model ci-pr-model ci-sg-model ring-reset-ci-model sg-bench-ci ring-reset-ci-signoff place \
    ci-audit ci-audit-cases ci-layout ci-early equiv sg-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py

ci-signoff:
	signoff run signoff/pdnp.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci

# release 1.1: the patched copy, its model and the same checks of its configuration
ci-eco-model: eco-copy
	python3 $(EB)/model/test_model.py

ci-eco: eco-copy
	signoff run signoff/pdnp_llr_limit.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_llr_limit

# release 1.2: the twice-patched copy
ci-pr-model: pr-copy
	python3 $(PR)/model/test_model.py

ci-pr: pr-copy
	signoff run signoff/pdnp_power_recovery.toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_power_recovery

# constraints match, endpoints constrained, macros legal and supplies connected, in both modes
UNMATCHED = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471
audit = AUDIT_STAGE=6_place_detail AUDIT_SDC=$(1) $(LAYOUT) flow/audit.tcl > $(2) 2>&1 \
        && ! grep -E "$(UNMATCHED)" $(2) && grep "^AUDIT PASS" $(2)

ci-audit: $(B)/6_place_detail.odb
	@mkdir -p $(B)/logs
	$(call audit,constraints/pdnp_func.sdc,$(B)/logs/audit_func.log)
	$(call audit,constraints/pdnp_shift.sdc,$(B)/logs/audit_shift.log)

# the audit must reject a constraint on a port that does not exist
ci-audit-cases: $(B)/6_place_detail.odb
	@mkdir -p $(B)/logs
	if $(call audit,tests/cases/audit/unmatched.sdc,$(B)/logs/audit_case.log); then \
	    echo "audit passed a constraint that matches nothing"; exit 1; fi
	grep -q "STA-0366" $(B)/logs/audit_case.log

ci-layout: check-layout check-layout-cases

ci-early: $(B)/6_place_detail.def
	signoff run signoff/pdnp.toml --early $(B)/6_place_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# small layout picture for the README
doc/layout.png: $(B)/digest/final_picture
	$(STREAM) flow/picture.py $(PICTURE_ARGS) -rd target=$@ -rd width=480 > $(B)/logs/doc_picture.log 2>&1

# every stage, the hand-off views, the whole sign-off and the project's own checks
.PHONY: signoff
signoff: gds handoff final_picture path_classes
	signoff run signoff/pdnp.toml -j $(THREADS) --out build/signoff/pdnp
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory equiv-final
	$(MAKE) --no-print-directory signoff-llr-limit
	$(MAKE) --no-print-directory signoff-power-recovery
	$(MAKE) --no-print-directory signoff-speed-grade
	$(MAKE) --no-print-directory signoff-dual
	$(MAKE) --no-print-directory signoff-repair
	$(MAKE) --no-print-directory signoff-ring-reset

# release 1.1, the ECO on the routed 1.0 database
.PHONY: signoff-llr-limit
signoff-llr-limit: eco eco-handoff
	$(MAKE) --no-print-directory eco-frozen-check
	signoff run signoff/pdnp_llr_limit.toml -j $(THREADS) --out build/signoff/pdnp_llr_limit
	$(MAKE) --no-print-directory eco-checks
	$(MAKE) --no-print-directory eco-equiv-final

# release 1.2, the power recovery ECO on the routed 1.1 database
.PHONY: signoff-power-recovery
signoff-power-recovery: pr-synth pr pr-handoff
	signoff run signoff/pdnp_power_recovery.toml -j $(THREADS) --out build/signoff/pdnp_power_recovery
	$(MAKE) --no-print-directory pr-checks
	$(MAKE) --no-print-directory pr-equiv-final
	$(MAKE) --no-print-directory pr-view-changes
