# Stoat-AMO build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test sim model synth place signoff clean

all: test

include tools/tools.mk
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/*
