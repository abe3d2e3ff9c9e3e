# Every area adds its own rules in mk/, and its CI checks to CI_CHECKS.
BUILD ?= build
CI_CHECKS :=
FULL_RUNS :=
SHELL := /bin/bash

.PHONY: all ci full model
all: ci

include $(sort $(wildcard mk/*.mk))

ci:
	python3 scripts/run_checks.py $(CI_CHECKS)

full:
	python3 scripts/run_checks.py --label full $(FULL_RUNS)
