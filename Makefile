include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk

.DEFAULT_GOAL := all
.PHONY: all
all: slice $(if $(wildcard flow/top.mk),top)
