SHELL := /bin/bash
export TMPDIR ?= /tmp
LEVELS := wsu_bank wsu_ingress wsu_top
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),signoff/$(level).toml)

.PHONY: all help sim model model-test lock early signoff ci

all: sim

help:
	@echo "sim              every bench run on the RTL"
	@echo "model            Murphi protocol models (outside CI)"
	@echo "model-test       reference model tests"
	@echo "synth-LEVEL      synthesis of wsu_bank, wsu_ingress or wsu_top"
	@echo "place-LEVEL      through detailed placement"
	@echo "ci-flow          wsu_bank through global placement with its checks"
	@echo "early            signoff --early on every level"
	@echo "signoff          every level to GDS and the full sign-off run"

include tb/bench.mk
-include model/model.mk
include flow/flow.mk

# REFERENCE MODEL
model-test:
	python3 -m pytest -q model/test_wsu_model.py

# SIGN-OFF
lock:
	signoff lock

early: place-wsu_bank synth-wsu_ingress synth-wsu_top
	signoff run signoff/wsu_bank.toml --early build/flow/wsu_bank/results/asap7/wsu_bank/base/3_place.odb
	signoff run signoff/wsu_ingress.toml --early build/flow/wsu_ingress/results/asap7/wsu_ingress/base/1_2_yosys.v
	signoff run signoff/wsu_top.toml --early build/flow/wsu_top/results/asap7/wsu_top/base/1_2_yosys.v

signoff:
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --out build/signoff/$$(basename $$config .toml) || exit 1; done
