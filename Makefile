PYTHON ?= /usr/bin/python3
BUILD ?= build
export TMPDIR := /tmp

.PHONY: all
all: lint test

include $(wildcard mk/*.mk)
