# The fault of the sign-off target before release 1.1: one recipe line runs the sign-off command and
# calls make, so that make -n runs the whole line.
.PHONY: signoff checks
signoff:
	@status=0; signoff run signoff/tau.toml --out build/signoff/tau || status=1; \
	  $(MAKE) --no-print-directory -f tests/cases/dry_run/one_line.mk checks || status=1; exit $$status

checks:
	@echo own checks
