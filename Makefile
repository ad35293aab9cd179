# remiremont-cgnat

BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
