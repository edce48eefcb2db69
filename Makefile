# Bowerbird-SDH build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4

RTL_PORT_FILES := $(shell cat rtl/bb_port.f 2>/dev/null)
RTL_HUB_FILES := $(shell cat rtl/bb_hub.f 2>/dev/null)

# Release 1.1 is release 1.0 with the ECO in eco/$(ECO), built in a copy of
# the tree with the ECO's patches applied
ECO := corrected
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
include $(ECO_DIR)/settings.mk

help:
	@echo "make test      checks run on every landing"
	@echo "make model     lookup protocol models"
	@echo "make signoff   every level of release 1.1 to GDS and sign-off"
	@echo "make eco       the ECO of release 1.1 on the release 1.0 layouts"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
