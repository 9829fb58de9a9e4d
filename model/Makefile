# Reference model, solve tools and case generator

CC = gcc
CFLAGS = -O2 -std=c11 -Wall -ffp-contract=off
LDLIBS = -lm

ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases
PROGRAMS := mfit_solve mfit_seed mfit_cases mfit_test

.PHONY: all test cases check-cases check seed clean

all: $(addprefix $(BUILD)/,$(PROGRAMS))

$(BUILD):
	mkdir -p $@

$(BUILD)/mfit_model.o: mfit_model.c mfit_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/%: %.c mfit_model.h $(BUILD)/mfit_model.o | $(BUILD)
	$(CC) $(CFLAGS) $< $(BUILD)/mfit_model.o -o $@ $(LDLIBS)

test: $(BUILD)/mfit_test
	$(BUILD)/mfit_test

seed: $(BUILD)/mfit_seed
	$(BUILD)/mfit_seed

cases: $(BUILD)/mfit_cases
	mkdir -p $(CASES)
	$(BUILD)/mfit_cases $(CASES)

# Generate twice into the build folder and compare with the committed cases.
# Only the files that this model writes are compared, because the folder also
# holds the cases of the release 1.1 patch.
check-cases: $(BUILD)/mfit_cases
	rm -rf $(BUILD)/cases_a $(BUILD)/cases_b
	mkdir -p $(BUILD)/cases_a $(BUILD)/cases_b
	$(BUILD)/mfit_cases $(BUILD)/cases_a > /dev/null
	$(BUILD)/mfit_cases $(BUILD)/cases_b > /dev/null
	diff -r $(BUILD)/cases_a $(BUILD)/cases_b
	@for file in $(BUILD)/cases_a/*; do \
	    cmp $$file $(CASES)/$$(basename $$file) || exit 1; \
	done
	@echo "cases reproducible and up to date"

check: test check-cases

clean:
	rm -rf $(BUILD)
