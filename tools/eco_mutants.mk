# Hand-written mutants of release 1.3's overflow bit

POPPY ?= poppy
ECO_MUTANTS ?= build/eco_mutants
ECO_MUTANTS_THREADS ?= 2
ECO_MUTANTS_RUNS ?= +test=overflow

# Simulator command, filled in by the driver for each run
ECO_MUTANTS_SIM = $(POPPY) sim -f {files} --top {top} --seed {seed} --timescale 1ns/1ps \
    --threads $(ECO_MUTANTS_THREADS) --build-threads $(ECO_MUTANTS_THREADS) --cache {work}/cache {plusargs}

ECO_MUTANTS_DRIVER = python3 tests/eco1/overflow_mutants.py --simulator '$(ECO_MUTANTS_SIM)' \
    $(foreach run,$(ECO_MUTANTS_RUNS),--run '$(run)')

# Every mutant must fail a run
eco-mutants: eco-sources
	@command -v $(POPPY) > /dev/null || { echo "eco mutants: FAIL simulator $(POPPY) not found"; exit 1; }
	$(ECO_MUTANTS_DRIVER) --work $(ECO_MUTANTS)/check

# A list whose second entry leaves the RTL as it is must end with that entry as a survivor
eco-mutants-bad: eco-sources
	@command -v $(POPPY) > /dev/null || { echo "eco mutants: FAIL simulator $(POPPY) not found"; exit 1; }
	mkdir -p $(ECO_MUTANTS)/bad
	printf '%s\t%s\t%s\n' "read bit 2 stuck at 0" \
	    'read_value[2:0] = {first_fail_overflow,' 'read_value[2:0] = {1'"'"'b0,' \
	    "unchanged read select" \
	    'read_value[2:0] = {first_fail_overflow,' 'read_value[2:0] = {first_fail_overflow,' \
	    > $(ECO_MUTANTS)/bad/list.tsv
	$(ECO_MUTANTS_DRIVER) --work $(ECO_MUTANTS)/bad/work --list $(ECO_MUTANTS)/bad/list.tsv \
	    > $(ECO_MUTANTS)/bad/check.log 2>&1; status=$$?; cat $(ECO_MUTANTS)/bad/check.log; \
	    test $$status -eq 1 || { echo "eco mutants: FAIL the unchanged entry gave exit $$status, not 1"; exit 1; }
	grep -q "^eco mutants: mutant 1 (read bit 2 stuck at 0): caught" $(ECO_MUTANTS)/bad/check.log
	grep -q "^eco mutants: mutant 2 (unchanged read select): SURVIVED" $(ECO_MUTANTS)/bad/check.log
	grep -q "^eco mutants: FAIL 1 of 2 mutants survived" $(ECO_MUTANTS)/bad/check.log
	@echo "eco mutants: the unchanged entry survived and failed the check, as it must"

.PHONY: eco-mutants eco-mutants-bad
