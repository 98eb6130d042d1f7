# Stoat-AMO build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test clean

# The test command that CI runs
all: test
test: ci

include tools/tools.mk
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/*
