SIGNOFF ?= signoff

# A1 BENCH
.PHONY: a1-bench

a1-bench: a1-sources
	$(SIGNOFF) run signoff/unimak_cse_a1.toml --only lock,design,bench,coverage,mutants --out build/signoff/a1_function -j 4
