# Flag mutants

FLAG_MUTANTS_OUT ?= $(BUILD)/flag_mutants
FLAG_MUTANTS_JOBS ?= 2
FLAG_MUTANTS_PARALLEL ?= 6

.PHONY: flag-mutants
flag-mutants:
	python3 scripts/flag_mutants.py --out $(FLAG_MUTANTS_OUT) --jobs $(FLAG_MUTANTS_JOBS) --parallel $(FLAG_MUTANTS_PARALLEL)
